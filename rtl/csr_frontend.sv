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
  input  logic [31:0]  read_data,
  input  logic         serving,
  output logic         serving_echo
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

  // The request stands from the start of an access until its acknowledge is
  // taken, so that a core reset never makes an acknowledged access again.
  logic start;
  logic ack_reg;

  assign start = req_reg && !request_level && !ack_seen && !ack_reg;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
    end else begin
      request_level <= req_reg && !ack_seen && (request_level || !ack_reg);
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
      ack_reg <= (ack_seen && request_level) || (ack_reg && (req_reg || ack_seen));
      if (ack_seen && request_level) begin
        csr_rdata <= read_data;
      end
    end
  end

  assign csr_ack = ack_reg && port_open;

  // Return the core's serving flag two stages behind the synchronizer. A flag
  // cleared by a core reset then comes back only after an acknowledge sampled
  // with it has lowered request_level.
  logic serving_seen;
  logic serving_delay;

  rtu_sync #(
    .WIDTH(1)
  ) u_serving_sync (
    .clk(reg_clk),
    .d(serving),
    .q(serving_seen)
  );

  always_ff @(posedge reg_clk) begin
    serving_delay <= serving_seen;
    serving_echo <= serving_delay;
  end

endmodule
