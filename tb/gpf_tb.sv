`timescale 1ns/1ps

module gpf_tb;

  import gpf_ref_model::*;
  import gpf_tb_pkg::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_OFF_BASE_LO = 12'h010;
  localparam bit [11:0] REG_OFF_BASE_HI = 12'h014;
  localparam bit [11:0] REG_EDGE_BASE_LO = 12'h018;
  localparam bit [11:0] REG_EDGE_BASE_HI = 12'h01c;
  localparam bit [11:0] REG_PROP_BASE_LO = 12'h020;
  localparam bit [11:0] REG_PROP_BASE_HI = 12'h024;
  localparam bit [11:0] REG_AXI_ATTR = 12'h028;
  localparam bit [11:0] REG_ERR_INFO = 12'h030;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h034;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h038;
  localparam bit [11:0] REG_FRONTIERS_DONE = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h4750_4601;

  // clocks and resets
  real period_ns;
  string test_name;
  int seed;
  int watchdog_cycles;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic judge = 1'b0;

  // frontier ports
  logic         fi_valid = 1'b0;
  logic         fi_ready;
  logic [31:0]  fi_vertex = '0;
  logic [5:0]   fi_tag = '0;
  logic         fi_last = 1'b0;
  logic         fd_valid;
  logic         fd_ready = 1'b0;
  logic [5:0]   fd_tag;
  logic         fd_error;

  // register port
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic [33:0]  scan_out;

  // axi and output ports
  logic         axi_off_arvalid;
  logic         axi_off_arready;
  logic [39:0]  axi_off_araddr;
  logic [5:0]   axi_off_arid;
  logic [7:0]   axi_off_arlen;
  logic [2:0]   axi_off_arsize;
  logic [1:0]   axi_off_arburst;
  logic [3:0]   axi_off_arcache;
  logic [2:0]   axi_off_arprot;
  logic         axi_off_rvalid;
  logic         axi_off_rready;
  logic [511:0] axi_off_rdata;
  logic [5:0]   axi_off_rid;
  logic [1:0]   axi_off_rresp;
  logic         axi_off_rlast;
  logic         s_arvalid [4];
  logic         s_arready [4];
  logic [39:0]  s_araddr [4];
  logic [10:0]  s_arid [4];
  logic [7:0]   s_arlen [4];
  logic [2:0]   s_arsize [4];
  logic [1:0]   s_arburst [4];
  logic [3:0]   s_arcache [4];
  logic [2:0]   s_arprot [4];
  logic         s_rvalid [4];
  logic         s_rready [4];
  logic [511:0] s_rdata [4];
  logic [10:0]  s_rid [4];
  logic [1:0]   s_rresp [4];
  logic         s_rlast [4];
  logic         o_valid [4];
  logic [511:0] o_data [4];
  logic [7:0]   o_mask [4];
  logic [47:0]  o_tag [4];
  logic         o_credit [4];
  logic         o_active [4];
  logic         o_ready [4];
  gpf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .scan_in(34'h0),
    .scan_out(scan_out),
    .fi_valid(fi_valid),
    .fi_ready(fi_ready),
    .fi_vertex(fi_vertex),
    .fi_tag(fi_tag),
    .fi_last(fi_last),
    .fd_valid(fd_valid),
    .fd_ready(fd_ready),
    .fd_tag(fd_tag),
    .fd_error(fd_error),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .axi_off_arvalid(axi_off_arvalid),
    .axi_off_arready(axi_off_arready),
    .axi_off_araddr(axi_off_araddr),
    .axi_off_arid(axi_off_arid),
    .axi_off_arlen(axi_off_arlen),
    .axi_off_arsize(axi_off_arsize),
    .axi_off_arburst(axi_off_arburst),
    .axi_off_arcache(axi_off_arcache),
    .axi_off_arprot(axi_off_arprot),
    .axi_off_rvalid(axi_off_rvalid),
    .axi_off_rready(axi_off_rready),
    .axi_off_rdata(axi_off_rdata),
    .axi_off_rid(axi_off_rid),
    .axi_off_rresp(axi_off_rresp),
    .axi_off_rlast(axi_off_rlast),
    .axi_s0_arvalid(s_arvalid[0]),
    .axi_s0_arready(s_arready[0]),
    .axi_s0_araddr(s_araddr[0]),
    .axi_s0_arid(s_arid[0]),
    .axi_s0_arlen(s_arlen[0]),
    .axi_s0_arsize(s_arsize[0]),
    .axi_s0_arburst(s_arburst[0]),
    .axi_s0_arcache(s_arcache[0]),
    .axi_s0_arprot(s_arprot[0]),
    .axi_s0_rvalid(s_rvalid[0]),
    .axi_s0_rready(s_rready[0]),
    .axi_s0_rdata(s_rdata[0]),
    .axi_s0_rid(s_rid[0]),
    .axi_s0_rresp(s_rresp[0]),
    .axi_s0_rlast(s_rlast[0]),
    .axi_s1_arvalid(s_arvalid[1]),
    .axi_s1_arready(s_arready[1]),
    .axi_s1_araddr(s_araddr[1]),
    .axi_s1_arid(s_arid[1]),
    .axi_s1_arlen(s_arlen[1]),
    .axi_s1_arsize(s_arsize[1]),
    .axi_s1_arburst(s_arburst[1]),
    .axi_s1_arcache(s_arcache[1]),
    .axi_s1_arprot(s_arprot[1]),
    .axi_s1_rvalid(s_rvalid[1]),
    .axi_s1_rready(s_rready[1]),
    .axi_s1_rdata(s_rdata[1]),
    .axi_s1_rid(s_rid[1]),
    .axi_s1_rresp(s_rresp[1]),
    .axi_s1_rlast(s_rlast[1]),
    .axi_s2_arvalid(s_arvalid[2]),
    .axi_s2_arready(s_arready[2]),
    .axi_s2_araddr(s_araddr[2]),
    .axi_s2_arid(s_arid[2]),
    .axi_s2_arlen(s_arlen[2]),
    .axi_s2_arsize(s_arsize[2]),
    .axi_s2_arburst(s_arburst[2]),
    .axi_s2_arcache(s_arcache[2]),
    .axi_s2_arprot(s_arprot[2]),
    .axi_s2_rvalid(s_rvalid[2]),
    .axi_s2_rready(s_rready[2]),
    .axi_s2_rdata(s_rdata[2]),
    .axi_s2_rid(s_rid[2]),
    .axi_s2_rresp(s_rresp[2]),
    .axi_s2_rlast(s_rlast[2]),
    .axi_s3_arvalid(s_arvalid[3]),
    .axi_s3_arready(s_arready[3]),
    .axi_s3_araddr(s_araddr[3]),
    .axi_s3_arid(s_arid[3]),
    .axi_s3_arlen(s_arlen[3]),
    .axi_s3_arsize(s_arsize[3]),
    .axi_s3_arburst(s_arburst[3]),
    .axi_s3_arcache(s_arcache[3]),
    .axi_s3_arprot(s_arprot[3]),
    .axi_s3_rvalid(s_rvalid[3]),
    .axi_s3_rready(s_rready[3]),
    .axi_s3_rdata(s_rdata[3]),
    .axi_s3_rid(s_rid[3]),
    .axi_s3_rresp(s_rresp[3]),
    .axi_s3_rlast(s_rlast[3]),
    .out_s0_valid(o_valid[0]),
    .out_s0_data(o_data[0]),
    .out_s0_mask(o_mask[0]),
    .out_s0_tag(o_tag[0]),
    .out_s0_credit(o_credit[0]),
    .out_s0_active(o_active[0]),
    .out_s0_ready(o_ready[0]),
    .out_s1_valid(o_valid[1]),
    .out_s1_data(o_data[1]),
    .out_s1_mask(o_mask[1]),
    .out_s1_tag(o_tag[1]),
    .out_s1_credit(o_credit[1]),
    .out_s1_active(o_active[1]),
    .out_s1_ready(o_ready[1]),
    .out_s2_valid(o_valid[2]),
    .out_s2_data(o_data[2]),
    .out_s2_mask(o_mask[2]),
    .out_s2_tag(o_tag[2]),
    .out_s2_credit(o_credit[2]),
    .out_s2_active(o_active[2]),
    .out_s2_ready(o_ready[2]),
    .out_s3_valid(o_valid[3]),
    .out_s3_data(o_data[3]),
    .out_s3_mask(o_mask[3]),
    .out_s3_tag(o_tag[3]),
    .out_s3_credit(o_credit[3]),
    .out_s3_active(o_active[3]),
    .out_s3_ready(o_ready[3])
  );
  gpf_axi_memory #(.PORT(0), .ID_WIDTH(6), .SEED(1)) u_memory_off (
    .clk(clk), .rst_n(rst_n),
    .arvalid(axi_off_arvalid), .arready(axi_off_arready), .araddr(axi_off_araddr), .arid(axi_off_arid),
    .arlen(axi_off_arlen), .arsize(axi_off_arsize), .arburst(axi_off_arburst), .arcache(axi_off_arcache), .arprot(axi_off_arprot),
    .rvalid(axi_off_rvalid), .rready(axi_off_rready), .rdata(axi_off_rdata), .rid(axi_off_rid), .rresp(axi_off_rresp), .rlast(axi_off_rlast)
  );

  gpf_axi_memory #(.PORT(1), .ID_WIDTH(11), .SEED(1)) u_memory_s0 (
    .clk(clk), .rst_n(rst_n),
    .arvalid(s_arvalid[0]), .arready(s_arready[0]), .araddr(s_araddr[0]), .arid(s_arid[0]),
    .arlen(s_arlen[0]), .arsize(s_arsize[0]), .arburst(s_arburst[0]), .arcache(s_arcache[0]), .arprot(s_arprot[0]),
    .rvalid(s_rvalid[0]), .rready(s_rready[0]), .rdata(s_rdata[0]), .rid(s_rid[0]), .rresp(s_rresp[0]), .rlast(s_rlast[0])
  );

  gpf_axi_memory #(.PORT(2), .ID_WIDTH(11), .SEED(1)) u_memory_s1 (
    .clk(clk), .rst_n(rst_n),
    .arvalid(s_arvalid[1]), .arready(s_arready[1]), .araddr(s_araddr[1]), .arid(s_arid[1]),
    .arlen(s_arlen[1]), .arsize(s_arsize[1]), .arburst(s_arburst[1]), .arcache(s_arcache[1]), .arprot(s_arprot[1]),
    .rvalid(s_rvalid[1]), .rready(s_rready[1]), .rdata(s_rdata[1]), .rid(s_rid[1]), .rresp(s_rresp[1]), .rlast(s_rlast[1])
  );

  gpf_axi_memory #(.PORT(3), .ID_WIDTH(11), .SEED(1)) u_memory_s2 (
    .clk(clk), .rst_n(rst_n),
    .arvalid(s_arvalid[2]), .arready(s_arready[2]), .araddr(s_araddr[2]), .arid(s_arid[2]),
    .arlen(s_arlen[2]), .arsize(s_arsize[2]), .arburst(s_arburst[2]), .arcache(s_arcache[2]), .arprot(s_arprot[2]),
    .rvalid(s_rvalid[2]), .rready(s_rready[2]), .rdata(s_rdata[2]), .rid(s_rid[2]), .rresp(s_rresp[2]), .rlast(s_rlast[2])
  );

  gpf_axi_memory #(.PORT(4), .ID_WIDTH(11), .SEED(1)) u_memory_s3 (
    .clk(clk), .rst_n(rst_n),
    .arvalid(s_arvalid[3]), .arready(s_arready[3]), .araddr(s_araddr[3]), .arid(s_arid[3]),
    .arlen(s_arlen[3]), .arsize(s_arsize[3]), .arburst(s_arburst[3]), .arcache(s_arcache[3]), .arprot(s_arprot[3]),
    .rvalid(s_rvalid[3]), .rready(s_rready[3]), .rdata(s_rdata[3]), .rid(s_rid[3]), .rresp(s_rresp[3]), .rlast(s_rlast[3])
  );

  gpf_array_model #(.PORT(0)) u_array_s0 (
    .clk(clk), .judge(judge),
    .out_valid(o_valid[0]), .out_data(o_data[0]), .out_mask(o_mask[0]), .out_tag(o_tag[0]),
    .out_credit(o_credit[0]), .out_active(o_active[0]), .out_ready(o_ready[0])
  );

  gpf_array_model #(.PORT(1)) u_array_s1 (
    .clk(clk), .judge(judge),
    .out_valid(o_valid[1]), .out_data(o_data[1]), .out_mask(o_mask[1]), .out_tag(o_tag[1]),
    .out_credit(o_credit[1]), .out_active(o_active[1]), .out_ready(o_ready[1])
  );

  gpf_array_model #(.PORT(2)) u_array_s2 (
    .clk(clk), .judge(judge),
    .out_valid(o_valid[2]), .out_data(o_data[2]), .out_mask(o_mask[2]), .out_tag(o_tag[2]),
    .out_credit(o_credit[2]), .out_active(o_active[2]), .out_ready(o_ready[2])
  );

  gpf_array_model #(.PORT(3)) u_array_s3 (
    .clk(clk), .judge(judge),
    .out_valid(o_valid[3]), .out_data(o_data[3]), .out_mask(o_mask[3]), .out_tag(o_tag[3]),
    .out_credit(o_credit[3]), .out_active(o_active[3]), .out_ready(o_ready[3])
  );

  gpf_ahb_master u_ahb (
    .hclk(hclk),
    .hsel(ahb_hsel), .haddr(ahb_haddr), .htrans(ahb_htrans), .hwrite(ahb_hwrite), .hsize(ahb_hsize),
    .hwdata(ahb_hwdata), .hready(ahb_hready), .hreadyout(ahb_hreadyout), .hresp(ahb_hresp), .hrdata(ahb_hrdata)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  always @(negedge clk) cycle <= cycle + 1;

  // bench state
  typedef struct {
    bit [31:0] vertex;
    bit [5:0]  tag;
    bit        last;
  } fi_item_t;

  fi_item_t fi_queue[$];
  bit fi_presenting = 0;
  int fi_valid_percent = 100;
  int fd_ready_percent = 100;
  bit fd_ready_toggle = 0;
  bit fd_hold = 0;
  bit tag_busy[64] = '{default: 1'b0};
  int unsigned done_since_reset = 0;
  int unsigned vertices_accepted = 0;
  longint unsigned last_progress_cycle = 0;
  longint unsigned first_accept_cycle = 0;
  longint unsigned last_done_cycle = 0;
  real first_accept_time = 0.0;
  real last_done_time = 0.0;
  int idle_cycles = 0;
  bit idle_window = 0;
  int fd_event_tag = -1;
  event fd_event;
  event accept_event;
  int max_in_flight = 0;
  int unsigned fi_stall_cycles = 0;
  int reset_low_edges = 0;
  int reset_quiet_edges = 0;
  bit irq_check = 0;
  bit traffic_stop = 0;
  bit irq_expected = 0;
  bit fd_held = 0;
  bit [5:0] fd_held_tag = '0;
  bit fd_held_error = 0;
  longint unsigned fi_ready_first_cycle = 0;
  longint unsigned release_cycle = 0;
  random_source random;

  // graph under construction
  bit [31:0] offset_queue[$];
  bit [31:0] edge_queue[$];

  // frontier intake
  always @(posedge clk) begin
    if (bench_ready && judge) begin
      if (fi_valid && !fi_ready) fi_stall_cycles++;
      if (fi_valid && fi_ready) begin
        string reason;
        reason = model.add_vertex(int'(fi_tag), fi_vertex, fi_last);
        if (reason != "") fail(reason);
        ledger.add_vertex(fi_vertex);
        if (fi_queue.size() > 0) void'(fi_queue.pop_front());
        fi_presenting = 0;
        vertices_accepted++;
        if (vertices_accepted == 1) begin
          first_accept_cycle = cycle;
          first_accept_time = $realtime;
        end
        last_progress_cycle = cycle;
        if (model.flight_count() > max_in_flight) max_in_flight = model.flight_count();
        -> accept_event;
      end
    end
  end

  always @(negedge clk) begin
    if (!fi_presenting && fi_queue.size() > 0 && random != null) begin
      if (fi_valid_percent >= 100 || random.chance(fi_valid_percent)) fi_presenting = 1;
    end
    fi_valid <= fi_presenting;
    if (fi_presenting) begin
      fi_vertex <= fi_queue[0].vertex;
      fi_tag <= fi_queue[0].tag;
      fi_last <= fi_queue[0].last;
    end
  end

  // frontier done
  always @(posedge clk) begin
    if (bench_ready && judge) begin
      if (fd_held && rst_n && reset_quiet_edges > 8) begin
        if (!fd_valid) fail("fd_valid dropped before fd_ready");
        else if (fd_tag != fd_held_tag || fd_error != fd_held_error) fail("fd_tag or fd_error changed while waiting for fd_ready");
      end
      if (fd_valid && !fd_held && rst_n && reset_quiet_edges > 8 && model.pairs_missing(int'(fd_tag)) != 0) begin
        fail($sformatf("fd_valid rose for tag %0d with %0d pairs still missing", fd_tag, model.pairs_missing(int'(fd_tag))));
      end
      if (fd_valid && fd_ready) begin
        string reason;
        reason = model.take_done(int'(fd_tag), fd_error);
        if (reason != "") fail(reason);
        tag_busy[fd_tag] = 0;
        done_since_reset++;
        last_progress_cycle = cycle;
        last_done_cycle = cycle;
        last_done_time = $realtime;
        fd_event_tag = int'(fd_tag);
        -> fd_event;
      end
      fd_held = fd_valid && !fd_ready && rst_n;
      fd_held_tag = fd_tag;
      fd_held_error = fd_error;
    end
  end

  always @(negedge clk) begin
    if (fd_ready_toggle) fd_ready <= !fd_hold && !fd_ready;
    else if (random != null) fd_ready <= !fd_hold && (fd_ready_percent >= 100 || random.chance(fd_ready_percent));
  end

  // ports closed while the core logic is in reset: the top closes them within three edges of rst_n falling
  always @(posedge clk) begin
    if (bench_ready) begin
      if (!rst_n) begin
        reset_low_edges++;
        reset_quiet_edges = 0;
      end else begin
        reset_low_edges = 0;
        if (reset_quiet_edges < 1000) reset_quiet_edges++;
      end
      if (!rst_n && reset_low_edges >= 4) begin
        if (fi_ready) fail("fi_ready high while the core is in reset");
        if (fd_valid) fail("fd_valid high while the core is in reset");
        for (int k = 0; k < 4; k++) begin
          if (o_valid[k]) fail($sformatf("out_s%0d_valid high while the core is in reset", k));
          if (o_active[k]) fail($sformatf("out_s%0d_active high while the core is in reset", k));
        end
      end
      if (rst_n && judge && fi_ready && fi_ready_first_cycle == 0) fi_ready_first_cycle = cycle;
      if (cycle > longint'(watchdog_cycles)) begin
        fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
        $finish;
      end
    end
  end

  // no port moves while the workload idles with no frontier pending
  always @(posedge clk) begin
    if (bench_ready && idle_window) begin
      if (fi_valid && fi_ready) fail("idle window: a vertex was transferred");
      if (fd_valid) fail("idle window: fd_valid high with no frontier pending");
      if (axi_off_arvalid) fail("idle window: axi_off_arvalid high with no frontier pending");
      if (axi_off_rvalid && axi_off_rready) fail("idle window: an axi_off R beat was taken");
      for (int k = 0; k < 4; k++) begin
        if (s_arvalid[k]) fail($sformatf("idle window: axi_s%0d_arvalid high with no frontier pending", k));
        if (s_rvalid[k] && s_rready[k]) fail($sformatf("idle window: an axi_s%0d R beat was taken", k));
        if (o_valid[k]) fail($sformatf("idle window: out_s%0d_valid high with no frontier pending", k));
      end
    end
  end

  // interrupt level
  always @(posedge hclk) begin
    if (bench_ready && irq_check && hresetn && ahb_irq !== irq_expected) begin
      fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, irq_expected));
    end
  end

  // graph building
  function automatic int add_graph_vertex(int degree);
    int vertex;
    vertex = offset_queue.size() - 1;
    for (int i = 0; i < degree; i++) edge_queue.push_back(32'h0);
    offset_queue.push_back(edge_queue.size());
    return vertex;
  endfunction

  function automatic bit [31:0] vertex_begin(int vertex);
    return offset_queue[vertex];
  endfunction

  // filler vertices move the next vertex to a chosen position in its offset line
  function automatic void align_vertex(int modulo, int remainder);
    while ((offset_queue.size() - 1) % modulo != remainder) void'(add_graph_vertex(0));
  endfunction

  function automatic void align_edges(int modulo, int remainder);
    int count;
    count = 0;
    while ((edge_queue.size() + count) % modulo != remainder) count++;
    if (count > 0) void'(add_graph_vertex(count));
  endfunction

  function automatic void align_offset_page();
    while (((memory.offset_base + 40'(offset_queue.size()) * 4) & 40'hfff) != 0) void'(add_graph_vertex(0));
  endfunction

  // the next vertex starts words_before edge words ahead of a 4 KB page boundary
  function automatic void pad_edges_to_page(int words_before);
    int count;
    count = 0;
    while (((memory.edge_base + (40'(edge_queue.size()) + 40'(count) + 40'(words_before)) * 4) & 40'hfff) != 0) count++;
    if (count > 0) void'(add_graph_vertex(count));
  endfunction

  function automatic void set_edge(int vertex, int index, bit [31:0] neighbor);
    int position;
    position = int'(offset_queue[vertex]) + index;
    edge_queue[position] = neighbor;
  endfunction

  // the design may keep an offset or edge line between vertices, so vertices added later never share a
  // line with what is published here: pad both arrays past their last line first
  function automatic void publish_graph();
    align_edges(16, 0);
    void'(add_graph_vertex(16));
    while (offset_queue.size() % 16 != 0) void'(add_graph_vertex(0));
    repeat (16) void'(add_graph_vertex(0));
    memory.offsets = new[offset_queue.size()];
    foreach (offset_queue[i]) memory.offsets[i] = offset_queue[i];
    memory.edges = new[edge_queue.size()];
    foreach (edge_queue[i]) memory.edges[i] = edge_queue[i];
  endfunction

  // a fresh property line index in a given lane
  function automatic bit [27:0] line_in_lane(int lane);
    bit [27:0] line;
    do line = 28'(random.next()) & 28'h00f_ffff; while (lane_of_line(line) != lane);
    return line;
  endfunction

  // another line with the same set and lane
  function automatic bit [27:0] line_same_set(bit [27:0] line);
    bit [27:0] other;
    do other = {28'(random.next())} & 28'h0ff_fe00 | (line & 28'h1ff); while (lane_of_line(other) != lane_of_line(line) || other == line);
    return other;
  endfunction

  // a line of a given set whose fold is 0, so that it lies in lane 0 at every lane count
  function automatic bit [27:0] line_fold_zero(int set);
    bit [27:0] line;
    line = 28'(random.next()) & 28'h00f_0006;
    line[8:3] = 6'(set);
    line[0] = line[8] ^ line[16];
    line[15:8] = line[7:0] ^ line[23:16];
    return line;
  endfunction

  function automatic bit [31:0] neighbor_on(bit [27:0] line);
    return {line, 4'(random.range(0, 15))};
  endfunction

  function automatic void shuffle_line(ref bit [31:0] line_words[16]);
    for (int i = 15; i > 0; i--) begin
      int j;
      bit [31:0] swap;
      j = int'(random.range(0, i));
      swap = line_words[i];
      line_words[i] = line_words[j];
      line_words[j] = swap;
    end
  endfunction

  // edges of a vertex spread evenly over the lanes: each line of 16 holds two neighbors of each lane
  function automatic void fill_spread(int vertex, int degree, int lines_per_lane, bit [27:0] working[8][4]);
    bit [31:0] line_words[16];
    for (int base = 0; base < degree; base += 16) begin
      for (int lane = 0; lane < 8; lane++) begin
        line_words[2*lane] = neighbor_on(working[lane][random.range(0, lines_per_lane - 1)]);
        line_words[2*lane+1] = neighbor_on(working[lane][random.range(0, lines_per_lane - 1)]);
      end
      shuffle_line(line_words);
      for (int i = 0; i < 16 && base + i < degree; i++) set_edge(vertex, base + i, line_words[i]);
    end
  endfunction

  function automatic void choose_working_set(output bit [27:0] working[8][4]);
    for (int lane = 0; lane < 8; lane++) begin
      for (int i = 0; i < 4; i++) working[lane][i] = line_in_lane(lane);
    end
  endfunction

  // frontier source
  task automatic push_frontier(int tag, bit [31:0] vertices[$]);
    fi_item_t item;
    if (tag_busy[tag]) fail($sformatf("bench: tag %0d reused while busy", tag));
    tag_busy[tag] = 1;
    foreach (vertices[i]) begin
      item.vertex = vertices[i];
      item.tag = 6'(tag);
      item.last = (i == vertices.size() - 1);
      fi_queue.push_back(item);
    end
  endtask

  function automatic int busy_count();
    int count;
    count = 0;
    foreach (tag_busy[t]) if (tag_busy[t]) count++;
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until every frontier sent is done; a stall of stall_limit cycles without progress fails
  task automatic wait_idle(string what, int stall_limit = 6000);
    last_progress_cycle = cycle;
    while (busy_count() != 0 || fi_queue.size() != 0) begin
      longint unsigned pairs_before;
      pairs_before = pairs_delivered;
      @(posedge clk);
      if (pairs_delivered != pairs_before) last_progress_cycle = cycle;
      if (cycle - last_progress_cycle > longint'(stall_limit)) begin
        string list;
        list = "";
        for (int t = 0; t < 64; t++) begin
          if (tag_busy[t]) list = {list, $sformatf(" %0d(missing %0d)", t, model.pairs_missing(t))};
        end
        fail($sformatf("%s: no progress for %0d cycles; frontiers not done:%s; %0d vertices not accepted",
                       what, stall_limit, list, fi_queue.size()));
        $finish;
      end
    end
  endtask

  task automatic wait_tag_free(int tag);
    while (tag_busy[tag]) @(posedge clk);
  endtask

  // register access
  task automatic wait_config();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < 200);
    if (status[2]) fail("STATUS.CFG_PENDING stays set");
  endtask

  task automatic configure(bit [3:0] cache, bit [2:0] prot);
    u_ahb.write(REG_CTRL, 32'h0);
    u_ahb.write(REG_OFF_BASE_LO, memory.offset_base[31:0]);
    u_ahb.write(REG_OFF_BASE_HI, {24'h0, memory.offset_base[39:32]});
    u_ahb.write(REG_EDGE_BASE_LO, memory.edge_base[31:0]);
    u_ahb.write(REG_EDGE_BASE_HI, {24'h0, memory.edge_base[39:32]});
    u_ahb.write(REG_PROP_BASE_LO, memory.prop_base[31:0]);
    u_ahb.write(REG_PROP_BASE_HI, {24'h0, memory.prop_base[39:32]});
    u_ahb.write(REG_AXI_ATTR, {25'h0, prot, cache});
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    u_ahb.read_expect(REG_OFF_BASE_LO, memory.offset_base[31:0], 32'hffff_ffff);
    u_ahb.read_expect(REG_OFF_BASE_HI, {24'h0, memory.offset_base[39:32]}, 32'hffff_ffff);
    u_ahb.read_expect(REG_EDGE_BASE_LO, memory.edge_base[31:0], 32'hffff_ffff);
    u_ahb.read_expect(REG_EDGE_BASE_HI, {24'h0, memory.edge_base[39:32]}, 32'hffff_ffff);
    u_ahb.read_expect(REG_PROP_BASE_LO, memory.prop_base[31:0], 32'hffff_ffff);
    u_ahb.read_expect(REG_PROP_BASE_HI, {24'h0, memory.prop_base[39:32]}, 32'hffff_ffff);
    u_ahb.read_expect(REG_AXI_ATTR, {25'h0, prot, cache}, 32'hffff_ffff);
    for (int p = 0; p < 5; p++) begin
      memory_port[p].arcache = cache;
      memory_port[p].arprot = prot;
    end
    u_ahb.write(REG_CTRL, 32'h1);
    u_ahb.read_expect(REG_CTRL, 32'h1, 32'hffff_ffff);
    wait_config();
  endtask

  // FRONTIERS_DONE counts fd transfers since the core reset
  task automatic check_done_count();
    repeat (20) @(posedge hclk);
    u_ahb.read_expect(REG_FRONTIERS_DONE, done_since_reset, 32'hffff_ffff);
  endtask

  task automatic check_busy(bit expected);
    bit [31:0] status;
    repeat (10) @(posedge hclk);
    u_ahb.read(REG_STATUS, status);
    if (status[0] != expected) fail($sformatf("STATUS.BUSY is %0d, expected %0d", status[0], expected));
  endtask

  // core reset alone: asserted and released away from clock edges
  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    ledger.clear();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    model.cut_all();
    ledger.clear();
    foreach (tag_busy[t]) tag_busy[t] = 0;
    done_since_reset = 0;
    release_cycle = cycle;
    fi_ready_first_cycle = 0;
  endtask

  task automatic print_rate(string figure, longint unsigned pairs, longint unsigned cycles);
    real rate;
    rate = (cycles == 0) ? 0.0 : real'(pairs) / real'(cycles);
    $display("FIGURE %s %0.6f", figure, rate);
  endtask

  // sustained merge-by-line workload, built for the design's lanes per slice and checked against the
  // lane count that the pairs' slots show
  localparam int WORKLOAD_LANES = 4;
  localparam int WORKLOAD_IN_FLIGHT = 16;
  localparam int WORKLOAD_FRONTIER = 10;
  localparam int WORKLOAD_WINDOW = 5000;
  localparam int WORKLOAD_VERTICES = 240;

  int workload_pool[$];
  int workload_taken = 0;
  bit workload_feeding = 0;
  bit workload_dry = 0;
  int workload_left[WORKLOAD_IN_FLIGHT];
  int workload_tag[WORKLOAD_IN_FLIGHT];

  // every edge line holds 16 / lanes neighbors of each lane on the lane's two lines, in random order
  function automatic void fill_lanes(int vertex, int degree, bit [27:0] working[WORKLOAD_LANES][2]);
    bit [31:0] line_words[16];
    for (int base = 0; base < degree; base += 16) begin
      for (int i = 0; i < 16; i++) line_words[i] = neighbor_on(working[i % WORKLOAD_LANES][random.range(0, 1)]);
      shuffle_line(line_words);
      for (int i = 0; i < 16 && base + i < degree; i++) set_edge(vertex, base + i, line_words[i]);
    end
  endfunction

  // Each slot holds one frontier in flight and starts the next one, on another tag, after the done
  // transfer of its last. Vertices go out one slot after another, so that all frontiers interleave.
  task automatic workload_source();
    int turn;
    turn = 0;
    foreach (workload_left[slot]) begin
      workload_left[slot] = 0;
      workload_tag[slot] = slot - WORKLOAD_IN_FLIGHT;
    end
    while (1) begin
      bit sending;
      @(posedge clk);
      sending = 0;
      foreach (workload_left[slot]) if (workload_left[slot] != 0) sending = 1;
      if (!workload_feeding && !sending) break;
      if (fi_queue.size() >= 2) continue;
      for (int step = 0; step < WORKLOAD_IN_FLIGHT; step++) begin
        int slot;
        fi_item_t item;
        slot = (turn + step) % WORKLOAD_IN_FLIGHT;
        if (workload_left[slot] == 0 && workload_feeding && (workload_tag[slot] < 0 || !tag_busy[workload_tag[slot]])) begin
          if (workload_taken + WORKLOAD_FRONTIER > workload_pool.size()) begin
            workload_dry = 1;
            continue;
          end
          workload_tag[slot] = (workload_tag[slot] + WORKLOAD_IN_FLIGHT) % 64;
          workload_left[slot] = WORKLOAD_FRONTIER;
          tag_busy[workload_tag[slot]] = 1;
        end
        if (workload_left[slot] == 0) continue;
        item.vertex = 32'(workload_pool[workload_taken]);
        item.tag = 6'(workload_tag[slot]);
        workload_taken++;
        workload_left[slot]--;
        item.last = (workload_left[slot] == 0);
        fi_queue.push_back(item);
        turn = slot + 1;
        break;
      end
    end
  endtask

  task automatic test_workload();
    bit [27:0] working[WORKLOAD_LANES][2];
    longint unsigned window_pairs;
    longint unsigned window_cycle;
    int unsigned slice_pairs[4];
    int unsigned slot_pairs[4][8];
    int unsigned short_cycles;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    configure(4'hb, 3'h2);
    for (int p = 0; p < 4; p++) array_port[p].places = 1023;

    // two property lines per lane, lanes L and L + 4 of the eight-lane fold, so that the pairs' slots
    // also rule out eight lanes
    for (int lane = 0; lane < WORKLOAD_LANES; lane++) begin
      working[lane][0] = line_in_lane(lane);
      working[lane][1] = line_in_lane(lane + WORKLOAD_LANES);
    end
    align_edges(16, 0);
    for (int i = 0; i < WORKLOAD_VERTICES; i++) begin
      int degree;
      int vertex;
      degree = 16 * int'(random.range(16, 64));
      vertex = add_graph_vertex(degree);
      fill_lanes(vertex, degree, working);
      workload_pool.push_back(vertex);
    end
    publish_graph();
    irq_check = 1;
    workload_feeding = 1;
    fork
      workload_source();
    join_none

    // steady window
    while (pairs_delivered == 0) @(posedge clk);
    wait_cycles(300);
    check_busy(1);

    // The window opens and closes at a falling edge. Closed right after a rising edge, it would miss that
    // edge's beats whenever the array models count them after this task has run.
    @(negedge clk);
    window_pairs = pairs_delivered;
    window_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      slice_pairs[p] = array_port[p].pairs;
      for (int i = 0; i < 8; i++) slot_pairs[p][i] = array_port[p].slot_pairs[i];
    end
    short_cycles = 0;
    load_start = $realtime;
    stall_window = 1;
    for (int c = 0; c < WORKLOAD_WINDOW; c++) begin
      @(posedge clk);
      if (model.flight_count() < WORKLOAD_IN_FLIGHT) short_cycles++;
    end
    @(negedge clk);
    stall_window = 0;
    workload_feeding = 0;
    window_pairs = pairs_delivered - window_pairs;
    window_cycle = cycle - window_cycle;
    load_end = $realtime;
    if (workload_dry) fail("workload: the frontiers ran dry inside the steady window");
    print_rate("gathers_per_cycle", window_pairs, window_cycle);
    for (int p = 0; p < 4; p++) begin
      print_rate($sformatf("gathers_per_cycle_s%0d", p), array_port[p].pairs - slice_pairs[p], window_cycle);
      for (int i = 0; i < WORKLOAD_LANES; i++) begin
        $display("workload: out_s%0d lane %0d idle in %0d of %0d window cycles", p, i,
                 window_cycle - (array_port[p].slot_pairs[i] - slot_pairs[p][i]), window_cycle);
      end
    end
    $display("workload: fewer than %0d frontiers in flight in %0d of %0d window cycles", WORKLOAD_IN_FLIGHT, short_cycles, window_cycle);
    // the goal of one lookup per lane and cycle, every lane busy in every window cycle
    if (window_pairs < longint'(4 * WORKLOAD_LANES) * window_cycle) begin
      fail($sformatf("workload: %0d pairs in %0d window cycles, fewer than one per lane and cycle over %0d lanes",
                     window_pairs, window_cycle, 4 * WORKLOAD_LANES));
    end
    if (model.lane_count() != WORKLOAD_LANES) begin
      fail($sformatf("workload: pairs placed as %0d lanes per slice, the workload is built for %0d", model.lane_count(), WORKLOAD_LANES));
    end
    $display("FIGURE lanes %0d", model.lane_count());
    stall_report = 1;
    wait_idle("workload");
    $display("workload: %0d of %0d vertices sent", workload_taken, WORKLOAD_VERTICES);

    // idle with clocks running, and at least idle_cycles core cycles from the last done transfer
    idle_window = 1;
    wait_cycles(50);
    idle_start = $realtime;
    wait_cycles(600);
    idle_end = $realtime;
    if (idle_cycles > 0) begin
      while (cycle - last_done_cycle < longint'(idle_cycles)) @(posedge clk);
      @(negedge clk);
    end
    idle_window = 0;
    if (model.flight_count() != 0 || busy_count() != 0) fail("workload: a frontier was pending in the idle window");

    // The names load_end_ns and idle_end_ns are shared by two pairs of windows. By default they end the
    // steady window and the fixed idle window as before. With +idle_cycles they end the busy part at
    // the last done transfer and the idle window after it, so that each name is printed once.
    if (idle_cycles > 0) begin
      load_end = last_done_time;
      idle_end = last_done_time + real'(idle_cycles) * (idle_end - idle_start) / 600.0;
    end
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE load_begin_ns %0.3f", first_accept_time);
    $display("FIGURE idle_begin_ns %0.3f", last_done_time);
    check_busy(0);
  endtask

  // offset beat to first edge request, one vertex at a time
  task automatic test_latency();
    int targets[$];
    int worst;
    int vertex;
    bit [31:0] vertices[$];
    configure(4'h7, 3'h1);
    for (int i = 0; i < 14; i++) begin
      repeat (16 * int'(random.range(1, 3))) void'(add_graph_vertex(0));
      align_edges(16, int'(random.range(0, 15)));
      if (i == 6) align_offset_page();
      else if (i % 3 == 0) align_vertex(16, 15);
      else align_vertex(16, int'(random.range(0, 14)));
      vertex = add_graph_vertex(int'(random.range(16, 64)));
      for (int e = int'(offset_queue[vertex]); e < int'(offset_queue[vertex + 1]); e++) edge_queue[e] = random.next() & 32'h00ff_ffff;
      repeat (20) void'(add_graph_vertex(0));
      targets.push_back(vertex);
    end
    publish_graph();
    irq_check = 1;
    worst = -1;
    foreach (targets[i]) begin
      longint beat;
      longint request;
      line_address_t first_line;
      line_address_t low_line;
      line_address_t high_line;
      memory_port[0].beat_cycle.delete();
      for (int p = 1; p < 5; p++) memory_port[p].request_cycle.delete();
      vertices = {32'(targets[i])};
      push_frontier(i, vertices);
      wait_idle("latency");
      low_line = memory.offset_line(32'(targets[i]));
      high_line = memory.offset_line(32'(targets[i] + 1));
      first_line = memory.edge_line(offset_queue[targets[i]]);
      beat = -1;
      request = -1;
      if (memory_port[0].beat_cycle.exists(low_line)) beat = memory_port[0].beat_cycle[low_line];
      if (memory_port[0].beat_cycle.exists(high_line) && memory_port[0].beat_cycle[high_line] > beat) beat = memory_port[0].beat_cycle[high_line];
      for (int p = 1; p < 5; p++) begin
        if (memory_port[p].request_cycle.exists(first_line)) begin
          if (request < 0 || memory_port[p].request_cycle[first_line] < request) request = memory_port[p].request_cycle[first_line];
        end
      end
      if (beat < 0 || request < 0) begin
        fail($sformatf("latency: vertex %0d has no offset beat (%0d) or no first edge request (%0d)", targets[i], beat, request));
      end else begin
        $display("latency: vertex %0d (mod 16 = %0d) offset beat at cycle %0d, first edge request at %0d: %0d cycles",
                 targets[i], targets[i] % 16, beat, request, request - beat);
        if (int'(request - beat) > worst) worst = int'(request - beat);
      end
    end
    $display("FIGURE offset_to_edge_cycles %0d", worst);
    if (worst > 9) fail($sformatf("offset to edge latency %0d cycles, above the limit of 9", worst));
    check_busy(0);
  endtask

  // short unaligned ranges with random neighbors
  task automatic test_random();
    int real_vertices[$];
    bit [31:0] flat[$];
    int first[24];
    int count[24];
    int taken[24];
    int tags[24];
    int remaining;
    longint unsigned start_pairs;
    longint unsigned start_cycle;
    configure(4'h2, 3'h4);
    for (int p = 0; p < 5; p++) begin
      memory_port[p].arready_percent = 70;
      memory_port[p].gap_percent = 10;
    end
    for (int p = 0; p < 4; p++) array_port[p].drain_period = 2;
    fi_valid_percent = 80;
    fd_ready_percent = 70;
    for (int i = 0; i < 500; i++) begin
      int vertex;
      int degree;
      if (random.chance(30)) void'(add_graph_vertex(int'(random.range(0, 20))));
      degree = random.chance(5) ? 0 : int'(random.range(1, 40));
      vertex = add_graph_vertex(degree);
      for (int e = 0; e < degree; e++) set_edge(vertex, e, random.next() & 32'h000f_ffff);
      real_vertices.push_back(vertex);
    end
    publish_graph();
    irq_check = 1;

    for (int wave = 0; wave < 2; wave++) begin
      flat.delete();
      for (int f = 0; f < 24; f++) begin
        tags[f] = (wave * 24 + f * 5) % 64;
        first[f] = flat.size();
        count[f] = int'(random.range(4, 24));
        taken[f] = 0;
        for (int i = 0; i < count[f]; i++) begin
          int pick;
          pick = int'(random.range(0, real_vertices.size() - 1));
          flat.push_back(32'(real_vertices[pick]));
        end
        tag_busy[tags[f]] = 1;
      end

      // interleave the frontiers vertex by vertex in random order
      remaining = 24;
      while (remaining > 0) begin
        int f;
        int position;
        fi_item_t item;
        f = int'(random.range(0, 23));
        if (taken[f] == count[f]) continue;
        position = first[f] + taken[f];
        item.vertex = flat[position];
        item.tag = 6'(tags[f]);
        taken[f]++;
        item.last = (taken[f] == count[f]);
        if (item.last) remaining--;
        fi_queue.push_back(item);
      end
      start_pairs = pairs_delivered;
      start_cycle = cycle;
      wait_idle("random");
      if (wave == 0) print_rate("random_gathers_per_cycle", pairs_delivered - start_pairs, last_done_cycle - start_cycle);
      for (int p = 0; p < 5; p++) memory_port[p].arready_percent = 100;
      fd_ready_percent = 100;
    end
  endtask

  // frontiers interleaved vertex by vertex on shared hot lines
  task automatic test_interleave();
    bit [27:0] working[8][4];
    int lists[8][18];
    longint unsigned window_pairs;
    longint unsigned window_cycle;
    configure(4'h3, 3'h0);
    choose_working_set(working);
    align_edges(16, 0);
    for (int f = 0; f < 8; f++) begin
      for (int i = 0; i < 18; i++) begin
        int vertex;
        vertex = add_graph_vertex(256);
        fill_spread(vertex, 256, 4, working);
        lists[f][i] = vertex;
      end
    end
    publish_graph();
    irq_check = 1;
    for (int i = 0; i < 18; i++) begin
      for (int f = 0; f < 8; f++) begin
        fi_item_t item;
        item.vertex = 32'(lists[f][i]);
        item.tag = 6'(8 + f);
        item.last = (i == 17);
        fi_queue.push_back(item);
      end
    end
    for (int f = 0; f < 8; f++) tag_busy[8 + f] = 1;
    while (pairs_delivered == 0) @(posedge clk);
    wait_cycles(200);
    window_pairs = pairs_delivered;
    window_cycle = cycle;
    wait_cycles(800);
    window_pairs = pairs_delivered - window_pairs;
    window_cycle = cycle - window_cycle;
    if (fi_queue.size() == 0 && busy_count() < 2) fail("interleave: the frontiers ran dry inside the window");
    print_rate("interleave_gathers_per_cycle", window_pairs, window_cycle);
    wait_idle("interleave");
  endtask

  // one vertex whose gathers fall on a few lines of one lane, with the fill latency of each line set
  function automatic int directed_vertex(int degree, bit [27:0] lines[$], int latency[$]);
    int vertex;
    align_edges(16, 0);
    vertex = add_graph_vertex(degree);
    for (int e = 0; e < degree; e++) set_edge(vertex, e, neighbor_on(lines[e % lines.size()]));
    foreach (lines[i]) begin
      for (int p = 1; p < 5; p++) memory_port[p].line_latency[memory.prop_line({lines[i], 4'h0})] = latency[i];
    end
    return vertex;
  endfunction

  task automatic drain_race_batch(int batch, int first_tag);
    bit [27:0] lines[$];
    int latency[$];
    bit [31:0] vertices[$];
    for (int c = 0; c < 8; c++) begin
      int pattern;
      int base_latency;
      int vertex;
      pattern = (batch + c) % 3;
      base_latency = 40 + (batch * 8 + c) * 7 % 60;
      lines = {line_in_lane(c)};
      latency = {base_latency};
      if (pattern == 1) begin
        lines.push_back(line_in_lane(c));
        latency.push_back(base_latency + 1 + c % 4);
      end
      if (pattern == 2) begin
        lines.push_back(line_same_set(lines[0]));
        latency.push_back(base_latency + c % 3);
      end
      vertex = directed_vertex(256, lines, latency);
      vertices = {32'(vertex)};
      push_frontier(first_tag + c, vertices);
    end
  endtask

  task automatic test_drain_race();
    bit [27:0] lines[$];
    int latency[$];
    bit [31:0] vertices[$];
    int hub;
    configure(4'h3, 3'h0);
    irq_check = 1;
    for (int batch = 0; batch < 3; batch++) begin
      drain_race_batch(batch, 8 * batch);
      publish_graph();
      wait_idle("drain_race");
    end

    // hub lines: more waiters than the queue bank has slots
    lines = {line_in_lane(3)};
    latency = {320};
    hub = directed_vertex(256, lines, latency);
    vertices = {32'(hub)};
    push_frontier(40, vertices);
    lines = {line_in_lane(5)};
    latency = {100};
    hub = directed_vertex(512, lines, latency);
    vertices = {32'(hub), 32'(hub)};
    push_frontier(41, vertices);
    publish_graph();
    wait_idle("drain_race hub");
  endtask

  // credit withheld, paced, out_ready dropped and the array reset alone
  task automatic credit_toggle(int on_cycles, int off_cycles);
    while (busy_count() != 0) begin
      for (int p = 0; p < 4; p++) array_port[p].withhold = 1;
      wait_cycles(on_cycles);
      for (int p = 0; p < 4; p++) array_port[p].withhold = 0;
      wait_cycles(off_cycles);
    end
  endtask

  task automatic test_credit();
    bit [27:0] working[8][4];
    bit [31:0] vertices[$];
    longint unsigned start_pairs;
    configure(4'h3, 3'h0);
    irq_check = 1;

    // withheld during draining hits
    drain_race_batch(0, 0);
    publish_graph();
    fork
      credit_toggle(120, 40);
      wait_idle("credit withheld");
    join

    // paced credit
    choose_working_set(working);
    align_edges(16, 0);
    for (int f = 0; f < 4; f++) begin
      vertices = {};
      for (int i = 0; i < 6; i++) begin
        int vertex;
        vertex = add_graph_vertex(256);
        fill_spread(vertex, 256, 2, working);
        vertices.push_back(32'(vertex));
      end
      push_frontier(16 + f, vertices);
    end
    publish_graph();
    for (int p = 0; p < 4; p++) array_port[p].credit_period = 5;
    wait_idle("credit paced");
    for (int p = 0; p < 4; p++) array_port[p].credit_period = 1;

    // out_ready dropped on two ports, then the array reset alone on the other two
    for (int f = 0; f < 6; f++) begin
      vertices = {};
      for (int i = 0; i < 6; i++) begin
        int vertex;
        vertex = add_graph_vertex(256);
        fill_spread(vertex, 256, 2, working);
        vertices.push_back(32'(vertex));
      end
      push_frontier(24 + f, vertices);
    end
    publish_graph();
    start_pairs = pairs_delivered;
    while (pairs_delivered < start_pairs + 1000) @(posedge clk);
    for (int round = 0; round < 2; round++) begin
      wait_cycles(150);
      array_port[1].ready_drop = 1;
      array_port[2].ready_drop = 1;
      wait_cycles(12);
      array_port[1].ready_drop = 0;
      array_port[2].ready_drop = 0;
      wait_cycles(150);
      array_port[0].array_reset = 1;
      array_port[3].array_reset = 1;
      wait_cycles(20);
      array_port[0].array_reset = 0;
      array_port[3].array_reset = 0;
    end
    wait_idle("credit ready and array reset");
  endtask

  // core reset alone in mid-traffic, then an access in the first cycle after it
  task automatic test_core_reset();
    bit [27:0] working[8][4];
    bit [27:0] lines[$];
    int latency[$];
    bit [31:0] vertices[$];
    int vertex;
    int waited;
    int unsigned accepted_before;
    configure(4'h5, 3'h3);
    irq_check = 1;
    for (int p = 0; p < 5; p++) begin
      memory_port[p].arready_percent = 60;
      memory_port[p].gap_percent = 10;
    end
    choose_working_set(working);
    align_edges(16, 0);
    for (int f = 0; f < 6; f++) begin
      vertices = {};
      for (int i = 0; i < 30; i++) begin
        vertex = add_graph_vertex(256);
        fill_spread(vertex, 256, 4, working);
        vertices.push_back(32'(vertex));
      end
      push_frontier(f, vertices);
    end
    publish_graph();

    // wait for handshakes in progress on fi, out and axi
    while (pairs_delivered < 3000) @(posedge clk);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (waited < 400 && !(fi_valid && (o_valid[0] || o_valid[1] || o_valid[2] || o_valid[3])
                                 && (s_arvalid[0] || s_arvalid[1] || s_rvalid[0] || s_rvalid[1])));
    $display("core_reset: reset asserted at cycle %0d with fi_valid %0d fi_ready %0d out valid %0d%0d%0d%0d axi_s0 arvalid %0d rvalid %0d",
             cycle, fi_valid, fi_ready, o_valid[0], o_valid[1], o_valid[2], o_valid[3], s_arvalid[0], s_rvalid[0]);
    if (waited >= 400) fail("core_reset: no cycle with fi, out and axi transfers in progress together");
    core_reset_begin();
    wait_cycles(6);
    fi_queue.delete();
    fi_presenting = 0;
    wait_cycles(14);

    // a frontier waits on fi as the reset ends
    vertices = {};
    for (int i = 0; i < 3; i++) begin
      vertex = add_graph_vertex(64);
      fill_spread(vertex, 64, 4, working);
      vertices.push_back(32'(vertex));
    end
    publish_graph();
    core_reset_end();
    push_frontier(17, vertices);
    accepted_before = vertices_accepted;
    @(accept_event);
    if (fi_ready_first_cycle != cycle) fail($sformatf("core_reset: first vertex accepted at cycle %0d, fi_ready first high at %0d", cycle, fi_ready_first_cycle));
    $display("core_reset: first vertex after reset accepted %0d cycles after release", cycle - release_cycle);
    wait_idle("core_reset after reset");
    check_done_count();

    // reset while the lanes are idle with misses pending, then reuse the same lines
    for (int p = 0; p < 5; p++) memory_port[p].arready_percent = 100;
    lines = {line_in_lane(2), line_in_lane(6)};
    latency = {3000, 3000};
    vertex = directed_vertex(64, lines, latency);
    vertices = {32'(vertex)};
    push_frontier(9, vertices);
    publish_graph();
    wait_cycles(400);
    core_reset_begin();
    wait_cycles(20);
    for (int p = 1; p < 5; p++) memory_port[p].line_latency.delete();
    core_reset_end();
    vertices = {32'(vertex), 32'(vertex)};
    push_frontier(9, vertices);
    wait_idle("core_reset idle misses");
    check_done_count();

    // reset while fd_valid waits for fd_ready; the port closes by the fourth edge at the latest
    fd_hold = 1;
    vertices = {32'(vertex)};
    push_frontier(11, vertices);
    waited = 0;
    while (!fd_valid && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!fd_valid) fail("core_reset: fd_valid never rose with fd_ready held low");
    wait_cycles(5);
    core_reset_begin();
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(posedge clk);
      #0.01;
      if (edge_index == 4 && fd_valid) fail($sformatf("core_reset: fd_valid still high %0d edges after rst_n fell", edge_index));
    end
    wait_cycles(16);
    fd_hold = 0;
    core_reset_end();
    vertices = {32'(vertex)};
    push_frontier(11, vertices);
    wait_idle("core_reset with fd waiting");
    check_done_count();
  endtask

  // ahb reset alone during a configuration write
  task automatic ahb_reset_pulse(bit [11:0] address, bit [31:0] data);
    bit [31:0] value;
    bit error;
    u_ahb.write(address, data);
    @(posedge hclk);
    #0.4;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.transfer(1'b0, REG_ID, 32'h0, 3'b010, 1'b1, value, error);
    if (error || value != ID_VALUE) fail($sformatf("ahb_reset: first access after hresetn read ID %08h (error %0d)", value, error));
    u_ahb.read_expect(REG_CTRL, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_OFF_BASE_LO, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_PROP_BASE_HI, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff);
    u_ahb.read(REG_AXI_ATTR, value);
    if (value != 32'h3 && value != 32'h0) fail($sformatf("ahb_reset: AXI_ATTR reads %08h after hresetn", value));
  endtask

  task automatic ahb_traffic();
    bit [27:0] working[8][4];
    bit [31:0] vertices[$];
    int tag;
    choose_working_set(working);
    tag = 0;
    while (!traffic_stop) begin
      wait_tag_free(tag);
      if (traffic_stop) break;
      vertices = {};
      for (int i = 0; i < 3; i++) begin
        int vertex;
        align_edges(16, 0);
        vertex = add_graph_vertex(128);
        fill_spread(vertex, 128, 4, working);
        vertices.push_back(32'(vertex));
      end
      publish_graph();
      push_frontier(tag, vertices);
      tag = (tag + 1) % 16;
      wait_cycles(20);
    end
  endtask

  task automatic test_ahb_reset();
    int unsigned accepted_before;
    bit [31:0] vertices[$];
    int vertex;
    int waited;
    configure(4'h9, 3'h5);
    traffic_stop = 0;
    fork
      ahb_traffic();
      begin
        while (pairs_delivered < 2000) @(posedge clk);
        ahb_reset_pulse(REG_CTRL, 32'h1);
        accepted_before = vertices_accepted;
        wait_cycles(600);
        if (vertices_accepted < accepted_before + 6) fail("ahb_reset: intake stopped after the AHB reset");
        traffic_stop = 1;
      end
    join
    wait_idle("ahb_reset traffic");

    // attribute write handed to the crossing just before hresetn
    u_ahb.write(REG_CTRL, 32'h0);
    wait_config();
    align_edges(16, 0);
    vertex = add_graph_vertex(96);
    for (int e = 0; e < 96; e++) set_edge(vertex, e, random.next() & 32'h00ff_ffff);
    publish_graph();
    vertices = {32'(vertex)};
    push_frontier(30, vertices);
    accepted_before = vertices_accepted;
    wait_cycles(150);
    if (vertices_accepted != accepted_before) fail("ahb_reset: fi accepted a vertex with CTRL.ENABLE clear");
    ahb_reset_pulse(REG_AXI_ATTR, {25'h0, 3'h6, 4'he});
    for (int p = 0; p < 5; p++) begin
      memory_port[p].arcache = 4'he;
      memory_port[p].arprot = 3'h6;
    end
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    irq_check = 1;
    u_ahb.write(REG_CTRL, 32'h1);
    wait_config();
    wait_idle("ahb_reset attribute");

    // attributes written with ENABLE clear while every slice holds a request, which must not change
    for (int p = 1; p < 5; p++) memory_port[p].arready_percent = 0;
    align_edges(256, 0);
    vertex = add_graph_vertex(1024);
    for (int e = 0; e < 1024; e++) set_edge(vertex, e, random.next() & 32'h00ff_ffff);
    publish_graph();
    vertices = {32'(vertex)};
    push_frontier(31, vertices);
    waited = 0;
    while (!(s_arvalid[0] && s_arvalid[1] && s_arvalid[2] && s_arvalid[3]) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) fail("ahb_reset: the slices do not all hold a request");
    u_ahb.write(REG_CTRL, 32'h0);
    wait_config();
    u_ahb.write(REG_AXI_ATTR, {25'h0, 3'h3, 4'h6});
    u_ahb.read_expect(REG_AXI_ATTR, {25'h0, 3'h3, 4'h6}, 32'hffff_ffff);
    wait_config();
    wait_cycles(40);
    for (int p = 0; p < 5; p++) begin
      memory_port[p].arcache = 4'h6;
      memory_port[p].arprot = 3'h3;
    end
    for (int p = 1; p < 5; p++) memory_port[p].arready_percent = 100;
    u_ahb.write(REG_CTRL, 32'h1);
    wait_config();
    wait_idle("ahb_reset attribute under waiting requests");
    check_done_count();
    config_lock();
    check_done_count();
  endtask

  // one frontier of three spread vertices, published at once
  task automatic push_spread_frontier(int tag, bit [27:0] working[8][4]);
    bit [31:0] vertices[$];
    for (int i = 0; i < 3; i++) begin
      int vertex;
      align_edges(16, 0);
      vertex = add_graph_vertex(128);
      fill_spread(vertex, 128, 4, working);
      vertices.push_back(32'(vertex));
    end
    publish_graph();
    push_frontier(tag, vertices);
  endtask

  task automatic write_bases(bit [39:0] offset_base, bit [39:0] edge_base, bit [39:0] prop_base);
    u_ahb.write(REG_OFF_BASE_LO, offset_base[31:0]);
    u_ahb.write(REG_OFF_BASE_HI, {24'h0, offset_base[39:32]});
    u_ahb.write(REG_EDGE_BASE_LO, edge_base[31:0]);
    u_ahb.write(REG_EDGE_BASE_HI, {24'h0, edge_base[39:32]});
    u_ahb.write(REG_PROP_BASE_LO, prop_base[31:0]);
    u_ahb.write(REG_PROP_BASE_HI, {24'h0, prop_base[39:32]});
  endtask

  task automatic expect_bases(bit [39:0] offset_base, bit [39:0] edge_base, bit [39:0] prop_base);
    u_ahb.read_expect(REG_OFF_BASE_LO, offset_base[31:0], 32'hffff_ffff);
    u_ahb.read_expect(REG_OFF_BASE_HI, {24'h0, offset_base[39:32]}, 32'hffff_ffff);
    u_ahb.read_expect(REG_EDGE_BASE_LO, edge_base[31:0], 32'hffff_ffff);
    u_ahb.read_expect(REG_EDGE_BASE_HI, {24'h0, edge_base[39:32]}, 32'hffff_ffff);
    u_ahb.read_expect(REG_PROP_BASE_LO, prop_base[31:0], 32'hffff_ffff);
    u_ahb.read_expect(REG_PROP_BASE_HI, {24'h0, prop_base[39:32]}, 32'hffff_ffff);
  endtask

  function automatic void count_requests(output int unsigned counts[5]);
    for (int p = 0; p < 5; p++) counts[p] = memory_port[p].requests;
  endfunction

  // configuration lock: bases and AXI_ATTR stay as they are while enabled, on the hclk side while
  // CTRL.ENABLE reads 1 and in the core while its own ENABLE is 1. The stray values point outside every
  // array, so a base that gets through fails the memory's region check and an attribute its arcache check.
  task automatic config_lock();
    bit [27:0] working[8][4];
    bit [31:0] status;
    bit [39:0] stray_offset_base;
    bit [39:0] stray_edge_base;
    bit [39:0] stray_prop_base;
    int unsigned requests_before[5];
    int unsigned requests_after[5];
    int unsigned accepted_before;
    longint unsigned pairs_before;
    stray_offset_base = 40'h05_0000_0000;
    stray_edge_base = 40'h06_0000_1000;
    stray_prop_base = 40'h07_0000_0040;
    choose_working_set(working);

    // hclk side: ignored writes leave the registers, start no set and leave the traffic alone
    u_ahb.read_expect(REG_CTRL, 32'h1, 32'hffff_ffff);
    u_ahb.read_expect(REG_AXI_ATTR, {25'h0, 3'h3, 4'h6}, 32'hffff_ffff);
    pairs_before = pairs_delivered;
    push_spread_frontier(32, working);
    while (pairs_delivered == pairs_before) @(posedge clk);
    u_ahb.write(REG_AXI_ATTR, {25'h0, 3'h1, 4'h9});
    write_bases(stray_offset_base, stray_edge_base, stray_prop_base);
    u_ahb.read(REG_STATUS, status);
    if (status[2]) fail("config lock: a write ignored with CTRL.ENABLE at 1 started a configuration set");
    u_ahb.read_expect(REG_AXI_ATTR, {25'h0, 3'h3, 4'h6}, 32'hffff_ffff);
    expect_bases(40'h0, 40'h0, 40'h0);
    push_spread_frontier(33, working);
    wait_idle("config lock with CTRL.ENABLE at 1");

    // core side: after an AHB reset alone the hclk side takes the writes, the core refuses them
    pairs_before = pairs_delivered;
    push_spread_frontier(34, working);
    while (pairs_delivered == pairs_before) @(posedge clk);
    ahb_reset_pulse(REG_IRQ_ENABLE, 32'h1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    u_ahb.write(REG_AXI_ATTR, {25'h0, 3'h1, 4'h9});
    write_bases(stray_offset_base, stray_edge_base, stray_prop_base);
    u_ahb.read_expect(REG_AXI_ATTR, {25'h0, 3'h1, 4'h9}, 32'hffff_ffff);
    expect_bases(stray_offset_base, stray_edge_base, stray_prop_base);
    wait_config();
    count_requests(requests_before);
    accepted_before = vertices_accepted;
    for (int f = 0; f < 4; f++) push_spread_frontier(35 + f, working);
    wait_idle("config lock in the core after an AHB reset");
    count_requests(requests_after);
    for (int p = 0; p < 5; p++) begin
      if (requests_after[p] == requests_before[p]) fail($sformatf("config lock: port %0d issued no read after the refused set", p));
    end
    if (vertices_accepted < accepted_before + 12) fail("config lock: the intake stopped after the refused set");

    // the way back: ENABLE cleared, then the bases and attributes are taken
    u_ahb.write(REG_CTRL, 32'h0);
    wait_config();
    check_busy(0);
    write_bases(memory.offset_base, memory.edge_base, memory.prop_base);
    u_ahb.write(REG_AXI_ATTR, {25'h0, 3'h1, 4'h9});
    wait_config();
    for (int p = 0; p < 5; p++) begin
      memory_port[p].arcache = 4'h9;
      memory_port[p].arprot = 3'h1;
    end
    u_ahb.write(REG_CTRL, 32'h1);
    wait_config();
    push_spread_frontier(39, working);
    wait_idle("config lock after the configuration was taken");
  endtask

  // axi error responses and the error registers
  task automatic expect_error_registers(bit irq_enable);
    bit [31:0] value;
    string reason;
    repeat (30) @(posedge hclk);
    u_ahb.read(REG_ERR_INFO, value);
    reason = model.check_err_info(value);
    if (reason != "") fail(reason);
    u_ahb.read_expect(REG_IRQ_STATUS, {31'h0, model.err_valid}, 32'hffff_ffff);
    u_ahb.read(REG_STATUS, value);
    if (value[1] != model.err_valid) fail($sformatf("STATUS.ERROR is %0d, expected %0d", value[1], model.err_valid));
    if (ahb_irq !== (model.err_valid & irq_enable)) fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, model.err_valid & irq_enable));
  endtask

  task automatic clear_errors();
    u_ahb.write(REG_IRQ_STATUS, 32'h1);
    model.clear_error();
    expect_error_registers(1);
  endtask

  task automatic test_errors();
    bit [31:0] value;
    bit error;
    bit [31:0] vertices[$];
    bit [27:0] bad_line;
    int v_clean_a;
    int v_offset_bad;
    int v_clean_b;
    int v_edge_bad;
    int v_edge_bad2;
    int v_prop_bad;
    int v_plain;
    int v_inconsistent;
    int v_concurrent;
    int lone[4];
    int wrap[70];
    bit [27:0] lone_line[4];
    line_address_t lone_address[4];

    // reset values, field masks and sizes
    wait_config();
    u_ahb.read_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
    u_ahb.read_expect(REG_CTRL, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_STATUS, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_OFF_BASE_LO, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_EDGE_BASE_HI, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_AXI_ATTR, 32'h3, 32'hffff_ffff);
    u_ahb.read_expect(REG_ERR_INFO, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_IRQ_STATUS, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(REG_FRONTIERS_DONE, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(12'h00c, 32'h0, 32'hffff_ffff);
    u_ahb.read_expect(12'h044, 32'h0, 32'hffff_ffff);
    u_ahb.write(REG_OFF_BASE_LO, 32'hffff_ffff);
    u_ahb.read_expect(REG_OFF_BASE_LO, 32'hffff_ffc0, 32'hffff_ffff);
    u_ahb.write(REG_OFF_BASE_HI, 32'hffff_ffff);
    u_ahb.read_expect(REG_OFF_BASE_HI, 32'h0000_00ff, 32'hffff_ffff);
    u_ahb.write(REG_AXI_ATTR, 32'hffff_ffff);
    u_ahb.read_expect(REG_AXI_ATTR, 32'h0000_007f, 32'hffff_ffff);
    u_ahb.write(REG_IRQ_ENABLE, 32'hffff_ffff);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h1, 32'hffff_ffff);
    u_ahb.write(12'h00c, 32'h1234_5678);
    u_ahb.read_expect(12'h00c, 32'h0, 32'hffff_ffff);
    u_ahb.transfer(1'b0, REG_ID, 32'h0, 3'b001, 1'b0, value, error);
    if (!error) fail("a halfword read of ID did not give ERROR");
    u_ahb.transfer(1'b1, REG_IRQ_ENABLE, 32'h0, 3'b000, 1'b0, value, error);
    if (!error) fail("a byte write of IRQ_ENABLE did not give ERROR");
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h1, 32'hffff_ffff);
    u_ahb.transfer(1'b0, REG_CTRL, 32'h0, 3'b011, 1'b0, value, error);
    if (!error) fail("a doubleword read of CTRL did not give ERROR");
    configure(4'h3, 3'h0);

    // graph: every error line is used by exactly one vertex
    align_vertex(16, 2);
    v_clean_a = add_graph_vertex(40);
    align_vertex(16, 5);
    repeat (16) void'(add_graph_vertex(0));
    v_offset_bad = add_graph_vertex(30);
    repeat (16) void'(add_graph_vertex(0));
    v_clean_b = add_graph_vertex(50);
    align_edges(16, 0);
    v_edge_bad = add_graph_vertex(64);
    align_edges(16, 0);
    v_edge_bad2 = add_graph_vertex(40);
    v_prop_bad = add_graph_vertex(48);
    v_plain = add_graph_vertex(80);
    repeat (16) void'(add_graph_vertex(0));
    v_inconsistent = add_graph_vertex(20);
    repeat (16) void'(add_graph_vertex(0));
    v_concurrent = add_graph_vertex(120);
    foreach (edge_queue[e]) edge_queue[e] = (random.next() & 32'h00ff_ffff) | 32'h0100_0000;
    do bad_line = line_in_lane(4) | 28'h080_0000; while (lane_of_line(bad_line) != 4);
    for (int e = 0; e < 48; e += 2) set_edge(v_prop_bad, e, neighbor_on(bad_line));
    for (int e = 0; e < 120; e += 3) set_edge(v_concurrent, e, neighbor_on(bad_line));
    offset_queue[v_inconsistent + 1] = offset_queue[v_inconsistent] - 5;
    publish_graph();
    memory.set_error_line(memory.offset_line(32'(v_offset_bad)));
    memory.set_error_line(memory.edge_line(offset_queue[v_edge_bad] + 16));
    memory.set_error_line(memory.edge_line(offset_queue[v_edge_bad2]));
    memory.set_error_line(memory.prop_line({bad_line, 4'h0}));

    // offset line error, then a second error that must not replace it
    vertices = {32'(v_clean_a), 32'(v_offset_bad), 32'(v_clean_b)};
    push_frontier(5, vertices);
    wait_idle("errors offset");
    expect_error_registers(1);
    vertices = {32'(v_edge_bad)};
    push_frontier(9, vertices);
    wait_idle("errors edge");
    expect_error_registers(1);
    clear_errors();

    // edge line error alone
    vertices = {32'(v_edge_bad2), 32'(v_clean_a)};
    push_frontier(9, vertices);
    wait_idle("errors edge alone");
    expect_error_registers(1);
    clear_errors();

    // property line error with the interrupt masked
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
    vertices = {32'(v_prop_bad)};
    push_frontier(33, vertices);
    wait_idle("errors property");
    expect_error_registers(0);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    expect_error_registers(1);
    clear_errors();

    // EXOKAY is OKAY
    for (int p = 0; p < 5; p++) memory_port[p].exokay_percent = 50;
    vertices = {32'(v_plain), 32'(v_clean_b)};
    push_frontier(40, vertices);
    wait_idle("errors exokay");
    expect_error_registers(1);
    for (int p = 0; p < 5; p++) memory_port[p].exokay_percent = 0;

    // a clean frontier beside one that meets an error
    vertices = {32'(v_plain), 32'(v_clean_a)};
    push_frontier(20, vertices);
    vertices = {32'(v_concurrent)};
    push_frontier(21, vertices);
    wait_idle("errors concurrent");
    expect_error_registers(1);
    clear_errors();

    // inconsistent offsets set fd_error; ERR_INFO may record them as an offset error or not at all
    vertices = {32'(v_inconsistent), 32'(v_plain)};
    push_frontier(12, vertices);
    wait_idle("errors inconsistent");
    repeat (30) @(posedge hclk);
    u_ahb.read(REG_ERR_INFO, value);
    if (value != 0 && value != {1'b1, 20'h0, 3'd0, 2'b0, 6'd12}) fail($sformatf("ERR_INFO %08h after inconsistent offsets", value));
    u_ahb.write(REG_IRQ_STATUS, 32'h1);
    expect_error_registers(1);

    // offset slots reused after the offset error: vertices on offset lines of their own stay clean
    for (int i = 0; i < 70; i++) begin
      repeat (15) void'(add_graph_vertex(0));
      wrap[i] = add_graph_vertex(2);
      for (int e = 0; e < 2; e++) set_edge(wrap[i], e, (random.next() & 32'h00ff_ffff) | 32'h0100_0000);
    end
    publish_graph();
    for (int f = 0; f < 2; f++) begin
      vertices = {};
      for (int i = 0; i < 35; i++) vertices.push_back(32'(wrap[35 * f + i]));
      push_frontier(24 + f, vertices);
    end
    wait_idle("errors offset slots reused");
    expect_error_registers(1);

    // a lone gather on an error property line, with its slice idle otherwise; the round robin of an
    // idle distributor gives each slice one of these in turn
    for (int round = 0; round < 4; round++) begin
      align_edges(16, 0);
      lone[round] = add_graph_vertex(1);
      lone_line[round] = line_in_lane(round);
      lone_address[round] = memory.prop_line({lone_line[round], 4'h0});
      set_edge(lone[round], 0, neighbor_on(lone_line[round]));
      memory.set_error_line(lone_address[round]);
    end
    publish_graph();
    model.clear_error();
    for (int round = 0; round < 4; round++) begin
      vertices = {32'(lone[round])};
      push_frontier(44 + round, vertices);
      wait_idle("errors lone property");
      expect_error_registers(1);
      clear_errors();
    end
    for (int p = 1; p < 5; p++) begin
      bit seen;
      seen = 0;
      foreach (lone_address[round]) if (memory_port[p].request_cycle.exists(lone_address[round])) seen = 1;
      if (!seen) fail($sformatf("errors: slice %0d read none of the lone error lines", p - 1));
    end
    check_done_count();
  endtask

  // a property line of a given lane of four and a given set, used by no other gather of the run
  bit line_used[bit [27:0]];

  function automatic bit [27:0] fresh_line(int lane, int set);
    bit [27:0] line;
    do begin
      line = 28'(random.next()) & 28'h00f_ffff;
      line[8:3] = 6'(set);
      line[1:0] = 2'(lane) ^ line[9:8] ^ line[17:16] ^ line[25:24];
    end while (line_used.exists(line));
    line_used[line] = 1;
    return line;
  endfunction

  // Miss request queues filled and held without a pop: each slice's arready falls with its first edge
  // burst and stays low while the edge lines return, so every lane gets far more distinct lines than its
  // queue holds. Each line is needed by one gather only and has a set of its own within its lane, so no
  // lookup merges or finds both ways busy, and each line must be read exactly once.
  localparam int HOLD_CYCLES = 240;
  localparam int HOLD_LINES = 12;
  localparam int HOLD_LEAD = 64;

  task automatic queue_hold_round(int tag);
    bit [31:0] vertices[$];
    line_address_t edge_lines[$];
    longint released;
    int lanes_full;
    longint lead_min;
    for (int p = 1; p < 5; p++) begin
      memory_port[p].beat_cycle.delete();
      memory_port[p].request_cycle.delete();
      memory_port[p].hold_start = -1;
      memory_port[p].hold_cycles = HOLD_CYCLES;
    end

    // four vertices of four edge lines in one 256-byte block, so that each is one burst; every edge line
    // holds four gathers of each lane
    for (int v = 0; v < 4; v++) begin
      int vertex;
      int count;
      bit [31:0] line_words[16];
      count = 0;
      while (((memory.edge_base + 40'(edge_queue.size() + count) * 4) & 40'hff) != 0) count++;
      if (count > 0) void'(add_graph_vertex(count));
      vertex = add_graph_vertex(64);
      for (int block = 0; block < 4; block++) begin
        for (int i = 0; i < 16; i++) begin
          bit [27:0] line;
          line = fresh_line(i % WORKLOAD_LANES, 16 * v + 4 * block + i / WORKLOAD_LANES);
          line_words[i] = neighbor_on(line);
          ledger.add_single(memory.prop_line(line_words[i]));
        end
        shuffle_line(line_words);
        for (int i = 0; i < 16; i++) set_edge(vertex, 16 * block + i, line_words[i]);
        edge_lines.push_back(memory.edge_line(vertex_begin(vertex) + 32'(16 * block)));
      end
      vertices.push_back(32'(vertex));
    end
    publish_graph();
    push_frontier(tag, vertices);

    // every slice held and released, then its queued requests drained
    released = -1;
    for (int c = 0; c < 3000; c++) begin
      bit all_held;
      @(posedge clk);
      all_held = 1;
      for (int p = 1; p < 5; p++) begin
        if (memory_port[p].hold_start < 0) all_held = 0;
        else if (memory_port[p].hold_end > released) released = memory_port[p].hold_end;
      end
      if (all_held && longint'(cycle) > released + 400) break;
    end

    // each slice read what the edge lines it fetched need, and every lane had HOLD_LINES lines delivered
    // at least HOLD_LEAD cycles before arready rose
    lanes_full = 0;
    lead_min = longint'(HOLD_CYCLES);
    for (int p = 1; p < 5; p++) begin
      longint delivered[WORKLOAD_LANES][$];
      int edge_count;
      if (memory_port[p].hold_start < 0) begin
        fail($sformatf("queue hold: axi_s%0d took no edge burst", p - 1));
        continue;
      end
      edge_count = 0;
      foreach (edge_lines[i]) begin
        if (!memory_port[p].beat_cycle.exists(edge_lines[i])) continue;
        edge_count++;
        for (int word = 0; word < 16; word++) begin
          bit [31:0] neighbor;
          line_address_t line;
          neighbor = memory.word_at(40'(edge_lines[i]) * 64 + 40'(4 * word));
          line = memory.prop_line(neighbor);
          if (!memory_port[p].request_cycle.exists(line)) begin
            fail($sformatf("queue hold: axi_s%0d never read property line %h, which a gather of its edge line %h needs", p - 1, line, edge_lines[i]));
          end
          delivered[lane_of_neighbor_at(neighbor, WORKLOAD_LANES)].push_back(memory_port[p].beat_cycle[edge_lines[i]]);
        end
      end
      for (int lane = 0; lane < WORKLOAD_LANES; lane++) begin
        longint lead;
        delivered[lane].sort();
        lead = (delivered[lane].size() < HOLD_LINES) ? -1 : memory_port[p].hold_end - delivered[lane][HOLD_LINES - 1];
        $display("queue hold: axi_s%0d lane %0d: %0d lines from %0d edge lines, line %0d delivered %0d cycles before arready rose",
                 p - 1, lane, delivered[lane].size(), edge_count, HOLD_LINES, lead);
        if (lead >= longint'(HOLD_LEAD)) lanes_full++;
        if (lead < lead_min) lead_min = lead;
      end
      memory_port[p].hold_cycles = 0;
    end
    $display("FIGURE queue_hold_lanes_full %0d", lanes_full);
    $display("FIGURE queue_hold_lead_cycles_min %0d", lead_min);
    if (lanes_full != 4 * WORKLOAD_LANES) fail($sformatf("queue hold: only %0d of %0d lanes had %0d lines in time to fill the queue", lanes_full, 4 * WORKLOAD_LANES, HOLD_LINES));
    wait_idle("queue hold");

    // the later gathers of the run may share these lines
    ledger.property_single.delete();
  endtask

  // held miss request queues, degree 0, 4 KB straddles, v mod 16 = 15, tag reuse, 64 frontiers in flight,
  // full queues, both ways busy
  task automatic test_corners();
    bit [31:0] vertices[$];
    bit [27:0] lines[$];
    int latency[$];
    int zero[4];
    int plain[4];
    int straddle[3];
    int fifteen[4];
    int reuse;
    int wide[64];
    int heavy[$];
    int ways;
    bit [27:0] working[8][4];
    int pile[4];
    bit [27:0] hub_line;
    bit [27:0] pile_lines[$];
    bit line_taken[bit [27:0]];
    configure(4'h3, 3'h0);
    irq_check = 1;

    // miss request queues full without a pop
    queue_hold_round(62);
    queue_hold_round(63);
    fd_ready_percent = 60;

    for (int i = 0; i < 4; i++) begin
      zero[i] = add_graph_vertex(0);
      plain[i] = add_graph_vertex(int'(random.range(5, 30)));
    end
    for (int i = 0; i < 3; i++) begin
      pad_edges_to_page(10 + 7 * i);
      straddle[i] = add_graph_vertex((i == 2) ? 700 : int'(random.range(40, 120)));
    end
    for (int i = 0; i < 4; i++) begin
      if (i == 3) align_offset_page();
      else align_vertex(16, 15);
      fifteen[i] = add_graph_vertex(int'(random.range(1, 60)));
    end
    reuse = add_graph_vertex(24);
    for (int t = 0; t < 64; t++) wide[t] = add_graph_vertex(int'(random.range(8, 48)));
    foreach (edge_queue[e]) edge_queue[e] = random.next() & 32'h003f_ffff;
    choose_working_set(working);
    align_edges(16, 0);
    for (int i = 0; i < 16; i++) begin
      heavy.push_back(add_graph_vertex(512));
      fill_spread(heavy[i], 512, 4, working);
    end
    publish_graph();

    // degree 0 alone, then mixed with a degree 0 last vertex
    vertices = {32'(zero[0])};
    push_frontier(1, vertices);
    wait_idle("corners degree 0");
    vertices = {32'(zero[1]), 32'(plain[0]), 32'(zero[2]), 32'(plain[1]), 32'(zero[3])};
    push_frontier(2, vertices);
    vertices = {32'(straddle[0]), 32'(straddle[1]), 32'(straddle[2])};
    push_frontier(3, vertices);
    vertices = {32'(fifteen[0]), 32'(fifteen[1]), 32'(fifteen[2]), 32'(fifteen[3]), 32'(fifteen[0] + 1), 32'(fifteen[0])};
    push_frontier(4, vertices);
    wait_idle("corners ranges");

    // tag reuse in the cycle after fd
    vertices = {32'(reuse), 32'(plain[2])};
    push_frontier(7, vertices);
    for (int round = 0; round < 4; round++) begin
      @(fd_event iff fd_event_tag == 7);
      vertices = {32'(plain[round % 4]), 32'(reuse)};
      push_frontier(7, vertices);
    end
    wait_idle("corners tag reuse");

    // 64 frontiers in flight, with the done queue held
    fd_hold = 1;
    max_in_flight = 0;
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < 64; t++) begin
        fi_item_t item;
        item.vertex = 32'(wide[(t + round * 7) % 64]);
        item.tag = 6'(t);
        item.last = (round == 2);
        fi_queue.push_back(item);
        tag_busy[t] = 1;
      end
    end
    while (fi_queue.size() != 0 && cycle - last_progress_cycle < 3000) @(posedge clk);
    wait_cycles(300);
    fd_hold = 0;
    wait_idle("corners 64 in flight");
    if (max_in_flight < 64) fail($sformatf("corners: only %0d frontiers were in flight at once", max_in_flight));

    // full queues: output credit starved, then released
    fd_ready_percent = 100;
    fi_stall_cycles = 0;
    for (int p = 0; p < 4; p++) array_port[p].withhold = 1;
    for (int f = 0; f < 4; f++) begin
      vertices = {};
      for (int i = 0; i < 16; i++) vertices.push_back(32'(heavy[(i + 5 * f) % 16]));
      push_frontier(50 + f, vertices);
    end
    wait_cycles(1500);
    for (int p = 0; p < 4; p++) array_port[p].withhold = 0;
    wait_idle("corners credit starved");
    $display("corners: fi held valid with fi_ready low for %0d cycles", fi_stall_cycles);
    if (fi_stall_cycles == 0) fail("corners: fi_ready never fell with output credit starved");

    // one lane holds every slot of its fill buffer: with out_ready low, a hub line stops the lane's walk
    // and the fills of 80 further lines of that lane arrive behind it
    hub_line = line_fold_zero(63);
    line_taken[hub_line] = 1;
    for (int i = 0; i < 80; i++) begin
      bit [27:0] line;
      do line = line_fold_zero(i % 64); while (line_taken.exists(line));
      line_taken[line] = 1;
      pile_lines.push_back(line);
    end
    for (int copy = 0; copy < 4; copy++) begin
      align_edges(256, 0);
      pile[copy] = add_graph_vertex(92);
      for (int e = 0; e < 12; e++) set_edge(pile[copy], e, neighbor_on(hub_line));
      foreach (pile_lines[i]) set_edge(pile[copy], 12 + i, neighbor_on(pile_lines[i]));
    end
    publish_graph();
    for (int p = 1; p < 5; p++) begin
      memory_port[p].beat_cycle.delete();
      memory_port[p].line_latency[memory.prop_line({hub_line, 4'h0})] = 40;
      foreach (pile_lines[i]) memory_port[p].line_latency[memory.prop_line({pile_lines[i], 4'h0})] = 250;
    end
    for (int p = 0; p < 4; p++) array_port[p].ready_drop = 1;
    vertices = {32'(pile[0]), 32'(pile[1]), 32'(pile[2]), 32'(pile[3])};
    push_frontier(56, vertices);
    wait_cycles(900);
    for (int p = 1; p < 5; p++) begin
      int returned;
      returned = 0;
      foreach (pile_lines[i]) if (memory_port[p].beat_cycle.exists(memory.prop_line({pile_lines[i], 4'h0}))) returned++;
      if (returned < 64) fail($sformatf("corners: slice %0d returned only %0d lines of one lane with out_ready low", p - 1, returned));
    end
    for (int p = 0; p < 4; p++) array_port[p].ready_drop = 0;
    wait_idle("corners one lane fills the fill buffer");
    for (int p = 1; p < 5; p++) memory_port[p].line_latency.delete();

    // both ways of a set busy: three lines of one set and lane in flight
    for (int round = 0; round < 3; round++) begin
      lines = {line_in_lane(round + 1)};
      lines.push_back(line_same_set(lines[0]));
      lines.push_back(line_same_set(lines[0]));
      while (lines[2] == lines[1]) lines[2] = line_same_set(lines[0]);
      latency = {90, 95, 60};
      ways = directed_vertex(48 + 16 * round, lines, latency);
      vertices = {32'(ways)};
      push_frontier(60 + round, vertices);
    end
    publish_graph();
    wait_idle("corners both ways busy");
    check_done_count();
  endtask

  // cycles in which a port held back a request or a done transfer
  int unsigned ar_waits[5] = '{default: 0};
  int unsigned fd_waits = 0;

  always @(posedge clk) begin
    if (bench_ready && judge && rst_n) begin
      if (axi_off_arvalid && !axi_off_arready) ar_waits[0]++;
      for (int k = 0; k < 4; k++) if (s_arvalid[k] && !s_arready[k]) ar_waits[k + 1]++;
      if (fd_valid && !fd_ready) fd_waits++;
    end
  end

  // arready of all five ports and fd_ready alternating each cycle while traffic runs
  task automatic test_toggle();
    bit [27:0] working[8][4];
    bit [31:0] vertices[$];
    int unsigned done_before;
    int unsigned requests_before[5];
    int unsigned requests_after[5];
    configure(4'h3, 3'h0);
    irq_check = 1;
    ar_waits = '{default: 0};
    fd_waits = 0;
    choose_working_set(working);
    for (int p = 0; p < 5; p++) memory_port[p].arready_toggle = 1;
    fd_ready_toggle = 1;
    for (int f = 0; f < 48; f++) begin
      vertices = {};
      for (int i = 0; i < 4; i++) begin
        int vertex;
        int degree;
        if (f % 3 == 1) repeat (15) void'(add_graph_vertex(0));
        degree = (f % 6 == 0) ? 256 : int'(random.range(0, 90));
        vertex = add_graph_vertex(degree);
        if (f % 2 == 0) fill_spread(vertex, degree, 4, working);
        else for (int e = 0; e < degree; e++) set_edge(vertex, e, random.next() & 32'h000f_ffff);
        vertices.push_back(32'(vertex));
      end
      push_frontier(f, vertices);
    end
    publish_graph();
    done_before = done_since_reset;
    count_requests(requests_before);
    wait_idle("toggle");
    count_requests(requests_after);
    if (done_since_reset - done_before != 48) fail($sformatf("toggle: %0d done transfers for 48 frontiers", done_since_reset - done_before));
    for (int p = 0; p < 5; p++) begin
      $display("toggle: port %0d took %0d requests, %0d cycles with arvalid held by arready", p, requests_after[p] - requests_before[p], ar_waits[p]);
      if (requests_after[p] == requests_before[p]) fail($sformatf("toggle: port %0d took no request", p));
      if (ar_waits[p] == 0) fail($sformatf("toggle: arready never held a request of port %0d", p));
    end
    $display("toggle: fd_valid held by fd_ready in %0d cycles", fd_waits);
    if (fd_waits == 0) fail("toggle: fd_ready never held a done transfer");
    for (int p = 0; p < 5; p++) memory_port[p].arready_toggle = 0;
    fd_ready_toggle = 0;
    check_done_count();
  endtask

  // register image that the pipelined AHB-Lite runs check reads against
  bit [31:0] register_image[bit [11:0]];
  bit image_enabled = 0;

  function automatic bit [31:0] register_mask(bit [11:0] address);
    case (address)
      REG_CTRL, REG_IRQ_ENABLE: return 32'h0000_0001;
      REG_OFF_BASE_LO, REG_EDGE_BASE_LO, REG_PROP_BASE_LO: return 32'hffff_ffc0;
      REG_OFF_BASE_HI, REG_EDGE_BASE_HI, REG_PROP_BASE_HI: return 32'h0000_00ff;
      REG_AXI_ATTR: return 32'h0000_007f;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config_register(bit [11:0] address);
    return address inside {REG_OFF_BASE_LO, REG_OFF_BASE_HI, REG_EDGE_BASE_LO, REG_EDGE_BASE_HI,
                           REG_PROP_BASE_LO, REG_PROP_BASE_HI, REG_AXI_ATTR};
  endfunction

  function automatic void image_reset();
    register_image.delete();
    register_image[REG_AXI_ATTR] = 32'h3;
    image_enabled = 0;
  endfunction

  function automatic void image_programmed(bit [3:0] cache, bit [2:0] prot);
    register_image[REG_CTRL] = 32'h1;
    register_image[REG_OFF_BASE_LO] = memory.offset_base[31:0];
    register_image[REG_OFF_BASE_HI] = {24'h0, memory.offset_base[39:32]};
    register_image[REG_EDGE_BASE_LO] = memory.edge_base[31:0];
    register_image[REG_EDGE_BASE_HI] = {24'h0, memory.edge_base[39:32]};
    register_image[REG_PROP_BASE_LO] = memory.prop_base[31:0];
    register_image[REG_PROP_BASE_HI] = {24'h0, memory.prop_base[39:32]};
    register_image[REG_AXI_ATTR] = {25'h0, prot, cache};
    register_image[REG_IRQ_ENABLE] = 32'h1;
    image_enabled = 1;
  endfunction

  // a read step with its expected value; STATUS is checked whole only while enabled without traffic,
  // since configuration sets and frontiers move it otherwise
  function automatic ahb_step_t read_step(bit [11:0] address, bit [31:0] status_mask = 32'hffff_fff8);
    ahb_step_t step;
    step.kind = AHB_READ;
    step.address = address;
    step.size = 3'b010;
    step.mask = 32'hffff_ffff;
    step.sequential = 0;
    step.selected = 1;
    step.error = 0;
    step.waits = 0;
    case (address)
      REG_ID: step.data = ID_VALUE;
      REG_STATUS: begin
        step.data = 32'h0;
        step.mask = status_mask;
      end
      REG_FRONTIERS_DONE: step.data = done_since_reset;
      REG_ERR_INFO, REG_IRQ_STATUS: step.data = 32'h0;
      default: step.data = register_image.exists(address) ? register_image[address] : 32'h0;
    endcase
    return step;
  endfunction

  // a write step; the image takes what the register keeps
  function automatic ahb_step_t write_step(bit [11:0] address, bit [31:0] data);
    ahb_step_t step;
    step.kind = AHB_WRITE;
    step.address = address;
    step.data = data;
    step.mask = 32'h0;
    step.size = 3'b010;
    step.sequential = 0;
    step.selected = 1;
    step.error = 0;
    step.waits = 0;
    if (register_mask(address) != 0 && !(is_config_register(address) && image_enabled)) begin
      register_image[address] = data & register_mask(address);
    end
    if (address == REG_CTRL) image_enabled = data[0];
    return step;
  endfunction

  function automatic ahb_step_t gap_step(ahb_kind_t kind, int waits);
    ahb_step_t step;
    step.kind = kind;
    step.address = 12'(random.next()) & 12'hffc;
    step.data = random.next();
    step.mask = 32'h0;
    step.size = 3'b010;
    step.sequential = 0;
    step.selected = random.chance(50);
    step.error = 0;
    step.waits = waits;
    return step;
  endfunction

  // random transfers to this slave with IDLE steps and other slaves' transfers between; CTRL keeps its
  // ENABLE value, so that the image knows whether the bases take writes
  function automatic void add_random_steps(ref ahb_step_t steps[$], input int count, input int idle_percent,
                                           input int other_percent);
    bit [11:0] addresses[$];
    addresses = {REG_ID, REG_CTRL, REG_STATUS, REG_OFF_BASE_LO, REG_OFF_BASE_HI, REG_EDGE_BASE_LO, REG_EDGE_BASE_HI,
                 REG_PROP_BASE_LO, REG_PROP_BASE_HI, REG_AXI_ATTR, REG_ERR_INFO, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                 REG_FRONTIERS_DONE, 12'h00c, 12'h02c, 12'h03c, 12'h044, 12'h100, 12'hffc};
    for (int i = 0; i < count; i++) begin
      int roll;
      bit [11:0] address;
      bit [31:0] data;
      ahb_step_t step;
      roll = int'(random.range(0, 99));
      address = addresses[random.range(0, addresses.size() - 1)];
      if (roll < idle_percent) begin
        step = gap_step(AHB_IDLE, 0);
      end else if (roll < idle_percent + other_percent) begin
        step = gap_step(AHB_OTHER, int'(random.range(0, 3)));
      end else if (random.chance(4)) begin
        step = read_step(address);
        if (random.chance(50)) step.kind = AHB_WRITE;
        step.size = random.chance(50) ? 3'b000 : (random.chance(50) ? 3'b001 : 3'b011);
        step.error = 1;
      end else if (random.chance(50)) begin
        data = random.next();
        if (address == REG_CTRL) data[0] = image_enabled;
        step = write_step(address, data);
      end else begin
        step = read_step(address);
      end
      steps.push_back(step);
    end
  endfunction

  // back-to-back AHB-Lite transfers, with IDLE between, and behind other slaves that hold hready low
  task automatic test_ahb_pipeline();
    bit [27:0] working[8][4];
    ahb_step_t steps[$];
    bit [11:0] writable[$];
    ahb_step_t step;
    wait_config();
    image_reset();
    writable = {REG_OFF_BASE_LO, REG_OFF_BASE_HI, REG_EDGE_BASE_LO, REG_EDGE_BASE_HI, REG_PROP_BASE_LO,
                REG_PROP_BASE_HI, REG_AXI_ATTR, REG_IRQ_ENABLE, REG_CTRL};

    // each register written and read in the next cycle, then read after a second write
    steps = {};
    foreach (writable[i]) begin
      steps.push_back(write_step(writable[i], (writable[i] == REG_CTRL) ? 32'h0 : random.next()));
      steps.push_back(read_step(writable[i]));
      steps.push_back(write_step(writable[i], (writable[i] == REG_CTRL) ? 32'hffff_fffe : random.next()));
      steps.push_back(write_step(REG_ID, random.next()));
      steps.push_back(read_step(writable[i]));
    end

    // an INCR burst of writes and one of reads over the edge and property bases
    for (int i = 0; i < 4; i++) begin
      step = write_step(REG_EDGE_BASE_LO + 12'(4 * i), random.next());
      step.sequential = (i != 0);
      steps.push_back(step);
    end
    for (int i = 0; i < 4; i++) begin
      step = read_step(REG_EDGE_BASE_LO + 12'(4 * i));
      step.sequential = (i != 0);
      steps.push_back(step);
    end

    // an ERROR response between a write and the read of its register
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'h1));
    step = read_step(REG_IRQ_ENABLE);
    step.kind = AHB_WRITE;
    step.size = 3'b000;
    step.error = 1;
    steps.push_back(step);
    steps.push_back(read_step(REG_IRQ_ENABLE));
    if (break_case == "ahb") steps[1].data = ~steps[1].data;
    u_ahb.run_steps(steps);

    // random sequences: back to back, with IDLE between, and behind other slaves' wait states
    steps = {};
    add_random_steps(steps, 200, 0, 0);
    u_ahb.run_steps(steps);
    steps = {};
    add_random_steps(steps, 200, 30, 0);
    u_ahb.run_steps(steps);
    steps = {};
    add_random_steps(steps, 200, 15, 30);
    u_ahb.run_steps(steps);

    // enabled: bases and attributes ignore the writes, and STATUS shows no frontier and no error
    wait_config();
    configure(4'h3, 3'h0);
    image_programmed(4'h3, 3'h0);
    steps = {};
    add_random_steps(steps, 200, 15, 20);
    steps.push_back(read_step(REG_STATUS, 32'hffff_fffb));
    u_ahb.run_steps(steps);

    // the programmed configuration still reads the arrays with the programmed attributes
    choose_working_set(working);
    for (int f = 0; f < 4; f++) push_spread_frontier(f, working);
    wait_idle("ahb_pipeline traffic");
    check_done_count();
  endtask

  // AXI_ATTR changed with ENABLE at 0 while all four slices issue reads: every slice takes the new
  // value at the same edge. A request counts in the cycle in which its arvalid rises, with arready at 1.
  localparam int SWITCH_COUNT = 10;
  localparam int SWITCH_SPAN = 4;

  bit switch_watch = 0;
  bit [6:0] switch_old;
  bit [6:0] switch_new;
  longint switch_first_new;
  int switch_first_slice;
  longint switch_presented[4][$];
  bit s_ar_waiting[4] = '{default: 1'b0};

  always @(posedge clk) begin
    if (bench_ready && judge && rst_n) begin
      bit presented[4];
      bit old_value[4];
      for (int k = 0; k < 4; k++) begin
        presented[k] = s_arvalid[k] && !s_ar_waiting[k];
        s_ar_waiting[k] = s_arvalid[k] && !s_arready[k];
        old_value[k] = presented[k] && {s_arprot[k], s_arcache[k]} == switch_old;
      end
      if (switch_watch) begin
        for (int k = 0; k < 4; k++) begin
          if (!presented[k]) continue;
          switch_presented[k].push_back(longint'(cycle));
          if ({s_arprot[k], s_arcache[k]} == switch_new && switch_first_new < 0) begin
            switch_first_new = longint'(cycle);
            switch_first_slice = k;
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (old_value[k] && switch_first_new >= 0) begin
            fail($sformatf("attribute switch: axi_s%0d presented the old AXI_ATTR %h in cycle %0d, axi_s%0d the new %h already in cycle %0d",
                           k, switch_old, cycle, switch_first_slice, switch_new, switch_first_new));
          end
        end
      end
    end
  end

  task automatic attribute_switch(int tag);
    bit [31:0] vertices[$];
    bit [6:0] attribute;
    int exposed[4];
    int switched;
    int unsigned requests_before[5];
    int unsigned requests_now[5];
    bit dense;
    attribute = {memory_port[1].arprot, memory_port[1].arcache};

    // dense property reads in every slice: twelve chunks of 256 neighbors on lines of their own
    for (int v = 0; v < 12; v++) begin
      int vertex;
      vertex = add_graph_vertex(256);
      for (int e = 0; e < 256; e++) set_edge(vertex, e, neighbor_on(fresh_line(e % WORKLOAD_LANES, int'(random.range(0, 63)))));
      vertices.push_back(32'(vertex));
    end
    publish_graph();
    count_requests(requests_before);
    push_frontier(tag, vertices);
    do begin
      @(posedge clk);
      count_requests(requests_now);
      dense = (fi_queue.size() == 0);
      for (int p = 1; p < 5; p++) if (requests_now[p] < requests_before[p] + 32) dense = 0;
    end while (!dense);

    // intake closed, the work taken keeps reading; each set of a new AXI_ATTR is one switch
    u_ahb.write(REG_CTRL, 32'h0);
    wait_config();
    exposed = '{default: 0};
    switched = 0;
    for (int s = 0; s < SWITCH_COUNT; s++) begin
      bit [6:0] next;
      int count_before[4];
      int count_after[4];
      next = attribute + 7'h13;
      switch_old = attribute;
      switch_new = next;
      switch_first_new = -1;
      foreach (switch_presented[k]) switch_presented[k].delete();
      for (int p = 0; p < 5; p++) memory_port[p].begin_attribute_change(next[3:0], next[6:4]);
      switch_watch = 1;
      u_ahb.write(REG_AXI_ATTR, {25'h0, next});
      for (int c = 0; c < 200 && switch_first_new < 0; c++) @(posedge clk);
      wait_cycles(2 * SWITCH_SPAN);
      switch_watch = 0;
      for (int p = 0; p < 5; p++) memory_port[p].end_attribute_change();
      attribute = next;
      if (switch_first_new < 0) begin
        fail($sformatf("attribute switch: no slice presented AXI_ATTR %h", next));
        continue;
      end

      // requests of each slice in the span before the switch edge and from it on
      for (int k = 0; k < 4; k++) begin
        count_before[k] = 0;
        count_after[k] = 0;
        for (int i = 0; i < switch_presented[k].size(); i++) begin
          longint offset;
          offset = switch_presented[k][i] - switch_first_new;
          if (offset >= -longint'(SWITCH_SPAN) && offset < 0) count_before[k]++;
          if (offset >= 0 && offset < longint'(SWITCH_SPAN)) count_after[k]++;
        end
      end
      $display("attribute switch %0d to %h at cycle %0d: requests in the %0d cycles before and after, s0 %0d %0d, s1 %0d %0d, s2 %0d %0d, s3 %0d %0d",
               s, next, switch_first_new, SWITCH_SPAN, count_before[0], count_after[0], count_before[1], count_after[1],
               count_before[2], count_after[2], count_before[3], count_after[3]);

      // A slice that took the value two edges early would show it on a request in one of the two cycles
      // before the switch edge, and is seen when another slice presents a request in that cycle or later.
      for (int k = 0; k < 4; k++) begin
        longint own;
        bit other;
        own = -1;
        other = 0;
        for (int i = 0; i < switch_presented[k].size(); i++) begin
          if (switch_presented[k][i] >= switch_first_new - 2 && switch_presented[k][i] < switch_first_new && own < 0) own = switch_presented[k][i];
        end
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < switch_presented[j].size(); i++) begin
            if (j != k && own >= 0 && switch_presented[j][i] >= own && switch_presented[j][i] < switch_first_new) other = 1;
          end
        end
        if (other) exposed[k]++;
      end
      switched++;

      // one slice's request waits a cycle, so that the slices meet in other phases at the next switch
      @(negedge clk);
      #0.1;
      memory_port[s % 4 + 1].hold_start = longint'(cycle);
      memory_port[s % 4 + 1].hold_end = longint'(cycle) + 1;
    end
    for (int k = 0; k < 4; k++) $display("FIGURE attribute_switch_exposed_s%0d %0d", k, exposed[k]);
    $display("FIGURE attribute_switch_count %0d", switched);
    for (int k = 0; k < 4; k++) begin
      if (exposed[k] < 2) fail($sformatf("attribute switch: axi_s%0d met another slice before the switch edge in only %0d of %0d switches", k, exposed[k], switched));
    end

    u_ahb.write(REG_CTRL, 32'h1);
    wait_config();
    wait_idle("attribute switch");
  endtask

  // configuration writes refused while enabled, on the hclk side and, after an AHB reset alone, in the core
  task automatic test_config_refused();
    bit [27:0] working[8][4];
    ahb_step_t steps[$];
    bit [39:0] stray_offset_base;
    bit [39:0] stray_edge_base;
    bit [39:0] stray_prop_base;
    bit [39:0] moved_offset_base;
    bit [39:0] moved_edge_base;
    bit [39:0] moved_prop_base;
    bit [39:0] first_offset_base;
    bit [39:0] first_edge_base;
    bit [39:0] first_prop_base;
    longint unsigned pairs_before;
    stray_offset_base = 40'h05_0000_0000;
    stray_edge_base = 40'h06_0000_1000;
    stray_prop_base = 40'h07_0000_0040;
    moved_offset_base = 40'h12_4000_0000;
    moved_edge_base = 40'h34_0000_2000;
    moved_prop_base = 40'h50_0000_0000;
    first_offset_base = memory.offset_base;
    first_edge_base = memory.edge_base;
    first_prop_base = memory.prop_base;
    configure(4'h5, 3'h2);
    image_reset();
    image_programmed(4'h5, 3'h2);
    irq_check = 1;
    choose_working_set(working);

    // hclk side: with CTRL.ENABLE at 1 the writes leave the registers, start no set, and the traffic
    // keeps its configuration
    pairs_before = pairs_delivered;
    for (int f = 0; f < 12; f++) push_spread_frontier(f, working);
    while (pairs_delivered == pairs_before) @(posedge clk);
    steps = {};
    steps.push_back(write_step(REG_OFF_BASE_LO, stray_offset_base[31:0]));
    steps.push_back(write_step(REG_OFF_BASE_HI, {24'h0, stray_offset_base[39:32]}));
    steps.push_back(write_step(REG_EDGE_BASE_LO, stray_edge_base[31:0]));
    steps.push_back(write_step(REG_EDGE_BASE_HI, {24'h0, stray_edge_base[39:32]}));
    steps.push_back(write_step(REG_PROP_BASE_LO, stray_prop_base[31:0]));
    steps.push_back(write_step(REG_PROP_BASE_HI, {24'h0, stray_prop_base[39:32]}));
    steps.push_back(write_step(REG_AXI_ATTR, 32'h0000_0019));
    steps.push_back(read_step(REG_STATUS, 32'h0000_0004));
    foreach (register_image[address]) steps.push_back(read_step(address));
    steps.push_back(read_step(REG_STATUS, 32'h0000_0004));
    u_ahb.run_steps(steps);
    check_busy(1);
    wait_idle("config refused on the hclk side");

    // core side: after an AHB reset alone the hclk side takes the writes and the core refuses them
    pairs_before = pairs_delivered;
    for (int f = 0; f < 12; f++) push_spread_frontier(16 + f, working);
    while (pairs_delivered == pairs_before) @(posedge clk);
    ahb_reset_pulse(REG_IRQ_ENABLE, 32'h1);
    image_reset();
    steps = {};
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'h1));
    steps.push_back(write_step(REG_AXI_ATTR, 32'h0000_0019));
    steps.push_back(write_step(REG_OFF_BASE_LO, stray_offset_base[31:0]));
    steps.push_back(write_step(REG_OFF_BASE_HI, {24'h0, stray_offset_base[39:32]}));
    steps.push_back(write_step(REG_EDGE_BASE_LO, stray_edge_base[31:0]));
    steps.push_back(write_step(REG_EDGE_BASE_HI, {24'h0, stray_edge_base[39:32]}));
    steps.push_back(write_step(REG_PROP_BASE_LO, stray_prop_base[31:0]));
    steps.push_back(write_step(REG_PROP_BASE_HI, {24'h0, stray_prop_base[39:32]}));
    foreach (register_image[address]) steps.push_back(read_step(address));
    u_ahb.run_steps(steps);
    wait_config();
    for (int f = 0; f < 4; f++) push_spread_frontier(28 + f, working);
    wait_idle("config refused in the core");
    check_busy(0);

    // one set that clears ENABLE carries the new bases and attributes, and the core takes them; a set of
    // the current attributes goes ahead, so that the rest joins one set behind it
    steps = {};
    steps.push_back(write_step(REG_AXI_ATTR, 32'h0000_0025));
    steps.push_back(write_step(REG_CTRL, 32'h0));
    steps.push_back(write_step(REG_OFF_BASE_LO, moved_offset_base[31:0]));
    steps.push_back(write_step(REG_OFF_BASE_HI, {24'h0, moved_offset_base[39:32]}));
    steps.push_back(write_step(REG_EDGE_BASE_LO, moved_edge_base[31:0]));
    steps.push_back(write_step(REG_EDGE_BASE_HI, {24'h0, moved_edge_base[39:32]}));
    steps.push_back(write_step(REG_PROP_BASE_LO, moved_prop_base[31:0]));
    steps.push_back(write_step(REG_PROP_BASE_HI, {24'h0, moved_prop_base[39:32]}));
    steps.push_back(write_step(REG_AXI_ATTR, 32'h0000_0036));
    u_ahb.run_steps(steps);
    wait_config();
    memory.offset_base = moved_offset_base;
    memory.edge_base = moved_edge_base;
    memory.prop_base = moved_prop_base;
    for (int p = 0; p < 5; p++) begin
      memory_port[p].arcache = 4'h6;
      memory_port[p].arprot = 3'h3;
    end
    u_ahb.write(REG_CTRL, 32'h1);
    wait_config();
    for (int f = 0; f < 4; f++) push_spread_frontier(32 + f, working);
    wait_idle("config taken with ENABLE cleared");

    // bases and ENABLE in one set: the slices' cfg_ ports must be settled before the core is enabled
    u_ahb.write(REG_CTRL, 32'h0);
    wait_config();
    steps = {};
    steps.push_back(write_step(REG_OFF_BASE_LO, first_offset_base[31:0]));
    steps.push_back(write_step(REG_OFF_BASE_HI, {24'h0, first_offset_base[39:32]}));
    steps.push_back(write_step(REG_EDGE_BASE_LO, first_edge_base[31:0]));
    steps.push_back(write_step(REG_EDGE_BASE_HI, {24'h0, first_edge_base[39:32]}));
    steps.push_back(write_step(REG_PROP_BASE_LO, first_prop_base[31:0]));
    steps.push_back(write_step(REG_PROP_BASE_HI, {24'h0, first_prop_base[39:32]}));
    steps.push_back(write_step(REG_CTRL, 32'h1));
    u_ahb.run_steps(steps);
    wait_config();
    memory.offset_base = first_offset_base;
    memory.edge_base = first_edge_base;
    memory.prop_base = first_prop_base;
    for (int f = 0; f < 4; f++) push_spread_frontier(36 + f, working);
    wait_idle("config with ENABLE in one set");

    // AXI_ATTR switched with ENABLE cleared while reads are in flight
    attribute_switch(40);
    check_done_count();
  endtask

  // first AR and R cycles of each port after a core reset ends
  bit watch_first = 0;
  longint first_arvalid_cycle[5];
  bit first_arvalid_taken[5];
  longint first_rready_cycle[5];
  longint first_rvalid_cycle[5];
  bit first_rvalid_taken[5];

  always @(posedge clk) begin
    if (bench_ready && watch_first && rst_n) begin
      for (int p = 0; p < 5; p++) begin
        bit arvalid;
        bit arready;
        bit rvalid;
        bit rready;
        arvalid = (p == 0) ? axi_off_arvalid : s_arvalid[p - 1];
        arready = (p == 0) ? axi_off_arready : s_arready[p - 1];
        rvalid = (p == 0) ? axi_off_rvalid : s_rvalid[p - 1];
        rready = (p == 0) ? axi_off_rready : s_rready[p - 1];
        if (first_arvalid_cycle[p] < 0 && arvalid) begin
          first_arvalid_cycle[p] = longint'(cycle);
          first_arvalid_taken[p] = arready;
        end
        if (first_rready_cycle[p] < 0 && rready) first_rready_cycle[p] = longint'(cycle);
        if (first_rvalid_cycle[p] < 0 && rvalid) begin
          first_rvalid_cycle[p] = longint'(cycle);
          first_rvalid_taken[p] = rready;
        end
      end
    end
  end

  // an access in the first cycle after each reset, with the core idle and mid-traffic
  task automatic test_first_cycle();
    bit [27:0] working[8][4];
    bit [31:0] vertices[$];
    ahb_step_t steps[$];
    int unsigned beats_before[4];
    int waited;
    bit all_sent;
    configure(4'h3, 3'h0);
    choose_working_set(working);
    for (int p = 0; p < 5; p++) begin
      memory_port[p].latency_min = 2;
      memory_port[p].latency_max = 6;
    end

    // core reset: a vertex, an AR handshake, an R beat and a credit cycle in the first cycle of each
    for (int round = 0; round < 2; round++) begin
      string state;
      state = (round == 0) ? "idle" : "mid-traffic";
      if (round == 1) begin
        longint unsigned pairs_before;
        pairs_before = pairs_delivered;
        for (int f = 0; f < 6; f++) push_spread_frontier(f, working);
        while (pairs_delivered < pairs_before + 500) @(posedge clk);
      end
      core_reset_begin();
      wait_cycles(6);
      fi_queue.delete();
      fi_presenting = 0;
      wait_cycles(14);
      for (int p = 0; p < 4; p++) begin
        array_port[p].first_active_credit = 1;
        array_port[p].first_active_credits = 0;
        array_port[p].withhold = 1;
        beats_before[p] = array_port[p].beats;
      end
      for (int p = 0; p < 5; p++) begin
        first_arvalid_cycle[p] = -1;
        first_rready_cycle[p] = -1;
        first_rvalid_cycle[p] = -1;
      end
      watch_first = 1;
      vertices = {};
      for (int i = 0; i < 8; i++) begin
        int vertex;
        align_edges(16, 0);
        vertex = add_graph_vertex(64);
        fill_spread(vertex, 64, 4, working);
        vertices.push_back(32'(vertex));
      end
      publish_graph();
      core_reset_end();
      push_frontier(40 + round, vertices);
      @(accept_event);
      if (fi_ready_first_cycle != cycle) fail($sformatf("first_cycle (%s): first vertex taken at cycle %0d, fi_ready first high at %0d", state, cycle, fi_ready_first_cycle));

      // one credit, given in the first cycle of out_sK_active, carries one beat from each slice
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        all_sent = 1;
        for (int p = 0; p < 4; p++) if (array_port[p].beats == beats_before[p]) all_sent = 0;
      end while (!all_sent && waited < 3000);
      for (int p = 0; p < 4; p++) begin
        if (array_port[p].first_active_credits != 1) fail($sformatf("first_cycle (%s): out_s%0d got %0d credits in its first active cycle", state, p, array_port[p].first_active_credits));
        if (array_port[p].beats == beats_before[p]) fail($sformatf("first_cycle (%s): out_s%0d sent no beat on the credit of its first active cycle", state, p));
        array_port[p].first_active_credit = 0;
        array_port[p].withhold = 0;
      end
      wait_idle($sformatf("first_cycle core reset %s", state));
      watch_first = 0;
      for (int p = 0; p < 5; p++) begin
        if (first_arvalid_cycle[p] < 0 || !first_arvalid_taken[p]) fail($sformatf("first_cycle (%s): port %0d first arvalid not met by arready", state, p));
        if (first_rvalid_cycle[p] < 0 || !first_rvalid_taken[p]) fail($sformatf("first_cycle (%s): port %0d first R beat not taken in its first cycle", state, p));
        $display("first_cycle (%s): port %0d first arvalid %0d cycles after release, rready high after %0d, first R beat after %0d",
                 state, p, first_arvalid_cycle[p] - longint'(release_cycle), first_rready_cycle[p] - longint'(release_cycle),
                 first_rvalid_cycle[p] - longint'(release_cycle));
      end
      check_done_count();
    end

    // AHB reset alone: transfers from the first hclk cycle with hresetn at 1, the core running on
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        longint unsigned pairs_before;
        pairs_before = pairs_delivered;
        for (int f = 0; f < 6; f++) push_spread_frontier(8 + f, working);
        while (pairs_delivered < pairs_before + 500) @(posedge clk);
      end
      u_ahb.write(REG_IRQ_ENABLE, 32'h1);
      @(posedge hclk);
      #0.4;
      hresetn = 1'b0;
      repeat (6) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      image_reset();
      steps = {};
      steps.push_back(write_step(REG_IRQ_ENABLE, 32'h1));
      steps.push_back(read_step(REG_IRQ_ENABLE));
      steps.push_back(read_step(REG_CTRL));
      steps.push_back(read_step(REG_AXI_ATTR));
      steps.push_back(read_step(REG_OFF_BASE_LO));
      steps.push_back(read_step(REG_ID));
      u_ahb.run_steps(steps, 1);
      wait_idle($sformatf("first_cycle AHB reset %s", (round == 0) ? "idle" : "mid-traffic"));
      configure(4'h3, 3'h0);
    end
    check_done_count();
  endtask

  // STATUS.BUSY over frontiers held open between their vertices
  function automatic real status_lag_ns();
    return (break_case == "status_lag") ? 0.0 : 8.0 * 2.5 + 7.0 * period_ns;
  endfunction

  function automatic int vertex_on_own_line(int degree);
    int vertex;
    align_vertex(16, 5);
    vertex = add_graph_vertex(degree);
    for (int e = 0; e < degree; e++) set_edge(vertex, e, random.next() & 32'h000f_ffff);
    return vertex;
  endfunction

  // recorded without stopping the run, so that the later steps still report
  task automatic expect_open(int tag, string when, bit [31:0] status);
    if (!status[0]) record_failure($sformatf("busy_open: STATUS.BUSY reads 0 %s, with tag %0d in flight", when, tag));
  endtask

  // reads STATUS every few hclk cycles for at least 100 ns and until CFG_PENDING reads 0
  task automatic poll_open(int tag, string when);
    bit [31:0] status;
    real start;
    int reads;
    start = $realtime;
    reads = 0;
    do begin
      repeat (4) @(posedge hclk);
      u_ahb.read(REG_STATUS, status);
      reads++;
      expect_open(tag, when, status);
    end while ($realtime - start < 100.0 || status[2]);
    $display("busy_open: tag %0d %s: %0d STATUS reads over %0.1f ns", tag, when, reads, $realtime - start);
  endtask

  task automatic busy_open_frontier(int tag, int first, int last, bit first_delivered);
    fi_item_t item;
    bit [31:0] status;
    bit error;
    real done_time;
    real read_start;

    // first vertex alone, then fi idle
    tag_busy[tag] = 1;
    item.vertex = 32'(first);
    item.tag = 6'(tag);
    item.last = 0;
    fi_queue.push_back(item);
    @(accept_event);
    $display("busy_open: tag %0d: first vertex %0d taken at cycle %0d", tag, first, cycle);
    if (first_delivered) begin
      while (model.pairs_missing(tag) != 0) @(posedge clk);
      $display("busy_open: tag %0d: every pair of vertex %0d delivered at cycle %0d", tag, first, cycle);
    end
    wait_cycles(600);
    u_ahb.read(REG_STATUS, status);
    expect_open(tag, "600 cycles after its first vertex", status);

    // ENABLE cleared and set again while the frontier is open
    u_ahb.write(REG_CTRL, 32'h0);
    poll_open(tag, "with ENABLE cleared");
    u_ahb.write(REG_CTRL, 32'h1);
    poll_open(tag, "with ENABLE set again");

    // last vertex, then BUSY at 0 within the status lag of the done transfer
    item.vertex = 32'(last);
    item.last = 1;
    fi_queue.push_back(item);
    wait_tag_free(tag);
    done_time = $realtime;
    do begin
      @(negedge hclk);
      read_start = $realtime;
      u_ahb.transfer(1'b0, REG_STATUS, 32'h0, 3'b010, 1'b1, status, error);
    end while (status[0] && read_start - done_time < status_lag_ns());
    if (status[0]) begin
      record_failure($sformatf("busy_open: STATUS.BUSY reads 1 in a read started %0.1f ns after the done transfer of tag %0d, beyond the status lag of %0.1f ns",
                               read_start - done_time, tag, status_lag_ns()));
    end else begin
      $display("busy_open: tag %0d: BUSY read 0 in a read started %0.1f ns after the done transfer", tag, read_start - done_time);
    end
  endtask

  // a STATUS read whose address phase starts at least the status lag after the last done transfer
  task automatic read_status_settled(output bit [31:0] status);
    bit error;
    real settled;
    settled = last_done_time + status_lag_ns();
    if ($realtime < settled) #(settled - $realtime);
    @(negedge hclk);
    u_ahb.transfer(1'b0, REG_STATUS, 32'h0, 3'b010, 1'b1, status, error);
  endtask

  // every tag once, each frontier of two vertices of degree 0: the first alone opens the tag
  task automatic busy_every_tag(int first, int last);
    fi_item_t item;
    bit [31:0] status;
    real taken_time;
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag] = 1;
      item.vertex = 32'(first);
      item.tag = 6'(tag);
      item.last = 0;
      fi_queue.push_back(item);
      @(accept_event);
      taken_time = $realtime;
      #(status_lag_ns());
      @(negedge hclk);
      u_ahb.read(REG_STATUS, status);
      expect_open(tag, $sformatf("%0.1f ns after its first vertex", $realtime - taken_time), status);
      item.vertex = 32'(last);
      item.last = 1;
      fi_queue.push_back(item);
      wait_tag_free(tag);
      read_status_settled(status);
      if (status[0]) record_failure($sformatf("busy_open: STATUS.BUSY reads 1 after the done transfer of tag %0d, with no frontier in flight", tag));
    end
  endtask

  task automatic test_busy_open();
    int empty_first;
    int gather_last;
    int gather_first;
    int empty_last;
    configure(4'h3, 3'h0);
    irq_check = 1;
    for (int p = 0; p < 5; p++) begin
      memory_port[p].latency_min = 2;
      memory_port[p].latency_max = 6;
    end
    empty_first = vertex_on_own_line(0);
    gather_last = vertex_on_own_line(24);
    gather_first = vertex_on_own_line(40);
    empty_last = vertex_on_own_line(0);
    publish_graph();

    busy_open_frontier(21, empty_first, gather_last, 0);
    busy_open_frontier(22, gather_first, empty_last, 1);
    busy_every_tag(empty_first, empty_last);
    check_done_count();
  endtask

  function automatic void default_bases();
    memory.offset_base = 40'h1a_3c00_0f40;
    memory.edge_base = 40'h2b_5000_0a40;
    memory.prop_base = 40'h63_0000_0000;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "interleave": test_interleave();
      "drain_race": test_drain_race();
      "credit": test_credit();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "errors": test_errors();
      "corners": test_corners();
      "toggle": test_toggle();
      "ahb_pipeline": test_ahb_pipeline();
      "config_refused": test_config_refused();
      "first_cycle": test_first_cycle();
      "busy_open": test_busy_open();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests, as +test=toggle,ahb_pipeline, to stay within the sign-off command's
  // twelve runs. Each test after the first starts from both resets, with the bench's port settings,
  // bases and frontier state as at the start of a run. The graph keeps growing.
  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    ledger.clear();
    @(negedge hclk);
    hresetn = 1'b0;
    fi_queue.delete();
    fi_presenting = 0;
    fi_valid_percent = 100;
    fd_ready_percent = 100;
    fd_ready_toggle = 0;
    fd_hold = 0;
    irq_check = 0;
    irq_expected = 0;
    traffic_stop = 0;
    watch_first = 0;
    for (int p = 0; p < 5; p++) memory_port[p] = new();
    for (int p = 0; p < 4; p++) array_port[p] = new();
    default_bases();
    repeat (20) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    core_reset_end();
    repeat (4) @(posedge hclk);
    u_ahb.read_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
  endtask

  // run
  initial begin
    string tests[$];
    int from;
    setup();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed));
    default_bases();
    memory.property_salt = random.next();
    offset_queue = {32'h0};
    watchdog_cycles = 40000 * tests.size();
    if (test_name == "workload") watchdog_cycles = 30000;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (idle_cycles < 0) fail($sformatf("bench: +idle_cycles=%0d is negative", idle_cycles));
    if (test_name == "workload") watchdog_cycles += idle_cycles;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // both resets from the start, released one at a time
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    judge = 1'b1;
    repeat (4) @(posedge hclk);
    u_ahb.read_expect(REG_ID, ID_VALUE, 32'hffff_ffff);

    foreach (tests[i]) begin
      string reason;
      bit [31:0] status;
      if (i > 0) restart();
      run_test(tests[i]);
      wait_idle($sformatf("end of %s", tests[i]));
      if (model.flight_count() != 0) fail($sformatf("%s: %0d frontiers still expected at the end", tests[i], model.flight_count()));
      read_status_settled(status);
      if (status[0]) fail($sformatf("end of %s: STATUS.BUSY reads 1 with every frontier done", tests[i]));
      reason = ledger.check_complete();
      if (reason != "") fail($sformatf("end of %s: %s", tests[i], reason));
      for (int p = 0; p < 4; p++) begin
        if (array_port[p].empty_beats != 0) $display("note: %s: out_s%0d sent %0d beats with no pair", tests[i], p, array_port[p].empty_beats);
      end
    end
    run_ending = 1;
    repeat (2) @(negedge clk);
    $display("run %s: %0d vertices, %0d pairs, %0d cycles, pairs placed as %0d lanes per slice", test_name, vertices_accepted, pairs_delivered, cycle, model.lane_count());
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
