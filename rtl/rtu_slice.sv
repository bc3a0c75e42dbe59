// Traversal slice

module rtu_slice
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // static configuration
  input  logic [2:0]   cfg_slice,
  input  logic         cfg_enable,
  input  logic [30:0]  cfg_root_node,
  input  logic [7:0]   cfg_node_lead,

  // batch load
  input  logic         load_valid,
  output logic         load_ready,
  input  logic         load_close,
  input  logic [7:0]   load_slot,
  input  logic [127:0] load_record,
  input  logic [15:0]  load_tag,

  // node request and node-ready report
  output logic         node_req_valid,
  input  logic         node_req_ready,
  output logic [31:0]  node_req_addr,
  output logic         node_ready,

  // node broadcast from the spine
  input  logic         bcast_valid,
  input  logic [2:0]   bcast_slice,
  input  logic [255:0] bcast_node,

  // leaf work
  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [63:0]  leaf_data,

  // t-max update
  input  logic         tmax_valid,
  output logic         tmax_ready,
  input  logic [7:0]   tmax_slot,
  input  logic [3:0]   tmax_generation,
  input  logic [15:0]  tmax_tag,
  input  logic [15:0]  tmax_value,

  // event pulses
  output logic [LANES-1:0] stat_box_tests,
  output logic         stat_span,
  output logic         stat_leaf,
  output logic         stat_overflow,
  output logic         stat_tmax_drop,
  output logic         stat_batch,
  output logic         stat_first_result,

  // scan
  input  logic         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int META_WIDTH = 29;

  // one lane is built
  if (LANES != 1) begin : g_lanes_check
    $error("rtu_slice: only LANES = 1 is built");
  end

  // batch
  logic         record_write;
  logic [7:0]   record_slot;
  logic [127:0] record_data;
  logic [15:0]  record_tag;
  logic         root_write;
  logic [7:0]   root_addr;
  logic [63:0]  root_data;
  logic         batch_start;
  logic [8:0]   batch_rays;
  logic [3:0]   generation;
  logic         batch_open;
  logic         traversal_done;
  logic         end_item;
  logic         end_item_taken;
  logic         end_item_sent;

  // span stack
  logic         stack_pop;
  logic [1:0]   push_count;
  logic [49:0]  push_lower;
  logic [49:0]  push_upper;
  logic [49:0]  stack_top;
  logic [5:0]   stack_depth;
  logic         stack_empty;

  // reservation and active span
  logic         reserve;
  logic         reserve_id;
  logic [30:0]  reserve_node;
  logic [1:0]   reserve_bank;
  logic [7:0]   reserve_start;
  logic [8:0]   reserve_count;
  logic [5:0]   reserve_words;
  logic         split;
  logic [1:0][1:0] child_bank;
  logic [1:0][7:0] child_start;
  logic         active_valid;
  logic         active_id;
  logic         active_split;
  logic [30:0]  active_node;
  logic [1:0][1:0] active_child_bank;
  logic [1:0][7:0] active_child_start;
  logic         span_ended;

  // end of span
  logic         end_valid;
  logic [1:0]   end_leaf;
  logic [1:0][30:0] end_child_node;
  logic [1:0][8:0] end_hits;
  logic [1:0][8:0] end_addr;
  logic         retire;
  logic         retire_split;
  logic [5:0]   retire_words;
  logic [1:0][1:0] retire_child_bank;
  logic [1:0][7:0] retire_child_start;
  logic [1:0][8:0] retire_child_end;
  logic [1:0]   retire_bank;
  logic [7:0]   retire_start;

  // list reading
  logic         choose;
  logic         choose_id;
  logic [1:0]   choose_bank;
  logic [7:0]   choose_start;
  logic [8:0]   choose_count;
  logic         list_read;
  logic [1:0]   list_read_bank;
  logic [7:0]   list_read_addr;
  logic         list_read_grant;
  logic [63:0]  list_read_data;
  logic [1:0]   filter_write;
  logic [1:0][1:0] filter_write_bank;
  logic [1:0][7:0] filter_write_addr;
  logic [1:0][63:0] filter_write_data;
  logic [1:0]   list_write;
  logic [1:0][1:0] list_write_bank;
  logic [1:0][7:0] list_write_addr;
  logic [1:0][63:0] list_write_data;

  // ray records and tags
  logic         ray_read;
  logic [7:0]   ray_read_slot;
  logic         ray_read_grant;
  logic         reader_slack;
  logic         access_valid;
  logic [7:0]   access_slot;
  logic [127:0] record;
  logic [63:0]  record_high;
  logic [15:0]  stored_tag;
  logic         tmax_read;
  logic [7:0]   tmax_read_slot;
  logic         tmax_grant;
  logic         tmax_compare;
  logic         tmax_write;
  logic [7:0]   tmax_write_slot;
  logic [63:0]  tmax_write_data;

  // lane entry
  logic         head_valid;
  logic [127:0] head_record;
  logic [7:0]   head_slot;
  logic [15:0]  head_tag;
  logic         head_first;
  logic         head_last;
  logic         head_id;
  logic         committed_found;
  logic         handover_found;
  logic [3:0]   handover_tail;
  logic         tmax_priority;
  logic [4:0]   leaf_free;
  logic [1:0]   pair_free;
  logic         enter;
  logic [1:0]   enter_need;
  logic         node_arrived;
  logic [255:0] node_record;
  logic         refs_taken;
  logic         stat_box_test;

  // register the configuration at the pins
  logic [2:0]  slice_id;
  logic        enable;
  logic [30:0] root_node;
  logic [7:0]  node_lead;

  always_ff @(posedge clk) begin
    slice_id <= cfg_slice;
    enable <= cfg_enable;
    root_node <= cfg_root_node;
    node_lead <= cfg_node_lead;
  end

  // lanes
  logic                  lane_in_valid [LANES];
  logic [127:0]          lane_in_record [LANES];
  logic [191:0]          lane_in_boxes [LANES];
  logic [META_WIDTH-1:0] lane_in_meta [LANES];
  logic                  lane_out_valid [LANES];
  logic [1:0]            lane_out_hit [LANES];
  logic [META_WIDTH-1:0] lane_out_meta [LANES];

  batch_ctrl u_batch_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_enable(enable),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_close(load_close),
    .load_slot(load_slot),
    .load_record(load_record),
    .load_tag(load_tag),
    .record_write(record_write),
    .record_slot(record_slot),
    .record_data(record_data),
    .record_tag(record_tag),
    .root_write(root_write),
    .root_addr(root_addr),
    .root_data(root_data),
    .batch_start(batch_start),
    .batch_rays(batch_rays),
    .generation(generation),
    .batch_open(batch_open),
    .traversal_done(traversal_done),
    .end_item(end_item),
    .end_item_taken(end_item_taken),
    .end_item_sent(end_item_sent)
  );

  span_issue u_span_issue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_slice(slice_id),
    .cfg_node_lead(node_lead),
    .batch_start(batch_start),
    .root_node(root_node),
    .root_count(batch_rays),
    .traversal_done(traversal_done),
    .stack_top(stack_top),
    .stack_depth(stack_depth),
    .stack_empty(stack_empty),
    .stack_pop(stack_pop),
    .reserve(reserve),
    .reserve_id(reserve_id),
    .reserve_node(reserve_node),
    .reserve_bank(reserve_bank),
    .reserve_start(reserve_start),
    .reserve_count(reserve_count),
    .reserve_words(reserve_words),
    .active_valid(active_valid),
    .active_id(active_id),
    .active_split(active_split),
    .span_ended(span_ended),
    .choose(choose),
    .choose_id(choose_id),
    .choose_bank(choose_bank),
    .choose_start(choose_start),
    .choose_count(choose_count),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_last(head_last),
    .head_id(head_id),
    .handover_found(handover_found),
    .handover_tail(handover_tail),
    .leaf_free(leaf_free),
    .pair_free(pair_free),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_addr(node_req_addr),
    .node_ready(node_ready),
    .bcast_valid(bcast_valid),
    .bcast_slice(bcast_slice),
    .bcast_node(bcast_node),
    .enter(enter),
    .enter_need(enter_need),
    .node_arrived(node_arrived),
    .node_record(node_record),
    .refs_taken(refs_taken),
    .stat_span(stat_span),
    .stat_box_test(stat_box_test)
  );

  span_stack u_span_stack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pop(stack_pop),
    .push_count(push_count),
    .push_lower(push_lower),
    .push_upper(push_upper),
    .top(stack_top),
    .depth(stack_depth),
    .empty(stack_empty)
  );

  allocator u_allocator (
    .clk(clk),
    .rst(rst),
    .init(batch_start),
    .init_rays(batch_rays),
    .reserve(reserve),
    .span_bank(reserve_bank),
    .span_words(reserve_words),
    .stack_empty(stack_empty),
    .top_bank(stack_top[18:17]),
    .stack_depth(stack_depth),
    .split(split),
    .child_bank(child_bank),
    .child_start(child_start),
    .retire(retire),
    .retire_split(retire_split),
    .retire_words(retire_words),
    .retire_child_bank(retire_child_bank),
    .retire_child_start(retire_child_start),
    .retire_child_end(retire_child_end),
    .retire_bank(retire_bank),
    .retire_start(retire_start)
  );

  span_retire u_span_retire (
    .clk(clk),
    .rst(rst),
    .reserve(reserve),
    .reserve_id(reserve_id),
    .reserve_node(reserve_node),
    .reserve_bank(reserve_bank),
    .reserve_start(reserve_start),
    .reserve_count(reserve_count),
    .reserve_split(split),
    .reserve_child_bank(child_bank),
    .reserve_child_start(child_start),
    .active_valid(active_valid),
    .active_id(active_id),
    .active_split(active_split),
    .active_node(active_node),
    .active_child_bank(active_child_bank),
    .active_child_start(active_child_start),
    .end_valid(end_valid),
    .end_leaf(end_leaf),
    .end_child_node(end_child_node),
    .end_hits(end_hits),
    .end_addr(end_addr),
    .push_count(push_count),
    .push_lower(push_lower),
    .push_upper(push_upper),
    .retire(retire),
    .retire_split(retire_split),
    .retire_words(retire_words),
    .retire_child_bank(retire_child_bank),
    .retire_child_start(retire_child_start),
    .retire_child_end(retire_child_end),
    .retire_bank(retire_bank),
    .retire_start(retire_start),
    .span_ended(span_ended)
  );

  list_reader u_list_reader (
    .clk(clk),
    .rst(rst),
    .choose(choose),
    .choose_id(choose_id),
    .choose_bank(choose_bank),
    .choose_start(choose_start),
    .choose_count(choose_count),
    .list_read(list_read),
    .list_read_bank(list_read_bank),
    .list_read_addr(list_read_addr),
    .list_read_grant(list_read_grant),
    .list_read_data(list_read_data),
    .ray_read(ray_read),
    .ray_read_slot(ray_read_slot),
    .ray_read_grant(ray_read_grant),
    .ray_record(record),
    .ray_tag(stored_tag),
    .reader_slack(reader_slack),
    .pop(enter),
    .head_valid(head_valid),
    .head_record(head_record),
    .head_slot(head_slot),
    .head_tag(head_tag),
    .head_first(head_first),
    .head_last(head_last),
    .head_id(head_id),
    .committed_found(committed_found),
    .handover_found(handover_found),
    .handover_tail(handover_tail)
  );

  // root list shares the first write stream, only while loading
  assign list_write[0] = root_write || filter_write[0];
  assign list_write_bank[0] = root_write ? 2'd0 : filter_write_bank[0];
  assign list_write_addr[0] = root_write ? root_addr : filter_write_addr[0];
  assign list_write_data[0] = root_write ? root_data : filter_write_data[0];
  assign list_write[1] = filter_write[1];
  assign list_write_bank[1] = filter_write_bank[1];
  assign list_write_addr[1] = filter_write_addr[1];
  assign list_write_data[1] = filter_write_data[1];

  list_store u_list_store (
    .clk(clk),
    .rst(rst),
    .read(list_read),
    .read_bank(list_read_bank),
    .read_addr(list_read_addr),
    .read_grant(list_read_grant),
    .read_data(list_read_data),
    .write(list_write),
    .write_bank(list_write_bank),
    .write_addr(list_write_addr),
    .write_data(list_write_data)
  );

  // Let t-max reads go first only while two read records wait for the lane, and not while
  // node_ready promises a node whose first record is still to be read.
  assign tmax_priority = reader_slack && !(node_ready && !committed_found);

  ray_store u_ray_store (
    .clk(clk),
    .rst(rst),
    .load_write(record_write),
    .load_slot(record_slot),
    .load_record(record_data),
    .reader_request(ray_read),
    .reader_slot(ray_read_slot),
    .reader_grant(ray_read_grant),
    .tmax_request(tmax_read),
    .tmax_slot(tmax_read_slot),
    .tmax_priority(tmax_priority),
    .tmax_compare(tmax_compare),
    .tmax_grant(tmax_grant),
    .tmax_write(tmax_write),
    .tmax_write_slot(tmax_write_slot),
    .tmax_write_data(tmax_write_data),
    .access_valid(access_valid),
    .access_slot(access_slot),
    .record(record),
    .record_high(record_high)
  );

  tag_store u_tag_store (
    .clk(clk),
    .scan_en(scan_en),
    .write(record_write),
    .write_slot(record_slot),
    .write_tag(record_tag),
    .read(access_valid),
    .read_slot(access_slot),
    .read_tag(stored_tag)
  );

  tmax_update u_tmax_update (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_slot(tmax_slot),
    .tmax_generation(tmax_generation),
    .tmax_tag(tmax_tag),
    .tmax_value(tmax_value),
    .batch_open(batch_open),
    .generation(generation),
    .batch_rays(batch_rays),
    .read_request(tmax_read),
    .read_slot(tmax_read_slot),
    .read_grant(tmax_grant),
    .record_high(record_high),
    .stored_tag(stored_tag),
    .compare(tmax_compare),
    .write(tmax_write),
    .write_slot(tmax_write_slot),
    .write_data(tmax_write_data),
    .stat_tmax_drop(stat_tmax_drop)
  );

  // lane 0 takes the rays in list order
  assign lane_in_valid[0] = enter;
  assign lane_in_record[0] = head_record;
  assign lane_in_boxes[0] = node_record[191:0];
  assign lane_in_meta[0] = {head_id, enter_need, head_last, head_first, head_tag, head_slot};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    box_lane #(
      .META_WIDTH(META_WIDTH)
    ) u_box_lane (
      .clk(clk),
      .rst(rst),
      .in_valid(lane_in_valid[lane]),
      .in_record(lane_in_record[lane]),
      .in_boxes(lane_in_boxes[lane]),
      .in_meta(lane_in_meta[lane]),
      .out_valid(lane_out_valid[lane]),
      .out_hit(lane_out_hit[lane]),
      .out_meta(lane_out_meta[lane])
    );
  end

  filter u_filter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_slice(slice_id),
    .generation(generation),
    .lane_valid(lane_out_valid[0]),
    .lane_hit(lane_out_hit[0]),
    .lane_slot(lane_out_meta[0][7:0]),
    .lane_tag(lane_out_meta[0][23:8]),
    .lane_first(lane_out_meta[0][24]),
    .lane_last(lane_out_meta[0][25]),
    .lane_need(lane_out_meta[0][27:26]),
    .lane_id(lane_out_meta[0][28]),
    .node_refs(node_record[255:192]),
    .refs_taken(refs_taken),
    .active_valid(active_valid),
    .active_id(active_id),
    .active_split(active_split),
    .active_node(active_node),
    .active_child_bank(active_child_bank),
    .active_child_start(active_child_start),
    .end_valid(end_valid),
    .end_leaf(end_leaf),
    .end_child_node(end_child_node),
    .end_hits(end_hits),
    .end_addr(end_addr),
    .write(filter_write),
    .write_bank(filter_write_bank),
    .write_addr(filter_write_addr),
    .write_data(filter_write_data),
    .enter(enter),
    .enter_first(head_first),
    .enter_need(enter_need),
    .leaf_free(leaf_free),
    .pair_free(pair_free),
    .end_item(end_item),
    .end_rays(batch_rays),
    .end_item_taken(end_item_taken),
    .end_item_sent(end_item_sent),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .stat_leaf(stat_leaf),
    .stat_overflow(stat_overflow),
    .stat_batch(stat_batch),
    .stat_first_result(stat_first_result)
  );

  assign stat_box_tests = LANES'(stat_box_test);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // check that a span's first ray enters on the cycle after its node is registered
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!node_arrived || (enter && head_first))
        else $error("rtu_slice: first ray missed the cycle after its node arrived");
      assert (!(root_write && filter_write[0]))
        else $error("rtu_slice: root list write during traversal");
    end
  end

endmodule
