// Batch control

module batch_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cfg_enable,

  // batch load
  input  logic         load_valid,
  output logic         load_ready,
  input  logic         load_close,
  input  logic [7:0]   load_slot,
  input  logic [127:0] load_record,
  input  logic [15:0]  load_tag,

  // record and tag writes
  output logic         record_write,
  output logic [7:0]   record_slot,
  output logic [127:0] record_data,
  output logic [15:0]  record_tag,

  // root list writes
  output logic         root_write,
  output logic [7:0]   root_addr,
  output logic [63:0]  root_data,

  // batch state
  output logic         batch_start,
  output logic [8:0]   batch_rays,
  output logic [3:0]   generation,
  output logic         batch_open,
  input  logic         traversal_done,

  // end item
  output logic         end_item,
  input  logic         end_item_taken,
  input  logic         end_item_sent
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_TRAVERSE,
    STATE_END
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        held;
  logic        held_close;
  logic [7:0]  held_slot;
  logic [127:0] held_record;
  logic [15:0] held_tag;
  logic        accept;
  logic        ray_in;
  logic        close_in;
  logic        full_word;
  logic        partial_word;
  logic [3:0]  word_fill;
  logic        end_taken;

  // load input register
  assign accept = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (rst)
      held <= 1'b0;
    else
      held <= accept;
  end

  // data is taken every cycle and used only in the cycle after a transfer
  always_ff @(posedge clk) begin
    held_close <= load_close;
    held_slot <= load_slot;
    held_record <= load_record;
    held_tag <= load_tag;
  end

  assign ray_in = held && !held_close;
  assign close_in = held && held_close;

  // records and tags go straight to the stores
  assign record_write = ray_in;
  assign record_slot = held_slot;
  assign record_data = held_record;
  assign record_tag = held_tag;

  // root list, a word at a time as rays arrive, registered ahead of the list banks
  assign full_word = ray_in && batch_rays[2:0] == 3'd7;
  assign partial_word = close_in && batch_rays[2:0] != 3'd0;
  assign word_fill = full_word ? 4'd8 : {1'b0, batch_rays[2:0]};

  always_ff @(posedge clk) begin
    if (rst)
      root_write <= 1'b0;
    else
      root_write <= full_word || partial_word;
  end

  logic root_clk;

  rtu_clock_gate u_root_gate (
    .clk(clk),
    .enable(full_word || partial_word),
    .test_enable(scan_en),
    .gclk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_addr <= {3'd0, batch_rays[7:3]};
    for (int i = 0; i < 8; i++)
      root_data[8 * i +: 8] <= 4'(i) < word_fill ? {batch_rays[7:3], 3'(i)} : 8'd0;
  end

  assign batch_start = close_in && batch_rays != 9'd0;

  // batch state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE:
        if (ray_in)
          state_next = STATE_LOAD;
      STATE_LOAD:
        if (batch_start)
          state_next = STATE_TRAVERSE;
      STATE_TRAVERSE:
        if (traversal_done)
          state_next = STATE_END;
      default:
        if (end_item_sent)
          state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      batch_rays <= 9'd0;
      generation <= 4'd0;
      end_taken <= 1'b0;
      load_ready <= 1'b0;
    end else begin
      state <= state_next;
      if (ray_in)
        batch_rays <= batch_rays + 9'd1;
      else if (state == STATE_END && end_item_sent)
        batch_rays <= 9'd0;
      if (state == STATE_END && end_item_sent)
        generation <= generation + 4'd1;
      if (end_item_taken)
        end_taken <= 1'b1;
      else if (state_next == STATE_IDLE)
        end_taken <= 1'b0;
      load_ready <= cfg_enable && (state_next == STATE_IDLE || state_next == STATE_LOAD)
                    && !(accept && load_close);
    end
  end

  assign batch_open = state == STATE_TRAVERSE || state == STATE_END;
  assign end_item = state == STATE_END && !end_taken;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ray_in && held_slot != batch_rays[7:0]))
        else $error("batch_ctrl: ray loaded out of slot order");
      assert (!(ray_in && batch_rays == 9'(256)))
        else $error("batch_ctrl: more than 256 rays in a batch");
      assert (!(close_in && batch_rays == 9'd0))
        else $error("batch_ctrl: close without rays");
    end
  end

endmodule
