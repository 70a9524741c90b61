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
  output logic        taken,
  output logic [5:0]  taken_tag,
  output logic        busy
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 39;

  logic             gated_clk;
  logic             port_valid;
  logic [31:0]      port_vertex;
  logic [5:0]       port_tag;
  logic             port_last;
  logic             offered;
  logic [3:0]       write_ptr;
  logic [3:0]       read_ptr;
  logic             empty;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             room;
  logic             ready;
  logic             push;
  logic             pop;
  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [ENTRY_WIDTH-1:0] head;

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= fi_valid;
    port_vertex <= fi_vertex;
    port_tag <= fi_tag;
    port_last <= fi_last;
    offered <= fi_ready;
  end

  // clock gate
  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(port_valid | !empty | (ready != enable) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign empty = write_ptr == read_ptr;
  assign fi_ready = ready & port_open;
  assign push = port_valid & offered;
  assign pop = out_valid & out_ready;
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  // fi_ready is a register, so a vertex can still arrive in each of the two cycles after it falls. It
  // stays high only while the fifo keeps a place for the vertex in the port registers and one more.
  assign room = fi_ready ? count_next <= 4'd6 : count_next <= 4'd7;

  // pointers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      ready <= 1'b0;
      count <= '0;
    end else begin
      ready <= enable & room;
      count <= count_next;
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
      entries[write_ptr[2:0]] <= {port_last, port_tag, port_vertex};
    end
  end

  assign head = entries[read_ptr[2:0]];
  assign out_valid = !empty;
  assign out_vertex = head[31:0];
  assign out_tag = head[37:32];
  assign out_last = head[38];
  assign taken = push;
  assign taken_tag = port_tag;
  assign busy = !empty | push;

endmodule
