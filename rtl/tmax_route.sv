// T-max update routing

module tmax_route
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_open,
  input  logic         enable,

  // t-max update port
  input  logic         tmax_valid,
  output logic         tmax_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tmax_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // slice updates
  output logic [SLICES-1:0] slice_tmax_valid,
  input  logic [SLICES-1:0] slice_tmax_ready,
  output logic [7:0]        slice_tmax_slot [SLICES],
  output logic [3:0]        slice_tmax_generation [SLICES],
  output logic [15:0]       slice_tmax_tag [SLICES],
  output logic [15:0]       slice_tmax_value [SLICES]
);

  localparam int COLUMNS = SLICES / 2;

  // register the port
  logic        port_ready;
  logic        update_valid;
  logic        update_ready;
  logic [62:0] update;

  assign tmax_ready = port_ready && port_open;

  skid_buffer #(
    .WIDTH(63)
  ) u_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(tmax_valid && port_open),
    .in_ready(port_ready),
    .in_data(tmax_data[62:0]),
    .out_valid(update_valid),
    .out_ready(update_ready),
    .out_data(update)
  );

  // convert the new t-max, dropping updates while disabled
  logic [15:0] value;
  logic [46:0] converted;
  logic        converted_ready;

  fp16_from_fp32 #(
    .ROUNDING("up")
  ) u_convert (
    .value(update[31:0]),
    .result(value)
  );

  // pack slice, slot, generation, tag and value
  assign converted = {update[46:44], update[39:32], update[43:40], update[62:47], value};
  assign update_ready = converted_ready || !enable;

  logic        route_valid;
  logic        route_ready;
  logic [46:0] route;
  logic [1:0]  route_column;

  skid_buffer #(
    .WIDTH(47)
  ) u_converted (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(update_valid && enable),
    .in_ready(converted_ready),
    .in_data(converted),
    .out_valid(route_valid),
    .out_ready(route_ready),
    .out_data(route)
  );

  // register the update beside its column
  logic [COLUMNS-1:0] column_ready;

  assign route_column = route[46:45];
  assign route_ready = column_ready[route_column];

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic        column_valid;
    logic        column_ready_out;
    logic [44:0] column_update;
    logic        upper;

    skid_buffer #(
      .WIDTH(45)
    ) u_column (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(route_valid && route_column == 2'(j)),
      .in_ready(column_ready[j]),
      .in_data(route[44:0]),
      .out_valid(column_valid),
      .out_ready(column_ready_out),
      .out_data(column_update)
    );

    assign upper = column_update[44];
    assign column_ready_out = upper ? slice_tmax_ready[2*j+1] : slice_tmax_ready[2*j];

    for (genvar b = 0; b < 2; b++) begin : g_slice
      assign slice_tmax_valid[2*j+b] = column_valid && upper == 1'(b);
      assign slice_tmax_slot[2*j+b] = column_update[43:36];
      assign slice_tmax_generation[2*j+b] = column_update[35:32];
      assign slice_tmax_tag[2*j+b] = column_update[31:16];
      assign slice_tmax_value[2*j+b] = column_update[15:0];
    end
  end

endmodule
