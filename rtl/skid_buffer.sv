// Two-entry skid buffer

module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             write;
  logic             head_load;
  logic             spare_valid_next;

  assign write = in_valid && in_ready;
  assign head_load = !out_valid || out_ready;
  assign spare_valid_next = !head_load && (spare_valid || write);

  // load the head when it is empty or read
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= spare_valid || write;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // park a word that arrives while the head stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  logic spare_clk;

  rtu_clock_gate u_spare_gate (
    .clk(clk),
    .enable(write && !head_load),
    .test_enable(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge spare_clk)
    spare_data <= in_data;

  // register the ready
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_valid_next;
    end
  end

endmodule
