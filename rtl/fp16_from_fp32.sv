// FP32 to FP16 conversion

module fp16_from_fp32 #(
  parameter string ROUNDING = "down"
) (
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic              sign;
  logic [7:0]        exponent_field;
  logic signed [8:0] exponent;
  logic              up;
  logic [14:0]       magnitude;

  assign sign = value[31];
  assign exponent_field = value[30:23];

  // unbias, FP32 subnormals share the smallest exponent
  assign exponent = $signed({1'b0, exponent_field == 8'd0 ? 8'd1 : exponent_field}) - 9'sd127;

  // select the rounding direction of the magnitude
  generate
    if (ROUNDING == "up") begin : g_up
      assign up = !sign;
    end else if (ROUNDING == "down") begin : g_down
      assign up = sign;
    end else begin : g_zero
      assign up = 1'b0;
    end
  endgenerate

  fp16_round #(
    .WIDTH(24),
    .EXPONENT_WIDTH(9)
  ) u_round (
    .up(up),
    .exponent(exponent),
    .significand({exponent_field != 8'd0, value[22:0]}),
    .sticky(1'b0),
    .magnitude(magnitude)
  );

  // pass infinities, NaN is not supported
  assign result = {sign, exponent_field == 8'hFF ? 15'h7C00 : magnitude};

endmodule
