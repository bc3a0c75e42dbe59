// FP16 directed rounding

module fp16_round #(
  parameter int WIDTH = 24,
  parameter int EXPONENT_WIDTH = 9
) (
  input  logic                             up,
  input  logic signed [EXPONENT_WIDTH-1:0] exponent,
  input  logic [WIDTH-1:0]                 significand,
  input  logic                             sticky,
  output logic [14:0]                      magnitude
);

  // The value is significand * 2^(exponent - WIDTH + 1). The significand must
  // have its top bit set unless the value lies below the FP16 normal range.

  logic signed [EXPONENT_WIDTH:0] biased;
  logic                           overflow;
  logic                           subnormal;
  logic [3:0]                     shift;
  logic [WIDTH-1:0]               aligned;
  logic [WIDTH-1:0]               lost_mask;
  logic                           inexact;
  logic [14:0]                    truncated;

  // classify
  assign biased = exponent + (EXPONENT_WIDTH + 1)'(15);
  assign overflow = biased > 30;
  assign subnormal = biased < 1;

  // clamp the subnormal shift, 12 already clears all kept bits
  always_comb begin
    if (!subnormal) begin
      shift = 4'd0;
    end else if (biased < -10) begin
      shift = 4'd12;
    end else begin
      shift = 4'(1 - biased);
    end
  end

  // align and truncate
  assign aligned = significand >> shift;
  assign lost_mask = ~({WIDTH{1'b1}} << shift);
  assign truncated = {subnormal ? 5'd0 : biased[4:0], aligned[WIDTH-2 -: 10]};
  assign inexact = sticky | |(significand & lost_mask) | |aligned[WIDTH-12:0];

  // round and saturate
  always_comb begin
    if (overflow) begin
      magnitude = up ? 15'h7C00 : 15'h7BFF;
    end else begin
      magnitude = truncated + 15'(up & inexact);
    end
  end

endmodule
