// Span stack

module span_stack
  import rtu_pkg::*;
#(
  parameter int WIDTH = 50
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             pop,
  input  logic [1:0]       push_count,
  input  logic [WIDTH-1:0] push_lower,
  input  logic [WIDTH-1:0] push_upper,

  output logic [WIDTH-1:0] top,
  output logic [5:0]       depth,
  output logic             empty
);

  logic [WIDTH-1:0] entry [STACK_DEPTH];
  logic [5:0] base;
  logic [4:0] below_index;
  logic [STACK_DEPTH-1:0] lower_slot;
  logic [STACK_DEPTH-1:0] upper_slot;

  // pop first, pushes land on what is left
  assign base = pop ? depth - 6'd1 : depth;

  assign empty = (depth == 6'd0);
  assign below_index = depth[4:0] - 5'd2;

  always_ff @(posedge clk) begin
    if (rst)
      depth <= 6'd0;
    else
      depth <= base + {4'd0, push_count};
  end

  // decode both pointer cases from the register, then pick by the late pop
  always_comb begin
    for (int i = 0; i < STACK_DEPTH; i++) begin
      lower_slot[i] = pop ? depth == 6'(i + 1) : depth == 6'(i);
      upper_slot[i] = pop ? depth == 6'(i) : depth + 6'd1 == 6'(i);
    end
  end

  // one clock gate an entry
  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_entry
    logic write_lower;
    logic write_upper;
    logic gclk;
    logic [WIDTH-1:0] value;

    assign write_lower = push_count != 2'd0 && lower_slot[i];
    assign write_upper = push_count == 2'd2 && upper_slot[i];

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(write_lower || write_upper),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk)
      value <= write_lower ? push_lower : push_upper;

    assign entry[i] = value;
  end

  // keep a copy of the top entry so that readers see a register
  logic top_clk;

  rtu_clock_gate u_top_gate (
    .clk(clk),
    .enable(push_count != 2'd0 || pop),
    .test_enable(scan_en),
    .gclk(top_clk)
  );

  always_ff @(posedge top_clk) begin
    if (push_count == 2'd2)
      top <= push_upper;
    else if (push_count == 2'd1)
      top <= push_lower;
    else
      top <= entry[below_index];
  end

  // check pops and depth
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && empty))
        else $error("span_stack: pop of an empty stack");
      assert ({1'b0, base} + {5'd0, push_count} <= 7'(STACK_DEPTH))
        else $error("span_stack: depth above %0d", STACK_DEPTH);
    end
  end

endmodule
