module gpf_lane #(
  parameter int NUM_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gather_valid,
  output logic         gather_ready,
  input  logic [31:0]  gather_vertex,
  input  logic [5:0]   gather_tag,
  input  logic         gather_error,
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [27:0]  miss_line,
  output logic [5:0]   miss_set,
  output logic         miss_way,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_set,
  input  logic         fill_way,
  input  logic [511:0] fill_data,
  input  logic         fill_error,
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [31:0]  pair_vertex,
  output logic [31:0]  pair_property,
  output logic [5:0]   pair_tag,
  output logic         pair_error,
  output logic         idle
);

  import gpf_pkg::*;

  localparam int SET_WIDTH = $clog2(LANE_SETS);
  localparam int SLOT_WIDTH = $clog2(LANE_SLOTS);
  localparam int GATHER_WIDTH = VERTEX_WIDTH + TAG_WIDTH + 1;
  localparam int PAIR_ENTRY_WIDTH = 2 * VERTEX_WIDTH + TAG_WIDTH + 1;
  localparam int MISS_ENTRY_WIDTH = LINE_INDEX_WIDTH + 1;
  localparam int PAIR_COUNT_WIDTH = $clog2(PAIR_FIFO_DEPTH + 1);
  localparam int MISS_COUNT_WIDTH = $clog2(MISS_QUEUE_DEPTH + 1);

  // queue bank word
  localparam int WAITER_TAG_LSB = VERTEX_WIDTH;
  localparam int WAITER_NEXT_LSB = WAITER_TAG_LSB + TAG_WIDTH;
  localparam int WAITER_NEXT_LAST_BIT = WAITER_NEXT_LSB + SLOT_WIDTH;
  localparam int WAITER_WIDTH = WAITER_NEXT_LAST_BIT + 1;

  logic gated_clk;
  logic clock_enable;
  logic lane_active;

  // stage 1 and its skid register
  logic input_push;
  logic input_pop;
  logic s1_valid;
  logic [VERTEX_WIDTH-1:0] s1_vertex;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic s1_error;
  logic skid_valid;
  logic [GATHER_WIDTH-1:0] skid_gather;
  logic [LINE_INDEX_WIDTH-1:0] s1_line;
  logic [SET_WIDTH-1:0] s1_set;

  // stage 2 registers
  logic s2_valid;
  logic s2_fresh;
  logic [VERTEX_WIDTH-1:0] s2_vertex;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic s2_error;
  logic [1:0] s2_pending;
  logic [1:0] s2_draining;
  logic [1:0] s2_ahead_valid;
  logic s2_ahead_match;
  logic [1:0] s2_bypass_valid;
  logic s2_bypass_match;
  logic [1:0] s2_held_match;
  logic [1:0][SLOT_WIDTH-1:0] s2_head;
  logic [1:0] s2_single;

  // stage 2 decision
  logic [LINE_INDEX_WIDTH-1:0] s2_line;
  logic [SET_WIDTH-1:0] s2_set;
  logic [63:0] miss_table_read;
  logic [1:0] tag_equal;
  logic [1:0] fresh_match;
  logic [1:0] s2_match;
  logic [1:0] s2_busy;
  logic [1:0] s2_hit;
  logic hit_pending;
  logic hit_draining;
  logic hit_starting;
  logic hit_way;
  logic allocate_way;
  logic s2_lookup;
  logic merge_taken;
  logic allocate_taken;
  logic draining_hit_taken;
  logic error_taken;
  logic s2_done;
  logic s2_priority;
  logic same_set_s1_s2;

  // stage 3 registers
  logic s3_valid;
  logic s3_allocate_flag;
  logic s3_way;
  logic [SLOT_WIDTH-1:0] s3_slot;
  logic [SLOT_WIDTH-1:0] s3_next;
  logic s3_next_last;
  logic [VERTEX_WIDTH-1:0] s3_vertex;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic s3_allocate;
  logic [LINE_INDEX_WIDTH-1:0] s3_line;
  logic [SET_WIDTH-1:0] s3_set;

  // way state and lists
  logic [LANE_SETS-1:0][1:0] way_pending;
  logic [LANE_SETS-1:0][1:0] way_draining;
  logic [$clog2(2 * LANE_SETS + 1)-1:0] pending_ways;
  logic [SLOT_WIDTH-1:0] list_head [LANE_SETS][2];
  logic list_single [LANE_SETS][2];
  logic [1:0][SLOT_WIDTH-1:0] head_of_set;
  logic [1:0] single_of_set;
  logic chosen_way;

  // free slots
  logic slot_available;
  logic [SLOT_WIDTH-1:0] free_slot;
  logic slot_refill_pending;

  // walk and line register
  logic walk_valid;
  logic walk_last;
  logic [SET_WIDTH-1:0] walk_set;
  logic walk_way;
  logic [SLOT_WIDTH-1:0] walk_slot;
  logic [LINE_WIDTH-1:0] line_data;
  logic line_error;
  logic walk_push;
  logic walk_room;
  logic [PAIR_ENTRY_WIDTH-1:0] walk_pair;
  logic [PAIR_ENTRY_WIDTH-1:0] lookup_pair;
  logic walk_end;
  logic line_free;
  logic drain_blocked;
  logic drain_start;
  // staging register: the next line, taken from the drain bus while the current one walks
  logic next_valid;
  logic [SET_WIDTH-1:0] next_set;
  logic next_way;
  logic next_error;
  logic [LINE_WIDTH-1:0] next_data;
  logic next_load;
  logic [SET_WIDTH-1:0] start_set;
  logic start_way;
  logic start_error;
  logic start_candidate;
  logic [LINE_WIDTH-1:0] start_data;
  logic start_in_set;
  logic [1:0] start_ways;
  logic start_after_append;
  logic walk_fetch;
  logic s2_start_lookup;
  logic [LINE_WIDTH-1:0] lookup_line;
  logic lookup_error;

  // queue bank ports
  logic queue_read_enable;
  logic [SLOT_WIDTH-1:0] queue_read_addr;
  logic [63:0] queue_read_data;
  logic [63:0] queue_write_data;
  logic [VERTEX_WIDTH-1:0] queue_vertex;
  logic [TAG_WIDTH-1:0] queue_tag;
  logic [SLOT_WIDTH-1:0] queue_next;
  logic queue_next_last;

  // pair fifo and miss queue
  logic [PAIR_COUNT_WIDTH-1:0] pair_count;
  logic pair_room;
  logic pair_push;
  logic pair_from_lookup;
  logic [PAIR_ENTRY_WIDTH-1:0] pair_push_data;
  logic [PAIR_ENTRY_WIDTH-1:0] pair_head;
  logic [VERTEX_WIDTH-1:0] lookup_word;
  logic [VERTEX_WIDTH-1:0] walk_word;
  logic [MISS_COUNT_WIDTH-1:0] miss_count;
  logic [MISS_ENTRY_WIDTH-1:0] miss_head;
  logic miss_room;

  // lane clock gate, open during reset so that the synchronous reset lands
  assign lane_active = s1_valid || s2_valid || s3_valid || walk_valid || miss_count != '0 || pair_count != '0
                       || slot_refill_pending || next_valid;
  assign clock_enable = !rst_n || gather_valid || fill_valid || lane_active;

  gpf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // stage 1: gather register with a skid entry behind it
  assign gather_ready = rst_n && !skid_valid;
  assign input_push = gather_valid && gather_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (input_pop || !s1_valid) begin
      s1_valid <= skid_valid || input_push;
      skid_valid <= 1'b0;
    end else if (input_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_pop || !s1_valid) begin
      if (skid_valid) begin
        {s1_error, s1_tag, s1_vertex} <= skid_gather;
      end else begin
        {s1_error, s1_tag, s1_vertex} <= {gather_error, gather_tag, gather_vertex};
      end
    end
    if (input_push) begin
      skid_gather <= {gather_error, gather_tag, gather_vertex};
    end
  end

  assign s1_line = s1_vertex[VERTEX_WIDTH-1:4];
  assign s1_set = line_set(s1_line);

  // the read repeats while stage 2 is held, so that its enable stays off the
  // decision path. a held lookup keeps its match bits in flops instead.
  gpf_sram_1r1w_64x64 u_miss_table (
    .clk(gated_clk),
    .read_enable(s1_valid && !s1_error),
    .read_addr(s1_set),
    .read_data(miss_table_read),
    .write_enable(s3_allocate),
    .write_addr(s3_set),
    .write_data({2{4'b0000, s3_line}}),
    .write_mask({{32{s3_way}}, {32{!s3_way}}})
  );

  // stage 2: compare and decide
  assign s2_line = s2_vertex[VERTEX_WIDTH-1:4];
  assign s2_set = line_set(s2_line);
  assign same_set_s1_s2 = s1_set == s2_set;

  assign tag_equal[0] = miss_table_read[LINE_INDEX_WIDTH-1:0] == s2_line;
  assign tag_equal[1] = miss_table_read[32+LINE_INDEX_WIDTH-1:32] == s2_line;

  // stage 3 allocation first, then the write that the read missed
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (s2_ahead_valid[way]) begin
        fresh_match[way] = s2_ahead_match;
      end else if (s2_bypass_valid[way]) begin
        fresh_match[way] = s2_bypass_match;
      end else begin
        fresh_match[way] = tag_equal[way];
      end
    end
  end

  assign s2_match = s2_fresh ? fresh_match : s2_held_match;
  assign s2_busy = s2_pending | s2_draining;
  assign s2_hit = s2_match & s2_busy;
  // a lookup of the way that starts to drain in this cycle does not merge, but takes its word from the
  // starting line
  assign hit_pending = |(s2_hit & s2_pending & ~start_ways);
  assign hit_draining = |(s2_hit & s2_draining);
  assign hit_starting = |(s2_hit & start_ways);
  assign hit_way = s2_hit[1];
  assign allocate_way = s2_busy[0];

  assign s2_lookup = s2_valid && !s2_error;
  assign merge_taken = s2_lookup && hit_pending && slot_available;
  assign allocate_taken = s2_lookup && s2_hit == 2'b00 && s2_busy != 2'b11 && slot_available && miss_room;
  assign draining_hit_taken = s2_lookup && (hit_draining || hit_starting) && pair_room;
  assign error_taken = s2_valid && s2_error && pair_room;
  assign s2_done = merge_taken || allocate_taken || draining_hit_taken || error_taken;
  assign input_pop = s1_valid && (!s2_valid || s2_done);

  // a fresh lookup in the walking set, or in the set of a line that may start after the walk's last
  // step, may be a draining hit, and its compare comes too late to steer the walk, so the walk gives
  // it the cycle.
  assign s2_start_lookup = start_candidate && (!walk_valid || walk_last) && s2_set == start_set
                           && (s2_fresh || s2_held_match[start_way]);
  assign s2_priority = s2_valid && (s2_error || (s2_fresh ? |s2_draining : |(s2_held_match & s2_draining))
                                    || s2_start_lookup);

  function automatic logic [1:0] pending_update(
    input logic [1:0] pending,
    input logic       allocate,
    input logic       allocate_at,
    input logic       drain,
    input logic       drain_at
  );
    logic [1:0] result;
    result = pending;
    if (allocate) begin
      result[allocate_at] = 1'b1;
    end
    if (drain) begin
      result[drain_at] = 1'b0;
    end
    return result;
  endfunction

  function automatic logic [1:0] draining_update(
    input logic [1:0] draining,
    input logic       drain,
    input logic       drain_at,
    input logic       finish,
    input logic       finish_at
  );
    logic [1:0] result;
    result = draining;
    if (drain) begin
      result[drain_at] = 1'b1;
    end
    if (finish) begin
      result[finish_at] = 1'b0;
    end
    return result;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (input_pop) begin
      s2_valid <= 1'b1;
    end else if (s2_done) begin
      s2_valid <= 1'b0;
    end
  end

  // stage 2 load and hold, way state copy kept current
  always_ff @(posedge gated_clk) begin
    if (input_pop) begin
      s2_vertex <= s1_vertex;
      s2_tag <= s1_tag;
      s2_error <= s1_error;
      s2_fresh <= 1'b1;
      s2_pending <= pending_update(way_pending[s1_set], allocate_taken && same_set_s1_s2, allocate_way,
                                   drain_start && start_set == s1_set, start_way);
      s2_draining <= draining_update(way_draining[s1_set], drain_start && start_set == s1_set, start_way,
                                     walk_end && walk_set == s1_set, walk_way);
      s2_ahead_valid <= {allocate_taken && same_set_s1_s2 && allocate_way,
                         allocate_taken && same_set_s1_s2 && !allocate_way};
      s2_ahead_match <= s2_line == s1_line;
      s2_bypass_valid <= {s3_allocate && s3_set == s1_set && s3_way, s3_allocate && s3_set == s1_set && !s3_way};
      s2_bypass_match <= s3_line == s1_line;
      for (int way = 0; way < 2; way++) begin
        if (s3_valid && s3_set == s1_set && s3_way == way[0]) begin
          s2_head[way] <= s3_slot;
          s2_single[way] <= s3_allocate_flag;
        end else begin
          s2_head[way] <= list_head[s1_set][way];
          s2_single[way] <= list_single[s1_set][way];
        end
      end
    end else begin
      s2_fresh <= 1'b0;
      // the held match keeps the stage 3 allocation, whose write the read missed
      s2_held_match <= s2_match;
      s2_pending <= pending_update(s2_pending, 1'b0, 1'b0, drain_start && start_set == s2_set, start_way);
      s2_draining <= draining_update(s2_draining, drain_start && start_set == s2_set, start_way,
                                     walk_end && walk_set == s2_set, walk_way);
      for (int way = 0; way < 2; way++) begin
        if (s3_valid && s3_set == s2_set && s3_way == way[0]) begin
          s2_head[way] <= s3_slot;
          s2_single[way] <= s3_allocate_flag;
        end
      end
    end
  end

  // list heads of the set, with the append now in stage 3 bypassed
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (s3_valid && s3_set == s2_set && s3_way == way[0]) begin
        head_of_set[way] = s3_slot;
        single_of_set[way] = s3_allocate_flag;
      end else begin
        head_of_set[way] = s2_head[way];
        single_of_set[way] = s2_single[way];
      end
    end
  end

  assign chosen_way = allocate_taken ? allocate_way : hit_way;

  // stage 3: append the waiter, write the tag, queue the request
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= merge_taken || allocate_taken;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (merge_taken || allocate_taken) begin
      s3_vertex <= s2_vertex;
      s3_tag <= s2_tag;
      s3_allocate_flag <= allocate_taken;
      s3_way <= chosen_way;
      s3_slot <= free_slot;
      s3_next <= head_of_set[chosen_way];
      s3_next_last <= single_of_set[chosen_way];
    end
  end

  assign s3_allocate = s3_valid && s3_allocate_flag;
  assign s3_line = s3_vertex[VERTEX_WIDTH-1:4];
  assign s3_set = line_set(s3_line);

  assign queue_write_data = {{(64 - WAITER_WIDTH){1'b0}}, s3_next_last, s3_next, s3_tag, s3_vertex};

  always_ff @(posedge gated_clk) begin
    if (s3_valid) begin
      list_head[s3_set][s3_way] <= s3_slot;
      list_single[s3_set][s3_way] <= s3_allocate_flag;
    end
  end

  // way state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      way_pending <= '0;
      way_draining <= '0;
    end else begin
      if (allocate_taken) begin
        way_pending[s2_set][allocate_way] <= 1'b1;
      end
      if (drain_start) begin
        way_pending[start_set][start_way] <= 1'b0;
        way_draining[start_set][start_way] <= 1'b1;
      end
      if (walk_end) begin
        way_draining[walk_set][walk_way] <= 1'b0;
      end
    end
  end

  // pending way count, so that idle needs no wide or-tree
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending_ways <= '0;
    end else if (allocate_taken && !drain_start) begin
      pending_ways <= pending_ways + 1'b1;
    end else if (drain_start && !allocate_taken) begin
      pending_ways <= pending_ways - 1'b1;
    end
  end

  gpf_lane_free_slots #(
    .SLOT_WIDTH(SLOT_WIDTH),
    .BANK_SELECT_WIDTH(2)
  ) u_free_slots (
    .clk(gated_clk),
    .rst_n(rst_n),
    .take(merge_taken || allocate_taken),
    .available(slot_available),
    .slot(free_slot),
    .release_valid(walk_push),
    .release_slot(walk_slot),
    .refill_pending(slot_refill_pending)
  );

  // queue bank
  gpf_sram_1r1w_128x64 u_queue_bank (
    .clk(gated_clk),
    .read_enable(queue_read_enable),
    .read_addr(queue_read_addr),
    .read_data(queue_read_data),
    .write_enable(s3_valid),
    .write_addr(s3_slot),
    .write_data(queue_write_data),
    .write_mask({64{1'b1}})
  );

  assign queue_vertex = queue_read_data[VERTEX_WIDTH-1:0];
  assign queue_tag = queue_read_data[WAITER_NEXT_LSB-1:WAITER_TAG_LSB];
  assign queue_next = queue_read_data[WAITER_NEXT_LAST_BIT-1:WAITER_NEXT_LSB];
  assign queue_next_last = queue_read_data[WAITER_NEXT_LAST_BIT];

  // drain start
  // the walk and a lookup may both push in one cycle; the walk leaves the last entry to a lookup
  // that may be a draining hit
  assign walk_room = pair_count <= PAIR_COUNT_WIDTH'(PAIR_FIFO_DEPTH - 2)
                     || (pair_count == PAIR_COUNT_WIDTH'(PAIR_FIFO_DEPTH - 1) && !s2_priority);
  assign walk_push = walk_valid && !walk_fetch && walk_room;
  assign walk_end = walk_push && walk_last;
  assign line_free = !walk_valid || walk_end;
  // the line to start is the staged one, or the one on the drain bus when none is staged
  assign start_candidate = next_valid || fill_valid;
  assign start_set = next_valid ? next_set : fill_set;
  assign start_way = next_valid ? next_way : fill_way;
  assign start_error = next_valid ? next_error : fill_error;
  assign start_data = next_valid ? next_data : fill_data;

  // A lookup in the set of the starting line takes the starting line's word, so a walk of the other
  // way of that set, in its last step, holds the start back by a cycle. With the pair FIFO full the
  // start waits instead, and a lookup of its way merges rather than stall.
  assign drain_blocked = s2_lookup && s2_set == start_set
                         && ((walk_valid && walk_set == start_set)
                             || (!pair_room && (s2_fresh || s2_held_match[start_way])));
  assign drain_start = rst_n && start_candidate && line_free && !drain_blocked;
  assign start_in_set = drain_start && s2_set == start_set;
  assign start_ways = {start_in_set && start_way, start_in_set && !start_way};

  // a waiter that stage 3 appends in the start cycle heads the walk, which reads it a cycle later
  assign start_after_append = s3_valid && s3_set == start_set && s3_way == start_way;
  // the drain bus is taken whenever the staging register is empty; the line starts at once or is staged
  assign fill_ready = rst_n && !next_valid;
  assign next_load = fill_valid && fill_ready && !drain_start;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (drain_start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (next_load) begin
      next_set <= fill_set;
      next_way <= fill_way;
      next_error <= fill_error;
      next_data <= fill_data;
    end
  end

  assign queue_read_enable = (drain_start && !start_after_append) || walk_fetch || (walk_push && !walk_last);
  assign queue_read_addr = walk_fetch ? walk_slot : drain_start ? list_head[start_set][start_way] : queue_next;

  // walk
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_fetch <= 1'b0;
    end else begin
      walk_fetch <= drain_start && start_after_append;
      if (drain_start) begin
        walk_valid <= 1'b1;
      end else if (walk_end) begin
        walk_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      walk_set <= start_set;
      walk_way <= start_way;
      walk_slot <= start_after_append ? s3_slot : list_head[start_set][start_way];
      walk_last <= start_after_append ? s3_allocate_flag : list_single[start_set][start_way];
      line_data <= start_data;
      line_error <= start_error;
    end else if (walk_push && !walk_last) begin
      walk_slot <= queue_next;
      walk_last <= queue_next_last;
    end
  end

  // pair fifo, lookup pairs ahead of the walk
  assign lookup_line = start_in_set ? start_data : line_data;
  assign lookup_error = start_in_set ? start_error : line_error;
  assign lookup_word = lookup_line[s2_vertex[3:0]*VERTEX_WIDTH +: VERTEX_WIDTH];
  assign walk_word = line_data[queue_vertex[3:0]*VERTEX_WIDTH +: VERTEX_WIDTH];
  assign pair_room = pair_count != PAIR_COUNT_WIDTH'(PAIR_FIFO_DEPTH);
  assign pair_from_lookup = draining_hit_taken || error_taken;
  assign pair_push = pair_from_lookup || walk_push;
  assign walk_pair = {line_error, queue_tag, walk_word, queue_vertex};
  assign lookup_pair = {s2_error || lookup_error, s2_tag, lookup_word, s2_vertex};
  assign pair_push_data = walk_push ? walk_pair : lookup_pair;

  gpf_lane_fifo_two_push #(
    .WIDTH(PAIR_ENTRY_WIDTH),
    .DEPTH(PAIR_FIFO_DEPTH)
  ) u_pair_fifo (
    .clk(gated_clk),
    .rst_n(rst_n),
    .push_a(walk_push),
    .push_a_data(walk_pair),
    .push_b(pair_from_lookup),
    .push_b_data(lookup_pair),
    .pop(pair_valid && pair_ready),
    .pop_data(pair_head),
    .count(pair_count)
  );

  assign pair_valid = rst_n && pair_count != '0;
  assign {pair_error, pair_tag, pair_property, pair_vertex} = pair_head;

  // miss request queue, with room kept for stage 3
  assign miss_room = miss_count < MISS_COUNT_WIDTH'(MISS_QUEUE_DEPTH - 1)
                     || (miss_count == MISS_COUNT_WIDTH'(MISS_QUEUE_DEPTH - 1) && !s3_allocate);

  gpf_lane_fifo #(
    .WIDTH(MISS_ENTRY_WIDTH),
    .DEPTH(MISS_QUEUE_DEPTH)
  ) u_miss_queue (
    .clk(gated_clk),
    .rst_n(rst_n),
    .push(s3_allocate),
    .push_data({s3_way, s3_line}),
    .pop(miss_valid && miss_ready),
    .pop_data(miss_head),
    .count(miss_count)
  );

  assign miss_valid = rst_n && miss_count != '0;
  assign {miss_way, miss_line} = miss_head;
  assign miss_set = line_set(miss_line);

  assign idle = !s1_valid && !s2_valid && !s3_valid && !walk_valid && !next_valid && miss_count == '0 && pair_count == '0
                && pending_ways == '0;

  // the checks start at the first reset, since the registers may power up in any state. A low rst_n
  // on fewer than three edges can be only the power-up value of the last reset registers, in the top
  // and in the slice, while the units around this one were never reset.
  logic [1:0] reset_low_history = 2'b00;
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    reset_low_history <= {reset_low_history[0], !rst_n};
    if (!rst_n && reset_low_history == 2'b11) begin
      reset_seen <= 1'b1;
    end
  end

  single_hit: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) s2_lookup |-> s2_hit != 2'b11);
  hit_on_walk: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
                                draining_hit_taken && !hit_starting |-> walk_valid && s2_set == walk_set && hit_way == walk_way);
  hit_on_start: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
                                 hit_starting |-> drain_start && s2_set == start_set && hit_way == start_way);
  pending_count: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
                                  (pending_ways == '0) == (way_pending == '0));
  lookup_pair_priority: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) pair_from_lookup |-> s2_priority);
  fill_of_pending: assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
                                    drain_start |-> way_pending[start_set][start_way]);

endmodule
