// Botein-RTU top-level testbench

module rtu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtu_pkg::*;
  import rtu_tb_pkg::*;

  localparam int CORE_RESET_ENTRY = 3;
  localparam int CORE_RELEASE_QUIET = 5;
  localparam int KILL_SETTLE = 512;
  localparam int IDLE_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 64;
  localparam int END_MARGIN = 256;
  localparam int FULL_BATCH = 256;
  localparam int TMAX_WAIT_LIMIT = 1024;
  localparam int READ_AHEAD = 6;
  localparam int READ_AHEAD_WAIT = 32;

  // update kinds
  localparam int UPDATE_NOOP = 0;
  localparam int UPDATE_KILL = 1;
  localparam int UPDATE_STALE = 2;
  localparam int UPDATE_CASE = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int core_reset_cycles = 0;
  int core_release_edges = 0;
  bit core_armed = 0;

  // ray input
  logic         ray_in_valid = 1'b0;
  logic         ray_in_ready;
  logic [255:0] ray_in_data = '0;
  logic [15:0]  ray_in_tag = '0;

  // node ports
  logic         node_req_valid;
  logic         node_req_ready;
  logic [31:0]  node_req_addr;
  logic         node_rsp_valid;
  logic         node_rsp_ready;
  logic [511:0] node_rsp_data;

  // leaf work and t-max update
  logic         leaf_valid;
  logic         leaf_ready = 1'b0;
  logic [63:0]  leaf_data;
  logic         tmax_valid = 1'b0;
  logic         tmax_ready;
  logic [63:0]  tmax_data = '0;

  // register port
  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;

  // scan
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .ray_in_tag(ray_in_tag),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_addr(node_req_addr),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_ready(node_rsp_ready),
    .node_rsp_data(node_rsp_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .tmax_valid(tmax_valid),
    .tmax_ready(tmax_ready),
    .tmax_data(tmax_data),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rtu_tb_host host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rst_n(rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  rtu_tb_node_cache node_cache (
    .clk(clk),
    .rst_n(rst_n),
    .armed(core_armed),
    .node_req_valid(node_req_valid),
    .node_req_ready(node_req_ready),
    .node_req_addr(node_req_addr),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_ready(node_rsp_ready),
    .node_rsp_data(node_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Run settings

  string test_name = "workload";
  string case_name = "";
  int ray_limit = 0;
  int seed = 1;
  int latency_override = -1;
  int lead_override = -1;
  int leaf_override = -1;
  int pressure_seed = 7;
  real clk_period = 1.25;
  real timeout_us = 0.0;

  int errors = 0;
  int error_limit = 10;
  longint unsigned cycle = 0;
  longint unsigned last_progress = 0;
  int latency_max_seen = 0;
  bit latency_read = 0;
  int span_internal_extra = -1;
  int span_leaf_extra = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock runs at 10 ns unless a sweep sets another period.
  real reg_half_period = 5.0;

  initial begin
    forever #(reg_half_period) reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int total_errors();
    return errors + host.errors + node_cache.errors;
  endfunction

  bit finishing = 0;

  function automatic void finish_now();
    if (finishing)
      return;
    finishing = 1;
    if (latency_read)
      $display("FIGURE node_latency_max %0d", latency_max_seen);
    if (span_internal_extra >= 0)
      $display("FIGURE span_internal_extra %0d", span_internal_extra);
    if (span_leaf_extra >= 0)
      $display("FIGURE span_leaf_extra %0d", span_leaf_extra);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", total_errors(), test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (total_errors() >= error_limit) begin
      $display("stopping after %0d errors", total_errors());
      finish_now();
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Case files

  logic [31:0]  meta [0:15];
  logic [271:0] rays [0:MAX_RAYS-1];
  logic [63:0]  expected [0:MAX_ITEMS-1];
  logic [63:0]  exact [0:MAX_ITEMS-1];
  logic [63:0]  order [0:MAX_ITEMS-1];
  logic [63:0]  required [0:MAX_ITEMS-1];
  logic [63:0]  case_updates [0:MAX_UPDATES-1];
  int batch_order_start [0:MAX_BATCHES-1];
  int case_update_of [0:MAX_RAYS-1];
  bit order_present = 0;
  int required_count = 0;
  int ray_of_tag [0:65535];
  bit ray_overflows [0:MAX_RAYS-1];

  int ray_count = 0;
  int node_count = 0;
  int root_node = 0;
  int node_latency = 4;
  int batch_timeout = 64;
  int node_lead = 16;
  int expected_count = 0;
  int exact_count = 0;
  int batch_size = FULL_BATCH;
  int update_count = 0;
  int model_box_tests = 0;
  int model_spans = 0;
  int case_overflow_items = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (meta[i])
      meta[i] = '0;
    if (!file_exists({folder, "meta.hex"})) begin
      fail($sformatf("case %s has no meta.hex under tests/cases", name));
      finish_now();
    end
    $readmemh({folder, "meta.hex"}, meta);
    ray_count = int'(meta[0]);
    node_count = int'(meta[1]);
    root_node = int'(meta[2]);
    node_latency = int'(meta[3]);
    batch_timeout = int'(meta[4]);
    node_lead = int'(meta[5]);
    expected_count = int'(meta[6]);
    exact_count = int'(meta[7]);
    batch_size = int'(meta[8]);
    update_count = int'(meta[9]);
    model_box_tests = int'(meta[10]);
    model_spans = int'(meta[11]);
    if (latency_override >= 0)
      node_latency = latency_override;
    if (lead_override >= 0)
      node_lead = lead_override;
    if (ray_count < 1 || ray_count > MAX_RAYS || node_count < 1 || node_count > MAX_NODES
        || expected_count > MAX_ITEMS || exact_count > MAX_ITEMS || batch_size < 1 || batch_size > FULL_BATCH) begin
      fail($sformatf("case %s: sizes out of the bench's range (rays %0d, nodes %0d, items %0d, exact %0d, batch %0d)",
                     name, ray_count, node_count, expected_count, exact_count, batch_size));
      finish_now();
    end
    foreach (ray_of_tag[i])
      ray_of_tag[i] = -1;

    // read rays and nodes
    $readmemh({folder, "rays.hex"}, rays, 0, ray_count - 1);
    for (int i = 0; i < ray_count; i++) begin
      if (ray_of_tag[int'(rays[i][271:256])] >= 0)
        fail($sformatf("case %s: tag 0x%04h used twice", name, rays[i][271:256]));
      ray_of_tag[int'(rays[i][271:256])] = i;
      ray_overflows[i] = 0;
    end
    node_cache.load({folder, "nodes.hex"}, node_count);

    // read the expected items
    case_overflow_items = 0;
    if (expected_count > 0)
      $readmemh({folder, "expect.hex"}, expected, 0, expected_count - 1);
    for (int i = 0; i < expected_count; i++) begin
      int ray;
      ray = ray_of_tag[int'(item_tag(expected[i]))];
      if (ray < 0)
        fail($sformatf("case %s: expected item %016h names no ray", name, expected[i]));
      else if (item_kind(expected[i]) == ITEM_OVERFLOW) begin
        ray_overflows[ray] = 1;
        case_overflow_items++;
      end
    end
    if (exact_count > 0)
      $readmemh({folder, "exact.hex"}, exact, 0, exact_count - 1);
    load_order(folder, name);
    load_case_updates(folder, name);
    note($sformatf("case %s: %0d rays, %0d nodes, root %0d, latency %0d, %0d items (%0d overflow), %0d exact, batch %0d",
                   name, ray_count, node_count, root_node, node_latency, expected_count, case_overflow_items,
                   exact_count, batch_size));
  endtask

  // split order.hex into batches
  task automatic load_order(input string folder, input string name);
    int batches;
    int batch;
    int lines;
    batches = (ray_count + batch_size - 1) / batch_size;
    lines = expected_count + batches;
    order_present = file_exists({folder, "order.hex"});
    if (!order_present) begin
      note($sformatf("case %s has no order.hex, item order is not checked", name));
      return;
    end
    if (lines > MAX_ITEMS) begin
      fail($sformatf("case %s: order.hex too long for the bench", name));
      finish_now();
    end
    $readmemh({folder, "order.hex"}, order, 0, lines - 1);
    batch = 0;
    batch_order_start[0] = 0;
    for (int i = 0; i < lines; i++) begin
      if (item_kind(order[i]) == ITEM_END) begin
        if (batch >= batches || int'(order[i][8:0]) != ((batch + 1) * batch_size > ray_count ?
                                                          ray_count - batch * batch_size : batch_size)) begin
          fail($sformatf("case %s: order.hex does not split into batches of %0d rays", name, batch_size));
          order_present = 0;
          return;
        end
        batch++;
        if (batch < batches)
          batch_order_start[batch] = i + 1;
      end
    end
    if (batch != batches) begin
      fail($sformatf("case %s: order.hex holds %0d batches, expected %0d", name, batch, batches));
      order_present = 0;
    end
  endtask

  // read the updates that the case itself sends, one a ray at most
  task automatic load_case_updates(input string folder, input string name);
    int ray;
    for (int i = 0; i < ray_count; i++)
      case_update_of[i] = -1;
    required_count = 0;
    if (update_count == 0)
      return;
    if (update_count > MAX_UPDATES) begin
      fail($sformatf("case %s: too many t-max updates for the bench", name));
      finish_now();
    end
    $readmemh({folder, "tmax.hex"}, case_updates, 0, update_count - 1);
    for (int i = 0; i < update_count; i++) begin
      ray = ray_of_tag[int'(case_updates[i][62:47])];
      if (ray < 0 || case_updates[i][46:32] != '0 || case_update_of[ray] >= 0)
        fail($sformatf("case %s: t-max update %016h names no ray, carries a handle or repeats a ray", name,
                       case_updates[i]));
      else
        case_update_of[ray] = i;
    end
    foreach (required[i])
      required[i] = '1;
    $readmemh({folder, "tmax_expect.hex"}, required);
    while (required_count < MAX_ITEMS && required[required_count] !== '1)
      required_count++;
    note($sformatf("case %s: %0d t-max updates, %0d items when all are applied first", name, update_count,
                   required_count));
  endtask

  function automatic logic [31:0] ray_tmax(input int ray);
    return rays[ray][255:224];
  endfunction

  // pick a tag mask per episode so that no two episodes share a tag
  logic [15:0] episode_masks [0:1];

  task automatic choose_masks(input int count);
    bit used [0:65535];
    int found;
    foreach (used[i])
      used[i] = 0;
    for (int i = 0; i < count; i++)
      for (int j = 0; j < count; j++)
        used[int'(rays[i][271:256] ^ rays[j][271:256])] = 1;
    found = -1;
    for (int d = 16'h8000; d > 0 && found < 0; d--)
      if (!used[d])
        found = d;
    if (found < 0) begin
      fail("no tag mask keeps the episodes apart; use fewer rays");
      finish_now();
    end
    episode_masks[0] = '0;
    episode_masks[1] = 16'(found);
    note($sformatf("tag masks 0x0000 and 0x%04h", found));
  endtask

  // ---------------------------------------------------------------------------
  // Scoreboard

  bit episode_open = 0;
  int episode_number = 0;
  int episode_rays = 0;
  int episode_batches = 0;
  logic [15:0] tag_mask = '0;
  int ends_seen = 0;
  int items_seen = 0;

  // per ray
  int ray_items [0:MAX_RAYS-1];
  logic [14:0] ray_handle [0:MAX_RAYS-1];
  bit ray_handle_seen [0:MAX_RAYS-1];
  bit ray_killed [0:MAX_RAYS-1];
  bit ray_case_updated [0:MAX_RAYS-1];
  bit ray_cut_seen [0:MAX_RAYS-1];
  longint unsigned ray_cut_cycle [0:MAX_RAYS-1];
  int ray_root_cut [0:MAX_RAYS-1];
  logic [63:0] ray_sequence [int][$];

  // per batch
  int batch_slice [0:MAX_BATCHES-1];
  longint unsigned batch_accepted [0:MAX_BATCHES-1];
  int batch_ordinal [0:MAX_BATCHES-1];
  int batch_generation [0:MAX_BATCHES-1];
  int order_position [0:MAX_BATCHES-1];
  bit order_broken [0:MAX_BATCHES-1];
  bit order_check = 0;
  bit order_usable = 0;
  bit timed_cuts = 0;
  bit case_updates_on = 0;
  bit hold_old_updates = 0;
  int kill_modulus = 0;
  int noop_modulus = 0;
  int defer_modulus = 0;
  int waiting_updates [$];
  int predicted_batch = -1;
  int predicted_slice = 0;
  int predicted_generation = 0;

  // per slice, since the last core reset
  int slice_generation [8];
  int slice_ordinal [8];
  int slice_last_batch [8];
  bit slice_loaded [8];
  longint unsigned slice_free_since [8];
  int tally_rays [8];
  int tally_batches [8];
  int tally_leaf [8];
  int tally_overflow [8];
  longint tally_model_box = 0;
  longint tally_model_spans = 0;
  bit tally_model_valid = 1;
  int requests_since_reset = 0;
  int overflow_since_clear = 0;

  int ordinal_batch [int];
  int unclaimed_ends [$];
  int pending [logic [63:0]];
  int reported [logic [63:0]];

  // dropped node responses
  bit enabled = 0;
  bit enable_changing = 0;
  int dropped_accumulated = 0;
  int dropped_at_clear = 0;

  function automatic int dropped_expected();
    return dropped_accumulated + (enabled ? node_cache.responses - node_cache.requests : 0);
  endfunction

  function automatic int batch_rays(input int batch);
    int first;
    first = batch * batch_size;
    return (episode_rays - first < batch_size) ? episode_rays - first : batch_size;
  endfunction

  function automatic void reset_tracking();
    for (int s = 0; s < 8; s++) begin
      slice_generation[s] = 0;
      slice_ordinal[s] = 0;
      slice_last_batch[s] = -1;
      slice_loaded[s] = 0;
      slice_free_since[s] = cycle;
      tally_rays[s] = 0;
      tally_batches[s] = 0;
      tally_leaf[s] = 0;
      tally_overflow[s] = 0;
    end
    tally_model_box = 0;
    tally_model_spans = 0;
    tally_model_valid = 1;
    requests_since_reset = 0;
    overflow_since_clear = 0;
    dropped_accumulated = 0;
    dropped_at_clear = 0;
    enabled = 0;
    ordinal_batch.delete();
    tmax_reset_accounting();
  endfunction

  function automatic void start_episode(input int count, input logic [15:0] mask);
    int ray;
    episode_number++;
    episode_rays = count;
    episode_batches = (count + batch_size - 1) / batch_size;
    tag_mask = mask;
    ends_seen = 0;
    items_seen = 0;
    for (int i = 0; i < count; i++) begin
      ray_items[i] = 0;
      ray_handle[i] = '0;
      ray_handle_seen[i] = 0;
      ray_killed[i] = 0;
      ray_case_updated[i] = case_updates_on && case_update_of[i] >= 0;
      ray_cut_seen[i] = 0;
      ray_cut_cycle[i] = 0;
      ray_root_cut[i] = -1;
    end
    ray_sequence.delete();
    order_usable = order_present && (count == ray_count || count % batch_size == 0);
    order_check = order_usable && kill_modulus == 0 && !case_updates_on && !timed_cuts;
    for (int b = 0; b < episode_batches; b++) begin
      batch_slice[b] = -1;
      batch_ordinal[b] = -1;
      batch_generation[b] = 0;
      order_position[b] = batch_order_start[b];
      order_broken[b] = 0;
    end
    waiting_updates.delete();
    for (int s = 0; s < 8; s++)
      slice_last_batch[s] = -1;
    predicted_batch = -1;
    unclaimed_ends.delete();
    pending.delete();
    reported.delete();
    for (int i = 0; i < expected_count; i++) begin
      logic [63:0] key;
      ray = ray_of_tag[int'(item_tag(expected[i]))];
      if (ray >= 0 && ray < count) begin
        key = item_key(expected[i]);
        key[46:31] = key[46:31] ^ mask;
        if (pending.exists(key))
          pending[key]++;
        else
          pending[key] = 1;
      end
    end
    episode_open = 1;
    last_progress = cycle;
    if (order_check)
      note($sformatf("episode %0d: %0d rays in %0d batches, tag mask 0x%04h, item order checked", episode_number,
                     count, episode_batches, mask));
    else
      note($sformatf("episode %0d: %0d rays in %0d batches, tag mask 0x%04h", episode_number, count,
                     episode_batches, mask));
  endfunction

  // A batch must open on the lowest-numbered idle slice. Judge only batches whose first ray came
  // well after that slice's end item, and whose earlier batches have all shown their slice.
  localparam int IDLE_MARGIN = 32;

  function automatic void check_lowest_slice(input int batch, input int slice);
    for (int b = 0; b < batch; b++)
      if (batch_slice[b] < 0)
        return;
    for (int s = 0; s < slice; s++)
      if (!slice_loaded[s] && slice_free_since[s] + IDLE_MARGIN < batch_accepted[batch]) begin
        fail($sformatf("batch %0d went to slice %0d while slice %0d had been idle since cycle %0d", batch, slice, s,
                       slice_free_since[s]));
        return;
      end
  endfunction

  // check one leaf item as it leaves the port
  function automatic void take_item(input logic [63:0] item);
    logic [1:0] kind;
    logic [14:0] handle;
    logic [15:0] tag;
    logic [30:0] reference;
    logic [63:0] key;
    int slice;
    int generation;
    int slot;
    int ray;
    int batch;
    int count;

    last_progress = cycle;
    if ($isunknown(item)) begin
      fail($sformatf("leaf_data unknown: %h", item));
      return;
    end
    kind = item_kind(item);
    handle = item_handle(item);
    tag = item_tag(item);
    reference = item_reference(item);
    slice = int'(handle[14:12]);
    generation = int'(handle[11:8]);
    slot = int'(handle[7:0]);

    if (!episode_open) begin
      if (rst_n || core_reset_cycles > CORE_RESET_ENTRY)
        fail($sformatf("%s item %016h with no traffic open", kind_name(kind), item));
      return;
    end
    items_seen++;
    if (kind == 2'd3) begin
      fail($sformatf("item %016h of the unused kind 3", item));
      return;
    end
    if (generation != slice_generation[slice]) begin
      fail($sformatf("%s item %016h from slice %0d generation %0d while slice %0d is on generation %0d",
                     kind_name(kind), item, slice, generation, slice, slice_generation[slice]));
      return;
    end

    // close the batch on its end item
    if (kind == ITEM_END) begin
      count = int'(reference[8:0]);
      if (tag != 0 || slot != 0 || reference[30:9] != 0 || count == 0 || count > FULL_BATCH)
        fail($sformatf("malformed end item %016h (tag 0x%04h, slot %0d, reference 0x%08h)", item, tag, slot,
                       reference));
      if (ordinal_batch.exists(slice * 65536 + slice_ordinal[slice])) begin
        batch = ordinal_batch[slice * 65536 + slice_ordinal[slice]];
        if (count != batch_rays(batch))
          fail($sformatf("end item of slice %0d generation %0d counts %0d rays, its batch %0d has %0d", slice,
                         generation, count, batch, batch_rays(batch)));
        if (order_check && !order_broken[batch] && item_kind(order[order_position[batch]]) != ITEM_END)
          fail($sformatf("end item of batch %0d (slice %0d) came before its item %016h of order.hex", batch,
                         slice, order[order_position[batch]]));
      end else begin
        unclaimed_ends.push_back(count);
      end
      tmax_settle(slice, slice_ordinal[slice]);
      ends_seen++;
      tally_batches[slice]++;
      tally_rays[slice] += count;
      slice_loaded[slice] = 0;
      slice_free_since[slice] = cycle;
      slice_generation[slice] = (generation + 1) % 16;
      slice_ordinal[slice]++;
      note($sformatf("batch end: slice %0d generation %0d, %0d rays (%0d of %0d)", slice, generation, count,
                     ends_seen, episode_batches));
      if (ends_seen > episode_batches)
        fail($sformatf("%0d end items for %0d batches", ends_seen, episode_batches));
      return;
    end

    // match a leaf or overflow item to its ray
    ray = ray_of_tag[int'(tag ^ tag_mask)];
    if (ray < 0 || ray >= episode_rays) begin
      fail($sformatf("%s item %016h for tag 0x%04h, which no ray of this episode carries", kind_name(kind), item,
                     tag));
      return;
    end
    batch = ray / batch_size;
    if (slot != ray % batch_size)
      fail($sformatf("ray %0d (tag 0x%04h) reported in slot %0d, loaded as slot %0d of batch %0d", ray, tag, slot,
                     ray % batch_size, batch));
    if (batch_slice[batch] < 0) begin
      if (slice_last_batch[slice] >= batch)
        fail($sformatf("slice %0d reports batch %0d after batch %0d", slice, batch, slice_last_batch[slice]));
      if (batch == predicted_batch && (slice != predicted_slice || generation != predicted_generation))
        fail($sformatf("batch %0d went to slice %0d generation %0d, the lowest idle slice was %0d generation %0d",
                       batch, slice, generation, predicted_slice, predicted_generation));
      check_lowest_slice(batch, slice);
      slice_loaded[slice] = 1;
      batch_slice[batch] = slice;
      batch_ordinal[batch] = slice_ordinal[slice];
      batch_generation[batch] = generation;
      ordinal_batch[slice * 65536 + slice_ordinal[slice]] = batch;
      slice_last_batch[slice] = batch;
      send_waiting_updates(batch);
    end else if (batch_slice[batch] != slice || batch_ordinal[batch] != slice_ordinal[slice]) begin
      fail($sformatf("ray %0d of batch %0d reported by slice %0d generation %0d, the batch is in slice %0d", ray,
                     batch, slice, generation, batch_slice[batch]));
    end
    if (ray_handle_seen[ray] && ray_handle[ray] != handle)
      fail($sformatf("ray %0d (tag 0x%04h) changed handle from 0x%04h to 0x%04h", ray, tag, ray_handle[ray], handle));
    ray_handle[ray] = handle;
    ray_handle_seen[ray] = 1;
    if (ray_cut_seen[ray] && cycle > ray_cut_cycle[ray] + KILL_SETTLE)
      fail($sformatf("%s item of ray %0d (tag 0x%04h) %0d cycles after its t-max was cut below its t-min",
                     kind_name(kind), ray, tag, cycle - ray_cut_cycle[ray]));

    key = item_key(item);
    if (order_check && !order_broken[batch]) begin
      logic [63:0] wanted;
      wanted = order[order_position[batch]];
      wanted[46:31] = wanted[46:31] ^ tag_mask;
      if (item_kind(wanted) == ITEM_END || item_key(wanted) != key) begin
        fail($sformatf("batch %0d out of order at its item %0d: reported %s of ray %0d, reference 0x%08h, order.hex has %s of ray %0d, reference 0x%08h",
                       batch, order_position[batch] - batch_order_start[batch], kind_name(kind), ray, reference,
                       kind_name(item_kind(wanted)), ray_of_tag[int'(item_tag(wanted) ^ tag_mask)],
                       item_reference(wanted)));
        order_broken[batch] = 1;
      end
      order_position[batch]++;
    end
    if (pending.exists(key) && pending[key] > 0) begin
      pending[key]--;
    end else begin
      fail($sformatf("unexpected %s item: ray %0d (tag 0x%04h), reference 0x%08h, slice %0d slot %0d%s",
                     kind_name(kind), ray, tag, reference, slice, slot, ray_killed[ray] ? " after its t-max cut" : ""));
    end
    if (reported.exists(key))
      reported[key]++;
    else
      reported[key] = 1;
    ray_items[ray]++;
    if (order_usable && (ray_killed[ray] || kill_modulus > 0))
      ray_sequence[ray].push_back(key);
    if (kind == ITEM_LEAF) begin
      tally_leaf[slice]++;
    end else begin
      tally_overflow[slice]++;
      overflow_since_clear++;
    end
    tmax_react(ray, handle, tag);
  endfunction

  // check what the episode left out
  function automatic void close_episode(input string label);
    int missing;
    int claimed_free [$];
    logic [63:0] key;
    int ray;

    episode_open = 0;
    if (ends_seen != episode_batches)
      fail($sformatf("%s: %0d end items for %0d batches", label, ends_seen, episode_batches));

    // report expected items that never came
    missing = 0;
    foreach (pending[k]) begin
      if (pending[k] > 0) begin
        ray = ray_of_tag[int'(item_tag(k) ^ tag_mask)];
        if (!ray_killed[ray] && !ray_case_updated[ray]) begin
          missing += pending[k];
          if (missing <= 3)
            fail($sformatf("%s: missing %s item of ray %0d (tag 0x%04h), reference 0x%08h", label,
                           kind_name(item_kind(k)), ray, item_tag(k), item_reference(k)));
        end
      end
    end
    if (missing > 3) begin
      string rays_short;
      int short_of [int];
      foreach (pending[k])
        if (pending[k] > 0) begin
          ray = ray_of_tag[int'(item_tag(k) ^ tag_mask)];
          if (!ray_killed[ray] && !ray_case_updated[ray])
            short_of[ray] = short_of.exists(ray) ? short_of[ray] + pending[k] : pending[k];
        end
      rays_short = "";
      foreach (short_of[r])
        rays_short = {rays_short, $sformatf(" %0d (%0d)", r, short_of[r])};
      fail($sformatf("%s: %0d expected items missing in all, rays (items):%s", label, missing, rays_short));
    end

    // require the items that a ray keeps whenever its case update lands
    if (case_updates_on) begin
      int needed [logic [63:0]];
      for (int i = 0; i < required_count; i++) begin
        ray = ray_of_tag[int'(item_tag(required[i]))];
        if (ray >= 0 && ray < episode_rays && ray_case_updated[ray]) begin
          key = item_key(required[i]);
          key[46:31] = key[46:31] ^ tag_mask;
          needed[key] = needed.exists(key) ? needed[key] + 1 : 1;
        end
      end
      foreach (needed[k])
        if (!reported.exists(k) || reported[k] < needed[k])
          fail($sformatf("%s: item %016h of tmax_expect.hex not reported for ray %0d", label, k,
                         ray_of_tag[int'(item_tag(k) ^ tag_mask)]));
    end

    // A cut takes effect from one box test of the ray on, so its items must be the first ones
    // of its own sequence in order.hex.
    if (order_usable)
      for (int ray = 0; ray < episode_rays; ray++)
        if (ray_killed[ray] && !ray_case_updated[ray])
          check_cut_prefix(label, ray);

    // judge the cuts whose box test the bench placed
    for (int ray = 0; ray < episode_rays; ray++) begin
      if (ray_root_cut[ray] == 1 && ray_items[ray] != 0)
        fail($sformatf("%s: ray %0d reported %0d items, its root test had to use the cut t-max", label, ray,
                       ray_items[ray]));
      if (ray_root_cut[ray] == 0 && ray_items[ray] != expected_items_of(ray))
        fail($sformatf("%s: ray %0d reported %0d of its %0d items, its root test had to use the old t-max", label,
                       ray, ray_items[ray], expected_items_of(ray)));
    end

    // require every exact hit
    missing = 0;
    for (int i = 0; i < exact_count; i++) begin
      ray = ray_of_tag[int'(item_tag(exact[i]))];
      if (ray >= 0 && ray < episode_rays && !ray_overflows[ray] && !ray_killed[ray]) begin
        key = item_key(exact[i]);
        key[46:31] = key[46:31] ^ tag_mask;
        if (!reported.exists(key)) begin
          missing++;
          if (missing <= 3)
            fail($sformatf("%s: exact hit of ray %0d (tag 0x%04h) on leaf 0x%08h not reported", label, ray,
                           item_tag(exact[i]), item_reference(exact[i])));
        end
      end
    end

    // match batches with no item of their own against unclaimed end items
    for (int b = 0; b < episode_batches; b++)
      if (batch_slice[b] < 0)
        claimed_free.push_back(batch_rays(b));
    claimed_free.sort();
    unclaimed_ends.sort();
    if (claimed_free.size() != unclaimed_ends.size())
      fail($sformatf("%s: %0d batches without items, %0d end items without a batch", label, claimed_free.size(),
                     unclaimed_ends.size()));
    else
      foreach (claimed_free[i])
        if (claimed_free[i] != unclaimed_ends[i])
          fail($sformatf("%s: end item counts do not match the batches without items", label));

    note($sformatf("%s: %0d items checked, %0d batches ended", label, items_seen, ends_seen));
  endfunction

  function automatic int expected_items_of(input int ray);
    int count;
    count = 0;
    for (int i = 0; i < expected_count; i++)
      if (ray_of_tag[int'(item_tag(expected[i]))] == ray)
        count++;
    return count;
  endfunction

  // compare a cut ray's items with the start of its sequence in order.hex
  function automatic void check_cut_prefix(input string label, input int ray);
    logic [63:0] expected_sequence [$];
    logic [63:0] wanted;
    int batch;
    int reported_count;
    batch = ray / batch_size;
    for (int i = batch_order_start[batch]; item_kind(order[i]) != ITEM_END; i++) begin
      if (ray_of_tag[int'(item_tag(order[i]))] == ray) begin
        wanted = order[i];
        wanted[46:31] = wanted[46:31] ^ tag_mask;
        expected_sequence.push_back(item_key(wanted));
      end
    end
    reported_count = ray_sequence.exists(ray) ? ray_sequence[ray].size() : 0;
    if (reported_count > expected_sequence.size()) begin
      fail($sformatf("%s: cut ray %0d reported %0d items, order.hex has %0d", label, ray, reported_count,
                     expected_sequence.size()));
      return;
    end
    for (int i = 0; i < reported_count; i++)
      if (ray_sequence[ray][i] != expected_sequence[i]) begin
        fail($sformatf("%s: cut ray %0d item %0d is %016h, order.hex has %016h there, so the cut did not act from one box test on",
                       label, ray, i, ray_sequence[ray][i], expected_sequence[i]));
        return;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Ray source

  bit source_run = 0;
  int source_next = 0;
  int source_end = 0;
  int source_gap_percent = 0;
  int source_pause = 0;
  int accepted_rays = 0;

  always @(posedge clk) begin
    bit taken;
    taken = ray_in_valid && ray_in_ready === 1'b1;
    if (taken) begin
      if (source_next % batch_size == 0)
        batch_accepted[source_next / batch_size] = cycle;
      on_ray_accepted(source_next);
      source_next++;
      accepted_rays++;
      last_progress = cycle;
      if (batch_size < FULL_BATCH && source_next % batch_size == 0)
        source_pause = batch_timeout + 32;
    end else if (source_pause > 0) begin
      source_pause--;
    end

    if (ray_in_valid && !taken && source_run) begin
      ray_in_valid <= 1'b1;
    end else if (source_run && source_next < source_end && source_pause == 0
                 && !(source_gap_percent > 0 && $urandom_range(99) < source_gap_percent)) begin
      ray_in_valid <= 1'b1;
      ray_in_data <= rays[source_next][255:0];
      ray_in_tag <= rays[source_next][271:256] ^ tag_mask;
    end else begin
      ray_in_valid <= 1'b0;
    end
  end

  task automatic start_source(input int count);
    source_next = 0;
    source_end = count;
    source_pause = 0;
    accepted_rays = 0;
    source_run = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Leaf port share
  //
  // While all eight slices offer leaf items without a break, each column merge takes from its two
  // slices in turn and the port merge from the four columns in turn (specification, section
  // Top units: leaf_merge), so the port serves every slice once in each eight items. The window opens
  // with the port and closes at the first end item, before which no slice runs out of items. At
  // the opening the merges' queues hold up to SHARE_BUFFERED items taken while the port was
  // closed (two in the port merge and two in each column merge), which leave first. The bench
  // sees only the port, so it allows SHARE_OTHERS items of other slices between two items of one
  // slice and after a slice's last item before the end item that closes the window, and
  // SHARE_BUFFERED more before a slice's first item. It prints the largest runs that it saw.

  localparam int SHARE_OTHERS = 7;
  localparam int SHARE_BUFFERED = 10;
  localparam int SHARE_HOLD_CYCLES = 400;

  bit share_open = 0;
  int share_items = 0;
  int share_last [8];
  int share_count [8];
  int share_worst = 0;
  int share_worst_first = 0;
  int share_misses = 0;

  function automatic void share_start();
    share_items = 0;
    share_worst = 0;
    share_worst_first = 0;
    share_misses = 0;
    for (int s = 0; s < 8; s++) begin
      share_last[s] = -1;
      share_count[s] = 0;
    end
    share_open = 1;
  endfunction

  // judge the items of other slices since the last item of a slice, or since the opening
  function automatic void share_judge(input int slice, input string where);
    int others;
    int allowed;
    others = share_items - share_last[slice] - 1;
    allowed = share_last[slice] < 0 ? SHARE_OTHERS + SHARE_BUFFERED : SHARE_OTHERS;
    if (share_last[slice] < 0 && others > share_worst_first)
      share_worst_first = others;
    if (share_last[slice] >= 0 && others > share_worst)
      share_worst = others;
    if (others > allowed) begin
      share_misses++;
      if (share_misses <= 4)
        fail($sformatf("leaf port share: %0d items of other slices %s slice %0d, at most %0d allowed (window item %0d)",
                       others, where, slice, allowed, share_items));
    end
  endfunction

  function automatic void share_take(input logic [63:0] item);
    int slice;
    if ($isunknown(item))
      return;
    slice = int'(item_handle(item)[14:12]);
    if (item_kind(item) == ITEM_END) begin
      share_open = 0;
      for (int s = 0; s < 8; s++)
        if (s != slice)
          share_judge(s, share_last[s] < 0 ? "before the first item of" : "after the last item of");
      return;
    end
    share_judge(slice, share_last[slice] < 0 ? "before the first item of" : "between two items of");
    share_last[slice] = share_items;
    share_count[slice]++;
    share_items++;
  endfunction

  // ---------------------------------------------------------------------------
  // Primitive tester: leaf consumer

  int leaf_ready_percent = 100;
  logic leaf_held = 1'b0;
  logic [63:0] leaf_held_data = '0;

  always @(posedge clk) begin
    if (core_armed && leaf_valid === 1'b1 && leaf_ready === 1'b1)
      take_item(leaf_data);
    if (rst_n && leaf_held && leaf_valid !== 1'b1)
      fail($sformatf("leaf_valid fell before leaf_ready (item %016h)", leaf_held_data));
    else if (rst_n && leaf_held && leaf_data !== leaf_held_data)
      fail($sformatf("leaf_data changed from %016h to %016h before leaf_ready", leaf_held_data, leaf_data));
    leaf_held <= rst_n && leaf_valid === 1'b1 && leaf_ready !== 1'b1 && core_armed;
    leaf_held_data <= leaf_data;
    leaf_ready <= $urandom_range(99) < leaf_ready_percent;
    if (share_open && core_armed && leaf_valid === 1'b1 && leaf_ready === 1'b1)
      share_take(leaf_data);
  end

  // ---------------------------------------------------------------------------
  // Primitive tester: t-max updates

  typedef struct {
    logic [63:0] data;
    int kind;
    int ray;
    int slice;
    int ordinal;
    bit old;
  } update_t;

  typedef struct {
    int key;
    longint unsigned accepted;
  } open_update_t;

  update_t update_queue [$];
  update_t deferred_updates [$];
  open_update_t open_updates [$];
  int updates_sure_dropped = 0;
  int updates_uncertain = 0;
  int tmax_sure_at_clear = 0;
  int tmax_uncertain_at_clear = 0;
  bit tmax_clear_raced = 0;
  int updates_sent = 0;
  int old_updates_sent = 0;

  function automatic void tmax_reset_accounting();
    updates_sure_dropped = 0;
    updates_uncertain = 0;
    tmax_sure_at_clear = 0;
    tmax_uncertain_at_clear = 0;
    tmax_clear_raced = 0;
    open_updates.delete();
  endfunction

  function automatic void queue_update(input int kind, input int ray, input logic [14:0] handle,
                                       input logic [15:0] tag, input logic [31:0] value, input int ordinal);
    update_t entry;
    entry.data = make_update(handle, tag, value);
    entry.kind = kind;
    entry.ray = ray;
    entry.slice = int'(handle[14:12]);
    entry.ordinal = ordinal;
    entry.old = 0;
    update_queue.push_back(entry);
  endfunction

  // send updates in reply to leaf items
  function automatic void tmax_react(input int ray, input logic [14:0] handle, input logic [15:0] tag);
    int ordinal;
    ordinal = slice_ordinal[int'(handle[14:12])];
    if (ray_case_updated[ray])
      return;
    if (ray_items[ray] == 1 && kill_modulus > 0 && ray % kill_modulus == 3 && !rays[ray][223]) begin
      ray_killed[ray] = 1;
      queue_update(UPDATE_KILL, ray, handle, tag, FP32_MINUS_ONE, ordinal);
    end else if (ray_items[ray] <= 2 && noop_modulus > 0 && ray % noop_modulus == 1) begin
      queue_update(UPDATE_NOOP, ray, handle, tag, ray_tmax(ray), ordinal);
    end
    if (ray_items[ray] == 1 && defer_modulus > 0 && ray % defer_modulus == 0) begin
      update_t entry;
      entry.data = make_update(handle, tag, FP32_MINUS_ONE);
      entry.kind = UPDATE_STALE;
      entry.ray = ray;
      entry.slice = int'(handle[14:12]);
      entry.ordinal = ordinal;
      entry.old = 1;
      deferred_updates.push_back(entry);
    end
  endfunction

  // send the case's own update for a ray once its batch has shown its handle
  function automatic void send_case_update(input int ray, input int slice, input int generation);
    update_t entry;
    logic [63:0] data;
    data = case_updates[case_update_of[ray]];
    data[46:32] = make_handle(slice, generation, ray % batch_size);
    data[62:47] = data[62:47] ^ tag_mask;
    entry.data = data;
    entry.kind = UPDATE_CASE;
    entry.ray = ray;
    entry.slice = slice;
    entry.ordinal = slice_ordinal[slice];
    entry.old = 0;
    update_queue.push_back(entry);
  endfunction

  function automatic void on_ray_accepted(input int ray);
    int batch;
    if (!case_updates_on || !episode_open || case_update_of[ray] < 0)
      return;
    batch = ray / batch_size;
    if (batch_slice[batch] >= 0)
      send_case_update(ray, batch_slice[batch], batch_generation[batch]);
    else
      waiting_updates.push_back(ray);
  endfunction

  function automatic void send_waiting_updates(input int batch);
    int kept [$];
    foreach (waiting_updates[i])
      if (waiting_updates[i] / batch_size == batch)
        send_case_update(waiting_updates[i], batch_slice[batch], batch_generation[batch]);
      else
        kept.push_back(waiting_updates[i]);
    waiting_updates = kept;
  endfunction

  // count updates of a batch that has just ended
  function automatic void tmax_settle(input int slice, input int ordinal);
    open_update_t kept [$];
    foreach (open_updates[i]) begin
      if (open_updates[i].key == slice * 65536 + ordinal) begin
        if (open_updates[i].accepted + END_MARGIN > cycle)
          updates_uncertain++;
      end else begin
        kept.push_back(open_updates[i]);
      end
    end
    open_updates = kept;
  endfunction

  longint unsigned tmax_accepted_cycle = 0;

  function automatic void tmax_accepted(input update_t entry);
    open_update_t open;
    updates_sent++;
    tmax_accepted_cycle = cycle;
    if (entry.old)
      old_updates_sent++;
    if (enable_changing) begin
      updates_uncertain++;
    end else if (!enabled) begin
      return;
    end else if (entry.kind == UPDATE_STALE) begin
      updates_sure_dropped++;
    end else if (slice_ordinal[entry.slice] > entry.ordinal) begin
      updates_uncertain++;
    end else begin
      open.key = entry.slice * 65536 + entry.ordinal;
      open.accepted = cycle;
      open_updates.push_back(open);
    end
    if (entry.kind == UPDATE_KILL && entry.ray >= 0 && !entry.old) begin
      ray_cut_seen[entry.ray] = 1;
      ray_cut_cycle[entry.ray] = cycle;
    end
  endfunction

  // An update may wait for about a span while the lane reads its bank. Allow four of the
  // longest spans.
  int tmax_wait = 0;
  int tmax_wait_longest = 0;

  always @(posedge clk) begin
    if (rst_n && core_release_edges >= CORE_RELEASE_QUIET && tmax_valid && tmax_ready !== 1'b1)
      tmax_wait <= tmax_wait + 1;
    else
      tmax_wait <= 0;
    if (tmax_wait > tmax_wait_longest)
      tmax_wait_longest <= tmax_wait;
    if (tmax_wait == TMAX_WAIT_LIMIT)
      fail($sformatf("tmax_ready low for %0d cycles with an update offered", TMAX_WAIT_LIMIT));
  end

  always @(posedge clk) begin
    bit taken;
    bit offer;
    update_t entry;
    taken = tmax_valid && tmax_ready === 1'b1;
    if (taken) begin
      entry = update_queue.pop_front();
      tmax_accepted(entry);
      last_progress = cycle;
    end
    offer = update_queue.size() > 0;
    if (offer && update_queue[0].old && hold_old_updates)
      offer = 0;
    tmax_valid <= offer;
    if (offer)
      tmax_data <= update_queue[0].data;
  end

  // ---------------------------------------------------------------------------
  // Monitors

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      core_release_edges <= 0;
      if (core_reset_cycles >= CORE_RESET_ENTRY - 1)
        core_armed <= 1;
    end else begin
      core_reset_cycles <= 0;
      if (core_release_edges < CORE_RELEASE_QUIET)
        core_release_edges <= core_release_edges + 1;
    end

    // hold every port still in reset and in the first edges after it
    if (core_armed && (!rst_n && core_reset_cycles >= CORE_RESET_ENTRY
                       || rst_n && core_release_edges < CORE_RELEASE_QUIET)) begin
      if ({ray_in_ready, node_rsp_ready, tmax_ready, node_req_valid, leaf_valid} !== 5'b0)
        fail($sformatf("%s: ray_in_ready %b node_rsp_ready %b tmax_ready %b node_req_valid %b leaf_valid %b, all must be low",
                       rst_n ? $sformatf("edge %0d after the core reset", core_release_edges + 1) :
                       $sformatf("edge %0d of the core reset", core_reset_cycles + 1),
                       ray_in_ready, node_rsp_ready, tmax_ready, node_req_valid, leaf_valid));
    end

    // require known control outputs once reset has acted
    if (core_armed) begin
      if ($isunknown({ray_in_ready, node_req_valid, node_rsp_ready, leaf_valid, tmax_ready}))
        fail($sformatf("control output unknown: ray_in_ready %b node_req_valid %b node_rsp_ready %b leaf_valid %b tmax_ready %b",
                       ray_in_ready, node_req_valid, node_rsp_ready, leaf_valid, tmax_ready));
      if (node_req_valid === 1'b1 && ($isunknown(node_req_addr) || node_req_addr[31] !== 1'b0))
        fail($sformatf("node_req_addr 0x%08h has bit 31 set or is unknown", node_req_addr));
    end

    // refuse rays until enabled
    if (rst_n && core_armed && !enabled && !enable_changing && ray_in_ready === 1'b1)
      fail("ray_in_ready high while CONTROL.enable is 0");

    if (core_armed && node_req_valid === 1'b1 && node_req_ready === 1'b1 && rst_n) begin
      requests_since_reset++;
      last_progress = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int result;
    host.access(1'b0, address, '0, value, result);
    if (result != 0)
      fail($sformatf("read of 0x%03h did not complete", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int result;
    int sent_before;

    // follow CONTROL.enable for the port checks and the dropped-response count
    if (address == REG_CONTROL) begin
      if (!value[0] && enabled)
        dropped_accumulated += node_cache.responses - node_cache.requests;
      enable_changing = 1;
    end
    sent_before = updates_sent;
    host.access(1'b1, address, value, unused, result);
    if (result != 0)
      fail($sformatf("write of 0x%03h did not complete", address));

    // an update taken during a clear of the t-max bit may land on either side of it
    if (address == REG_ERROR_STATUS && value[ERROR_TMAX_DROPPED]) begin
      tmax_sure_at_clear = updates_sure_dropped;
      tmax_uncertain_at_clear = updates_uncertain;
      tmax_clear_raced = updates_sent != sent_before;
    end
    if (address == REG_CONTROL) begin
      if (value[0] && !enabled)
        node_cache.clear_tallies();
      enabled = value[0];
      enable_changing = 0;
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] actual;
    reg_read(address, actual);
    if (actual !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, actual, value));
  endtask

  task automatic set_enable(input bit on);
    reg_write(REG_CONTROL, 32'(on));
  endtask

  task automatic program_case();
    reg_write(REG_ROOT_NODE, 32'(root_node));
    reg_write(REG_BATCH_TIMEOUT, 32'(batch_timeout));
    reg_write(REG_NODE_LEAD, 32'(node_lead));
    reg_expect(REG_ROOT_NODE, 32'(root_node), "ROOT_NODE");
    reg_expect(REG_BATCH_TIMEOUT, 32'(batch_timeout), "BATCH_TIMEOUT");
    reg_expect(REG_NODE_LEAD, 32'(node_lead), "NODE_LEAD");
    node_cache.latency = node_latency;
  endtask

  task automatic read_latency(input string label);
    logic [31:0] value;
    reg_read(REG_NODE_LATENCY_MAX, value);
    latency_read = 1;
    if (int'(value) > latency_max_seen)
      latency_max_seen = int'(value);
    if (value > NODE_LATENCY_LIMIT)
      fail($sformatf("%s: NODE_LATENCY_MAX %0d above the specification's %0d cycles", label, value,
                     NODE_LATENCY_LIMIT));
    if (requests_since_reset > 0 && value == 0)
      fail($sformatf("%s: NODE_LATENCY_MAX is 0 after %0d node requests", label, requests_since_reset));
  endtask

  // compare every counter with what the ports showed
  task automatic check_registers(input string label, input bit full = 1);
    logic [31:0] value;
    longint box_tests;
    longint spans;
    int dropped;
    int leaf_total;

    box_tests = 0;
    spans = 0;
    leaf_total = 0;
    for (int s = 0; s < (full ? 8 : 0); s++) begin
      reg_expect(slice_register(s, SLICE_RAYS), 32'(tally_rays[s]), $sformatf("%s: slice %0d SLICE_RAYS", label, s));

      // read only SLICE_RAYS of a slice without a batch, except the last slice
      if (tally_batches[s] == 0 && s != 7)
        continue;
      reg_expect(slice_register(s, SLICE_BATCHES), 32'(tally_batches[s]),
                 $sformatf("%s: slice %0d SLICE_BATCHES", label, s));
      reg_expect(slice_register(s, SLICE_LEAF_ITEMS), 32'(tally_leaf[s]),
                 $sformatf("%s: slice %0d SLICE_LEAF_ITEMS", label, s));
      reg_expect(slice_register(s, SLICE_OVERFLOW), 32'(tally_overflow[s]),
                 $sformatf("%s: slice %0d SLICE_OVERFLOW", label, s));
      reg_read(slice_register(s, SLICE_BOX_TESTS), value);
      box_tests += longint'(value);
      if (tally_batches[s] == 0 && value != 0)
        fail($sformatf("%s: slice %0d counts %0d box tests with no batch", label, s, value));
      reg_read(slice_register(s, SLICE_SPANS), value);
      spans += longint'(value);
      if (tally_batches[s] == 0 && value != 0)
        fail($sformatf("%s: slice %0d counts %0d spans with no batch", label, s, value));
      leaf_total += tally_leaf[s];
    end
    if (full)
      note($sformatf("%s: %0d box tests, %0d spans, %0d leaf items", label, box_tests, spans, leaf_total));
    if (full && tally_model_valid && box_tests != tally_model_box)
      fail($sformatf("%s: SLICE_BOX_TESTS sum to %0d, the model counts %0d", label, box_tests, tally_model_box));
    if (full && tally_model_valid && spans != tally_model_spans)
      fail($sformatf("%s: SLICE_SPANS sum to %0d, the model counts %0d", label, spans, tally_model_spans));

    // compare dropped t-max updates
    reg_read(REG_DROPPED_TMAX, value);
    if (int'(value) < updates_sure_dropped || int'(value) > updates_sure_dropped + updates_uncertain)
      fail($sformatf("%s: DROPPED_TMAX %0d, expected %0d (up to %0d more that raced their batch end)", label, value,
                     updates_sure_dropped, updates_uncertain));

    // compare dropped node responses
    dropped = dropped_expected();
    reg_expect(REG_DROPPED_RESPONSES, 32'(dropped), $sformatf("%s: DROPPED_RESPONSES", label));
    reg_read(REG_ERROR_STATUS, value);
    if (value[ERROR_DROPPED_RESPONSE] !== (dropped > dropped_at_clear))
      fail($sformatf("%s: ERROR_STATUS 0x%08h, dropped-response bit should be %0d", label, value,
                     dropped > dropped_at_clear));
    if (value[ERROR_OVERFLOW] !== (overflow_since_clear > 0))
      fail($sformatf("%s: ERROR_STATUS 0x%08h, overflow bit should be %0d after %0d overflow items", label, value,
                     overflow_since_clear > 0, overflow_since_clear));
    if (updates_sure_dropped > tmax_sure_at_clear && value[ERROR_TMAX_DROPPED] !== 1'b1)
      fail($sformatf("%s: ERROR_STATUS 0x%08h, t-max bit should be 1 after %0d surely dropped updates", label, value,
                     updates_sure_dropped - tmax_sure_at_clear));
    if (updates_sure_dropped == tmax_sure_at_clear && updates_uncertain == tmax_uncertain_at_clear
        && !tmax_clear_raced && value[ERROR_TMAX_DROPPED] !== 1'b0)
      fail($sformatf("%s: ERROR_STATUS 0x%08h, t-max bit should be 0 with no dropped update since its clear", label,
                     value));
    if (value[31:3] !== '0)
      fail($sformatf("%s: ERROR_STATUS 0x%08h has bits above 2 set", label, value));
    read_latency(label);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();

    // assert between clock edges, so that the edge count of the reset rules is unambiguous
    @(posedge clk);
    #(0.3 * clk_period);

    // cut the episode and mark what is owed as old
    source_run = 0;
    if (episode_open) begin
      episode_open = 0;
      note($sformatf("episode %0d cut by the core reset", episode_number));
    end
    node_cache.mark_stale();
    foreach (update_queue[i]) begin
      update_queue[i].old = 1;
      update_queue[i].kind = UPDATE_STALE;
    end
    foreach (deferred_updates[i])
      update_queue.push_back(deferred_updates[i]);
    deferred_updates.delete();
    rst_n = 1'b0;
  endtask

  bit hold_after_reset = 0;

  task automatic core_reset_release();
    rst_n = 1'b1;
    reset_tracking();
    node_cache.clear_tallies();
    node_cache.stale_hold = hold_after_reset;
    hold_old_updates = hold_after_reset;
  endtask

  task automatic core_reset_pulse(input int length);
    core_reset_assert();
    repeat (length) @(posedge clk);
    #(clk_period * (0.1 + 0.8 * real'($urandom_range(99)) / 100.0));
    core_reset_release();
  endtask

  task automatic reg_reset_pulse(input int length);
    @(posedge reg_clk);
    #2.7;
    reg_rst_n = 1'b0;
    repeat (length) @(posedge reg_clk);
    #(0.5 + 9.0 * real'($urandom_range(99)) / 100.0);
    reg_rst_n = 1'b1;
  endtask

  // Hold the design's own assertions off until both resets have been low for their minimum
  // length. From a random start state they can fire before the pipelined reset reaches the slices.
  initial
    $assertoff;

  task automatic power_on();
    bit core_held;
    bit reg_held;
    note($sformatf("power-on reset, %0d cycles of each clock", RESET_CYCLES));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_held = 0;
    reg_held = 0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        core_held = 1;
        #(clk_period * (0.1 + 0.8 * real'($urandom_range(99)) / 100.0));
        core_reset_release();
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        reg_held = 1;
        #(0.5 + 9.0 * real'($urandom_range(99)) / 100.0);
        reg_rst_n = 1'b1;
      end
      begin
        wait (core_held && reg_held);
        $asserton;
        note("design assertions on");
      end
    join

    // read in the first register cycle after reset
    reg_expect(REG_CONTROL, 32'd0, "CONTROL after power-on");
  endtask

  // ---------------------------------------------------------------------------
  // Episodes

  task automatic stall_report(input string label);
    fail($sformatf("%s: no progress for %0d cycles", label, IDLE_LIMIT));
    $display("  rays accepted %0d of %0d, end items %0d of %0d, items %0d, updates queued %0d",
             accepted_rays, episode_rays, ends_seen, episode_batches, items_seen, update_queue.size());
    $display("  node cache owes %0d responses, ray_in %b/%b, node_req %b/%b, node_rsp %b/%b, leaf %b/%b, tmax %b/%b",
             node_cache.owed(), ray_in_valid, ray_in_ready, node_req_valid, node_req_ready, node_rsp_valid,
             node_rsp_ready, leaf_valid, leaf_ready, tmax_valid, tmax_ready);
    for (int s = 0; s < 8; s++)
      $display("  slice %0d: generation %0d, %0d batches ended, last batch %0d", s, slice_generation[s],
               slice_ordinal[s], slice_last_batch[s]);
    finish_now();
  endtask

  function automatic longint unsigned progress_mark();
    return (node_cache.last_activity > last_progress) ? node_cache.last_activity : last_progress;
  endfunction

  // run rays until every batch has ended, then check the episode
  task automatic finish_episode(input string label, input bit full_case);
    longint unsigned quiet;
    while (1) begin
      @(posedge clk);
      if (source_next >= source_end && ends_seen >= episode_batches && update_queue.size() == 0
          && node_cache.owed() == 0)
        break;
      if (cycle - progress_mark() > IDLE_LIMIT)
        stall_report(label);
    end

    // watch for late items
    quiet = cycle;
    while (cycle - quiet < DRAIN_CYCLES) begin
      @(posedge clk);
      if (leaf_valid === 1'b1)
        quiet = cycle;
    end
    source_run = 0;
    foreach (open_updates[i])
      updates_uncertain++;
    open_updates.delete();
    if (full_case) begin
      tally_model_box += model_box_tests;
      tally_model_spans += model_spans;
    end else begin
      tally_model_valid = 0;
    end
    close_episode(label);
  endtask

  task automatic run_episode(input string label, input int count, input logic [15:0] mask);
    start_episode(count, mask);
    start_source(count);
    finish_episode(label, count == ray_count && kill_modulus == 0);
  endtask

  function automatic int case_prefix(input int batches);
    int count;
    count = batches * batch_size;
    if (ray_limit > 0 && ray_limit < count)
      count = ray_limit;
    return count < ray_count ? count : ray_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  // measure sustained throughput over the window in which every slice holds a batch
  task automatic measure_window();
    logic [31:0] first [8];
    logic [31:0] last [8];
    longint unsigned first_cycle [8];
    longint unsigned last_cycle [8];
    real rate;

    while (accepted_rays < 8 * FULL_BATCH)
      @(posedge clk);
    note("window opens: every slice has been given a batch");
    for (int s = 0; s < 8; s++) begin
      reg_read(slice_register(s, SLICE_BOX_TESTS), first[s]);
      first_cycle[s] = cycle;
    end
    while (accepted_rays < episode_rays)
      @(posedge clk);
    note("window closes: the ray source has run dry");
    for (int s = 0; s < 8; s++) begin
      reg_read(slice_register(s, SLICE_BOX_TESTS), last[s]);
      last_cycle[s] = cycle;
    end
    rate = 0.0;
    for (int s = 0; s < 8; s++)
      rate += real'(last[s] - first[s]) * 1000.0 / real'(last_cycle[s] - first_cycle[s]);
    note($sformatf("window of about %0d cycles, %0d box tests per 1000 cycles", last_cycle[0] - first_cycle[0],
                   $rtoi(rate + 0.5)));
    $display("FIGURE box_tests_per_kcycle %0d", $rtoi(rate + 0.5));
  endtask

  task automatic test_workload();
    load_case(case_name);
    if (batch_size != FULL_BATCH || ray_count <= 8 * FULL_BATCH) begin
      fail($sformatf("the workload needs 256-ray batches and more than %0d rays", 8 * FULL_BATCH));
      finish_now();
    end
    power_on();
    program_case();
    set_enable(1);
    start_episode(ray_count, '0);
    start_source(ray_count);
    fork
      measure_window();
      finish_episode("workload", 1);
    join
    check_registers("workload");
    note($sformatf("workload: mean span %0d rays, %0d leaf items per 1000 tests", model_spans > 0 ?
                   model_box_tests / model_spans : 0, model_box_tests > 0 ?
                   (expected_count - case_overflow_items) * 1000 / model_box_tests : 0));
  endtask

  task automatic test_backpressure();
    int count;
    bit running;
    load_case(case_name);
    count = case_prefix(4);
    power_on();
    program_case();
    set_enable(1);
    leaf_ready_percent = 35;
    node_cache.ready_percent = 50;
    node_cache.extra_percent = 30;
    node_cache.extra_max = 20;
    source_gap_percent = 20;
    noop_modulus = 11;
    start_episode(count, '0);
    start_source(count);
    running = 1;
    fork
      begin
        finish_episode("backpressure", count == ray_count);
        running = 0;
      end
      begin
        logic [31:0] lead;
        while (running) begin
          repeat ($urandom_range(800, 200)) @(posedge clk);
          if (running) begin
            lead = 32'($urandom_range(255));
            reg_write(REG_NODE_LEAD, lead);
            note($sformatf("NODE_LEAD set to %0d", lead));
          end
        end
      end
    join
    if (count != ray_count)
      tally_model_valid = 0;
    leaf_ready_percent = 100;
    check_registers("backpressure");
  endtask

  task automatic test_directed(input string name);
    logic [31:0] status;
    load_case(name);
    power_on();
    program_case();
    set_enable(1);
    if (leaf_override >= 0)
      leaf_ready_percent = leaf_override;
    run_episode(name, ray_count, '0);
    leaf_ready_percent = 100;
    check_registers(name);

    // clear the sticky overflow bit
    if (overflow_since_clear > 0) begin
      reg_write(REG_ERROR_STATUS, 32'h0);
      reg_read(REG_ERROR_STATUS, status);
      if (status[ERROR_OVERFLOW] !== 1'b1)
        fail("writing 0 to ERROR_STATUS cleared the overflow bit");
      reg_write(REG_ERROR_STATUS, 32'h0000_0001);
      reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after clearing the overflow bit");
      overflow_since_clear = 0;
      note("overflow bit set by the run and cleared by writing 1");
    end
  endtask

  // Play r2_pressure after r2_deep with the leaf port mostly stalled. The leaf queue is then still
  // nearly full when its overflow span starts, so the first rays of that span find little room.
  task automatic test_overflow();
    test_directed("r2_deep");
    load_case("r2_pressure");
    program_case();
    leaf_ready_percent = leaf_override >= 0 ? leaf_override : 4;
    run_episode("r2_pressure", ray_count, '0);
    leaf_ready_percent = 100;
    check_registers("r2_pressure");

    // Play it again with the leaf port ready 8% of cycles, from a random stream of its own. The
    // queue then drains just enough for some overflow span's node to arrive four cycles after the
    // span ahead, while that span is still active and the queue is one or two entries from full.
    void'($urandom(pressure_seed));
    leaf_ready_percent = leaf_override >= 0 ? leaf_override : 8;
    run_episode("r2_pressure again", ray_count, '0);
    leaf_ready_percent = 100;
    check_registers("r2_pressure again");
  endtask

  // Hold the node cache's answers until it owes all eight requests, then answer one. Each step
  // adds one request, so the eight outstanding requests stand at successive request counts.
  task automatic answer_one_at_a_time(input int steps);
    longint unsigned start;
    for (int step = 0; step < steps; step++) begin
      node_cache.answers_left = 0;
      start = cycle;
      while (node_cache.owed() < 8) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("answers held: the node cache owes %0d requests after %0d cycles, not 8",
                         node_cache.owed(), cycle - start));
          node_cache.answers_left = -1;
          return;
        end
      end
      repeat (4)
        @(posedge clk);
      node_cache.answers_left = 1;
      while (node_cache.answers_left != 0)
        @(posedge clk);
    end
    node_cache.answers_left = -1;
    note($sformatf("eight requests owed at %0d successive request counts", steps));
  endtask

  // Send one deep batch to every slice. Once all eight traverse, answer the node requests one at
  // a time while eight are outstanding.
  task automatic test_deep_order();
    int slices;
    load_case(case_name);
    power_on();
    program_case();
    set_enable(1);
    if (leaf_override >= 0)
      leaf_ready_percent = leaf_override;
    start_episode(ray_count, '0);
    start_source(ray_count);
    fork
      begin
        while (accepted_rays < ray_count)
          @(posedge clk);
        answer_one_at_a_time(8);
      end
      finish_episode(case_name, kill_modulus == 0);
    join
    leaf_ready_percent = 100;
    check_registers(case_name);

    // check that the batches reached every slice
    slices = 0;
    for (int b = 0; b < episode_batches; b++)
      if (batch_slice[b] >= 0)
        slices |= 1 << batch_slice[b];
    if (episode_batches >= 8 && slices != 8'hFF)
      fail($sformatf("the case's batches reached slices %08b, not all eight", slices[7:0]));
  endtask

  // Hold the leaf port closed until every slice holds a batch whose items it cannot send, then
  // open it half of the cycles and judge the share of each slice until the first end item.
  task automatic test_leaf_share();
    int slices;
    string counts;
    load_case(case_name);
    if (ray_count != 8 * batch_size || case_overflow_items > 0) begin
      fail("the leaf share run needs a case of eight batches without overflow items");
      finish_now();
    end
    power_on();
    program_case();
    set_enable(1);
    leaf_ready_percent = 0;
    start_episode(ray_count, '0);
    start_source(ray_count);
    fork
      begin
        while (accepted_rays < ray_count)
          @(posedge clk);
        repeat (SHARE_HOLD_CYCLES)
          @(posedge clk);
        note("leaf port opens");
        share_start();
        leaf_ready_percent = leaf_override >= 0 ? leaf_override : 50;
      end
      finish_episode(case_name, 1);
    join
    leaf_ready_percent = 100;
    check_registers(case_name);
    counts = "";
    for (int s = 0; s < 8; s++)
      counts = {counts, $sformatf(" %0d", share_count[s])};
    note($sformatf("leaf port share: %0d items before the first end item, by slice%s", share_items, counts));
    note($sformatf("leaf port share: at most %0d items of other slices before a slice's first item (%0d allowed), %0d after it (%0d allowed)",
                   share_worst_first, SHARE_OTHERS + SHARE_BUFFERED, share_worst, SHARE_OTHERS));
    if (share_open || share_items == 0)
      fail("leaf port share: the window never closed on an end item");
    share_open = 0;

    slices = 0;
    for (int b = 0; b < episode_batches; b++)
      if (batch_slice[b] >= 0)
        slices |= 1 << batch_slice[b];
    if (slices != 8'hFF)
      fail($sformatf("the case's batches reached slices %08b, not all eight", slices[7:0]));
  endtask

  task automatic test_tmax();
    int count;
    int kill_slots [$];
    bit boundary_cut;
    bit boundary_kept;
    logic [31:0] dropped_before;
    load_case(case_name);
    if (batch_size != FULL_BATCH || ray_count < FULL_BATCH || case_overflow_items > 0) begin
      fail("the t-max run needs a case of 256-ray batches without overflow items");
      finish_now();
    end
    count = case_prefix(3);

    // pick rays of the first batch to cut early: late slots, no update of the case, t-min not negative
    for (int slot = FULL_BATCH - 1; slot >= FULL_BATCH / 2 && kill_slots.size() < 5; slot -= 7)
      if (case_update_of[slot] < 0 && !rays[slot][223])
        kill_slots.push_back(slot);
    power_on();
    program_case();
    set_enable(1);
    case_updates_on = 1;
    kill_modulus = 7;
    noop_modulus = 5;
    start_episode(count, '0);
    predicted_batch = 0;
    predicted_slice = 0;
    predicted_generation = 0;
    start_source(count);
    fork
      finish_episode("tmax", 0);
      begin

        // cut rays of the first batch once its root node is requested, so that they land in traversal
        while (accepted_rays < FULL_BATCH || node_cache.requests == 0)
          @(posedge clk);
        foreach (kill_slots[i]) begin
          int slot;
          slot = kill_slots[i];
          ray_killed[slot] = 1;
          queue_update(UPDATE_KILL, slot, make_handle(0, 0, slot), rays[slot][271:256], FP32_MINUS_ONE, 0);
        end
        note($sformatf("t-max cut for %0d rays of batch 0 as its traversal starts", kill_slots.size()));

        // send stale updates with a wrong generation, a wrong tag or an idle slice
        queue_update(UPDATE_STALE, 253, make_handle(0, 1, 253), rays[253][271:256], FP32_MINUS_ONE, 0);
        queue_update(UPDATE_STALE, 249, make_handle(0, 15, 249), rays[249][271:256], FP32_MINUS_ONE, 0);
        queue_update(UPDATE_STALE, 252, make_handle(0, 0, 252), rays[251][271:256], FP32_MINUS_ONE, 0);
        queue_update(UPDATE_STALE, 0, make_handle(7, 0, 0), rays[0][271:256], FP32_MINUS_ONE, 0);
        note("four stale updates: two wrong generations, a wrong tag and an idle slice");
      end
    join
    kill_modulus = 0;

    // load a short batch into slice 0, which still holds the tags of the first batch
    start_episode(100, '0);
    predicted_batch = 0;
    predicted_slice = 0;
    predicted_generation = slice_generation[0];
    start_source(100);
    fork
      finish_episode("tmax short batch", 0);
      begin
        while (batch_slice[0] < 0 && episode_open)
          @(posedge clk);
        queue_update(UPDATE_STALE, 150, make_handle(0, slice_generation[0], 150), rays[150][271:256],
                     FP32_MINUS_ONE, 0);
        note("stale update to slot 150 of slice 0, beyond its batch of 100 rays");
      end
    join
    case_updates_on = 0;

    // repeat the cuts and no-change updates with a batch in every slice
    load_case("workload");
    program_case();
    count = case_prefix(8);
    kill_modulus = 7;
    start_episode(count, '0);
    start_source(count);
    fork
      finish_episode("tmax in every slice", 0);
      begin

        // send each batch a stale update whose generation differs in bit 0 only
        for (int batch = 0; batch < count / FULL_BATCH; batch++) begin
          int ray;
          while (batch_slice[batch] < 0 && episode_open)
            @(posedge clk);
          ray = busiest_ray(batch);
          queue_update(UPDATE_STALE, ray, make_handle(batch_slice[batch], batch_generation[batch] ^ 1,
                                                      ray % FULL_BATCH), rays[ray][271:256], FP32_MINUS_ONE, 0);
        end
        note("a stale update to every slice, its generation one off in bit 0");
      end
    join
    kill_modulus = 0;

    // place a cut exactly at the first list position that must use it, and one position before
    load_case("tmax_timing");
    program_case();
    noop_modulus = 0;
    timed_cuts = 1;
    boundary_cut = 0;
    boundary_kept = 0;
    timed_cut(9, 3, boundary_cut, boundary_kept);
    timed_cut(9, 4, boundary_cut, boundary_kept);
    timed_cut(7, 0, boundary_cut, boundary_kept);
    timed_cut(6, -1, boundary_cut, boundary_kept);
    timed_cut(5, -6, boundary_cut, boundary_kept);
    timed_cuts = 0;
    if (!boundary_cut || !boundary_kept)
      fail("the timed cuts missed the boundary of the timing rule, the run did not test what it should");

    // place dropped updates against a clear of the t-max bit, then drop one while disabled
    sweep_tmax_clear();
    drop_tmax_update(5);
    set_enable(0);
    reg_read(REG_DROPPED_TMAX, dropped_before);
    drop_tmax_update(6);
    reg_expect(REG_DROPPED_TMAX, dropped_before, "DROPPED_TMAX after an update while disabled");
    expect_tmax_bit(1, "after an update while disabled");
    set_enable(1);
    check_registers("tmax");
    note($sformatf("%0d t-max updates sent, %0d surely dropped, %0d may have been dropped", updates_sent,
                   updates_sure_dropped, updates_uncertain));
    note($sformatf("longest wait of an offered t-max update: %0d cycles", tmax_wait_longest));
    noop_modulus = 0;
  endtask

  // First list position of a held root span whose lane read returns an update's new t-max, from
  // the update's handshake edge and the root response's (interface document, T-max update
  // timing).
  function automatic int first_new_position(input longint unsigned update_edge, input longint unsigned response_edge);
    if (update_edge < response_edge)
      return READ_AHEAD;
    if (update_edge == response_edge)
      return READ_AHEAD + 1;
    return int'(update_edge - response_edge) + READ_AHEAD;
  endfunction

  // ---------------------------------------------------------------------------
  // ERROR_STATUS t-max bit

  // An update that names no open batch is counted on edge A + 7 from its handshake A. A register write
  // takes effect on the fourth clk edge after reg_clk edge K - 3, where csr_ack rises on edge K
  // (interface document, Register timing).
  localparam int TMAX_DROP_EDGES = 7;
  localparam int WRITE_ACK_REG_EDGES = 3;
  localparam int WRITE_CLK_EDGES = 4;

  longint unsigned reg_edge_cycle [WRITE_ACK_REG_EDGES + 1];
  longint unsigned write_edge = 0;
  logic ack_sampled = 1'b0;

  // note the clk edge of every acknowledged access
  always @(posedge reg_clk) begin
    if (csr_ack === 1'b1 && ack_sampled !== 1'b1)
      write_edge = reg_edge_cycle[WRITE_ACK_REG_EDGES] + WRITE_CLK_EDGES - 1;
    for (int i = WRITE_ACK_REG_EDGES; i > 0; i--)
      reg_edge_cycle[i] = reg_edge_cycle[i - 1];
    reg_edge_cycle[0] = cycle;
    ack_sampled = csr_ack;
  end

  // send an update to an idle slice, which surely drops it, and wait until it is counted
  task automatic drop_tmax_update(input int slice);
    int sent;
    sent = updates_sent;
    queue_update(UPDATE_STALE, -1, make_handle(slice, 15, 255), 16'hFFFF, FP32_MINUS_ONE, 0);
    while (updates_sent == sent)
      @(posedge clk);
    repeat (TMAX_DROP_EDGES + 2) @(posedge clk);
  endtask

  task automatic expect_tmax_bit(input bit expected, input string what);
    logic [31:0] value;
    reg_read(REG_ERROR_STATUS, value);
    if (value[ERROR_TMAX_DROPPED] !== expected)
      fail($sformatf("%s: ERROR_STATUS 0x%08h, t-max bit should be %0d", what, value, expected));
  endtask

  // set the bit from every slice, then write each pattern that must leave it
  task automatic check_tmax_bit_writes();
    logic [31:0] keep [4] = '{32'h0, 32'h1, 32'h2, 32'h3};
    for (int s = 0; s < 8; s++) begin
      reg_write(REG_ERROR_STATUS, 32'h4);
      drop_tmax_update(s);
      expect_tmax_bit(1, $sformatf("after a dropped update to slice %0d", s));
    end
    foreach (keep[i])
      reg_write(REG_ERROR_STATUS, keep[i]);
    expect_tmax_bit(1, "after writing 0, 1, 2 and 3");
    reg_write(REG_ERROR_STATUS, 32'h4);
    expect_tmax_bit(0, "after writing 1 to the t-max bit");
    note("t-max bit set by a dropped update from every slice, cleared by writing 1 to it alone");
  endtask

  // Sweep a dropped update across a clear of the t-max bit. An update counted on the clear's edge
  // leaves the bit set, and one counted an edge earlier is cleared.
  task automatic sweep_tmax_clear();
    bit boundary_set;
    bit boundary_cleared;
    longint offset;
    longint request_cycle;
    longint latency;
    logic [31:0] value;
    boundary_set = 0;
    boundary_cleared = 0;

    // Time a plain clear from csr_req to its edge first. Simulators differ by a reg_clk cycle in
    // when the port register first sees a request raised on a reg_clk edge.
    fork
      reg_write(REG_ERROR_STATUS, 32'h4);
      begin
        @(posedge csr_req);
        request_cycle = longint'(cycle);
      end
    join
    latency = longint'(write_edge) - request_cycle;

    for (int step = -2; step <= 2; step++) begin
      int delay;
      delay = int'(latency) - TMAX_DROP_EDGES + step;
      drop_tmax_update(step + 2);
      fork
        reg_write(REG_ERROR_STATUS, 32'h4);
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge clk);
          queue_update(UPDATE_STALE, -1, make_handle(step + 2, 15, 255), 16'hFFFF, FP32_MINUS_ONE, 0);
        end
      join
      while (update_queue.size() > 0)
        @(posedge clk);
      repeat (TMAX_DROP_EDGES + 2) @(posedge clk);
      offset = longint'(tmax_accepted_cycle + TMAX_DROP_EDGES) - longint'(write_edge);
      reg_read(REG_ERROR_STATUS, value);
      note($sformatf("update counted %0d edges from the clear, t-max bit %b", offset, value[ERROR_TMAX_DROPPED]));
      if (value[ERROR_TMAX_DROPPED] !== (offset >= 0))
        fail($sformatf("update counted %0d edges from the clear: ERROR_STATUS 0x%08h, t-max bit should be %0d",
                       offset, value, offset >= 0));
      if (offset == 0)
        boundary_set = 1;
      if (offset == -1)
        boundary_cleared = 1;
      if (value[ERROR_TMAX_DROPPED] !== 1'b0)
        reg_write(REG_ERROR_STATUS, 32'h4);
    end
    if (!boundary_set || !boundary_cleared)
      fail("the sweep of an update against a clear missed the boundary, the run did not test what it should");
    note("dropped updates swept across a clear of the t-max bit");
  endtask

  // Hold the root response of a batch in slice 0, cut one ray a set number of edges from the
  // response's handshake, and require exactly the result that the timing rule gives.
  task automatic timed_cut(input int position, input int offset, inout bit boundary_cut,
                           inout bit boundary_kept);
    longint unsigned base;
    longint unsigned response_edge;
    longint unsigned update_edge;
    int first_new;
    bit released;
    bit sent;
    int requests_before;
    int responses_before;
    string verdict;

    requests_before = node_cache.requests;
    responses_before = node_cache.responses;
    node_cache.hold = 1;
    start_episode(ray_count, '0);
    predicted_batch = 0;
    predicted_slice = 0;
    predicted_generation = slice_generation[0];
    start_source(ray_count);

    // let the lane read ahead while the root request waits
    while (node_cache.requests == requests_before) begin
      @(posedge clk);
      if (cycle - progress_mark() > IDLE_LIMIT)
        stall_report("waiting for the root request");
    end
    repeat (READ_AHEAD_WAIT) @(posedge clk);
    #(0.1 * clk_period);

    // release the response and offer the cut so that their handshakes fall offset edges apart
    base = cycle + 8;
    released = 0;
    sent = 0;
    while (!released || !sent) begin
      if (!released && cycle == base - 1) begin
        node_cache.hold = 0;
        released = 1;
      end
      if (!sent && cycle == base + longint'(offset) - 1) begin
        queue_update(UPDATE_KILL, position, make_handle(0, slice_generation[0], position),
                     rays[position][271:256], FP32_MINUS_ONE, slice_ordinal[0]);
        sent = 1;
      end
      @(posedge clk);
      #(0.1 * clk_period);
    end
    while (update_queue.size() > 0 || node_cache.responses == responses_before)
      @(posedge clk);
    response_edge = node_cache.last_taken;
    update_edge = tmax_accepted_cycle;

    // judge the ray's root test
    first_new = first_new_position(update_edge, response_edge);
    ray_root_cut[position] = (position >= first_new) ? 1 : 0;
    ray_killed[position] = ray_root_cut[position] == 1;
    if (position == first_new)
      boundary_cut = 1;
    if (position == first_new - 1)
      boundary_kept = 1;
    verdict = position >= first_new ? "must report nothing" : "keeps its items";
    note($sformatf("cut of list position %0d taken %0d edges after the root response: positions from %0d use it, so the ray %s",
                   position, int'(update_edge) - int'(response_edge), first_new, verdict));
    finish_episode($sformatf("timed cut of position %0d", position), 1);
  endtask

  // ray of the second half of a batch with the most expected items, not one that gets cut
  function automatic int busiest_ray(input int batch);
    int items [int];
    int best;
    for (int i = 0; i < expected_count; i++) begin
      int ray;
      ray = ray_of_tag[int'(item_tag(expected[i]))];
      if (ray / FULL_BATCH == batch && ray % FULL_BATCH >= FULL_BATCH / 2
          && !(kill_modulus > 0 && ray % kill_modulus == 3))
        items[ray] = items.exists(ray) ? items[ray] + 1 : 1;
    end
    best = batch * FULL_BATCH + FULL_BATCH - 1;
    foreach (items[ray])
      if (!items.exists(best) || items[ray] > items[best])
        best = ray;
    return best;
  endfunction

  task automatic test_csr();
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] unmapped [10] = '{12'h020, 12'h0FC, 12'h118, 12'h1FC, 12'h200, 12'h7FC, 12'h800, 12'hFFC,
                                   12'h001, 12'h012};
    logic [31:0] value;

    load_case(case_name);
    power_on();

    // write where nothing may change
    for (int r = 4; r < GLOBAL_REGISTERS; r++)
      reg_write(GLOBAL_ADDRESS[r], 32'hFFFF_FFFF);
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < SLICE_COUNTERS; c++)
        if (s == 0 || s == 7 || c == s % SLICE_COUNTERS)
          reg_write(slice_register(s, c), 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);

    // read reset values, untouched read-only registers and unmapped addresses
    for (int r = 0; r < GLOBAL_REGISTERS; r++)
      reg_expect(GLOBAL_ADDRESS[r], GLOBAL_RESET[r], {GLOBAL_NAME[r], " reset value"});
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < SLICE_COUNTERS; c++)
        reg_expect(slice_register(s, c), 32'h0, $sformatf("slice %0d %s reset value", s, SLICE_NAME[c]));
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped address 0x%03h", unmapped[i]));
    note("reset values checked, read-only and unmapped addresses ignore writes");

    // write and read back patterns
    for (int r = 0; r < 4; r++) begin
      foreach (patterns[p]) begin
        reg_write(GLOBAL_ADDRESS[r], patterns[p]);
        reg_expect(GLOBAL_ADDRESS[r], patterns[p] & GLOBAL_RW_MASK[r], $sformatf("%s after writing 0x%08h",
                   GLOBAL_NAME[r], patterns[p]));
      end
      reg_write(GLOBAL_ADDRESS[r], GLOBAL_RESET[r]);
    end
    reg_expect(REG_NODE_LEAD, GLOBAL_RESET[3], "NODE_LEAD written back to its reset value");
    note("read and write of CONTROL, ROOT_NODE, BATCH_TIMEOUT and NODE_LEAD checked");

    // count a dropped response and clear its sticky bit
    set_enable(1);
    node_cache.inject(32'd5);
    while (node_cache.owed() > 0)
      @(posedge clk);
    reg_expect(REG_DROPPED_RESPONSES, 32'd1, "DROPPED_RESPONSES after a response with none outstanding");
    reg_expect(REG_ERROR_STATUS, 32'h2, "ERROR_STATUS after a dropped response");
    reg_write(REG_ERROR_STATUS, 32'h1);
    reg_expect(REG_ERROR_STATUS, 32'h2, "ERROR_STATUS after writing 1 to the clear overflow bit");
    reg_write(REG_ERROR_STATUS, 32'h2);
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after writing 1 to the dropped-response bit");
    reg_expect(REG_DROPPED_RESPONSES, 32'd1, "DROPPED_RESPONSES after clearing the error bit");
    dropped_accumulated = 1;
    dropped_at_clear = 1;
    node_cache.clear_tallies();
    note("dropped response counted, sticky bit cleared by writing 1");
    check_tmax_bit_writes();

    // send responses while disabled, to be taken and not counted
    set_enable(0);
    node_cache.inject(32'd7);
    node_cache.inject(32'd9);
    while (node_cache.owed() > 0)
      @(posedge clk);
    reg_expect(REG_DROPPED_RESPONSES, 32'd1, "DROPPED_RESPONSES after responses while disabled");
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after responses while disabled");
    drop_tmax_update(2);
    reg_expect(REG_DROPPED_TMAX, 32'(updates_sure_dropped), "DROPPED_TMAX after an update while disabled");
    expect_tmax_bit(0, "after an update while disabled");
    note("responses and a t-max update while disabled taken and not counted");

    // compare the counters with a run
    program_case();
    set_enable(1);
    run_episode(case_name, ray_count, '0);
    check_registers("counters");

    // check that a register reset alone keeps the core's registers and counters
    drop_tmax_update(7);
    reg_reset_pulse(RESET_CYCLES);
    expect_tmax_bit(1, "after the register reset");
    reg_expect(REG_ROOT_NODE, 32'(root_node), "ROOT_NODE after the register reset");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after the register reset");
    reg_expect(REG_DROPPED_RESPONSES, 32'd1, "DROPPED_RESPONSES after the register reset");
    for (int s = 0; s < 8; s++)
      reg_expect(slice_register(s, SLICE_RAYS), 32'(tally_rays[s]),
                 $sformatf("slice %0d SLICE_RAYS after the register reset", s));

    // check that a core reset clears them
    core_reset_pulse(RESET_CYCLES);
    for (int r = 0; r < GLOBAL_REGISTERS; r++)
      reg_expect(GLOBAL_ADDRESS[r], GLOBAL_RESET[r], {GLOBAL_NAME[r], " after the core reset"});
    for (int s = 0; s < 8; s++)
      reg_expect(slice_register(s, SLICE_RAYS), 32'h0, $sformatf("slice %0d SLICE_RAYS after the core reset", s));
    for (int c = 0; c < SLICE_COUNTERS; c++)
      reg_expect(slice_register(0, c), 32'h0, $sformatf("slice 0 %s after the core reset", SLICE_NAME[c]));
    note("core reset returns the registers and counters to their reset values");
  endtask

  // ---------------------------------------------------------------------------
  // Reset tests

  // sweep a reset across a register write in flight
  task automatic sweep_resets(input int kind, input string label);
    real start_time;
    real duration;
    real offset;
    int steps;
    int value;
    int previous_value;
    int reset_value;
    logic [31:0] readback;
    logic [31:0] unused;
    int result;
    real release_time;
    real done_time;
    real assert_time;
    real ack_time;
    real ack_edge;
    real step_length;

    reset_value = int'(NODE_LEAD_RESET);
    reg_read(REG_NODE_LEAD, readback);
    previous_value = int'(readback);
    start_time = $realtime;
    reg_write(REG_NODE_LEAD, 32'd77);
    duration = $realtime - start_time;
    previous_value = 77;
    step_length = (kind == 0) ? 4.0 * clk_period : 10.0;
    steps = $rtoi((duration + 20.0) / step_length);
    note($sformatf("%s: sweep over %0d steps of %0.2f ns across a %0.1f ns write", label, steps, step_length,
                   duration));

    for (int step = 0; step < steps; step++) begin
      value = 32 + step % 200;
      if (value == previous_value)
        value++;
      offset = real'(step) * step_length + real'($urandom_range(kind == 0 ? 3 : 0)) * clk_period;
      fork
        begin
          host.access(1'b1, REG_NODE_LEAD, 32'(value), unused, result);
          done_time = $realtime;
          ack_time = host.ack_rise_time;
          ack_edge = host.ack_edge_time;
        end
        begin
          @(posedge csr_req);
          #(offset);
          assert_time = $realtime;
          if (kind == 0) begin
            core_reset_pulse(RESET_CYCLES);
          end else if (kind == 1) begin
            reg_reset_pulse(RESET_CYCLES);
          end else begin
            fork
              core_reset_pulse(RESET_CYCLES);
              reg_reset_pulse(RESET_CYCLES);
            join
          end
          release_time = $realtime;
        end
      join

      // read at once, then judge the value
      reg_read(REG_NODE_LEAD, readback);
      if (kind == 0) begin
        if (done_time < assert_time && int'(readback) != reset_value)
          fail($sformatf("%s step %0d: NODE_LEAD %0d after a core reset that followed the write, expected %0d",
                         label, step, readback, reset_value));
        else if (result == 0 && ack_edge < assert_time && int'(readback) != reset_value)
          fail($sformatf("%s step %0d: NODE_LEAD %0d, so the write acknowledged before the core reset was made again after it",
                         label, step, readback));
        else if (result == 0 && ack_time > release_time + 40.0 && int'(readback) != value)
          fail($sformatf("%s step %0d: NODE_LEAD %0d, expected %0d from a write served after the core reset",
                         label, step, readback, value));
        else if (int'(readback) != value && int'(readback) != reset_value)
          fail($sformatf("%s step %0d: NODE_LEAD %0d, expected %0d or %0d", label, step, readback, value,
                         reset_value));
      end else if (kind == 1) begin
        if (done_time < assert_time && int'(readback) != value)
          fail($sformatf("%s step %0d: NODE_LEAD %0d after a register reset that followed the write of %0d",
                         label, step, readback, value));
        else if (int'(readback) != value && int'(readback) != previous_value)
          fail($sformatf("%s step %0d: NODE_LEAD %0d, expected %0d or %0d", label, step, readback, value,
                         previous_value));
      end else if (int'(readback) != reset_value) begin
        fail($sformatf("%s step %0d: NODE_LEAD %0d after both resets, expected %0d", label, step, readback,
                       reset_value));
      end
      previous_value = int'(readback);
    end
    note($sformatf("%s: sweep done", label));
  endtask

  // cut an episode with a reset once the node cache owes responses
  task automatic cut_episode(input int kind, input string label, input logic [15:0] next_mask);
    logic [31:0] unused;
    int result;
    int count;
    count = episode_rays;
    while (!(accepted_rays >= episode_rays / 2 && node_cache.owed() > 0 && items_seen >= expected_count / 8)) begin
      @(posedge clk);
      if (cycle - progress_mark() > IDLE_LIMIT)
        stall_report(label);
    end
    repeat ($urandom_range(7)) @(posedge clk);
    fork
      host.access(1'b0, slice_register(0, SLICE_BOX_TESTS), '0, unused, result);
      begin
        repeat (2) @(posedge reg_clk);

        // wait until responses are owed, for a core reset
        while (kind != 1 && node_cache.owed() == 0)
          @(posedge clk);
        note($sformatf("%s in mid-traffic: %0d rays accepted, %0d responses owed, %0d items seen", label,
                       accepted_rays, node_cache.owed(), items_seen));
        fork
          if (kind != 1) begin
            core_reset_pulse(RESET_CYCLES);

            // offer rays in the first cycle after the core reset
            start_episode(count, next_mask);
            start_source(count);
          end
          if (kind != 0)
            reg_reset_pulse(RESET_CYCLES);
        join
      end
    join
  endtask

  // reset with no transfer in flight, then access in the first register cycle
  task automatic first_cycle_access(input int kind, input string label);
    logic [31:0] value;
    logic [31:0] control;
    reg_read(REG_CONTROL, control);
    for (int i = 0; i < 4; i++) begin
      repeat ($urandom_range(5)) @(posedge reg_clk);
      #($urandom_range(9));
      fork
        if (kind != 1)
          core_reset_pulse(RESET_CYCLES);
        if (kind != 0)
          reg_reset_pulse(RESET_CYCLES);
      join
      reg_read(REG_CONTROL, value);
      if (value !== (kind == 1 ? control : 32'h0))
        fail($sformatf("%s: CONTROL reads 0x%08h in the first cycle after the reset", label, value));
    end
    note($sformatf("%s: four accesses in the first cycle after a reset", label));

    // hold an access back through a longer core reset
    if (kind == 0) begin
      reg_write(REG_NODE_LEAD, 32'd99);
      fork
        core_reset_pulse(8 * RESET_CYCLES);
        begin
          #1;
          reg_read(REG_NODE_LEAD, value);
          if (rst_n !== 1'b1 || value !== 32'(NODE_LEAD_RESET))
            fail($sformatf("%s: read during a long core reset gave 0x%08h %s", label, value,
                           rst_n ? "after it" : "before its end"));
        end
      join
      note($sformatf("%s: access held back through a core reset of %0d cycles", label, 8 * RESET_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register reads cut by a core reset

  localparam logic [31:0] CUT_LEAD = 32'h0000_005A;
  localparam logic [31:0] CUT_TIMEOUT = 32'h0000_1234;
  localparam logic [31:0] CUT_ROOT = 32'h03AB_CDEF;
  localparam real CUT_PERIODS [3] = '{10.0, 40.0, 13.1};

  typedef struct {
    logic [11:0] address;
    logic [31:0] prior;
    logic [31:0] value;
    real request_time;
    real ack_time;
    int result;
  } cut_read_t;

  // tallies of one sweep
  int cut_steps = 0;
  int cut_made_again = 0;
  int cut_late = 0;
  real cut_closest = 0.0;

  function automatic int global_index(input logic [11:0] address);
    for (int r = 0; r < GLOBAL_REGISTERS; r++)
      if (GLOBAL_ADDRESS[r] == address)
        return r;
    return 0;
  endfunction

  task automatic set_reg_period(input real period);
    @(posedge reg_clk);
    reg_half_period = period / 2.0;
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic cut_read(input logic [11:0] address, input logic [31:0] prior, output cut_read_t read);
    logic [31:0] value;
    read.address = address;
    read.prior = prior;
    host.access(1'b0, address, '0, value, read.result);
    read.value = value;
    read.request_time = host.request_time;
    read.ack_time = host.ack_edge_time;
  endtask

  // A read acknowledged before rst_n rises was made before the reset, and one requested after
  // rst_n fell is made after it. A read in between was cut: it is either made again after the
  // reset or acknowledged late with its value from before.
  function automatic string judge_cut_read(input string label, input cut_read_t read, input real assert_time,
                                           input real release_time, input real earliest_time, input real period);
    int r;
    logic [31:0] after;
    real sampled;
    r = global_index(read.address);
    after = GLOBAL_RESET[r];
    if (read.result != 0) begin
      fail($sformatf("%s: read of %s did not complete", label, GLOBAL_NAME[r]));
      return $sformatf("%s lost", GLOBAL_NAME[r]);
    end
    if (read.ack_time < release_time) begin
      if (read.value !== read.prior)
        fail($sformatf("%s: %s reads 0x%08h, acknowledged before the core left reset it must read 0x%08h", label,
                       GLOBAL_NAME[r], read.value, read.prior));
      return $sformatf("%s 0x%0h before", GLOBAL_NAME[r], read.value);
    end
    if (read.value === after) begin

      // The access edge comes before the reg_clk edge two ahead of the acknowledge, which must
      // not precede the earliest edge on which the register file serves again.
      sampled = read.ack_time - 2.0 * period;
      if (sampled < earliest_time)
        fail($sformatf("%s: %s was acknowledged on the reg_clk edge at %0.3f ns, so it was made by %0.3f ns, before the earliest edge after the reset at %0.3f ns",
                       label, GLOBAL_NAME[r], read.ack_time, sampled, earliest_time));
      if (read.request_time < assert_time) begin
        cut_made_again++;
        if (cut_made_again == 1 || sampled - earliest_time < cut_closest)
          cut_closest = sampled - earliest_time;
        return $sformatf("%s 0x%0h made again", GLOBAL_NAME[r], read.value);
      end
      return $sformatf("%s 0x%0h after", GLOBAL_NAME[r], read.value);
    end
    if (read.request_time > assert_time || read.value !== read.prior) begin
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h after the core reset%s", label, GLOBAL_NAME[r],
                     read.value, after, read.request_time > assert_time ? "" :
                     $sformatf(" or 0x%08h from before it", read.prior)));
      return $sformatf("%s 0x%0h wrong", GLOBAL_NAME[r], read.value);
    end
    cut_late++;
    return $sformatf("%s 0x%0h late", GLOBAL_NAME[r], read.value);
  endfunction

  // values that the registers hold between the steps of a sweep
  logic [31:0] held_timeout;
  logic [31:0] held_root;

  // Read NODE_LEAD and cut the read with a core reset of the minimum length, offset clk cycles
  // after csr_req rose. BATCH_TIMEOUT is read in the cycle after the acknowledge falls, and in
  // the second form ROOT_NODE after that. The three registers are written first, or NODE_LEAD
  // alone when restore_all is 0.
  task automatic cut_step(input real period, input int offset, input bit third, input bit restore_all);
    cut_read_t reads [3];
    real assert_time;
    real release_time;
    real earliest_time;
    string label;
    string line;

    reg_write(REG_NODE_LEAD, CUT_LEAD);
    if (restore_all) begin
      reg_write(REG_BATCH_TIMEOUT, CUT_TIMEOUT);
      reg_write(REG_ROOT_NODE, CUT_ROOT);
      held_timeout = CUT_TIMEOUT;
      held_root = CUT_ROOT;
    end
    fork
      begin
        cut_read(REG_NODE_LEAD, CUT_LEAD, reads[0]);
        cut_read(REG_BATCH_TIMEOUT, held_timeout, reads[1]);
        if (third)
          cut_read(REG_ROOT_NODE, held_root, reads[2]);
      end
      begin
        @(posedge csr_req);
        repeat (offset) @(posedge clk);
        core_reset_assert();
        assert_time = $realtime;
        repeat (RESET_CYCLES) @(posedge clk);
        #(0.3 * clk_period);
        core_reset_release();
        release_time = $realtime;

        // find the fourth clk edge after the fourth reg_clk edge that follows clk edge 5
        repeat (5) @(posedge clk);
        repeat (4) @(posedge reg_clk);
        repeat (4) @(posedge clk);
        earliest_time = $realtime;
      end
    join
    held_timeout = GLOBAL_RESET[global_index(REG_BATCH_TIMEOUT)];
    held_root = GLOBAL_RESET[global_index(REG_ROOT_NODE)];

    // judge each read
    cut_steps++;
    label = $sformatf("read cut at %0.1f ns, offset %0d", period, offset);
    line = label;
    for (int i = 0; i < (third ? 3 : 2); i++)
      line = {line, i == 0 ? ": " : ", ", judge_cut_read(label, reads[i], assert_time, release_time, earliest_time,
                                                        period)};
    note(line);
  endtask

  // clk edges after time from up to time to, with clk rising at odd multiples of half a period
  function automatic int clk_edges_between(input real from, input real to);
    return int'($floor(to / clk_period - 0.5)) - int'($floor(from / clk_period - 0.5));
  endfunction

  // Sweep a core reset over a NODE_LEAD read at one reg_clk period. The full sweep takes every
  // clk cycle of the read in both forms. The short one takes three offsets from the uncut read's
  // timing: four cycles before the clk edge on which the read is made, the cycle in which the
  // front end first samples the acknowledge, so that the reset clears it only after that sample,
  // and two cycles after csr_ack rises.
  task automatic cut_sweep(input real period, input bit full);
    logic [31:0] value;
    real request_time;
    real ack_time;
    longint unsigned start;
    int length;
    int made;
    int sampled;
    int acknowledged;
    int offsets [$];

    set_reg_period(period);
    cut_steps = 0;
    cut_made_again = 0;
    cut_late = 0;
    cut_closest = 0.0;

    // time a read that nothing cuts (interface document, Register timing)
    reg_write(REG_NODE_LEAD, CUT_LEAD);
    reg_write(REG_BATCH_TIMEOUT, CUT_TIMEOUT);
    reg_write(REG_ROOT_NODE, CUT_ROOT);
    held_timeout = CUT_TIMEOUT;
    held_root = CUT_ROOT;
    fork
      reg_read(REG_NODE_LEAD, value);
      begin
        @(posedge csr_req);
        request_time = $realtime;
        start = cycle;
        @(posedge csr_ack);
        ack_time = $realtime;
        @(negedge csr_ack);
        length = int'(cycle - start);
      end
    join
    made = clk_edges_between(request_time, ack_time - 3.0 * period) + 4;
    sampled = clk_edges_between(request_time, ack_time - 2.0 * period);
    acknowledged = clk_edges_between(request_time, ack_time);
    note($sformatf("read cut sweep at %0.1f ns: the read is made on clk edge %0d after csr_req rises, its acknowledge first sampled after edge %0d, csr_ack rises after edge %0d and falls after edge %0d",
                   period, made, sampled, acknowledged, length));

    if (full)
      for (int offset = 0; offset <= length; offset++)
        offsets.push_back(offset);
    else
      offsets = '{made > 4 ? made - 4 : 0, sampled - 1, acknowledged + 2};
    foreach (offsets[i]) begin
      if (full)
        cut_step(period, offsets[i], 0, 1);
      cut_step(period, offsets[i], full || i == 1, full);
    end
    note($sformatf("read cut sweep at %0.1f ns: %0d steps, %0d reads made again, %0d acknowledged late from before the reset, closest sample of a read made again %0.3f ns after the earliest edge",
                   period, cut_steps, cut_made_again, cut_late, cut_closest));
  endtask

  // every clk cycle of the read at each period, in both forms
  task automatic test_register_cut();
    real only;
    only = 0.0;
    void'($value$plusargs("cut_period_ns=%f", only));
    power_on();
    if (only > 0.0)
      cut_sweep(only, 1);
    else
      foreach (CUT_PERIODS[i])
        cut_sweep(CUT_PERIODS[i], 1);
    set_reg_period(10.0);
  endtask

  task automatic test_reset_core();
    int count;
    load_case(case_name);
    count = case_prefix(4);
    choose_masks(count);
    power_on();
    program_case();
    set_enable(1);

    // cut the first episode with a core reset
    leaf_ready_percent = 70;
    node_cache.extra_percent = 20;
    node_cache.extra_max = 10;
    node_cache.stale_extra = 40;
    defer_modulus = 2;
    hold_after_reset = 1;
    start_episode(count, episode_masks[0]);
    start_source(count);
    cut_episode(0, "core reset", episode_masks[1]);
    defer_modulus = 0;
    hold_after_reset = 0;
    reg_expect(REG_CONTROL, 32'h0, "CONTROL in the first cycle after the core reset");
    program_case();
    set_enable(1);
    note($sformatf("enabled with %0d stale responses and %0d old t-max updates still owed", node_cache.owed_stale(),
                   update_queue.size()));
    if (node_cache.owed_stale() == 0 || update_queue.size() == 0)
      fail("nothing stale was owed across the core reset, the run did not test what it should");

    // release them once a new request waits, so that the echo check has something to compare
    while (node_cache.requests == 0) begin
      @(posedge clk);
      if (cycle - progress_mark() > IDLE_LIMIT)
        stall_report("waiting for the first request after the core reset");
    end
    node_cache.stale_hold = 0;
    hold_old_updates = 0;
    finish_episode("after the core reset", 1);
    note($sformatf("%0d stale responses and %0d old t-max updates taken after the reset",
                   node_cache.stale_responses, old_updates_sent));
    check_registers("after the core reset", 0);

    // sweep the core reset across a register write
    leaf_ready_percent = 100;
    node_cache.extra_percent = 0;
    drop_tmax_update(4);
    expect_tmax_bit(1, "before the core resets");
    first_cycle_access(0, "core reset");
    expect_tmax_bit(0, "after the core resets");
    sweep_resets(0, "core reset sweep");

    // cut register reads with a core reset at three reg_clk periods
    foreach (CUT_PERIODS[i])
      cut_sweep(CUT_PERIODS[i], 0);
    set_reg_period(10.0);

    // check results afterwards
    program_case();
    set_enable(1);
    run_episode("after the sweep", count < 64 ? count : 64, episode_masks[0]);
    check_registers("after the sweep");
  endtask

  task automatic test_reset_reg();
    int count;
    bit polling;
    bit poll_pause;
    load_case(case_name);
    count = case_prefix(4);
    power_on();
    program_case();
    set_enable(1);

    // reset the register domain while the core runs on
    leaf_ready_percent = 70;
    start_episode(count, '0);
    start_source(count);
    polling = 1;
    poll_pause = 0;
    fork
      begin
        while (accepted_rays < episode_rays / 4)
          @(posedge clk);
        poll_pause = 1;
        cut_episode(1, "register reset", '0);
        reg_expect(REG_ROOT_NODE, 32'(root_node), "ROOT_NODE in the first cycle after the register reset");
        poll_pause = 0;
        finish_episode("through the register reset", count == ray_count);
        polling = 0;
      end
      begin
        logic [31:0] unused;
        int result;
        while (polling) begin
          if (!poll_pause)
            host.access(1'b0, slice_register($urandom_range(7), SLICE_LEAF_ITEMS), '0, unused, result);
          repeat ($urandom_range(3, 1)) @(posedge reg_clk);
        end
      end
    join
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after the register reset");
    check_registers("through the register reset", 0);

    // sweep the register reset across a register write
    leaf_ready_percent = 100;
    drop_tmax_update(1);
    first_cycle_access(1, "register reset");
    sweep_resets(1, "register reset sweep");
    expect_tmax_bit(1, "after the register resets");
    reg_write(REG_NODE_LEAD, 32'(node_lead));

    // check results afterwards
    run_episode("after the sweep", count < 64 ? count : 64, '0);
    check_registers("after the sweep");
  endtask

  task automatic test_reset_both();
    int count;
    load_case(case_name);
    count = case_prefix(4);
    choose_masks(count);
    power_on();
    program_case();
    set_enable(1);

    // reset both domains together and drain stale traffic while disabled
    leaf_ready_percent = 70;
    node_cache.extra_percent = 20;
    node_cache.extra_max = 10;
    node_cache.stale_extra = 40;
    defer_modulus = 3;
    start_episode(count, episode_masks[0]);
    start_source(count);
    cut_episode(2, "both resets", episode_masks[1]);
    defer_modulus = 0;
    reg_expect(REG_CONTROL, 32'h0, "CONTROL in the first cycle after both resets");
    while (node_cache.owed() > 0 || update_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - progress_mark() > IDLE_LIMIT)
        stall_report("draining while disabled");
    end
    note($sformatf("%0d stale responses and %0d old t-max updates taken while disabled", node_cache.stale_responses,
                   old_updates_sent));
    if (node_cache.stale_responses == 0 || old_updates_sent == 0)
      fail("nothing stale was taken across both resets, the run did not test what it should");
    program_case();
    set_enable(1);
    finish_episode("after both resets", 1);
    check_registers("after both resets", 0);

    // sweep both resets across a register write
    leaf_ready_percent = 100;
    node_cache.extra_percent = 0;
    first_cycle_access(2, "both resets");
    sweep_resets(2, "sweep of both resets");

    // check results afterwards
    program_case();
    set_enable(1);
    run_episode("after the sweep", count < 64 ? count : 64, episode_masks[0]);
    check_registers("after the sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Span spacing

  // A shallow span of c rays holds the lane for c + 1 cycles, whatever its node's children are.
  localparam int HANDOVER_CYCLES = 1;
  localparam int MAX_SPANS = 4096;
  localparam int SPAN_SHALLOW = 1;

  bit record_responses = 0;
  longint unsigned response_edges [$];
  logic [31:0] response_nodes [$];
  logic [63:0] case_spans [0:MAX_SPANS-1];

  always @(posedge clk)
    if (record_responses && core_armed && rst_n && node_rsp_valid === 1'b1 && node_rsp_ready === 1'b1) begin
      response_edges.push_back(cycle);
      response_nodes.push_back(node_rsp_data[511:480]);
    end

  // read the model's span sequence
  task automatic load_spans(input string name);
    string path;
    path = {"tests/cases/", name, "/spans.hex"};
    if (!file_exists(path) || model_spans < 1 || model_spans > MAX_SPANS) begin
      fail($sformatf("case %s: no spans.hex, or %0d spans where the bench takes 1 to %0d", name, model_spans,
                     MAX_SPANS));
      finish_now();
    end
    foreach (case_spans[i])
      case_spans[i] = '1;
    $readmemh(path, case_spans, 0, model_spans - 1);
  endtask

  // Each response is taken a fixed number of edges before its span's first filter result, so the
  // spacing of two responses is the lane time of the first span. Only spans whose successor the
  // model takes in the shallow case are judged, because the others wait for their own pushes.
  task automatic test_span_spacing();
    int spans;
    int judged;
    int failures;
    longint box_tests;
    load_case(case_name);
    load_spans(case_name);

    // check the span sequence against the case
    box_tests = 0;
    judged = 0;
    for (int span = 0; span < model_spans; span++) begin
      if (case_spans[span][63:48] != '0)
        box_tests = -1;
      else if (box_tests >= 0)
        box_tests += longint'(case_spans[span][43:32]);
      if (span + 1 < model_spans && case_spans[span][47:44] == 4'(SPAN_SHALLOW))
        judged++;
    end
    if (ray_count > batch_size || box_tests != longint'(model_box_tests) || judged == 0) begin
      fail($sformatf("case %s: the span spacing run needs one batch with a span followed in the shallow case, and span counts that add up to the box tests",
                     case_name));
      finish_now();
    end

    power_on();
    program_case();
    set_enable(1);
    response_edges.delete();
    response_nodes.delete();
    record_responses = 1;
    run_episode(case_name, ray_count, '0);
    record_responses = 0;
    check_registers(case_name);

    spans = response_edges.size();
    if (spans != model_spans) begin
      fail($sformatf("%0d node responses taken, the model counts %0d spans", spans, model_spans));
      if (spans > model_spans)
        spans = model_spans;
    end
    failures = 0;
    for (int span = 0; span < spans; span++) begin
      int node;
      int count;
      int lane;
      bit leaves;
      string kind;
      node = int'(response_nodes[span]);
      count = int'(case_spans[span][43:32]);
      if (node != int'(case_spans[span][31:0])) begin
        fail($sformatf("node response %0d is for node %0d, the model's span %0d is node %0d", span + 1, node, span + 1,
                       case_spans[span][31:0]));
        break;
      end
      if (span + 1 == spans)
        break;
      lane = int'(response_edges[span + 1] - response_edges[span]);
      leaves = node_cache.nodes[node][415] || node_cache.nodes[node][447];
      kind = leaves ? "leaf" : "internal";
      if (case_spans[span][47:44] != 4'(SPAN_SHALLOW)) begin
        note($sformatf("span %0d (node %0d, %0d rays, %s children): %0d cycles, its successor waits for its pushes",
                       span + 1, node, count, kind, lane));
        continue;
      end

      // judge a followed span
      note($sformatf("span %0d (node %0d, %0d rays, %s children): %0d cycles, limit %0d", span + 1, node, count, kind,
                     lane, count + HANDOVER_CYCLES));
      if (leaves && lane - count > span_leaf_extra)
        span_leaf_extra = lane - count;
      if (!leaves && lane - count > span_internal_extra)
        span_internal_extra = lane - count;
      if (lane != count + HANDOVER_CYCLES) begin
        fail($sformatf("span %0d (node %0d, %0d rays, %s children) held the lane for %0d cycles, c + %0d, not c + %0d",
                       span + 1, node, count, kind, lane, lane - count, HANDOVER_CYCLES));
        failures++;
      end
    end
    note($sformatf("%0d spans, %0d followed in the shallow case, %0d of them off c + %0d", spans, judged, failures,
                   HANDOVER_CYCLES));
  endtask

  // ---------------------------------------------------------------------------
  // Run

  function automatic string default_case(input string name);
    case (name)
      "workload", "backpressure": return "workload";
      "tmax", "csr", "reset_core", "reset_reg", "reset_both": return "small";
      default: return name;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "tmax": test_tmax();
      "csr": test_csr();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "r2_deep": test_overflow();
      "deep_order": test_deep_order();
      "span_spacing", "span_counts": test_span_spacing();
      "leaf_share": test_leaf_share();
      "register_cut": test_register_cut();
      default: test_directed(name);
    endcase
  endtask

  initial begin
    string tests [$];
    string given_case;
    int from;
    void'($value$plusargs("test=%s", test_name));
    given_case = "";
    void'($value$plusargs("case=%s", given_case));
    void'($value$plusargs("rays=%d", ray_limit));
    void'($value$plusargs("latency=%d", latency_override));
    void'($value$plusargs("lead=%d", lead_override));
    void'($value$plusargs("leaf_ready=%d", leaf_override));
    void'($value$plusargs("pressure_seed=%d", pressure_seed));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    if (timeout_us == 0.0)
      timeout_us = 2000.0;

    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", timeout_us));
        finish_now();
      end
    join_none

    // run each test of a comma-separated list in turn, each from its own power-on reset
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (tests[i]) begin
      case_name = given_case != "" ? given_case : default_case(tests[i]);
      $display("run %s on case %s, seed %0d, clk period %0.3f ns", tests[i], case_name, seed, clk_period);
      run_test(tests[i]);
      read_latency($sformatf("end of %s", tests[i]));
    end
    finish_now();
  end

endmodule
