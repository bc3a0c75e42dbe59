// Round-robin stream merge

module stream_merge #(
  parameter int INPUTS = 2,
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = (INPUTS > 1) ? $clog2(INPUTS) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  hold,

  input  logic [INPUTS-1:0]     in_valid,
  output logic [INPUTS-1:0]     in_ready,
  input  logic [WIDTH-1:0]      in_data [INPUTS],

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data
);

  logic                  taken;
  logic [INDEX_BITS-1:0] taken_index;
  logic [WIDTH-1:0]      taken_data;
  logic                  spare_valid;
  logic [WIDTH-1:0]      spare_data;
  logic                  read;
  logic                  head_valid_next;
  logic                  spare_valid_next;
  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] pointer;
  logic [INPUTS-1:0]     grant_next;

  // take from the granted input
  always_comb begin
    taken_index = '0;
    taken_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (in_ready[i]) begin
        taken_index = INDEX_BITS'(i);
        taken_data = in_data[i];
      end
    end
  end

  assign taken = |(in_valid & in_ready);
  assign read = out_valid && out_ready;

  // update the two-entry output queue
  assign head_valid_next = spare_valid || taken || (out_valid && !read);
  assign spare_valid_next = (spare_valid && !read) || (out_valid && !read && taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || read) begin
      out_data <= spare_valid ? spare_data : taken_data;
    end
  end

  logic spare_clk;

  rtu_clock_gate u_spare_gate (
    .clk(clk),
    .enable(out_valid && !read && taken),
    .test_enable(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge spare_clk)
    spare_data <= taken_data;

  // pick the next input round robin
  assign pointer = taken ? taken_index : last;

  always_comb begin
    grant_next = '0;
    for (int k = INPUTS; k >= 1; k--) begin
      logic [INDEX_BITS-1:0] candidate;
      candidate = INDEX_BITS'((int'(pointer) + k) % INPUTS);
      if (in_valid[candidate]) begin
        grant_next = '0;
        grant_next[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '0;
    end else if (taken) begin
      last <= taken_index;
    end
  end

  // A grant is given a cycle ahead, and only while the queue has a free
  // entry, so that every in_ready comes straight from a flop.
  always_ff @(posedge clk) begin
    if (rst || hold || spare_valid_next) begin
      in_ready <= '0;
    end else begin
      in_ready <= grant_next;
    end
  end

endmodule
