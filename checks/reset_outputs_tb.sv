// Four-state reset check of the control outputs

module reset_outputs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtu_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real REGISTER_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int SLICE_SIGNALS = 12;
  localparam int HANDSHAKE_LIMIT = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // idle inputs, every one driven
  logic         ray_in_valid = 1'b0;
  logic         ray_in_ready;
  logic [255:0] ray_in_data = '0;
  logic [15:0]  ray_in_tag = '0;
  logic         node_req_valid;
  logic         node_req_ready = 1'b1;
  logic [31:0]  node_req_addr;
  logic         node_rsp_valid = 1'b0;
  logic         node_rsp_ready;
  logic [511:0] node_rsp_data = '0;
  logic         leaf_valid;
  logic         leaf_ready = 1'b1;
  logic [63:0]  leaf_data;
  logic         tmax_valid = 1'b0;
  logic         tmax_ready;
  logic [63:0]  tmax_data = '0;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .ray_in_tag(ray_in_tag),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_addr(node_req_addr),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_ready(node_rsp_ready),
    .node_rsp_data(node_rsp_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_data(tmax_data),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  // control outputs of the top, core clock
  localparam int TOP_SIGNALS = 5;
  localparam string TOP_NAMES [TOP_SIGNALS] = '{"ray_in_ready", "node_req_valid", "node_rsp_ready", "leaf_valid",
                                                "tmax_ready"};
  logic [TOP_SIGNALS-1:0] top_control;

  assign top_control = {tmax_ready, leaf_valid, node_rsp_ready, node_req_valid, ray_in_ready};

  // Control outputs of every slice, seen through the hierarchy. The lanes' pulses are folded by XOR, which keeps
  // an X of any lane.
  localparam string SLICE_NAMES [SLICE_SIGNALS] = '{"load_ready", "node_req_valid", "node_ready", "leaf_valid",
                                                    "tmax_ready", "stat_span", "stat_leaf", "stat_overflow",
                                                    "stat_tmax_drop", "stat_batch", "stat_first_result",
                                                    "stat_box_tests"};
  logic [SLICE_SIGNALS-1:0] slice_control [SLICES];

`define SLICE_CONTROL(index) \
  assign slice_control[index] = {^dut.u_slice_``index.stat_box_tests, dut.u_slice_``index.stat_first_result, \
    dut.u_slice_``index.stat_batch, dut.u_slice_``index.stat_tmax_drop, dut.u_slice_``index.stat_overflow, \
    dut.u_slice_``index.stat_leaf, dut.u_slice_``index.stat_span, dut.u_slice_``index.tmax_ready, \
    dut.u_slice_``index.leaf_valid, dut.u_slice_``index.node_ready, dut.u_slice_``index.node_req_valid, \
    dut.u_slice_``index.load_ready};

  `SLICE_CONTROL(0)
  `SLICE_CONTROL(1)
  `SLICE_CONTROL(2)
  `SLICE_CONTROL(3)
  `SLICE_CONTROL(4)
  `SLICE_CONTROL(5)
  `SLICE_CONTROL(6)
  `SLICE_CONTROL(7)

`undef SLICE_CONTROL

  // Check each domain from the end of its shortest legal reset on, mid-cycle.
  bit check_core = 1'b0;
  bit check_register = 1'b0;
  int samples = 0;
  int unknown = 0;

  int unknown_by_signal [string];

  // Print the first unknown sample of each signal and count the rest.
  task automatic note_unknown(string name, logic value);
    unknown++;
    if (!unknown_by_signal.exists(name)) begin
      unknown_by_signal[name] = 0;
      $display("reset outputs: %s is %b at %0.3f ns", name, value, $realtime);
    end
    unknown_by_signal[name]++;
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      samples++;
      for (int i = 0; i < TOP_SIGNALS; i++) begin
        if ($isunknown(top_control[i])) begin
          note_unknown(TOP_NAMES[i], top_control[i]);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < SLICE_SIGNALS; i++) begin
          if ($isunknown(slice_control[s][i])) begin
            note_unknown($sformatf("u_slice_%0d.%s", s, SLICE_NAMES[i]), slice_control[s][i]);
          end
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (check_register && $isunknown(csr_ack)) begin
      note_unknown("csr_ack", csr_ack);
    end
  end

  // Write CONTROL.enable by a four-phase access, so that the ready outputs also leave their reset value.
  task automatic enable_unit();
    int waited;

    @(posedge reg_clk);
    csr_addr <= 12'h000;
    csr_wdata <= 32'd1;
    csr_write <= 1'b1;
    csr_req <= 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      $error("reset outputs: FAIL, no acknowledge for the CONTROL write within %0d register cycles", HANDSHAKE_LIMIT);
    end
    csr_req <= 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    csr_write <= 1'b0;
    $display("reset outputs: CONTROL write ended at %0.3f ns", $realtime);
  endtask

  // release both resets at their minimum length, core first
  initial begin
    $display("reset outputs: both resets asserted from power-up, %0d cycles of each clock", RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        check_core = 1'b1;
        $display("reset outputs: core reset released at %0.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        check_register = 1'b1;
        $display("reset outputs: register reset released at %0.3f ns", $realtime);
      end
    join

    repeat (4) @(posedge reg_clk);
    enable_unit();
    repeat (RUN_CYCLES) @(posedge clk);
    if (ray_in_ready !== 1'b1) begin
      $error("reset outputs: FAIL, ray_in_ready is %b with the unit enabled and idle", ray_in_ready);
    end

    $display("reset outputs: %0d core cycles checked, %0d top and %0d slice signals, %0d unknown samples",
             samples, TOP_SIGNALS + 1, SLICES * SLICE_SIGNALS, unknown);
    foreach (unknown_by_signal[name]) begin
      $display("reset outputs: %s unknown in %0d samples", name, unknown_by_signal[name]);
    end
    if (unknown != 0) begin
      $error("reset outputs: FAIL, %0d samples of control outputs were X or Z after reset", unknown);
    end else begin
      $display("reset outputs: PASS");
    end
    $finish;
  end

endmodule
