// Span issue

module span_issue
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [2:0]   cfg_slice,
  input  logic [7:0]   cfg_node_lead,

  // batch
  input  logic         batch_start,
  input  logic [30:0]  root_node,
  input  logic [8:0]   root_count,
  output logic         traversal_done,

  // span stack
  input  logic [49:0]  stack_top,
  input  logic [5:0]   stack_depth,
  input  logic         stack_empty,
  output logic         stack_pop,

  // reservation of the next span
  output logic         reserve,
  output logic         reserve_id,
  output logic [30:0]  reserve_node,
  output logic [1:0]   reserve_bank,
  output logic [7:0]   reserve_start,
  output logic [8:0]   reserve_count,
  output logic [5:0]   reserve_words,
  input  logic         active_valid,
  input  logic         active_id,
  input  logic         active_split,
  input  logic         span_ended,

  // span handed to the list reader
  output logic         choose,
  output logic         choose_id,
  output logic [1:0]   choose_bank,
  output logic [7:0]   choose_start,
  output logic [8:0]   choose_count,

  // rays waiting for the lane
  input  logic         head_valid,
  input  logic         head_first,
  input  logic         head_last,
  input  logic         head_id,
  input  logic         handover_found,
  input  logic [3:0]   handover_tail,
  input  logic [4:0]   leaf_free,
  input  logic [1:0]   pair_free,

  // node request
  output logic         node_req_valid,
  input  logic         node_req_ready,
  output logic [31:0]  node_req_addr,
  output logic         node_ready,

  // node broadcast
  input  logic         bcast_valid,
  input  logic [2:0]   bcast_slice,
  input  logic [255:0] bcast_node,

  // lane entry
  output logic         enter,
  output logic [1:0]   enter_need,
  output logic         node_arrived,
  output logic [255:0] node_record,
  input  logic         refs_taken,

  output logic         stat_span,
  output logic         stat_box_test
);

  // next span
  logic        next_valid;
  logic        next_id;
  logic        next_requested;
  logic [30:0] next_node;
  logic [1:0]  next_bank;
  logic [7:0]  next_start;
  logic [8:0]  next_count;
  logic [5:0]  next_words;
  logic        pop_pending;
  logic        last_id;

  // request in flight
  logic        outstanding;
  logic        requested_id;
  logic [8:0]  requested_count;

  // span in the lane
  logic        lane_valid;
  logic        lane_id;
  logic [8:0]  lane_left;
  logic        node_fresh;
  logic        gap_block;
  logic        refs_pending;

  logic [30:0] top_node;
  logic [1:0]  top_bank;
  logic [7:0]  top_start;
  logic [8:0]  top_count;
  logic        shallow;
  logic        shallow_choose;
  logic        deep_choose;
  logic        request;
  logic        capture;
  logic [255:0] input_node;
  logic        input_valid;
  logic [2:0]  input_slice;
  logic [255:0] held_node;
  logic        lane_done;
  logic        split_known;
  logic        arrival_split_known;
  logic [1:0]  held_need;
  logic [1:0]  arrival_need;
  logic        credit;
  logic [1:0]  need;
  logic        first_ready;
  logic        rest_ready;
  logic [3:0]  tail_need;
  logic        ready_next;

  assign {top_node, top_bank, top_start, top_count} = stack_top;

  // reserve the next span once the span ahead has ended
  assign reserve = next_valid && !active_valid;
  assign reserve_id = next_id;
  assign reserve_node = next_node;
  assign reserve_bank = next_bank;
  assign reserve_start = next_start;
  assign reserve_count = next_count;
  assign reserve_words = next_words;

  // choose the span after it
  assign shallow = !stack_empty && 32'(stack_depth) < DEEP_THRESHOLD;
  assign shallow_choose = reserve && shallow;
  assign deep_choose = span_ended && !next_valid && !stack_empty;
  assign traversal_done = span_ended && !next_valid && stack_empty;

  assign choose = batch_start || shallow_choose || deep_choose;
  assign choose_id = batch_start ? 1'b0 : !last_id;
  assign choose_bank = batch_start ? 2'd0 : top_bank;
  assign choose_start = batch_start ? 8'd0 : top_start;
  assign choose_count = batch_start ? root_count : top_count;

  // pop once the active span has all its rays in the lane
  assign lane_done = active_valid && lane_valid && lane_id == active_id
                     && (lane_left == 9'd0 || (enter && head_last));
  assign stack_pop = deep_choose || (pop_pending && lane_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_requested <= 1'b0;
      pop_pending <= 1'b0;
      last_id <= 1'b0;
    end else begin
      if (choose) begin
        next_valid <= 1'b1;
        next_requested <= 1'b0;
        last_id <= choose_id;
      end else if (reserve) begin
        next_valid <= 1'b0;
      end else if (request) begin
        next_requested <= 1'b1;
      end

      if (shallow_choose)
        pop_pending <= 1'b1;
      else if (stack_pop)
        pop_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      next_id <= choose_id;
      next_node <= batch_start ? root_node : top_node;
      next_bank <= choose_bank;
      next_start <= choose_start;
      next_count <= choose_count;
      next_words <= 6'((choose_count + 9'd7) >> 3);
    end
  end

  // request the next node a lead ahead
  assign request = next_valid && !next_requested && !outstanding && !node_req_valid
                   && lane_left <= {1'b0, cfg_node_lead};

  always_ff @(posedge clk) begin
    if (rst) begin
      node_req_valid <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (request)
        node_req_valid <= 1'b1;
      else if (node_req_ready)
        node_req_valid <= 1'b0;

      if (node_req_valid && node_req_ready)
        outstanding <= 1'b1;
      else if (capture)
        outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      node_req_addr <= {1'b0, next_node};
      requested_id <= next_id;
      requested_count <= next_count;
    end
  end

  // slice input register, loaded every cycle at the pins
  always_ff @(posedge clk) begin
    input_node <= bcast_node;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_slice <= 3'd0;
    end else begin
      input_valid <= bcast_valid;
      input_slice <= bcast_slice;
    end
  end

  assign capture = input_valid && input_slice == cfg_slice && outstanding;
  assign node_arrived = capture;

  // second node register holds the node after its arrival cycle
  logic held_clk;

  rtu_clock_gate u_held_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk)
    held_node <= input_node;

  assign node_record = capture ? input_node : held_node;

  // span in the lane
  always_ff @(posedge clk) begin
    if (rst || batch_start) begin
      lane_valid <= 1'b0;
      lane_id <= 1'b1;
      lane_left <= 9'd0;
      node_fresh <= 1'b0;
    end else if (capture) begin
      lane_valid <= 1'b1;
      lane_id <= requested_id;
      lane_left <= requested_count - {8'd0, enter};
      node_fresh <= !enter;
    end else if (enter) begin
      lane_left <= lane_left - 9'd1;
      if (head_first)
        node_fresh <= 1'b0;
    end
  end

  // leaf items a ray may put, worked out for both node registers
  function automatic logic [1:0] entries(logic leaf0, logic leaf1, logic known_split);
    return {1'b0, leaf0} + {1'b0, leaf1} + {1'b0, (!leaf0 || !leaf1) && !known_split};
  endfunction

  assign split_known = active_valid && active_id == lane_id && active_split;
  assign arrival_split_known = active_valid && active_id == requested_id && active_split;
  assign held_need = entries(held_node[223], held_node[255], split_known);
  assign arrival_need = entries(input_node[223], input_node[255], arrival_split_known);
  assign need = capture ? arrival_need : held_need;

  // a ray with items to put takes one queue entry, and a span's first ray a pair register if a ray may put two
  assign credit = (need == 2'd0 || leaf_free != 5'd0) && !(head_first && need == 2'd2 && pair_free == 2'd0);

  // Leave one idle lane cycle after a span's last ray, so that the next span's reservation
  // is in place before its first decision.
  assign first_ready = (capture || node_fresh) && !gap_block;
  assign rest_ready = !node_fresh && lane_left != 9'd0;
  assign enter = head_valid && (head_first ? first_ready : rest_ready) && credit;
  assign enter_need = need;

  always_ff @(posedge clk) begin
    if (rst || batch_start)
      gap_block <= 1'b0;
    else
      gap_block <= enter && head_last;
  end

  // Raise node_ready only when a node that the top sends now can start on arrival. The top's
  // arbiter and response path put the record on bcast_ six cycles after node_ready at the
  // earliest, so up to seven rays ahead of the next span's first ray may still enter the lane.
  // The first ray must be read or waiting in the reader's word buffer, the leaf queue must have
  // an entry for each ray ahead of it and for the first ray, and a pair register must be free.
  localparam int TAIL_LIMIT = 7;

  assign tail_need = need == 2'd0 ? 4'd0 : handover_tail;

  assign ready_next = outstanding && !capture && !refs_pending && handover_found && handover_tail <= 4'(TAIL_LIMIT)
                      && {1'b0, leaf_free} >= {1'b0, tail_need} + 5'd1 && pair_free != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_ready <= 1'b0;
      refs_pending <= 1'b0;
    end else begin
      node_ready <= ready_next;
      if (capture)
        refs_pending <= 1'b1;
      else if (refs_taken)
        refs_pending <= 1'b0;
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_span <= 1'b0;
      stat_box_test <= 1'b0;
    end else begin
      stat_span <= enter && head_first;
      stat_box_test <= enter;
    end
  end

  // check the schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(input_valid && input_slice == cfg_slice && !outstanding))
        else $error("span_issue: node record without a request");
      assert (!(capture && enter && !head_first))
        else $error("span_issue: node arrived while the previous span was still entering");
      assert (!(node_ready && !capture && !ready_next))
        else $error("span_issue: node_ready fell before the node arrived");
      assert (!(head_valid && !head_first && lane_valid && head_id != lane_id))
        else $error("span_issue: ray of another span at the lane");
      assert (!(reserve && !next_requested && !request))
        else $error("span_issue: span reserved before its node request");
      assert (!(deep_choose && pop_pending))
        else $error("span_issue: pop still pending after the span ended");
    end
  end

endmodule
