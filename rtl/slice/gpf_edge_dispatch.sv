module gpf_edge_dispatch #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // oldest edge line
  input  logic                       line_valid,
  input  logic [511:0]               line_data,
  input  logic                       line_error,
  output logic                       line_ready,
  output logic                       slot_release,
  // chunk of the oldest line
  input  logic                       chunk_valid,
  input  logic [5:0]                 chunk_tag,
  input  logic [3:0]                 chunk_first_word,
  input  logic [3:0]                 chunk_last_word,
  input  logic [4:0]                 chunk_lines,
  input  logic [2:0]                 chunk_lane,
  output logic                       chunk_pop,
  // lane input queues
  output logic [NUM_LANES-1:0]       gather_valid,
  input  logic [NUM_LANES-1:0]       gather_ready,
  output logic [NUM_LANES-1:0][31:0] gather_vertex,
  output logic [NUM_LANES-1:0][5:0]  gather_tag,
  output logic [NUM_LANES-1:0]       gather_error
);

  localparam int WORDS = 16;
  localparam int HELD = 2;
  localparam int REGISTER_BITS = 1;
  localparam int PICK_BITS = REGISTER_BITS + 4;
  localparam int CANDIDATES = HELD * WORDS;
  localparam int QUEUE_DEPTH = gpf_pkg::LANE_INPUT_DEPTH;
  localparam int ENTRY_WIDTH = 32 + 6 + 1;

  logic gated_clk;
  logic gate_enable;

  // two line registers; an empty one loads, and an age list orders them
  logic [HELD-1:0]                        held_valid;
  logic [HELD-1:0][511:0]                 held_data;
  logic [HELD-1:0][WORDS-1:0][NUM_LANES-1:0] held_lanes;
  logic [HELD-1:0][WORDS-1:0]             held_remaining;
  logic [HELD-1:0][5:0]                   held_tag;
  logic [HELD-1:0]                        held_error;
  logic [HELD-1:0][REGISTER_BITS-1:0]     age_order;
  logic [HELD-1:0][REGISTER_BITS-1:0]     age_order_next;
  logic [REGISTER_BITS-1:0]               load_target;
  logic [HELD-1:0]                        rank_valid;
  logic                                   load;
  logic [HELD-1:0]                        held_valid_next;
  logic [HELD-1:0][WORDS-1:0]             remaining_next;

  // chunk position of the incoming line
  logic [4:0]                         line_in_chunk;
  logic [2:0]                         next_error_lane;
  logic                               chunk_first;
  logic                               chunk_last;
  logic [2:0]                         line_error_lane;
  logic [WORDS-1:0]                   word_mask;
  logic [WORDS-1:0][NUM_LANES-1:0]    word_lanes;

  // placement picks, two per lane
  logic [NUM_LANES-1:0][CANDIDATES-1:0] match;
  logic [NUM_LANES-1:0][CANDIDATES-1:0] first_pick;
  logic [NUM_LANES-1:0][CANDIDATES-1:0] second_pick;
  logic [NUM_LANES-1:0][CANDIDATES-1:0] granted;
  logic [NUM_LANES-1:0][1:0]          pick_now;
  logic [NUM_LANES-1:0][1:0][PICK_BITS-1:0]     pick_index_now;
  logic [NUM_LANES-1:0][1:0]          pick_valid;
  logic [NUM_LANES-1:0][1:0][PICK_BITS-1:0]     pick_index;
  logic [HELD-1:0][REGISTER_BITS-1:0]              pick_order;

  // lane queues
  logic [ENTRY_WIDTH-1:0]             queue_entries [NUM_LANES][QUEUE_DEPTH];
  logic [NUM_LANES-1:0][3:0]          queue_write_pointer;
  logic [NUM_LANES-1:0][3:0]          queue_read_pointer;
  logic [NUM_LANES-1:0][4:0]          queue_count;
  logic [NUM_LANES-1:0][4:0]          queue_credit;
  logic [NUM_LANES-1:0][1:0][ENTRY_WIDTH-1:0] queue_write_entry;
  logic [NUM_LANES-1:0]               queue_pop;
  logic                               queues_busy;

  always_comb begin
    queues_busy = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      queues_busy = queues_busy | (queue_count[lane] != 5'd0) | (|pick_valid[lane]);
    end
  end

  assign gate_enable = line_valid | (|held_valid) | queues_busy | !rst_n;


  gpf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // line intake
  assign line_ready = !(&held_valid);

  // the age list is a permutation of the registers, oldest first; empty ones take no part
  always_comb begin
    for (int rank = 0; rank < HELD; rank++) begin
      rank_valid[rank] = held_valid[age_order[rank]];
    end
  end

  always_comb begin
    load_target = '0;
    for (int index = HELD - 1; index >= 0; index--) begin
      if (!held_valid[index]) begin
        load_target = REGISTER_BITS'(index);
      end
    end
  end

  assign load = line_valid & line_ready & rst_n;
  assign slot_release = load;

  assign chunk_first = (line_in_chunk == 5'd0);
  assign chunk_last = (line_in_chunk == chunk_lines - 5'd1);
  assign chunk_pop = load & chunk_last;
  assign line_error_lane = chunk_first ? chunk_lane : next_error_lane;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      word_mask[word] = (!chunk_first | (4'(word) >= chunk_first_word)) & (!chunk_last | (4'(word) <= chunk_last_word));
    end
  end

  // lane of every neighbor, or one lane for all of an error line
  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      logic [7:0] folded;
      logic [2:0] lane_index;
      folded = gpf_pkg::line_fold(line_data[32*word+4 +: 28]);
      lane_index = 3'(folded % 8'(NUM_LANES));
      if (line_error) begin
        lane_index = line_error_lane;
      end
      word_lanes[word] = '0;
      word_lanes[word][lane_index] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      line_in_chunk <= 5'd0;
      next_error_lane <= 3'd0;
    end else if (load) begin
      if (chunk_last) begin
        line_in_chunk <= 5'd0;
      end else begin
        line_in_chunk <= line_in_chunk + 5'd1;
      end
      if (line_error_lane == 3'(NUM_LANES - 1)) begin
        next_error_lane <= 3'd0;
      end else begin
        next_error_lane <= line_error_lane + 3'd1;
      end
    end
  end

  // candidates in age order, sixteen per register, oldest first
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int rank = 0; rank < HELD; rank++) begin
        logic [REGISTER_BITS-1:0] source;
        source = age_order[rank];
        for (int word = 0; word < WORDS; word++) begin
          match[lane][WORDS*rank + word] = rank_valid[rank] & held_remaining[source][word] & held_lanes[source][word][lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic seen_one;
      logic seen_two;
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int index = 0; index < CANDIDATES; index++) begin
        first_pick[lane][index] = match[lane][index] & !seen_one;
        second_pick[lane][index] = match[lane][index] & seen_one & !seen_two;
        seen_two = seen_two | (match[lane][index] & seen_one);
        seen_one = seen_one | match[lane][index];
      end
      pick_now[lane][0] = (|first_pick[lane]) & (queue_credit[lane] != 5'd0);
      pick_now[lane][1] = (|second_pick[lane]) & (queue_credit[lane] >= 5'd2);
      granted[lane] = (pick_now[lane][0] ? first_pick[lane] : '0) | (pick_now[lane][1] ? second_pick[lane] : '0);
      pick_index_now[lane][0] = '0;
      pick_index_now[lane][1] = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        pick_index_now[lane][0] = pick_index_now[lane][0] | (first_pick[lane][index] ? {REGISTER_BITS'(index / WORDS), 4'(index % WORDS)} : '0);
        pick_index_now[lane][1] = pick_index_now[lane][1] | (second_pick[lane][index] ? {REGISTER_BITS'(index / WORDS), 4'(index % WORDS)} : '0);
      end
    end
  end

  // remaining words after this cycle's picks
  always_comb begin
    logic [HELD-1:0][WORDS-1:0] taken;
    taken = '0;
    for (int rank = 0; rank < HELD; rank++) begin
      for (int word = 0; word < WORDS; word++) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (rank_valid[rank] & granted[lane][WORDS*rank + word]) begin
            taken[age_order[rank]][word] = 1'b1;
          end
        end
      end
    end
    for (int index = 0; index < HELD; index++) begin
      remaining_next[index] = held_remaining[index] & ~taken[index];
    end
  end

  always_comb begin
    for (int index = 0; index < HELD; index++) begin
      held_valid_next[index] = held_valid[index] & (remaining_next[index] != '0);
      if (load & (load_target == REGISTER_BITS'(index))) begin
        held_valid_next[index] = 1'b1;
      end
    end
  end

  // age list: a register that loads moves to the young end
  always_comb begin
    int count;
    count = 0;
    age_order_next = age_order;
    if (load) begin
      for (int rank = 0; rank < HELD; rank++) begin
        if (age_order[rank] != load_target) begin
          age_order_next[count] = age_order[rank];
          count++;
        end
      end
      age_order_next[HELD - 1] = load_target;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_remaining <= '0;
      for (int rank = 0; rank < HELD; rank++) begin
        age_order[rank] <= REGISTER_BITS'(rank);
      end
      pick_order <= '0;
    end else begin
      held_valid <= held_valid_next;
      pick_order <= age_order;
      age_order <= age_order_next;
      for (int index = 0; index < HELD; index++) begin
        if (load & (load_target == REGISTER_BITS'(index))) begin
          held_remaining[index] <= word_mask;
        end else begin
          held_remaining[index] <= remaining_next[index];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < HELD; index++) begin
      if (load & (load_target == REGISTER_BITS'(index))) begin
        held_data[index] <= line_data;
        held_lanes[index] <= word_lanes;
        held_tag[index] <= chunk_tag;
        held_error[index] <= line_error;
      end
    end
  end

  // registered picks; the register's data still holds in the cycle after its last pick
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= pick_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    pick_index <= pick_index_now;
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [REGISTER_BITS-1:0] source;
        logic [3:0] word;
        source = pick_order[pick_index[lane][slot][PICK_BITS-1:4]];
        word = pick_index[lane][slot][3:0];
        queue_write_entry[lane][slot] = {held_data[source][32*word +: 32], held_tag[source], held_error[source]};
      end
    end
  end

  // lane input queues, two writes and one read a cycle
  assign queue_pop = gather_valid & gather_ready;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (pick_valid[lane][0]) begin
        queue_entries[lane][queue_write_pointer[lane]] <= queue_write_entry[lane][0];
      end
      if (pick_valid[lane][1]) begin
        queue_entries[lane][queue_write_pointer[lane] + 4'd1] <= queue_write_entry[lane][1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        queue_credit[lane] <= 5'(QUEUE_DEPTH);
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        queue_write_pointer[lane] <= queue_write_pointer[lane] + {3'd0, pick_valid[lane][0]} + {3'd0, pick_valid[lane][1]};
        if (queue_pop[lane]) begin
          queue_read_pointer[lane] <= queue_read_pointer[lane] + 4'd1;
        end
        queue_count[lane] <= queue_count[lane] + {4'd0, pick_valid[lane][0]} + {4'd0, pick_valid[lane][1]} - {4'd0, queue_pop[lane]};
        queue_credit[lane] <= queue_credit[lane] - {4'd0, pick_now[lane][0]} - {4'd0, pick_now[lane][1]} + {4'd0, queue_pop[lane]};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      gather_valid[lane] = (queue_count[lane] != 5'd0);
      {gather_vertex[lane], gather_tag[lane], gather_error[lane]} = queue_entries[lane][queue_read_pointer[lane]];
    end
  end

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

  chunk_known : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(load & !chunk_valid));

endmodule
