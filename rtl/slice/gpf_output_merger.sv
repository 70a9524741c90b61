module gpf_output_merger #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // pairs and error deliveries from the lanes
  input  logic [NUM_LANES-1:0]       pair_valid,
  output logic [NUM_LANES-1:0]       pair_ready,
  input  logic [NUM_LANES-1:0][31:0] pair_vertex,
  input  logic [NUM_LANES-1:0][31:0] pair_property,
  input  logic [NUM_LANES-1:0][5:0]  pair_tag,
  input  logic [NUM_LANES-1:0]       pair_error,
  // output port
  output logic                       out_valid,
  output logic [511:0]               out_data,
  output logic [7:0]                 out_mask,
  output logic [47:0]                out_tag,
  input  logic                       out_credit,
  output logic                       out_active,
  input  logic                       out_ready,
  // delivered deltas
  output logic                       cpl_valid,
  input  logic                       cpl_ready,
  output logic [5:0]                 cpl_tag,
  output logic [15:0]                cpl_count,
  output logic                       cpl_error
);

  localparam int CREDIT_WIDTH = 10;

  // lowest set bit, eight groups of eight
  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] first_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int group_index = 0; group_index < 8; group_index++) begin
      group_any[group_index] = |bits[8*group_index +: 8];
    end
    group = first_of_eight(group_any);
    return {group, first_of_eight(bits[8*group +: 8])};
  endfunction

  logic gated_clk;
  logic gate_enable;

  // port side on the free running clock
  logic                       ready_port;
  logic                       credit_port;
  logic [CREDIT_WIDTH-1:0]    credit;
  logic                       credit_nonzero;

  // one pair slot per lane
  logic [NUM_LANES-1:0]       slot_valid;
  logic [NUM_LANES-1:0][31:0] slot_vertex;
  logic [NUM_LANES-1:0][31:0] slot_property;
  logic [NUM_LANES-1:0][5:0]  slot_tag;
  logic [NUM_LANES-1:0]       slot_error;
  logic [NUM_LANES-1:0]       slot_pair;
  logic [NUM_LANES-1:0]       slot_leave;
  logic [NUM_LANES-1:0]       slot_load;
  logic                       send;
  logic                       near_overflow;

  // delivered this cycle, counted the next
  logic [NUM_LANES-1:0]       counted_valid;
  logic [NUM_LANES-1:0][5:0]  counted_tag;
  logic [NUM_LANES-1:0]       counted_error;
  logic                       counting;

  // per-tag delivered counters
  logic [gpf_pkg::NUM_TAGS-1:0][gpf_pkg::DELTA_WIDTH-1:0] delivered;
  logic [gpf_pkg::NUM_TAGS-1:0]        delivered_error;
  logic [gpf_pkg::NUM_TAGS-1:0]        delivered_nonzero;
  logic [gpf_pkg::NUM_TAGS-1:0]        delivered_high;
  logic                       offer_valid;
  logic [5:0]                 offer_tag;
  logic                       offer_load;
  logic                       delta_load;

  // round robin search, a cycle ahead of the offer
  logic                       search_valid;
  logic [5:0]                 search_tag;
  logic [5:0]                 search_pointer;
  logic                       search_load;
  logic [gpf_pkg::NUM_TAGS-1:0]        search_candidates;
  logic [gpf_pkg::NUM_TAGS-1:0]        search_upper;
  logic                       upper_any;
  logic [5:0]                 upper_first;
  logic                       lower_any;
  logic [5:0]                 lower_first;

  always_ff @(posedge clk) begin
    ready_port <= out_ready;
    credit_port <= out_credit;
  end

  // credit sampled during reset is not counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      out_active <= 1'b0;
    end else begin
      out_active <= 1'b1;
      if (!ready_port) begin
        credit <= '0;
      end else begin
        credit <= credit - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit_port & out_active);
      end
    end
  end

  assign credit_nonzero = (credit != '0);

  assign gate_enable = (|pair_valid) | (|slot_valid) | out_valid | counting | (|delivered_nonzero) | search_valid | offer_valid | cpl_valid | !rst_n;

  gpf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // a beat goes with credit and any pair; error deliveries need no credit
  assign slot_pair = slot_valid & ~slot_error;
  assign send = (|slot_pair) & credit_nonzero & ready_port & !near_overflow;
  assign slot_leave = !near_overflow ? ((send ? slot_pair : '0) | (slot_valid & slot_error)) : '0;
  assign pair_ready = ~slot_valid | slot_leave;
  assign slot_load = pair_valid & pair_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      out_valid <= 1'b0;
      counted_valid <= '0;
      counting <= 1'b0;
    end else begin
      slot_valid <= slot_load | (slot_valid & ~slot_leave);
      out_valid <= send;
      counted_valid <= slot_leave;
      counting <= |slot_leave;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (slot_load[lane]) begin
        slot_vertex[lane] <= pair_vertex[lane];
        slot_property[lane] <= pair_property[lane];
        slot_tag[lane] <= pair_tag[lane];
        slot_error[lane] <= pair_error[lane];
      end
    end
    counted_tag <= slot_tag;
    counted_error <= slot_error;
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      out_data <= '0;
      out_mask <= '0;
      out_tag <= '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (slot_pair[lane]) begin
          out_data[64*lane +: 64] <= {slot_property[lane], slot_vertex[lane]};
          out_mask[lane] <= 1'b1;
          out_tag[6*lane +: 6] <= slot_tag[lane];
        end
      end
    end
  end

  // stop at 2^16 - 32 so that the two counting stages never wrap a counter
  always_comb begin
    for (int tag = 0; tag < gpf_pkg::NUM_TAGS; tag++) begin
      delivered_high[tag] = &delivered[tag][gpf_pkg::DELTA_WIDTH-1:5];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      near_overflow <= 1'b0;
    end else begin
      near_overflow <= |delivered_high;
    end
  end

  // the nonzero flags follow the counters' next values, which never wrap
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      delivered <= '0;
      delivered_error <= '0;
      delivered_nonzero <= '0;
    end else begin
      for (int tag = 0; tag < gpf_pkg::NUM_TAGS; tag++) begin
        logic [3:0] added;
        logic       errored;
        added = 4'd0;
        errored = 1'b0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (counted_valid[lane] & (counted_tag[lane] == 6'(tag))) begin
            added = added + 4'd1;
            errored = errored | counted_error[lane];
          end
        end
        if (delta_load & (offer_tag == 6'(tag))) begin
          delivered[tag] <= {12'd0, added};
          delivered_error[tag] <= errored;
          delivered_nonzero[tag] <= (added != 4'd0);
        end else begin
          delivered[tag] <= delivered[tag] + {12'd0, added};
          delivered_error[tag] <= delivered_error[tag] | errored;
          delivered_nonzero[tag] <= delivered_nonzero[tag] | (added != 4'd0);
        end
      end
    end
  end

  // the search skips the offered tag, whose counter may clear now, and the
  // searched tag, which may become the offer. so a tag found stays nonzero.
  always_comb begin
    for (int tag = 0; tag < gpf_pkg::NUM_TAGS; tag++) begin
      search_candidates[tag] = delivered_nonzero[tag] & !(offer_valid & (offer_tag == 6'(tag)))
                               & !(search_valid & (search_tag == 6'(tag)));
      search_upper[tag] = search_candidates[tag] & (6'(tag) > search_pointer);
    end
  end

  assign upper_any = |search_upper;
  assign upper_first = first_set(search_upper);
  assign lower_any = |search_candidates;
  assign lower_first = first_set(search_candidates);

  assign search_load = !search_valid | offer_load;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      search_tag <= 6'd0;
      search_pointer <= 6'd63;
    end else if (search_load) begin
      search_valid <= lower_any;
      if (upper_any) begin
        search_tag <= upper_first;
        search_pointer <= upper_first;
      end else if (lower_any) begin
        search_tag <= lower_first;
        search_pointer <= lower_first;
      end
    end
  end

  assign delta_load = offer_valid & !cpl_valid;
  assign offer_load = search_valid & (!offer_valid | delta_load);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_tag <= 6'd0;
      cpl_valid <= 1'b0;
    end else begin
      if (offer_load) begin
        offer_valid <= 1'b1;
        offer_tag <= search_tag;
      end else if (delta_load) begin
        offer_valid <= 1'b0;
      end
      if (delta_load) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (delta_load) begin
      cpl_tag <= offer_tag;
      cpl_count <= delivered[offer_tag];
      cpl_error <= delivered_error[offer_tag];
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

  nonzero_exact : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) delivered_nonzero[offer_tag] == (delivered[offer_tag] != '0));
  search_distinct : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(search_valid & offer_valid & (search_tag == offer_tag)));
  offer_nonzero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(delta_load & (delivered[offer_tag] == '0)));

endmodule
