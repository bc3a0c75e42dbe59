// Restoring division step

module divide_step #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] remainder,
  input  logic [WIDTH-1:0] divisor,
  output logic [WIDTH-1:0] next_remainder,
  output logic             quotient_bit
);

  // The remainder must be below the divisor.

  logic [WIDTH:0]   doubled;
  logic [WIDTH+1:0] difference;

  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b0, divisor};
  assign quotient_bit = !difference[WIDTH+1];
  assign next_remainder = quotient_bit ? difference[WIDTH-1:0] : doubled[WIDTH-1:0];

endmodule
