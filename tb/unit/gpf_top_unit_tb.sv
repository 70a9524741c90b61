`timescale 1ps / 1ps

module gpf_top_unit_tb;

  localparam int CLK_HALF = 455;
  localparam int HCLK_HALF = 1250;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam logic [39:0] OFF_BASE = 40'h12_0000_0000;
  localparam logic [39:0] EDGE_BASE = 40'h34_0000_0000;
  localparam logic [39:0] PROP_BASE = 40'h56_0000_0000;
  localparam logic [31:0] PROP_KEY = 32'ha5a55a5a;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_OFF_LO = 12'h010;
  localparam logic [11:0] REG_OFF_HI = 12'h014;
  localparam logic [11:0] REG_EDGE_LO = 12'h018;
  localparam logic [11:0] REG_EDGE_HI = 12'h01c;
  localparam logic [11:0] REG_PROP_LO = 12'h020;
  localparam logic [11:0] REG_PROP_HI = 12'h024;
  localparam logic [11:0] REG_ATTR = 12'h028;
  localparam logic [11:0] REG_ERR_INFO = 12'h030;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h034;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h038;
  localparam logic [11:0] REG_FRONTIERS = 12'h040;

  // special vertices
  localparam int REVERSED_VERTEX = 5000;
  localparam int OFF_ERROR_VERTEX = 6003;
  localparam int EDGE_ERROR_VERTEX = 7000;
  localparam int GRAPH_VERTICES = 2048;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [33:0]  scan_in = '0;
  logic [33:0]  scan_out;

  logic         fi_valid = 1'b0;
  logic         fi_ready;
  logic [31:0]  fi_vertex = '0;
  logic [5:0]   fi_tag = '0;
  logic         fi_last = 1'b0;
  logic         fd_valid;
  logic         fd_ready = 1'b0;
  logic [5:0]   fd_tag;
  logic         fd_error;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  // axi ports, index 0 is the offset port and 1 to 4 the slices
  logic         arvalid [5];
  logic         arready [5];
  logic [39:0]  araddr [5];
  logic [10:0]  arid [5];
  logic [7:0]   arlen [5];
  logic [2:0]   arsize [5];
  logic [1:0]   arburst [5];
  logic [3:0]   arcache [5];
  logic [2:0]   arprot [5];
  logic         rvalid [5];
  logic         rready [5];
  logic [511:0] rdata [5];
  logic [10:0]  rid [5];
  logic [1:0]   rresp [5];
  logic         rlast [5];
  logic [5:0]   off_arid;

  // output ports
  logic         out_valid [4];
  logic [511:0] out_data [4];
  logic [7:0]   out_mask [4];
  logic [47:0]  out_tag [4];
  logic         out_credit [4];
  logic         out_active [4];
  logic         out_ready [4];

  always #CLK_HALF clk = !clk;
  always #HCLK_HALF hclk = !hclk;

  gpf_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .fi_valid(fi_valid), .fi_ready(fi_ready), .fi_vertex(fi_vertex), .fi_tag(fi_tag), .fi_last(fi_last),
    .fd_valid(fd_valid), .fd_ready(fd_ready), .fd_tag(fd_tag), .fd_error(fd_error),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .ahb_irq(ahb_irq),
    .axi_off_arvalid(arvalid[0]), .axi_off_arready(arready[0]), .axi_off_araddr(araddr[0]),
    .axi_off_arid(off_arid), .axi_off_arlen(arlen[0]), .axi_off_arsize(arsize[0]),
    .axi_off_arburst(arburst[0]), .axi_off_arcache(arcache[0]), .axi_off_arprot(arprot[0]),
    .axi_off_rvalid(rvalid[0]), .axi_off_rready(rready[0]), .axi_off_rdata(rdata[0]),
    .axi_off_rid(rid[0][5:0]), .axi_off_rresp(rresp[0]), .axi_off_rlast(rlast[0]),
    .axi_s0_arvalid(arvalid[1]), .axi_s0_arready(arready[1]), .axi_s0_araddr(araddr[1]),
    .axi_s0_arid(arid[1]), .axi_s0_arlen(arlen[1]), .axi_s0_arsize(arsize[1]),
    .axi_s0_arburst(arburst[1]), .axi_s0_arcache(arcache[1]), .axi_s0_arprot(arprot[1]),
    .axi_s0_rvalid(rvalid[1]), .axi_s0_rready(rready[1]), .axi_s0_rdata(rdata[1]),
    .axi_s0_rid(rid[1]), .axi_s0_rresp(rresp[1]), .axi_s0_rlast(rlast[1]),
    .out_s0_valid(out_valid[0]), .out_s0_data(out_data[0]), .out_s0_mask(out_mask[0]),
    .out_s0_tag(out_tag[0]), .out_s0_credit(out_credit[0]), .out_s0_active(out_active[0]),
    .out_s0_ready(out_ready[0]),
    .axi_s1_arvalid(arvalid[2]), .axi_s1_arready(arready[2]), .axi_s1_araddr(araddr[2]),
    .axi_s1_arid(arid[2]), .axi_s1_arlen(arlen[2]), .axi_s1_arsize(arsize[2]),
    .axi_s1_arburst(arburst[2]), .axi_s1_arcache(arcache[2]), .axi_s1_arprot(arprot[2]),
    .axi_s1_rvalid(rvalid[2]), .axi_s1_rready(rready[2]), .axi_s1_rdata(rdata[2]),
    .axi_s1_rid(rid[2]), .axi_s1_rresp(rresp[2]), .axi_s1_rlast(rlast[2]),
    .out_s1_valid(out_valid[1]), .out_s1_data(out_data[1]), .out_s1_mask(out_mask[1]),
    .out_s1_tag(out_tag[1]), .out_s1_credit(out_credit[1]), .out_s1_active(out_active[1]),
    .out_s1_ready(out_ready[1]),
    .axi_s2_arvalid(arvalid[3]), .axi_s2_arready(arready[3]), .axi_s2_araddr(araddr[3]),
    .axi_s2_arid(arid[3]), .axi_s2_arlen(arlen[3]), .axi_s2_arsize(arsize[3]),
    .axi_s2_arburst(arburst[3]), .axi_s2_arcache(arcache[3]), .axi_s2_arprot(arprot[3]),
    .axi_s2_rvalid(rvalid[3]), .axi_s2_rready(rready[3]), .axi_s2_rdata(rdata[3]),
    .axi_s2_rid(rid[3]), .axi_s2_rresp(rresp[3]), .axi_s2_rlast(rlast[3]),
    .out_s2_valid(out_valid[2]), .out_s2_data(out_data[2]), .out_s2_mask(out_mask[2]),
    .out_s2_tag(out_tag[2]), .out_s2_credit(out_credit[2]), .out_s2_active(out_active[2]),
    .out_s2_ready(out_ready[2]),
    .axi_s3_arvalid(arvalid[4]), .axi_s3_arready(arready[4]), .axi_s3_araddr(araddr[4]),
    .axi_s3_arid(arid[4]), .axi_s3_arlen(arlen[4]), .axi_s3_arsize(arsize[4]),
    .axi_s3_arburst(arburst[4]), .axi_s3_arcache(arcache[4]), .axi_s3_arprot(arprot[4]),
    .axi_s3_rvalid(rvalid[4]), .axi_s3_rready(rready[4]), .axi_s3_rdata(rdata[4]),
    .axi_s3_rid(rid[4]), .axi_s3_rresp(rresp[4]), .axi_s3_rlast(rlast[4]),
    .out_s3_valid(out_valid[3]), .out_s3_data(out_data[3]), .out_s3_mask(out_mask[3]),
    .out_s3_tag(out_tag[3]), .out_s3_credit(out_credit[3]), .out_s3_active(out_active[3]),
    .out_s3_ready(out_ready[3])
  );

  assign arid[0] = {5'd0, off_arid};

  // bench state
  int          errors = 0;
  int          cycle = 0;
  int          checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // graph memory
  int unsigned offset_word [int unsigned];
  int unsigned edge_word [int unsigned];
  bit          offset_line_error [longint unsigned];
  bit          edge_line_error [longint unsigned];

  function automatic logic [31:0] word_at(input longint unsigned address);
    longint unsigned index;
    if (address >= longint'(PROP_BASE)) begin
      index = (address - longint'(PROP_BASE)) / 4;
      return 32'(index) ^ PROP_KEY;
    end else if (address >= longint'(EDGE_BASE)) begin
      index = (address - longint'(EDGE_BASE)) / 4;
      if (edge_word.exists(int'(index))) begin
        return edge_word[int'(index)];
      end
      return 32'(index * 2654435761) & 32'h000f_ffff;
    end else begin
      index = (address - longint'(OFF_BASE)) / 4;
      if (offset_word.exists(int'(index))) begin
        return offset_word[int'(index)];
      end
      return 32'hdead_0000;
    end
  endfunction

  function automatic logic [511:0] line_at(input longint unsigned address);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = word_at(address + longint'(4 * word));
    end
    return line;
  endfunction

  function automatic bit line_has_error(input longint unsigned address);
    if (address >= longint'(EDGE_BASE) && address < longint'(PROP_BASE)) begin
      return edge_line_error.exists(address);
    end
    if (address < longint'(EDGE_BASE)) begin
      return offset_line_error.exists(address);
    end
    return 1'b0;
  endfunction

  function automatic int unsigned neighbor_of(input int unsigned edge_index);
    return word_at(longint'(EDGE_BASE) + 4 * longint'(edge_index));
  endfunction

  // axi memory model, 40 to 100 cycles
  // one list for all ports; arrays of queues are avoided for the simulator's sake
  int              pending_port [$];
  longint unsigned pending_address [$];
  int              pending_id [$];
  int              pending_beats [$];
  int              pending_due [$];
  bit              burst_active [5];
  longint unsigned burst_address [5];
  int              burst_id [5];
  int              burst_beats [5];
  int              burst_beat [5];
  int          ar_ready_percent = 100;
  int          latency_min = 40;
  int          latency_max = 100;
  int          last_off_beat_cycle = -1;
  int          first_edge_ar_cycle = -1;
  bit          memory_in_reset = 1'b1;

  initial begin
    for (int port = 0; port < 5; port++) begin
      arready[port] = 1'b0;
      rvalid[port] = 1'b0;
      rdata[port] = '0;
      rid[port] = '0;
      rresp[port] = '0;
      rlast[port] = 1'b0;
      burst_active[port] = 1'b0;
    end
  end

  // bench drives and samples on the falling edge, so the dut sees stable inputs
  always @(negedge clk) begin
    cycle++;
    for (int port = 0; port < 5; port++) begin
      if (memory_in_reset) begin
        for (int entry = pending_port.size() - 1; entry >= 0; entry--) begin
          if (pending_port[entry] == port) begin
            pending_port.delete(entry);
            pending_address.delete(entry);
            pending_id.delete(entry);
            pending_beats.delete(entry);
            pending_due.delete(entry);
          end
        end
        burst_active[port] = 1'b0;
        arready[port] = 1'b0;
        rvalid[port] = 1'b0;
        rlast[port] = 1'b0;
      end else begin
        // address handshake at the coming edge
        arready[port] = ($urandom % 100) < ar_ready_percent;
        if (arvalid[port] && port > 0 && first_edge_ar_cycle < 0) begin
          first_edge_ar_cycle = cycle;
        end
        if (arvalid[port] && arready[port]) begin
          pending_port.push_back(port);
          pending_address.push_back(longint'(araddr[port]));
          pending_id.push_back(int'(arid[port]));
          pending_beats.push_back(int'(arlen[port]) + 1);
          pending_due.push_back(cycle + latency_min + int'($urandom % (latency_max - latency_min + 1)));
          expect_true(arsize[port] == 3'b110 && arburst[port] == 2'b01, "axi size or burst attribute");
          expect_true(araddr[port][5:0] == 6'd0, "axi address not line aligned");
          expect_true((araddr[port][11:6] + 6'(arlen[port])) >= araddr[port][11:6], "axi burst crosses 4 KB");
          expect_true(arcache[port] == 4'h3 && arprot[port] == 3'h2, "axi cache or prot attribute");
        end
        // start the oldest due burst whose id has no older request
        if (!burst_active[port]) begin
          for (int entry = 0; entry < pending_port.size(); entry++) begin
            bit older_same_id;
            older_same_id = 1'b0;
            for (int older = 0; older < entry; older++) begin
              if (pending_port[older] == port && pending_id[older] == pending_id[entry]) begin
                older_same_id = 1'b1;
              end
            end
            if (pending_port[entry] == port && !older_same_id && pending_due[entry] <= cycle) begin
              burst_address[port] = pending_address[entry];
              burst_id[port] = pending_id[entry];
              burst_beats[port] = pending_beats[entry];
              pending_port.delete(entry);
              pending_address.delete(entry);
              pending_id.delete(entry);
              pending_beats.delete(entry);
              pending_due.delete(entry);
              burst_active[port] = 1'b1;
              burst_beat[port] = 0;
              break;
            end
          end
        end
        // data handshake at the coming edge
        if (burst_active[port]) begin
          longint unsigned beat_address;
          beat_address = burst_address[port] + 64 * longint'(burst_beat[port]);
          rvalid[port] = 1'b1;
          rdata[port] = line_at(beat_address);
          rid[port] = 11'(burst_id[port]);
          rresp[port] = line_has_error(beat_address) ? 2'b10 : 2'b00;
          rlast[port] = burst_beat[port] == burst_beats[port] - 1;
          if (rready[port]) begin
            if (port == 0) begin
              last_off_beat_cycle = cycle;
            end
            burst_beat[port]++;
            if (burst_beat[port] == burst_beats[port]) begin
              burst_active[port] = 1'b0;
            end
          end
        end else begin
          rvalid[port] = 1'b0;
          rlast[port] = 1'b0;
        end
      end
    end
  end

  // frontier bookkeeping
  typedef struct {
    int unsigned vertex;
    int          tag;
    bit          last;
  } vertex_t;

  typedef struct {
    int tag;
    int unsigned begin_edge;
    int count;
  } chunk_t;

  vertex_t     fi_queue [$];
  chunk_t      chunk_queue [$];
  bit          tag_busy [64];
  bit          tag_last_sent [64];
  bit          tag_expect_error [64];
  longint      tag_expect_pairs [64];
  longint      tag_expect_sum [64];
  longint      tag_pairs [64];
  longint      tag_sum [64];
  int          frontiers_completed = 0;
  int          frontiers_since_reset = 0;
  int          fd_ready_percent = 70;
  bit          source_in_reset = 1'b1;
  bit          fi_first_after_reset = 1'b0;
  int          fi_first_after_reset_tag = -1;

  function automatic bit offset_error_of(input int unsigned vertex);
    longint unsigned line_a;
    line_a = longint'(OFF_BASE) + 64 * longint'(vertex >> 4);
    if (offset_line_error.exists(line_a)) begin
      return 1'b1;
    end
    if (vertex % 16 == 15 && offset_line_error.exists(line_a + 64)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // expected result of an accepted vertex
  task automatic account_vertex(input vertex_t accepted);
    int unsigned low;
    int unsigned high;
    int unsigned position;
    int tag;
    tag = accepted.tag;
    expect_true(!tag_last_sent[tag], $sformatf("vertex sent on tag %0d after its last", tag));
    tag_busy[tag] = 1'b1;
    if (accepted.last) begin
      tag_last_sent[tag] = 1'b1;
    end
    if (offset_error_of(accepted.vertex)) begin
      tag_expect_error[tag] = 1'b1;
      return;
    end
    low = word_at(longint'(OFF_BASE) + 4 * longint'(accepted.vertex));
    high = word_at(longint'(OFF_BASE) + 4 * longint'(accepted.vertex) + 4);
    if (high < low) begin
      tag_expect_error[tag] = 1'b1;
      return;
    end
    for (int unsigned edge_index = low; edge_index < high; edge_index++) begin
      if (edge_line_error.exists(longint'(EDGE_BASE) + 64 * longint'(edge_index >> 4))) begin
        tag_expect_error[tag] = 1'b1;
      end else begin
        tag_expect_pairs[tag]++;
        tag_expect_sum[tag] += longint'(neighbor_of(edge_index)) + 1;
      end
    end
    // chunks: the first one ends on a line boundary, at most 256 edges each
    position = low;
    while (position < high) begin
      chunk_t chunk;
      int unsigned limit;
      limit = (position & ~32'd15) + 256;
      chunk.tag = tag;
      chunk.begin_edge = position;
      chunk.count = int'(((high < limit) ? high : limit) - position);
      chunk_queue.push_back(chunk);
      position = position + int'(chunk.count);
    end
  endtask

  // frontier source; a vertex seen with fi_ready here is taken at the next rising edge
  bit fi_taken = 1'b0;

  always @(negedge clk) begin
    if (source_in_reset) begin
      fi_valid = 1'b0;
      fi_taken = 1'b0;
    end else begin
      if (fi_taken) begin
        void'(fi_queue.pop_front());
        fi_valid = 1'b0;
      end
      if (!fi_valid && fi_queue.size() > 0 && ($urandom % 100) < 80) begin
        fi_valid = 1'b1;
        fi_vertex = fi_queue[0].vertex;
        fi_tag = 6'(fi_queue[0].tag);
        fi_last = fi_queue[0].last;
      end
      fi_taken = fi_valid && fi_ready;
      if (fi_taken) begin
        account_vertex(fi_queue[0]);
        if (fi_first_after_reset) begin
          fi_first_after_reset = 1'b0;
          fi_first_after_reset_tag = fi_queue[0].tag;
        end
      end
    end
  end

  // frontier done and output beats
  int credit_given [4];
  int credit_delay [4][$];
  int array_ready_countdown [4];
  int beats_received = 0;
  bit array_in_reset = 1'b1;

  always @(negedge clk) begin
    fd_ready = ($urandom % 100) < fd_ready_percent;
    if (fd_valid && fd_ready) begin
      int tag;
      tag = int'(fd_tag);
      expect_true(tag_busy[tag] && tag_last_sent[tag], $sformatf("fd for tag %0d that is not complete", tag));
      expect_true(tag_pairs[tag] == tag_expect_pairs[tag],
                  $sformatf("tag %0d delivered %0d pairs, expected %0d", tag, tag_pairs[tag], tag_expect_pairs[tag]));
      expect_true(tag_sum[tag] == tag_expect_sum[tag], $sformatf("tag %0d neighbor checksum", tag));
      expect_true(fd_error == tag_expect_error[tag],
                  $sformatf("tag %0d fd_error %0d, expected %0d", tag, fd_error, tag_expect_error[tag]));
      tag_busy[tag] = 1'b0;
      tag_last_sent[tag] = 1'b0;
      tag_expect_error[tag] = 1'b0;
      tag_expect_pairs[tag] = 0;
      tag_expect_sum[tag] = 0;
      tag_pairs[tag] = 0;
      tag_sum[tag] = 0;
      frontiers_completed++;
      frontiers_since_reset++;
    end

    for (int slice = 0; slice < 4; slice++) begin
      out_credit[slice] = 1'b0;
      if (array_in_reset) begin
        out_ready[slice] = 1'b0;
        credit_given[slice] = 0;
        credit_delay[slice].delete();
        array_ready_countdown[slice] = 6;
      end else begin
        if (out_valid[slice]) begin
          beats_received++;
          expect_true(credit_given[slice] > 0, $sformatf("slice %0d sent a beat without credit", slice));
          credit_given[slice]--;
          credit_delay[slice].push_back(cycle + 1 + int'($urandom % 6));
          for (int pair = 0; pair < 8; pair++) begin
            if (out_mask[slice][pair]) begin
              int tag;
              logic [31:0] neighbor;
              logic [31:0] prop_value;
              tag = int'(out_tag[slice][6*pair +: 6]);
              neighbor = out_data[slice][64*pair +: 32];
              prop_value = out_data[slice][64*pair + 32 +: 32];
              expect_true(prop_value == (neighbor ^ PROP_KEY), "pair property does not match its neighbor");
              expect_true(tag_busy[tag], $sformatf("pair for idle tag %0d", tag));
              tag_pairs[tag]++;
              tag_sum[tag] += longint'(neighbor) + 1;
            end
          end
        end
        if (array_ready_countdown[slice] > 0) begin
          array_ready_countdown[slice]--;
          if (array_ready_countdown[slice] == 0) begin
            out_ready[slice] = 1'b1;
            for (int place = 0; place < 8; place++) begin
              credit_delay[slice].push_back(cycle + 2 + place);
            end
          end
        end else if (out_active[slice] && credit_delay[slice].size() > 0 && credit_delay[slice][0] <= cycle) begin
          void'(credit_delay[slice].pop_front());
          out_credit[slice] = 1'b1;
          credit_given[slice]++;
        end
      end
    end
  end

  // chunk commands at the slice ports, and command credit at the distributor
  int credit_model [4];
  int credit_model_previous [4];
  bit credit_pulse_previous [4];
  bit credit_pulse_older [4];
  int commands_outstanding [4];
  int chunks_seen = 0;

  always @(negedge clk) begin
    if (dut.core_rst_n == 1'b0) begin
      for (int slice = 0; slice < 4; slice++) begin
        credit_model[slice] = 4;
        credit_model_previous[slice] = 4;
        credit_pulse_previous[slice] = 1'b0;
        credit_pulse_older[slice] = 1'b0;
        commands_outstanding[slice] = 0;
      end
    end else begin
      int best;
      best = 0;
      for (int slice = 0; slice < 4; slice++) begin
        if (credit_model_previous[slice] > best) begin
          best = credit_model_previous[slice];
        end
      end
      if (dut.u_distributor.cmd_valid) begin
        int chosen;
        chosen = int'(dut.u_distributor.cmd_slice);
        expect_true(credit_model_previous[chosen] > 0, "command sent to a slice without credit");
        expect_true(credit_model_previous[chosen] == best, "command not sent to the slice with most credit");
      end
      for (int slice = 0; slice < 4; slice++) begin
        credit_model[slice] = credit_model_previous[slice]
                              - ((dut.u_distributor.cmd_valid && int'(dut.u_distributor.cmd_slice) == slice) ? 1 : 0)
                              + (credit_pulse_older[slice] ? 1 : 0);
        credit_pulse_older[slice] = credit_pulse_previous[slice];
        credit_pulse_previous[slice] = dut.slice_cmd_credit[slice];
        credit_model_previous[slice] = credit_model[slice];
        if (dut.transport_valid[slice]) begin
          commands_outstanding[slice]++;
        end
        if (dut.slice_cmd_credit[slice]) begin
          commands_outstanding[slice]--;
        end
        expect_true(commands_outstanding[slice] <= 4 && commands_outstanding[slice] >= 0,
                    $sformatf("slice %0d command queue over its credit", slice));
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (dut.transport_valid[slice]) begin
          chunk_t expected;
          int tag;
          int unsigned begin_edge;
          int count;
          tag = int'(dut.transport_tag[slice]);
          begin_edge = dut.transport_begin[slice];
          count = int'(dut.transport_count[slice]);
          chunks_seen++;
          expect_true(count >= 1 && count <= 256, $sformatf("chunk count %0d out of range", count));
          if (chunk_queue.size() == 0) begin
            fail($sformatf("unexpected chunk tag %0d begin %0d count %0d", tag, begin_edge, count));
          end else begin
            expected = chunk_queue.pop_front();
            expect_true(expected.tag == tag && expected.begin_edge == begin_edge && expected.count == count,
                        $sformatf("chunk tag %0d begin %0d count %0d, expected tag %0d begin %0d count %0d",
                                  tag, begin_edge, count, expected.tag, expected.begin_edge, expected.count));
          end
        end
      end
    end
  end

  // port closing around a core reset
  int port_close_cycle = -1;
  int logic_reset_cycle = -1;
  int logic_release_cycle = -1;
  int port_open_cycle = -1;
  bit previous_port_open = 1'b0;
  bit previous_core_rst_n = 1'b0;

  always @(negedge clk) begin
    bit closed_ports;
    closed_ports = !fi_ready && !fd_valid;
    for (int slice = 0; slice < 4; slice++) begin
      closed_ports = closed_ports && !out_valid[slice] && !out_active[slice];
    end
    if (!rst_n || dut.axi_open != 5'h1f) begin
      for (int port = 0; port < 5; port++) begin
        expect_true(!arvalid[port] && !rready[port], "axi handshake open during core reset");
      end
    end
    if (!dut.core_rst_n || dut.slice_rst_n != 4'hf) begin
      expect_true(closed_ports, "port open while the logic behind it is in reset");
    end
    if (previous_port_open && !dut.port_open) begin
      port_close_cycle = cycle;
    end
    if (previous_core_rst_n && !dut.core_rst_n) begin
      logic_reset_cycle = cycle;
      expect_true(port_close_cycle >= 0 && logic_reset_cycle - port_close_cycle >= 2,
                  "ports closed less than two cycles before the logic reset");
    end
    if (!previous_core_rst_n && dut.core_rst_n) begin
      logic_release_cycle = cycle;
    end
    if (!previous_port_open && dut.port_open) begin
      port_open_cycle = cycle;
      expect_true(logic_release_cycle >= 0 && port_open_cycle > logic_release_cycle,
                  "ports opened before the logic left reset");
    end
    previous_port_open = dut.port_open;
    previous_core_rst_n = dut.core_rst_n;
  end

  // the slices' configuration ports hold while the intake sees the core enabled
  logic [86:0] slice_config [4];
  logic [86:0] slice_config_previous [4];
  bit          config_enable_previous = 1'b0;

  always @(negedge clk) begin
    slice_config[0] = {dut.u_slice0.cfg_edge_base, dut.u_slice0.cfg_prop_base, dut.u_slice0.cfg_arcache, dut.u_slice0.cfg_arprot};
    slice_config[1] = {dut.u_slice1.cfg_edge_base, dut.u_slice1.cfg_prop_base, dut.u_slice1.cfg_arcache, dut.u_slice1.cfg_arprot};
    slice_config[2] = {dut.u_slice2.cfg_edge_base, dut.u_slice2.cfg_prop_base, dut.u_slice2.cfg_arcache, dut.u_slice2.cfg_arprot};
    slice_config[3] = {dut.u_slice3.cfg_edge_base, dut.u_slice3.cfg_prop_base, dut.u_slice3.cfg_arcache, dut.u_slice3.cfg_arprot};
    for (int slice = 0; slice < 4; slice++) begin
      if (dut.config_enable && config_enable_previous) begin
        expect_true(slice_config[slice] == slice_config_previous[slice],
                    $sformatf("slice %0d configuration changed while the core was enabled", slice));
      end
      if (dut.config_enable) begin
        expect_true(slice_config[slice] == {dut.cfg_edge_base, 6'd0, dut.cfg_prop_base, 6'd0, dut.cfg_arcache, dut.cfg_arprot},
                    $sformatf("slice %0d configuration differs from the core's while enabled", slice));
      end
      slice_config_previous[slice] = slice_config[slice];
    end
    config_enable_previous = dut.config_enable;
  end

  // the configuration request and data must hold through a fabric reset until acknowledged
  logic         held_request;
  logic [109:0] held_data;
  bit           held_valid = 1'b0;

  always @(negedge hclk) begin
    if (!dut.hrst_n && held_valid && held_request != dut.u_regs.cross_ack_sync) begin
      expect_true(dut.u_regs.cross_request == held_request && dut.u_regs.cross_data == held_data,
                  "configuration request or data changed during the fabric reset");
    end
    held_request = dut.u_regs.cross_request;
    held_data = dut.u_regs.cross_data;
    held_valid = 1'b1;
  end

  // ahb master, driven on the falling edge of hclk
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output bit error, output int wait_cycles);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    error = 1'b0;
    wait_cycles = 0;
    while (!ahb_hreadyout) begin
      error = error | ahb_hresp;
      wait_cycles++;
      @(negedge hclk);
    end
    error = error | ahb_hresp;
    read_data = ahb_hrdata;
  endtask

  // a write whose data phase overlaps the address phase of a read, as a pipelined master issues them
  task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                input logic [11:0] read_address, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = write_address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    expect_true(ahb_hreadyout && !ahb_hresp, "pipelined write not OKAY");
    ahb_haddr = read_address;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    @(negedge hclk);
    expect_true(ahb_hreadyout && !ahb_hresp, "pipelined read not OKAY");
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    bit error;
    int wait_cycles;
    ahb_access(1'b1, address, 3'b010, data, unused_data, error, wait_cycles);
    expect_true(!error && wait_cycles == 0, $sformatf("ahb write to %03h not OKAY with zero wait", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int wait_cycles;
    ahb_access(1'b0, address, 3'b010, 32'd0, data, error, wait_cycles);
    expect_true(!error && wait_cycles == 0, $sformatf("ahb read of %03h not OKAY with zero wait", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    expect_true(data == value, $sformatf("%s: read %08h, expected %08h", what, data, value));
  endtask

  task automatic wait_config_done();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ahb_read(REG_STATUS, status);
      tries++;
    end while (status[2] && tries < 200);
    expect_true(!status[2], "CFG_PENDING stuck");
  endtask

  task automatic program_config();
    ahb_write(REG_CTRL, 32'd0);
    ahb_write(REG_OFF_LO, OFF_BASE[31:0]);
    ahb_write(REG_OFF_HI, {24'd0, OFF_BASE[39:32]});
    ahb_write(REG_EDGE_LO, EDGE_BASE[31:0]);
    ahb_write(REG_EDGE_HI, {24'd0, EDGE_BASE[39:32]});
    ahb_write(REG_PROP_LO, PROP_BASE[31:0]);
    ahb_write(REG_PROP_HI, {24'd0, PROP_BASE[39:32]});
    ahb_write(REG_ATTR, 32'h23);
    ahb_write(REG_IRQ_ENABLE, 32'd1);
    ahb_write(REG_CTRL, 32'd1);
    wait_config_done();
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited;
    bit busy;
    waited = 0;
    do begin
      wait_clk(1);
      waited++;
      busy = fi_queue.size() != 0 || fi_valid;
      for (int tag = 0; tag < 64; tag++) begin
        busy = busy || tag_busy[tag];
      end
    end while (busy && waited < limit);
    expect_true(!busy, $sformatf("%s: frontiers did not complete", what));
    $display("phase done at cycle %0d: %s", cycle, what);
    if (busy) begin
      for (int tag = 0; tag < 64; tag++) begin
        if (tag_busy[tag]) begin
          $display("  tag %0d last_sent %0d pairs %0d of %0d, tracker live %0d last %0d counts %h", tag,
                   tag_last_sent[tag], tag_pairs[tag], tag_expect_pairs[tag], dut.u_completion.live[tag],
                   dut.u_completion.last_flag[tag], dut.u_completion.u_sram_counts.u_macro.mem[tag]);
        end
      end
      $display("  fi queue %0d, distributor pending %h", fi_queue.size(), dut.u_distributor.pending);
    end
    expect_true(chunk_queue.size() == 0, $sformatf("%s: %0d chunks never issued", what, chunk_queue.size()));
  endtask

  // graph: consecutive vertices with mixed degrees
  task automatic build_graph();
    int unsigned position;
    position = 3;
    for (int vertex = 0; vertex <= GRAPH_VERTICES; vertex++) begin
      int unsigned degree;
      int pick;
      offset_word[vertex] = position;
      pick = int'($urandom % 100);
      if (pick < 10) begin
        degree = 0;
      end else if (pick < 60) begin
        degree = 1 + $urandom % 20;
      end else if (pick < 90) begin
        degree = 20 + $urandom % 300;
      end else begin
        degree = 260 + $urandom % 500;
      end
      position = position + degree;
    end
    // reversed offsets
    offset_word[REVERSED_VERTEX] = 800;
    offset_word[REVERSED_VERTEX + 1] = 700;
    // offset line with an error
    offset_word[OFF_ERROR_VERTEX] = 100;
    offset_word[OFF_ERROR_VERTEX + 1] = 130;
    offset_line_error[longint'(OFF_BASE) + 64 * longint'(OFF_ERROR_VERTEX >> 4)] = 1'b1;
    // edge line with an error
    offset_word[EDGE_ERROR_VERTEX] = 32'h0100_0005;
    offset_word[EDGE_ERROR_VERTEX + 1] = 32'h0100_0005 + 60;
    edge_line_error[longint'(EDGE_BASE) + 64 * longint'((32'h0100_0005 + 32'd20) >> 4)] = 1'b1;
  endtask

  task automatic send_vertex(input int unsigned vertex, input int tag, input bit last);
    vertex_t entry;
    entry.vertex = vertex;
    entry.tag = tag;
    entry.last = last;
    fi_queue.push_back(entry);
  endtask

  // frontiers on the given tags, their vertices interleaved at random
  task automatic send_frontiers(input int first_tag, input int tag_count, input int vertices_each,
                                input int unsigned vertex_low, input int unsigned vertex_span);
    int remaining [64];
    int active;
    for (int tag = first_tag; tag < first_tag + tag_count; tag++) begin
      remaining[tag] = vertices_each;
    end
    active = tag_count;
    while (active > 0) begin
      int tag;
      tag = first_tag + int'($urandom % tag_count);
      if (remaining[tag] > 0) begin
        int unsigned vertex;
        if (($urandom % 4) == 0) begin
          vertex = vertex_low + $urandom % vertex_span;
        end else begin
          vertex = vertex_low + ((cycle + 7 * tag) % vertex_span);
        end
        remaining[tag]--;
        send_vertex(vertex, tag, remaining[tag] == 0);
        if (remaining[tag] == 0) begin
          active--;
        end
      end
    end
  endtask

  int latency_worst = 0;

  task automatic measure_latency(input int unsigned vertex);
    int latency;
    first_edge_ar_cycle = -1;
    send_vertex(vertex, 9, 1'b1);
    wait_idle(3000, "latency vertex");
    expect_true(first_edge_ar_cycle > 0 && last_off_beat_cycle > 0, "latency vertex issued no edge read");
    latency = first_edge_ar_cycle - last_off_beat_cycle;
    $display("latency vertex %0d: offset beat cycle %0d, edge request cycle %0d, %0d cycles",
             vertex, last_off_beat_cycle, first_edge_ar_cycle, latency);
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    #100;
    rst_n = 1'b0;
    wait_clk(1);
    memory_in_reset = 1'b1;
    source_in_reset = 1'b1;
    array_in_reset = 1'b1;
    wait_clk(cycles);
    #100;
    rst_n = 1'b1;
    memory_in_reset = 1'b0;
    wait_clk(4);
    array_in_reset = 1'b0;
  endtask

  // watchdog
  always @(negedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      $display("BENCH FAIL (%0d errors, %0d checks)", errors, checks);
      $finish;
    end
  end

  initial begin
    logic [31:0] data;
    bit error;
    int wait_cycles;

    build_graph();
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_last_sent[tag] = 1'b0;
      tag_expect_error[tag] = 1'b0;
      tag_expect_pairs[tag] = 0;
      tag_expect_sum[tag] = 0;
      tag_pairs[tag] = 0;
      tag_sum[tag] = 0;
    end

    // both resets
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(20);
    hresetn = 1'b1;
    rst_n = 1'b1;
    memory_in_reset = 1'b0;
    wait_clk(6);
    array_in_reset = 1'b0;
    source_in_reset = 1'b0;
    wait_clk(10);

    // registers
    ahb_expect(REG_ID, 32'h47504601, "ID");
    ahb_expect(REG_ATTR, 32'h3, "AXI_ATTR reset value");
    ahb_expect(REG_CTRL, 32'h0, "CTRL reset value");
    ahb_access(1'b0, REG_ID, 3'b001, 32'd0, data, error, wait_cycles);
    expect_true(error && wait_cycles == 1, "halfword read must give a two-cycle ERROR");
    ahb_access(1'b1, REG_CTRL, 3'b000, 32'd1, data, error, wait_cycles);
    expect_true(error && wait_cycles == 1, "byte write must give a two-cycle ERROR");
    ahb_expect(REG_CTRL, 32'h0, "CTRL after a refused byte write");
    program_config();
    ahb_expect(REG_OFF_LO, OFF_BASE[31:0], "OFF_BASE_LO");
    ahb_expect(REG_EDGE_HI, {24'd0, EDGE_BASE[39:32]}, "EDGE_BASE_HI");
    ahb_write_read(REG_IRQ_ENABLE, 32'd0, REG_IRQ_ENABLE, data);
    expect_true(data == 32'd0, "read right after a write must see the written value");
    ahb_write_read(REG_IRQ_ENABLE, 32'd1, REG_IRQ_ENABLE, data);
    expect_true(data == 32'd1, "read right after a write must see the written value");
    ahb_write_read(REG_CTRL, 32'd1, REG_STATUS, data);
    expect_true(data[2], "CFG_PENDING must show right after a configuration write");
    wait_config_done();
    ahb_write(REG_PROP_LO, 32'hffff_ffc0);
    ahb_expect(REG_PROP_LO, PROP_BASE[31:0], "PROP_BASE_LO write ignored while enabled");
    expect_true(dut.cfg_off_base == OFF_BASE[39:6] && dut.cfg_edge_base == EDGE_BASE[39:6]
                && dut.cfg_prop_base == PROP_BASE[39:6] && dut.cfg_enable, "core configuration after programming");

    // offset to edge latency, uncontended
    measure_latency(33);
    measure_latency(95);
    measure_latency(1023);
    measure_latency(1200);
    $display("FIGURE offset_to_edge_cycles %0d", latency_worst);
    expect_true(latency_worst <= 9, "offset to edge latency above 9 cycles");

    // degree 0, v mod 16 = 15 and the 4 KB straddle, one frontier each
    for (int unsigned vertex = 0; vertex < 64; vertex++) begin
      if (offset_word[vertex] == offset_word[vertex + 1]) begin
        send_vertex(vertex, 10, 1'b0);
      end
    end
    send_vertex(15, 10, 1'b0);
    send_vertex(16, 10, 1'b1);
    send_vertex(1023, 11, 1'b0);
    send_vertex(2047, 11, 1'b0);
    send_vertex(1024, 11, 1'b1);
    wait_idle(20000, "special vertices");

    // interleaved frontiers on many tags, with tag reuse
    ar_ready_percent = 70;
    for (int round = 0; round < 2; round++) begin
      send_frontiers(0, 12, 6, 0, GRAPH_VERTICES);
      send_frontiers(20, 4, 3, 100, 40);
      wait_idle(60000, $sformatf("interleaved frontiers round %0d", round));
    end
    wait_clk(30);
    ahb_expect(REG_FRONTIERS, 32'(frontiers_since_reset), "FRONTIERS_DONE");

    // offset error, reversed offsets and an edge line error
    ahb_expect(REG_ERR_INFO, 32'h0, "ERR_INFO before any error");
    send_vertex(OFF_ERROR_VERTEX, 33, 1'b1);
    wait_idle(5000, "offset error");
    wait_clk(20);
    ahb_expect(REG_ERR_INFO, 32'h8000_0000 | 32'd33, "ERR_INFO after an offset error");
    expect_true(ahb_irq, "ahb_irq after an error");
    send_vertex(REVERSED_VERTEX, 34, 1'b0);
    send_vertex(40, 34, 1'b1);
    wait_idle(5000, "reversed offsets");
    ahb_expect(REG_ERR_INFO, 32'h8000_0000 | 32'd33, "ERR_INFO keeps the first error");
    ahb_write(REG_IRQ_STATUS, 32'd1);
    ahb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after clear");
    wait_clk(40);
    ahb_expect(REG_ERR_INFO, 32'd0, "ERR_INFO after clear");
    expect_true(!ahb_irq, "ahb_irq after clear");
    send_vertex(EDGE_ERROR_VERTEX, 35, 1'b1);
    wait_idle(5000, "edge error");
    wait_clk(20);
    ahb_read(REG_ERR_INFO, data);
    expect_true(data[31] && data[5:0] == 6'd35 && data[10:8] >= 3'd1 && data[10:8] <= 3'd4,
                $sformatf("ERR_INFO after an edge error: %08h", data));
    ahb_write(REG_IRQ_STATUS, 32'd1);

    // fabric reset alone during a configuration write, with traffic running
    ar_ready_percent = 100;
    send_frontiers(0, 4, 6, 0, GRAPH_VERTICES);
    while (fi_queue.size() != 0) begin
      wait_clk(1);
    end
    wait_clk(20);
    ahb_write(REG_CTRL, 32'd0);
    // the write takes effect in the cycle after its data phase
    repeat (2) @(negedge hclk);
    expect_true(dut.u_regs.cross_request != dut.u_regs.cross_ack_sync, "CTRL write not handed to the crossing");
    hresetn = 1'b0;
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;

    // a write whose address phase is in the first hclk cycle with hresetn high
    ahb_hsel = 1'b1;
    ahb_haddr = REG_IRQ_ENABLE;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd1;
    expect_true(ahb_hreadyout && !ahb_hresp, "write in the first cycle after the fabric reset not OKAY");
    repeat (3) @(negedge hclk);
    ahb_expect(REG_IRQ_ENABLE, 32'd1, "IRQ_ENABLE written in the first cycle after the fabric reset");
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    wait_clk(40);
    expect_true(!dut.cfg_enable, "CTRL write before the fabric reset did not reach the core");
    expect_true(dut.cfg_off_base == OFF_BASE[39:6] && dut.cfg_prop_base == PROP_BASE[39:6],
                "core lost its bases on a fabric reset");
    ahb_expect(REG_CTRL, 32'd0, "CTRL after fabric reset");
    ahb_expect(REG_OFF_LO, 32'd0, "OFF_BASE_LO after fabric reset");
    ahb_expect(REG_ATTR, 32'd3, "AXI_ATTR after fabric reset");
    wait_idle(60000, "frontiers across the fabric reset");
    ahb_write(REG_CTRL, 32'd1);
    wait_config_done();
    expect_true(dut.cfg_enable && dut.cfg_off_base == OFF_BASE[39:6] && dut.cfg_arcache == 4'h3
                && dut.cfg_arprot == 3'h2, "core configuration after re-enabling");
    send_frontiers(0, 4, 4, 0, GRAPH_VERTICES);
    wait_idle(60000, "frontiers after the fabric reset");
    program_config();

    // core reset alone with traffic in flight; the first vertex after it waits at fi
    send_frontiers(0, 8, 6, 0, GRAPH_VERTICES);
    wait_clk(500);
    core_reset(20);
    fi_queue.delete();
    chunk_queue.delete();
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_last_sent[tag] = 1'b0;
      tag_expect_error[tag] = 1'b0;
      tag_expect_pairs[tag] = 0;
      tag_expect_sum[tag] = 0;
      tag_pairs[tag] = 0;
      tag_sum[tag] = 0;
    end
    frontiers_since_reset = 0;
    send_vertex(200, 40, 1'b1);
    fi_first_after_reset = 1'b1;
    @(negedge clk);
    fi_valid = 1'b1;
    fi_vertex = 200;
    fi_tag = 6'd40;
    fi_last = 1'b1;
    source_in_reset = 1'b0;
    wait_config_done();
    expect_true(dut.cfg_enable && dut.cfg_off_base == OFF_BASE[39:6] && dut.cfg_edge_base == EDGE_BASE[39:6]
                && dut.cfg_arprot == 3'h2, "configuration not resent after the core reset");
    wait_idle(20000, "first vertex after the core reset");
    expect_true(fi_first_after_reset_tag == 40, "vertex waiting at fi through the reset not accepted");
    send_frontiers(0, 6, 4, 0, GRAPH_VERTICES);
    wait_idle(60000, "frontiers after the core reset");
    wait_clk(40);
    ahb_expect(REG_FRONTIERS, 32'(frontiers_since_reset), "FRONTIERS_DONE after the core reset");
    ahb_expect(REG_STATUS, 32'd0, "STATUS idle at the end");

    $display("chunks %0d, beats %0d, frontiers %0d, checks %0d", chunks_seen, beats_received,
             frontiers_completed, checks);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
