module gpf_offset_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // offset read data
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [511:0] r_data,
  input  logic [5:0]   r_id,
  input  logic         r_error,
  input  logic         r_last,

  // slot allocation by the reader
  input  logic         alloc_armed,
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic         alloc_two_beat,

  // bypass from the r register
  output logic         bypass_valid,
  output logic [5:0]   bypass_id,
  output logic         bypass_last,
  output logic         bypass_error,
  output logic [511:0] bypass_data,

  // slot state
  output logic [63:0]  slot_ready,
  output logic [63:0]  slot_error,

  // line read by the distributor
  input  logic         read_request,
  input  logic [5:0]   read_slot,
  output logic         read_grant,
  output logic [511:0] read_data,

  output logic         busy
);

  logic         gated_clk;
  logic         clock_on;
  logic         lines_held;
  logic         port_clk;

  // beats of allocated reads not yet sampled
  logic [6:0]   beats_open;
  logic [6:0]   beats_open_next;
  logic         reads_open;

  // port registers
  logic         port_valid;
  logic [511:0] port_data;
  logic [5:0]   port_id;
  logic         port_last;
  logic         port_error;
  logic         port_ready;
  logic         beat;

  // skid buffer
  logic [511:0] skid_data [2];
  logic [5:0]   skid_id [2];
  logic         skid_last [2];
  logic         skid_error [2];
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_empty;
  logic         skid_put;
  logic         skid_take;
  logic [2:0]   stored;

  // r register
  logic         hold_valid;
  logic [511:0] hold_data;
  logic [5:0]   hold_id;
  logic         hold_last;
  logic         hold_error;
  logic         hold_free;
  logic         hold_load;
  logic         hold_valid_next;
  logic         read_waited;
  logic         write_now;
  logic [5:0]   write_slot;
  logic [63:0]  two_beat;
  logic [5:0]   macro_addr;
  logic         macro_enable;
  logic [5:0]   alloc_next_slot;

  // port registers: valid and ready at every edge, the beat while a read is open
  always_ff @(posedge clk) begin
    port_valid <= r_valid;
    port_ready <= r_ready;
  end

  always_ff @(posedge port_clk) begin
    port_data <= r_data;
    port_id <= r_id;
    port_last <= r_last;
    port_error <= r_error;
  end

  // A line is allocated in the cycle before its AR request is loaded, so reads_open is 1 from at least a
  // cycle before its first beat can arrive and falls in the cycle after its last beat was sampled.
  assign beats_open_next = beats_open + (alloc_valid ? {6'd0, 1'b1} + {6'd0, alloc_two_beat} : 7'd0)
                           - {6'd0, beat};

  gpf_clock_gate u_port_gate (
    .clk(clk),
    .enable(reads_open),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  // clock gate, opened a cycle ahead by registers alone: a beat in the port registers, a line in the r
  // register or the skid buffer, a read that waited, or a vertex in the reader that may allocate
  assign clock_on = port_valid | lines_held | read_waited | alloc_armed;

  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(clock_on | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // port arbitration: a read that waited a cycle takes the macro, else the r register writes. A read is
  // granted only while the clock runs; one that arrives at a stopped clock waits a cycle and opens it.
  assign beat = port_valid & port_ready;
  assign skid_empty = skid_count == 2'd0;
  assign write_now = hold_valid & !read_waited;
  assign read_grant = read_request & clock_on & (!hold_valid | read_waited);
  assign hold_free = !hold_valid | !read_waited;
  assign hold_load = hold_free & (beat | !skid_empty);
  assign skid_take = hold_free & !skid_empty;
  assign skid_put = beat & !(hold_free & skid_empty);
  assign skid_count_next = skid_count + {1'b0, skid_put} - {1'b0, skid_take};
  assign hold_valid_next = hold_load | (hold_valid & read_waited);

  // r_ready is a register, so two more beats can arrive after it falls: the one in the port registers and
  // the one at the pins. It stays high only while the r register and the skid buffer keep room for both.
  assign stored = {1'b0, skid_count} + {2'd0, hold_valid} + {2'd0, beat} + {2'd0, r_ready};

  // lines_held copies hold_valid or a nonempty skid buffer, so that the gate's enable does not share their
  // nets, which select the 512-bit r register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready <= 1'b0;
      read_waited <= 1'b0;
      lines_held <= 1'b0;
    end else begin
      r_ready <= stored <= {2'd1, write_now};
      read_waited <= read_request & !read_grant;
      lines_held <= hold_valid_next | (skid_count_next != 2'd0);
    end
  end

  // open beats; alloc_valid comes with alloc_armed and a beat with port_valid, so the gated clock runs
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beats_open <= '0;
      reads_open <= 1'b0;
    end else begin
      beats_open <= beats_open_next;
      reads_open <= beats_open_next != 7'd0;
    end
  end

  // skid buffer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= '0;
    end else begin
      if (skid_put) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (skid_take) begin
        skid_read_ptr <= !skid_read_ptr;
      end
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (skid_put) begin
      skid_data[skid_write_ptr] <= port_data;
      skid_id[skid_write_ptr] <= port_id;
      skid_last[skid_write_ptr] <= port_last;
      skid_error[skid_write_ptr] <= port_error;
    end
  end

  // r register, in order from the skid buffer, else straight from the port registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold_load) begin
      if (skid_empty) begin
        hold_data <= port_data;
        hold_id <= port_id;
        hold_last <= port_last;
        hold_error <= port_error;
      end else begin
        hold_data <= skid_data[skid_read_ptr];
        hold_id <= skid_id[skid_read_ptr];
        hold_last <= skid_last[skid_read_ptr];
        hold_error <= skid_error[skid_read_ptr];
      end
    end
  end

  // second beat of a two-beat burst goes to the next slot
  assign write_slot = hold_id + {5'd0, two_beat[hold_id] & hold_last};

  // slot flags
  assign alloc_next_slot = alloc_slot + 6'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
      slot_error <= '0;
      two_beat <= '0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (write_now && write_slot == 6'(slot)) begin
          slot_ready[slot] <= 1'b1;
          slot_error[slot] <= hold_error;
        end else if (alloc_valid && (alloc_slot == 6'(slot) || (alloc_two_beat && alloc_next_slot == 6'(slot)))) begin
          slot_ready[slot] <= 1'b0;
          slot_error[slot] <= 1'b0;
        end
        if (alloc_valid && alloc_slot == 6'(slot)) begin
          two_beat[slot] <= alloc_two_beat;
        end
      end
    end
  end

  // line macros, low and high half at one address
  assign macro_enable = write_now | read_grant;
  assign macro_addr = write_now ? write_slot : read_slot;

  gpf_sram_1rw_64x256 u_sram_low (
    .clk(gated_clk),
    .enable(macro_enable),
    .write(write_now),
    .addr(macro_addr),
    .write_data(hold_data[255:0]),
    .read_data(read_data[255:0])
  );

  gpf_sram_1rw_64x256 u_sram_high (
    .clk(gated_clk),
    .enable(macro_enable),
    .write(write_now),
    .addr(macro_addr),
    .write_data(hold_data[511:256]),
    .read_data(read_data[511:256])
  );

  assign bypass_valid = hold_valid;
  assign bypass_id = hold_id;
  assign bypass_last = hold_last;
  assign bypass_error = hold_error;
  assign bypass_data = hold_data;
  assign busy = hold_valid | !skid_empty | beat;

endmodule
