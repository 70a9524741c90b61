module gpf_cmd_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [5:0]  push_tag,
  input  logic [31:0] push_begin,
  input  logic [8:0]  push_count,
  output logic        head_valid,
  output logic [5:0]  head_tag,
  output logic [31:0] head_begin,
  output logic [8:0]  head_count,
  input  logic        head_take,
  output logic        entry_freed
);

  localparam int ENTRY_WIDTH = 6 + 32 + 9;

  logic                   gated_clk;
  logic                   gate_enable;
  logic [ENTRY_WIDTH-1:0] entries [gpf_pkg::CMD_QUEUE_DEPTH];
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [2:0]             count;
  logic                   empty;
  logic                   bypass;
  logic                   store;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] stored_head;

  assign empty = (count == 3'd0);
  assign push_entry = {push_tag, push_begin, push_count};
  assign stored_head = entries[read_pointer];

  // an empty queue presents the incoming command in its own cycle
  assign bypass = empty & push_valid;
  assign head_valid = !empty | push_valid;
  assign {head_tag, head_begin, head_count} = empty ? push_entry : stored_head;
  assign store = push_valid & !(bypass & head_take);
  assign entry_freed = head_valid & head_take;

  assign gate_enable = push_valid | !empty | !rst_n;

  gpf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (store) begin
      entries[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (entry_freed & !bypass) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (store & !(entry_freed & !bypass)) begin
        count <= count + 3'd1;
      end else if (!store & entry_freed & !bypass) begin
        count <= count - 3'd1;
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

  // the top holds one credit per entry
  overflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(push_valid & (count == 3'(gpf_pkg::CMD_QUEUE_DEPTH)) & !head_take));

endmodule
