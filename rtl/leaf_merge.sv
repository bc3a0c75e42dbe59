// Leaf work merge

module leaf_merge
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [SLICES-1:0] slice_leaf_valid,
  output logic [SLICES-1:0] slice_leaf_ready,
  input  logic [63:0]       slice_leaf_data [SLICES],

  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [63:0]  leaf_data
);

  localparam int COLUMNS = SLICES / 2;

  // merge each column's pair before the spine
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] column_ready;
  logic [63:0]        column_data [COLUMNS];

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic [63:0] pair_data [2];

    assign pair_data[0] = slice_leaf_data[2*j];
    assign pair_data[1] = slice_leaf_data[2*j+1];

    stream_merge #(
      .INPUTS(2),
      .WIDTH(64)
    ) u_merge (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .hold(1'b0),
      .in_valid(slice_leaf_valid[2*j+1:2*j]),
      .in_ready(slice_leaf_ready[2*j+1:2*j]),
      .in_data(pair_data),
      .out_valid(column_valid[j]),
      .out_ready(column_ready[j]),
      .out_data(column_data[j])
    );
  end

  // merge the column buses into the leaf port register
  stream_merge #(
    .INPUTS(COLUMNS),
    .WIDTH(64)
  ) u_port_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(1'b0),
    .in_valid(column_valid),
    .in_ready(column_ready),
    .in_data(column_data),
    .out_valid(leaf_valid),
    .out_ready(leaf_ready),
    .out_data(leaf_data)
  );

endmodule
