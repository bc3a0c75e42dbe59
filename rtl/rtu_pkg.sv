// Botein-RTU package

package rtu_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int SLICES = 8;
  localparam int SLOTS = 256;
  localparam int STACK_DEPTH = 32;
  localparam int LIST_BANKS = 4;
  localparam int LIST_WORDS = 256;
  localparam int LEAF_QUEUE_DEPTH = 16;
  localparam int REQUEST_FIFO_DEPTH = 8;

  // box_lane latency, input edge to hit flops
  localparam int LANE_LATENCY = 5;

  // stack depth from which the next span waits for the pushes of the span ahead
  localparam int DEEP_THRESHOLD = 16;

  // scan chains, fixed at first synthesis
  localparam int SLICE_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS = 26;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // leaf item kinds
  localparam logic [1:0] KIND_LEAF = 2'd0;
  localparam logic [1:0] KIND_END = 2'd1;
  localparam logic [1:0] KIND_OVERFLOW = 2'd2;

  // register reset values
  localparam logic [15:0] BATCH_TIMEOUT_RESET = 16'd64;
  localparam logic [7:0] NODE_LEAD_RESET = 8'd16;

endpackage
