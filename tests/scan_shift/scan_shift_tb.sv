// Slice scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtu_pkg::*;

  localparam int CHAINS = SLICE_SCAN_CHAINS;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The functional inputs stay open, because with scan_en high every flop takes SI.
  rtu_slice dut (
    .clk(clk),
    .rst(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int parity [CHAINS];
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  bit stream [CHAINS][$];

  // Read the chain lengths and inversions that stitching recorded.
  task automatic read_record(string path);
    int file;
    int rows;
    string line;
    int chain;
    int size;
    int inverted;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open the chain record %s", path);
    end
    void'($fgets(line, file));
    rows = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d", chain, size, inverted) != 3) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: the record names chain %0d, the slice has %0d", chain, CHAINS);
      end
      length[chain] = size;
      parity[chain] = inverted;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "scan shift: the record holds %0d chains, the slice has %0d", rows, CHAINS);
    end
  endtask

  initial begin
    string path;
    int seed;
    int cycles;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: give the chain record as +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_record(path);
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $display("scan shift: %0d chains of up to %0d flops, seed %0d", CHAINS, longest, seed);

    // Build each chain's input: a 0011 flush through the whole chain, then random bits.
    void'($urandom(seed));
    foreach (stream[chain]) begin
      for (int bit_index = 0; bit_index < longest; bit_index++) begin
        stream[chain].push_back(bit_index[1]);
      end
      for (int bit_index = 0; bit_index < longest; bit_index++) begin
        stream[chain].push_back($urandom_range(1, 0));
      end
    end

    // Shift until the last bit has left the longest chain. Inputs change on the falling edge and outputs
    // are sampled just before the rising edge that follows.
    cycles = 2 * longest + longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;

        sent = cycle - length[chain];
        if (sent >= 0 && sent < stream[chain].size()) begin
          expected = stream[chain][sent] ^ parity[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("scan shift: chain %0d, cycle %0d: scan_out is %b, expected %b (bit %0d of the input)",
                       chain, cycle, scan_out[chain], expected, sent);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < stream[chain].size()) ? stream[chain][cycle] : 1'b0;
      end
      if (cycle % 256 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain and fail on any that lost, gained or turned a bit.
    begin
      int failed;

      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan shift: chain %2d, %0d flops, parity %0d, %0d bits checked, %0d wrong",
                 chain, length[chain], parity[chain], checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] != stream[chain].size()) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("scan shift: FAIL, %0d of %0d chains broken", failed, CHAINS);
      end else begin
        $display("scan shift: PASS, %0d chains", CHAINS);
      end
    end
    $finish;
  end

endmodule
