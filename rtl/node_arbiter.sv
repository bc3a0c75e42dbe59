// Node request arbiter and response check

module node_arbiter
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_open,
  input  logic         enable,

  // slice requests
  input  logic [SLICES-1:0] slice_req_valid,
  output logic [SLICES-1:0] slice_req_ready,
  input  logic [31:0]       slice_req_addr [SLICES],
  input  logic [SLICES-1:0] slice_node_ready,

  // node request port
  output logic         node_req_valid,
  input  logic         node_req_ready,
  output logic [31:0]  node_req_addr,

  // node response port
  input  logic         node_rsp_valid,
  output logic         node_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] node_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // accepted node towards conversion
  output logic         convert_valid,
  output logic [447:0] convert_data,
  output logic [2:0]   convert_slice,

  // events
  output logic         response_dropped
);

  localparam int COLUMNS = SLICES / 2;
  localparam int POINTER_BITS = $clog2(REQUEST_FIFO_DEPTH) + 1;

  // merge each column's pair into one spine bus
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] column_ready;
  logic [32:0]        column_data [COLUMNS];

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic [32:0] pair_data [2];

    assign pair_data[0] = {1'b0, slice_req_addr[2*j]};
    assign pair_data[1] = {1'b1, slice_req_addr[2*j+1]};

    stream_merge #(
      .INPUTS(2),
      .WIDTH(33)
    ) u_merge (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .hold(1'b0),
      .in_valid(slice_req_valid[2*j+1:2*j]),
      .in_ready(slice_req_ready[2*j+1:2*j]),
      .in_data(pair_data),
      .out_valid(column_valid[j]),
      .out_ready(column_ready[j]),
      .out_data(column_data[j])
    );
  end

  // merge the column buses into the node_req port register
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] count;
  logic [POINTER_BITS-1:0] count_next;
  logic                    fifo_hold;
  logic                    request_taken;
  logic [1:0]              request_column;
  logic [32:0]             request_data;
  logic [31:0]             column_addr [COLUMNS];
  logic                    port_valid;
  logic                    push;
  logic                    pop;

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      column_addr[j] = column_data[j][31:0];
    end
  end

  stream_merge #(
    .INPUTS(COLUMNS),
    .WIDTH(32)
  ) u_port_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(fifo_hold),
    .in_valid(column_valid),
    .in_ready(column_ready),
    .in_data(column_addr),
    .out_valid(port_valid),
    .out_ready(node_req_ready && port_open),
    .out_data(node_req_addr)
  );

  assign node_req_valid = port_valid && port_open;

  // note the requester taken this cycle
  always_comb begin
    request_column = '0;
    request_data = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      if (column_ready[j]) begin
        request_column = 2'(j);
        request_data = column_data[j];
      end
    end
  end

  assign request_taken = |(column_valid & column_ready);

  // record the requester as a request enters the port register
  logic [2:0]  entry_slice [REQUEST_FIFO_DEPTH];
  logic [31:0] entry_addr [REQUEST_FIFO_DEPTH];

  assign push = request_taken && enable;
  assign count = write_pointer - read_pointer;
  assign count_next = count + POINTER_BITS'(push) - POINTER_BITS'(pop);
  assign fifo_hold = count_next >= POINTER_BITS'(REQUEST_FIFO_DEPTH);

  // one clock gate an entry
  for (genvar i = 0; i < REQUEST_FIFO_DEPTH; i++) begin : g_entry
    logic gclk;
    logic [2:0]  slice;
    logic [31:0] addr;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(i)),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      slice <= {request_column, request_data[32]};
      addr <= request_data[31:0];
    end

    assign entry_slice[i] = slice;
    assign entry_addr[i] = addr;
  end

  // clear outstanding records while disabled
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      if (!enable) begin
        read_pointer <= write_pointer;
      end else begin
        read_pointer <= read_pointer + POINTER_BITS'(pop);
      end
    end
  end

  // register the node response port
  logic                    ready_reg;
  logic [POINTER_BITS-1:0] limit_reg;
  logic                    handshake;
  logic                    response_valid;
  logic [POINTER_BITS-1:0] response_limit;
  logic [447:0]            response_node;
  logic [31:0]             response_echo;
  logic                    response_clk;

  assign node_rsp_ready = ready_reg && port_open;
  assign handshake = node_rsp_valid && node_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= handshake;
    end
  end

  rtu_clock_gate u_response_gate (
    .clk(clk),
    .enable(handshake),
    .test_enable(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_limit <= limit_reg;
    response_node <= node_rsp_data[447:0];
    response_echo <= node_rsp_data[511:480];
  end

  // A response may match only a request that was in the FIFO when its ready
  // was computed, because the node_ready of later entries was not checked.
  logic [2:0]              head_slice;
  logic [31:0]             head_addr;
  logic [POINTER_BITS-1:0] admitted;
  logic                    eligible;
  logic                    match;

  assign head_slice = entry_slice[read_pointer[POINTER_BITS-2:0]];
  assign head_addr = entry_addr[read_pointer[POINTER_BITS-2:0]];
  assign admitted = response_limit - read_pointer;
  assign eligible = admitted != '0 && admitted <= POINTER_BITS'(REQUEST_FIFO_DEPTH);
  assign match = response_valid && enable && eligible && response_echo == head_addr;
  assign pop = match;

  assign convert_valid = match;
  assign convert_data = response_node;
  assign convert_slice = head_slice;
  assign response_dropped = response_valid && enable && !match;

  // sample node_ready near the arbiter
  logic [SLICES-1:0] node_ready_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_ready_reg <= '0;
    end else begin
      node_ready_reg <= slice_node_ready;
    end
  end

  // compute the next ready
  // A response taken this cycle is matched next cycle, so both possible heads
  // must be ready before another one is admitted behind it.
  logic [REQUEST_FIFO_DEPTH-1:0] entry_ready;
  logic [POINTER_BITS-1:0]       remaining;
  logic [POINTER_BITS-2:0]       first_index;
  logic [POINTER_BITS-2:0]       second_index;
  logic                          first_ok;
  logic                          second_ok;
  logic                          ready_next;

  always_comb begin
    for (int i = 0; i < REQUEST_FIFO_DEPTH; i++) begin
      entry_ready[i] = node_ready_reg[entry_slice[i]];
    end
  end

  assign remaining = count - POINTER_BITS'(pop);
  assign first_index = read_pointer[POINTER_BITS-2:0] + (POINTER_BITS-1)'(pop);
  assign second_index = first_index + 1'b1;
  assign first_ok = remaining == '0 || entry_ready[first_index];
  assign second_ok = remaining <= POINTER_BITS'(1) || entry_ready[second_index];
  assign ready_next = !enable || (first_ok && (!handshake || second_ok));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      limit_reg <= '0;
    end else begin
      ready_reg <= ready_next;
      limit_reg <= write_pointer;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == POINTER_BITS'(REQUEST_FIFO_DEPTH)))
        else $error("requester FIFO overflow");
    end
  end
`endif

endmodule
