package gpf_tb_pkg;

  import gpf_ref_model::*;

  // memory port behaviour and what it saw
  class memory_port_settings;
    int latency_min;
    int latency_max;
    int line_latency[line_address_t];
    int arready_percent;
    int gap_percent;
    int exokay_percent;
    bit [3:0] arcache;
    bit [2:0] arprot;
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
    endfunction
  endclass

  // processing array side of one output port
  class array_port_settings;
    int credit_period;
    int drain_period;
    bit withhold;
    bit ready_drop;
    bit array_reset;
    int unsigned beats;
    int unsigned empty_beats;
    int unsigned pairs;

    function new();
      credit_period = 1;
      drain_period = 1;
    endfunction
  endclass

  graph_memory memory;
  gpf_model model;
  memory_port_settings memory_port[5];
  array_port_settings array_port[4];

  longint unsigned cycle;
  longint unsigned pairs_delivered;
  int unsigned error_count;
  bit bench_ready;

  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f ns] check failed: %s", $realtime, message);
    if (error_count == 1) $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic void setup();
    memory = new();
    model = new(memory);
    for (int p = 0; p < 5; p++) memory_port[p] = new();
    for (int p = 0; p < 4; p++) array_port[p] = new();
    cycle = 0;
    pairs_delivered = 0;
    error_count = 0;
    bench_ready = 1;
  endfunction

endpackage
