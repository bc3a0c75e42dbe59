// Node cache model

module rtu_tb_node_cache
  import rtu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         node_req_valid,
  output logic         node_req_ready,
  input  logic [31:0]  node_req_addr,
  output logic         node_rsp_valid,
  input  logic         node_rsp_ready,
  output logic [511:0] node_rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [31:0] address;
    longint unsigned due;
    bit stale;
  } request_t;

  logic [511:0] nodes [0:MAX_NODES-1];
  int node_count = 0;

  // behaviour, set by the test
  int latency = 4;
  int extra_percent = 0;
  int extra_max = 0;
  int stale_extra = 0;
  int ready_percent = 100;
  bit stale_hold = 0;
  bit hold = 0;
  int answers_left = -1;

  // tallies since the last clear
  int requests = 0;
  int responses = 0;
  int stale_responses = 0;
  longint unsigned last_activity = 0;
  longint unsigned last_taken = 0;

  int errors = 0;
  longint unsigned cycle = 0;
  longint unsigned last_due = 0;
  request_t queue [$];
  logic held_valid = 1'b0;
  logic [31:0] held_address = '0;

  initial begin
    node_req_ready = 1'b0;
    node_rsp_valid = 1'b0;
    node_rsp_data = '0;
  end

  function automatic void node_error(input string message);
    errors++;
    $display("BENCH FAIL node port: %s (cycle %0d, %0t)", message, cycle, $realtime);
  endfunction

  task automatic load(input string path, input int count);
    node_count = count;
    $readmemh(path, nodes, 0, count - 1);
  endtask

  function automatic void clear_tallies();
    requests = 0;
    responses = 0;
    stale_responses = 0;
  endfunction

  // mark what is owed across a core reset
  function automatic void mark_stale();
    foreach (queue[i]) begin
      queue[i].stale = 1;
      queue[i].due += longint'(stale_extra);
    end
    if (queue.size() > 0)
      last_due = queue[queue.size() - 1].due;
  endfunction

  function automatic int owed_stale();
    int count = 0;
    foreach (queue[i])
      if (queue[i].stale)
        count++;
    return count;
  endfunction

  function automatic int owed();
    return queue.size();
  endfunction

  // answer a request that was never made
  function automatic void inject(input logic [31:0] address);
    request_t entry;
    entry.address = address;
    entry.due = cycle + 1;
    entry.stale = 0;
    queue.push_back(entry);
  endfunction

  function automatic logic [511:0] response_word(input logic [31:0] address);
    logic [511:0] word;
    word = (address < 32'(node_count)) ? nodes[address] : '0;
    word[511:480] = address;
    return word;
  endfunction

  always @(posedge clk) begin
    request_t entry;
    int extra;
    bit present;
    bit taken;

    cycle <= cycle + 1;

    // take a request, once reset has acted
    if (armed && node_req_valid === 1'b1 && node_req_ready === 1'b1) begin
      if ($isunknown(node_req_addr) || node_req_addr[31] !== 1'b0)
        node_error($sformatf("request address 0x%08h has bit 31 set or is unknown", node_req_addr));
      else if (node_req_addr >= 32'(node_count))
        node_error($sformatf("request for node %0d beyond the %0d nodes of the case", node_req_addr, node_count));
      extra = 0;
      if (extra_max > 0 && $urandom_range(99) < extra_percent)
        extra = $urandom_range(extra_max);
      entry.address = node_req_addr;
      entry.due = cycle + longint'(latency + extra);
      if (entry.due < last_due)
        entry.due = last_due;
      entry.stale = 0;
      last_due = entry.due;
      queue.push_back(entry);
      requests++;
      last_activity = cycle;
    end

    // check that valid holds until the request is taken
    if (armed && rst_n && held_valid && node_req_valid !== 1'b1)
      node_error($sformatf("node_req_valid fell before node_req_ready (address 0x%08h)", held_address));
    if (armed && rst_n && held_valid && node_req_valid === 1'b1 && node_req_addr !== held_address)
      node_error($sformatf("node_req_addr changed from 0x%08h to 0x%08h before node_req_ready",
                           held_address, node_req_addr));
    held_valid <= rst_n && node_req_valid === 1'b1 && node_req_ready !== 1'b1;
    held_address <= node_req_addr;

    // retire a taken response
    taken = armed && node_rsp_valid && node_rsp_ready === 1'b1;
    if (taken) begin
      entry = queue.pop_front();
      if (answers_left > 0)
        answers_left--;
      responses++;
      if (entry.stale)
        stale_responses++;
      last_activity = cycle;
      last_taken = cycle;
    end

    // present the oldest response once due
    // A response already offered stays offered when the answer count runs out.
    present = 0;
    if (queue.size() > 0)
      present = queue[0].due <= cycle + 1 && !(queue[0].stale && stale_hold) && !hold
                && (answers_left != 0 || (node_rsp_valid && !taken));
    node_rsp_valid <= present;
    if (present)
      node_rsp_data <= response_word(queue[0].address);

    node_req_ready <= $urandom_range(99) < ready_percent;
  end

endmodule
