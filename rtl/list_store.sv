// Ray-index list store

module list_store
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // one read stream
  input  logic             read,
  input  logic [1:0]       read_bank,
  input  logic [7:0]       read_addr,
  output logic             read_grant,
  output logic [63:0]      read_data,

  // two write streams, always granted
  input  logic [1:0]       write,
  input  logic [1:0][1:0]  write_bank,
  input  logic [1:0][7:0]  write_addr,
  input  logic [1:0][63:0] write_data
);

  logic [1:0] read_bank_q;
  logic [LIST_BANKS-1:0][63:0] rdata;

  // a read waits while its bank is written
  assign read_grant = read
                      && !(write[0] && write_bank[0] == read_bank)
                      && !(write[1] && write_bank[1] == read_bank);

  always_ff @(posedge clk) begin
    if (read_grant)
      read_bank_q <= read_bank;
  end

  for (genvar bank = 0; bank < LIST_BANKS; bank++) begin : g_bank
    logic first_hit;
    logic second_hit;
    logic read_hit;

    assign first_hit = write[0] && write_bank[0] == 2'(bank);
    assign second_hit = write[1] && write_bank[1] == 2'(bank);
    assign read_hit = read_grant && read_bank == 2'(bank);

    rtu_sram_256x64 u_sram (
      .clk(clk),
      .enable(first_hit || second_hit || read_hit),
      .write(first_hit || second_hit),
      .addr(first_hit ? write_addr[0] : second_hit ? write_addr[1] : read_addr),
      .wdata(first_hit ? write_data[0] : write_data[1]),
      .rdata(rdata[bank])
    );
  end

  assign read_data = rdata[read_bank_q];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write[0] && write[1] && write_bank[0] == write_bank[1]))
        else $error("list_store: both write streams in bank %0d", write_bank[0]);
    end
  end

endmodule
