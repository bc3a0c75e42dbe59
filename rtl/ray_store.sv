// Ray record store

module ray_store (
  input  logic         clk,
  input  logic         rst,

  // batch load
  input  logic         load_write,
  input  logic [7:0]   load_slot,
  input  logic [127:0] load_record,

  // reads for the lane
  input  logic         reader_request,
  input  logic [7:0]   reader_slot,
  output logic         reader_grant,

  // t-max read-modify-write
  input  logic         tmax_request,
  input  logic [7:0]   tmax_slot,
  input  logic         tmax_priority,
  input  logic         tmax_compare,
  output logic         tmax_grant,
  input  logic         tmax_write,
  input  logic [7:0]   tmax_write_slot,
  input  logic [63:0]  tmax_write_data,

  // registered access, also addresses the tag read
  output logic         access_valid,
  output logic [7:0]   access_slot,

  // read data, the cycle after the access
  output logic [127:0] record,
  output logic [63:0]  record_high
);

  logic        access_tmax;
  logic        read_parity;
  logic [3:0]        enable;
  logic [3:0]        write;
  logic [3:0][6:0]   addr;
  logic [3:0][63:0]  wdata;
  logic [3:0][63:0]  rdata;

  // grant one read a cycle, none in the cycle before a t-max write
  assign tmax_grant = tmax_request && !tmax_compare && (tmax_priority || !reader_request);
  assign reader_grant = reader_request && !tmax_compare && !tmax_grant;

  always_ff @(posedge clk) begin
    if (rst)
      access_valid <= 1'b0;
    else
      access_valid <= tmax_grant || reader_grant;
  end

  always_ff @(posedge clk) begin
    if (tmax_grant || reader_grant) begin
      access_tmax <= tmax_grant;
      access_slot <= tmax_grant ? tmax_slot : reader_slot;
    end
    if (access_valid)
      read_parity <= access_slot[0];
  end

  // banks 0 and 1 hold even slots, 2 and 3 odd ones
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic PARITY = 1'(bank / 2);
    localparam logic HIGH = 1'(bank % 2);

    logic load_hit;
    logic write_hit;
    logic read_hit;

    assign load_hit = load_write && load_slot[0] == PARITY;
    assign write_hit = tmax_write && HIGH && tmax_write_slot[0] == PARITY;
    assign read_hit = access_valid && access_slot[0] == PARITY && (HIGH || !access_tmax);

    assign enable[bank] = load_hit || write_hit || read_hit;
    assign write[bank] = load_hit || write_hit;
    assign addr[bank] = load_hit ? load_slot[7:1] : write_hit ? tmax_write_slot[7:1] : access_slot[7:1];
    assign wdata[bank] = load_hit ? load_record[64 * (bank % 2) +: 64] : tmax_write_data;

    rtu_sram_128x64 u_sram (
      .clk(clk),
      .enable(enable[bank]),
      .write(write[bank]),
      .addr(addr[bank]),
      .wdata(wdata[bank]),
      .rdata(rdata[bank])
    );

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ({1'b0, load_hit} + {1'b0, write_hit} + {1'b0, read_hit} <= 2'd1)
          else $error("ray_store: two accesses to bank %0d", bank);
      end
    end
  end

  assign record = read_parity ? {rdata[3], rdata[2]} : {rdata[1], rdata[0]};
  assign record_high = read_parity ? rdata[3] : rdata[1];

endmodule
