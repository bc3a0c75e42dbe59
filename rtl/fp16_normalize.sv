// FP16 magnitude normalization

module fp16_normalize (
  input  logic [14:0]       magnitude,
  output logic              zero,
  output logic              infinite,
  output logic signed [6:0] exponent,
  output logic [10:0]       significand
);

  logic [3:0] leading_zeros;

  assign zero = magnitude == 15'd0;
  assign infinite = magnitude[14:10] == 5'h1F;

  // count leading zeros of a subnormal fraction
  always_comb begin
    leading_zeros = 4'd10;
    for (int i = 0; i < 10; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 4'(9 - i);
      end
    end
  end

  // shift subnormals up to a leading one
  always_comb begin
    if (magnitude[14:10] != 5'd0) begin
      exponent = $signed({2'b0, magnitude[14:10]}) - 7'sd15;
      significand = {1'b1, magnitude[9:0]};
    end else begin
      exponent = -7'sd15 - $signed({3'b0, leading_zeros});
      significand = {magnitude[9:0], 1'b0} << leading_zeros;
    end
  end

endmodule
