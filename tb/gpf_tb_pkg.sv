package gpf_tb_pkg;

  import gpf_ref_model::*;

  // memory port behaviour and what it saw
  class memory_port_settings;
    int latency_min;
    int latency_max;
    int line_latency[line_address_t];
    int arready_percent;
    bit arready_toggle;
    int gap_percent;
    int exokay_percent;
    bit [3:0] arcache;
    bit [2:0] arprot;
    bit attribute_change;
    bit [3:0] arcache_before;
    bit [2:0] arprot_before;
    int hold_cycles;
    longint hold_start;
    longint hold_end;
    longint beat_cycle[line_address_t];
    longint request_cycle[line_address_t];
    int unsigned requests;
    int unsigned beats;
    int unsigned error_beats;
    int unsigned outstanding;

    function new();
      latency_min = 40;
      latency_max = 100;
      arready_percent = 100;
      gap_percent = 0;
      exokay_percent = 0;
      arcache = 4'h3;
      arprot = 3'h0;
      hold_start = -1;
      hold_end = -1;
    endfunction

    // a new AXI_ATTR on its way: requests may carry either value until end_attribute_change
    function void begin_attribute_change(bit [3:0] cache, bit [2:0] prot);
      arcache_before = arcache;
      arprot_before = arprot;
      arcache = cache;
      arprot = prot;
      attribute_change = 1;
    endfunction

    function void end_attribute_change();
      attribute_change = 0;
    endfunction
  endclass

  // processing array side of one output port
  class array_port_settings;
    int places;
    int credit_period;
    int drain_period;
    bit withhold;
    bit ready_drop;
    bit array_reset;
    bit first_active_credit;
    int unsigned first_active_credits;
    int unsigned beats;
    int unsigned empty_beats;
    int unsigned pairs;
    int unsigned slot_pairs[8];

    function new();
      places = 16;
      credit_period = 1;
      drain_period = 1;
    endfunction
  endclass

  // every AR transfer against the lines that the accepted vertices need: a line read that no vertex
  // needs was changed, one read more often than vertices need it was duplicated, and one never read
  // was lost. Offset and edge lines may be read fewer times than wanted, because a line shared by
  // consecutive vertices can be kept, but never zero times.
  class request_ledger;
    graph_memory memory;
    int unsigned offset_wanted[line_address_t];
    int unsigned offset_taken[line_address_t];
    int unsigned edge_wanted[line_address_t];
    int unsigned edge_taken[line_address_t];
    bit property_wanted[line_address_t];
    bit property_open[4][line_address_t];
    int unsigned property_single[line_address_t];
    int unsigned transfers[5];

    function new(graph_memory memory_in);
      memory = memory_in;
    endfunction

    function void clear();
      offset_wanted.delete();
      offset_taken.delete();
      edge_wanted.delete();
      edge_taken.delete();
      property_wanted.delete();
      foreach (property_open[k]) property_open[k].delete();
      property_single.delete();
    endfunction

    // a property line that exactly one gather of the run needs, so that all slices together read it once
    function void add_single(line_address_t line);
      property_single[line] = 0;
    endfunction

    function void add_vertex(bit [31:0] vertex);
      line_address_t low_line;
      line_address_t high_line;
      bit [31:0] low;
      bit [31:0] high;
      low_line = memory.offset_line(vertex);
      high_line = memory.offset_line(vertex + 1);
      offset_wanted[low_line] = offset_wanted.exists(low_line) ? offset_wanted[low_line] + 1 : 1;
      if (high_line != low_line) offset_wanted[high_line] = offset_wanted.exists(high_line) ? offset_wanted[high_line] + 1 : 1;
      if (memory.is_error_line(low_line) || memory.is_error_line(high_line)) return;
      low = memory.word_at(memory.offset_base + 40'(vertex) * 4);
      high = memory.word_at(memory.offset_base + 40'(vertex) * 4 + 4);
      if (high <= low) return;
      for (line_address_t line = memory.edge_line(low); line <= memory.edge_line(high - 1); line++) begin
        edge_wanted[line] = edge_wanted.exists(line) ? edge_wanted[line] + 1 : 1;
      end
      for (bit [32:0] e = 33'(low); e < 33'(high); e++) begin
        if (memory.is_error_line(memory.edge_line(e[31:0]))) continue;
        property_wanted[memory.prop_line(memory.word_at(memory.edge_base + 40'(e[31:0]) * 4))] = 1;
      end
    endfunction

    // an AR transfer on port 0 (offsets) or 1 to 4 (slices); returns an empty string when it is wanted
    function string take_request(int port, bit [39:0] address, int length);
      line_address_t line;
      transfers[port]++;
      for (int beat = 0; beat <= length; beat++) begin
        line = line_address_t'(address >> 6) + line_address_t'(beat);
        if (port == 0) begin
          if (!offset_wanted.exists(line)) return $sformatf("offset line %h read, but no accepted vertex needs it", line);
          offset_taken[line] = offset_taken.exists(line) ? offset_taken[line] + 1 : 1;
          if (offset_taken[line] > offset_wanted[line]) return $sformatf("offset line %h read %0d times for %0d vertices", line, offset_taken[line], offset_wanted[line]);
        end else if (memory.region_of(address) == 2) begin
          if (!edge_wanted.exists(line)) return $sformatf("edge line %h read, but no accepted vertex covers it", line);
          edge_taken[line] = edge_taken.exists(line) ? edge_taken[line] + 1 : 1;
          if (edge_taken[line] > edge_wanted[line]) return $sformatf("edge line %h read %0d times for %0d vertices", line, edge_taken[line], edge_wanted[line]);
        end else begin
          if (!property_wanted.exists(line)) return $sformatf("property line %h read, but no accepted gather needs it", line);
          if (property_single.exists(line)) begin
            property_single[line]++;
            if (property_single[line] > 1) return $sformatf("property line %h read %0d times, though a single gather needs it", line, property_single[line]);
          end
          if (property_open[port - 1].exists(line)) return $sformatf("property line %h read again while its first read is outstanding", line);
          property_open[port - 1][line] = 1;
        end
      end
      return "";
    endfunction

    function void take_beat(int port, line_address_t line);
      if (port != 0) property_open[port - 1].delete(line);
    endfunction

    // once every frontier is done: every wanted line was read at least once
    function string check_complete();
      foreach (offset_wanted[line]) if (!offset_taken.exists(line)) return $sformatf("offset line %h was never read", line);
      foreach (edge_wanted[line]) if (!edge_taken.exists(line)) return $sformatf("edge line %h was never read", line);
      return "";
    endfunction
  endclass

  // one step of a pipelined AHB-Lite sequence: a transfer to this slave, an IDLE with or without
  // hsel, or a transfer to another slave whose data phase holds hready low for its wait states
  typedef enum {AHB_READ, AHB_WRITE, AHB_IDLE, AHB_OTHER} ahb_kind_t;

  typedef struct {
    ahb_kind_t kind;
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] mask;
    bit [2:0]  size;
    bit        sequential;
    bit        selected;
    bit        error;
    int        waits;
  } ahb_step_t;

  graph_memory memory;
  gpf_model model;
  request_ledger ledger;
  memory_port_settings memory_port[5];
  array_port_settings array_port[4];

  longint unsigned cycle;
  longint unsigned pairs_delivered;
  int unsigned error_count;
  bit bench_ready;

  // a deliberate fault for the bad cases of tb/bench_bad.sh, empty in every normal run
  string break_case;

  // steady window of the workload, read by the stall counters where the testbench has them
  bit stall_window;
  bit stall_report;

  // set once the run has drained, so that probes report before the verdict
  bit run_ending;

  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f ns] check failed: %s", $realtime, message);
    if (error_count == 1) $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // a failed check that lets the run go on, so that the checks after it still report; the run still
  // ends in BENCH FAIL
  function automatic void record_failure(string message);
    error_count++;
    $display("[%0.3f ns] check failed: %s", $realtime, message);
    if (error_count == 1) $display("BENCH FAIL");
  endfunction

  function automatic void setup();
    memory = new();
    model = new(memory);
    ledger = new(memory);
    for (int p = 0; p < 5; p++) memory_port[p] = new();
    for (int p = 0; p < 4; p++) array_port[p] = new();
    cycle = 0;
    pairs_delivered = 0;
    error_count = 0;
    bench_ready = 1;
    if (!$value$plusargs("break=%s", break_case)) break_case = "";
  endfunction

endpackage
