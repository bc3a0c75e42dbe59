// List reader

module list_reader (
  input  logic         clk,
  input  logic         rst,

  // span whose list is read next
  input  logic         choose,
  input  logic         choose_id,
  input  logic [1:0]   choose_bank,
  input  logic [7:0]   choose_start,
  input  logic [8:0]   choose_count,

  // list_store read port
  output logic         list_read,
  output logic [1:0]   list_read_bank,
  output logic [7:0]   list_read_addr,
  input  logic         list_read_grant,
  input  logic [63:0]  list_read_data,

  // ray_store read port
  output logic         ray_read,
  output logic [7:0]   ray_read_slot,
  input  logic         ray_read_grant,
  input  logic [127:0] ray_record,
  input  logic [15:0]  ray_tag,
  output logic         reader_slack,

  // rays waiting for the lane
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_record,
  output logic [7:0]   head_slot,
  output logic [15:0]  head_tag,
  output logic         head_first,
  output logic         head_last,
  output logic         head_id,
  output logic         committed_found,
  output logic         handover_found,
  output logic [3:0]   handover_tail
);

  localparam int DEPTH = 6;

  // span waiting to be read
  logic        pend_valid;
  logic        pend_id;
  logic [1:0]  pend_bank;
  logic [7:0]  pend_start;
  logic [8:0]  pend_count;
  logic        take;

  // list words to fetch
  logic        fetch_active;
  logic        fetch_first;
  logic        fetch_id;
  logic [1:0]  fetch_bank;
  logic [7:0]  fetch_addr;
  logic [8:0]  fetch_left;
  logic [3:0]  fetch_words;
  logic        fetch_last;
  logic        fetched;

  // word read in flight
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_id;
  logic [3:0]  word_count;

  // word buffer
  logic [1:0]       buffer_valid;
  logic [1:0][63:0] buffer_data;
  logic [1:0][3:0]  buffer_count;
  logic [1:0]       buffer_first;
  logic [1:0]       buffer_last;
  logic [1:0]       buffer_id;
  logic [2:0]       position;
  logic             word_end;
  logic             issued;
  logic             credit;
  logic [1:0]       words_held;

  // ray reads in flight
  logic        access_valid;
  logic        access_first;
  logic        access_last;
  logic        access_id;
  logic [7:0]  access_slot;
  logic        data_valid;
  logic        data_first;
  logic        data_last;
  logic        data_id;
  logic [7:0]  data_slot;

  // records waiting for the lane
  logic [2:0]   fifo_count;
  logic [127:0] fifo_record [DEPTH];
  logic [7:0]   fifo_slot [DEPTH];
  logic [15:0]  fifo_tag [DEPTH];
  logic [DEPTH-1:0] fifo_first;
  logic [DEPTH-1:0] fifo_last;
  logic [DEPTH-1:0] fifo_id;
  logic [2:0]   write_position;
  logic [2:0]   committed_tail;

  // take the next span when the list ahead is fetched
  assign take = pend_valid && !fetch_active;

  always_ff @(posedge clk) begin
    if (rst)
      pend_valid <= 1'b0;
    else if (choose)
      pend_valid <= 1'b1;
    else if (take)
      pend_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      pend_id <= choose_id;
      pend_bank <= choose_bank;
      pend_start <= choose_start;
      pend_count <= choose_count;
    end
  end

  // fetch list words
  assign fetch_words = fetch_left > 9'd8 ? 4'd8 : fetch_left[3:0];
  assign fetch_last = fetch_left <= 9'd8;
  // A word may also be fetched in the cycle that the buffer's front word is used up, so that the next
  // list's first word is on its way while a last word of one or two indices is read.
  assign words_held = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]} + {1'b0, word_valid};
  assign list_read = fetch_active && (words_held < 2'd2 || word_end);
  assign list_read_bank = fetch_bank;
  assign list_read_addr = fetch_addr;
  assign fetched = list_read && list_read_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else if (take) begin
      fetch_active <= 1'b1;
    end else if (fetched && fetch_last) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fetch_first <= 1'b1;
      fetch_id <= pend_id;
      fetch_bank <= pend_bank;
      fetch_addr <= pend_start;
      fetch_left <= pend_count;
    end else if (fetched) begin
      fetch_first <= 1'b0;
      fetch_addr <= fetch_addr + 8'd1;
      fetch_left <= fetch_left - {5'd0, fetch_words};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= fetched;
  end

  always_ff @(posedge clk) begin
    if (fetched) begin
      word_first <= fetch_first;
      word_last <= fetch_last;
      word_id <= fetch_id;
      word_count <= fetch_words;
    end
  end

  // unpack indices, one ray read a cycle
  assign credit = {1'b0, fifo_count} - {3'd0, pop} + {3'd0, access_valid} + {3'd0, data_valid} < 4'(DEPTH);
  assign ray_read = buffer_valid[0] && credit;
  assign ray_read_slot = buffer_data[0][8 * position +: 8];
  assign issued = ray_read && ray_read_grant;
  assign word_end = issued && {1'b0, position} == buffer_count[0] - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 2'b00;
      position <= 3'd0;
    end else begin
      if (word_end) begin
        buffer_valid[0] <= buffer_valid[1] || word_valid;
        buffer_valid[1] <= buffer_valid[1] && word_valid;
      end else if (word_valid) begin
        buffer_valid[0] <= 1'b1;
        buffer_valid[1] <= buffer_valid[0];
      end
      if (word_end)
        position <= 3'd0;
      else if (issued)
        position <= position + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_end) begin
      if (buffer_valid[1]) begin
        buffer_data[0] <= buffer_data[1];
        buffer_count[0] <= buffer_count[1];
        buffer_first[0] <= buffer_first[1];
        buffer_last[0] <= buffer_last[1];
        buffer_id[0] <= buffer_id[1];
      end else begin
        buffer_data[0] <= list_read_data;
        buffer_count[0] <= word_count;
        buffer_first[0] <= word_first;
        buffer_last[0] <= word_last;
        buffer_id[0] <= word_id;
      end
      buffer_data[1] <= list_read_data;
      buffer_count[1] <= word_count;
      buffer_first[1] <= word_first;
      buffer_last[1] <= word_last;
      buffer_id[1] <= word_id;
    end else if (word_valid) begin
      if (!buffer_valid[0]) begin
        buffer_data[0] <= list_read_data;
        buffer_count[0] <= word_count;
        buffer_first[0] <= word_first;
        buffer_last[0] <= word_last;
        buffer_id[0] <= word_id;
      end else begin
        buffer_data[1] <= list_read_data;
        buffer_count[1] <= word_count;
        buffer_first[1] <= word_first;
        buffer_last[1] <= word_last;
        buffer_id[1] <= word_id;
      end
    end
  end

  // ray reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= issued;
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      access_first <= buffer_first[0] && position == 3'd0;
      access_last <= buffer_last[0] && {1'b0, position} == buffer_count[0] - 4'd1;
      access_id <= buffer_id[0];
      access_slot <= ray_read_slot;
    end
    if (access_valid) begin
      data_first <= access_first;
      data_last <= access_last;
      data_id <= access_id;
      data_slot <= access_slot;
    end
  end

  // records in list order
  function automatic int above(int i);
    return i == DEPTH - 1 ? i : i + 1;
  endfunction

  assign write_position = fifo_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst)
      fifo_count <= 3'd0;
    else
      fifo_count <= write_position + {2'd0, data_valid};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (data_valid && write_position == 3'(i)) begin
        fifo_record[i] <= ray_record;
        fifo_slot[i] <= data_slot;
        fifo_tag[i] <= ray_tag;
        fifo_first[i] <= data_first;
        fifo_last[i] <= data_last;
        fifo_id[i] <= data_id;
      end else if (pop) begin
        fifo_record[i] <= fifo_record[above(i)];
        fifo_slot[i] <= fifo_slot[above(i)];
        fifo_tag[i] <= fifo_tag[above(i)];
        fifo_first[i] <= fifo_first[above(i)];
        fifo_last[i] <= fifo_last[above(i)];
        fifo_id[i] <= fifo_id[above(i)];
      end
    end
  end

  assign head_valid = fifo_count != 3'd0;
  assign head_record = fifo_record[0];
  assign head_slot = fifo_slot[0];
  assign head_tag = fifo_tag[0];
  assign head_first = fifo_first[0];
  assign head_last = fifo_last[0];
  assign head_id = fifo_id[0];
  assign reader_slack = fifo_count >= 3'd2;

  // rays committed ahead of the next span's first ray
  always_comb begin
    committed_found = 1'b0;
    committed_tail = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (3'(i) < fifo_count && !committed_found) begin
        if (fifo_first[i])
          committed_found = 1'b1;
        else
          committed_tail = committed_tail + 3'd1;
      end
    end
    if (data_valid && !committed_found) begin
      if (data_first)
        committed_found = 1'b1;
      else
        committed_tail = committed_tail + 3'd1;
    end
    if (access_valid && !committed_found) begin
      if (access_first)
        committed_found = 1'b1;
      else
        committed_tail = committed_tail + 3'd1;
    end
  end

  // The next span's first index in the word buffer, or in the word on its way to it, also counts
  // while at most one index of the span ahead of it is still to be read. Its record and that index
  // then take two of the next four read slots, which the lane gets first once node_ready is high.
  logic       first_buffered;
  logic [3:0] unread_ahead;

  always_comb begin
    first_buffered = 1'b0;
    unread_ahead = 4'd0;
    if (buffer_valid[0] && buffer_first[0] && position == 3'd0) begin
      first_buffered = 1'b1;
    end else if (buffer_valid[1] && buffer_first[1]) begin
      first_buffered = 1'b1;
      unread_ahead = buffer_count[0] - {1'b0, position};
    end else if (word_valid && word_first && !buffer_valid[1]) begin
      first_buffered = 1'b1;
      unread_ahead = buffer_valid[0] ? buffer_count[0] - {1'b0, position} : 4'd0;
    end
  end

  assign handover_found = committed_found || (first_buffered && unread_ahead <= 4'd1);
  assign handover_tail = committed_found ? {1'b0, committed_tail}
                                         : {1'b0, fifo_count} + {3'd0, data_valid} + {3'd0, access_valid} + unread_ahead;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(choose && pend_valid && !take))
        else $error("list_reader: next span chosen before the last one was taken");
      assert (!(pop && !head_valid))
        else $error("list_reader: pop of an empty queue");
      assert (!(word_valid && buffer_valid[0] && buffer_valid[1] && !word_end))
        else $error("list_reader: list word arrived at a full buffer");
    end
  end

endmodule
