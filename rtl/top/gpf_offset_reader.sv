module gpf_offset_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [39:6] cfg_off_base,
  input  logic [3:0]  cfg_arcache,
  input  logic [2:0]  cfg_arprot,
  input  logic        cfg_update,

  // vertices from the intake
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_vertex,
  input  logic [5:0]  in_tag,
  input  logic        in_last,

  // offset read address
  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [39:0] ar_addr,
  output logic [5:0]  ar_id,
  output logic [7:0]  ar_len,
  output logic [2:0]  ar_size,
  output logic [1:0]  ar_burst,
  output logic [3:0]  ar_cache,
  output logic [2:0]  ar_prot,

  // slot allocation in the offset buffer
  output logic        alloc_armed,
  output logic        alloc_valid,
  output logic [5:0]  alloc_slot,
  output logic        alloc_two_beat,

  // oldest slot still held by the distributor
  input  logic [6:0]  free_ptr,

  // vertex descriptor to the distributor
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [3:0]  desc_word,
  output logic [5:0]  desc_tag,
  output logic        desc_last,
  output logic        desc_two_lines,
  output logic [5:0]  desc_a_slot,
  output logic [5:0]  desc_a_id,
  output logic        desc_a_beat_last,
  output logic [5:0]  desc_b_slot,
  output logic [5:0]  desc_b_id,
  output logic        desc_b_beat_last,
  output logic [6:0]  desc_end_ptr,

  output logic        busy
);

  logic        gated_clk;

  // vertex register
  logic        vertex_valid;
  logic [31:0] vertex;
  logic [5:0]  vertex_tag;
  logic        vertex_last;

  // last line allocated
  logic        line_valid;
  logic [28:0] line_index;
  logic [5:0]  line_slot;
  logic [5:0]  line_id;
  logic        line_beat_last;

  logic [6:0]  alloc_ptr;
  logic [6:0]  slots_used;
  logic [6:0]  slots_free;
  logic [6:0]  alloc_ptr_next;

  logic [28:0] index_a;
  logic [28:0] index_b;
  logic        two_lines;
  logic        reuse;
  logic        straddle;
  logic [5:0]  page_line;
  logic        ar_free;
  logic        skid_valid;
  logic [39:0] skid_addr;
  logic [5:0]  skid_id;
  logic [7:0]  skid_len;
  logic [39:0] new_addr;
  logic        address_ready;
  logic [33:0] next_line_a_addr;
  logic [33:0] next_line_b_addr;
  logic [33:0] line_a_addr;
  logic [33:0] line_b_addr;
  logic        address_b;
  logic        ar_load;
  logic [28:0] ar_index;
  logic        ar_two_beat;
  logic        step;
  logic        step_push;
  logic [1:0]  slots_needed;
  logic        room;

  // clock gate
  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid | vertex_valid | ar_valid | skid_valid | cfg_update | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign ar_size = 3'b110;
  assign ar_burst = 2'b01;

  // line arithmetic relative to the base
  assign index_a = {1'b0, vertex[31:4]};
  assign index_b = index_a + 29'd1;
  assign two_lines = &vertex[3:0];
  assign reuse = line_valid && (line_index == index_a);
  assign page_line = cfg_off_base[11:6] + vertex[9:4];
  assign straddle = two_lines && (page_line == 6'h3f);

  assign slots_used = alloc_ptr - free_ptr;
  assign slots_free = 7'd64 - slots_used;
  // a second address register keeps ar_ready off the allocation path
  assign ar_free = !skid_valid;

  // a straddling pair is read as two single lines, the first one in its own step
  always_comb begin
    step = 1'b0;
    step_push = 1'b0;
    slots_needed = 2'd0;
    ar_load = 1'b0;
    ar_index = index_a;
    ar_two_beat = 1'b0;
    if (reuse) begin
      if (two_lines) begin
        slots_needed = 2'd1;
        ar_load = 1'b1;
        ar_index = index_b;
      end
      step_push = 1'b1;
    end else begin
      slots_needed = (two_lines && !straddle) ? 2'd2 : 2'd1;
      ar_load = 1'b1;
      ar_two_beat = two_lines && !straddle;
      step_push = !straddle;
    end
    room = ({5'd0, slots_needed} <= slots_free) && (ar_free || !ar_load) && (desc_ready || !step_push);
    step = vertex_valid && address_ready && room && !cfg_update;
  end

  assign in_ready = !vertex_valid || (step && step_push);
  assign alloc_valid = step && ar_load;
  assign alloc_slot = alloc_ptr[5:0];
  assign alloc_two_beat = ar_two_beat;
  assign alloc_ptr_next = alloc_ptr + {5'd0, slots_needed};

  // vertex register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      vertex_valid <= 1'b0;
    end else if (in_ready) begin
      vertex_valid <= in_valid;
    end
  end

  // A vertex can allocate only when it has been held for a cycle, so this copy of vertex_valid and
  // address_ready tells the offset buffer a cycle ahead that its slot flags may be written.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      alloc_armed <= 1'b0;
    end else begin
      alloc_armed <= vertex_valid & !in_ready;
    end
  end

  // line address: base plus index in blocks of seven bits, each added for both carries, so that
  // no carry ripples through the whole sum
  function automatic logic [33:0] line_address(input logic [33:0] base, input logic [27:0] index,
                                               input logic carry_in);
    logic [33:0] sum;
    logic        carry;
    logic [7:0]  block_zero;
    logic [7:0]  block_one;
    logic [5:0]  high_one;
    carry = carry_in;
    for (int block = 0; block < 4; block++) begin
      block_zero = {1'b0, base[7*block +: 7]} + {1'b0, index[7*block +: 7]};
      block_one = {1'b0, base[7*block +: 7]} + {1'b0, index[7*block +: 7]} + 8'd1;
      sum[7*block +: 7] = carry ? block_one[6:0] : block_zero[6:0];
      carry = carry ? block_one[7] : block_zero[7];
    end
    high_one = base[33:28] + 6'd1;
    sum[33:28] = carry ? high_one : base[33:28];
    return sum;
  endfunction

  assign next_line_a_addr = line_address(cfg_off_base[39:6], vertex[31:4], 1'b0);
  assign next_line_b_addr = line_address(cfg_off_base[39:6], vertex[31:4], 1'b1);

  always_ff @(posedge gated_clk) begin
    line_a_addr <= next_line_a_addr;
    line_b_addr <= next_line_b_addr;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      address_ready <= 1'b0;
    end else begin
      address_ready <= !(in_ready && in_valid);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_ready && in_valid) begin
      vertex <= in_vertex;
      vertex_tag <= in_tag;
      vertex_last <= in_last;
    end
  end

  // slot ring and last line
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      line_valid <= 1'b0;
    end else begin
      if (step) begin
        alloc_ptr <= alloc_ptr_next;
      end
      if (step && ar_load) begin
        line_valid <= 1'b1;
      end else if (cfg_update) begin
        line_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step && ar_load) begin
      line_index <= ar_two_beat ? index_b : ar_index;
      line_slot <= alloc_ptr[5:0] + {5'd0, ar_two_beat};
      line_id <= alloc_ptr[5:0];
      line_beat_last <= 1'b1;
    end
  end

  // read address registers
  // Both line addresses are added from the vertex register into registers of their own, so that
  // the reuse compare only selects between them; a vertex steps from the cycle after it arrives,
  // and the reader holds still in the cycle a new base arrives. The second address adds the index
  // with a carry in.
  assign address_b = reuse && two_lines;
  assign new_addr = {address_b ? line_b_addr : line_a_addr, 6'd0};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (ar_valid && ar_ready) begin
        ar_valid <= skid_valid || alloc_valid;
        skid_valid <= 1'b0;
      end else if (alloc_valid) begin
        ar_valid <= 1'b1;
        skid_valid <= ar_valid;
      end
    end
  end

  // ar_ready only loads the address registers, as in a register slice
  always_ff @(posedge gated_clk) begin
    if (!ar_valid || ar_ready) begin
      if (skid_valid) begin
        ar_addr <= skid_addr;
        ar_id <= skid_id;
        ar_len <= skid_len;
        ar_cache <= cfg_arcache;
        ar_prot <= cfg_arprot;
      end else if (alloc_valid) begin
        ar_addr <= new_addr;
        ar_id <= alloc_ptr[5:0];
        ar_len <= {7'd0, ar_two_beat};
        ar_cache <= cfg_arcache;
        ar_prot <= cfg_arprot;
      end
    end
  end

  // an allocation never meets a full skid register, which ar_free keeps free
  always_ff @(posedge gated_clk) begin
    if (alloc_valid) begin
      skid_addr <= new_addr;
      skid_id <= alloc_ptr[5:0];
      skid_len <= {7'd0, ar_two_beat};
    end
  end

  // descriptor
  assign desc_valid = step && step_push;
  assign desc_word = vertex[3:0];
  assign desc_tag = vertex_tag;
  assign desc_last = vertex_last;
  assign desc_two_lines = two_lines;
  assign desc_a_slot = reuse ? line_slot : alloc_ptr[5:0];
  assign desc_a_id = reuse ? line_id : alloc_ptr[5:0];
  assign desc_a_beat_last = reuse ? line_beat_last : !ar_two_beat;
  assign desc_b_slot = reuse ? alloc_ptr[5:0] : alloc_ptr[5:0] + 6'd1;
  assign desc_b_id = alloc_ptr[5:0];
  assign desc_b_beat_last = 1'b1;
  assign desc_end_ptr = alloc_ptr_next - 7'd1;

  assign busy = vertex_valid | ar_valid | skid_valid;

endmodule
