module gpf_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // vertex descriptors from the reader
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
  output logic [5:0]   cmd_tag,
  output logic [31:0]  cmd_begin,
  output logic [8:0]   cmd_count,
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

  // chunker
  logic        chunk_active;
  logic [31:0] chunk_begin;
  logic [31:0] chunk_end;
  logic [5:0]  chunk_tag;
  logic        chunk_last;
  logic        fetch_complete;
  logic        vertex_start;
  logic [31:0] range_begin;
  logic [31:0] range_end;
  logic [5:0]  range_tag;
  logic        range_last;
  logic        range_line_error;
  logic        range_reversed;
  logic        range_empty;
  logic        degree_zero;
  logic [32:0] chunk_limit;
  logic        chunk_final;
  logic [8:0]  chunk_count;
  logic        chunk_wanted;
  logic        counter_room;
  logic        counter_high;
  logic        send;
  logic        consume;

  // slice credit
  logic [2:0]  credit [4];
  logic [3:0]  credit_nonzero;
  logic [3:0]  credit_max;
  logic [3:0]  candidate;
  logic [1:0]  slice_pointer;
  logic [1:0]  slice_choice;
  logic        credit_ok;

  // update register
  logic        update_valid;
  logic [5:0]  update_tag;
  logic [8:0]  update_count;
  logic        update_last;
  logic        update_error;
  logic [15:0] update_base;
  logic [15:0] base_next;

  // per-tag issued counters
  logic [15:0] counter [64];
  logic [63:0] counter_last;
  logic [63:0] counter_error;
  logic [63:0] pending;
  logic [15:0] counter_sum;
  logic        offer_valid;
  logic [5:0]  offer_tag;
  logic        move;
  logic [63:0] offer_request;
  logic        offer_found;
  logic [5:0]  offer_choice;
  logic [63:0] offer_above;
  logic [6:0]  offer_first_above;
  logic [6:0]  offer_first_any;

  // clock gates
  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(desc_valid | busy | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  gpf_clock_gate u_gate_credit (
    .clk(clk),
    .enable((|cmd_credit) | chunk_active | fetch_complete | !rst_n),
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
  assign lo_read_back = read_back_valid && read_back_slot == lo_slot;
  assign hi_read_back = read_back_valid && read_back_slot == hi_slot;
  assign lo_need = fetch_valid && !lo_valid && !lo_bypass && !lo_read_back && slot_ready[lo_slot];
  assign hi_need = fetch_valid && !hi_valid && !hi_bypass && !hi_read_back && slot_ready[hi_slot];
  assign read_request = lo_need || hi_need;
  assign read_slot = lo_need ? lo_slot : hi_slot;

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
      free_ptr <= '0;
    end else begin
      read_back_valid <= read_request && read_grant;
      if (queue_pop) begin
        fetch_valid <= 1'b1;
      end else if (consume) begin
        fetch_valid <= 1'b0;
      end
      if (!fetch_valid || consume) begin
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
      if (consume) begin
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
      lo_slot <= queue_head[17:12];
      lo_id <= queue_head[23:18];
      lo_beat_last <= queue_head[24];
      lo_word <= queue_head[3:0];
      if (queue_head[11]) begin
        hi_slot <= queue_head[30:25];
        hi_id <= queue_head[36:31];
        hi_beat_last <= queue_head[37];
        hi_word <= 4'd0;
      end else begin
        hi_slot <= queue_head[17:12];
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

  // chunking: the first chunk ends on a line boundary, later ones start on one
  assign vertex_start = !chunk_active && fetch_complete;
  assign range_begin = chunk_active ? chunk_begin : lo_value;
  assign range_end = chunk_active ? chunk_end : hi_value;
  assign range_tag = chunk_active ? chunk_tag : fetch_tag;
  assign range_last = chunk_active ? chunk_last : fetch_last;
  assign range_line_error = lo_error || hi_error;
  assign range_reversed = hi_value < lo_value;
  assign range_empty = hi_value == lo_value;
  assign degree_zero = vertex_start && (range_line_error || range_reversed || range_empty);

  assign chunk_limit = {{1'b0, range_begin[31:8]} + 25'd1, range_begin[7:4], 4'd0};
  assign chunk_final = {1'b0, range_end} <= chunk_limit;
  assign chunk_count = chunk_final ? (range_end[8:0] - range_begin[8:0]) : (9'd256 - {5'd0, range_begin[3:0]});

  // sends stall while any counter is within three chunks of overflow; the flag is a cycle old, and
  // the update in flight and this send may add two more chunks
  always_comb begin
    counter_high = 1'b0;
    for (int tag = 0; tag < 64; tag++) begin
      if (counter[tag][15:8] >= 8'hfd) begin
        counter_high = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      counter_room <= 1'b1;
    end else begin
      counter_room <= !counter_high;
    end
  end
  assign chunk_wanted = chunk_active || (vertex_start && !degree_zero);
  assign send = chunk_wanted && credit_ok && counter_room;
  assign consume = degree_zero || (vertex_start && send);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      chunk_active <= 1'b0;
    end else if (send) begin
      chunk_active <= !chunk_final;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      chunk_begin <= chunk_limit[31:0];
      chunk_end <= range_end;
      chunk_tag <= range_tag;
      chunk_last <= range_last;
    end
  end

  // slice choice: most credit, round robin among equals
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_nonzero[slice] = credit[slice] != 3'd0;
      credit_max[slice] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (credit[other] > credit[slice]) begin
          credit_max[slice] = 1'b0;
        end
      end
    end
    candidate = credit_max & credit_nonzero;
    credit_ok = |candidate;
    slice_choice = slice_pointer;
    for (int step = 4; step >= 1; step--) begin
      if (candidate[2'(slice_pointer + 2'(step))]) begin
        slice_choice = 2'(slice_pointer + 2'(step));
      end
    end
  end

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= 3'd4;
      end
      slice_pointer <= 2'd3;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (send && slice_choice == 2'(slice) && !cmd_credit[slice]) begin
          credit[slice] <= credit[slice] - 3'd1;
        end else if (!(send && slice_choice == 2'(slice)) && cmd_credit[slice]) begin
          credit[slice] <= credit[slice] + 3'd1;
        end
      end
      if (send) begin
        slice_pointer <= slice_choice;
      end
    end
  end

  // command and update registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      cmd_valid <= send;
      update_valid <= send || (degree_zero && (fetch_last || range_line_error || range_reversed));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      cmd_slice <= slice_choice;
      cmd_tag <= range_tag;
      cmd_begin <= range_begin;
      cmd_count <= chunk_count;
    end
    if (send || degree_zero) begin
      update_base <= base_next;
      update_tag <= range_tag;
      update_count <= send ? chunk_count : 9'd0;
      update_last <= range_last && (degree_zero || chunk_final);
      update_error <= degree_zero && (range_line_error || range_reversed);
    end
  end

  // issued counters; the counter is read a cycle ahead of its update, with the two writes in between
  // forwarded, so the add starts from a register
  always_comb begin
    if (move && offer_tag == range_tag) begin
      base_next = (update_valid && update_tag == range_tag) ? {7'd0, update_count} : 16'd0;
    end else if (update_valid && update_tag == range_tag) begin
      base_next = counter_sum;
    end else begin
      base_next = counter[range_tag];
    end
  end

  assign counter_sum = update_base + {7'd0, update_count};
  assign move = offer_valid && (!delta_valid || delta_ready);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int tag = 0; tag < 64; tag++) begin
        counter[tag] <= '0;
      end
    end else begin
      for (int tag = 0; tag < 64; tag++) begin
        if (move && offer_tag == 6'(tag)) begin
          if (update_valid && update_tag == 6'(tag)) begin
            counter[tag] <= {7'd0, update_count};
          end else begin
            counter[tag] <= '0;
          end
        end else if (update_valid && update_tag == 6'(tag)) begin
          counter[tag] <= counter_sum;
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
        if (move && offer_tag == 6'(tag)) begin
          counter_last[tag] <= update_valid && update_tag == 6'(tag) && update_last;
          counter_error[tag] <= update_valid && update_tag == 6'(tag) && update_error;
          pending[tag] <= update_valid && update_tag == 6'(tag);
        end else if (update_valid && update_tag == 6'(tag)) begin
          counter_last[tag] <= counter_last[tag] | update_last;
          counter_error[tag] <= counter_error[tag] | update_error;
          pending[tag] <= 1'b1;
        end
      end
    end
  end

  // offer one pending counter a cycle, round robin; the offered tag is masked so it is not chosen twice
  function automatic logic [6:0] find_first(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {|group_any, group, group_low[group]};
  endfunction

  always_comb begin
    offer_request = pending;
    if (offer_valid) begin
      offer_request[offer_tag] = 1'b0;
    end
    for (int tag = 0; tag < 64; tag++) begin
      offer_above[tag] = 6'(tag) > offer_tag;
    end
    offer_first_above = find_first(offer_request & offer_above);
    offer_first_any = find_first(offer_request);
    offer_found = offer_first_any[6];
    offer_choice = offer_first_above[6] ? offer_first_above[5:0] : offer_first_any[5:0];
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_tag <= '0;
      delta_valid <= 1'b0;
    end else begin
      if (!offer_valid || move) begin
        offer_valid <= offer_found;
        if (offer_found) begin
          offer_tag <= offer_choice;
        end
      end
      if (move) begin
        delta_valid <= 1'b1;
      end else if (delta_ready) begin
        delta_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (move) begin
      delta_tag <= offer_tag;
      delta_count <= counter[offer_tag];
      delta_last <= counter_last[offer_tag];
      delta_error <= counter_error[offer_tag];
    end
  end

  assign busy = !queue_empty || fetch_valid || chunk_active || cmd_valid || update_valid
                || (|pending) || offer_valid || delta_valid;

endmodule
