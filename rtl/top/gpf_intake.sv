module gpf_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        port_open,
  input  logic        fi_valid,
  output logic        fi_ready,
  input  logic [31:0] fi_vertex,
  input  logic [5:0]  fi_tag,
  input  logic        fi_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_vertex,
  output logic [5:0]  out_tag,
  output logic        out_last,
  output logic        busy
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 39;

  logic             gated_clk;
  logic [3:0]       write_ptr;
  logic [3:0]       read_ptr;
  logic             empty;
  logic             full_next;
  logic [3:0]       count;
  logic             ready;
  logic             push;
  logic             pop;
  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [ENTRY_WIDTH-1:0] head;

  // clock gate
  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(fi_valid | !empty | (ready != enable) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign empty = write_ptr == read_ptr;
  // fi_ready leaves from a flop, set from the next count
  assign fi_ready = ready & port_open;
  assign push = fi_valid & fi_ready;
  assign pop = out_valid & out_ready;
  assign full_next = (count == 4'd8 && !pop) || (count == 4'd7 && push && !pop);

  // pointers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      ready <= 1'b0;
      count <= '0;
    end else begin
      ready <= enable & !full_next;
      count <= count + {3'd0, push} - {3'd0, pop};
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
    end
  end

  // storage
  always_ff @(posedge gated_clk) begin
    if (push) begin
      entries[write_ptr[2:0]] <= {fi_last, fi_tag, fi_vertex};
    end
  end

  assign head = entries[read_ptr[2:0]];
  assign out_valid = !empty;
  assign out_vertex = head[31:0];
  assign out_tag = head[37:32];
  assign out_last = head[38];
  assign busy = !empty;

endmodule
