// Span retire

module span_retire (
  input  logic             clk,
  input  logic             rst,

  // span taken on at its reservation
  input  logic             reserve,
  input  logic             reserve_id,
  input  logic [30:0]      reserve_node,
  input  logic [1:0]       reserve_bank,
  input  logic [7:0]       reserve_start,
  input  logic [8:0]       reserve_count,
  input  logic             reserve_split,
  input  logic [1:0][1:0]  reserve_child_bank,
  input  logic [1:0][7:0]  reserve_child_start,

  // active span
  output logic             active_valid,
  output logic             active_id,
  output logic             active_split,
  output logic [30:0]      active_node,
  output logic [1:0][1:0]  active_child_bank,
  output logic [1:0][7:0]  active_child_start,

  // last filter decision of the span
  input  logic             end_valid,
  input  logic [1:0]       end_leaf,
  input  logic [1:0][30:0] end_child_node,
  input  logic [1:0][8:0]  end_hits,
  input  logic [1:0][8:0]  end_addr,

  // child pushes, lower entry first
  output logic [1:0]       push_count,
  output logic [49:0]      push_lower,
  output logic [49:0]      push_upper,

  // trims and release
  output logic             retire,
  output logic             retire_split,
  output logic [5:0]       retire_words,
  output logic [1:0][1:0]  retire_child_bank,
  output logic [1:0][7:0]  retire_child_start,
  output logic [1:0][8:0]  retire_child_end,
  output logic [1:0]       retire_bank,
  output logic [7:0]       retire_start,

  output logic             span_ended
);

  logic [1:0] active_bank;
  logic [7:0] active_start;
  logic [8:0] active_count;
  logic [1:0] keep;
  logic [1:0][49:0] child_entry;

  // active span
  always_ff @(posedge clk) begin
    if (rst)
      active_valid <= 1'b0;
    else if (reserve)
      active_valid <= 1'b1;
    else if (end_valid)
      active_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      active_id <= reserve_id;
      active_split <= reserve_split;
      active_node <= reserve_node;
      active_bank <= reserve_bank;
      active_start <= reserve_start;
      active_count <= reserve_count;
      active_child_bank <= reserve_child_bank;
      active_child_start <= reserve_child_start;
    end
  end

  // children that get pushed
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      keep[c] = active_split && !end_leaf[c] && end_hits[c] != 9'd0;
      child_entry[c] = {end_child_node[c], active_child_bank[c], active_child_start[c], end_hits[c]};
    end
  end

  // child 1 goes in first so that child 0 ends on top
  assign push_count = end_valid ? {1'b0, keep[0]} + {1'b0, keep[1]} : 2'd0;
  assign push_lower = keep[1] ? child_entry[1] : child_entry[0];
  assign push_upper = child_entry[0];

  // trims and release
  assign retire = end_valid;
  assign retire_split = active_split;
  assign retire_words = 6'((active_count + 9'd7) >> 3);
  assign retire_child_bank = active_child_bank;
  assign retire_child_start = active_child_start;
  assign retire_bank = active_bank;
  assign retire_start = active_start;

  always_comb begin
    for (int c = 0; c < 2; c++)
      retire_child_end[c] = keep[c] ? end_addr[c] : {1'b0, active_child_start[c]};
  end

  // hand over to span_issue
  always_ff @(posedge clk) begin
    if (rst)
      span_ended <= 1'b0;
    else
      span_ended <= end_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(end_valid && !active_valid))
        else $error("span_retire: span ended before its reservation");
      assert (!(reserve && active_valid))
        else $error("span_retire: reservation while a span is active");
    end
  end

endmodule
