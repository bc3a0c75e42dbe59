// Box test lane

module box_lane #(
  parameter int META_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [127:0]          in_record,
  input  logic [191:0]          in_boxes,
  input  logic [META_WIDTH-1:0] in_meta,
  output logic                  out_valid,
  output logic [1:0]            out_hit,
  output logic [META_WIDTH-1:0] out_meta
);

  // subtract, multiply, round, reduce and compare behind the input register
  localparam int STAGES = 5;

  // keep the package latency in step
  if (rtu_pkg::LANE_LATENCY != STAGES) begin : g_latency_check
    $error("box_lane has %0d stages, LANE_LATENCY is %0d", STAGES, rtu_pkg::LANE_LATENCY);
  end

  // Map FP16 to an unsigned key with the same order, -0 and +0 alike.
  function automatic logic [15:0] order_key(input logic [15:0] value);
    if (value[14:0] == 15'd0) begin
      return 16'h8000;
    end else if (value[15]) begin
      return {1'b0, ~value[14:0]};
    end else begin
      return {1'b1, value[14:0]};
    end
  endfunction

  // delay valid and meta
  logic                  valid [STAGES+1];
  logic [META_WIDTH-1:0] meta [STAGES+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i <= STAGES; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int i = 1; i <= STAGES; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    meta[0] <= in_meta;
    for (int i = 1; i <= STAGES; i++) begin
      meta[i] <= meta[i-1];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_meta = meta[STAGES];

  // register the inputs
  logic [127:0] record;
  logic [191:0] boxes;

  always_ff @(posedge clk) begin
    record <= in_record;
    boxes <= in_boxes;
  end

  // subtract
  logic [15:0]       origin_up [3];
  logic              scale_zero [3];
  logic              scale_infinite [3];
  logic signed [6:0] scale_exponent [3];
  logic [10:0]       scale_significand [3];
  logic [15:0]       scale_up [3];
  logic              scale_up_infinite [3];
  logic signed [6:0] scale_up_exponent [3];
  logic [10:0]       scale_up_significand [3];

  logic              lower_sign [2][3];
  logic              lower_zero [2][3];
  logic              lower_infinite [2][3];
  logic signed [6:0] lower_exponent [2][3];
  logic [10:0]       lower_significand [2][3];
  logic              lower_increment [2][3];
  logic              upper_sign [2][3];
  logic              upper_zero [2][3];
  logic              upper_infinite [2][3];
  logic signed [6:0] upper_exponent [2][3];
  logic [10:0]       upper_significand [2][3];
  logic              upper_increment [2][3];

  for (genvar k = 0; k < 3; k++) begin : g_axis_1
    fp16_nextup u_origin_nextup (
      .value(record[16*k +: 16]),
      .result(origin_up[k])
    );

    fp16_normalize u_scale (
      .magnitude(record[48 + 16*k +: 15]),
      .zero(scale_zero[k]),
      .infinite(scale_infinite[k]),
      .exponent(scale_exponent[k]),
      .significand(scale_significand[k])
    );

    fp16_nextup u_scale_nextup (
      .value({1'b0, record[48 + 16*k +: 15]}),
      .result(scale_up[k])
    );

    fp16_normalize u_scale_up (
      .magnitude(scale_up[k][14:0]),
      .zero(),
      .infinite(scale_up_infinite[k]),
      .exponent(scale_up_exponent[k]),
      .significand(scale_up_significand[k])
    );

    for (genvar c = 0; c < 2; c++) begin : g_child
      fp16_subtract #(
        .ROUNDING("down")
      ) u_lower (
        .minuend(boxes[96*c + 16*k +: 16]),
        .subtrahend(origin_up[k]),
        .sign(lower_sign[c][k]),
        .zero(lower_zero[c][k]),
        .infinite(lower_infinite[c][k]),
        .exponent(lower_exponent[c][k]),
        .significand(lower_significand[c][k]),
        .increment(lower_increment[c][k])
      );

      fp16_subtract #(
        .ROUNDING("up")
      ) u_upper (
        .minuend(boxes[96*c + 48 + 16*k +: 16]),
        .subtrahend(record[16*k +: 16]),
        .sign(upper_sign[c][k]),
        .zero(upper_zero[c][k]),
        .infinite(upper_infinite[c][k]),
        .exponent(upper_exponent[c][k]),
        .significand(upper_significand[c][k]),
        .increment(upper_increment[c][k])
      );
    end
  end

  logic              lower_sign_1 [2][3];
  logic              lower_zero_1 [2][3];
  logic              lower_infinite_1 [2][3];
  logic signed [6:0] lower_exponent_1 [2][3];
  logic [10:0]       lower_significand_1 [2][3];
  logic              lower_increment_1 [2][3];
  logic              upper_sign_1 [2][3];
  logic              upper_zero_1 [2][3];
  logic              upper_infinite_1 [2][3];
  logic signed [6:0] upper_exponent_1 [2][3];
  logic [10:0]       upper_significand_1 [2][3];
  logic              upper_increment_1 [2][3];
  logic              scale_zero_1 [3];
  logic              scale_infinite_1 [3];
  logic signed [6:0] scale_exponent_1 [3];
  logic [10:0]       scale_significand_1 [3];
  logic              scale_up_infinite_1 [3];
  logic signed [6:0] scale_up_exponent_1 [3];
  logic [10:0]       scale_up_significand_1 [3];
  logic [2:0]        direction_sign_1;
  logic [15:0]       t_min_key_1;
  logic [15:0]       t_max_key_1;

  always_ff @(posedge clk) begin
    lower_sign_1 <= lower_sign;
    lower_zero_1 <= lower_zero;
    lower_infinite_1 <= lower_infinite;
    lower_exponent_1 <= lower_exponent;
    lower_significand_1 <= lower_significand;
    lower_increment_1 <= lower_increment;
    upper_sign_1 <= upper_sign;
    upper_zero_1 <= upper_zero;
    upper_infinite_1 <= upper_infinite;
    upper_exponent_1 <= upper_exponent;
    upper_significand_1 <= upper_significand;
    upper_increment_1 <= upper_increment;
    scale_zero_1 <= scale_zero;
    scale_infinite_1 <= scale_infinite;
    scale_exponent_1 <= scale_exponent;
    scale_significand_1 <= scale_significand;
    scale_up_infinite_1 <= scale_up_infinite;
    scale_up_exponent_1 <= scale_up_exponent;
    scale_up_significand_1 <= scale_up_significand;
    direction_sign_1 <= {record[95], record[79], record[63]};
    t_min_key_1 <= order_key(record[111:96]);
    t_max_key_1 <= order_key(record[127:112]);
  end

  // multiply
  logic              lower_product_sign [2][3];
  logic              lower_product_zero [2][3];
  logic              lower_product_infinite [2][3];
  logic signed [6:0] lower_product_exponent [2][3];
  logic [11:0]       lower_product_significand [2][3];
  logic              lower_product_sticky [2][3];
  logic              upper_product_sign [2][3];
  logic              upper_product_zero [2][3];
  logic              upper_product_infinite [2][3];
  logic signed [6:0] upper_product_exponent [2][3];
  logic [11:0]       upper_product_significand [2][3];
  logic              upper_product_sticky [2][3];

  for (genvar k = 0; k < 3; k++) begin : g_axis_2
    for (genvar c = 0; c < 2; c++) begin : g_child
      logic lower_negative;
      logic upper_negative;
      logic lower_difference_infinite;
      logic upper_difference_infinite;

      // take the larger scale where it widens the bound
      assign lower_negative = lower_sign_1[c][k] & !lower_zero_1[c][k];
      assign upper_negative = upper_sign_1[c][k] & !upper_zero_1[c][k];

      // finish the difference rounding that carries past 65504
      assign lower_difference_infinite = lower_infinite_1[c][k]
                                       | (lower_exponent_1[c][k] == 7'sd15 & &lower_significand_1[c][k] & lower_increment_1[c][k]);
      assign upper_difference_infinite = upper_infinite_1[c][k]
                                       | (upper_exponent_1[c][k] == 7'sd15 & &upper_significand_1[c][k] & upper_increment_1[c][k]);

      fp16_multiply u_lower (
        .a_sign(lower_sign_1[c][k]),
        .a_zero(lower_zero_1[c][k]),
        .a_infinite(lower_difference_infinite),
        .a_exponent(lower_exponent_1[c][k]),
        .a_significand(lower_significand_1[c][k]),
        .a_increment(lower_increment_1[c][k]),
        .b_sign(1'b0),
        .b_zero(lower_negative ? 1'b0 : scale_zero_1[k]),
        .b_infinite(lower_negative ? scale_up_infinite_1[k] : scale_infinite_1[k]),
        .b_exponent(lower_negative ? scale_up_exponent_1[k] : scale_exponent_1[k]),
        .b_significand(lower_negative ? scale_up_significand_1[k] : scale_significand_1[k]),
        .sign(lower_product_sign[c][k]),
        .zero(lower_product_zero[c][k]),
        .infinite(lower_product_infinite[c][k]),
        .exponent(lower_product_exponent[c][k]),
        .significand(lower_product_significand[c][k]),
        .sticky(lower_product_sticky[c][k])
      );

      fp16_multiply u_upper (
        .a_sign(upper_sign_1[c][k]),
        .a_zero(upper_zero_1[c][k]),
        .a_infinite(upper_difference_infinite),
        .a_exponent(upper_exponent_1[c][k]),
        .a_significand(upper_significand_1[c][k]),
        .a_increment(upper_increment_1[c][k]),
        .b_sign(1'b0),
        .b_zero(upper_negative ? scale_zero_1[k] : 1'b0),
        .b_infinite(upper_negative ? scale_infinite_1[k] : scale_up_infinite_1[k]),
        .b_exponent(upper_negative ? scale_exponent_1[k] : scale_up_exponent_1[k]),
        .b_significand(upper_negative ? scale_significand_1[k] : scale_up_significand_1[k]),
        .sign(upper_product_sign[c][k]),
        .zero(upper_product_zero[c][k]),
        .infinite(upper_product_infinite[c][k]),
        .exponent(upper_product_exponent[c][k]),
        .significand(upper_product_significand[c][k]),
        .sticky(upper_product_sticky[c][k])
      );
    end
  end

  logic              lower_product_sign_2 [2][3];
  logic              lower_product_zero_2 [2][3];
  logic              lower_product_infinite_2 [2][3];
  logic signed [6:0] lower_product_exponent_2 [2][3];
  logic [11:0]       lower_product_significand_2 [2][3];
  logic              lower_product_sticky_2 [2][3];
  logic              upper_product_sign_2 [2][3];
  logic              upper_product_zero_2 [2][3];
  logic              upper_product_infinite_2 [2][3];
  logic signed [6:0] upper_product_exponent_2 [2][3];
  logic [11:0]       upper_product_significand_2 [2][3];
  logic              upper_product_sticky_2 [2][3];
  logic [2:0]        direction_sign_2;
  logic [15:0]       t_min_key_2;
  logic [15:0]       t_max_key_2;

  always_ff @(posedge clk) begin
    lower_product_sign_2 <= lower_product_sign;
    lower_product_zero_2 <= lower_product_zero;
    lower_product_infinite_2 <= lower_product_infinite;
    lower_product_exponent_2 <= lower_product_exponent;
    lower_product_significand_2 <= lower_product_significand;
    lower_product_sticky_2 <= lower_product_sticky;
    upper_product_sign_2 <= upper_product_sign;
    upper_product_zero_2 <= upper_product_zero;
    upper_product_infinite_2 <= upper_product_infinite;
    upper_product_exponent_2 <= upper_product_exponent;
    upper_product_significand_2 <= upper_product_significand;
    upper_product_sticky_2 <= upper_product_sticky;
    direction_sign_2 <= direction_sign_1;
    t_min_key_2 <= t_min_key_1;
    t_max_key_2 <= t_max_key_1;
  end

  // round the products
  logic [15:0] lower_bound [2][3];
  logic [15:0] upper_bound [2][3];

  for (genvar k = 0; k < 3; k++) begin : g_axis_3
    for (genvar c = 0; c < 2; c++) begin : g_child
      logic [14:0] lower_magnitude;
      logic [14:0] upper_magnitude;

      fp16_round #(
        .WIDTH(12),
        .EXPONENT_WIDTH(7)
      ) u_lower (
        .up(lower_product_sign_2[c][k]),
        .exponent(lower_product_significand_2[c][k][11] ? lower_product_exponent_2[c][k]
                                                         : lower_product_exponent_2[c][k] - 7'sd1),
        .significand(lower_product_significand_2[c][k][11] ? lower_product_significand_2[c][k]
                                                            : lower_product_significand_2[c][k] << 1),
        .sticky(lower_product_sticky_2[c][k]),
        .magnitude(lower_magnitude)
      );

      fp16_round #(
        .WIDTH(12),
        .EXPONENT_WIDTH(7)
      ) u_upper (
        .up(!upper_product_sign_2[c][k]),
        .exponent(upper_product_significand_2[c][k][11] ? upper_product_exponent_2[c][k]
                                                         : upper_product_exponent_2[c][k] - 7'sd1),
        .significand(upper_product_significand_2[c][k][11] ? upper_product_significand_2[c][k]
                                                            : upper_product_significand_2[c][k] << 1),
        .sticky(upper_product_sticky_2[c][k]),
        .magnitude(upper_magnitude)
      );

      // resolve zero and infinite products, zero times infinity widens the bound
      always_comb begin
        if (lower_product_zero_2[c][k] & lower_product_infinite_2[c][k]) begin
          lower_bound[c][k] = 16'hFC00;
        end else if (lower_product_infinite_2[c][k]) begin
          lower_bound[c][k] = {lower_product_sign_2[c][k], 15'h7C00};
        end else if (lower_product_zero_2[c][k]) begin
          lower_bound[c][k] = 16'h0000;
        end else begin
          lower_bound[c][k] = {lower_product_sign_2[c][k], lower_magnitude};
        end
      end

      always_comb begin
        if (upper_product_zero_2[c][k] & upper_product_infinite_2[c][k]) begin
          upper_bound[c][k] = 16'h7C00;
        end else if (upper_product_infinite_2[c][k]) begin
          upper_bound[c][k] = {upper_product_sign_2[c][k], 15'h7C00};
        end else if (upper_product_zero_2[c][k]) begin
          upper_bound[c][k] = 16'h0000;
        end else begin
          upper_bound[c][k] = {upper_product_sign_2[c][k], upper_magnitude};
        end
      end
    end
  end

  logic [15:0] lower_bound_3 [2][3];
  logic [15:0] upper_bound_3 [2][3];
  logic [2:0]  direction_sign_3;
  logic [15:0] t_min_key_3;
  logic [15:0] t_max_key_3;

  always_ff @(posedge clk) begin
    lower_bound_3 <= lower_bound;
    upper_bound_3 <= upper_bound;
    direction_sign_3 <= direction_sign_2;
    t_min_key_3 <= t_min_key_2;
    t_max_key_3 <= t_max_key_2;
  end

  // order per axis and reduce
  logic [15:0] enter_key [2];
  logic [15:0] exit_key [2];

  for (genvar c = 0; c < 2; c++) begin : g_child_4
    logic [15:0] near_key [3];
    logic [15:0] far_key [3];
    logic [15:0] enter_low;
    logic [15:0] enter_high;
    logic [15:0] exit_low;
    logic [15:0] exit_high;

    // swap and negate the bounds for a negative direction
    for (genvar k = 0; k < 3; k++) begin : g_axis
      assign near_key[k] = direction_sign_3[k] ? order_key(upper_bound_3[c][k] ^ 16'h8000) : order_key(lower_bound_3[c][k]);
      assign far_key[k] = direction_sign_3[k] ? order_key(lower_bound_3[c][k] ^ 16'h8000) : order_key(upper_bound_3[c][k]);
    end

    assign enter_low = near_key[0] > near_key[1] ? near_key[0] : near_key[1];
    assign enter_high = near_key[2] > t_min_key_3 ? near_key[2] : t_min_key_3;
    assign enter_key[c] = enter_low > enter_high ? enter_low : enter_high;
    assign exit_low = far_key[0] < far_key[1] ? far_key[0] : far_key[1];
    assign exit_high = far_key[2] < t_max_key_3 ? far_key[2] : t_max_key_3;
    assign exit_key[c] = exit_low < exit_high ? exit_low : exit_high;
  end

  logic [15:0] enter_key_4 [2];
  logic [15:0] exit_key_4 [2];

  always_ff @(posedge clk) begin
    enter_key_4 <= enter_key;
    exit_key_4 <= exit_key;
  end

  // compare entry and exit
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      out_hit[c] <= (enter_key_4[c] <= exit_key_4[c]);
    end
  end

endmodule
