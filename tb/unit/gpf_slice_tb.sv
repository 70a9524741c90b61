`timescale 1ns/1ps

module gpf_slice_tb;

  localparam int NUM_LANES = gpf_pkg::SLICE_LANES;

  localparam logic [39:0] EDGE_BASE = 40'h01_2345_6fc0;
  localparam logic [39:0] PROP_BASE = 40'h02_0000_1040;
  localparam logic [3:0] ARCACHE = 4'h3;
  localparam logic [2:0] ARPROT = 3'h2;
  localparam int RANDOM_EDGES = 32768;
  localparam int SATURATE_EDGES = 65536;
  localparam int SPREAD_EDGES = 32768;
  localparam int DIRECTED_EDGES = 256 * gpf_pkg::SLICE_LANES;
  localparam int DIRECTED_FIRST = RANDOM_EDGES + SATURATE_EDGES + SPREAD_EDGES;
  localparam int PROBE_FIRST = DIRECTED_FIRST + DIRECTED_EDGES;
  localparam int EDGE_COUNT = PROBE_FIRST + 32;
  localparam int DIRECTED_SET = 47;
  localparam int DIRECTED_HOLD_CYCLES = 3000;
  localparam int OVERFLOW_TAG = 40;
  localparam int OVERFLOW_COMMANDS = 260;
  localparam int OVERFLOW_QUIET_CYCLES = 1000;
  localparam int RANDOM_COMMANDS = 400;
  localparam int RANDOM_LINES = 1024;
  localparam int WORKING_LINES_PER_LANE = 2;
  localparam int ARRAY_DEPTH = 8;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int LATENCY_MIN = 40;
  localparam int LATENCY_MAX = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [5:0]   cmd_tag = '0;
  logic [31:0]  cmd_begin = '0;
  logic [8:0]   cmd_count = '0;
  logic         cmd_credit;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [5:0]   cpl_tag;
  logic [15:0]  cpl_count;
  logic         cpl_error;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [10:0]  axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [511:0] axi_rdata = '0;
  logic [10:0]  axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         out_valid;
  logic [511:0] out_data;
  logic [7:0]   out_mask;
  logic [47:0]  out_tag;
  logic         out_credit = 1'b0;
  logic         out_active;
  logic         out_ready = 1'b0;
  logic [7:0]   scan_out;

  real half_period_ns = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
  end

  always #(half_period_ns) clk = ~clk;

  gpf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .cfg_edge_base(EDGE_BASE),
    .cfg_prop_base(PROP_BASE),
    .cfg_arcache(ARCACHE),
    .cfg_arprot(ARPROT),
    .cmd_valid(cmd_valid),
    .cmd_tag(cmd_tag),
    .cmd_begin(cmd_begin),
    .cmd_count(cmd_count),
    .cmd_credit(cmd_credit),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .cpl_count(cpl_count),
    .cpl_error(cpl_error),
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
    .out_valid(out_valid),
    .out_data(out_data),
    .out_mask(out_mask),
    .out_tag(out_tag),
    .out_credit(out_credit),
    .out_active(out_active),
    .out_ready(out_ready)
  );

  // random numbers
  int unsigned random_state = 32'h1234_5677;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic int unsigned property_of(int unsigned vertex);
    return (vertex * 32'h9e37_79b1) ^ 32'h5bd1_e995;
  endfunction

  function automatic int lane_of_line(int unsigned line);
    logic [7:0] folded;
    folded = line[7:0] ^ line[15:8] ^ line[23:16] ^ {4'b0, line[27:24]};
    return int'(folded) % NUM_LANES;
  endfunction

  // graph and faults
  int unsigned neighbor [EDGE_COUNT];
  bit          bad_edge_line [int unsigned];
  bit          bad_property_line [int unsigned];

  // drain hold: one line a lane, all in one set
  int unsigned directed_line [NUM_LANES];
  int          directed_fetches [NUM_LANES];

  // second reset: one miss a lane from a single edge line
  int unsigned probe_line [NUM_LANES];
  int          probe_order [$];
  bit          second_reset_done = 1'b0;

  // scoreboard
  int          expected_pairs [longint unsigned];
  int          expected_total [64];
  int          expected_errors [64];
  int          received_pairs [64];
  int          delivered [64];
  bit          error_reported [64];
  int          failures = 0;
  longint      cycle = 0;
  longint      total_expected = 0;
  longint      total_delivered = 0;
  longint      total_pairs = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // commands
  typedef struct {
    int unsigned tag;
    int unsigned first;
    int unsigned count;
  } command_t;

  command_t commands [$];
  int       command_credit = 4;
  int       commands_sent = 0;
  int       phase_boundary [7];
  longint   phase_expected [7];
  longint   first_command_cycle = -1;
  longint   first_edge_request_cycle = -1;

  task automatic expect_command(input command_t command);
    for (int unsigned edge_index = command.first; edge_index < command.first + command.count; edge_index++) begin
      int unsigned vertex;
      vertex = neighbor[edge_index];
      expected_total[command.tag]++;
      total_expected++;
      if (bad_edge_line.exists(edge_index >> 4) || bad_property_line.exists(vertex >> 4)) begin
        expected_errors[command.tag]++;
      end else begin
        expected_pairs[{32'(command.tag), vertex}]++;
      end
    end
  endtask

  // memory requests
  typedef struct {
    longint unsigned address;
    int              beats;
    int              id;
    longint          ready;
  } request_t;

  request_t requests [$];
  bit       property_in_flight [int unsigned];
  bit       burst_active = 1'b0;
  request_t burst;
  int       burst_beat = 0;
  longint   edge_beats = 0;
  longint   property_beats = 0;

  function automatic logic [511:0] line_contents(input longint unsigned address, input bit is_edge);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      if (is_edge) begin
        longint unsigned edge_index;
        edge_index = (address - EDGE_BASE) / 4 + word;
        data[32*word +: 32] = (edge_index < EDGE_COUNT) ? neighbor[edge_index] : 32'hdead_beef;
      end else begin
        data[32*word +: 32] = property_of(32'((address - PROP_BASE) / 4 + word));
      end
    end
    return data;
  endfunction

  function automatic bit line_faulty(input longint unsigned address, input bit is_edge);
    if (is_edge) begin
      return bad_edge_line.exists(32'((address - EDGE_BASE) / 64));
    end
    return bad_property_line.exists(32'((address - PROP_BASE) / 64));
  endfunction

  // the array side of the output port
  int       array_fill = 0;
  int       credit_to_return = 0;
  int       array_drain_percent = 100;
  bit       hold_credit = 1'b0;

  // phases and rate windows
  int       phase = 0;
  longint   phase_start_pairs = 0;
  longint   window_start_cycle = 0;
  longint   window_start_pairs = 0;
  longint   window_start_fetches = 0;
  longint   window_end_cycle = 0;
  real      phase_rate [3];
  real      phase_fetch_gathers [3];
  longint   phase_cycles [3];
  longint   idle_start = 0;

  // counter overflow: deltas refused while one tag gathers more than 16 bits can count
  bit       hold_cpl = 1'b0;
  longint   hold_pairs = 0;
  longint   hold_last_pair_cycle = 0;
  bit       cpl_waiting = 1'b0;
  logic [22:0] cpl_waiting_payload;

  // graph set-up
  initial begin
    int unsigned working [$];
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = (seed == 0) ? 32'h1234_5677 : seed;
    end
    for (int unsigned line = 0; line < RANDOM_LINES; line++) begin
      if (random_below(50) == 0) begin
        bad_property_line[line] = 1'b1;
      end
    end
    for (int unsigned line = 0; line < RANDOM_EDGES / 16; line++) begin
      if (random_below(60) == 0) begin
        bad_edge_line[line] = 1'b1;
      end
    end
    for (int edge_index = 0; edge_index < RANDOM_EDGES; edge_index++) begin
      neighbor[edge_index] = random_below(RANDOM_LINES * 16);
    end

    // working set: lines spread evenly over the lanes, distinct sets within a lane
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int found;
      found = 0;
      for (int unsigned line = 32'h0001_0000 + 32'(lane) * 32'h40; found < WORKING_LINES_PER_LANE; line++) begin
        if (lane_of_line(line) == lane) begin
          working.push_back(line);
          found++;
          line = line + 8;
        end
      end
    end

    // saturating edges: every edge line holds 16 / NUM_LANES neighbors of each lane
    for (int line = 0; line < SATURATE_EDGES / 16; line++) begin
      int unsigned slots [$];
      for (int word = 0; word < 16; word++) begin
        slots.push_back(word);
      end
      for (int word = 0; word < 16; word++) begin
        int pick;
        int lane;
        pick = random_below(slots.size());
        lane = word % NUM_LANES;
        neighbor[RANDOM_EDGES + 16 * line + slots[pick]] = working[lane * WORKING_LINES_PER_LANE + random_below(WORKING_LINES_PER_LANE)] * 16 + random_below(16);
        slots.delete(pick);
      end
    end

    // the same working set drawn at random, so lanes see uneven shares per line
    for (int edge_index = RANDOM_EDGES + SATURATE_EDGES; edge_index < DIRECTED_FIRST; edge_index++) begin
      neighbor[edge_index] = working[random_below(working.size())] * 16 + random_below(16);
    end

    // random chunks: unaligned, short and long
    for (int index = 0; index < RANDOM_COMMANDS; index++) begin
      command_t command;
      command.tag = random_below(64);
      command.count = (random_below(4) == 0) ? 1 + random_below(8) : 1 + random_below(256);
      command.first = random_below(RANDOM_EDGES - command.count);
      commands.push_back(command);
      expect_command(command);
    end
    phase_boundary[0] = commands.size();
    phase_expected[0] = total_expected;

    // saturating chunks: full aligned lines
    for (int first = RANDOM_EDGES; first < DIRECTED_FIRST; first += 256) begin
      command_t command;
      command.tag = (first / 256) % 4;
      command.count = 256;
      command.first = first;
      commands.push_back(command);
      expect_command(command);
      if (first + 256 == RANDOM_EDGES + SATURATE_EDGES) begin
        phase_boundary[1] = commands.size();
        phase_expected[1] = total_expected;
      end
    end
    phase_boundary[2] = commands.size();
    phase_expected[2] = total_expected;

    // drain hold: 256 gathers of one line a lane, so that the walk outlasts the output
    // buffering. every edge line holds all four lines, so that no lane blocks the others.
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int unsigned line = 32'h0002_0000 + 32'(DIRECTED_SET) * 8; ; line += 32'h200) begin
        if (lane_of_line(line) == lane) begin
          directed_line[lane] = line;
          break;
        end
      end
    end
    for (int edge_index = 0; edge_index < DIRECTED_EDGES; edge_index++) begin
      neighbor[DIRECTED_FIRST + edge_index] = directed_line[edge_index % NUM_LANES] * 16 + random_below(16);
    end
    for (int first = DIRECTED_FIRST; first < PROBE_FIRST; first += 256) begin
      command_t command;
      command.tag = 8 + (first - DIRECTED_FIRST) / 256;
      command.count = 256;
      command.first = first;
      commands.push_back(command);
      expect_command(command);
    end
    phase_boundary[3] = commands.size();
    phase_expected[3] = total_expected;

    // a last miss from lane 1 before the second reset, then one miss a lane after it
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int unsigned line = 32'h0004_0000 + 32'(lane) * 32'h48; ; line += 8) begin
        if (lane_of_line(line) == lane) begin
          probe_line[lane] = line;
          break;
        end
      end
      neighbor[PROBE_FIRST + 16 + lane] = probe_line[lane] * 16 + 32'(lane);
    end
    for (int unsigned line = 32'h0005_0000; ; line += 8) begin
      if (lane_of_line(line) == 1) begin
        neighbor[PROBE_FIRST] = line * 16;
        break;
      end
    end
    begin
      command_t command;
      command.tag = 20;
      command.count = 1;
      command.first = PROBE_FIRST;
      commands.push_back(command);
      expect_command(command);
      phase_boundary[4] = commands.size();
      phase_expected[4] = total_expected;
      command.tag = 21;
      command.count = NUM_LANES;
      command.first = PROBE_FIRST + 16;
      commands.push_back(command);
      expect_command(command);
      phase_boundary[5] = commands.size();
      phase_expected[5] = total_expected;
    end

    // more gathers of one tag than a 16-bit delivered counter holds, all on the working set
    for (int index = 0; index < OVERFLOW_COMMANDS; index++) begin
      command_t command;
      command.tag = OVERFLOW_TAG;
      command.count = 256;
      command.first = RANDOM_EDGES + 256 * index;
      commands.push_back(command);
      expect_command(command);
    end
    phase_boundary[6] = commands.size();
    phase_expected[6] = total_expected;
  end

  // reset
  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    wait (phase == 8);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    second_reset_done = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog at cycle %0d: delivered %0d of %0d, pairs %0d", cycle, total_delivered, total_expected, total_pairs);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // commands with credit
  always @(posedge clk) begin
    cmd_valid <= 1'b0;
    if (rst_n) begin
      int credit;
      credit = command_credit + (cmd_credit ? 1 : 0);
      if (credit > 4) begin
        fail("command credit above the queue depth");
      end
      if (credit > 0 && commands_sent < commands.size() && commands_sent < phase_boundary[(phase < 3) ? phase : (phase < 4) ? 2 : (phase < 7) ? 3 : (phase < 9) ? 4 : (phase < 11) ? 5 : 6] && random_below(100) < ((phase != 0) ? 100 : 30)) begin
        command_t command;
        command = commands[commands_sent];
        cmd_valid <= 1'b1;
        cmd_tag <= 6'(command.tag);
        cmd_begin <= command.first;
        cmd_count <= 9'(command.count);
        if (first_command_cycle < 0) begin
          first_command_cycle = cycle;
        end
        commands_sent++;
        credit--;
      end
      command_credit = credit;
    end
  end

  // memory model: address channel
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arid[10] && first_edge_request_cycle < 0) begin
        first_edge_request_cycle = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        request_t request;
        bit is_edge;
        is_edge = axi_arid[10];
        request.address = axi_araddr;
        request.beats = int'(axi_arlen) + 1;
        request.id = int'(axi_arid);
        request.ready = cycle + LATENCY_MIN + random_below(LATENCY_MAX - LATENCY_MIN + 1);
        if (axi_arsize != 3'b110 || axi_arburst != 2'b01 || axi_arcache != ARCACHE || axi_arprot != ARPROT) begin
          fail("address attributes");
        end
        if (axi_araddr[5:0] != 6'd0 || request.beats > 64) begin
          fail("unaligned address or burst above 64 beats");
        end
        if ((axi_araddr[11:0] + 64 * request.beats) > 4096) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 kb", axi_araddr, request.beats));
        end
        if (is_edge) begin
          if (axi_arid != {1'b1, 10'd0}) begin
            fail("edge id");
          end
        end else begin
          int unsigned line;
          line = 32'((axi_araddr - PROP_BASE) / 64);
          if (axi_arlen != 8'd0) begin
            fail("property burst length");
          end
          if (lane_of_line(line) != int'(axi_arid[9:7]) || line[8:3] != axi_arid[6:1]) begin
            fail($sformatf("property id %h does not match line %h", axi_arid, line));
          end
          if (property_in_flight.exists(line)) begin
            fail($sformatf("property line %h requested twice", line));
          end
          property_in_flight[line] = 1'b1;
          if (phase >= 9) begin
            probe_order.push_back(int'(axi_arid[9:7]));
          end
          if (phase == 4) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
              if (line == directed_line[lane]) begin
                directed_fetches[lane]++;
              end
            end
          end
        end
        requests.push_back(request);
      end
      axi_arready <= (random_below(100) < 80);
    end
  end

  // memory model: data channel, in order per id, reordered across ids
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      bit send;
      if (axi_rvalid && axi_rready) begin
        if (axi_rid[10]) begin
          edge_beats++;
        end else begin
          property_beats++;
          property_in_flight.delete(32'((burst.address - PROP_BASE) / 64));
        end
        burst_beat++;
        if (burst_beat == burst.beats) begin
          burst_active = 1'b0;
        end
      end
      if (!burst_active) begin
        int chosen;
        int ready_count;
        chosen = -1;
        ready_count = 0;
        for (int index = 0; index < requests.size(); index++) begin
          bit older_same_id;
          older_same_id = 1'b0;
          for (int older = 0; older < index; older++) begin
            if (requests[older].id == requests[index].id) begin
              older_same_id = 1'b1;
            end
          end
          if (!older_same_id && requests[index].ready <= cycle) begin
            ready_count++;
            if (random_below(ready_count) == 0) begin
              chosen = index;
            end
          end
        end
        if (chosen >= 0) begin
          burst = requests[chosen];
          requests.delete(chosen);
          burst_active = 1'b1;
          burst_beat = 0;
        end
      end
      send = burst_active && (phase != 0 || random_below(100) < 90);
      if (send && !(axi_rvalid && !axi_rready)) begin
        bit is_edge;
        longint unsigned address;
        is_edge = burst.id[10];
        address = burst.address + 64 * burst_beat;
        axi_rvalid <= 1'b1;
        axi_rid <= 11'(burst.id);
        axi_rdata <= line_contents(address, is_edge);
        axi_rresp <= line_faulty(address, is_edge) ? 2'b10 : 2'b00;
        axi_rlast <= (burst_beat == burst.beats - 1);
      end else if (!(axi_rvalid && !axi_rready)) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // array model: credit after out_active, a buffer drained at a set rate
  always @(posedge clk) begin
    out_credit <= 1'b0;
    if (!rst_n) begin
      out_ready <= 1'b0;
      array_fill = 0;
      credit_to_return = 0;
    end else begin
      if (out_active && !out_ready && cycle > 60) begin
        out_ready <= 1'b1;
        credit_to_return = ARRAY_DEPTH;
      end
      if (out_valid) begin
        if (!out_ready) begin
          fail("beat while the array is not ready");
        end
        array_fill++;
        if (array_fill > ARRAY_DEPTH) begin
          fail("beat without credit");
        end
        for (int pair = 0; pair < 8; pair++) begin
          if (out_mask[pair]) begin
            int unsigned vertex;
            int unsigned property_word;
            int unsigned tag;
            longint unsigned key;
            vertex = out_data[64*pair +: 32];
            property_word = out_data[64*pair+32 +: 32];
            tag = 32'(out_tag[6*pair +: 6]);
            key = {32'(tag), vertex};
            if (pair >= NUM_LANES) begin
              fail("pair in a slot above the lane count");
            end
            if (property_word != property_of(vertex)) begin
              fail($sformatf("vertex %h property %h, expected %h", vertex, property_word, property_of(vertex)));
            end
            if (!expected_pairs.exists(key) || expected_pairs[key] == 0) begin
              fail($sformatf("unexpected pair tag %0d vertex %h", tag, vertex));
            end else begin
              expected_pairs[key]--;
              if (expected_pairs[key] == 0) begin
                expected_pairs.delete(key);
              end
            end
            received_pairs[tag]++;
            total_pairs++;
          end
        end
        if (out_mask == 8'd0) begin
          fail("beat without a pair");
        end
      end
      if (array_fill > 0 && !hold_credit && random_below(100) < array_drain_percent) begin
        array_fill--;
        credit_to_return++;
      end
      if (out_ready && credit_to_return > 0) begin
        out_credit <= 1'b1;
        credit_to_return--;
      end
    end
  end

  // completion deltas; the payload holds while cpl_valid waits
  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
      cpl_waiting = 1'b0;
    end else begin
      if (cpl_waiting && (!cpl_valid || {cpl_tag, cpl_count, cpl_error} != cpl_waiting_payload)) begin
        fail("cpl_valid dropped or its payload changed while waiting for cpl_ready");
      end
      cpl_waiting = cpl_valid && !cpl_ready;
      cpl_waiting_payload = {cpl_tag, cpl_count, cpl_error};
      if (cpl_valid && cpl_ready) begin
        if (cpl_count == 16'd0) begin
          fail("empty delta");
        end
        delivered[cpl_tag] += int'(cpl_count);
        total_delivered += longint'(cpl_count);
        if (cpl_error) begin
          error_reported[cpl_tag] = 1'b1;
        end
        if (delivered[cpl_tag] > expected_total[cpl_tag]) begin
          fail($sformatf("tag %0d delivered %0d of %0d", cpl_tag, delivered[cpl_tag], expected_total[cpl_tag]));
        end
      end
      cpl_ready <= ((phase != 0) || (random_below(100) < 70)) && !hold_cpl;
    end
  end

  // phases: random traffic with faults and credit stalls, then two saturating runs
  always @(posedge clk) begin
    if (rst_n) begin
      case (phase)
        0: begin
          hold_credit <= ((cycle / 2000) % 4 == 3);
          array_drain_percent <= 60;
          if (total_delivered == phase_expected[0] && commands_sent == phase_boundary[0]) begin
            $display("random phase done at cycle %0d: %0d gathers, %0d pairs", cycle, phase_expected[0], total_pairs);
            $display("FIGURE cmd_to_ar_cycles %0d", first_edge_request_cycle - first_command_cycle);
            phase <= 1;
            hold_credit <= 1'b0;
            array_drain_percent <= 100;
            phase_start_pairs = total_pairs;
          end
        end
        1, 2: begin
          longint phase_gathers;
          phase_gathers = phase_expected[phase] - phase_expected[phase-1];
          if (window_start_cycle == 0 && total_pairs - phase_start_pairs >= phase_gathers / 5) begin
            window_start_cycle = cycle;
            window_start_pairs = total_pairs;
            window_start_fetches = property_beats;
          end
          if (window_end_cycle == 0 && total_pairs - phase_start_pairs >= (phase_gathers * 4) / 5) begin
            window_end_cycle = cycle;
            phase_cycles[phase] = window_end_cycle - window_start_cycle;
            phase_rate[phase] = real'(total_pairs - window_start_pairs) / real'(phase_cycles[phase]);
            phase_fetch_gathers[phase] = real'(total_pairs - window_start_pairs) / real'(property_beats - window_start_fetches);
          end
          if (total_delivered == phase_expected[phase]) begin
            phase <= phase + 1;
            window_start_cycle = 0;
            window_end_cycle = 0;
            phase_start_pairs = total_pairs;
            idle_start = cycle;
          end
        end
        3: begin
          if (cycle > idle_start + 200) begin
            phase <= 4;
            hold_credit <= 1'b1;
            idle_start = cycle;
          end
        end

        // a gather that meets its line draining takes the word there, so each
        // line is fetched once while the array holds its credit
        4: begin
          if (cycle > idle_start + DIRECTED_HOLD_CYCLES) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
              if (directed_fetches[lane] != 1) begin
                fail($sformatf("lane %0d line %h fetched %0d times during the drain hold", lane, directed_line[lane], directed_fetches[lane]));
              end
            end
            phase <= 5;
            hold_credit <= 1'b0;
          end
        end
        5: begin
          if (total_delivered == phase_expected[3] && commands_sent == phase_boundary[3]) begin
            phase <= 6;
            idle_start = cycle;
          end
        end
        6: begin
          if (cycle > idle_start + 200) begin
            phase <= 7;
          end
        end
        7: begin
          if (total_delivered == phase_expected[4] && commands_sent == phase_boundary[4]) begin
            phase <= 8;
          end
        end
        8: begin
          if (second_reset_done) begin
            phase <= 9;
          end
        end

        // the reset clears the miss arbiter too, so the misses of one edge line
        // leave in lane order as after the first reset
        9: begin
          if (total_delivered == phase_expected[5] && commands_sent == phase_boundary[5]) begin
            if (probe_order.size() != NUM_LANES) begin
              fail($sformatf("%0d property reads after the second reset, expected %0d", probe_order.size(), NUM_LANES));
            end
            foreach (probe_order[index]) begin
              if (probe_order[index] != index) begin
                fail($sformatf("property read %0d after the second reset from lane %0d", index, probe_order[index]));
              end
            end
            phase <= 10;
            idle_start = cycle;
          end
        end
        10: begin
          if (cycle > idle_start + 200) begin
            phase <= 11;
            hold_cpl <= 1'b1;
            hold_pairs = 0;
            hold_last_pair_cycle = cycle;
          end
        end

        // the merger stops before the tag's count passes 65,535 and loses none of it
        11: begin
          if (out_valid) begin
            hold_pairs += $countones(out_mask);
            hold_last_pair_cycle = cycle;
          end
          if (hold_pairs > 65535) begin
            fail($sformatf("%0d gathers of tag %0d delivered with no delta taken", hold_pairs, OVERFLOW_TAG));
          end
          if (hold_pairs > 65535 || cycle > hold_last_pair_cycle + OVERFLOW_QUIET_CYCLES) begin
            $display("deltas held: output stopped after %0d gathers of tag %0d", hold_pairs, OVERFLOW_TAG);
            if (hold_pairs == 0) begin
              fail("no gather delivered while the deltas were held");
            end
            hold_cpl <= 1'b0;
            phase <= 12;
          end
        end
        12: begin
          if (total_delivered == phase_expected[6] && commands_sent == phase_boundary[6]) begin
            phase <= 13;
          end
        end
        default: begin
          for (int tag = 0; tag < 64; tag++) begin
            if (delivered[tag] != expected_total[tag]) begin
              fail($sformatf("tag %0d delivered %0d, expected %0d", tag, delivered[tag], expected_total[tag]));
            end
            if (received_pairs[tag] != expected_total[tag] - expected_errors[tag]) begin
              fail($sformatf("tag %0d pairs %0d, expected %0d", tag, received_pairs[tag], expected_total[tag] - expected_errors[tag]));
            end
            if (error_reported[tag] != (expected_errors[tag] != 0)) begin
              fail($sformatf("tag %0d error flag %0d, expected errors %0d", tag, error_reported[tag], expected_errors[tag]));
            end
          end
          if (expected_pairs.size() != 0) begin
            fail($sformatf("%0d expected pairs never arrived", expected_pairs.size()));
          end
          if (requests.size() != 0 || burst_active) begin
            fail("memory requests left over");
          end
          $display("edge beats %0d, property beats %0d, gathers %0d, pairs %0d", edge_beats, property_beats, total_expected, total_pairs);
          $display("even spread window: %0d cycles, %0.1f gathers per property fetch", phase_cycles[1], phase_fetch_gathers[1]);
          $display("random spread window: %0d cycles, %0.1f gathers per property fetch", phase_cycles[2], phase_fetch_gathers[2]);
          $display("FIGURE lanes %0d", NUM_LANES);
          $display("FIGURE gathers_per_cycle %0.2f", phase_rate[1]);
          $display("FIGURE gathers_per_cycle_random_spread %0.2f", phase_rate[2]);
          if (phase_rate[1] < real'(NUM_LANES)) begin
            $display("rate below the target of %0d gathers a cycle", NUM_LANES);
          end
          if (failures == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL (%0d errors)", failures);
          end
          $finish;
        end
      endcase
    end
  end

endmodule
