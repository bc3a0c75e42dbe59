// Node broadcast spine

module node_broadcast
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_node,
  input  logic [2:0]   in_slice,

  output logic [SLICES-1:0] bcast_valid,
  output logic [2:0]        bcast_slice [SLICES],
  output logic [255:0]      bcast_node [SLICES]
);

  // The second stage is split in two copies, one for each half of the spine,
  // to keep the fanout wires of each copy to four slices.
  localparam int COPIES = 2;
  localparam int SLICES_PER_COPY = SLICES / COPIES;

  // register the record in the first spine stage
  logic         first_valid;
  logic [258:0] first_record;
  logic         first_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  rtu_clock_gate u_first_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_record <= {in_slice, in_node};
  end

  // copy it into the second stage of each half
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic         second_valid;
    logic [258:0] second_record;
    logic         second_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= first_valid;
      end
    end

    rtu_clock_gate u_second_gate (
      .clk(clk),
      .enable(first_valid),
      .test_enable(scan_en),
      .gclk(second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_record <= first_record;
    end

    for (genvar k = 0; k < SLICES_PER_COPY; k++) begin : g_slice
      assign bcast_valid[c*SLICES_PER_COPY+k] = second_valid;
      assign bcast_slice[c*SLICES_PER_COPY+k] = second_record[258:256];
      assign bcast_node[c*SLICES_PER_COPY+k] = second_record[255:0];
    end
  end

endmodule
