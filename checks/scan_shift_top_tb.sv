// Top scan shift testbench

module scan_shift_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtu_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam real PERIOD = 10.0;

  // Shift mode runs both clocks at the 10 ns shift period, so they share one waveform here.
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are held idle and both resets stay released, because every chained flop takes SI.
  rtu dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .ray_in_valid(1'b0),
    .ray_in_ready(),
    .ray_in_data('0),
    .ray_in_tag('0),
    .node_req_valid(),
    .node_req_ready(1'b0),
    .node_req_addr(),
    .node_rsp_valid(1'b0),
    .node_rsp_ready(),
    .node_rsp_data('0),
    .leaf_valid(),
    .leaf_ready(1'b0),
    .leaf_data(),
    .tmax_valid(1'b0),
    .tmax_ready(),
    .tmax_data('0),
    .csr_req(1'b0),
    .csr_ack(),
    .csr_write(1'b0),
    .csr_addr('0),
    .csr_wdata('0),
    .csr_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int parity [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  bit stream [CHAINS][$];
  int longest;

  // Read a chain record (chain, length, parity per row) into the chains from first on. A record with spares
  // may hold fewer rows than count.
  task automatic read_record(string path, int first, int count, bit spares);
    int file;
    int rows;
    string line;
    int chain;
    int size;
    int inverted;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift top: cannot open the chain record %s", path);
    end
    void'($fgets(line, file));
    rows = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d", chain, size, inverted) != 3) begin
        continue;
      end
      if (chain < 0 || chain >= count) begin
        $fatal(1, "scan shift top: %s names chain %0d, %0d expected", path, chain, count);
      end
      length[first + chain] = size;
      parity[first + chain] = inverted;
      rows++;
    end
    $fclose(file);
    if (rows > count || rows == 0 || (!spares && rows != count)) begin
      $fatal(1, "scan shift top: %s holds %0d chains, %0d expected", path, rows, count);
    end
  endtask

  initial begin
    string top_record;
    string slice_record;
    bit top_stitched;
    int seed;
    int cycles;
    int failed;

    if (!$value$plusargs("slice_chains=%s", slice_record)) begin
      $fatal(1, "scan shift top: give the slice's chain record as +slice_chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // The top's own chains need the top's record. Without it they are not stitched and are left unchecked.
    foreach (length[chain]) begin
      length[chain] = -1;
    end
    top_stitched = $value$plusargs("top_chains=%s", top_record);
    if (top_stitched) begin
      read_record(top_record, 0, TOP_SCAN_CHAINS, 1'b1);
    end else begin
      $display("scan shift top: no record of the top's own %0d chains, the top is not stitched yet", TOP_SCAN_CHAINS);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      read_record(slice_record, TOP_SCAN_CHAINS + slice * SLICE_SCAN_CHAINS, SLICE_SCAN_CHAINS, 1'b0);
    end

    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $display("scan shift top: %0d chains of up to %0d flops, seed %0d", CHAINS, longest, seed);

    // Send a 0011 flush through each chain, then random bits.
    void'($urandom(seed));
    foreach (stream[chain]) begin
      for (int position = 0; position < longest; position++) begin
        stream[chain].push_back(position[1]);
      end
      for (int position = 0; position < longest; position++) begin
        stream[chain].push_back($urandom_range(1, 0));
      end
    end

    // Change inputs on the falling edge and compare the outputs there, before the next rising edge.
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;

        sent = cycle - length[chain];
        if (length[chain] >= 0 && sent >= 0 && sent < stream[chain].size()) begin
          expected = stream[chain][sent] ^ parity[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("scan shift top: chain %0d, cycle %0d: scan_out is %b, expected %b (bit %0d of the input)",
                       chain, cycle, scan_out[chain], expected, sent);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < stream[chain].size()) ? stream[chain][cycle] : 1'b0;
      end
      if (cycle % 256 == 0) begin
        $display("scan shift top: cycle %0d of %0d", cycle, cycles);
      end
    end

    // report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string owner;

      owner = (chain < TOP_SCAN_CHAINS) ? "top" :
              $sformatf("u_slice_%0d chain %0d", (chain - TOP_SCAN_CHAINS) / SLICE_SCAN_CHAINS,
                        (chain - TOP_SCAN_CHAINS) % SLICE_SCAN_CHAINS);
      if (length[chain] < 0 && top_stitched) begin
        $display("scan shift top: chain %3d (%s), a spare port with no chain", chain, owner);
      end else if (length[chain] < 0) begin
        $display("scan shift top: chain %3d (%s), not stitched", chain, owner);
        failed++;
      end else begin
        $display("scan shift top: chain %3d (%s), %0d flops, parity %0d, %0d bits checked, %0d wrong",
                 chain, owner, length[chain], parity[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] != stream[chain].size()) begin
          failed++;
        end
      end
    end
    if (!top_stitched) begin
      $error("scan shift top: FAIL, the top is not stitched yet, %0d of %0d chains unchecked or broken", failed, CHAINS);
    end else if (failed != 0) begin
      $error("scan shift top: FAIL, %0d of %0d chains broken", failed, CHAINS);
    end else begin
      $display("scan shift top: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
