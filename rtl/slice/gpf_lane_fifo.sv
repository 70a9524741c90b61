module gpf_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       pop_data,
  output logic [COUNT_WIDTH-1:0] count
);

  // entries shift toward the head, so that the outputs come straight from flops
  logic [WIDTH-1:0] entries [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // the first free entry takes push_data in every cycle, so that a late push
  // reaches only the count
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop) begin
        if (count == COUNT_WIDTH'(index + 1)) begin
          entries[index] <= push_data;
        end else if (index < DEPTH - 1) begin
          entries[index] <= entries[(index + 1) % DEPTH];
        end
      end else if (count == COUNT_WIDTH'(index)) begin
        entries[index] <= push_data;
      end
    end
  end

  assign pop_data = entries[0];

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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(push && !pop && count == COUNT_WIDTH'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(pop && count == '0));

endmodule
