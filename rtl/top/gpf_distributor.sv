module gpf_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // vertex descriptors from the reader
  input  logic         reader_busy,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [3:0]   desc_word,
  input  logic [5:0]   desc_tag,
  input  logic         desc_last,
  input  logic         desc_two_lines,
  input  logic [5:0]   desc_a_slot,
  input  logic [5:0]   desc_a_id,
  input  logic         desc_a_beat_last,
  input  logic [5:0]   desc_b_slot,
  input  logic [5:0]   desc_b_id,
  input  logic         desc_b_beat_last,
  input  logic [6:0]   desc_end_ptr,
  output logic [6:0]   free_ptr,

  // offset buffer
  input  logic         bypass_valid,
  input  logic [5:0]   bypass_id,
  input  logic         bypass_last,
  input  logic         bypass_error,
  input  logic [511:0] bypass_data,
  input  logic [63:0]  slot_ready,
  input  logic [63:0]  slot_error,
  output logic         read_request,
  output logic [5:0]   read_slot,
  input  logic         read_grant,
  input  logic [511:0] read_data,

  // chunk commands
  output logic         cmd_valid,
  output logic [1:0]   cmd_slice,
  output logic [3:0]   cmd_select,
  output logic [5:0]   cmd_tag,
  output logic [31:0]  cmd_begin,
  output logic [8:0]   cmd_count,
  output logic [3:0]   cmd_possible,
  input  logic [3:0]   cmd_credit,

  // issued deltas to the completion tracker
  output logic         delta_valid,
  input  logic         delta_ready,
  output logic [5:0]   delta_tag,
  output logic [15:0]  delta_count,
  output logic         delta_last,
  output logic         delta_error,

  output logic         busy
);

  localparam int QUEUE_DEPTH = 32;
  localparam int ENTRY_WIDTH = 45;

  logic gated_clk;
  logic credit_clk;
  logic wake;
  logic gate_reset;

  // descriptor queue
  logic [ENTRY_WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [5:0]  queue_write_ptr;
  logic [5:0]  queue_read_ptr;
  logic        queue_empty;
  logic        queue_full;
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic        queue_pop;

  // fetch registers
  logic        fetch_valid;
  logic [5:0]  fetch_tag;
  logic        fetch_last;
  logic [6:0]  fetch_end_ptr;
  logic [5:0]  lo_slot;
  logic [5:0]  lo_id;
  logic        lo_beat_last;
  logic [3:0]  lo_word;
  logic [5:0]  hi_slot;
  logic [5:0]  hi_id;
  logic        hi_beat_last;
  logic [3:0]  hi_word;
  logic        lo_valid;
  logic [31:0] lo_value;
  logic        lo_error;
  logic        hi_valid;
  logic [31:0] hi_value;
  logic        hi_error;
  logic        read_back_valid;
  logic [5:0]  read_back_slot;
  logic [5:0]  head_lo_slot;
  logic [5:0]  head_hi_slot;
  logic        fetch_first;
  logic        lo_ready;
  logic        hi_ready;

  logic        lo_bypass;
  logic        hi_bypass;
  logic        lo_read_back;
  logic        hi_read_back;
  logic        lo_need;
  logic        hi_need;
  logic [31:0] bypass_lo_word;
  logic [31:0] bypass_hi_word;
  logic [31:0] read_lo_word;
  logic [31:0] read_hi_word;

  // prepared vertex
  logic        fetch_complete;
  logic        fetch_move;
  logic [31:0] vertex_line;
  logic [1:0]  vertex_order;
  logic        vertex_same_block;
  logic        vertex_next_block;
  logic        vertex_carry;
  logic        prep_valid;
  logic        prep_consume;
  logic [5:0]  prep_tag;
  logic        prep_last;
  logic [31:0] prep_begin;
  logic [31:0] prep_limit;
  logic        prep_same_block;
  logic        prep_next_block;
  logic        prep_low_fits;
  logic [8:0]  prep_short_count;
  logic [8:0]  prep_long_count;
  logic        prep_final;
  logic [8:0]  prep_count;
  logic [31:0] prep_span;
  logic        prep_zero;
  logic        prep_error;

  // chunker
  logic        chunk_active;
  logic [31:0] chunk_begin;
  logic [31:0] chunk_rest;
  logic [5:0]  chunk_tag;
  logic        chunk_last;
  logic        vertex_start;
  logic [31:0] range_begin;
  logic [5:0]  range_tag;
  logic        range_last;
  logic        degree_zero;
  logic        active_final;
  logic [8:0]  active_count;
  logic        chunk_final;
  logic [8:0]  chunk_count;
  logic        wanted;
  logic        chunk_active_next;
  logic        prep_valid_next;
  logic        prep_zero_next;
  logic        vertex_zero;
  logic        counter_room;
  logic [7:0]  counter_group_high;
  logic        send;

  // slice credit
  logic [2:0]  credit [4];
  logic [3:0]  credit_return;
  logic [1:0]  slice_pointer;
  logic [1:0]  slice_choice;
  logic        credit_ok;
  logic [2:0]  credit_next [4];
  logic [11:0] credit_kept;
  logic [11:0] credit_spent;
  logic [1:0]  choice_kept;
  logic [1:0]  choice_spent;

  // update register
  logic        update_valid;
  logic [5:0]  update_tag;
  logic [7:0]  update_group_valid;
  logic [5:0]  update_group_tag [8];
  logic [8:0]  update_count;
  logic        update_last;
  logic        update_error;

  // apply register, one copy for each group of eight counters
  logic        apply_valid;
  logic        apply_done;
  logic [63:0] apply_hit;
  logic [8:0]  apply_count [8];
  logic [7:0]  apply_last;
  logic [7:0]  apply_error;

  // per-tag issued counters
  logic [15:0] counter [64];
  logic [15:0] counter_sum [64];
  logic [63:0] counter_last;
  logic [63:0] counter_error;
  logic [63:0] pending;
  logic [7:0]  pending_group;
  logic        offer_valid;
  logic [5:0]  offer_tag;
  logic        move;
  logic [7:0]  offer_row;
  logic [3:0]  offer_row_above;
  logic [3:0]  offer_groups_above;
  logic [3:0]  offer_groups_any;
  logic [2:0]  offer_next_group;
  logic [7:0]  offer_next_row;
  logic [3:0]  offer_next_first;
  logic        offer_found;
  logic [5:0]  offer_choice;
  logic [63:0] offer_select;
  logic        next_found;
  logic [5:0]  next_tag;
  logic        next_usable;
  logic [63:0] next_select;
  logic        offer_settled;
  logic        offer_load;
  logic [5:0]  part_tag;
  logic        offer_valid_next;
  logic        offer_settled_next;
  logic        delta_valid_next;
  logic        spare_valid_next;
  logic        load_next;
  logic        part_load;
  logic [63:0] part_select;
  logic [15:0] part_gather [8];
  logic [15:0] part_count [8];
  logic [7:0]  part_last;
  logic [7:0]  part_error;
  logic        part_hit;
  logic [8:0]  part_apply_count;
  logic        part_apply_last;
  logic        part_apply_error;
  logic        offer_hit;
  logic [5:0]  apply_tag;
  logic [15:0] gather_count;
  logic        gather_last;
  logic        gather_error;
  logic [9:0]  gather_apply_count;
  logic        gather_apply_last;
  logic        gather_apply_error;
  logic [15:0] offer_count;
  logic        offer_last;
  logic        offer_error;

  // delta output and its spare entry
  logic        spare_valid;
  logic [5:0]  spare_tag;
  logic [15:0] spare_count;
  logic        spare_last;
  logic        spare_error;

  // clock gates
  // The descriptor valid is too deep for a gate enable. The reader's busy flag covers it, and wake
  // keeps the gate open in the cycle after a descriptor or a busy cycle. The core reset reaches the
  // gate through a copy beside it, because the reset's own tree is too deep for an enable; the copy
  // holds the gate open from the second reset cycle to the first cycle after the reset.
  always_ff @(posedge clk) begin
    wake <= desc_valid | busy;
    gate_reset <= !rst_n;
  end

  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(reader_busy | wake | gate_reset),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // credit pulses from the slices are registered here first, because they cross the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= cmd_credit;
    end
  end

  gpf_clock_gate u_gate_credit (
    .clk(clk),
    .enable((|credit_return) | chunk_active | prep_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(credit_clk)
  );

  // descriptor queue
  assign queue_empty = queue_write_ptr == queue_read_ptr;
  assign queue_full = (queue_write_ptr[4:0] == queue_read_ptr[4:0]) && (queue_write_ptr[5] != queue_read_ptr[5]);
  assign desc_ready = !queue_full;
  assign queue_head = queue[queue_read_ptr[4:0]];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
    end else begin
      if (desc_valid && desc_ready) begin
        queue_write_ptr <= queue_write_ptr + 6'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (desc_valid && desc_ready) begin
      queue[queue_write_ptr[4:0]] <= {desc_end_ptr, desc_b_beat_last, desc_b_id, desc_b_slot,
                                      desc_a_beat_last, desc_a_id, desc_a_slot, desc_two_lines,
                                      desc_last, desc_tag, desc_word};
    end
  end

  // fetch: offsets come from the r register when the beat is there, else from the buffer
  // the next descriptor loads a cycle after the vertex leaves, to keep the chunk logic off the queue
  assign queue_pop = !queue_empty && !fetch_valid;
  assign fetch_complete = fetch_valid && lo_valid && hi_valid;

  assign lo_bypass = bypass_valid && bypass_id == lo_id && bypass_last == lo_beat_last;
  assign hi_bypass = bypass_valid && bypass_id == hi_id && bypass_last == hi_beat_last;
  assign lo_read_back = read_back_valid && read_back_slot == lo_slot && lo_ready;
  assign hi_read_back = read_back_valid && read_back_slot == hi_slot && hi_ready;
  assign lo_need = fetch_valid && !lo_valid && !lo_bypass && !lo_read_back && (fetch_first || lo_ready);
  assign hi_need = fetch_valid && !hi_valid && !hi_bypass && !hi_read_back && (fetch_first || hi_ready);
  assign read_request = lo_need || hi_need;
  assign read_slot = lo_need ? lo_slot : hi_slot;

  // slot ready flags, registered
  // The flags are looked up into registers so that the read request does not wait on the 64-way
  // select. In the first cycle of a fetch the line is read without its flag, and the data is taken
  // only if the flag, registered in that cycle, shows the line was written. A flag of a fetched slot
  // only rises while the fetch waits (the reader clears it with the descriptor push), so a flag one
  // cycle old can only delay a read by a cycle.
  assign head_lo_slot = queue_head[17:12];
  assign head_hi_slot = queue_head[11] ? queue_head[30:25] : queue_head[17:12];

  always_ff @(posedge gated_clk) begin
    lo_ready <= slot_ready[lo_slot];
    hi_ready <= slot_ready[hi_slot];
  end

  assign bypass_lo_word = bypass_data[32*lo_word +: 32];
  assign bypass_hi_word = bypass_data[32*hi_word +: 32];
  assign read_lo_word = read_data[32*lo_word +: 32];
  assign read_hi_word = read_data[32*hi_word +: 32];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      lo_valid <= 1'b0;
      hi_valid <= 1'b0;
      read_back_valid <= 1'b0;
      fetch_first <= 1'b0;
      free_ptr <= '0;
    end else begin
      read_back_valid <= read_request && read_grant;
      fetch_first <= queue_pop;
      if (queue_pop) begin
        fetch_valid <= 1'b1;
      end else if (fetch_move) begin
        fetch_valid <= 1'b0;
      end
      if (!fetch_valid || fetch_move) begin
        lo_valid <= 1'b0;
        hi_valid <= 1'b0;
      end else begin
        if (fetch_valid && (lo_bypass || lo_read_back)) begin
          lo_valid <= 1'b1;
        end
        if (fetch_valid && (hi_bypass || hi_read_back)) begin
          hi_valid <= 1'b1;
        end
      end
      if (fetch_move) begin
        free_ptr <= fetch_end_ptr;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_request && read_grant) begin
      read_back_slot <= read_slot;
    end
    if (queue_pop) begin
      fetch_tag <= queue_head[9:4];
      fetch_last <= queue_head[10];
      fetch_end_ptr <= queue_head[44:38];
      lo_slot <= head_lo_slot;
      lo_id <= queue_head[23:18];
      lo_beat_last <= queue_head[24];
      lo_word <= queue_head[3:0];
      hi_slot <= head_hi_slot;
      if (queue_head[11]) begin
        hi_id <= queue_head[36:31];
        hi_beat_last <= queue_head[37];
        hi_word <= 4'd0;
      end else begin
        hi_id <= queue_head[23:18];
        hi_beat_last <= queue_head[24];
        hi_word <= queue_head[3:0] + 4'd1;
      end
    end
    if (!lo_valid) begin
      if (lo_bypass) begin
        lo_value <= bypass_lo_word;
        lo_error <= bypass_error;
      end else if (lo_read_back) begin
        lo_value <= read_lo_word;
        lo_error <= slot_error[lo_slot];
      end
    end
    if (!hi_valid) begin
      if (hi_bypass) begin
        hi_value <= bypass_hi_word;
        hi_error <= bypass_error;
      end else if (hi_read_back) begin
        hi_value <= read_hi_word;
        hi_error <= slot_error[hi_slot];
      end
    end
  end

  // block arithmetic: the carries of six-bit blocks, and the compares of bytes, are combined in
  // one step rather than rippled
  function automatic logic [23:0] increment_blocks(input logic [23:0] value);
    logic [23:0] result;
    logic        carry;
    carry = 1'b1;
    for (int block = 0; block < 4; block++) begin
      result[6*block +: 6] = value[6*block +: 6] + {5'd0, carry};
      carry = carry && (&value[6*block +: 6]);
    end
    return result;
  endfunction

  function automatic logic [23:0] decrement_blocks(input logic [23:0] value);
    logic [23:0] result;
    logic        borrow;
    borrow = 1'b1;
    for (int block = 0; block < 4; block++) begin
      result[6*block +: 6] = value[6*block +: 6] - {5'd0, borrow};
      borrow = borrow && (value[6*block +: 6] == 6'd0);
    end
    return result;
  endfunction

  function automatic logic [1:0] compare_blocks(input logic [31:0] left, input logic [31:0] right);
    logic less;
    logic equal;
    less = 1'b0;
    equal = 1'b1;
    for (int block = 3; block >= 0; block--) begin
      less = less || (equal && left[8*block +: 8] < right[8*block +: 8]);
      equal = equal && left[8*block +: 8] == right[8*block +: 8];
    end
    return {less, equal};
  endfunction

  // prepared vertex: the range checks and the first chunk are worked out here, a cycle ahead of
  // the chunker. It takes a vertex only when empty, and loads while empty, so that its enables come
  // from a register; the fetch needs three cycles a vertex anyway, so this costs no throughput.
  assign fetch_move = fetch_complete && !prep_valid;
  assign vertex_line = {lo_value[31:4], 4'd0};
  assign vertex_order = compare_blocks(hi_value, lo_value);
  assign vertex_zero = lo_error || hi_error || (|vertex_order);

  // the first chunk is the last one when the end lies in the 256-edge block of the begin, or in the
  // next block up to the begin's line; compared without a carry chain
  always_comb begin
    vertex_same_block = hi_value[31:8] == lo_value[31:8];
    vertex_next_block = 1'b1;
    vertex_carry = 1'b1;
    for (int bit_index = 8; bit_index < 32; bit_index++) begin
      if (hi_value[bit_index] != (lo_value[bit_index] ^ vertex_carry)) begin
        vertex_next_block = 1'b0;
      end
      vertex_carry = vertex_carry & lo_value[bit_index];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
    end else if (fetch_move) begin
      prep_valid <= 1'b1;
    end else if (prep_consume) begin
      prep_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!prep_valid) begin
      prep_tag <= fetch_tag;
      prep_last <= fetch_last;
      prep_begin <= lo_value;
      prep_limit <= {increment_blocks(lo_value[31:8]), lo_value[7:4], 4'd0};
      prep_same_block <= vertex_same_block;
      prep_next_block <= vertex_next_block;
      prep_low_fits <= hi_value[7:0] <= {lo_value[7:4], 4'd0};
      prep_short_count <= hi_value[8:0] - lo_value[8:0];
      prep_long_count <= 9'd256 - {5'd0, lo_value[3:0]};
      prep_span <= hi_value - vertex_line;
      prep_zero <= vertex_zero;
      prep_error <= lo_error || hi_error || vertex_order[1];
    end
  end

  // chunking: the first chunk ends on a line boundary, later ones start on one; chunk_rest counts
  // the edges from the begin of the active chunk to the end of the range, and active_final and
  // active_count are worked out for the active chunk when it is set up
  assign vertex_start = !chunk_active && prep_valid;
  assign range_begin = chunk_active ? chunk_begin : prep_begin;
  assign range_tag = chunk_active ? chunk_tag : prep_tag;
  assign range_last = chunk_active ? chunk_last : prep_last;
  assign degree_zero = vertex_start && prep_zero;
  assign prep_final = prep_same_block || (prep_next_block && prep_low_fits);
  assign prep_count = prep_final ? prep_short_count : prep_long_count;
  assign chunk_final = chunk_active ? active_final : prep_final;
  assign chunk_count = chunk_active ? active_count : prep_count;

  // sends stall while any counter is within five chunks of overflow; the flag is two cycles old,
  // and the updates and applies in flight and this send may add four more chunks
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      counter_group_high <= '0;
      counter_room <= 1'b1;
    end else begin
      for (int group = 0; group < 8; group++) begin
        counter_group_high[group] <= 1'b0;
        for (int tag = 8 * group; tag < 8 * group + 8; tag++) begin
          if (counter[tag][15:8] >= 8'hfb) begin
            counter_group_high[group] <= 1'b1;
          end
        end
      end
      counter_room <= counter_group_high == 8'd0;
    end
  end
  // whether a chunk is wanted is registered a cycle ahead, so that the send decision is one gate
  // from registers
  assign chunk_active_next = send ? !chunk_final : chunk_active;
  assign prep_valid_next = fetch_move || (prep_valid && !prep_consume);
  assign prep_zero_next = prep_valid ? prep_zero : vertex_zero;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wanted <= 1'b0;
    end else begin
      wanted <= chunk_active_next || (prep_valid_next && !prep_zero_next);
    end
  end

  assign send = wanted && credit_ok && counter_room;
  assign prep_consume = degree_zero || (vertex_start && send);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      chunk_active <= 1'b0;
    end else if (send) begin
      chunk_active <= !chunk_final;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      if (chunk_active) begin
        chunk_begin <= {increment_blocks(chunk_begin[31:8]), chunk_begin[7:0]};
        chunk_rest <= {decrement_blocks(chunk_rest[31:8]), chunk_rest[7:0]};
        active_final <= chunk_rest <= 32'd512;
        active_count <= chunk_rest <= 32'd512 ? {!chunk_rest[8], chunk_rest[7:0]} : 9'd256;
      end else begin
        chunk_begin <= prep_limit;
        chunk_rest <= {decrement_blocks(prep_span[31:8]), prep_span[7:0]};
        active_final <= prep_span <= 32'd512;
        active_count <= prep_span <= 32'd512 ? {!prep_span[8], prep_span[7:0]} : 9'd256;
      end
      chunk_tag <= range_tag;
      chunk_last <= range_last;
    end
  end

  // slice choice: most credit, round robin among equals
  // The choice is a register. It is worked out a cycle ahead for both outcomes of the send, from the
  // credit after a send to the present choice and from the credit kept, and the send selects one.
  function automatic logic [1:0] most_credit(input logic [11:0] level, input logic [1:0] pointer);
    logic [3:0] candidate;
    logic [1:0] result;
    for (int slice = 0; slice < 4; slice++) begin
      candidate[slice] = level[3*slice +: 3] != 3'd0;
      for (int other = 0; other < 4; other++) begin
        if (level[3*other +: 3] > level[3*slice +: 3]) begin
          candidate[slice] = 1'b0;
        end
      end
    end
    result = pointer;
    for (int step = 4; step >= 1; step--) begin
      if (candidate[2'(pointer + 2'(step))]) begin
        result = 2'(pointer + 2'(step));
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_kept[3*slice +: 3] = credit[slice] + {2'd0, credit_return[slice]};
      credit_spent[3*slice +: 3] = credit[slice] + {2'd0, credit_return[slice]} - {2'd0, slice_choice == 2'(slice)};
      credit_next[slice] = send ? credit_spent[3*slice +: 3] : credit_kept[3*slice +: 3];
    end
    choice_kept = most_credit(credit_kept, slice_pointer);
    choice_spent = most_credit(credit_spent, slice_choice);
  end

  // the credit check is registered: some slice has credit exactly when the slice of most credit has
  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= 3'd4;
      end
      credit_ok <= 1'b1;
      slice_pointer <= 2'd3;
      slice_choice <= 2'd0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= credit_next[slice];
      end
      credit_ok <= credit_next[0] != 3'd0 || credit_next[1] != 3'd0 || credit_next[2] != 3'd0 || credit_next[3] != 3'd0;
      if (send) begin
        slice_pointer <= slice_choice;
        slice_choice <= choice_spent;
      end else begin
        slice_choice <= choice_kept;
      end
    end
  end

  // slices that the next command can reach, for the transport gates beside them
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      cmd_possible[slice] = (chunk_active || prep_valid) && credit[slice] != 3'd0;
    end
  end

  // command and update registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_select <= '0;
      update_valid <= 1'b0;
      update_group_valid <= '0;
    end else begin
      cmd_valid <= send;
      for (int slice = 0; slice < 4; slice++) begin
        cmd_select[slice] <= send && slice_choice == 2'(slice);
      end
      update_valid <= send || (degree_zero && (prep_last || prep_error));
      for (int group = 0; group < 8; group++) begin
        update_group_valid[group] <= send || (degree_zero && (prep_last || prep_error));
      end
    end
  end

  // the command and update fields load every cycle and count only with their valid bits, which
  // keeps the send decision off their inputs
  always_ff @(posedge gated_clk) begin
    if (send) begin
      cmd_slice <= slice_choice;
    end
    cmd_tag <= range_tag;
    cmd_begin <= range_begin;
    cmd_count <= chunk_count;
    update_tag <= range_tag;
    for (int group = 0; group < 8; group++) begin
      update_group_tag[group] <= range_tag;
    end
    update_count <= degree_zero ? 9'd0 : chunk_count;
    update_last <= range_last && (degree_zero || chunk_final);
    update_error <= degree_zero && prep_error;
  end

  // apply register: the update is copied per group and decoded per tag there, so that each
  // counter finds its inputs nearby
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_hit <= '0;
    end else begin
      apply_valid <= update_valid;
      for (int tag = 0; tag < 64; tag++) begin
        apply_hit[tag] <= update_group_valid[tag / 8] && update_group_tag[tag / 8] == 6'(tag);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int group = 0; group < 8; group++) begin
      apply_count[group] <= update_count;
      apply_last[group] <= update_last;
      apply_error[group] <= update_error;
    end
    apply_tag <= update_tag;
  end

  // issued counters, each with an adder of its own, so that no counter is read through a mux
  // before its update
  assign move = offer_valid && offer_settled && !(delta_valid && spare_valid);

  // counter adders in four-bit carry-select blocks
  function automatic logic [15:0] add_select(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] result;
    logic [4:0]  sum_zero;
    logic [4:0]  sum_one;
    logic        carry;
    carry = 1'b0;
    for (int block = 0; block < 4; block++) begin
      sum_zero = {1'b0, left[4*block +: 4]} + {1'b0, right[4*block +: 4]};
      sum_one = {1'b0, left[4*block +: 4]} + {1'b0, right[4*block +: 4]} + 5'd1;
      result[4*block +: 4] = carry ? sum_one[3:0] : sum_zero[3:0];
      carry = carry ? sum_one[4] : sum_zero[4];
    end
    return result;
  endfunction

  always_comb begin
    for (int tag = 0; tag < 64; tag++) begin
      counter_sum[tag] = add_select(counter[tag], {7'd0, apply_count[tag / 8]});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int tag = 0; tag < 64; tag++) begin
        counter[tag] <= '0;
      end
    end else begin
      for (int tag = 0; tag < 64; tag++) begin
        if (move && offer_select[tag]) begin
          if (apply_hit[tag]) begin
            counter[tag] <= {7'd0, apply_count[tag / 8]};
          end else begin
            counter[tag] <= '0;
          end
        end else if (apply_hit[tag]) begin
          counter[tag] <= counter_sum[tag];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      counter_last <= '0;
      counter_error <= '0;
      pending <= '0;
    end else begin
      for (int tag = 0; tag < 64; tag++) begin
        if (move && offer_select[tag]) begin
          counter_last[tag] <= apply_hit[tag] && apply_last[tag / 8];
          counter_error[tag] <= apply_hit[tag] && apply_error[tag / 8];
          pending[tag] <= apply_hit[tag];
        end else if (apply_hit[tag]) begin
          counter_last[tag] <= counter_last[tag] | apply_last[tag / 8];
          counter_error[tag] <= counter_error[tag] | apply_error[tag / 8];
          pending[tag] <= 1'b1;
        end
      end
    end
  end

  // offer one pending counter a cycle, round robin: first a pending tag above the offered one in
  // its group of eight, else the lowest pending tag of the next group with pending tags. The group
  // summary is a cycle old; a group found empty only delays the offer by a cycle. The offered tag
  // and the registered next offer are masked so that neither is chosen twice. The only counter
  // that can empty before the next offer is taken is the one offered then, so it is checked
  // against that tag.
  function automatic logic [3:0] lowest_bit(input logic [7:0] bits);
    logic [3:0] result;
    result = 4'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        result = {1'b1, 3'(index)};
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] row_taken(input logic [2:0] group, input logic offered, input logic [5:0] offered_tag,
                                           input logic chosen, input logic [5:0] chosen_tag);
    logic [7:0] result;
    result = 8'd0;
    if (offered && offered_tag[5:3] == group) begin
      result[offered_tag[2:0]] = 1'b1;
    end
    if (chosen && chosen_tag[5:3] == group) begin
      result[chosen_tag[2:0]] = 1'b1;
    end
    return result;
  endfunction

  always_comb begin
    offer_row = pending[8*offer_tag[5:3] +: 8] & ~row_taken(offer_tag[5:3], offer_valid, offer_tag, next_found, next_tag);
    offer_row_above = lowest_bit(offer_row & 8'(8'hfe << offer_tag[2:0]));
    offer_groups_above = 4'd0;
    offer_groups_any = 4'd0;
    for (int group = 7; group >= 0; group--) begin
      if (pending_group[group] && 3'(group) > offer_tag[5:3]) begin
        offer_groups_above = {1'b1, 3'(group)};
      end
      if (pending_group[group]) begin
        offer_groups_any = {1'b1, 3'(group)};
      end
    end
    offer_next_group = offer_groups_above[3] ? offer_groups_above[2:0] : offer_groups_any[2:0];
    offer_next_row = pending[8*offer_next_group +: 8]
                     & ~row_taken(offer_next_group, offer_valid, offer_tag, next_found, next_tag);
    offer_next_first = lowest_bit(offer_next_row);
    if (offer_row_above[3]) begin
      offer_found = 1'b1;
      offer_choice = {offer_tag[5:3], offer_row_above[2:0]};
    end else begin
      offer_found = offer_groups_any[3] && offer_next_first[3];
      offer_choice = {offer_next_group, offer_next_first[2:0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_found <= 1'b0;
      next_tag <= '0;
    end else begin
      next_found <= offer_found;
      next_tag <= offer_choice;
    end
  end

  assign next_usable = next_found && !(offer_valid && next_tag == offer_tag);

  // offered counter
  // The counter is gathered in two registered steps: first into a register beside each group of
  // eight, then into one. The first step selects the tag that the offer register holds in the next
  // cycle, by a load flag worked out a cycle ahead, so the gathered value is two cycles old when the
  // offer has settled, and the applies of those two cycles are summed beside it. An offer may move
  // from its second cycle on, as with a single step.
  assign offer_load = !offer_valid || move;
  assign offer_hit = apply_valid && apply_tag == offer_tag;

  always_comb begin
    offer_valid_next = offer_load ? next_usable : offer_valid;
    offer_settled_next = offer_valid && !move;
    delta_valid_next = delta_valid;
    spare_valid_next = spare_valid;
    if (delta_valid && delta_ready) begin
      delta_valid_next = spare_valid || move;
      spare_valid_next = spare_valid && move;
    end else if (!delta_valid) begin
      delta_valid_next = move;
    end else if (move) begin
      spare_valid_next = 1'b1;
    end
    load_next = !offer_valid_next || (offer_settled_next && !(delta_valid_next && spare_valid_next));
    for (int tag = 0; tag < 64; tag++) begin
      next_select[tag] = next_tag == 6'(tag);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      part_load <= 1'b1;
    end else begin
      part_load <= load_next;
    end
  end

  assign part_tag = part_load ? next_tag : offer_tag;
  assign part_select = part_load ? next_select : offer_select;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      part_gather[group] = '0;
      for (int tag = 8 * group; tag < 8 * group + 8; tag++) begin
        part_gather[group] = part_gather[group] | (part_select[tag] ? counter[tag] : 16'd0);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int group = 0; group < 8; group++) begin
      part_count[group] <= part_gather[group];
      part_last[group] <= (counter_last[8*group +: 8] & part_select[8*group +: 8]) != 8'd0;
      part_error[group] <= (counter_error[8*group +: 8] & part_select[8*group +: 8]) != 8'd0;
    end
    part_hit <= apply_valid && apply_tag == part_tag;
    part_apply_count <= apply_count[0];
    part_apply_last <= apply_last[0];
    part_apply_error <= apply_error[0];
  end

  always_ff @(posedge gated_clk) begin
    gather_count <= part_count[0] | part_count[1] | part_count[2] | part_count[3]
                    | part_count[4] | part_count[5] | part_count[6] | part_count[7];
    gather_last <= |part_last;
    gather_error <= |part_error;
    gather_apply_count <= (part_hit ? {1'b0, part_apply_count} : 10'd0) + (offer_hit ? {1'b0, apply_count[0]} : 10'd0);
    gather_apply_last <= (part_hit && part_apply_last) || (offer_hit && apply_last[0]);
    gather_apply_error <= (part_hit && part_apply_error) || (offer_hit && apply_error[0]);
  end

  assign offer_count = gather_count + {6'd0, gather_apply_count};
  assign offer_last = gather_last || gather_apply_last;
  assign offer_error = gather_error || gather_apply_error;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_tag <= '0;
      offer_select <= 64'd1;
      offer_settled <= 1'b0;
    end else begin
      offer_settled <= offer_settled_next;
      offer_valid <= offer_valid_next;
      if (offer_load && next_usable) begin
        offer_tag <= next_tag;
        offer_select <= next_select;
      end
    end
  end

  // deltas leave through a two-entry queue, so that the move does not wait on delta_ready
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      delta_valid <= delta_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (delta_valid && delta_ready) begin
      if (spare_valid) begin
        delta_tag <= spare_tag;
        delta_count <= spare_count;
        delta_last <= spare_last;
        delta_error <= spare_error;
      end else if (move) begin
        delta_tag <= offer_tag;
        delta_count <= offer_count;
        delta_last <= offer_last;
        delta_error <= offer_error;
      end
    end else if (!delta_valid && move) begin
      delta_tag <= offer_tag;
      delta_count <= offer_count;
      delta_last <= offer_last;
      delta_error <= offer_error;
    end
    if (move && delta_valid && (!delta_ready || spare_valid)) begin
      spare_tag <= offer_tag;
      spare_count <= offer_count;
      spare_last <= offer_last;
      spare_error <= offer_error;
    end
  end

  // busy summary; apply_done covers the cycle before pending_group shows a new entry
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending_group <= '0;
      apply_done <= 1'b0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        pending_group[group] <= |pending[8*group +: 8];
      end
      apply_done <= apply_valid;
    end
  end

  assign busy = !queue_empty || fetch_valid || prep_valid || chunk_active || cmd_valid || update_valid || apply_valid
                || apply_done || (|pending_group) || offer_valid || delta_valid || spare_valid;

endmodule
