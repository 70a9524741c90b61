module gpf_slice #(
  parameter int NUM_LANES = gpf_pkg::SLICE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  // configuration
  input  logic [39:0]  cfg_edge_base,
  input  logic [39:0]  cfg_prop_base,
  input  logic [3:0]   cfg_arcache,
  input  logic [2:0]   cfg_arprot,
  // chunk commands
  input  logic         cmd_valid,
  input  logic [5:0]   cmd_tag,
  input  logic [31:0]  cmd_begin,
  input  logic [8:0]   cmd_count,
  output logic         cmd_credit,
  // delivered deltas
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [5:0]   cpl_tag,
  output logic [15:0]  cpl_count,
  output logic         cpl_error,
  // axi4 read manager
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [10:0]  axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [10:0]  axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  // output port
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [7:0]   out_mask,
  output logic [47:0]  out_tag,
  input  logic         out_credit,
  output logic         out_active,
  input  logic         out_ready
);

  // command receive
  logic        command_valid;
  logic [5:0]  command_tag;
  logic [31:0] command_begin;
  logic [8:0]  command_count;
  logic        command_freed;

  // queue to streamer
  logic        head_valid;
  logic [5:0]  head_tag;
  logic [31:0] head_begin;
  logic [8:0]  head_count;
  logic        head_take;

  // streamer to read port and dispatch
  logic        edge_request_valid;
  logic [39:0] edge_request_address;
  logic [7:0]  edge_request_length;
  logic        edge_request_accept;
  logic        edge_slot_release;
  logic        chunk_valid;
  logic [5:0]  chunk_tag;
  logic [3:0]  chunk_first_word;
  logic [3:0]  chunk_last_word;
  logic [4:0]  chunk_lines;
  logic [2:0]  chunk_lane;
  logic        chunk_pop;

  // r register
  logic        beat_valid;
  logic        beat_edge;
  logic [511:0] beat_data;
  logic        beat_error;
  logic [2:0]  beat_lane;
  logic [5:0]  beat_set;
  logic        beat_way;
  logic        edge_beat_accept;
  logic        fill_beat_accept;

  // edge buffer to dispatch
  logic        line_valid;
  logic [511:0] line_data;
  logic        line_error;
  logic        line_ready;

  // lanes
  logic [NUM_LANES-1:0]       gather_valid;
  logic [NUM_LANES-1:0]       gather_ready;
  logic [NUM_LANES-1:0][31:0] gather_vertex;
  logic [NUM_LANES-1:0][5:0]  gather_tag;
  logic [NUM_LANES-1:0]       gather_error;
  logic [NUM_LANES-1:0]       miss_valid;
  logic [NUM_LANES-1:0]       miss_ready;
  logic [NUM_LANES-1:0][27:0] miss_line;
  logic [NUM_LANES-1:0][5:0]  miss_set;
  logic [NUM_LANES-1:0]       miss_way;
  logic [NUM_LANES-1:0]       fill_valid;
  logic [NUM_LANES-1:0]       fill_ready;
  logic [NUM_LANES-1:0][5:0]  fill_set;
  logic [NUM_LANES-1:0]       fill_way;
  logic [NUM_LANES-1:0]       fill_error;
  logic [511:0]               fill_data;
  logic                       fill_slot_release;
  logic [NUM_LANES-1:0]       pair_valid;
  logic [NUM_LANES-1:0]       pair_ready;
  logic [NUM_LANES-1:0][31:0] pair_vertex;
  logic [NUM_LANES-1:0][31:0] pair_property;
  logic [NUM_LANES-1:0][5:0]  pair_tag;
  logic [NUM_LANES-1:0]       pair_error;
  logic [NUM_LANES-1:0]       lane_idle;
  logic                       unused_inputs;

  // boundary registers for reset and configuration
  logic                       port_reset_n;
  logic                       queue_reset_n;
  logic                       streamer_reset_n;
  logic                       read_port_reset_n;
  logic                       edge_buffer_reset_n;
  logic                       dispatch_reset_n;
  logic [NUM_LANES-1:0]       lane_reset_n;
  logic                       fill_buffer_reset_n;
  logic                       merger_reset_n;
  logic [39:6]                edge_base;
  logic [39:6]                prop_base;
  logic [3:0]                 arcache;
  logic [2:0]                 arprot;

  assign scan_out = 8'd0;
  assign unused_inputs = ^{scan_in, cfg_edge_base[5:0], cfg_prop_base[5:0], lane_idle};

  // one reset register per unit, all released in the same cycle
  always_ff @(posedge clk) begin
    port_reset_n <= rst_n;
    queue_reset_n <= rst_n;
    streamer_reset_n <= rst_n;
    read_port_reset_n <= rst_n;
    edge_buffer_reset_n <= rst_n;
    dispatch_reset_n <= rst_n;
    lane_reset_n <= {NUM_LANES{rst_n}};
    fill_buffer_reset_n <= rst_n;
    merger_reset_n <= rst_n;
  end

  // configuration is static while enabled
  always_ff @(posedge clk) begin
    edge_base <= cfg_edge_base[39:6];
    prop_base <= cfg_prop_base[39:6];
    arcache <= cfg_arcache;
    arprot <= cfg_arprot;
  end

  // command port registers and the credit register stay on the free running clock
  always_ff @(posedge clk) begin
    command_valid <= cmd_valid;
    command_tag <= cmd_tag;
    command_begin <= cmd_begin;
    command_count <= cmd_count;
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= command_freed;
    end
  end

  gpf_cmd_queue u_cmd_queue (
    .clk(clk),
    .rst_n(queue_reset_n),
    .scan_en(scan_en),
    .push_valid(command_valid),
    .push_tag(command_tag),
    .push_begin(command_begin),
    .push_count(command_count),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_begin(head_begin),
    .head_count(head_count),
    .head_take(head_take),
    .entry_freed(command_freed)
  );

  gpf_edge_streamer #(
    .NUM_LANES(NUM_LANES)
  ) u_edge_streamer (
    .clk(clk),
    .rst_n(streamer_reset_n),
    .scan_en(scan_en),
    .cfg_edge_base(edge_base),
    .command_valid(head_valid),
    .command_tag(head_tag),
    .command_begin(head_begin),
    .command_count(head_count),
    .command_take(head_take),
    .request_valid(edge_request_valid),
    .request_address(edge_request_address),
    .request_length(edge_request_length),
    .request_accept(edge_request_accept),
    .slot_release(edge_slot_release),
    .chunk_valid(chunk_valid),
    .chunk_tag(chunk_tag),
    .chunk_first_word(chunk_first_word),
    .chunk_last_word(chunk_last_word),
    .chunk_lines(chunk_lines),
    .chunk_lane(chunk_lane),
    .chunk_pop(chunk_pop)
  );

  gpf_read_port #(
    .NUM_LANES(NUM_LANES)
  ) u_read_port (
    .clk(clk),
    .rst_n(read_port_reset_n),
    .scan_en(scan_en),
    .cfg_prop_base(prop_base),
    .cfg_arcache(arcache),
    .cfg_arprot(arprot),
    .edge_request_valid(edge_request_valid),
    .edge_request_address(edge_request_address),
    .edge_request_length(edge_request_length),
    .edge_request_accept(edge_request_accept),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .miss_set(miss_set),
    .miss_way(miss_way),
    .fill_release(fill_slot_release),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .beat_valid(beat_valid),
    .beat_edge(beat_edge),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_lane(beat_lane),
    .beat_set(beat_set),
    .beat_way(beat_way),
    .edge_beat_accept(edge_beat_accept),
    .fill_beat_accept(fill_beat_accept)
  );

  gpf_edge_buffer u_edge_buffer (
    .clk(clk),
    .rst_n(edge_buffer_reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid & beat_edge),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_accept(edge_beat_accept),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_error(line_error),
    .line_ready(line_ready)
  );

  gpf_edge_dispatch #(
    .NUM_LANES(NUM_LANES)
  ) u_edge_dispatch (
    .clk(clk),
    .rst_n(dispatch_reset_n),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_error(line_error),
    .line_ready(line_ready),
    .slot_release(edge_slot_release),
    .chunk_valid(chunk_valid),
    .chunk_tag(chunk_tag),
    .chunk_first_word(chunk_first_word),
    .chunk_last_word(chunk_last_word),
    .chunk_lines(chunk_lines),
    .chunk_lane(chunk_lane),
    .chunk_pop(chunk_pop),
    .gather_valid(gather_valid),
    .gather_ready(gather_ready),
    .gather_vertex(gather_vertex),
    .gather_tag(gather_tag),
    .gather_error(gather_error)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    gpf_lane #(
      .NUM_LANES(NUM_LANES)
    ) u_lane (
      .clk(clk),
      .rst_n(lane_reset_n[lane]),
      .scan_en(scan_en),
      .gather_valid(gather_valid[lane]),
      .gather_ready(gather_ready[lane]),
      .gather_vertex(gather_vertex[lane]),
      .gather_tag(gather_tag[lane]),
      .gather_error(gather_error[lane]),
      .miss_valid(miss_valid[lane]),
      .miss_ready(miss_ready[lane]),
      .miss_line(miss_line[lane]),
      .miss_set(miss_set[lane]),
      .miss_way(miss_way[lane]),
      .fill_valid(fill_valid[lane]),
      .fill_ready(fill_ready[lane]),
      .fill_set(fill_set[lane]),
      .fill_way(fill_way[lane]),
      .fill_data(fill_data),
      .fill_error(fill_error[lane]),
      .pair_valid(pair_valid[lane]),
      .pair_ready(pair_ready[lane]),
      .pair_vertex(pair_vertex[lane]),
      .pair_property(pair_property[lane]),
      .pair_tag(pair_tag[lane]),
      .pair_error(pair_error[lane]),
      .idle(lane_idle[lane])
    );
  end

  gpf_fill_buffer #(
    .NUM_LANES(NUM_LANES)
  ) u_fill_buffer (
    .clk(clk),
    .rst_n(fill_buffer_reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid & !beat_edge),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_lane(beat_lane),
    .beat_set(beat_set),
    .beat_way(beat_way),
    .beat_accept(fill_beat_accept),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .slot_release(fill_slot_release)
  );

  gpf_output_merger #(
    .NUM_LANES(NUM_LANES)
  ) u_output_merger (
    .clk(clk),
    .rst_n(merger_reset_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_vertex(pair_vertex),
    .pair_property(pair_property),
    .pair_tag(pair_tag),
    .pair_error(pair_error),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_mask(out_mask),
    .out_tag(out_tag),
    .out_credit(out_credit),
    .out_active(out_active),
    .out_ready(out_ready),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .cpl_count(cpl_count),
    .cpl_error(cpl_error)
  );

endmodule
