// Node record conversion

module node_convert (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [447:0] in_data,
  input  logic [2:0]   in_slice,
  output logic         out_valid,
  output logic [255:0] out_node,
  output logic [2:0]   out_slice
);

  logic [255:0] node;

  // round each box outward
  for (genvar c = 0; c < 2; c++) begin : g_child
    for (genvar k = 0; k < 3; k++) begin : g_axis
      fp16_from_fp32 #(
        .ROUNDING("down")
      ) u_min (
        .value(in_data[192*c + 32*k +: 32]),
        .result(node[96*c + 16*k +: 16])
      );

      fp16_from_fp32 #(
        .ROUNDING("up")
      ) u_max (
        .value(in_data[192*c + 96 + 32*k +: 32]),
        .result(node[96*c + 48 + 16*k +: 16])
      );
    end
  end

  // pass the child references
  assign node[255:192] = in_data[447:384];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_node <= node;
    out_slice <= in_slice;
  end

endmodule
