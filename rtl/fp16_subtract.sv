// FP16 subtraction with directed rounding

module fp16_subtract #(
  parameter string ROUNDING = "down"
) (
  input  logic [15:0]       minuend,
  input  logic [15:0]       subtrahend,
  output logic              sign,
  output logic              zero,
  output logic              infinite,
  output logic signed [6:0] exponent,
  output logic [10:0]       significand,
  output logic              increment
);

  // The result is returned normalized with an unbounded exponent, its
  // significand truncated. The rounded significand is significand plus
  // increment, which may reach 2048. Rounding is left to the consumer so that
  // the increment can join a multiplier tree. Subnormal differences are exact.

  logic [4:0]        minuend_exponent;
  logic [4:0]        subtrahend_exponent;
  logic [10:0]       minuend_significand;
  logic [10:0]       subtrahend_significand;
  logic              swap;
  logic              result_sign;
  logic              effective_subtract;
  logic              both_infinite;
  logic              away;
  logic [4:0]        large_exponent;
  logic [4:0]        small_exponent;
  logic [10:0]       large_significand;
  logic [10:0]       small_significand;
  logic [4:0]        distance;
  logic [3:0]        clamped_distance;
  logic [29:0]       window;
  logic [13:0]       small_aligned;
  logic [13:0]       large_aligned;
  logic [14:0]       sum;
  logic [3:0]        leading_zeros;
  logic [13:0]       normalized;
  logic signed [6:0] normalized_exponent;
  logic              inexact;
  logic              overflow;

  // unpack
  assign minuend_exponent = minuend[14:10] == 5'd0 ? 5'd1 : minuend[14:10];
  assign subtrahend_exponent = subtrahend[14:10] == 5'd0 ? 5'd1 : subtrahend[14:10];
  assign minuend_significand = {minuend[14:10] != 5'd0, minuend[9:0]};
  assign subtrahend_significand = {subtrahend[14:10] != 5'd0, subtrahend[9:0]};
  assign both_infinite = minuend[14:10] == 5'h1F & subtrahend[14:10] == 5'h1F;

  // order by magnitude
  assign swap = subtrahend[14:0] > minuend[14:0];
  assign effective_subtract = minuend[15] == subtrahend[15];
  assign large_exponent = swap ? subtrahend_exponent : minuend_exponent;
  assign small_exponent = swap ? minuend_exponent : subtrahend_exponent;
  assign large_significand = swap ? subtrahend_significand : minuend_significand;
  assign small_significand = swap ? minuend_significand : subtrahend_significand;
  assign result_sign = swap ? !subtrahend[15] : minuend[15];

  // align the smaller operand, folding lost bits into a sticky bit
  assign distance = large_exponent - small_exponent;
  assign clamped_distance = distance > 5'd15 ? 4'd15 : distance[3:0];
  assign window = {small_significand, 19'd0} >> clamped_distance;
  assign small_aligned = {window[29:17], |window[16:0]};
  assign large_aligned = {large_significand, 3'd0};

  // add magnitudes
  assign sum = effective_subtract ? {1'b0, large_aligned} - {1'b0, small_aligned}
                                  : {1'b0, large_aligned} + {1'b0, small_aligned};

  // count leading zeros
  always_comb begin
    leading_zeros = 4'd14;
    for (int i = 0; i < 14; i++) begin
      if (sum[i]) begin
        leading_zeros = 4'(13 - i);
      end
    end
  end

  // normalize
  always_comb begin
    if (sum[14]) begin
      normalized = {sum[14:2], sum[1] | sum[0]};
      normalized_exponent = $signed({2'b0, large_exponent}) + 7'sd1;
    end else begin
      normalized = sum[13:0] << leading_zeros;
      normalized_exponent = $signed({2'b0, large_exponent}) - $signed({3'b0, leading_zeros});
    end
  end

  // find the direction that grows the magnitude
  generate
    if (ROUNDING == "up") begin : g_up
      assign away = !result_sign;
    end else begin : g_down
      assign away = result_sign;
    end
  endgenerate

  assign inexact = |normalized[2:0];
  assign overflow = normalized_exponent > 7'sd30;

  // Replace inf - inf by the infinity of the rounding direction, which keeps
  // the slab bound it feeds on the safe side.
  always_comb begin
    sign = result_sign;
    zero = 1'b0;
    infinite = 1'b0;
    exponent = normalized_exponent - 7'sd15;
    significand = normalized[13:3];
    increment = away & inexact;
    if (both_infinite & effective_subtract) begin
      sign = ROUNDING != "up";
      infinite = 1'b1;
    end else if (minuend[14:10] == 5'h1F | subtrahend[14:10] == 5'h1F) begin
      infinite = 1'b1;
    end else if (overflow & away) begin
      infinite = 1'b1;
    end else if (overflow) begin
      exponent = 7'sd15;
      significand = 11'h7FF;
      increment = 1'b0;
    end else if (sum == 15'd0) begin
      zero = 1'b1;
    end
  end

endmodule
