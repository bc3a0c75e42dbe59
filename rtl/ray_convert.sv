// Ray record conversion

module ray_convert (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_tag,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_record,
  output logic [15:0]  out_tag
);

  // port register, then four stages of up to three division steps
  localparam int DEPTH = 5;
  localparam int STEPS_PER_STAGE = 3;
  localparam int QUOTIENT_BITS = 11;

  typedef struct packed {
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic [23:0] remainder;
    logic [10:0] quotient;
  } division_t;

  // advance every stage together when the output is free
  logic advance;

  assign advance = !out_valid | out_ready;
  assign in_ready = advance & !rst;

  logic        valid [1:DEPTH];
  logic [15:0] tag [1:DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= DEPTH; s++) begin
        valid[s] <= 1'b0;
      end
    end else if (advance) begin
      valid[1] <= in_valid;
      for (int s = 2; s <= DEPTH; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag[1] <= in_tag;
      for (int s = 2; s <= DEPTH; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  assign out_valid = valid[DEPTH];
  assign out_tag = tag[DEPTH];

  // register the port
  logic [255:0] data;

  always_ff @(posedge clk) begin
    if (advance) begin
      data <= in_data;
    end
  end

  // convert origin and t interval
  logic [79:0] converted;

  for (genvar k = 0; k < 3; k++) begin : g_origin
    fp16_from_fp32 #(
      .ROUNDING("down")
    ) u_origin (
      .value(data[32*k +: 32]),
      .result(converted[16*k +: 16])
    );
  end

  fp16_from_fp32 #(
    .ROUNDING("down")
  ) u_t_min (
    .value(data[223:192]),
    .result(converted[63:48])
  );

  fp16_from_fp32 #(
    .ROUNDING("up")
  ) u_t_max (
    .value(data[255:224]),
    .result(converted[79:64])
  );

  logic [79:0] converted_held [2:DEPTH-1];

  always_ff @(posedge clk) begin
    if (advance) begin
      converted_held[2] <= converted;
      for (int s = 3; s < DEPTH; s++) begin
        converted_held[s] <= converted_held[s-1];
      end
    end
  end

  // divide 1 by each direction significand
  division_t division_in [2:DEPTH][3];
  division_t division_out [2:DEPTH][3];

  for (genvar k = 0; k < 3; k++) begin : g_direction
    // start from a remainder of 1.0, the first step always gives a one
    assign division_in[2][k] = '{
      sign: data[96 + 32*k + 31],
      exponent: data[96 + 32*k + 23 +: 8],
      fraction: data[96 + 32*k +: 23],
      remainder: 24'h800000,
      quotient: 11'd0
    };

    for (genvar s = 2; s <= DEPTH; s++) begin : g_stage
      localparam int FIRST = (s - 2) * STEPS_PER_STAGE;
      localparam int LAST = (FIRST + STEPS_PER_STAGE < QUOTIENT_BITS ? FIRST + STEPS_PER_STAGE : QUOTIENT_BITS) - 1;

      logic [23:0] remainder [FIRST:LAST+1];
      logic [10:0] quotient;

      assign remainder[FIRST] = division_in[s][k].remainder;

      for (genvar i = FIRST; i <= LAST; i++) begin : g_step
        divide_step #(
          .WIDTH(24)
        ) u_step (
          .remainder(remainder[i]),
          .divisor({1'b1, division_in[s][k].fraction}),
          .next_remainder(remainder[i+1]),
          .quotient_bit(quotient[QUOTIENT_BITS-1-i])
        );
      end

      for (genvar i = 0; i < QUOTIENT_BITS; i++) begin : g_keep
        if (i > QUOTIENT_BITS - 1 - FIRST || i < QUOTIENT_BITS - 1 - LAST) begin : g_old
          assign quotient[i] = division_in[s][k].quotient[i];
        end
      end

      assign division_out[s][k] = '{
        sign: division_in[s][k].sign,
        exponent: division_in[s][k].exponent,
        fraction: division_in[s][k].fraction,
        remainder: remainder[LAST+1],
        quotient: quotient
      };

      if (s < DEPTH) begin : g_register
        always_ff @(posedge clk) begin
          if (advance) begin
            division_in[s+1][k] <= division_out[s][k];
          end
        end
      end
    end
  end

  // pack the inverse direction
  logic [47:0] inverse;

  for (genvar k = 0; k < 3; k++) begin : g_pack
    division_t         result;
    logic              power_of_two;
    logic signed [8:0] exponent;
    logic [11:0]       significand;
    logic [14:0]       magnitude;

    assign result = division_out[DEPTH][k];
    assign power_of_two = result.fraction == 23'd0;

    // A power of two divides exactly, every other quotient is inexact and
    // leaves its leading one in bit 10.
    assign exponent = power_of_two ? 9'sd127 - $signed({1'b0, result.exponent})
                                   : 9'sd126 - $signed({1'b0, result.exponent});
    assign significand = power_of_two ? 12'h800 : {result.quotient, 1'b0};

    // Round toward zero. Quotients above 65504, subnormal directions among
    // them, saturate to 65504 so that the interval up to its successor (+inf)
    // still holds the true value.
    fp16_round #(
      .WIDTH(12),
      .EXPONENT_WIDTH(9)
    ) u_round (
      .up(1'b0),
      .exponent(exponent),
      .significand(significand),
      .sticky(!power_of_two),
      .magnitude(magnitude)
    );

    // give a zero direction an infinite inverse
    assign inverse[16*k +: 16] = {result.sign, (result.exponent == 8'd0 & power_of_two) ? 15'h7C00 : magnitude};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_record <= {converted_held[DEPTH-1][79:48], inverse, converted_held[DEPTH-1][47:0]};
    end
  end

endmodule
