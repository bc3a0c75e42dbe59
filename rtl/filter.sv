// Hit filter and leaf queue

module filter
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [2:0]       cfg_slice,
  input  logic [3:0]       generation,

  // lane output
  input  logic             lane_valid,
  input  logic [1:0]       lane_hit,
  input  logic [7:0]       lane_slot,
  input  logic [15:0]      lane_tag,
  input  logic             lane_first,
  input  logic             lane_last,
  input  logic [1:0]       lane_need,
  input  logic             lane_id,

  // child references of the span reaching the filter
  input  logic [63:0]      node_refs,
  output logic             refs_taken,

  // active span
  input  logic             active_valid,
  input  logic             active_id,
  input  logic             active_split,
  input  logic [30:0]      active_node,
  input  logic [1:0][1:0]  active_child_bank,
  input  logic [1:0][7:0]  active_child_start,

  // last decision of a span
  output logic             end_valid,
  output logic [1:0]       end_leaf,
  output logic [1:0][30:0] end_child_node,
  output logic [1:0][8:0]  end_hits,
  output logic [1:0][8:0]  end_addr,

  // child list words
  output logic [1:0]       write,
  output logic [1:0][1:0]  write_bank,
  output logic [1:0][7:0]  write_addr,
  output logic [1:0][63:0] write_data,

  // leaf-queue credit for the lane
  input  logic             enter,
  input  logic             enter_first,
  input  logic [1:0]       enter_need,
  output logic [4:0]       leaf_free,
  output logic [1:0]       pair_free,

  // end item of the batch
  input  logic             end_item,
  input  logic [8:0]       end_rays,
  output logic             end_item_taken,
  output logic             end_item_sent,

  // leaf work
  output logic             leaf_valid,
  input  logic             leaf_ready,
  output logic [63:0]      leaf_data,

  output logic             stat_leaf,
  output logic             stat_overflow,
  output logic             stat_batch,
  output logic             stat_first_result
);

  localparam int ITEM_WIDTH = 57;

  // child references of the span being packed
  logic [63:0] refs;
  logic [63:0] span_refs;

  // packing registers
  logic [1:0][7:0][7:0] pack;
  logic [1:0][2:0]      fill;
  logic [1:0][8:0]      hits;
  logic [1:0][8:0]      next_addr;

  logic [1:0]      is_leaf;
  logic [1:0]      leaf_hit;
  logic [1:0]      inner_hit;
  logic [1:0]      append;
  logic            overflow_hit;
  logic [1:0][3:0] fill_next;
  logic [1:0][8:0] base_addr;
  logic [1:0]      word_done;
  logic [1:0][63:0] word;

  // leaf queue, one entry a ray
  logic [ITEM_WIDTH+1:0] queue [LEAF_QUEUE_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  occupancy;
  logic        item_first_valid;
  logic        item_second_valid;
  logic [ITEM_WIDTH-1:0] item_first;
  logic        put;
  logic        put_pair;
  logic [ITEM_WIDTH-1:0] put_item;
  logic        take_end;
  logic        unload;
  logic        second_pending;
  logic        entry_done;
  logic [5:0]  free_next;
  logic [ITEM_WIDTH+1:0] head;
  logic        head_pair;
  logic        head_pair_slot;
  logic        handshake;

  // second items, one register for each span that may put two items for a ray
  logic [1:0]        pair_busy;
  logic [1:0]        pair_open;
  logic [1:0][4:0]   pair_count;
  logic [1:0][32:0]  pair_item;
  logic              span_slot;
  logic              allocate;
  logic              allocate_slot;
  logic              pair_slot;
  logic [1:0]        release_slot;
  logic [2:0]        pair_free_next;

  // The lane's output flops serve as the select stage. A span's first ray reads the child references
  // from the node register, and later rays read the copy taken then.
  assign refs_taken = lane_valid && lane_first;
  assign span_refs = lane_first ? node_refs : refs;

  logic refs_clk;

  rtu_clock_gate u_refs_gate (
    .clk(clk),
    .enable(refs_taken),
    .test_enable(scan_en),
    .gclk(refs_clk)
  );

  always_ff @(posedge refs_clk)
    refs <= node_refs;

  // route each child's hit
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      is_leaf[c] = span_refs[32 * c + 31];
      leaf_hit[c] = lane_valid && lane_hit[c] && is_leaf[c];
      inner_hit[c] = lane_valid && lane_hit[c] && !is_leaf[c];
      append[c] = inner_hit[c] && active_split;
      end_leaf[c] = is_leaf[c];
      end_child_node[c] = span_refs[32 * c +: 31];
    end
  end

  assign overflow_hit = !active_split && (inner_hit[0] || inner_hit[1]);

  // leaf and overflow items, child 0 first
  assign item_first_valid = leaf_hit[0] || (overflow_hit && inner_hit[0]);
  assign item_second_valid = leaf_hit[1] || (overflow_hit && !inner_hit[0] && inner_hit[1]);
  assign item_first = leaf_hit[0] ? {KIND_LEAF, span_refs[30:0], lane_tag, lane_slot}
                                  : !item_first_valid && leaf_hit[1] ? {KIND_LEAF, span_refs[62:32], lane_tag, lane_slot}
                                                                     : {KIND_OVERFLOW, active_node, lane_tag, lane_slot};

  // pack internal hits into words
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      base_addr[c] = lane_first ? {1'b0, active_child_start[c]} : next_addr[c];
      fill_next[c] = {1'b0, fill[c]} + {3'd0, append[c]};
      word_done[c] = fill_next[c] == 4'd8 || (lane_valid && lane_last && fill_next[c] != 4'd0);
      for (int i = 0; i < 8; i++) begin
        if (3'(i) < fill[c])
          word[c][8 * i +: 8] = pack[c][i];
        else if (3'(i) == fill[c] && append[c])
          word[c][8 * i +: 8] = lane_slot;
        else
          word[c][8 * i +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      hits <= '0;
    end else if (lane_valid) begin
      for (int c = 0; c < 2; c++) begin
        fill[c] <= lane_last ? 3'd0 : fill_next[c][2:0];
        hits[c] <= lane_last ? 9'd0 : hits[c] + {8'd0, append[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      for (int c = 0; c < 2; c++)
        next_addr[c] <= base_addr[c] + {8'd0, word_done[c]};
    end
  end

  // one clock gate a packing byte
  for (genvar c = 0; c < 2; c++) begin : g_child
    logic write_clk;

    for (genvar i = 0; i < 8; i++) begin : g_byte
      logic gclk;
      logic [7:0] value;

      rtu_clock_gate u_gate (
        .clk(clk),
        .enable(lane_valid && append[c] && fill[c] == 3'(i)),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk)
        value <= lane_slot;

      assign pack[c][i] = value;
    end

    // list word of this child
    rtu_clock_gate u_write_gate (
      .clk(clk),
      .enable(word_done[c]),
      .test_enable(scan_en),
      .gclk(write_clk)
    );

    logic [1:0]  list_bank;
    logic [7:0]  list_addr;
    logic [63:0] list_data;

    always_ff @(posedge write_clk) begin
      list_bank <= active_child_bank[c];
      list_addr <= base_addr[c][7:0];
      list_data <= word[c];
    end

    assign write_bank[c] = list_bank;
    assign write_addr[c] = list_addr;
    assign write_data[c] = list_data;
  end

  // full and final words go to the list banks
  always_ff @(posedge clk) begin
    if (rst)
      write <= 2'b00;
    else
      write <= word_done;
  end

  // end of span for span_retire
  assign end_valid = lane_valid && lane_last;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      end_hits[c] = hits[c] + {8'd0, append[c]};
      end_addr[c] = base_addr[c] + {8'd0, word_done[c]};
    end
  end

  // A ray that puts two items takes one entry, marked as a pair. Its second item is child 1's, which is
  // the same for every ray of the span, so it is kept once in a pair register that the span takes with
  // its first ray. The lane reserves one entry a ray and one pair register a span.
  assign allocate = lane_valid && lane_first && lane_need == 2'd2;
  assign allocate_slot = pair_busy[0];
  assign pair_slot = allocate ? allocate_slot : span_slot;

  always_ff @(posedge clk) begin
    if (lane_valid && lane_first)
      span_slot <= allocate_slot;
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic gclk;
    logic [32:0] value;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(allocate && allocate_slot == 1'(p)),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk)
      value <= is_leaf[1] ? {KIND_LEAF, span_refs[62:32]} : {KIND_OVERFLOW, active_node};

    assign pair_item[p] = value;

    assign release_slot[p] = pair_busy[p] && !pair_open[p] && pair_count[p] == 5'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_busy[p] <= 1'b0;
        pair_open[p] <= 1'b0;
        pair_count[p] <= 5'd0;
      end else begin
        if (allocate && allocate_slot == 1'(p))
          pair_busy[p] <= 1'b1;
        else if (release_slot[p])
          pair_busy[p] <= 1'b0;

        if (allocate && allocate_slot == 1'(p) && !lane_last)
          pair_open[p] <= 1'b1;
        else if (lane_valid && lane_last)
          pair_open[p] <= 1'b0;

        pair_count[p] <= pair_count[p] + {4'd0, put_pair && pair_slot == 1'(p)}
                         - {4'd0, unload && second_pending && head_pair_slot == 1'(p)};
      end
    end
  end

  assign pair_free_next = {1'b0, pair_free} + {2'd0, release_slot[0]} + {2'd0, release_slot[1]}
                          - {2'd0, enter && enter_first && enter_need == 2'd2};

  always_ff @(posedge clk) begin
    if (rst)
      pair_free <= 2'd2;
    else
      pair_free <= pair_free_next[1:0];
  end

  // leaf queue writes
  assign take_end = end_item && !lane_valid && leaf_free != 5'd0;
  assign end_item_taken = take_end;
  assign put = item_first_valid || item_second_valid || take_end;
  assign put_pair = item_first_valid && item_second_valid;
  assign put_item = take_end ? {KIND_END, 22'd0, end_rays, 16'd0, 8'd0} : item_first;

  // one clock gate a queue entry
  for (genvar i = 0; i < LEAF_QUEUE_DEPTH; i++) begin : g_queue
    logic gclk;
    logic [ITEM_WIDTH+1:0] value;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(put && write_pointer == 4'(i)),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk)
      value <= {pair_slot, put_pair, put_item};

    assign queue[i] = value;
  end

  // output register, a pair's second item on the cycle after its first
  assign unload = (!leaf_valid || leaf_ready) && occupancy != 5'd0;
  assign head = queue[read_pointer];
  assign head_pair = head[ITEM_WIDTH];
  assign head_pair_slot = head[ITEM_WIDTH+1];
  assign entry_done = unload && (second_pending || !head_pair);
  assign handshake = leaf_valid && leaf_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      occupancy <= 5'd0;
      second_pending <= 1'b0;
      leaf_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, put};
      if (entry_done)
        read_pointer <= read_pointer + 4'd1;
      occupancy <= occupancy + {4'd0, put} - {4'd0, entry_done};
      if (unload)
        second_pending <= head_pair && !second_pending;
      if (unload)
        leaf_valid <= 1'b1;
      else if (leaf_ready)
        leaf_valid <= 1'b0;
    end
  end

  logic leaf_clk;
  logic [32:0] second;

  rtu_clock_gate u_leaf_gate (
    .clk(clk),
    .enable(unload),
    .test_enable(scan_en),
    .gclk(leaf_clk)
  );

  assign second = pair_item[head_pair_slot];

  always_ff @(posedge leaf_clk) begin
    if (second_pending)
      leaf_data <= {second[32:31], cfg_slice, generation, head[7:0], head[23:8], second[30:0]};
    else
      leaf_data <= {head[56:55], cfg_slice, generation, head[7:0], head[23:8], head[54:24]};
  end

  // free entries less those held for rays in the lane
  assign free_next = {1'b0, leaf_free} + {5'd0, entry_done} + {5'd0, lane_valid && lane_need != 2'd0}
                     - {5'd0, put} - {5'd0, enter && enter_need != 2'd0};

  always_ff @(posedge clk) begin
    if (rst)
      leaf_free <= 5'(LEAF_QUEUE_DEPTH);
    else
      leaf_free <= free_next[4:0];
  end

  // event pulses
  assign end_item_sent = handshake && leaf_data[63:62] == KIND_END;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_leaf <= 1'b0;
      stat_overflow <= 1'b0;
      stat_batch <= 1'b0;
      stat_first_result <= 1'b0;
    end else begin
      stat_leaf <= handshake && leaf_data[63:62] == KIND_LEAF;
      stat_overflow <= handshake && leaf_data[63:62] == KIND_OVERFLOW;
      stat_batch <= end_item_sent;
      stat_first_result <= lane_valid && lane_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lane_valid && !(active_valid && active_id == lane_id)))
        else $error("filter: decision before the span's reservation");
      assert (!(lane_valid && put && lane_need == 2'd0) && !(put_pair && lane_need != 2'd2))
        else $error("filter: more items than the ray held credit for");
      assert (!(allocate && pair_busy[allocate_slot]))
        else $error("filter: no free pair register for the span");
      assert (!(put_pair && !(allocate || pair_open[span_slot])))
        else $error("filter: pair put without the span's pair register");
      assert (pair_free_next <= 3'd2)
        else $error("filter: pair register credit out of range");
      assert (free_next <= 6'(LEAF_QUEUE_DEPTH) && {1'b0, occupancy} + {1'b0, leaf_free} <= 6'(LEAF_QUEUE_DEPTH))
        else $error("filter: leaf queue credit out of range");
    end
  end

endmodule
