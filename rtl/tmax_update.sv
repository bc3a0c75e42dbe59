// T-max update

module tmax_update (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        tmax_valid,
  output logic        tmax_ready,
  input  logic [7:0]  tmax_slot,
  input  logic [3:0]  tmax_generation,
  input  logic [15:0] tmax_tag,
  input  logic [15:0] tmax_value,

  // current batch
  input  logic        batch_open,
  input  logic [3:0]  generation,
  input  logic [8:0]  batch_rays,

  // record read
  output logic        read_request,
  output logic [7:0]  read_slot,
  input  logic        read_grant,
  input  logic [63:0] record_high,
  input  logic [15:0] stored_tag,
  output logic        compare,

  // record write
  output logic        write,
  output logic [7:0]  write_slot,
  output logic [63:0] write_data,

  output logic        stat_tmax_drop
);

  logic        held;
  logic        reading;
  logic [7:0]  slot;
  logic [3:0]  update_generation;
  logic [15:0] tag;
  logic [15:0] value;
  logic        accept;
  logic        waiting;
  logic        current;
  logic        drop_early;
  logic        tag_match;
  logic        smaller;
  logic        finish;
  logic        held_next;

  // FP16 a < b, with -0 equal to +0
  function automatic logic fp16_less(logic [15:0] a, logic [15:0] b);
    if (a[14:0] == 15'd0 && b[14:0] == 15'd0)
      return 1'b0;
    else if (a[15] != b[15])
      return a[15];
    else if (!a[15])
      return a[14:0] < b[14:0];
    else
      return a[14:0] > b[14:0];
  endfunction

  assign accept = tmax_valid && tmax_ready;
  assign waiting = held && !reading && !compare;
  assign current = batch_open && update_generation == generation && {1'b0, slot} < batch_rays;
  assign drop_early = waiting && !current;
  assign read_request = waiting && current;
  assign read_slot = slot;

  // compare with the stored tag and t-max
  assign tag_match = stored_tag == tag;
  assign smaller = fp16_less(value, record_high[63:48]);
  assign finish = drop_early || compare;
  assign held_next = accept || (held && !finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      reading <= 1'b0;
      compare <= 1'b0;
      write <= 1'b0;
      tmax_ready <= 1'b0;
      stat_tmax_drop <= 1'b0;
    end else begin
      held <= held_next;
      reading <= read_request && read_grant;
      compare <= reading;
      write <= compare && tag_match && smaller;
      tmax_ready <= !held_next;
      stat_tmax_drop <= drop_early || (compare && !tag_match);
    end
  end

  // one clock gate for the update taken and one for the record written
  logic accept_clk;
  logic compare_clk;

  rtu_clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(accept_clk)
  );

  rtu_clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare),
    .test_enable(scan_en),
    .gclk(compare_clk)
  );

  always_ff @(posedge accept_clk) begin
    slot <= tmax_slot;
    update_generation <= tmax_generation;
    tag <= tmax_tag;
    value <= tmax_value;
  end

  always_ff @(posedge compare_clk) begin
    write_slot <= slot;
    write_data <= {value, record_high[47:0]};
  end

endmodule
