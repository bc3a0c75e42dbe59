// FP16 next value up

module fp16_nextup (
  input  logic [15:0] value,
  output logic [15:0] result
);

  logic negative;

  // treat -0 as +0, so it steps to the smallest subnormal
  assign negative = value[15] & (value[14:0] != 15'd0);

  always_comb begin
    if (negative) begin
      result = {1'b1, value[14:0] - 15'd1};
    end else if (value[14:0] == 15'h7C00) begin
      result = 16'h7C00;
    end else begin
      result = {1'b0, value[14:0] + 15'd1};
    end
  end

endmodule
