// Register port front end

module csr_frontend (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         port_open,

  // register port
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  // crossing to the core domain
  output logic         request_level,
  output logic         held_write,
  output logic [11:0]  held_addr,
  output logic [31:0]  held_wdata,
  input  logic         ack_level,
  input  logic [31:0]  read_data
);

  // register the port
  logic        req_reg;
  logic        write_reg;
  logic [11:0] addr_reg;
  logic [31:0] wdata_reg;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_reg <= 1'b0;
    end else begin
      req_reg <= csr_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_reg <= csr_write;
    addr_reg <= csr_addr;
    wdata_reg <= csr_wdata;
  end

  // synchronize the core's acknowledge level
  logic ack_seen;

  rtu_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(reg_clk),
    .d(ack_level),
    .q(ack_seen)
  );

  // Raise the request only once the previous acknowledge has gone, so that an
  // acknowledge left over from before a reset never completes a new access.
  logic start;
  logic ack_reg;

  assign start = req_reg && !request_level && !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
    end else begin
      request_level <= req_reg && (request_level || !ack_seen);
    end
  end

  // The held fields have no reset: the core may still be copying them when
  // this domain is reset alone.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= write_reg;
      held_addr <= addr_reg;
      held_wdata <= wdata_reg;
    end
  end

  // return the acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_reg <= 1'b0;
      csr_rdata <= '0;
    end else begin
      ack_reg <= ack_seen && (ack_reg || request_level);
      if (ack_seen && request_level && !ack_reg) begin
        csr_rdata <= read_data;
      end
    end
  end

  assign csr_ack = ack_reg && port_open;

endmodule
