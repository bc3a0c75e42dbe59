// Botein-RTU top

module rtu
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // ray input
  input  logic         ray_in_valid,
  output logic         ray_in_ready,
  input  logic [255:0] ray_in_data,
  input  logic [15:0]  ray_in_tag,

  // node request
  output logic         node_req_valid,
  input  logic         node_req_ready,
  output logic [31:0]  node_req_addr,

  // node response
  input  logic         node_rsp_valid,
  output logic         node_rsp_ready,
  input  logic [511:0] node_rsp_data,

  // leaf work
  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [63:0]  leaf_data,

  // t-max update
  input  logic         tmax_valid,
  output logic         tmax_ready,
  input  logic [63:0]  tmax_data,

  // register port
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  // scan
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // synchronize and pipeline the core reset
  logic       core_reset_sync_n;
  logic [1:0] core_reset_pipe;
  logic       rst;

  rtu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_pipe <= {core_reset_pipe[0], !core_reset_sync_n};
  end

  assign rst = core_reset_pipe[1];

  // open the ports from the pipelined reset, so that they change only on clock edges
  logic core_open;

  assign core_open = !rst;

  // pipeline a reset copy for each slice
  logic [1:0]        slice_reset_pipe [SLICES];
  logic [SLICES-1:0] slice_rst;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_reset_pipe[s] <= {slice_reset_pipe[s][0], rst};
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_rst[s] = slice_reset_pipe[s][1];
    end
  end

  // synchronize and pipeline the register clock reset
  logic       reg_reset_sync_n;
  logic [1:0] reg_reset_pipe;
  logic       reg_rst;

  rtu_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .rst_sync_n(reg_reset_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_reset_pipe <= {reg_reset_pipe[0], !reg_reset_sync_n};
  end

  assign reg_rst = reg_reset_pipe[1];

  logic reg_open;

  assign reg_open = !reg_rst;

  // register file signals
  logic        enable;
  logic [30:0] root_node;
  logic [15:0] batch_timeout;
  logic [7:0]  node_lead;
  logic        request_level;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] read_data;
  logic        serving;
  logic        serving_echo;
  logic        response_dropped;
  logic [15:0] latency_max;

  // slice signals
  logic [SLICES-1:0] load_valid;
  logic [SLICES-1:0] load_ready;
  logic              load_close;
  logic [7:0]        load_slot;
  logic [127:0]      load_record;
  logic [15:0]       load_tag;
  logic [SLICES-1:0] ray_loaded;

  logic [SLICES-1:0] slice_req_valid;
  logic [SLICES-1:0] slice_req_ready;
  logic [31:0]       slice_req_addr [SLICES];
  logic [SLICES-1:0] slice_node_ready;

  logic [SLICES-1:0] bcast_valid;
  logic [2:0]        bcast_slice [SLICES];
  logic [255:0]      bcast_node [SLICES];

  logic [SLICES-1:0] slice_leaf_valid;
  logic [SLICES-1:0] slice_leaf_ready;
  logic [63:0]       slice_leaf_data [SLICES];

  logic [SLICES-1:0] slice_tmax_valid;
  logic [SLICES-1:0] slice_tmax_ready;
  logic [7:0]        slice_tmax_slot [SLICES];
  logic [3:0]        slice_tmax_generation [SLICES];
  logic [15:0]       slice_tmax_tag [SLICES];
  logic [15:0]       slice_tmax_value [SLICES];

  logic [LANES-1:0]  stat_box_tests [SLICES];
  logic [SLICES-1:0] stat_span;
  logic [SLICES-1:0] stat_leaf;
  logic [SLICES-1:0] stat_overflow;
  logic [SLICES-1:0] stat_tmax_drop;
  logic [SLICES-1:0] stat_batch;
  logic [SLICES-1:0] stat_first_result;

  // serve the register port
  csr_frontend u_csr_frontend (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .port_open(reg_open),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .request_level(request_level),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_level(ack_level),
    .read_data(read_data),
    .serving(serving),
    .serving_echo(serving_echo)
  );

  csr_registers u_csr_registers (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request_level(request_level),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_level(ack_level),
    .read_data(read_data),
    .serving(serving),
    .serving_echo(serving_echo),
    .enable(enable),
    .root_node(root_node),
    .batch_timeout(batch_timeout),
    .node_lead(node_lead),
    .response_dropped(response_dropped),
    .ray_loaded(ray_loaded),
    .box_tests(stat_box_tests),
    .span(stat_span),
    .leaf(stat_leaf),
    .overflow(stat_overflow),
    .tmax_drop(stat_tmax_drop),
    .batch(stat_batch),
    .latency_max(latency_max)
  );

  // register and convert the rays
  logic         ray_port_ready;
  logic         ray_valid;
  logic         ray_ready;
  logic [271:0] ray_word;
  logic         converted_valid;
  logic         converted_ready;
  logic [127:0] converted_record;
  logic [15:0]  converted_tag;
  logic         ray_open;

  // Take rays only while enabled and out of the pipelined reset. The ports follow rst, two
  // edges behind the synchronizer, so a transfer on the first two edges after rst_n falls is
  // still taken.
  assign ray_open = enable && core_open;
  assign ray_in_ready = ray_port_ready && ray_open;

  skid_buffer #(
    .WIDTH(272)
  ) u_ray_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(ray_in_valid && ray_open),
    .in_ready(ray_port_ready),
    .in_data({ray_in_tag, ray_in_data}),
    .out_valid(ray_valid),
    .out_ready(ray_ready),
    .out_data(ray_word)
  );

  ray_convert u_ray_convert (
    .clk(clk),
    .rst(rst),
    .in_valid(ray_valid),
    .in_ready(ray_ready),
    .in_data(ray_word[255:0]),
    .in_tag(ray_word[271:256]),
    .out_valid(converted_valid),
    .out_ready(converted_ready),
    .out_record(converted_record),
    .out_tag(converted_tag)
  );

  ray_dispatch u_ray_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .batch_timeout(batch_timeout),
    .in_valid(converted_valid),
    .in_ready(converted_ready),
    .in_record(converted_record),
    .in_tag(converted_tag),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .ray_loaded(ray_loaded)
  );

  // arbitrate, check and broadcast nodes
  logic         convert_valid;
  logic [447:0] convert_data;
  logic [2:0]   convert_slice;
  logic         node_valid;
  logic [255:0] node_record;
  logic [2:0]   node_slice;

  node_arbiter u_node_arbiter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .port_open(core_open),
    .enable(enable),
    .slice_req_valid(slice_req_valid),
    .slice_req_ready(slice_req_ready),
    .slice_req_addr(slice_req_addr),
    .slice_node_ready(slice_node_ready),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_addr(node_req_addr),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_ready(node_rsp_ready),
    .node_rsp_data(node_rsp_data),
    .convert_valid(convert_valid),
    .convert_data(convert_data),
    .convert_slice(convert_slice),
    .response_dropped(response_dropped)
  );

  node_convert u_node_convert (
    .clk(clk),
    .rst(rst),
    .in_valid(convert_valid),
    .in_data(convert_data),
    .in_slice(convert_slice),
    .out_valid(node_valid),
    .out_node(node_record),
    .out_slice(node_slice)
  );

  node_broadcast u_node_broadcast (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(node_valid),
    .in_node(node_record),
    .in_slice(node_slice),
    .bcast_valid(bcast_valid),
    .bcast_slice(bcast_slice),
    .bcast_node(bcast_node)
  );

  node_latency_monitor u_node_latency_monitor (
    .clk(clk),
    .rst(rst),
    .stamp_valid(convert_valid),
    .stamp_slice(convert_slice),
    .first_result(stat_first_result),
    .latency_max(latency_max)
  );

  // merge leaf work, offered only out of reset
  logic leaf_head_valid;

  assign leaf_valid = leaf_head_valid && core_open;

  leaf_merge u_leaf_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slice_leaf_valid(slice_leaf_valid),
    .slice_leaf_ready(slice_leaf_ready),
    .slice_leaf_data(slice_leaf_data),
    .leaf_valid(leaf_head_valid),
    .leaf_ready(leaf_ready && core_open),
    .leaf_data(leaf_data)
  );

  // route t-max updates
  tmax_route u_tmax_route (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .port_open(core_open),
    .enable(enable),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_data(tmax_data),
    .slice_tmax_valid(slice_tmax_valid),
    .slice_tmax_ready(slice_tmax_ready),
    .slice_tmax_slot(slice_tmax_slot),
    .slice_tmax_generation(slice_tmax_generation),
    .slice_tmax_tag(slice_tmax_tag),
    .slice_tmax_value(slice_tmax_value)
  );

  // tie off the top's own chains until they are stitched
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:0];

  // connect the slices

  rtu_slice u_slice_0 (
    .clk(clk),
    .rst(slice_rst[0]),
    .cfg_slice(3'd0),
    .cfg_enable(enable),
    .cfg_root_node(root_node),
    .cfg_node_lead(node_lead),
    .load_valid(load_valid[0]),
    .load_ready(load_ready[0]),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .node_req_valid(slice_req_valid[0]),
    .node_req_ready(slice_req_ready[0]),
    .node_req_addr(slice_req_addr[0]),
    .node_ready(slice_node_ready[0]),
    .bcast_valid(bcast_valid[0]),
    .bcast_slice(bcast_slice[0]),
    .bcast_node(bcast_node[0]),
    .leaf_valid(slice_leaf_valid[0]),
    .leaf_ready(slice_leaf_ready[0]),
    .leaf_data(slice_leaf_data[0]),
    .tmax_valid(slice_tmax_valid[0]),
    .tmax_ready(slice_tmax_ready[0]),
    .tmax_slot(slice_tmax_slot[0]),
    .tmax_generation(slice_tmax_generation[0]),
    .tmax_tag(slice_tmax_tag[0]),
    .tmax_value(slice_tmax_value[0]),
    .stat_box_tests(stat_box_tests[0]),
    .stat_span(stat_span[0]),
    .stat_leaf(stat_leaf[0]),
    .stat_overflow(stat_overflow[0]),
    .stat_tmax_drop(stat_tmax_drop[0]),
    .stat_batch(stat_batch[0]),
    .stat_first_result(stat_first_result[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rtu_slice u_slice_1 (
    .clk(clk),
    .rst(slice_rst[1]),
    .cfg_slice(3'd1),
    .cfg_enable(enable),
    .cfg_root_node(root_node),
    .cfg_node_lead(node_lead),
    .load_valid(load_valid[1]),
    .load_ready(load_ready[1]),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .node_req_valid(slice_req_valid[1]),
    .node_req_ready(slice_req_ready[1]),
    .node_req_addr(slice_req_addr[1]),
    .node_ready(slice_node_ready[1]),
    .bcast_valid(bcast_valid[1]),
    .bcast_slice(bcast_slice[1]),
    .bcast_node(bcast_node[1]),
    .leaf_valid(slice_leaf_valid[1]),
    .leaf_ready(slice_leaf_ready[1]),
    .leaf_data(slice_leaf_data[1]),
    .tmax_valid(slice_tmax_valid[1]),
    .tmax_ready(slice_tmax_ready[1]),
    .tmax_slot(slice_tmax_slot[1]),
    .tmax_generation(slice_tmax_generation[1]),
    .tmax_tag(slice_tmax_tag[1]),
    .tmax_value(slice_tmax_value[1]),
    .stat_box_tests(stat_box_tests[1]),
    .stat_span(stat_span[1]),
    .stat_leaf(stat_leaf[1]),
    .stat_overflow(stat_overflow[1]),
    .stat_tmax_drop(stat_tmax_drop[1]),
    .stat_batch(stat_batch[1]),
    .stat_first_result(stat_first_result[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rtu_slice u_slice_2 (
    .clk(clk),
    .rst(slice_rst[2]),
    .cfg_slice(3'd2),
    .cfg_enable(enable),
    .cfg_root_node(root_node),
    .cfg_node_lead(node_lead),
    .load_valid(load_valid[2]),
    .load_ready(load_ready[2]),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .node_req_valid(slice_req_valid[2]),
    .node_req_ready(slice_req_ready[2]),
    .node_req_addr(slice_req_addr[2]),
    .node_ready(slice_node_ready[2]),
    .bcast_valid(bcast_valid[2]),
    .bcast_slice(bcast_slice[2]),
    .bcast_node(bcast_node[2]),
    .leaf_valid(slice_leaf_valid[2]),
    .leaf_ready(slice_leaf_ready[2]),
    .leaf_data(slice_leaf_data[2]),
    .tmax_valid(slice_tmax_valid[2]),
    .tmax_ready(slice_tmax_ready[2]),
    .tmax_slot(slice_tmax_slot[2]),
    .tmax_generation(slice_tmax_generation[2]),
    .tmax_tag(slice_tmax_tag[2]),
    .tmax_value(slice_tmax_value[2]),
    .stat_box_tests(stat_box_tests[2]),
    .stat_span(stat_span[2]),
    .stat_leaf(stat_leaf[2]),
    .stat_overflow(stat_overflow[2]),
    .stat_tmax_drop(stat_tmax_drop[2]),
    .stat_batch(stat_batch[2]),
    .stat_first_result(stat_first_result[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rtu_slice u_slice_3 (
    .clk(clk),
    .rst(slice_rst[3]),
    .cfg_slice(3'd3),
    .cfg_enable(enable),
    .cfg_root_node(root_node),
    .cfg_node_lead(node_lead),
    .load_valid(load_valid[3]),
    .load_ready(load_ready[3]),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .node_req_valid(slice_req_valid[3]),
    .node_req_ready(slice_req_ready[3]),
    .node_req_addr(slice_req_addr[3]),
    .node_ready(slice_node_ready[3]),
    .bcast_valid(bcast_valid[3]),
    .bcast_slice(bcast_slice[3]),
    .bcast_node(bcast_node[3]),
    .leaf_valid(slice_leaf_valid[3]),
    .leaf_ready(slice_leaf_ready[3]),
    .leaf_data(slice_leaf_data[3]),
    .tmax_valid(slice_tmax_valid[3]),
    .tmax_ready(slice_tmax_ready[3]),
    .tmax_slot(slice_tmax_slot[3]),
    .tmax_generation(slice_tmax_generation[3]),
    .tmax_tag(slice_tmax_tag[3]),
    .tmax_value(slice_tmax_value[3]),
    .stat_box_tests(stat_box_tests[3]),
    .stat_span(stat_span[3]),
    .stat_leaf(stat_leaf[3]),
    .stat_overflow(stat_overflow[3]),
    .stat_tmax_drop(stat_tmax_drop[3]),
    .stat_batch(stat_batch[3]),
    .stat_first_result(stat_first_result[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rtu_slice u_slice_4 (
    .clk(clk),
    .rst(slice_rst[4]),
    .cfg_slice(3'd4),
    .cfg_enable(enable),
    .cfg_root_node(root_node),
    .cfg_node_lead(node_lead),
    .load_valid(load_valid[4]),
    .load_ready(load_ready[4]),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .node_req_valid(slice_req_valid[4]),
    .node_req_ready(slice_req_ready[4]),
    .node_req_addr(slice_req_addr[4]),
    .node_ready(slice_node_ready[4]),
    .bcast_valid(bcast_valid[4]),
    .bcast_slice(bcast_slice[4]),
    .bcast_node(bcast_node[4]),
    .leaf_valid(slice_leaf_valid[4]),
    .leaf_ready(slice_leaf_ready[4]),
    .leaf_data(slice_leaf_data[4]),
    .tmax_valid(slice_tmax_valid[4]),
    .tmax_ready(slice_tmax_ready[4]),
    .tmax_slot(slice_tmax_slot[4]),
    .tmax_generation(slice_tmax_generation[4]),
    .tmax_tag(slice_tmax_tag[4]),
    .tmax_value(slice_tmax_value[4]),
    .stat_box_tests(stat_box_tests[4]),
    .stat_span(stat_span[4]),
    .stat_leaf(stat_leaf[4]),
    .stat_overflow(stat_overflow[4]),
    .stat_tmax_drop(stat_tmax_drop[4]),
    .stat_batch(stat_batch[4]),
    .stat_first_result(stat_first_result[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rtu_slice u_slice_5 (
    .clk(clk),
    .rst(slice_rst[5]),
    .cfg_slice(3'd5),
    .cfg_enable(enable),
    .cfg_root_node(root_node),
    .cfg_node_lead(node_lead),
    .load_valid(load_valid[5]),
    .load_ready(load_ready[5]),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .node_req_valid(slice_req_valid[5]),
    .node_req_ready(slice_req_ready[5]),
    .node_req_addr(slice_req_addr[5]),
    .node_ready(slice_node_ready[5]),
    .bcast_valid(bcast_valid[5]),
    .bcast_slice(bcast_slice[5]),
    .bcast_node(bcast_node[5]),
    .leaf_valid(slice_leaf_valid[5]),
    .leaf_ready(slice_leaf_ready[5]),
    .leaf_data(slice_leaf_data[5]),
    .tmax_valid(slice_tmax_valid[5]),
    .tmax_ready(slice_tmax_ready[5]),
    .tmax_slot(slice_tmax_slot[5]),
    .tmax_generation(slice_tmax_generation[5]),
    .tmax_tag(slice_tmax_tag[5]),
    .tmax_value(slice_tmax_value[5]),
    .stat_box_tests(stat_box_tests[5]),
    .stat_span(stat_span[5]),
    .stat_leaf(stat_leaf[5]),
    .stat_overflow(stat_overflow[5]),
    .stat_tmax_drop(stat_tmax_drop[5]),
    .stat_batch(stat_batch[5]),
    .stat_first_result(stat_first_result[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rtu_slice u_slice_6 (
    .clk(clk),
    .rst(slice_rst[6]),
    .cfg_slice(3'd6),
    .cfg_enable(enable),
    .cfg_root_node(root_node),
    .cfg_node_lead(node_lead),
    .load_valid(load_valid[6]),
    .load_ready(load_ready[6]),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .node_req_valid(slice_req_valid[6]),
    .node_req_ready(slice_req_ready[6]),
    .node_req_addr(slice_req_addr[6]),
    .node_ready(slice_node_ready[6]),
    .bcast_valid(bcast_valid[6]),
    .bcast_slice(bcast_slice[6]),
    .bcast_node(bcast_node[6]),
    .leaf_valid(slice_leaf_valid[6]),
    .leaf_ready(slice_leaf_ready[6]),
    .leaf_data(slice_leaf_data[6]),
    .tmax_valid(slice_tmax_valid[6]),
    .tmax_ready(slice_tmax_ready[6]),
    .tmax_slot(slice_tmax_slot[6]),
    .tmax_generation(slice_tmax_generation[6]),
    .tmax_tag(slice_tmax_tag[6]),
    .tmax_value(slice_tmax_value[6]),
    .stat_box_tests(stat_box_tests[6]),
    .stat_span(stat_span[6]),
    .stat_leaf(stat_leaf[6]),
    .stat_overflow(stat_overflow[6]),
    .stat_tmax_drop(stat_tmax_drop[6]),
    .stat_batch(stat_batch[6]),
    .stat_first_result(stat_first_result[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rtu_slice u_slice_7 (
    .clk(clk),
    .rst(slice_rst[7]),
    .cfg_slice(3'd7),
    .cfg_enable(enable),
    .cfg_root_node(root_node),
    .cfg_node_lead(node_lead),
    .load_valid(load_valid[7]),
    .load_ready(load_ready[7]),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .node_req_valid(slice_req_valid[7]),
    .node_req_ready(slice_req_ready[7]),
    .node_req_addr(slice_req_addr[7]),
    .node_ready(slice_node_ready[7]),
    .bcast_valid(bcast_valid[7]),
    .bcast_slice(bcast_slice[7]),
    .bcast_node(bcast_node[7]),
    .leaf_valid(slice_leaf_valid[7]),
    .leaf_ready(slice_leaf_ready[7]),
    .leaf_data(slice_leaf_data[7]),
    .tmax_valid(slice_tmax_valid[7]),
    .tmax_ready(slice_tmax_ready[7]),
    .tmax_slot(slice_tmax_slot[7]),
    .tmax_generation(slice_tmax_generation[7]),
    .tmax_tag(slice_tmax_tag[7]),
    .tmax_value(slice_tmax_value[7]),
    .stat_box_tests(stat_box_tests[7]),
    .stat_span(stat_span[7]),
    .stat_leaf(stat_leaf[7]),
    .stat_overflow(stat_overflow[7]),
    .stat_tmax_drop(stat_tmax_drop[7]),
    .stat_batch(stat_batch[7]),
    .stat_first_result(stat_first_result[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
