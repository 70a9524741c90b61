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
  logic         hold_valid;
  logic [511:0] hold_data;
  logic [5:0]   hold_id;
  logic         hold_last;
  logic         hold_error;
  logic         read_waited;
  logic         write_now;
  logic         hold_valid_next;
  logic         read_waited_next;
  logic [5:0]   write_slot;
  logic [63:0]  two_beat;
  logic [5:0]   macro_addr;
  logic         macro_enable;
  logic [5:0]   alloc_next_slot;

  // clock gate, woken by the r channel
  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(r_valid | hold_valid | read_request | alloc_valid | read_waited | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // port arbitration: a read that already waited a cycle wins over the write. r_ready is a flop
  // of its own, because the read request comes too late for the output delay of the port.
  assign read_grant = read_request & (!hold_valid | read_waited);
  assign write_now = hold_valid & !read_grant;
  assign hold_valid_next = (r_valid & r_ready) | (hold_valid & !write_now);
  assign read_waited_next = read_request & !read_grant;

  // second beat of a two-beat burst goes to the next slot
  assign write_slot = hold_id + {5'd0, two_beat[hold_id] & hold_last};

  // r register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      read_waited <= 1'b0;
      r_ready <= 1'b1;
    end else begin
      hold_valid <= hold_valid_next;
      read_waited <= read_waited_next;
      r_ready <= !hold_valid_next | !read_waited_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (r_valid & r_ready) begin
      hold_data <= r_data;
      hold_id <= r_id;
      hold_last <= r_last;
      hold_error <= r_error;
    end
  end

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
  assign busy = hold_valid;

endmodule
