`timescale 1ns / 1ps

module gpf_lane_tb;

  localparam int PERIOD = 10;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam longint CYCLE_LIMIT = 400000;

  typedef struct {
    logic [31:0] vertex;
    logic [5:0]  tag;
    logic        error;
  } gather_t;

  typedef struct {
    logic [27:0] line;
    logic [5:0]  set;
    logic        way;
    longint      ready_cycle;
  } request_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic         gather_valid = 1'b0;
  logic         gather_ready;
  logic [31:0]  gather_vertex = '0;
  logic [5:0]   gather_tag = '0;
  logic         gather_error = 1'b0;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [27:0]  miss_line;
  logic [5:0]   miss_set;
  logic         miss_way;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [5:0]   fill_set = '0;
  logic         fill_way = 1'b0;
  logic [511:0] fill_data = '0;
  logic         fill_error = 1'b0;
  logic         pair_valid;
  logic         pair_ready = 1'b0;
  logic [31:0]  pair_vertex;
  logic [31:0]  pair_property;
  logic [5:0]   pair_tag;
  logic         pair_error;
  logic         idle;

  gpf_lane #(
    .NUM_LANES(8)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gather_valid(gather_valid),
    .gather_ready(gather_ready),
    .gather_vertex(gather_vertex),
    .gather_tag(gather_tag),
    .gather_error(gather_error),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .miss_set(miss_set),
    .miss_way(miss_way),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_error(fill_error),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_vertex(pair_vertex),
    .pair_property(pair_property),
    .pair_tag(pair_tag),
    .pair_error(pair_error),
    .idle(idle)
  );

  always #(PERIOD / 2) clk = ~clk;

  // bench state
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  bit finished = 1'b0;

  gather_t gathers [$];
  request_t requests [$];
  int expected [bit [38:0]];
  int outstanding = 0;
  bit line_held [bit [27:0]];
  bit error_lines = 1'b0;

  // knobs
  int gather_rate = 100;
  int pair_ready_rate = 100;
  int miss_ready_rate = 100;
  int fill_rate = 100;
  bit pair_ready_force_low = 1'b0;
  bit miss_ready_force_low = 1'b0;
  int latency_min = 40;
  int latency_max = 100;

  // counters
  longint gathers_accepted = 0;
  longint pairs_received = 0;
  longint misses_received = 0;
  longint fills_accepted = 0;
  longint gated_edges = 0;
  longint stall_pairs = 0;
  bit log_pairs = 1'b0;
  int pair_log [$];

  // offered fill
  bit fill_offered = 1'b0;
  int fill_index = 0;

  // transfers seen before the edge, retired after it
  bit gather_taken = 1'b0;
  bit fill_taken = 1'b0;

  // pair fifo model and lane rule monitor
  localparam int FIFO_DEPTH = gpf_pkg::PAIR_FIFO_DEPTH;
  logic [70:0] fifo_model [$];
  logic [27:0] way_line [bit [6:0]];
  logic [27:0] walk_line;
  logic [27:0] drain_order [$];
  bit reset_before = 1'b1;
  bit filled_since_reset = 1'b0;
  int stuck_cycles = 0;

  // coverage of the lane rules
  longint cover_two_pushes = 0;
  longint cover_staged_start = 0;
  longint cover_start_at_last = 0;
  longint cover_walk_waits_for_hit = 0;
  longint cover_bus_held = 0;
  longint cover_error_hits = 0;
  longint cover_start_hits [2] = '{0, 0};
  longint cover_last_step_past_held = 0;
  longint cover_reset_on_lookup = 0;

  // values for the coming clock edge, read back after it. the walk cannot push in the cycle in which it
  // reads a head that stage 3 appended in the start cycle.
  bit reset_next_edge = 1'b0;
  bit lookup_next_edge = 1'b0;
  bit head_read_next = 1'b0;

  // the gather that sits in stage 1 as its line's walk ends under a staged start
  longint race_count = 0;
  longint race_allocations = 0;
  logic [27:0] race_line;
  bit race_open = 1'b0;

  // pairs of one line followed by a case
  logic [27:0] watch_line = '1;
  int watch_pairs = 0;
  int watch_error_pairs = 0;
  int max_pair_count = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // memory model
  function automatic logic [31:0] property_word(input logic [31:0] vertex);
    logic [31:0] value;
    value = vertex * 32'h9e3779b1;
    value = value ^ (value >> 15) ^ 32'h2545f491;
    value = value * 32'h85ebca6b;
    return value ^ (value >> 13);
  endfunction

  function automatic bit line_has_error(input logic [27:0] line);
    return error_lines && (line % 13) == 5;
  endfunction

  function automatic logic [511:0] line_contents(input logic [27:0] line);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = property_word({line, 4'(word)});
    end
    return data;
  endfunction

  function automatic logic [27:0] make_line(input int set, input int high);
    logic [27:0] line;
    line = {19'(high), 6'(set), 3'(high >> 19)};
    return line;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit [38:0] gather_key(input logic error, input logic [5:0] tag, input logic [31:0] vertex);
    return {error, tag, vertex};
  endfunction

  // drive after the edge, sample before the next one
  always begin
    @(posedge clk);
    #1;
    cycle++;
    drive();
    #(PERIOD - 3);
    sample();
    monitor();
  end

  task automatic drive();
    int eligible [$];
    if (!rst_n) begin
      gather_valid = 1'b0;
      gather_taken = 1'b0;
      fill_valid = 1'b0;
      fill_offered = 1'b0;
      fill_taken = 1'b0;
      miss_ready = 1'b0;
      pair_ready = 1'b0;
      return;
    end

    if (gather_taken) begin
      gather_valid = 1'b0;
      gather_taken = 1'b0;
    end
    if (fill_taken) begin
      fill_valid = 1'b0;
      fill_offered = 1'b0;
      fill_taken = 1'b0;
    end

    if (!gather_valid && gathers.size() > 0 && $urandom_range(99) < gather_rate) begin
      gather_valid = 1'b1;
      gather_vertex = gathers[0].vertex;
      gather_tag = gathers[0].tag;
      gather_error = gathers[0].error;
    end

    if (!fill_offered && $urandom_range(99) < fill_rate) begin
      foreach (requests[index]) begin
        if (requests[index].ready_cycle <= cycle && !line_held.exists(requests[index].line)) begin
          eligible.push_back(index);
        end
      end
      if (eligible.size() > 0) begin
        fill_index = eligible[$urandom_range(eligible.size() - 1)];
        fill_offered = 1'b1;
        fill_valid = 1'b1;
        fill_set = requests[fill_index].set;
        fill_way = requests[fill_index].way;
        fill_data = line_contents(requests[fill_index].line);
        fill_error = line_has_error(requests[fill_index].line);
      end
    end

    // an idle drain bus carries no line, so the lane must not read it
    if (!fill_offered) begin
      fill_set = 6'($urandom);
      fill_way = 1'($urandom);
      fill_error = 1'($urandom);
      for (int word = 0; word < 16; word++) begin
        fill_data[32*word +: 32] = $urandom;
      end
    end

    pair_ready = !pair_ready_force_low && $urandom_range(99) < pair_ready_rate;
    miss_ready = !miss_ready_force_low && $urandom_range(99) < miss_ready_rate;
  endtask

  task automatic sample();
    bit [38:0] key;
    bit expected_error;
    if (!rst_n) begin
      if (gather_ready || miss_valid || fill_ready || pair_valid) begin
        fail("handshake offered during reset");
      end
      return;
    end

    // unknowns after reset, seen only by a four-state simulator
    if ($isunknown({gather_ready, miss_valid, fill_ready, pair_valid, idle})) begin
      fail("unknown value on a lane output after reset");
    end
    if (pair_valid && $isunknown({pair_vertex, pair_tag, pair_error})) begin
      fail("unknown pair");
    end
    if (miss_valid && $isunknown({miss_line, miss_way})) begin
      fail("unknown miss request");
    end

    if (gather_valid && gather_ready) begin
      expected_error = gather_error || line_has_error(gather_vertex[31:4]);
      key = gather_key(expected_error, gather_tag, gather_vertex);
      if (expected.exists(key)) begin
        expected[key]++;
      end else begin
        expected[key] = 1;
      end
      outstanding++;
      gathers_accepted++;
      void'(gathers.pop_front());
      gather_taken = 1'b1;
      last_progress = cycle;
    end

    if (pair_valid && pair_ready) begin
      key = gather_key(pair_error, pair_tag, pair_vertex);
      if (!expected.exists(key) || expected[key] == 0) begin
        fail($sformatf("unexpected pair vertex %h tag %0d error %0d", pair_vertex, pair_tag, pair_error));
      end else begin
        expected[key]--;
        if (expected[key] == 0) begin
          expected.delete(key);
        end
        outstanding--;
      end
      if (!pair_error && pair_property != property_word(pair_vertex)) begin
        fail($sformatf("vertex %h property %h expected %h", pair_vertex, pair_property, property_word(pair_vertex)));
      end
      pairs_received++;
      if (pair_vertex[31:4] == watch_line) begin
        watch_pairs++;
        watch_error_pairs += int'(pair_error);
      end
      if (!pair_error && !filled_since_reset) begin
        fail($sformatf("pair of vertex %h left before any line was filled since reset", pair_vertex));
      end
      if (log_pairs) begin
        pair_log.push_back(int'(pair_tag));
      end
      if (miss_ready_force_low) begin
        stall_pairs++;
      end
      last_progress = cycle;
    end

    if (miss_valid && miss_ready) begin
      request_t request;
      if (miss_set != miss_line[8:3]) begin
        fail($sformatf("miss set %0d does not match line %h", miss_set, miss_line));
      end
      foreach (requests[index]) begin
        if (requests[index].set == miss_set && requests[index].way == miss_way) begin
          fail($sformatf("set %0d way %0d requested while in flight", miss_set, miss_way));
        end
        if (requests[index].line == miss_line) begin
          fail($sformatf("line %h requested twice while pending", miss_line));
        end
      end
      request.line = miss_line;
      request.set = miss_set;
      request.way = miss_way;
      request.ready_cycle = cycle + longint'($urandom_range(latency_max, latency_min));
      requests.push_back(request);
      misses_received++;
      if (race_open && miss_line == race_line) begin
        race_allocations++;
        race_open = 1'b0;
      end
      last_progress = cycle;
    end

    if (fill_valid && fill_ready) begin
      way_line[{fill_set, fill_way}] = requests[fill_index].line;
      filled_since_reset = 1'b1;
      requests.delete(fill_index);
      fill_taken = 1'b1;
      fills_accepted++;
      last_progress = cycle;
    end

    if (cycle - last_progress > longint'(WATCHDOG_CYCLES) && !finished) begin
      fail("watchdog: no progress");
      finish_bench();
    end
    if (cycle > CYCLE_LIMIT && !finished) begin
      fail("cycle limit reached");
      finish_bench();
    end
  endtask

  // the lane's pair FIFO, staging register and walk against the lane rules
  task automatic monitor();
    int free_entries;
    int pushes;
    bit can_push;
    bit pushing_lookup;
    logic [1:0] draining;
    logic [70:0] entry;
    bit reset_edge;
    bit lookup_edge;
    bit head_read;
    bit walk_ready;
    bit line_waits;
    logic [5:0] waiting_set;
    logic waiting_way;
    string flags;

    reset_edge = reset_next_edge;
    lookup_edge = lookup_next_edge;
    head_read = head_read_next;
    reset_next_edge = !rst_n;
    lookup_next_edge = dut.merge_taken || dut.allocate_taken;
    head_read_next = dut.drain_start && dut.s3_valid && dut.s3_set == dut.start_set && dut.s3_way == dut.start_way;

    // flags cleared at every reset edge
    if (reset_edge) begin
      flags = "";
      if (dut.s1_valid) flags = {flags, " stage 1"};
      if (dut.skid_valid) flags = {flags, " skid"};
      if (dut.s2_valid) flags = {flags, " stage 2"};
      if (dut.s3_valid) flags = {flags, " stage 3"};
      if (dut.next_valid) flags = {flags, " staging"};
      if (dut.walk_valid) flags = {flags, " walk"};
      if (dut.pair_count != 0) flags = {flags, " pair FIFO"};
      if (dut.miss_count != 0) flags = {flags, " miss queue"};
      if (dut.way_pending != '0 || dut.way_draining != '0) flags = {flags, " way state"};
      if (flags != "") begin
        fail($sformatf("not cleared after a reset edge:%s", flags));
      end
      if (lookup_edge) cover_reset_on_lookup++;
    end

    if (!rst_n) begin
      reset_before = 1'b0;
      filled_since_reset = 1'b0;
      fifo_model.delete();
      way_line.delete();
      race_open = 1'b0;
      return;
    end

    // first cycle after reset
    if (!reset_before) begin
      reset_before = 1'b1;
      if (dut.next_valid || dut.pair_count != 0 || dut.walk_valid || pair_valid || !fill_ready) begin
        fail($sformatf("first cycle after reset: staging register %0d, pair FIFO %0d entries, walk %0d, fill_ready %0d",
                       dut.next_valid, dut.pair_count, dut.walk_valid, fill_ready));
      end
    end

    free_entries = FIFO_DEPTH - int'(dut.pair_count);
    pushes = int'(dut.walk_push) + int'(dut.pair_from_lookup);
    if (free_entries < 0) begin
      fail($sformatf("pair FIFO holds %0d entries", dut.pair_count));
    end
    if (pushes > free_entries) begin
      fail($sformatf("%0d pushes into the pair FIFO with %0d free entries", pushes, free_entries));
    end
    if (int'(dut.pair_count) > max_pair_count) begin
      max_pair_count = int'(dut.pair_count);
    end

    // entries leave in the order pushed, the walk's ahead of the lookup's
    if (pair_valid && pair_ready) begin
      if (fifo_model.size() == 0) begin
        fail("pair left an empty pair FIFO");
      end else begin
        entry = fifo_model.pop_front();
        if (entry != {pair_error, pair_tag, pair_property, pair_vertex}) begin
          fail($sformatf("pair FIFO order: vertex %h tag %0d left, vertex %h tag %0d pushed first", pair_vertex, pair_tag,
                         entry[31:0], entry[69:64]));
        end
      end
    end
    if (dut.walk_push) fifo_model.push_back(dut.walk_pair);
    if (dut.pair_from_lookup) fifo_model.push_back(dut.lookup_pair);
    if (fifo_model.size() > FIFO_DEPTH) begin
      fail($sformatf("pair FIFO model holds %0d entries", fifo_model.size()));
      fifo_model.delete();
    end

    if (fill_ready != !dut.next_valid) begin
      fail($sformatf("fill_ready %0d with staging register full %0d", fill_ready, dut.next_valid));
    end

    // stage 2 decides on the current way state
    if (dut.s2_valid && (dut.s2_pending != dut.way_pending[dut.s2_set] || dut.s2_draining != dut.way_draining[dut.s2_set])) begin
      fail($sformatf("stage 2 way state pending %b draining %b, set %0d holds pending %b draining %b", dut.s2_pending,
                     dut.s2_draining, dut.s2_set, dut.way_pending[dut.s2_set], dut.way_draining[dut.s2_set]));
    end

    // a lookup that can push, and one that does
    line_waits = dut.next_valid || fill_valid;
    waiting_set = dut.next_valid ? dut.next_set : fill_set;
    waiting_way = dut.next_valid ? dut.next_way : fill_way;
    draining = dut.way_draining[dut.s2_set];
    can_push = dut.s2_valid && (dut.s2_error || (dut.s2_fresh ? |draining : |(dut.s2_held_match & draining))
                                || (line_waits && (!dut.walk_valid || dut.walk_last) && dut.s2_set == waiting_set
                                    && (dut.s2_fresh || dut.s2_held_match[waiting_way])));
    pushing_lookup = dut.s2_valid && (dut.s2_error || (dut.s2_lookup && dut.hit_draining));

    // walk step rule
    walk_ready = dut.walk_valid && !head_read;
    if (walk_ready && !dut.walk_push && free_entries >= 2) begin
      fail($sformatf("walk waits with %0d free pair FIFO entries", free_entries));
    end
    if (dut.walk_push && free_entries == 1 && can_push) begin
      fail("walk took the last free pair FIFO entry while stage 2 holds a lookup that can push");
    end
    if (walk_ready && !dut.walk_push && free_entries == 1 && !can_push) begin
      fail({"walk waits with one free pair FIFO entry while stage 2 holds no lookup that can push",
            $sformatf(" (stage 2 valid %0d fresh %0d vertex %h)", dut.s2_valid, dut.s2_fresh, dut.s2_vertex)});
    end
    if (walk_ready && dut.walk_last && free_entries == 1 && line_waits && dut.s2_valid && !dut.s2_error && !dut.s2_fresh
        && dut.s2_set == waiting_set && dut.s2_held_match[!waiting_way] && !dut.s2_held_match[waiting_way]) begin
      cover_last_step_past_held++;
    end

    // draining hit on the starting line
    if (dut.drain_start && dut.s2_valid && !dut.s2_error && way_line.exists({dut.start_set, dut.start_way})
        && dut.s2_vertex[31:4] == way_line[{dut.start_set, dut.start_way}]) begin
      cover_start_hits[dut.start_way]++;
      if (!dut.pair_from_lookup) begin
        fail($sformatf("lookup of vertex %h not taken as a draining hit in the start cycle of way %0d of set %0d",
                       dut.s2_vertex, dut.start_way, dut.start_set));
      end
    end
    if (pushing_lookup && free_entries > 0 && !dut.pair_from_lookup) begin
      fail($sformatf("draining hit or error gather of vertex %h waits with %0d free pair FIFO entries", dut.s2_vertex,
                     free_entries));
    end

    // coverage
    if (dut.walk_push && dut.pair_from_lookup) cover_two_pushes++;
    if (dut.drain_start && dut.next_valid) cover_staged_start++;
    if (dut.drain_start && dut.walk_end) cover_start_at_last++;
    if (dut.walk_valid && !dut.walk_push && free_entries == 1 && dut.pair_from_lookup) cover_walk_waits_for_hit++;
    if (fill_valid && !fill_ready) cover_bus_held++;
    if (dut.draining_hit_taken && dut.line_error) cover_error_hits++;

    // a gather of the walking line in stage 1 as the walk ends and a staged line starts
    if (dut.walk_end && dut.drain_start && dut.next_valid && dut.s1_valid && !dut.s1_error && dut.s1_line == walk_line) begin
      race_count++;
      race_line = walk_line;
      race_open = 1'b1;
    end

    if (dut.drain_start) begin
      walk_line = way_line.exists({dut.start_set, dut.start_way}) ? way_line[{dut.start_set, dut.start_way}] : '1;
      drain_order.push_back(walk_line);
    end
  endtask

  // a waiter is lost when the lane has nothing left in flight and still owes pairs
  function automatic bit waiters_lost();
    return outstanding > 0 && gathers.size() == 0 && !gather_valid && requests.size() == 0 && !fill_offered
           && !dut.s1_valid && !dut.s2_valid && !dut.s3_valid && !dut.walk_valid && !dut.next_valid && !miss_valid
           && dut.pair_count == 0;
  endfunction

  task automatic report_coverage();
    $display("COVER walk_and_lookup_push %0d", cover_two_pushes);
    $display("COVER drain_from_staging %0d", cover_staged_start);
    $display("COVER drain_at_last_waiter %0d", cover_start_at_last);
    $display("COVER walk_waits_for_hit %0d", cover_walk_waits_for_hit);
    $display("COVER drain_bus_held %0d", cover_bus_held);
    $display("COVER error_line_hits %0d", cover_error_hits);
    $display("COVER start_hit_way0 %0d", cover_start_hits[0]);
    $display("COVER start_hit_way1 %0d", cover_start_hits[1]);
    $display("COVER last_step_past_held_lookup %0d", cover_last_step_past_held);
    $display("COVER reset_on_taken_lookup %0d", cover_reset_on_lookup);
    if (cover_two_pushes == 0 || cover_staged_start == 0 || cover_start_at_last == 0 || cover_walk_waits_for_hit == 0
        || cover_bus_held == 0 || cover_error_hits == 0 || cover_start_hits[0] == 0 || cover_start_hits[1] == 0
        || cover_last_step_past_held == 0 || cover_reset_on_lookup == 0) begin
      fail("a lane rule coverage point was never reached");
    end
  endtask

  task automatic finish_bench();
    finished = 1'b1;
    report_coverage();
    $display("STATS cycles %0d gathers %0d pairs %0d misses %0d fills %0d", cycle, gathers_accepted, pairs_received,
             misses_received, fills_accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // a run cut short ends here without its verdict
  final begin
    if (!finished) begin
      $display("BENCH FAIL");
    end
  end

  // sequence helpers
  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #3;
  endtask

  task automatic send(input logic [27:0] line, input int word, input int tag, input bit error = 1'b0);
    gather_t gather;
    gather.vertex = {line, 4'(word)};
    gather.tag = 6'(tag);
    gather.error = error;
    gathers.push_back(gather);
  endtask

  task automatic hold(input logic [27:0] line);
    line_held[line] = 1'b1;
  endtask

  task automatic release_line(input logic [27:0] line);
    line_held.delete(line);
  endtask

  function automatic bit requested(input logic [27:0] line);
    foreach (requests[index]) begin
      if (requests[index].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit quiet();
    return gathers.size() == 0 && (!gather_valid || gather_taken) && outstanding == 0 && requests.size() == 0
           && !fill_offered && idle;
  endfunction

  task automatic wait_quiet(input string phase, input int limit = 100000);
    int waited;
    waited = 0;
    stuck_cycles = 0;
    while (!quiet() && waited < limit && stuck_cycles < 20) begin
      step(1);
      waited++;
      stuck_cycles = waiters_lost() ? stuck_cycles + 1 : 0;
    end
    if (stuck_cycles >= 20) begin
      fail($sformatf("%s: %0d waiters never delivered, the lane holds nothing", phase, outstanding));
    end
    if (!quiet()) begin
      fail($sformatf("%s: not drained (outstanding %0d, requests %0d, queued %0d, idle %0d)", phase, outstanding,
                     requests.size(), gathers.size(), idle));
      finish_bench();
    end
    $display("PHASE %s done at cycle %0d", phase, cycle);
  endtask

  task automatic wait_outstanding(input int count, input int limit);
    int waited;
    waited = 0;
    while ((outstanding > count || gathers.size() > 0) && waited < limit) begin
      step(1);
      waited++;
    end
  endtask

  task automatic reset_lane(input int cycles);
    rst_n = 1'b0;
    step(cycles);
    gathers.delete();
    requests.delete();
    expected.delete();
    line_held.delete();
    outstanding = 0;
    rst_n = 1'b1;
    last_progress = cycle;
  endtask

  // random traffic over a working set of lines
  task automatic random_traffic(input int count, input int line_count, input int set_count, input int error_percent);
    logic [27:0] lines [];
    lines = new[line_count];
    for (int index = 0; index < line_count; index++) begin
      lines[index] = make_line($urandom_range(set_count - 1), $urandom_range(32'h7ffff) + 1);
    end
    for (int index = 0; index < count; index++) begin
      send(lines[$urandom_range(line_count - 1)], $urandom_range(15), $urandom_range(63),
           $urandom_range(99) < error_percent);
    end
  endtask

  // directed and random cases
  initial begin
    int seed;
    longint start_cycle;
    longint start_count;
    longint start_pairs;
    longint start_misses;
    longint edges_before;
    real rate;
    logic [27:0] line_a;
    logic [27:0] line_b;
    logic [27:0] line_c;
    logic [27:0] line_x;
    logic [27:0] line_z;
    longint start_fills;
    longint start_pairs_case;
    longint start_cover;
    int waited;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);

    rst_n = 1'b0;
    step(16);
    rst_n = 1'b1;
    step(2);
    if (!idle) begin
      fail("not idle after reset");
    end

    // merges, two lines in one set
    line_a = make_line(5, 100);
    line_b = make_line(5, 200);
    for (int index = 0; index < 20; index++) begin
      send(index % 2 == 0 ? line_a : line_b, index % 16, index);
    end
    wait_quiet("merges");
    if (misses_received != 2) begin
      fail($sformatf("merges: %0d requests for two lines", misses_received));
    end

    // both ways of a set busy
    line_a = make_line(9, 300);
    line_b = make_line(9, 301);
    line_c = make_line(9, 302);
    hold(line_a);
    hold(line_b);
    send(line_a, 1, 1);
    send(line_b, 2, 1);
    send(line_c, 3, 1);
    send(make_line(10, 303), 4, 1);
    step(300);
    if (requested(line_c)) begin
      fail("both ways busy: third line requested while both ways pending");
    end
    if (gathers.size() != 0) begin
      fail("both ways busy: gathers not taken into the lane");
    end
    release_line(line_b);
    wait_outstanding(1, 2000);
    if (outstanding != 1 || gathers.size() != 0) begin
      fail("both ways busy: the third line did not take the freed way");
    end
    release_line(line_a);
    wait_quiet("both_ways_busy");

    // every slot held by one line (S1)
    line_a = make_line(12, 400);
    hold(line_a);
    start_count = gathers_accepted;
    for (int index = 0; index < 200; index++) begin
      send(line_a, index % 16, index % 64);
    end
    step(600);
    $display("S1: %0d gathers taken with one line holding every slot", gathers_accepted - start_count);
    if (gathers_accepted - start_count < 129) begin
      fail("S1: fewer than 128 waiters held");
    end
    release_line(line_a);
    wait_quiet("all_slots_one_line");

    // stale tags in stage 2, merge form (S2)
    // the allocation of x takes the last slot, so the next lookup of x waits in
    // stage 2 and must merge once slots return, not allocate a second way.
    line_a = make_line(20, 500);
    line_x = make_line(21, 501);
    hold(line_a);
    hold(line_x);
    for (int index = 0; index < 127; index++) begin
      send(line_a, index % 16, 2);
    end
    send(line_x, 1, 3);
    send(line_x, 2, 3);
    send(line_x, 3, 3);
    step(400);
    release_line(line_a);
    step(300);
    release_line(line_x);
    wait_quiet("stale_bypass_merge");

    // stale tags in stage 2, allocate form (S2)
    // way 0 of the set last held line z. x allocates way 0 as the fourth queued
    // request, and z then waits in stage 2 for queue room beside x's write.
    line_x = make_line(30, 600);
    line_z = make_line(30, 601);
    send(line_z, 5, 4);
    wait_quiet("stale_bypass_setup");
    miss_ready_force_low = 1'b1;
    send(make_line(31, 602), 0, 4);
    send(make_line(32, 603), 0, 4);
    send(make_line(33, 604), 0, 4);
    send(line_x, 6, 4);
    send(line_z, 7, 4);
    send(line_z, 8, 4);
    step(100);
    miss_ready_force_low = 1'b0;
    wait_quiet("stale_bypass_allocate");

    // sixteen allocations with the request port closed (S5)
    // a pending line must still drain while they wait.
    line_b = make_line(40, 700);
    hold(line_b);
    for (int index = 0; index < 10; index++) begin
      send(line_b, index, 5);
    end
    step(150);
    miss_ready_force_low = 1'b1;
    stall_pairs = 0;
    for (int index = 0; index < 16; index++) begin
      send(make_line(41 + (index % 8), 710 + index), index, 5);
    end
    step(20);
    release_line(line_b);
    step(200);
    if (stall_pairs < 10) begin
      fail($sformatf("S5: %0d pairs left while requests were held, 10 expected", stall_pairs));
    end
    miss_ready_force_low = 1'b0;
    wait_quiet("miss_queue_full");

    // draining hits against a walk with the pair port closed (S6, R5)
    line_a = make_line(50, 800);
    hold(line_a);
    for (int index = 0; index < 40; index++) begin
      send(line_a, index % 16, 6);
    end
    step(150);
    pair_ready_force_low = 1'b1;
    release_line(line_a);
    step(150);
    for (int index = 0; index < 20; index++) begin
      send(line_a, index % 16, 7);
    end
    step(50);
    pair_log.delete();
    log_pairs = 1'b1;
    pair_ready_force_low = 1'b0;
    pair_ready_rate = 30;
    step(200);
    log_pairs = 1'b0;
    // the held draining hit follows the walk pairs that filled the fifo
    if (pair_log.size() < gpf_pkg::PAIR_FIFO_DEPTH + 1 || pair_log[gpf_pkg::PAIR_FIFO_DEPTH] != 7) begin
      fail($sformatf("S6: pair after the %0d in the fifo has tag %0d, a draining hit (tag 7) expected", gpf_pkg::PAIR_FIFO_DEPTH,
                     pair_log.size() < gpf_pkg::PAIR_FIFO_DEPTH + 1 ? -1 : pair_log[gpf_pkg::PAIR_FIFO_DEPTH]));
    end
    for (int index = 0; index < 20; index++) begin
      send(line_a, index % 16, 8);
    end
    wait_quiet("draining_hits_pair_stall");
    pair_ready_rate = 100;

    // merge as its line starts draining, offsets swept (R1)
    latency_min = 0;
    latency_max = 0;
    for (int offset = 0; offset < 8; offset++) begin
      line_a = make_line(55, 900 + offset);
      hold(line_a);
      send(line_a, 0, 9);
      send(line_a, 1, 9);
      step(20);
      for (int index = 0; index < 6; index++) begin
        send(line_a, 2 + index, 10);
      end
      step(offset);
      release_line(line_a);
      wait_quiet($sformatf("merge_at_drain_start_%0d", offset));
    end

    // draining hit at the last waiter of a walk (R1)
    for (int offset = 0; offset < 12; offset++) begin
      line_a = make_line(56, 1000 + offset);
      hold(line_a);
      for (int index = 0; index < 5; index++) begin
        send(line_a, index, 11);
      end
      step(30);
      release_line(line_a);
      step(offset);
      send(line_a, 9, 12);
      send(line_a, 10, 12);
      wait_quiet($sformatf("hit_at_last_waiter_%0d", offset));
    end

    // a gather of the walking line in stage 1 as its last waiter leaves and a staged line starts:
    // its way is free by then, so it must allocate again and never take the staged line's word
    race_count = 0;
    race_allocations = 0;
    for (int offset = 0; offset < 12; offset++) begin
      line_a = make_line(24, 2000 + offset);
      line_b = make_line(25, 2000 + offset);
      hold(line_a);
      hold(line_b);
      for (int index = 0; index < 6; index++) begin
        send(line_a, index, 15);
      end
      for (int index = 0; index < 3; index++) begin
        send(line_b, index, 16);
      end
      step(30);
      release_line(line_a);
      step(1);
      release_line(line_b);
      step(offset);
      send(line_a, 12, 17);
      wait_quiet($sformatf("gather_at_staged_start_%0d", offset));
    end
    $display("case a: %0d gathers in stage 1 at a staged start, %0d allocated again", race_count, race_allocations);
    if (race_count == 0) begin
      fail("case a: no gather of the walking line reached stage 1 as a staged line started");
    end
    if (race_allocations != race_count) begin
      fail($sformatf("case a: %0d of %0d gathers that met a freed way allocated again", race_allocations, race_count));
    end

    // two lines returned back to back while a third walks
    line_a = make_line(26, 2100);
    line_b = make_line(27, 2100);
    line_c = make_line(28, 2100);
    hold(line_a);
    hold(line_b);
    hold(line_c);
    for (int index = 0; index < 40; index++) begin
      send(line_a, index % 16, 18);
    end
    for (int index = 0; index < 5; index++) begin
      send(line_b, index, 19);
      send(line_c, index, 20);
    end
    step(80);
    start_fills = fills_accepted;
    start_cover = cover_bus_held;
    drain_order.delete();
    release_line(line_a);
    step(3);
    release_line(line_b);
    step(1);
    release_line(line_c);
    wait_quiet("two_lines_behind_walk");
    if (fills_accepted - start_fills != 3) begin
      fail($sformatf("case b: %0d lines taken for three", fills_accepted - start_fills));
    end
    if (cover_bus_held == start_cover) begin
      fail("case b: the third line never waited on the drain bus");
    end
    if (drain_order.size() != 3 || drain_order[0] != line_a || drain_order[1] != line_b || drain_order[2] != line_c) begin
      fail($sformatf("case b: %0d drains, not a, b and c in their order of return", drain_order.size()));
    end

    // no output credit for many cycles while the walk and draining hits compete
    line_a = make_line(29, 2200);
    hold(line_a);
    for (int index = 0; index < 60; index++) begin
      send(line_a, index % 16, 21);
    end
    step(100);
    max_pair_count = 0;
    pair_ready_force_low = 1'b1;
    release_line(line_a);
    step(20);
    for (int index = 0; index < 30; index++) begin
      send(line_a, index % 16, 22);
    end
    step(300);
    if (max_pair_count != FIFO_DEPTH) begin
      fail($sformatf("case c: pair FIFO reached %0d entries without credit", max_pair_count));
    end
    pair_log.delete();
    log_pairs = 1'b1;
    pair_ready_force_low = 1'b0;
    pair_ready_rate = 50;
    wait_quiet("credit_withheld_walk_and_hits");
    log_pairs = 1'b0;
    pair_ready_rate = 100;
    if (pair_log.size() != 90) begin
      fail($sformatf("case c: %0d pairs after credit returned, 90 expected", pair_log.size()));
    end else if (pair_log[pair_log.size() - 1] != 21) begin
      fail("case c: a draining hit left after the last walk pair, so the walk went ahead of the hits");
    end

    // draining hits every cycle with the pair FIFO one short of full, then the walk must finish
    line_a = make_line(36, 2300);
    hold(line_a);
    for (int index = 0; index < 40; index++) begin
      send(line_a, index % 16, 23);
    end
    step(100);
    pair_ready_force_low = 1'b1;
    release_line(line_a);
    step(30);
    for (int index = 0; index < 200; index++) begin
      send(line_a, index % 16, 24);
    end
    step(5);
    start_cover = cover_walk_waits_for_hit;
    pair_ready_force_low = 1'b0;
    waited = 0;
    while ((gathers.size() > 0 || gather_valid || dut.s1_valid || dut.s2_valid) && waited < 1000) begin
      step(1);
      waited++;
    end
    if (cover_walk_waits_for_hit - start_cover < 150) begin
      fail($sformatf("case d: walk waited for a draining hit in %0d cycles, about 200 expected",
                     cover_walk_waits_for_hit - start_cover));
    end
    waited = 0;
    while (dut.walk_valid && waited < 50) begin
      step(1);
      waited++;
    end
    if (dut.walk_valid) begin
      fail("case d: walk did not finish after the draining hits stopped");
    end
    wait_quiet("hits_one_short_of_full");

    // a property line in error staged behind a walk: every pair and draining hit of it carries the error
    error_lines = 1'b1;
    line_a = make_line(49, 2500);
    line_b = make_line(39, 2500);
    for (int high = 2501; !line_has_error(line_b); high++) begin
      line_b = make_line(39, high);
    end
    if (line_has_error(line_a)) begin
      line_a = make_line(49, 2501);
    end
    line_c = make_line(50, 2500);
    if (line_has_error(line_c)) begin
      line_c = make_line(50, 2501);
    end
    hold(line_a);
    hold(line_b);
    hold(line_c);
    for (int index = 0; index < 20; index++) begin
      send(line_a, index % 16, 28);
      send(line_b, index % 16, 29);
    end
    send(line_c, 0, 32);
    step(80);
    start_cover = cover_error_hits;
    watch_line = line_b;
    watch_pairs = 0;
    watch_error_pairs = 0;
    pair_ready_force_low = 1'b1;
    release_line(line_a);
    step(2);
    release_line(line_b);
    step(10);
    release_line(line_c);
    step(2);
    if (!dut.next_valid || !dut.next_error || !fill_valid || fill_error) begin
      fail("case f: the line in error is not staged behind the walk with a clean line on the drain bus");
    end
    for (int index = 0; index < 10; index++) begin
      send(line_a, index, 30);
    end
    step(10);
    pair_ready_force_low = 1'b0;
    pair_ready_rate = 40;
    waited = 0;
    while (walk_line != line_b && waited < 500) begin
      step(1);
      waited++;
    end
    for (int index = 0; index < 10; index++) begin
      send(line_b, index, 31);
    end
    wait_quiet("error_line_staged");
    pair_ready_rate = 100;
    error_lines = 1'b0;
    watch_line = '1;
    if (watch_pairs != 30 || watch_error_pairs != 30) begin
      fail($sformatf("case f: %0d of %0d pairs of the line in error carry the error, 30 expected", watch_error_pairs,
                     watch_pairs));
    end
    if (cover_error_hits == start_cover) begin
      fail("case f: no draining hit on the line in error");
    end

    // the walk pushes its last waiter into the last free pair FIFO entry while a line of way 0 waits on the
    // drain bus and a lookup of way 1 in its set is held for want of a slot (case g)
    line_a = make_line(57, 2600);
    line_b = make_line(58, 2600);
    line_c = make_line(58, 2601);
    line_x = make_line(59, 2600);
    line_z = make_line(60, 2600);
    hold(line_a);
    hold(line_b);
    hold(line_c);
    hold(line_x);
    hold(line_z);
    send(line_b, 0, 33);
    send(line_c, 0, 34);
    send(line_a, 0, 35);
    for (int index = 0; index < FIFO_DEPTH - 1; index++) begin
      send(line_z, index, 36);
    end
    for (int index = 0; index < gpf_pkg::LANE_SLOTS - FIFO_DEPTH - 2; index++) begin
      send(line_x, index % 16, 37);
    end
    step(200);
    pair_ready_force_low = 1'b1;
    release_line(line_z);
    step(40);
    for (int index = 0; index < FIFO_DEPTH - 1; index++) begin
      send(line_x, index, 38);
    end
    send(line_c, 1, 39);
    step(40);
    if (!dut.s2_valid || dut.s2_fresh || dut.s2_vertex[31:4] != line_c || dut.pair_count != FIFO_DEPTH - 1) begin
      fail($sformatf("case g: stage 2 valid %0d fresh %0d vertex %h with %0d pairs, a held lookup of %h and %0d expected",
                     dut.s2_valid, dut.s2_fresh, dut.s2_vertex, dut.pair_count, line_c, FIFO_DEPTH - 1));
    end
    start_cover = cover_last_step_past_held;
    release_line(line_a);
    step(1);
    release_line(line_b);
    step(5);
    if (cover_last_step_past_held == start_cover) begin
      fail("case g: the walk never reached its last waiter beside the held lookup with one free entry");
    end
    pair_ready_force_low = 1'b0;
    release_line(line_c);
    release_line(line_x);
    wait_quiet("held_lookup_beside_waiting_line");

    // fills without delay against a stream on few lines
    pair_ready_rate = 70;
    random_traffic(3000, 6, 3, 0);
    wait_quiet("drain_races_random");
    latency_min = 40;
    latency_max = 100;
    pair_ready_rate = 100;

    // error fills and error gathers
    error_lines = 1'b1;
    random_traffic(3000, 40, 16, 5);
    wait_quiet("errors");
    error_lines = 1'b0;

    // random traffic with random handshakes
    for (int round = 0; round < 4; round++) begin
      gather_rate = 40 + $urandom_range(60);
      pair_ready_rate = 30 + $urandom_range(70);
      miss_ready_rate = 30 + $urandom_range(70);
      fill_rate = 30 + $urandom_range(70);
      latency_min = $urandom_range(20);
      latency_max = latency_min + $urandom_range(100);
      error_lines = round[0];
      random_traffic(3000, 8 + 8 * round, 4 + 4 * round, round * 3);
      wait_quiet($sformatf("random_%0d", round));
    end
    gather_rate = 100;
    pair_ready_rate = 100;
    miss_ready_rate = 100;
    fill_rate = 100;
    error_lines = 1'b0;
    latency_min = 40;
    latency_max = 100;

    // lookup rate, gathers merging on lines in flight
    for (int index = 0; index < 30000; index++) begin
      int choice;
      choice = $urandom_range(15);
      send(make_line(choice, 1200 + choice), $urandom_range(15), $urandom_range(63));
    end
    step(300);
    start_cycle = cycle;
    start_count = gathers_accepted;
    start_pairs = pairs_received;
    start_misses = misses_received;
    step(25000);
    rate = real'(gathers_accepted - start_count) / real'(cycle - start_cycle);
    $display("FIGURE lane_lookups_per_cycle %0.3f", rate);
    $display("FIGURE lane_pairs_per_cycle %0.3f", real'(pairs_received - start_pairs) / real'(cycle - start_cycle));
    $display("FIGURE lane_gathers_per_request %0.1f",
             real'(gathers_accepted - start_count) / real'(misses_received - start_misses));
    if (rate < 0.95) begin
      fail($sformatf("lookup rate %0.3f below one a cycle", rate));
    end
    wait_quiet("rate");

    // reset in traffic (R4)
    random_traffic(2000, 16, 8, 2);
    step(700);

    // enter reset as stage 2 takes a lookup
    waited = 0;
    while (!(dut.merge_taken || dut.allocate_taken) && waited < 200) begin
      step(1);
      waited++;
    end
    start_cover = cover_reset_on_lookup;
    edges_before = gated_edges;
    reset_lane(16);
    if (cover_reset_on_lookup == start_cover) begin
      fail("R4: reset did not meet a lookup taken in stage 2");
    end
    if (gated_edges - edges_before < 16) begin
      fail("R4: lane clock closed during reset");
    end
    step(1);
    if (!idle || miss_valid || pair_valid) begin
      fail("R4: lane not empty after reset in traffic");
    end

    // reset while idle with misses pending and the clock closed (R4)
    line_a = make_line(60, 1100);
    line_b = make_line(61, 1101);
    hold(line_a);
    hold(line_b);
    send(line_a, 1, 13);
    send(line_b, 2, 13);
    step(50);
    edges_before = gated_edges;
    step(100);
    if (gated_edges != edges_before) begin
      fail($sformatf("clock gate: %0d edges while waiting on fills only", gated_edges - edges_before));
    end
    edges_before = gated_edges;
    reset_lane(16);
    if (gated_edges - edges_before < 16) begin
      fail("R4: lane clock closed during reset");
    end
    send(line_a, 3, 14);
    send(line_b, 4, 14);
    step(10);
    if (!requested(line_a) || !requested(line_b)) begin
      fail("R4: lines pending before reset were not requested again");
    end
    wait_quiet("reset_with_misses_pending");

    // reset in the middle of a walk with a line staged
    line_a = make_line(37, 2400);
    line_b = make_line(38, 2400);
    hold(line_a);
    hold(line_b);
    for (int index = 0; index < 30; index++) begin
      send(line_a, index % 16, 25);
    end
    for (int index = 0; index < 5; index++) begin
      send(line_b, index, 26);
    end
    step(150);
    pair_ready_force_low = 1'b1;
    release_line(line_a);
    step(2);
    release_line(line_b);
    step(30);
    if (!dut.walk_valid || !dut.next_valid) begin
      fail("case e: no walk with a staged line before the reset");
    end
    reset_lane(3);
    pair_ready_force_low = 1'b0;
    start_pairs_case = pairs_received;
    start_misses = misses_received;
    step(40);
    if (pairs_received != start_pairs_case || misses_received != start_misses) begin
      fail($sformatf("case e: %0d pairs and %0d requests in the 40 cycles after reset, none expected",
                     pairs_received - start_pairs_case, misses_received - start_misses));
    end
    send(line_a, 3, 27);
    send(line_b, 4, 27);
    wait_quiet("reset_in_walk_with_staged_line");
    if (misses_received - start_misses != 2) begin
      fail($sformatf("case e: %0d requests after reset for the two lines in flight before it", misses_received - start_misses));
    end

    random_traffic(2000, 12, 6, 0);
    wait_quiet("after_reset");

    finish_bench();
  end

endmodule
