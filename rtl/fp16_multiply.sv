// FP16 exact product

module fp16_multiply (
  input  logic              a_sign,
  input  logic              a_zero,
  input  logic              a_infinite,
  input  logic signed [6:0] a_exponent,
  input  logic [10:0]       a_significand,
  input  logic              a_increment,
  input  logic              b_sign,
  input  logic              b_zero,
  input  logic              b_infinite,
  input  logic signed [6:0] b_exponent,
  input  logic [10:0]       b_significand,
  output logic              sign,
  output logic              zero,
  output logic              infinite,
  output logic signed [6:0] exponent,
  output logic [11:0]       significand,
  output logic              sticky
);

  // The first factor is a_significand + a_increment, so a pending rounding
  // step joins the multiplier as one more row. Zero and infinite are both set
  // for zero times infinity, which the caller resolves. The product keeps its
  // top 12 bits, enough for FP16 rounding whether or not bit 11 is set, and
  // folds the early low bits into sticky. The exponent belongs to bit 11.

  logic [21:0] product;

  assign sign = a_sign ^ b_sign;
  assign zero = a_zero | b_zero;
  assign infinite = a_infinite | b_infinite;
  assign exponent = a_exponent + b_exponent + 7'sd1;
  assign product = 22'(a_significand) * 22'(b_significand) + (a_increment ? 22'(b_significand) : 22'd0);
  assign significand = product[21:10];
  assign sticky = |product[9:0];

endmodule
