module gpf_read_port #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [39:6]                cfg_prop_base,
  input  logic [3:0]                 cfg_arcache,
  input  logic [2:0]                 cfg_arprot,
  // edge bursts from the streamer
  input  logic                       edge_request_valid,
  input  logic [39:0]                edge_request_address,
  input  logic [7:0]                 edge_request_length,
  output logic                       edge_request_accept,
  // property line misses from the lanes
  input  logic [NUM_LANES-1:0]       miss_valid,
  output logic [NUM_LANES-1:0]       miss_ready,
  input  logic [NUM_LANES-1:0][27:0] miss_line,
  input  logic [NUM_LANES-1:0][5:0]  miss_set,
  input  logic [NUM_LANES-1:0]       miss_way,
  // fill buffer slots, one reserved per property request
  input  logic                       fill_release,
  // axi4 read address
  output logic                       axi_arvalid,
  input  logic                       axi_arready,
  output logic [39:0]                axi_araddr,
  output logic [10:0]                axi_arid,
  output logic [7:0]                 axi_arlen,
  output logic [2:0]                 axi_arsize,
  output logic [1:0]                 axi_arburst,
  output logic [3:0]                 axi_arcache,
  output logic [2:0]                 axi_arprot,
  // axi4 read data
  input  logic                       axi_rvalid,
  output logic                       axi_rready,
  input  logic [511:0]               axi_rdata,
  input  logic [10:0]                axi_rid,
  input  logic [1:0]                 axi_rresp,
  input  logic                       axi_rlast,
  // r register towards the buffers
  output logic                       beat_valid,
  output logic                       beat_edge,
  output logic [511:0]               beat_data,
  output logic                       beat_error,
  output logic [2:0]                 beat_lane,
  output logic [5:0]                 beat_set,
  output logic                       beat_way,
  input  logic                       edge_beat_accept,
  input  logic                       fill_beat_accept
);

  localparam int FILL_SLOTS = 64;

  logic                 gated_clk;
  logic                 gate_enable;

  // port registers, loaded every cycle on the free running clock
  logic                 arready_port;
  logic                 arvalid_sent;
  logic                 rvalid_port;
  logic                 rready_sent;
  logic [10:0]          rid_port;
  logic                 rerror_port;
  logic [511:0]         rdata_port;

  // outstanding beats and fill reservations stay on the free running clock
  logic [7:0]           outstanding_beats;
  logic [6:0]           fill_reserved;
  logic                 address_handshake;
  logic                 data_handshake;

  // miss candidate
  logic                 candidate_valid;
  logic [2:0]           candidate_lane;
  logic [5:0]           candidate_set;
  logic                 candidate_way;
  logic [27:0]          candidate_line;
  logic                 candidate_load;
  logic [NUM_LANES-1:0] miss_grant;
  logic [2:0]           miss_pointer;
  logic [2:0]           miss_winner;
  logic                 miss_any;

  // final arbitration into the address register
  logic                 address_free;
  logic                 edge_turn;
  logic                 choose_edge;
  logic                 choose_miss;
  logic                 miss_eligible;
  logic [33:0]          property_line_address;

  // r register and skid
  logic                 beat_leave;
  logic                 beat_free;
  logic                 beat_load;
  logic [1:0]           skid_count;
  logic                 skid_any;
  logic                 skid_push;
  logic                 skid_pop;
  logic                 skid_write_pointer;
  logic                 skid_read_pointer;
  logic [523:0]         skid_beat [2];
  logic [523:0]         incoming_beat;
  logic [2:0]           beats_held_next;
  logic                 rready_next;
  logic                 unused_response;

  always_ff @(posedge clk) begin
    arready_port <= axi_arready;
    arvalid_sent <= axi_arvalid;
    rvalid_port <= axi_rvalid;
    rready_sent <= axi_rready;
    rid_port <= axi_rid;
    rerror_port <= axi_rresp[1];
    rdata_port <= axi_rdata;
  end

  // both handshakes as seen at the pins one cycle earlier
  assign address_handshake = arvalid_sent & arready_port;
  assign data_handshake = rvalid_port & rready_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_beats <= 8'd0;
      fill_reserved <= 7'd0;
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= rready_next;
      outstanding_beats <= outstanding_beats + (address_handshake ? axi_arlen + 8'd1 : 8'd0) - {7'd0, data_handshake};
      fill_reserved <= fill_reserved + {6'd0, choose_miss} - {6'd0, fill_release};
    end
  end

  assign gate_enable = (outstanding_beats != 8'd0) | axi_arvalid | edge_request_valid | (|miss_valid) | candidate_valid | beat_valid | skid_any | fill_release | !rst_n;

  gpf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // round robin among the lanes' misses
  always_comb begin
    miss_any = 1'b0;
    miss_winner = 3'd0;
    for (int step = NUM_LANES - 1; step >= 0; step--) begin
      logic [2:0] lane;
      lane = 3'((int'(miss_pointer) + 1 + step) % NUM_LANES);
      if (miss_valid[lane]) begin
        miss_any = 1'b1;
        miss_winner = 3'(lane);
      end
    end
  end

  assign candidate_load = miss_any & (!candidate_valid | choose_miss);

  always_comb begin
    miss_grant = '0;
    if (candidate_load) begin
      miss_grant[miss_winner] = 1'b1;
    end
  end

  assign miss_ready = miss_grant;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      miss_pointer <= 3'(NUM_LANES - 1);
    end else begin
      if (candidate_load) begin
        candidate_valid <= 1'b1;
        miss_pointer <= miss_winner;
      end else if (choose_miss) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (candidate_load) begin
      candidate_lane <= miss_winner;
      candidate_set <= miss_set[miss_winner];
      candidate_way <= miss_way[miss_winner];
      candidate_line <= miss_line[miss_winner];
    end
  end

  // streamer against the miss candidate, alternating when both wait
  assign address_free = !axi_arvalid;
  assign miss_eligible = candidate_valid & (fill_reserved < 7'(FILL_SLOTS));
  assign choose_edge = address_free & edge_request_valid & (edge_turn | !miss_eligible);
  assign choose_miss = address_free & miss_eligible & !choose_edge;
  assign edge_request_accept = choose_edge;
  assign property_line_address = cfg_prop_base[39:6] + {6'd0, candidate_line};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      edge_turn <= 1'b1;
    end else begin
      if (choose_edge | choose_miss) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      if (choose_edge) begin
        edge_turn <= 1'b0;
      end else if (choose_miss) begin
        edge_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (choose_edge | choose_miss) begin
      axi_arcache <= cfg_arcache;
      axi_arprot <= cfg_arprot;
    end
    if (choose_edge) begin
      axi_araddr <= edge_request_address;
      axi_arid <= {1'b1, 10'd0};
      axi_arlen <= edge_request_length;
    end else if (choose_miss) begin
      axi_araddr <= {property_line_address, 6'd0};
      axi_arid <= {1'b0, candidate_lane, candidate_set, candidate_way};
      axi_arlen <= 8'd0;
    end
  end

  assign axi_arsize = 3'b110;
  assign axi_arburst = 2'b01;

  // The ready is a register and the beat reaches the skid a cycle after the pins, so up to two beats can
  // still arrive after rready is computed low. The skid holds them, and rready is raised only while the beat
  // register and the skid keep a place for each beat that may be in flight.
  assign beat_leave = beat_valid & (beat_edge ? edge_beat_accept : fill_beat_accept);
  assign beat_free = !beat_valid | beat_leave;
  assign skid_any = (skid_count != 2'd0);
  assign beat_load = beat_free & (skid_any | data_handshake);
  assign skid_pop = beat_free & skid_any;
  assign skid_push = data_handshake & (skid_any | !beat_free);
  assign beats_held_next = 3'(beat_valid & !beat_leave) + 3'(skid_count) + 3'(data_handshake);
  assign rready_next = (beats_held_next + 3'(axi_rready)) <= 3'd2;
  assign incoming_beat = {rid_port[10], rerror_port, rid_port[9:0], rdata_port};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      beat_valid <= !beat_free | skid_any | data_handshake;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
    end
  end

  assign unused_response = axi_rresp[0] ^ axi_rlast;

  always_ff @(posedge gated_clk) begin
    if (beat_load) begin
      {beat_edge, beat_error, beat_lane, beat_set, beat_way, beat_data} <= skid_any ? skid_beat[skid_read_pointer] : incoming_beat;
    end
    if (skid_push) begin
      skid_beat[skid_write_pointer] <= incoming_beat;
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

  skid_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) !(skid_push & !skid_pop & (skid_count == 2'd2)));
  reserved_bounded : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen !== 1'b1) fill_reserved <= 7'(FILL_SLOTS));

endmodule
