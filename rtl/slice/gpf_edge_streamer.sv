module gpf_edge_streamer #(
  parameter int NUM_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [39:6] cfg_edge_base,
  // chunk command from the queue
  input  logic        command_valid,
  input  logic [5:0]  command_tag,
  input  logic [31:0] command_begin,
  input  logic [8:0]  command_count,
  output logic        command_take,
  // burst request to the read port
  output logic        request_valid,
  output logic [39:0] request_address,
  output logic [7:0]  request_length,
  input  logic        request_accept,
  // edge buffer line slots
  input  logic        slot_release,
  // chunk descriptions to the dispatch, in issue order
  output logic        chunk_valid,
  output logic [5:0]  chunk_tag,
  output logic [3:0]  chunk_first_word,
  output logic [3:0]  chunk_last_word,
  output logic [4:0]  chunk_lines,
  output logic [2:0]  chunk_lane,
  input  logic        chunk_pop
);

  localparam int CHUNK_DEPTH = 16;
  localparam int CHUNK_WIDTH = 6 + 4 + 4 + 5 + 3;
  localparam int SLOTS = 64;
  localparam int BURST_LINES = 8;

  logic                   gated_clk;
  logic                   gate_enable;

  // burst state
  logic                   active;
  logic [33:0]            line_address;
  logic [4:0]             lines_left_minus_one;
  logic [5:0]             burst_lines_left;
  logic [27:0]            first_line;
  logic [5:0]             pending_tag;
  logic [3:0]             pending_first_word;
  logic [3:0]             pending_last_word;
  logic [4:0]             pending_lines;
  logic                   chunk_push;
  logic [5:0]             burst_last;
  logic [5:0]             to_page_end;
  logic [6:0]             free_slots;
  logic                   burst_issue;

  // command decode
  logic [8:0]             last_edge_offset;
  logic [4:0]             command_lines_minus_one;
  logic [2:0]             first_lane;

  // chunk fifo
  logic [CHUNK_WIDTH-1:0] chunks [CHUNK_DEPTH];
  logic [3:0]             chunk_read_pointer;
  logic [3:0]             chunk_write_pointer;
  logic [4:0]             chunk_count;
  logic                   chunk_room;

  assign gate_enable = active | command_valid | chunk_push | slot_release | (chunk_count != 5'd0) | !rst_n;

  gpf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // line count of a chunk, up to 17 when unaligned
  assign last_edge_offset = {5'd0, command_begin[3:0]} + command_count - 9'd1;
  assign command_lines_minus_one = last_edge_offset[8:4];

  // one slot is kept for the push one cycle after the take
  assign chunk_room = (chunk_count < 5'(CHUNK_DEPTH - 1)) | ((chunk_count == 5'(CHUNK_DEPTH - 1)) & !chunk_push);
  assign command_take = command_valid & !active & chunk_room & rst_n;

  // bursts stop at the 4 kb page end; a page holds 64 lines
  assign to_page_end = ~line_address[5:0];
  // bursts are cut to eight lines, so eight free slots always cover the next one
  assign burst_lines_left = ({1'b0, lines_left_minus_one} < 6'(BURST_LINES - 1)) ? {1'b0, lines_left_minus_one} : 6'(BURST_LINES - 1);
  assign burst_last = (burst_lines_left < to_page_end) ? burst_lines_left : to_page_end;

  assign request_valid = active & (free_slots >= 7'(BURST_LINES));
  assign request_address = {line_address, 6'd0};
  assign request_length = {2'b0, burst_last};
  assign burst_issue = request_valid & request_accept;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      chunk_push <= 1'b0;
    end else begin
      chunk_push <= command_take;
      if (command_take) begin
        active <= 1'b1;
      end else if (burst_issue & ({1'b0, lines_left_minus_one} == burst_last)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (command_take) begin
      line_address <= cfg_edge_base[39:6] + {6'd0, command_begin[31:4]};
      lines_left_minus_one <= command_lines_minus_one;
      first_line <= command_begin[31:4];
      pending_tag <= command_tag;
      pending_first_word <= command_begin[3:0];
      pending_last_word <= last_edge_offset[3:0];
      pending_lines <= command_lines_minus_one + 5'd1;
    end else if (burst_issue) begin
      line_address <= line_address + {28'd0, burst_last} + 34'd1;
      lines_left_minus_one <= lines_left_minus_one - burst_last[4:0] - 5'd1;
    end
  end

  // line slots, reserved at issue and returned by the dispatch
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      free_slots <= 7'(SLOTS);
    end else begin
      free_slots <= free_slots - (burst_issue ? {1'b0, burst_last} + 7'd1 : 7'd0) + {6'd0, slot_release};
    end
  end

  // lane of the first line for error gathers
  assign first_lane = 3'(first_line % 28'(NUM_LANES));

  always_ff @(posedge gated_clk) begin
    if (chunk_push) begin
      chunks[chunk_write_pointer] <= {pending_tag, pending_first_word, pending_last_word, pending_lines, first_lane};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      chunk_read_pointer <= 4'd0;
      chunk_write_pointer <= 4'd0;
      chunk_count <= 5'd0;
    end else begin
      if (chunk_push) begin
        chunk_write_pointer <= chunk_write_pointer + 4'd1;
      end
      if (chunk_pop) begin
        chunk_read_pointer <= chunk_read_pointer + 4'd1;
      end
      chunk_count <= chunk_count + {4'd0, chunk_push} - {4'd0, chunk_pop};
    end
  end

  assign chunk_valid = (chunk_count != 5'd0);
  assign {chunk_tag, chunk_first_word, chunk_last_word, chunk_lines, chunk_lane} = chunks[chunk_read_pointer];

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

  no_pop_when_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(chunk_pop & !chunk_valid));
  slots_bounded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) free_slots <= 7'(SLOTS));

endmodule
