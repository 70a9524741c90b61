module gpf_completion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // vertices taken at the intake
  input  logic        vertex_taken,
  input  logic [5:0]  vertex_taken_tag,

  // issued deltas from the distributor
  input  logic        issued_valid,
  output logic        issued_ready,
  input  logic [5:0]  issued_tag,
  input  logic [15:0] issued_count,
  input  logic        issued_last,
  input  logic        issued_error,
  input  logic        issued_pending,

  // delivered deltas from the four slices
  input  logic [3:0]  delivered_valid,
  output logic [3:0]  delivered_ready,
  input  logic [23:0] delivered_tag,
  input  logic [63:0] delivered_count,
  input  logic [3:0]  delivered_error,
  input  logic [3:0]  delivered_pending,

  // frontier done
  input  logic        port_open_next,
  output logic        fd_valid,
  input  logic        fd_ready,
  output logic [5:0]  fd_tag,
  output logic        fd_error,

  // status
  input  logic        error_clear,
  output logic        error_valid,
  output logic [2:0]  error_source,
  output logic [5:0]  error_tag,
  output logic [31:0] frontiers_done,
  output logic        busy
);

  logic        gated_clk;
  logic        wake;

  // delivered relay, two entries for each slice
  logic [3:0]  relay_valid;
  logic [5:0]  relay_tag [4];
  logic [15:0] relay_count [4];
  logic [3:0]  relay_error;
  logic [3:0]  spare_valid;
  logic [5:0]  spare_tag [4];
  logic [15:0] spare_count [4];
  logic [3:0]  spare_error;

  // source arbitration
  logic [4:0]  source_valid;
  logic [4:0]  grant;
  logic [2:0]  grant_index;
  logic [4:0]  source_above;
  logic [4:0]  source_masked;
  logic        arbiter_valid;
  logic [5:0]  arbiter_tag;
  logic [15:0] arbiter_count;
  logic        arbiter_error;

  // take register, between the sources and the counter memory
  logic        take;
  logic [5:0]  take_tag;
  logic [15:0] take_count;
  logic        take_error;
  logic        take_issued;
  logic        take_last;
  logic [2:0]  take_source;

  // read stage
  logic        read_valid;
  logic [5:0]  read_tag;
  logic [15:0] read_issued_count;
  logic [15:0] read_delivered_count;
  logic        read_last;
  logic        read_error;
  logic [2:0]  read_source;
  logic        read_from_write;
  logic        read_from_written;
  logic        read_live;
  logic        read_last_flag;
  logic [63:0] macro_data;
  logic [31:0] old_issued;
  logic [31:0] old_delivered;
  logic [31:0] new_issued;
  logic [31:0] new_delivered;

  // write stage and the word written before it
  logic        write_valid;
  logic [5:0]  write_tag;
  logic [31:0] write_issued;
  logic [31:0] write_delivered;
  logic        write_last;
  logic        written_valid;
  logic [31:0] written_issued;
  logic [31:0] written_delivered;
  logic        frontier_done;

  // per-tag flags
  logic        opening;
  logic [5:0]  opening_tag;
  logic [63:0] open;
  logic [63:0] live;
  logic [63:0] last_flag;
  logic [63:0] error_flag;

  // done queue and its head
  logic [6:0]  done_queue [64];
  logic [6:0]  done_write_ptr;
  logic [6:0]  done_read_ptr;
  logic        done_empty;
  logic        done_pop;
  logic        head_valid;
  logic [5:0]  head_tag;
  logic        head_error;
  logic        head_offer;
  logic        head_taken;

  // done port, with the state of the last cycle
  logic        fd_ready_port;
  logic        fd_valid_last;
  logic [5:0]  fd_tag_last;
  logic        offer_last;
  logic        fd_fired;

  // clock gate
  // The enable is worked out a cycle ahead: each source's valid and each busy flag can rise only in
  // the cycle after one of the terms below.
  always_ff @(posedge clk) begin
    wake <= busy | issued_valid | issued_pending | (|delivered_pending) | (|relay_valid);
  end

  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(wake | error_clear | vertex_taken | opening | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // delivered relay
  // The slices' deltas pass through two entries here, so that the ready towards the far transport
  // registers is a register and the grant stays in the tracker.
  for (genvar slice = 0; slice < 4; slice++) begin : g_relay
    assign delivered_ready[slice] = !spare_valid[slice];

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        relay_valid[slice] <= 1'b0;
        spare_valid[slice] <= 1'b0;
      end else if (!relay_valid[slice] || grant[slice + 1]) begin
        relay_valid[slice] <= spare_valid[slice] || delivered_valid[slice];
        spare_valid[slice] <= 1'b0;
      end else if (delivered_valid[slice] && !spare_valid[slice]) begin
        spare_valid[slice] <= 1'b1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!relay_valid[slice] || grant[slice + 1]) begin
        if (spare_valid[slice]) begin
          relay_tag[slice] <= spare_tag[slice];
          relay_count[slice] <= spare_count[slice];
          relay_error[slice] <= spare_error[slice];
        end else begin
          relay_tag[slice] <= delivered_tag[6*slice +: 6];
          relay_count[slice] <= delivered_count[16*slice +: 16];
          relay_error[slice] <= delivered_error[slice];
        end
      end
      if (!spare_valid[slice]) begin
        spare_tag[slice] <= delivered_tag[6*slice +: 6];
        spare_count[slice] <= delivered_count[16*slice +: 16];
        spare_error[slice] <= delivered_error[slice];
      end
    end
  end

  // round robin over the distributor and the four slices
  // The register source_above marks the sources after the last granted one, so the grant is the
  // lowest valid source among them, else the lowest valid source.
  assign source_valid = {relay_valid, issued_valid};
  assign source_masked = source_valid & source_above;
  assign arbiter_valid = |source_valid;

  always_comb begin
    grant = '0;
    for (int source = 4; source >= 0; source--) begin
      if (source_masked != 5'd0 ? source_masked[source] : source_valid[source]) begin
        grant = 5'(5'd1 << source);
      end
    end
    grant_index = 3'd0;
    for (int source = 1; source < 5; source++) begin
      if (grant[source]) begin
        grant_index = 3'(source);
      end
    end
  end

  assign issued_ready = grant[0];

  always_comb begin
    arbiter_tag = grant[0] ? issued_tag : 6'd0;
    arbiter_count = grant[0] ? issued_count : 16'd0;
    arbiter_error = grant[0] && issued_error;
    for (int slice = 0; slice < 4; slice++) begin
      arbiter_tag = arbiter_tag | (grant[slice + 1] ? relay_tag[slice] : 6'd0);
      arbiter_count = arbiter_count | (grant[slice + 1] ? relay_count[slice] : 16'd0);
      arbiter_error = arbiter_error | (grant[slice + 1] && relay_error[slice]);
    end
  end

  // the granted delta is registered before the memory read, because the sources lie far apart
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= arbiter_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arbiter_valid) begin
      take_tag <= arbiter_tag;
      take_count <= arbiter_count;
      take_error <= arbiter_error;
      take_issued <= grant[0];
      take_last <= grant[0] & issued_last;
      take_source <= grant_index;
    end
  end

  gpf_sram_1r1w_64x64 u_sram_counts (
    .clk(gated_clk),
    .read_enable(take),
    .read_addr(take_tag),
    .read_data(macro_data),
    .write_enable(write_valid),
    .write_addr(write_tag),
    .write_data({write_delivered, write_issued}),
    .write_mask({64{1'b1}})
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      source_above <= '0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      if (arbiter_valid) begin
        for (int source = 0; source < 5; source++) begin
          source_above[source] <= (grant & 5'((5'd1 << source) - 5'd1)) != 5'd0;
        end
      end
      read_valid <= take;
      write_valid <= read_valid;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      read_from_write <= read_valid && read_tag == take_tag;
      read_from_written <= write_valid && write_tag == take_tag;
      read_live <= live[take_tag] || (read_valid && read_tag == take_tag);
      read_last_flag <= last_flag[take_tag] || (read_valid && read_tag == take_tag && read_last);
      read_tag <= take_tag;
      read_issued_count <= take_issued ? take_count : 16'd0;
      read_delivered_count <= take_issued ? 16'd0 : take_count;
      read_last <= take_last;
      read_error <= take_error;
      read_source <= take_source;
    end
  end

  // read-modify-write with bypass of the two newer words, selected at the take; the adders work in
  // four-bit carry-select blocks
  function automatic logic [31:0] add_select(input logic [31:0] left, input logic [15:0] right);
    logic [31:0] result;
    logic [4:0]  sum_zero;
    logic [4:0]  sum_one;
    logic [31:0] right_wide;
    logic        carry;
    carry = 1'b0;
    right_wide = {16'd0, right};
    for (int block = 0; block < 8; block++) begin
      sum_zero = {1'b0, left[4*block +: 4]} + {1'b0, right_wide[4*block +: 4]};
      sum_one = {1'b0, left[4*block +: 4]} + {1'b0, right_wide[4*block +: 4]} + 5'd1;
      result[4*block +: 4] = carry ? sum_one[3:0] : sum_zero[3:0];
      carry = carry ? sum_one[4] : sum_zero[4];
    end
    return result;
  endfunction

  always_comb begin
    if (read_from_write) begin
      old_issued = write_issued;
      old_delivered = write_delivered;
    end else if (read_from_written) begin
      old_issued = written_issued;
      old_delivered = written_delivered;
    end else if (read_live) begin
      old_issued = macro_data[31:0];
      old_delivered = macro_data[63:32];
    end else begin
      old_issued = '0;
      old_delivered = '0;
    end
    new_issued = add_select(old_issued, read_issued_count);
    new_delivered = add_select(old_delivered, read_delivered_count);
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      write_tag <= read_tag;
      write_issued <= new_issued;
      write_delivered <= new_delivered;
      write_last <= read_last_flag | read_last;
    end
    if (write_valid) begin
      written_issued <= write_issued;
      written_delivered <= write_delivered;
    end
  end

  assign frontier_done = write_valid && write_last && (write_issued == write_delivered);

  // flags; the entry is cleared in the cycle after the transfer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      live <= '0;
      last_flag <= '0;
      error_flag <= '0;
    end else begin
      for (int tag = 0; tag < 64; tag++) begin
        if (fd_fired && fd_tag_last == 6'(tag)) begin
          live[tag] <= 1'b0;
          last_flag[tag] <= 1'b0;
          error_flag[tag] <= 1'b0;
        end else if (read_valid && read_tag == 6'(tag)) begin
          live[tag] <= 1'b1;
          last_flag[tag] <= last_flag[tag] | read_last;
          error_flag[tag] <= error_flag[tag] | read_error;
        end
      end
    end
  end

  // A frontier is open from the intake of its first vertex to its done transfer, whatever its
  // counters hold, so that the busy summary also covers vertices without gathers.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      opening <= 1'b0;
      open <= '0;
    end else begin
      opening <= vertex_taken;
      for (int tag = 0; tag < 64; tag++) begin
        if (opening && opening_tag == 6'(tag)) begin
          open[tag] <= 1'b1;
        end else if (fd_fired && fd_tag_last == 6'(tag)) begin
          open[tag] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    opening_tag <= vertex_taken_tag;
  end

  // done queue, one entry per tag at most; an entry keeps the error flag of its frontier, which no
  // longer changes once the frontier is done
  assign done_empty = done_write_ptr == done_read_ptr;
  assign done_pop = !done_empty && (!head_valid || head_taken);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      done_write_ptr <= '0;
      done_read_ptr <= '0;
      head_valid <= 1'b0;
      frontiers_done <= '0;
    end else begin
      if (frontier_done) begin
        done_write_ptr <= done_write_ptr + 7'd1;
      end
      if (done_pop) begin
        done_read_ptr <= done_read_ptr + 7'd1;
        head_valid <= 1'b1;
      end else if (head_taken) begin
        head_valid <= 1'b0;
      end
      if (fd_fired) begin
        frontiers_done <= frontiers_done + 32'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frontier_done) begin
      done_queue[done_write_ptr[5:0]] <= {error_flag[write_tag], write_tag};
    end
    if (done_pop) begin
      {head_error, head_tag} <= done_queue[done_read_ptr[5:0]];
    end
  end

  // done port
  // fd_ready only loads the output registers, as in a register slice. The logic behind them learns
  // of a load from the registered ready one cycle later, so the head that was loaded is withdrawn
  // then and is not offered in that cycle.
  assign head_taken = offer_last && (!fd_valid_last || fd_ready_port);
  assign head_offer = head_valid && !head_taken;
  assign fd_fired = fd_valid_last && fd_ready_port;

  always_ff @(posedge clk) begin
    fd_ready_port <= fd_ready;
    fd_valid_last <= fd_valid;
    fd_tag_last <= fd_tag;
    offer_last <= head_offer;
  end

  always_ff @(posedge clk) begin
    if (!fd_valid || fd_ready) begin
      fd_tag <= head_tag;
      fd_error <= head_error;
    end
    fd_valid <= port_open_next && ((!fd_valid || fd_ready) ? head_offer : fd_valid);
  end

  // first error since the last clear
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_source <= '0;
      error_tag <= '0;
    end else if (read_valid && read_error && (!error_valid || error_clear)) begin
      error_valid <= 1'b1;
      error_source <= read_source;
      error_tag <= read_tag;
    end else if (error_clear) begin
      error_valid <= 1'b0;
    end
  end

  assign busy = (|open) || opening || (|live) || take || read_valid || write_valid || written_valid || !done_empty || head_valid || fd_valid
                || fd_fired;

endmodule
