// Register file

module csr_registers
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // crossing from the register clock domain
  input  logic         request_level,
  input  logic         held_write,
  input  logic [11:0]  held_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  held_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ack_level,
  output logic [31:0]  read_data,
  output logic         serving,
  input  logic         serving_echo,

  // fields
  output logic         enable,
  output logic [30:0]  root_node,
  output logic [15:0]  batch_timeout,
  output logic [7:0]   node_lead,

  // events
  input  logic              response_dropped,
  input  logic [SLICES-1:0] ray_loaded,
  input  logic [LANES-1:0]  box_tests [SLICES],
  input  logic [SLICES-1:0] span,
  input  logic [SLICES-1:0] leaf,
  input  logic [SLICES-1:0] overflow,
  input  logic [SLICES-1:0] tmax_drop,
  input  logic [SLICES-1:0] batch,
  input  logic [15:0]       latency_max
);

  localparam int SLICE_COUNTERS = 6;

  // After a core reset, serve only once the front end has returned the cleared
  // serving flag and then the set one. The front end may still be taking an
  // acknowledge from before the reset, and request_level and read_data are
  // current only after that.
  logic echo_seen;
  logic ready_to_serve;

  rtu_sync #(
    .WIDTH(1)
  ) u_echo_sync (
    .clk(clk),
    .d(serving_echo),
    .q(echo_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      serving <= 1'b0;
    end else if (!echo_seen) begin
      serving <= 1'b1;
    end
  end

  assign ready_to_serve = serving && echo_seen;

  // synchronize the request level
  logic request_seen;

  rtu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(request_level),
    .q(request_seen)
  );

  // copy the held fields, then access, then acknowledge
  logic        copy;
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [30:0] access_wdata;

  assign copy = request_seen && ready_to_serve && !ack_level && !access;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= copy;
      if (access) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata[30:0];
    end
  end

  // decode the address
  logic       aligned;
  logic       global_space;
  logic       slice_space;
  logic [2:0] global_index;
  logic [2:0] slice_index;
  logic [2:0] counter_index;
  logic       write_control;
  logic       write_root;
  logic       write_timeout;
  logic       write_lead;
  logic       write_error;

  assign aligned = access_addr[1:0] == 2'b00;
  assign global_space = aligned && access_addr[11:5] == 7'd0;
  assign slice_space = aligned && access_addr[11:8] == 4'd1;
  assign global_index = access_addr[4:2];
  assign slice_index = access_addr[7:5];
  assign counter_index = access_addr[4:2];

  assign write_control = access && access_write && global_space && global_index == 3'd0;
  assign write_root = access && access_write && global_space && global_index == 3'd1;
  assign write_timeout = access && access_write && global_space && global_index == 3'd2;
  assign write_lead = access && access_write && global_space && global_index == 3'd3;
  assign write_error = access && access_write && global_space && global_index == 3'd4;

  // write the fields
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      root_node <= '0;
      batch_timeout <= BATCH_TIMEOUT_RESET;
      node_lead <= NODE_LEAD_RESET;
    end else begin
      if (write_control) begin
        enable <= access_wdata[0];
      end
      if (write_root) begin
        root_node <= access_wdata[30:0];
      end
      if (write_timeout) begin
        batch_timeout <= access_wdata[15:0];
      end
      if (write_lead) begin
        node_lead <= access_wdata[7:0];
      end
    end
  end

  // register the event pulses beside the slices
  logic [SLICES-1:0] loaded_reg;
  logic [1:0]        box_tests_reg [SLICES];
  logic [SLICES-1:0] span_reg;
  logic [SLICES-1:0] leaf_reg;
  logic [SLICES-1:0] overflow_reg;
  logic [SLICES-1:0] tmax_drop_reg;
  logic [SLICES-1:0] batch_reg;
  logic              dropped_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_reg <= '0;
      span_reg <= '0;
      leaf_reg <= '0;
      overflow_reg <= '0;
      tmax_drop_reg <= '0;
      batch_reg <= '0;
      dropped_reg <= 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        box_tests_reg[s] <= '0;
      end
    end else begin
      loaded_reg <= ray_loaded;
      span_reg <= span;
      leaf_reg <= leaf;
      overflow_reg <= overflow;
      tmax_drop_reg <= tmax_drop;
      batch_reg <= batch;
      dropped_reg <= response_dropped;
      for (int s = 0; s < SLICES; s++) begin
        box_tests_reg[s] <= 2'($countones(box_tests[s]));
      end
    end
  end

  // set sticky errors, an event wins over a clear
  logic [2:0] error_status;
  logic [3:0] tmax_drop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_status <= '0;
    end else begin
      error_status[0] <= (error_status[0] && !(write_error && access_wdata[0])) || |overflow_reg;
      error_status[1] <= (error_status[1] && !(write_error && access_wdata[1])) || dropped_reg;
      error_status[2] <= (error_status[2] && !(write_error && access_wdata[2])) || tmax_drop_count != 4'd0;
    end
  end

  // count unit events
  logic [31:0] dropped_responses;
  logic [31:0] dropped_tmax;

  always_ff @(posedge clk) begin
    if (rst) begin
      tmax_drop_count <= '0;
      dropped_responses <= '0;
      dropped_tmax <= '0;
    end else begin
      tmax_drop_count <= 4'($countones(tmax_drop_reg));
      dropped_responses <= dropped_responses + 32'(dropped_reg);
      dropped_tmax <= dropped_tmax + 32'(tmax_drop_count);
    end
  end

  // count slice events
  logic [31:0] slice_counter [SLICES][SLICE_COUNTERS];
  logic [1:0]  slice_increment [SLICES][SLICE_COUNTERS];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_increment[s][0] = {1'b0, loaded_reg[s]};
      slice_increment[s][1] = box_tests_reg[s];
      slice_increment[s][2] = {1'b0, span_reg[s]};
      slice_increment[s][3] = {1'b0, leaf_reg[s]};
      slice_increment[s][4] = {1'b0, overflow_reg[s]};
      slice_increment[s][5] = {1'b0, batch_reg[s]};
    end
  end

  // One clock gate a counter. The reset opens it too, so that the counter clears.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar k = 0; k < SLICE_COUNTERS; k++) begin : g_counter
      logic gclk;
      logic [31:0] count;

      rtu_clock_gate u_gate (
        .clk(clk),
        .enable(rst || slice_increment[s][k] != 2'd0),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        if (rst)
          count <= '0;
        else
          count <= count + 32'(slice_increment[s][k]);
      end

      assign slice_counter[s][k] = count;
    end
  end

  // select the read data
  logic [31:0] global_value;
  logic [31:0] slice_value;

  always_comb begin
    case (global_index)
      3'd0: global_value = {31'd0, enable};
      3'd1: global_value = {1'b0, root_node};
      3'd2: global_value = {16'd0, batch_timeout};
      3'd3: global_value = {24'd0, node_lead};
      3'd4: global_value = {29'd0, error_status};
      3'd5: global_value = dropped_responses;
      3'd6: global_value = dropped_tmax;
      default: global_value = {16'd0, latency_max};
    endcase
  end

  always_comb begin
    slice_value = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < SLICE_COUNTERS; k++) begin
        if (slice_index == 3'(s) && counter_index == 3'(k)) begin
          slice_value = slice_counter[s][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      if (global_space) begin
        read_data <= global_value;
      end else if (slice_space) begin
        read_data <= slice_value;
      end else begin
        read_data <= '0;
      end
    end
  end

endmodule
