module gpf_fill_buffer #(
  parameter int NUM_LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // property beat in the r register
  input  logic                      beat_valid,
  input  logic [511:0]              beat_data,
  input  logic                      beat_error,
  input  logic [2:0]                beat_lane,
  input  logic [5:0]                beat_set,
  input  logic                      beat_way,
  output logic                      beat_accept,
  // drain bus
  output logic [NUM_LANES-1:0]      fill_valid,
  input  logic [NUM_LANES-1:0]      fill_ready,
  output logic [NUM_LANES-1:0][5:0] fill_set,
  output logic [NUM_LANES-1:0]      fill_way,
  output logic [NUM_LANES-1:0]      fill_error,
  output logic [511:0]              fill_data,
  output logic                      slot_release
);

  localparam int SLOTS = 64;

  logic gated_clk;
  logic gate_enable;

  // slots and per-lane lists in arrival order
  logic [SLOTS-1:0]                 slot_free;
  logic [5:0]                       slot_set [SLOTS];
  logic                             slot_way [SLOTS];
  logic                             slot_error [SLOTS];
  logic [5:0]                       slot_next [SLOTS];
  logic [NUM_LANES-1:0][5:0]        list_head;
  logic [NUM_LANES-1:0][5:0]        list_tail;
  logic [NUM_LANES-1:0][6:0]        list_count;
  logic [NUM_LANES-1:0]             head_known;
  logic [NUM_LANES-1:0][5:0]        head_set;
  logic [NUM_LANES-1:0]             head_way;
  logic [NUM_LANES-1:0]             head_error;
  logic                             refresh_valid;
  logic [2:0]                       refresh_lane;

  // write register
  logic                             write_valid;
  logic [5:0]                       write_slot;
  logic [511:0]                     write_data;
  logic                             write_load;
  logic                             write_valid_next;
  logic [5:0]                       allocate_slot;

  // drain selection
  logic [NUM_LANES-1:0]             lane_ready;
  logic [NUM_LANES-1:0]             in_flight;
  logic [NUM_LANES-1:0]             eligible;
  logic [2:0]                       select_pointer;
  logic [2:0]                       select_lane;
  logic                             select_any;

  // macro port schedule
  logic                             read_want;
  logic                             read_waited;
  logic                             read_waited_next;
  logic                             forced_read;
  logic                             write_go;
  logic                             read_go;
  logic                             macro_enable;
  logic [5:0]                       macro_address;
  logic [511:0]                     read_data;

  // macro output stage and drain register
  logic                             output_valid;
  logic [2:0]                       output_lane;
  logic [5:0]                       output_slot;
  logic                             drain_valid;
  logic [2:0]                       drain_lane;
  logic [5:0]                       drain_slot;
  logic [511:0]                     drain_data;
  logic                             drain_move;
  logic                             drain_accept;

  logic                             lists_busy;

  always_comb begin
    lists_busy = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lists_busy = lists_busy | (list_count[lane] != 7'd0);
    end
  end

  assign gate_enable = beat_valid | write_valid | lists_busy | output_valid | drain_valid | refresh_valid | read_waited | !rst_n;

  gpf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // lowest free slot; the read port reserves one per request, so one is free
  always_comb begin
    allocate_slot = 6'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        allocate_slot = 6'(slot);
      end
    end
  end

  // each lane sees its own head line, so its ready tells whether it would take it
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      fill_set[lane] = head_set[lane];
      fill_way[lane] = head_way[lane];
      fill_error[lane] = head_error[lane];
      fill_valid[lane] = drain_valid & (drain_lane == 3'(lane));
    end
  end

  assign fill_data = drain_data;
  assign drain_accept = |(fill_valid & fill_ready);
  assign slot_release = drain_accept;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      eligible[lane] = lane_ready[lane] & head_known[lane] & (list_count[lane] != 7'd0) & !in_flight[lane] & !(write_valid & (write_slot == list_head[lane]));
    end
  end

  always_comb begin
    select_any = 1'b0;
    select_lane = 3'd0;
    for (int step = NUM_LANES - 1; step >= 0; step--) begin
      logic [2:0] lane;
      lane = 3'((int'(select_pointer) + 1 + step) % NUM_LANES);
      if (eligible[lane]) begin
        select_any = 1'b1;
        select_lane = 3'(lane);
      end
    end
  end

  // writes go first; a read that lost once wins the next cycle
  assign drain_move = output_valid & !drain_valid;
  assign read_want = select_any & (!output_valid | drain_move);
  assign forced_read = read_want & read_waited;
  assign write_go = write_valid & !forced_read;
  assign read_go = read_want & !write_go;
  assign read_waited_next = read_want & write_go;

  assign write_load = beat_valid & (!write_valid | write_go);
  assign beat_accept = write_load;
  assign write_valid_next = write_load | (write_valid & !write_go);

  assign macro_enable = write_go | read_go;
  assign macro_address = write_go ? write_slot : list_head[select_lane];

  gpf_sram_1rw_64x256 u_sram_low (
    .clk(gated_clk),
    .enable(macro_enable),
    .write(write_go),
    .addr(macro_address),
    .write_data(write_data[255:0]),
    .read_data(read_data[255:0])
  );

  gpf_sram_1rw_64x256 u_sram_high (
    .clk(gated_clk),
    .enable(macro_enable),
    .write(write_go),
    .addr(macro_address),
    .write_data(write_data[511:256]),
    .read_data(read_data[511:256])
  );

  always_ff @(posedge gated_clk) begin
    if (write_load) begin
      write_slot <= allocate_slot;
      write_data <= beat_data;
    end
    if (drain_move) begin
      drain_data <= read_data;
      drain_lane <= output_lane;
      drain_slot <= output_slot;
    end
    if (read_go) begin
      output_lane <= select_lane;
      output_slot <= list_head[select_lane];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_waited <= 1'b0;
      output_valid <= 1'b0;
      drain_valid <= 1'b0;
      select_pointer <= 3'(NUM_LANES - 1);
      lane_ready <= '0;
      in_flight <= '0;
      slot_free <= '1;
    end else begin
      write_valid <= write_valid_next;
      read_waited <= read_waited_next;
      if (read_go) begin
        output_valid <= 1'b1;
        select_pointer <= select_lane;
      end else if (drain_move) begin
        output_valid <= 1'b0;
      end
      if (drain_move) begin
        drain_valid <= 1'b1;
      end else if (drain_accept) begin
        drain_valid <= 1'b0;
      end
      lane_ready <= fill_ready;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (read_go & (select_lane == 3'(lane))) begin
          in_flight[lane] <= 1'b1;
        end else if (drain_accept & (drain_lane == 3'(lane))) begin
          in_flight[lane] <= 1'b0;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_load & (allocate_slot == 6'(slot))) begin
          slot_free[slot] <= 1'b0;
        end else if (drain_accept & (drain_slot == 6'(slot))) begin
          slot_free[slot] <= 1'b1;
        end
      end
    end
  end

  // slot description at arrival
  always_ff @(posedge gated_clk) begin
    if (write_load) begin
      slot_set[allocate_slot] <= beat_set;
      slot_way[allocate_slot] <= beat_way;
      slot_error[allocate_slot] <= beat_error;
      if (list_count[beat_lane] != 7'd0) begin
        slot_next[list_tail[beat_lane]] <= allocate_slot;
      end
    end
  end

  // lists: append at arrival, advance at acceptance, head description a cycle later
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      list_count <= '0;
      head_known <= '0;
      refresh_valid <= 1'b0;
      refresh_lane <= 3'd0;
    end else begin
      refresh_valid <= 1'b0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        logic push;
        logic pop;
        push = write_load & (beat_lane == 3'(lane));
        pop = drain_accept & (drain_lane == 3'(lane));
        list_count[lane] <= list_count[lane] + {6'd0, push} - {6'd0, pop};
        if (push) begin
          list_tail[lane] <= allocate_slot;
        end
        if (push & ((list_count[lane] == 7'd0) | (pop & (list_count[lane] == 7'd1)))) begin
          list_head[lane] <= allocate_slot;
          head_set[lane] <= beat_set;
          head_way[lane] <= beat_way;
          head_error[lane] <= beat_error;
          head_known[lane] <= 1'b1;
        end else if (pop) begin
          list_head[lane] <= slot_next[list_head[lane]];
          head_known[lane] <= 1'b0;
          if (list_count[lane] != 7'd1) begin
            refresh_valid <= 1'b1;
            refresh_lane <= 3'(lane);
          end
        end else if (refresh_valid & (refresh_lane == 3'(lane))) begin
          head_set[lane] <= slot_set[list_head[lane]];
          head_way[lane] <= slot_way[list_head[lane]];
          head_error[lane] <= slot_error[list_head[lane]];
          head_known[lane] <= 1'b1;
        end
      end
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

  beat_lane_exists : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(beat_valid & (int'(beat_lane) >= NUM_LANES)));
  slot_available : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(write_load & !slot_free[allocate_slot]));
  // a line is read for a lane only while its staging register is empty, so the drain bus never waits
  drain_taken : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(drain_valid & !(|(fill_valid & fill_ready))));
  drain_is_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(drain_valid & (drain_slot != list_head[drain_lane])));

endmodule
