// Botein-RTU top

module rtu
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // ray input
  input  logic         ray_in_valid,
  output logic         ray_in_ready,
  input  logic [255:0] ray_in_data,
  input  logic [15:0]  ray_in_tag,

  // node request
  output logic         node_req_valid,
  input  logic         node_req_ready,
  output logic [31:0]  node_req_addr,

  // node response
  input  logic         node_rsp_valid,
  output logic         node_rsp_ready,
  input  logic [511:0] node_rsp_data,

  // leaf work
  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [63:0]  leaf_data,

  // t-max update
  input  logic         tmax_valid,
  output logic         tmax_ready,
  input  logic [63:0]  tmax_data,

  // register port
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  // scan
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

endmodule
