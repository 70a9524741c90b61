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

// two pushes a cycle: the early one (a) takes the first free entry, the late one (b) the entry behind it,
// or the first free entry when a does not push. b reaches only the count and its entry's select.
module gpf_lane_fifo_two_push #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push_a,
  input  logic [WIDTH-1:0]       push_a_data,
  input  logic                   push_b,
  input  logic [WIDTH-1:0]       push_b_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       pop_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [WIDTH-1:0] first_data;

  assign first_data = push_a ? push_a_data : push_b_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push_a) + COUNT_WIDTH'(push_b) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop) begin
        if (count == COUNT_WIDTH'(index + 1)) begin
          entries[index] <= first_data;
        end else if (count == COUNT_WIDTH'(index)) begin
          entries[index] <= push_b_data;
        end else if (index < DEPTH - 1) begin
          entries[index] <= entries[(index + 1) % DEPTH];
        end
      end else if (count == COUNT_WIDTH'(index)) begin
        entries[index] <= first_data;
      end else if (index > 0 && count == COUNT_WIDTH'(index - 1)) begin
        entries[index] <= push_b_data;
      end
    end
  end

  assign pop_data = entries[0];

  logic [1:0] reset_low_history = 2'b00;
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    reset_low_history <= {reset_low_history[0], !rst_n};
    if (!rst_n && reset_low_history == 2'b11) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1)
                                int'(count) + int'(push_a) + int'(push_b) - int'(pop) <= DEPTH);
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(pop && count == '0));

endmodule
