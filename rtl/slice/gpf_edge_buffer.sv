module gpf_edge_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // edge beat in the r register
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_error,
  output logic         beat_accept,
  // oldest line towards the dispatch
  output logic         line_valid,
  output logic [511:0] line_data,
  output logic         line_error,
  input  logic         line_ready
);

  logic         gated_clk;
  logic         gate_enable;

  // ring pointers in arrival order
  logic [5:0]   tail;
  logic [5:0]   head;
  logic [6:0]   stored_count;
  logic [63:0]  slot_error;

  // write register
  logic         write_valid;
  logic [5:0]   write_slot;
  logic [511:0] write_data;
  logic         write_error;
  logic         write_load;
  logic         write_valid_next;
  logic         write_needed;
  logic [6:0]   stored_count_next;

  // macro port schedule
  logic         read_want;
  logic         read_waited;
  logic         read_waited_next;
  logic         forced_read;
  logic         write_go;
  logic         read_go;
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [511:0] read_data;

  // read data held at the macro output
  logic         prefetch_valid;
  logic         prefetch_error;

  // line sources, oldest first
  logic         from_prefetch;
  logic         from_write;
  logic         from_beat;
  logic         take;

  assign gate_enable = beat_valid | write_valid | prefetch_valid | (stored_count != 7'd0) | read_waited | !rst_n;

  gpf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign from_prefetch = prefetch_valid;
  assign from_write = !prefetch_valid & write_valid & (stored_count == 7'd0);
  assign from_beat = !prefetch_valid & !write_valid & (stored_count == 7'd0) & beat_valid;
  assign line_valid = from_prefetch | from_write | from_beat;
  assign take = line_valid & line_ready;

  always_comb begin
    if (from_prefetch) begin
      line_data = read_data;
      line_error = prefetch_error;
    end else if (from_write) begin
      line_data = write_data;
      line_error = write_error;
    end else begin
      line_data = beat_data;
      line_error = beat_error;
    end
  end

  // the write register goes to the macros only when the next beat needs it, so a
  // short dispatch stall costs no macro access; a needed write goes first, and a
  // read that lost once wins the next cycle
  assign write_needed = write_valid & beat_valid & !(from_write & take);
  assign read_want = (stored_count != 7'd0) & (!prefetch_valid | take);
  assign forced_read = read_want & read_waited;
  assign write_go = write_needed & !forced_read;
  assign read_go = read_want & !write_go;
  assign read_waited_next = read_want & write_go;

  // the beat waits in the r register only behind a forced read
  assign write_load = beat_valid & !(from_beat & take) & (!write_valid | write_go | (from_write & take));
  assign beat_accept = (from_beat & take) | write_load;
  assign write_valid_next = write_load | (write_valid & !write_go & !(from_write & take));
  assign stored_count_next = stored_count + {6'd0, write_go} - {6'd0, read_go};

  assign macro_enable = write_go | read_go;
  assign macro_address = write_go ? write_slot : head;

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
    if (!rst_n) begin
      tail <= 6'd0;
      head <= 6'd0;
      stored_count <= 7'd0;
      write_valid <= 1'b0;
      read_waited <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      write_valid <= write_valid_next;
      read_waited <= read_waited_next;
      if (write_load) begin
        tail <= tail + 6'd1;
      end
      if (read_go | (from_write & take)) begin
        head <= head + 6'd1;
      end
      stored_count <= stored_count_next;
      if (read_go) begin
        prefetch_valid <= 1'b1;
      end else if (from_prefetch & take) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_load) begin
      write_slot <= tail;
      write_data <= beat_data;
      write_error <= beat_error;
    end
    if (write_go) begin
      slot_error[write_slot] <= write_error;
    end
    if (read_go) begin
      prefetch_error <= slot_error[head];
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

  no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) stored_count <= 7'd64);

endmodule
