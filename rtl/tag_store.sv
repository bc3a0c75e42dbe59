// Ray tag store

module tag_store
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write,
  input  logic [7:0]  write_slot,
  input  logic [15:0] write_tag,

  input  logic        read,
  input  logic [7:0]  read_slot,
  output logic [15:0] read_tag
);

  logic [SLOTS-1:0][15:0] rows;

  // one clock gate a row
  for (genvar row = 0; row < SLOTS; row++) begin : g_row
    logic gclk;
    logic [15:0] value;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_slot == 8'(row)),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk)
      value <= write_tag;

    assign rows[row] = value;
  end

  always_ff @(posedge clk) begin
    if (read)
      read_tag <= rows[read_slot];
  end

endmodule
