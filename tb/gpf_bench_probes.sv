// Probes inside the design for the Verilator runs of tb/bench.sh only. The sign-off bench may not reach
// inside dut and also runs on flat netlists, so these modules are bound in from here and the bind
// statements at the end are the one place that names design signals.

package gpf_probe_pkg;

  // what one lane did with its stage-2 slot in a cycle
  typedef enum int {
    LOOKUP,
    BOTH_WAYS_BUSY,
    QUEUE_SLOT_FULL,
    MISS_QUEUE_FULL,
    PAIR_FIFO_FULL,
    STAGE2_OTHER,
    DISPATCH_REFILL,
    QUEUE_EMPTY,
    DISPATCH_PICK,
    DISPATCH_OTHER_LANES,
    EDGE_LINE_WAIT
  } lane_use_t;

  localparam int USES = 11;

  // per slice, cycles of the edge and R paths
  typedef enum int {
    EDGE_BUFFER_PORT_LOST,
    EDGE_BUFFER_WAITING,
    R_FILL_BLOCKED,
    R_EDGE_BLOCKED,
    RREADY_LOW,
    R_PROPERTY_BEATS,
    R_EDGE_BEATS
  } slice_use_t;

  localparam int SLICE_USES = 7;

  bit lane_present[4][8];
  lane_use_t lane_sample[4][8];
  bit dispatch_word[4][8];
  bit dispatch_full[4];
  bit merger_credit_wait[4][8];
  bit slice_sample[4][SLICE_USES];

  longint unsigned lane_count[4][8][USES];
  longint unsigned merger_credit_count[4][8];
  longint unsigned slice_count[4][SLICE_USES];
  longint unsigned window_cycles;

  // lane rule coverage, summed over lanes
  typedef enum int {
    WALK_AND_LOOKUP_PUSH,
    DRAIN_FROM_STAGING,
    DRAIN_AT_LAST_WAITER,
    WALK_WAITS_FOR_HIT
  } lane_cover_t;

  localparam int LANE_COVERS = 4;

  longint unsigned lane_cover[LANE_COVERS];

  // slice and lane of a probe from its instance path, as u_sliceK and g_lane[L]
  function automatic int path_index(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return int'(path.getc(i + key.len())) - int'("0");
    end
    return -1;
  endfunction

  // a unit's registers read their reset values at the first edge after at least three reset edges
  function automatic void expect_cleared(string path, string what, bit cleared);
    if (!cleared) gpf_tb_pkg::record_failure($sformatf("%s: %s not cleared in the first cycle after reset", path, what));
  endfunction

endpackage

module gpf_lane_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         s1_valid,
  input logic         skid_valid,
  input logic         s2_valid,
  input logic         s3_valid,
  input logic         walk_valid,
  input logic [255:0] way_pending,
  input logic [255:0] way_draining,
  input logic [7:0]   pending_ways,
  input logic [3:0]   pair_count,
  input logic [3:0]   miss_count,
  input logic         s2_done,
  input logic         s2_lookup,
  input logic         s2_error,
  input logic [1:0]   s2_hit,
  input logic [1:0]   s2_busy,
  input logic         hit_pending,
  input logic         hit_draining,
  input logic         slot_available,
  input logic         pair_room,
  input logic         miss_room,
  input logic         gather_valid,
  input logic         next_valid,
  input logic         walk_push,
  input logic         lookup_push,
  input logic         drain_start,
  input logic         walk_end,
  input logic         fill_valid,
  input logic         fill_ready,
  input logic         pair_valid,
  input logic         pair_ready,
  input logic         pair_error,
  input logic         miss_valid,
  input logic         miss_ready
);

  import gpf_probe_pkg::*;

  string path;
  int slice;
  int lane;
  int reset_edges = 0;
  int free_entries;
  longint unsigned requests_since_reset = 0;
  longint unsigned fills_since_reset = 0;

  initial begin
    path = $sformatf("%m");
    slice = path_index(path, "u_slice");
    lane = path_index(path, "g_lane[");
    if (slice >= 0 && lane >= 0) lane_present[slice][lane] = 1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_edges >= 3) begin
      expect_cleared(path, "stage valid flags", !s1_valid && !skid_valid && !s2_valid && !s3_valid && !walk_valid);
      expect_cleared(path, "way state", way_pending == '0 && way_draining == '0 && pending_ways == '0);
      expect_cleared(path, "pair FIFO", pair_count == '0);
      expect_cleared(path, "miss request queue", miss_count == '0);
      expect_cleared(path, "staging register", !next_valid);
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;

    // pair FIFO room, staging handshake, and no line from before a reset
    if (!rst_n) begin
      requests_since_reset = 0;
      fills_since_reset = 0;
    end else if (gpf_tb_pkg::bench_ready) begin
      free_entries = gpf_pkg::PAIR_FIFO_DEPTH - int'(pair_count);
      if (int'(walk_push) + int'(lookup_push) > free_entries) begin
        gpf_tb_pkg::record_failure($sformatf("%s: %0d pushes into the pair FIFO with %0d free entries", path,
                                             int'(walk_push) + int'(lookup_push), free_entries));
      end
      if (fill_ready != !next_valid) begin
        gpf_tb_pkg::record_failure($sformatf("%s: fill_ready %0d with the staging register full %0d", path, fill_ready,
                                             next_valid));
      end
      if (miss_valid && miss_ready) requests_since_reset++;
      if (fill_valid && fill_ready) begin
        fills_since_reset++;
        if (fills_since_reset > requests_since_reset) begin
          gpf_tb_pkg::record_failure($sformatf("%s: line %0d since reset taken after %0d requests since reset", path,
                                               fills_since_reset, requests_since_reset));
        end
      end
      if (pair_valid && pair_ready && !pair_error && fills_since_reset == 0) begin
        gpf_tb_pkg::record_failure($sformatf("%s: a pair left before any line was filled since reset", path));
      end
      if (walk_push && lookup_push) lane_cover[WALK_AND_LOOKUP_PUSH]++;
      if (drain_start && next_valid) lane_cover[DRAIN_FROM_STAGING]++;
      if (drain_start && walk_end) lane_cover[DRAIN_AT_LAST_WAITER]++;
      if (walk_valid && !walk_push && lookup_push && free_entries == 1) lane_cover[WALK_WAITS_FOR_HIT]++;
    end

    if (slice >= 0 && lane >= 0) begin
      if (s2_valid && s2_done) lane_sample[slice][lane] = LOOKUP;
      else if (s2_lookup && s2_hit == 2'b00 && s2_busy == 2'b11) lane_sample[slice][lane] = BOTH_WAYS_BUSY;
      else if (s2_lookup && !slot_available && (hit_pending || s2_hit == 2'b00)) lane_sample[slice][lane] = QUEUE_SLOT_FULL;
      else if (s2_lookup && s2_hit == 2'b00 && !miss_room) lane_sample[slice][lane] = MISS_QUEUE_FULL;
      else if (s2_valid && (hit_draining || s2_error) && !pair_room) lane_sample[slice][lane] = PAIR_FIFO_FULL;
      else if (s2_valid) lane_sample[slice][lane] = STAGE2_OTHER;
      else if (s1_valid || gather_valid) lane_sample[slice][lane] = DISPATCH_REFILL;
      else lane_sample[slice][lane] = QUEUE_EMPTY;
    end
  end

endmodule

module gpf_dispatch_probe #(
  parameter int LANES = 8
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic [LANES-1:0][31:0]    match,
  input logic [LANES-1:0][1:0]     pick_valid,
  input logic                      line_ready,
  input logic [1:0]                held_valid,
  input logic [LANES-1:0][4:0]     queue_count
);

  import gpf_probe_pkg::*;

  string path;
  int slice;
  int reset_edges = 0;

  initial begin
    path = $sformatf("%m");
    slice = path_index(path, "u_slice");
  end

  always @(posedge clk) begin
    if (rst_n && reset_edges >= 3) begin
      expect_cleared(path, "held edge lines", held_valid == '0 && pick_valid == '0);
      expect_cleared(path, "lane input queues", queue_count == '0);
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;

    if (slice >= 0) begin
      for (int lane = 0; lane < LANES; lane++) dispatch_word[slice][lane] = (match[lane] != '0) || (pick_valid[lane] != '0);
      dispatch_full[slice] = !line_ready;
    end
  end

endmodule

module gpf_edge_buffer_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       read_want,
  input logic       write_go,
  input logic [6:0] stored_count,
  input logic       line_valid,
  input logic       write_valid,
  input logic       prefetch_valid
);

  import gpf_probe_pkg::*;

  string path;
  int slice;
  int reset_edges = 0;

  initial begin
    path = $sformatf("%m");
    slice = path_index(path, "u_slice");
  end

  always @(posedge clk) begin
    if (rst_n && reset_edges >= 3) begin
      expect_cleared(path, "edge buffer contents", stored_count == '0 && !write_valid && !prefetch_valid);
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;

    if (slice >= 0) begin
      slice_sample[slice][EDGE_BUFFER_PORT_LOST] = read_want && write_go;
      slice_sample[slice][EDGE_BUFFER_WAITING] = stored_count != '0 && !line_valid;
    end
  end

endmodule

module gpf_read_port_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       beat_valid,
  input logic       beat_edge,
  input logic       edge_beat_accept,
  input logic       fill_beat_accept,
  input logic       axi_rvalid,
  input logic       axi_rready,
  input logic       axi_rid_edge,
  input logic       axi_arvalid,
  input logic       candidate_valid,
  input logic [1:0] skid_count,
  input logic [7:0] outstanding_beats,
  input logic [6:0] fill_reserved
);

  import gpf_probe_pkg::*;

  string path;
  int slice;
  int reset_edges = 0;

  initial begin
    path = $sformatf("%m");
    slice = path_index(path, "u_slice");
  end

  always @(posedge clk) begin
    if (rst_n && reset_edges >= 3) begin
      expect_cleared(path, "address and R registers", !axi_arvalid && !candidate_valid && !beat_valid && skid_count == '0);
      expect_cleared(path, "outstanding beats and fill reservations", outstanding_beats == '0 && fill_reserved == '0);
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;

    if (slice >= 0) begin
      slice_sample[slice][R_FILL_BLOCKED] = beat_valid && !beat_edge && !fill_beat_accept;
      slice_sample[slice][R_EDGE_BLOCKED] = beat_valid && beat_edge && !edge_beat_accept;
      slice_sample[slice][RREADY_LOW] = !axi_rready;
      slice_sample[slice][R_PROPERTY_BEATS] = axi_rvalid && axi_rready && !axi_rid_edge;
      slice_sample[slice][R_EDGE_BEATS] = axi_rvalid && axi_rready && axi_rid_edge;
    end
  end

endmodule

module gpf_merger_probe #(
  parameter int LANES = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] slot_valid,
  input logic [LANES-1:0] slot_error,
  input logic             credit_nonzero,
  input logic             ready_port,
  input logic             out_valid
);

  import gpf_probe_pkg::*;

  string path;
  int slice;
  int reset_edges = 0;

  initial begin
    path = $sformatf("%m");
    slice = path_index(path, "u_slice");
  end

  always @(posedge clk) begin
    if (rst_n && reset_edges >= 3) begin
      expect_cleared(path, "pair slots and output beat", slot_valid == '0 && !out_valid);
      expect_cleared(path, "output credit", !credit_nonzero);
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;

    if (slice >= 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        merger_credit_wait[slice][lane] = slot_valid[lane] && !slot_error[lane] && !(credit_nonzero && ready_port);
      end
    end
  end

endmodule

// the register interface: hclk registers after hresetn, the core's configuration copy after rst_n
module gpf_regs_probe (
  input logic        hclk,
  input logic        hrst_n,
  input logic        ctrl_enable,
  input logic [39:6] off_base,
  input logic [39:6] edge_base,
  input logic [39:6] prop_base,
  input logic [3:0]  arcache,
  input logic [2:0]  arprot,
  input logic        irq_enable,
  input logic        clk,
  input logic        core_rst_n,
  input logic        cfg_enable,
  input logic        cfg_update
);

  import gpf_probe_pkg::*;

  string path;
  int hclk_reset_edges = 0;
  int core_reset_edges = 0;

  initial path = $sformatf("%m");

  always @(posedge hclk) begin
    if (hrst_n && hclk_reset_edges >= 3) begin
      expect_cleared(path, "CTRL and IRQ_ENABLE", !ctrl_enable && !irq_enable);
      expect_cleared(path, "base registers", off_base == '0 && edge_base == '0 && prop_base == '0);
      expect_cleared(path, "AXI_ATTR", arcache == 4'h3 && arprot == 3'h0);
    end
    hclk_reset_edges = hrst_n ? 0 : hclk_reset_edges + 1;
  end

  always @(posedge clk) begin
    if (core_rst_n && core_reset_edges >= 3) begin
      expect_cleared(path, "core copy of ENABLE", !cfg_enable && !cfg_update);
    end
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
  end

endmodule

// the slices' cfg_ inputs hold while the core is enabled, in every run; and the stall counts of the
// workload's steady window
module gpf_top_probe (
  input logic         clk,
  input logic         core_enable,
  input logic [347:0] slice_config
);

  import gpf_probe_pkg::*;

  logic [347:0] config_before;
  logic enable_before = 1'b0;
  bit reported = 0;
  bit cover_reported = 0;

  always @(posedge clk) begin
    if (gpf_tb_pkg::bench_ready && enable_before && core_enable) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (slice_config[87*slice +: 87] !== config_before[87*slice +: 87]) begin
          gpf_tb_pkg::record_failure($sformatf("u_slice%0d cfg_ inputs changed from %h to %h while the core is enabled", slice,
                                     config_before[87*slice +: 87], slice_config[87*slice +: 87]));
        end
      end
    end
    enable_before <= core_enable;
    config_before <= slice_config;
  end

  // every probe writes its sample at the rising edge, so the falling edge reads a whole cycle
  always @(negedge clk) begin
    if (gpf_tb_pkg::stall_window) begin
      window_cycles++;
      for (int slice = 0; slice < 4; slice++) begin
        for (int lane = 0; lane < 8; lane++) begin
          lane_use_t use_now;
          if (!lane_present[slice][lane]) continue;
          use_now = lane_sample[slice][lane];
          if (use_now == QUEUE_EMPTY) begin
            if (dispatch_word[slice][lane]) use_now = DISPATCH_PICK;
            else if (dispatch_full[slice]) use_now = DISPATCH_OTHER_LANES;
            else use_now = EDGE_LINE_WAIT;
          end
          lane_count[slice][lane][use_now]++;
          if (merger_credit_wait[slice][lane]) merger_credit_count[slice][lane]++;
        end
        for (int use_index = 0; use_index < SLICE_USES; use_index++) begin
          if (slice_sample[slice][use_index]) slice_count[slice][use_index]++;
        end
      end
    end
    if (gpf_tb_pkg::stall_report && !reported) begin
      reported = 1;
      report();
    end
    if (gpf_tb_pkg::run_ending && !cover_reported) begin
      cover_reported = 1;
      report_cover();
    end
  end

  // the drain race run must reach every lane rule point
  function automatic void report_cover();
    string test;
    bit missing;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    missing = 0;
    for (int c = 0; c < LANE_COVERS; c++) begin
      lane_cover_t point;
      string name;
      point = lane_cover_t'(c);
      name = point.name();
      $display("FIGURE cover_%s %0d", name.tolower(), lane_cover[c]);
      if (lane_cover[c] == 0) missing = 1;
    end
    if (test == "drain_race" && missing) gpf_tb_pkg::fail("drain_race: a lane rule coverage point was never reached");
  endfunction

  function automatic string use_name(lane_use_t use_value);
    string name;
    name = use_value.name();
    return name.tolower();
  endfunction

  function automatic string slice_use_name(slice_use_t use_value);
    string name;
    name = use_value.name();
    return name.tolower();
  endfunction

  function automatic void report();
    longint unsigned total[USES];
    longint unsigned lane_cycles;
    longint unsigned counted;
    longint unsigned credit_total;
    int lanes;
    lanes = 0;
    lane_cycles = 0;
    counted = 0;
    credit_total = 0;
    foreach (total[u]) total[u] = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!lane_present[slice][lane]) continue;
        lanes++;
        lane_cycles += window_cycles;
        for (int u = 0; u < USES; u++) begin
          if (lane_use_t'(u) == QUEUE_EMPTY) continue;
          $display("FIGURE stall_s%0d_lane%0d_%s %0d", slice, lane, use_name(lane_use_t'(u)), lane_count[slice][lane][u]);
          total[u] += lane_count[slice][lane][u];
          counted += lane_count[slice][lane][u];
        end
        $display("FIGURE stall_s%0d_lane%0d_merger_credit %0d", slice, lane, merger_credit_count[slice][lane]);
        credit_total += merger_credit_count[slice][lane];
      end
      for (int u = 0; u < SLICE_USES; u++) begin
        $display("FIGURE stall_s%0d_%s %0d", slice, slice_use_name(slice_use_t'(u)), slice_count[slice][u]);
      end
    end
    $display("FIGURE stall_window_cycles %0d", window_cycles);
    $display("FIGURE stall_lane_cycles %0d", lane_cycles);
    for (int u = 0; u < USES; u++) begin
      if (lane_use_t'(u) == QUEUE_EMPTY) continue;
      $display("FIGURE stall_total_%s %0d", use_name(lane_use_t'(u)), total[u]);
    end
    $display("FIGURE stall_total_merger_credit %0d", credit_total);
    $display("FIGURE stall_lookups_per_lane_cycle %0.3f", (lane_cycles == 0) ? 0.0 : real'(total[LOOKUP]) / real'(lane_cycles));
    if (lanes == 0 || window_cycles == 0) gpf_tb_pkg::fail("stall counts: no lane or no window cycle was counted");
    if (counted != lane_cycles) gpf_tb_pkg::fail($sformatf("stall counts: %0d lane cycles classified of %0d", counted, lane_cycles));
  endfunction

endmodule

bind gpf_lane gpf_lane_probe u_bench_probe (
  .clk(clk), .rst_n(rst_n), .s1_valid(s1_valid), .skid_valid(skid_valid), .s2_valid(s2_valid), .s3_valid(s3_valid),
  .walk_valid(walk_valid), .way_pending(way_pending), .way_draining(way_draining), .pending_ways(pending_ways),
  .pair_count(pair_count), .miss_count(miss_count), .s2_done(s2_done), .s2_lookup(s2_lookup), .s2_error(s2_error),
  .s2_hit(s2_hit), .s2_busy(s2_busy), .hit_pending(hit_pending), .hit_draining(hit_draining),
  .slot_available(slot_available), .pair_room(pair_room), .miss_room(miss_room), .gather_valid(gather_valid),
  .next_valid(next_valid), .walk_push(walk_push), .lookup_push(pair_from_lookup), .drain_start(drain_start),
  .walk_end(walk_end), .fill_valid(fill_valid), .fill_ready(fill_ready), .pair_valid(pair_valid), .pair_ready(pair_ready),
  .pair_error(pair_error), .miss_valid(miss_valid), .miss_ready(miss_ready)
);

bind gpf_edge_dispatch gpf_dispatch_probe #(.LANES(NUM_LANES)) u_bench_probe (
  .clk(clk), .rst_n(rst_n), .match(match), .pick_valid(pick_valid), .line_ready(line_ready),
  .held_valid(held_valid), .queue_count(queue_count)
);

bind gpf_edge_buffer gpf_edge_buffer_probe u_bench_probe (
  .clk(clk), .rst_n(rst_n), .read_want(read_want), .write_go(write_go), .stored_count(stored_count),
  .line_valid(line_valid), .write_valid(write_valid), .prefetch_valid(prefetch_valid)
);

bind gpf_read_port gpf_read_port_probe u_bench_probe (
  .clk(clk), .rst_n(rst_n), .beat_valid(beat_valid), .beat_edge(beat_edge), .edge_beat_accept(edge_beat_accept),
  .fill_beat_accept(fill_beat_accept), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid_edge(axi_rid[10]),
  .axi_arvalid(axi_arvalid), .candidate_valid(candidate_valid), .skid_count(skid_count),
  .outstanding_beats(outstanding_beats), .fill_reserved(fill_reserved)
);

bind gpf_output_merger gpf_merger_probe #(.LANES(NUM_LANES)) u_bench_probe (
  .clk(clk), .rst_n(rst_n), .slot_valid(slot_valid), .slot_error(slot_error), .credit_nonzero(credit_nonzero),
  .ready_port(ready_port), .out_valid(out_valid)
);

// The register interface and the top are RTL only where the top is: in the power target's gate-level run
// of the top (scripts/targets/idle_power.py defines GPF_BENCH_NETLIST_TOP) the routed netlist has no
// gpf_regs, and no config_enable, which a bind would make an undriven implicit net, so that the cfg_ check
// could never fire there.
`ifndef GPF_BENCH_NETLIST_TOP
bind gpf_regs gpf_regs_probe u_bench_probe (
  .hclk(hclk), .hrst_n(hrst_n), .ctrl_enable(ctrl_enable), .off_base(off_base), .edge_base(edge_base),
  .prop_base(prop_base), .arcache(arcache), .arprot(arprot), .irq_enable(irq_enable), .clk(clk),
  .core_rst_n(core_rst_n), .cfg_enable(cfg_enable), .cfg_update(cfg_update)
);

// the core counts as enabled from the cycle after the slices' configuration copies have loaded
bind gpf_top gpf_top_probe u_bench_probe (
  .clk(clk), .core_enable(config_enable),
  .slice_config({u_slice3.cfg_edge_base, u_slice3.cfg_prop_base, u_slice3.cfg_arcache, u_slice3.cfg_arprot,
                 u_slice2.cfg_edge_base, u_slice2.cfg_prop_base, u_slice2.cfg_arcache, u_slice2.cfg_arprot,
                 u_slice1.cfg_edge_base, u_slice1.cfg_prop_base, u_slice1.cfg_arcache, u_slice1.cfg_arprot,
                 u_slice0.cfg_edge_base, u_slice0.cfg_prop_base, u_slice0.cfg_arcache, u_slice0.cfg_arprot})
);
`endif
