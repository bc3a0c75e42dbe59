// Traversal slice

module rtu_slice
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // static configuration
  input  logic [2:0]   cfg_slice,
  input  logic         cfg_enable,
  input  logic [30:0]  cfg_root_node,
  input  logic [7:0]   cfg_node_lead,

  // batch load
  input  logic         load_valid,
  output logic         load_ready,
  input  logic         load_close,
  input  logic [7:0]   load_slot,
  input  logic [127:0] load_record,
  input  logic [15:0]  load_tag,

  // node request and node-ready report
  output logic         node_req_valid,
  input  logic         node_req_ready,
  output logic [31:0]  node_req_addr,
  output logic         node_ready,

  // node broadcast from the spine
  input  logic         bcast_valid,
  input  logic [2:0]   bcast_slice,
  input  logic [255:0] bcast_node,

  // leaf work
  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [63:0]  leaf_data,

  // t-max update
  input  logic         tmax_valid,
  output logic         tmax_ready,
  input  logic [7:0]   tmax_slot,
  input  logic [3:0]   tmax_generation,
  input  logic [15:0]  tmax_tag,
  input  logic [15:0]  tmax_value,

  // event pulses
  output logic [LANES-1:0] stat_box_tests,
  output logic         stat_span,
  output logic         stat_leaf,
  output logic         stat_overflow,
  output logic         stat_tmax_drop,
  output logic         stat_batch,
  output logic         stat_first_result,

  // scan
  input  logic         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

endmodule
