// Ray batch dispatch

module ray_dispatch
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  batch_timeout,

  // converted rays
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_record,
  input  logic [15:0]  in_tag,

  // batch load bus to the slices
  output logic [SLICES-1:0] load_valid,
  input  logic [SLICES-1:0] load_ready,
  output logic         load_close,
  output logic [7:0]   load_slot,
  output logic [127:0] load_record,
  output logic [15:0]  load_tag,

  // one pulse per ray loaded
  output logic [SLICES-1:0] ray_loaded
);

  localparam int ITEM_BITS = 1 + 3 + 8 + 16 + 128;

  // sample the slices' load_ready
  logic [SLICES-1:0] ready_seen;
  logic [SLICES-1:0] busy;
  logic [SLICES-1:0] armed;
  logic [SLICES-1:0] eligible;
  logic [2:0]        first_eligible;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= load_ready;
    end
  end

  // pick the lowest-numbered free slice
  assign eligible = ready_seen & ~busy;

  always_comb begin
    first_eligible = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (eligible[s]) begin
        first_eligible = 3'(s);
      end
    end
  end

  // build the next item
  logic        batch_open;
  logic [2:0]  batch_slice;
  logic [8:0]  ray_count;
  logic [15:0] idle_count;
  logic        close_pending;
  logic        item_ready;
  logic        send_ray;
  logic        send_close;
  logic        item_valid;
  logic [ITEM_BITS-1:0] item;
  logic [2:0]  target;

  assign target = batch_open ? batch_slice : first_eligible;

  // The converter stalls its whole pipeline on in_ready, so in_ready is
  // built from flops only.
  assign in_ready = item_ready && !close_pending && (batch_open || |eligible);
  assign send_ray = in_valid && in_ready;
  assign send_close = close_pending && item_ready;
  assign item_valid = send_ray || send_close;
  assign item = send_close ? {1'b1, batch_slice, 8'd0, 16'd0, 128'd0}
                           : {1'b0, target, ray_count[7:0], in_tag, in_record};

  // count rays and idle cycles, close at 256 or on time-out
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_open <= 1'b0;
      batch_slice <= '0;
      ray_count <= '0;
      idle_count <= '0;
      close_pending <= 1'b0;
    end else if (send_close) begin
      batch_open <= 1'b0;
      ray_count <= '0;
      idle_count <= '0;
      close_pending <= 1'b0;
    end else if (send_ray) begin
      batch_open <= 1'b1;
      batch_slice <= target;
      ray_count <= ray_count + 1'b1;
      idle_count <= '0;
      close_pending <= ray_count == 9'd255;
    end else if (batch_open && !close_pending) begin
      if (in_valid) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 1'b1;
        close_pending <= idle_count + 1'b1 >= batch_timeout;
      end
    end
  end

  // hold a closed slice back until its load_ready drops
  logic [SLICES-1:0] delivered_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      armed <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (send_close && batch_slice == 3'(s)) begin
          busy[s] <= 1'b1;
        end else if (armed[s] && !ready_seen[s]) begin
          busy[s] <= 1'b0;
        end

        if (delivered_close[s]) begin
          armed[s] <= 1'b1;
        end else if (armed[s] && !ready_seen[s]) begin
          armed[s] <= 1'b0;
        end
      end
    end
  end

  // register the item at the west end
  logic                 dispatch_valid;
  logic                 dispatch_ready;
  logic [ITEM_BITS-1:0] dispatch_item;

  skid_buffer #(
    .WIDTH(ITEM_BITS)
  ) u_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(item_valid),
    .in_ready(item_ready),
    .in_data(item),
    .out_valid(dispatch_valid),
    .out_ready(dispatch_ready),
    .out_data(dispatch_item)
  );

  // register it again mid-spine
  logic                 spine_valid;
  logic                 spine_ready;
  logic [ITEM_BITS-1:0] spine_item;
  logic [2:0]           spine_slice;

  skid_buffer #(
    .WIDTH(ITEM_BITS)
  ) u_spine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(dispatch_valid),
    .in_ready(dispatch_ready),
    .in_data(dispatch_item),
    .out_valid(spine_valid),
    .out_ready(spine_ready),
    .out_data(spine_item)
  );

  // drive the load bus
  assign spine_slice = spine_item[ITEM_BITS-2 -: 3];
  assign spine_ready = load_ready[spine_slice];
  assign load_close = spine_item[ITEM_BITS-1];
  assign load_slot = spine_item[151:144];
  assign load_tag = spine_item[143:128];
  assign load_record = spine_item[127:0];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      load_valid[s] = spine_valid && spine_slice == 3'(s);
      delivered_close[s] = load_valid[s] && load_ready[s] && load_close;
      ray_loaded[s] = load_valid[s] && load_ready[s] && !load_close;
    end
  end

endmodule
