// Register port host

module rtu_tb_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        csr_req,
  input  logic        csr_ack,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ACK_TIMEOUT = 200;
  localparam int RESET_ENTRY = 3;
  localparam int CORE_RESET_ENTRY = 4;
  localparam int RELEASE_QUIET = 5;
  localparam int RDATA_CLEAR = 8;

  // access results
  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_ABORTED = 1;
  localparam int ACCESS_TIMEOUT = 2;

  bit busy = 0;
  bit armed = 0;
  bit reset_seen = 0;
  int errors = 0;
  longint unsigned reg_cycle = 0;
  real ack_rise_time = 0.0;
  real request_time = 0.0;
  real ack_edge_time = 0.0;
  int reg_reset_cycles = 0;
  int reg_release_edges = RELEASE_QUIET;
  int core_reset_edges = 0;
  logic ack_previous = 1'b0;
  logic req_previous = 1'b0;

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // drop the request with the host's own reset
  always @(negedge reg_rst_n) begin
    csr_req <= 1'b0;
    reset_seen = 1;
  end

  // note the edge on which csr_ack rises
  always @(posedge csr_ack)
    ack_edge_time = $realtime;

  function automatic void host_error(input string message);
    errors++;
    $display("BENCH FAIL host: %s (reg cycle %0d, %0t)", message, reg_cycle, $realtime);
  endfunction

  // check the handshake rules
  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (!reg_rst_n) begin
      reg_reset_cycles <= reg_reset_cycles + 1;
      reg_release_edges <= 0;
      if (reg_reset_cycles >= RESET_ENTRY - 1)
        armed <= 1;
    end else begin
      reg_reset_cycles <= 0;
      if (reg_release_edges < RELEASE_QUIET)
        reg_release_edges <= reg_release_edges + 1;
    end
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

    if (armed) begin
      if ($isunknown(csr_ack))
        host_error("csr_ack unknown");
      if (csr_ack === 1'b1 && !csr_write && $isunknown(csr_rdata))
        host_error("csr_rdata unknown while csr_ack is high for a read");
      if (!reg_rst_n && reg_reset_cycles >= RESET_ENTRY && csr_ack !== 1'b0)
        host_error($sformatf("csr_ack high at edge %0d of the register reset", reg_reset_cycles + 1));
      if (!reg_rst_n && reg_reset_cycles >= RDATA_CLEAR && csr_rdata !== '0)
        host_error($sformatf("csr_rdata 0x%08h at edge %0d of the register reset", csr_rdata, reg_reset_cycles + 1));
      if (reg_rst_n && reg_release_edges < RELEASE_QUIET && csr_ack !== 1'b0)
        host_error($sformatf("csr_ack high at edge %0d after the register reset", reg_release_edges + 1));
      if (!rst_n && core_reset_edges >= CORE_RESET_ENTRY && csr_ack !== 1'b0)
        host_error($sformatf("csr_ack high at register edge %0d of the core reset", core_reset_edges + 1));
      if (reg_rst_n && csr_ack === 1'b1 && ack_previous === 1'b0 && req_previous !== 1'b1)
        host_error("csr_ack rose with no request");
      if (reg_rst_n && !reset_seen && csr_ack === 1'b0 && ack_previous === 1'b1 && req_previous === 1'b1)
        host_error("csr_ack fell while csr_req was still high");
    end
    ack_previous <= csr_ack;
    req_previous <= csr_req;
  end

  // count the acknowledges of each request, judged once csr_req and csr_ack are both low
  int request_acks = 0;
  bit request_open = 0;
  bit request_reset = 0;
  logic req_last = 1'b0;
  logic ack_last = 1'b0;

  always @(posedge reg_clk) begin
    if (csr_req === 1'b1 && req_last !== 1'b1) begin
      request_open = 1;
      request_acks = 0;
      request_reset = 0;
    end
    if (!reg_rst_n)
      request_reset = 1;
    if (request_open && csr_ack === 1'b1 && ack_last === 1'b0)
      request_acks++;
    if (request_open && csr_req !== 1'b1 && csr_ack === 1'b0) begin
      if (armed && !request_reset && request_acks != 1)
        host_error($sformatf("%s of 0x%03h took %0d acknowledges", csr_write ? "write" : "read", csr_addr,
                             request_acks));
      request_open = 0;
    end
    req_last = csr_req;
    ack_last = csr_ack;
  end

  // make one four-phase access
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int result);
    int waited;
    rdata = '0;
    result = ACCESS_DONE;
    ack_rise_time = 0.0;
    while (busy)
      @(posedge reg_clk);
    busy = 1;

    @(posedge reg_clk);
    while (!reg_rst_n)
      @(posedge reg_clk);
    reset_seen = 0;
    csr_addr <= address;
    csr_write <= write;
    csr_wdata <= wdata;
    csr_req <= 1'b1;
    request_time = $realtime;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        result = ACCESS_ABORTED;
        break;
      end
      if (waited > ACK_TIMEOUT) begin
        result = ACCESS_TIMEOUT;
        break;
      end
    end while (csr_ack !== 1'b1);

    if (result == ACCESS_DONE) begin
      rdata = csr_rdata;
      ack_rise_time = $realtime;
      csr_req <= 1'b0;

      // wait for the acknowledge to fall
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (!reg_rst_n) begin
          result = ACCESS_ABORTED;
          break;
        end
        if (waited > ACK_TIMEOUT) begin
          result = ACCESS_TIMEOUT;
          break;
        end
      end while (csr_ack !== 1'b0);
    end else begin
      csr_req <= 1'b0;
    end

    if (result == ACCESS_TIMEOUT)
      host_error($sformatf("no acknowledge within %0d register cycles (%s 0x%03h, csr_req %b, csr_ack %b)",
                           ACK_TIMEOUT, write ? "write" : "read", address, csr_req, csr_ack));
    busy = 0;
  endtask

endmodule
