module gpf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out,

  // frontier intake and done
  input  logic         fi_valid,
  output logic         fi_ready,
  input  logic [31:0]  fi_vertex,
  input  logic [5:0]   fi_tag,
  input  logic         fi_last,
  output logic         fd_valid,
  input  logic         fd_ready,
  output logic [5:0]   fd_tag,
  output logic         fd_error,

  // register interface
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // offset read port
  output logic         axi_off_arvalid,
  input  logic         axi_off_arready,
  output logic [39:0]  axi_off_araddr,
  output logic [5:0]   axi_off_arid,
  output logic [7:0]   axi_off_arlen,
  output logic [2:0]   axi_off_arsize,
  output logic [1:0]   axi_off_arburst,
  output logic [3:0]   axi_off_arcache,
  output logic [2:0]   axi_off_arprot,
  input  logic         axi_off_rvalid,
  output logic         axi_off_rready,
  input  logic [511:0] axi_off_rdata,
  input  logic [5:0]   axi_off_rid,
  input  logic [1:0]   axi_off_rresp,
  input  logic         axi_off_rlast,
  // slice 0 read port
  output logic         axi_s0_arvalid,
  input  logic         axi_s0_arready,
  output logic [39:0]  axi_s0_araddr,
  output logic [10:0]  axi_s0_arid,
  output logic [7:0]   axi_s0_arlen,
  output logic [2:0]   axi_s0_arsize,
  output logic [1:0]   axi_s0_arburst,
  output logic [3:0]   axi_s0_arcache,
  output logic [2:0]   axi_s0_arprot,
  input  logic         axi_s0_rvalid,
  output logic         axi_s0_rready,
  input  logic [511:0] axi_s0_rdata,
  input  logic [10:0]  axi_s0_rid,
  input  logic [1:0]   axi_s0_rresp,
  input  logic         axi_s0_rlast,

  // slice 0 output
  output logic         out_s0_valid,
  output logic [511:0] out_s0_data,
  output logic [7:0]   out_s0_mask,
  output logic [47:0]  out_s0_tag,
  input  logic         out_s0_credit,
  output logic         out_s0_active,
  input  logic         out_s0_ready,

  // slice 1 read port
  output logic         axi_s1_arvalid,
  input  logic         axi_s1_arready,
  output logic [39:0]  axi_s1_araddr,
  output logic [10:0]  axi_s1_arid,
  output logic [7:0]   axi_s1_arlen,
  output logic [2:0]   axi_s1_arsize,
  output logic [1:0]   axi_s1_arburst,
  output logic [3:0]   axi_s1_arcache,
  output logic [2:0]   axi_s1_arprot,
  input  logic         axi_s1_rvalid,
  output logic         axi_s1_rready,
  input  logic [511:0] axi_s1_rdata,
  input  logic [10:0]  axi_s1_rid,
  input  logic [1:0]   axi_s1_rresp,
  input  logic         axi_s1_rlast,

  // slice 1 output
  output logic         out_s1_valid,
  output logic [511:0] out_s1_data,
  output logic [7:0]   out_s1_mask,
  output logic [47:0]  out_s1_tag,
  input  logic         out_s1_credit,
  output logic         out_s1_active,
  input  logic         out_s1_ready,

  // slice 2 read port
  output logic         axi_s2_arvalid,
  input  logic         axi_s2_arready,
  output logic [39:0]  axi_s2_araddr,
  output logic [10:0]  axi_s2_arid,
  output logic [7:0]   axi_s2_arlen,
  output logic [2:0]   axi_s2_arsize,
  output logic [1:0]   axi_s2_arburst,
  output logic [3:0]   axi_s2_arcache,
  output logic [2:0]   axi_s2_arprot,
  input  logic         axi_s2_rvalid,
  output logic         axi_s2_rready,
  input  logic [511:0] axi_s2_rdata,
  input  logic [10:0]  axi_s2_rid,
  input  logic [1:0]   axi_s2_rresp,
  input  logic         axi_s2_rlast,

  // slice 2 output
  output logic         out_s2_valid,
  output logic [511:0] out_s2_data,
  output logic [7:0]   out_s2_mask,
  output logic [47:0]  out_s2_tag,
  input  logic         out_s2_credit,
  output logic         out_s2_active,
  input  logic         out_s2_ready,

  // slice 3 read port
  output logic         axi_s3_arvalid,
  input  logic         axi_s3_arready,
  output logic [39:0]  axi_s3_araddr,
  output logic [10:0]  axi_s3_arid,
  output logic [7:0]   axi_s3_arlen,
  output logic [2:0]   axi_s3_arsize,
  output logic [1:0]   axi_s3_arburst,
  output logic [3:0]   axi_s3_arcache,
  output logic [2:0]   axi_s3_arprot,
  input  logic         axi_s3_rvalid,
  output logic         axi_s3_rready,
  input  logic [511:0] axi_s3_rdata,
  input  logic [10:0]  axi_s3_rid,
  input  logic [1:0]   axi_s3_rresp,
  input  logic         axi_s3_rlast,

  // slice 3 output
  output logic         out_s3_valid,
  output logic [511:0] out_s3_data,
  output logic [7:0]   out_s3_mask,
  output logic [47:0]  out_s3_tag,
  input  logic         out_s3_credit,
  output logic         out_s3_active,
  input  logic         out_s3_ready
);

  // resets
  logic [4:0]  axi_open;
  logic        core_open;
  logic        reset_sync;
  logic [2:0]  reset_delay;
  logic        core_rst_n;
  logic [3:0]  slice_rst_n;
  logic        port_open;
  logic [3:0]  slice_port_open;
  logic        hrst_n;

  // configuration
  logic        cfg_enable;
  logic [39:6] cfg_off_base;
  logic [39:6] cfg_edge_base;
  logic [39:6] cfg_prop_base;
  logic [3:0]  cfg_arcache;
  logic [2:0]  cfg_arprot;
  logic        cfg_update;
  logic        config_clk;
  logic        config_update;
  logic [39:6] config_off_base;
  logic [39:6] config_edge_base;
  logic [39:6] config_prop_base;
  logic [3:0]  config_arcache;
  logic [2:0]  config_arprot;
  logic        config_settle;
  logic        config_ready;
  logic        config_enable;
  logic [39:6] slice_edge_base [4];
  logic [39:6] slice_prop_base [4];
  logic [3:0]  slice_arcache [4];
  logic [2:0]  slice_arprot [4];

  // intake to reader
  logic        vertex_valid;
  logic        vertex_ready;
  logic [31:0] vertex_id;
  logic [5:0]  vertex_tag;
  logic        vertex_taken;
  logic [5:0]  vertex_taken_tag;
  logic        vertex_last;
  logic        intake_busy;

  // reader
  logic        off_arvalid;
  logic        alloc_armed;
  logic        alloc_valid;
  logic [5:0]  alloc_slot;
  logic        alloc_two_beat;
  logic [6:0]  free_ptr;
  logic        desc_valid;
  logic        desc_ready;
  logic [3:0]  desc_word;
  logic [5:0]  desc_tag;
  logic        desc_last;
  logic        desc_two_lines;
  logic [5:0]  desc_a_slot;
  logic [5:0]  desc_a_id;
  logic        desc_a_beat_last;
  logic [5:0]  desc_b_slot;
  logic [5:0]  desc_b_id;
  logic        desc_b_beat_last;
  logic [6:0]  desc_end_ptr;
  logic        reader_busy;

  // offset buffer
  logic         off_rready;
  logic         bypass_valid;
  logic [5:0]   bypass_id;
  logic         bypass_last;
  logic         bypass_error;
  logic [511:0] bypass_data;
  logic [63:0]  slot_ready;
  logic [63:0]  slot_error;
  logic         read_request;
  logic [5:0]   read_slot;
  logic         read_grant;
  logic [511:0] read_data;
  logic         buffer_busy;

  // distributor
  logic [1:0]  cmd_slice;
  logic [3:0]  cmd_select;
  logic [3:0]  cmd_possible;
  logic [5:0]  cmd_tag;
  logic [31:0] cmd_begin;
  logic [8:0]  cmd_count;
  logic        issued_valid;
  logic        issued_ready;
  logic [5:0]  issued_tag;
  logic [15:0] issued_count;
  logic        issued_last;
  logic        issued_error;
  logic        delta_valid;
  logic        delta_ready;
  logic [5:0]  delta_tag;
  logic [15:0] delta_count;
  logic        delta_last;
  logic        delta_error;
  logic        issued_spare_valid;
  logic [5:0]  issued_spare_tag;
  logic [15:0] issued_spare_count;
  logic        issued_spare_last;
  logic        issued_spare_error;
  logic        distributor_busy;

  // completion
  logic        port_open_next;
  logic        error_clear;
  logic        error_valid;
  logic [2:0]  error_source;
  logic [5:0]  error_tag;
  logic [31:0] frontiers_done;
  logic        completion_busy;
  logic        core_busy;
  logic [5:0]  unit_busy;

  // command transport
  logic [3:0]  transport_clk;
  logic [3:0]  transport_wake;
  logic [3:0]  transport_reset;
  logic [3:0]  delivered_clk;
  logic [3:0]  delivered_reset;
  logic [3:0]  transport_valid;
  // packed, because each slice's part is written on that slice's own gated clock
  logic [3:0][5:0]  transport_tag;
  logic [3:0][31:0] transport_begin;
  logic [3:0][8:0]  transport_count;

  // delivered deltas, two entries per slice
  logic [3:0]  slice_cmd_credit;
  logic [3:0]  slice_cpl_valid;
  logic [3:0]  slice_cpl_ready;
  logic [5:0]  slice_cpl_tag [4];
  logic [15:0] slice_cpl_count [4];
  logic [3:0]  slice_cpl_error;
  logic [3:0][1:0]  cpl_used;
  logic [3:0][1:0]  cpl_used_next;
  logic [3:0]  cpl_write;
  logic [3:0]  cpl_read;
  logic [3:0]  delivered_pending;
  logic [3:0]  cpl_write_ptr;
  logic [3:0]  cpl_read_ptr;
  logic [3:0][1:0][22:0] cpl_entry;
  logic [3:0]  delivered_valid;
  logic [3:0]  delivered_ready;
  logic [23:0] delivered_tag;
  logic [63:0] delivered_count;
  logic [3:0]  delivered_error;

  // slice ports before the reset gating
  logic [3:0]  slice_arvalid;
  logic [3:0]  slice_rready;
  logic [3:0]  slice_out_valid;
  logic [3:0]  slice_out_active;
  logic [31:0] slice_scan_out;
  logic        unused_signals;

  // core reset: the axi handshakes are gated by asynchronously asserted synchronizers, one per
  // port to keep the fanout at the ports small
  gpf_reset_sync u_reset_sync_axi_off (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(axi_open[0])
  );

  gpf_reset_sync u_reset_sync_axi_s0 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(axi_open[1])
  );

  gpf_reset_sync u_reset_sync_axi_s1 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(axi_open[2])
  );

  gpf_reset_sync u_reset_sync_axi_s2 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(axi_open[3])
  );

  gpf_reset_sync u_reset_sync_axi_s3 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(axi_open[4])
  );

  // the other ports close one cycle after this chain and the logic resets three cycles later; its
  // first synchronizer is a twin of the axi ones, so that these stay beside their ports
  gpf_reset_sync u_reset_sync_core (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(core_open)
  );

  gpf_sync u_sync_reset (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(core_open),
    .sync_out(reset_sync)
  );

  assign port_open_next = reset_sync & core_rst_n;

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[1:0], reset_sync};
    core_rst_n <= reset_delay[2];
    slice_rst_n <= {4{reset_delay[2]}};
    port_open <= port_open_next;
    slice_port_open <= {4{port_open_next}};
  end

  // fabric reset
  gpf_reset_sync u_reset_sync_hclk (
    .clk(hclk),
    .rst_n(hresetn),
    .rst_n_sync(hrst_n)
  );

  assign scan_out = {2'b00, slice_scan_out};

  // registers and crossings
  gpf_regs u_regs (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .scan_en(scan_en),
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
    .clk(clk),
    .core_rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_off_base(cfg_off_base),
    .cfg_edge_base(cfg_edge_base),
    .cfg_prop_base(cfg_prop_base),
    .cfg_arcache(cfg_arcache),
    .cfg_arprot(cfg_arprot),
    .cfg_update(cfg_update),
    .status_busy(core_busy),
    .status_error_valid(error_valid),
    .status_error_source(error_source),
    .status_error_tag(error_tag),
    .status_frontiers_done(frontiers_done),
    .error_clear(error_clear)
  );

  // busy flags, registered by unit before they are combined
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      unit_busy <= '0;
    end else begin
      unit_busy <= {intake_busy, reader_busy, buffer_busy, distributor_busy, issued_valid | issued_spare_valid,
                    completion_busy};
    end
  end

  assign core_busy = |unit_busy;

  // frontier intake
  gpf_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(config_enable),
    .port_open(port_open),
    .fi_valid(fi_valid),
    .fi_ready(fi_ready),
    .fi_vertex(fi_vertex),
    .fi_tag(fi_tag),
    .fi_last(fi_last),
    .out_valid(vertex_valid),
    .out_ready(vertex_ready),
    .out_vertex(vertex_id),
    .out_tag(vertex_tag),
    .out_last(vertex_last),
    .taken(vertex_taken),
    .taken_tag(vertex_taken_tag),
    .busy(intake_busy)
  );

  // offset reads
  assign axi_off_arvalid = off_arvalid & axi_open[0];

  gpf_offset_reader u_offset_reader (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_off_base(config_off_base),
    .cfg_arcache(config_arcache),
    .cfg_arprot(config_arprot),
    .cfg_update(config_update),
    .in_valid(vertex_valid),
    .in_ready(vertex_ready),
    .in_vertex(vertex_id),
    .in_tag(vertex_tag),
    .in_last(vertex_last),
    .ar_valid(off_arvalid),
    .ar_ready(axi_off_arready),
    .ar_addr(axi_off_araddr),
    .ar_id(axi_off_arid),
    .ar_len(axi_off_arlen),
    .ar_size(axi_off_arsize),
    .ar_burst(axi_off_arburst),
    .ar_cache(axi_off_arcache),
    .ar_prot(axi_off_arprot),
    .alloc_armed(alloc_armed),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_two_beat(alloc_two_beat),
    .free_ptr(free_ptr),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_word(desc_word),
    .desc_tag(desc_tag),
    .desc_last(desc_last),
    .desc_two_lines(desc_two_lines),
    .desc_a_slot(desc_a_slot),
    .desc_a_id(desc_a_id),
    .desc_a_beat_last(desc_a_beat_last),
    .desc_b_slot(desc_b_slot),
    .desc_b_id(desc_b_id),
    .desc_b_beat_last(desc_b_beat_last),
    .desc_end_ptr(desc_end_ptr),
    .busy(reader_busy)
  );

  assign axi_off_rready = off_rready & axi_open[0];

  gpf_offset_buffer u_offset_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .r_valid(axi_off_rvalid),
    .r_ready(off_rready),
    .r_data(axi_off_rdata),
    .r_id(axi_off_rid),
    .r_error(axi_off_rresp[1]),
    .r_last(axi_off_rlast),
    .alloc_armed(alloc_armed),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_two_beat(alloc_two_beat),
    .bypass_valid(bypass_valid),
    .bypass_id(bypass_id),
    .bypass_last(bypass_last),
    .bypass_error(bypass_error),
    .bypass_data(bypass_data),
    .slot_ready(slot_ready),
    .slot_error(slot_error),
    .read_request(read_request),
    .read_slot(read_slot),
    .read_grant(read_grant),
    .read_data(read_data),
    .busy(buffer_busy)
  );

  gpf_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reader_busy(reader_busy),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_word(desc_word),
    .desc_tag(desc_tag),
    .desc_last(desc_last),
    .desc_two_lines(desc_two_lines),
    .desc_a_slot(desc_a_slot),
    .desc_a_id(desc_a_id),
    .desc_a_beat_last(desc_a_beat_last),
    .desc_b_slot(desc_b_slot),
    .desc_b_id(desc_b_id),
    .desc_b_beat_last(desc_b_beat_last),
    .desc_end_ptr(desc_end_ptr),
    .free_ptr(free_ptr),
    .bypass_valid(bypass_valid),
    .bypass_id(bypass_id),
    .bypass_last(bypass_last),
    .bypass_error(bypass_error),
    .bypass_data(bypass_data),
    .slot_ready(slot_ready),
    .slot_error(slot_error),
    .read_request(read_request),
    .read_slot(read_slot),
    .read_grant(read_grant),
    .read_data(read_data),
    .cmd_valid(),
    .cmd_slice(cmd_slice),
    .cmd_select(cmd_select),
    .cmd_tag(cmd_tag),
    .cmd_begin(cmd_begin),
    .cmd_count(cmd_count),
    .cmd_possible(cmd_possible),
    .cmd_credit(slice_cmd_credit),
    .delta_valid(delta_valid),
    .delta_ready(delta_ready),
    .delta_tag(delta_tag),
    .delta_count(delta_count),
    .delta_last(delta_last),
    .delta_error(delta_error),
    .busy(distributor_busy)
  );

  // command transport and delivered deltas between the partitions
  // Each slice's transport registers stand beside that slice, so each group has a clock gate of its own
  // there. Its enable comes from registers beside it: the wake flag is loaded a cycle ahead of each
  // command, because a command needs a chunk in the distributor and credit for the slice, and the
  // reset is copied there as well.
  // The two entries of delivered deltas stand by the completion tracker in the column, which reads them, so
  // they have a gate of their own there, enabled by the slice's cpl_valid, the entries' own count and a
  // copy of the reset. With one gate for both groups, the gate's enable gathered the slice's completion pin
  // and the entries' count from opposite ends of the die.
  for (genvar slice = 0; slice < 4; slice++) begin : g_transport
    always_ff @(posedge clk) begin
      transport_wake[slice] <= cmd_possible[slice];
      transport_reset[slice] <= !core_rst_n;
      delivered_reset[slice] <= !core_rst_n;
    end

    gpf_clock_gate u_gate_transport (
      .clk(clk),
      .enable(transport_wake[slice] | transport_valid[slice] | transport_reset[slice]),
      .test_enable(scan_en),
      .gated_clk(transport_clk[slice])
    );

    gpf_clock_gate u_gate_delivered (
      .clk(clk),
      .enable(slice_cpl_valid[slice] | delivered_valid[slice] | delivered_reset[slice]),
      .test_enable(scan_en),
      .gated_clk(delivered_clk[slice])
    );

    always_ff @(posedge transport_clk[slice]) begin
      if (!core_rst_n) begin
        transport_valid[slice] <= 1'b0;
      end else begin
        transport_valid[slice] <= cmd_select[slice];
      end
      if (cmd_select[slice]) begin
        transport_tag[slice] <= cmd_tag;
        transport_begin[slice] <= cmd_begin;
        transport_count[slice] <= cmd_count;
      end
    end

    // the ready towards the slice is a register, set from the next fill of the two entries
    assign cpl_write[slice] = slice_cpl_valid[slice] && slice_cpl_ready[slice];
    assign cpl_read[slice] = delivered_valid[slice] && delivered_ready[slice];
    assign cpl_used_next[slice] = cpl_used[slice] + {1'b0, cpl_write[slice]} - {1'b0, cpl_read[slice]};

    always_ff @(posedge delivered_clk[slice]) begin
      if (!core_rst_n) begin
        cpl_used[slice] <= '0;
        cpl_write_ptr[slice] <= 1'b0;
        cpl_read_ptr[slice] <= 1'b0;
        slice_cpl_ready[slice] <= 1'b1;
      end else begin
        if (cpl_write[slice]) begin
          cpl_write_ptr[slice] <= !cpl_write_ptr[slice];
        end
        if (cpl_read[slice]) begin
          cpl_read_ptr[slice] <= !cpl_read_ptr[slice];
        end
        cpl_used[slice] <= cpl_used_next[slice];
        slice_cpl_ready[slice] <= cpl_used_next[slice] != 2'd2;
      end
      if (cpl_write[slice]) begin
        cpl_entry[slice][cpl_write_ptr[slice]] <= {slice_cpl_error[slice], slice_cpl_count[slice], slice_cpl_tag[slice]};
      end
    end
  end

  // configuration for the slices
  // The master registers here feed the offset reader and a copy beside each slice, which loads two cycles
  // after them, so the hop to each copy has a whole cycle of wire. The intake sees the core enabled
  // only from the cycle after the copies have loaded, and never while a set is being applied, so the
  // slices' cfg pins never change while config_enable is 1.
  always_ff @(posedge clk) begin
    config_update <= cfg_update;
    config_settle <= config_update;
    config_ready <= !cfg_update && !config_update && !config_settle;
  end

  assign config_enable = cfg_enable && !cfg_update && config_ready;

  gpf_clock_gate u_gate_config (
    .clk(clk),
    .enable(cfg_update | !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_off_base <= cfg_off_base;
    config_edge_base <= cfg_edge_base;
    config_prop_base <= cfg_prop_base;
    config_arcache <= cfg_arcache;
    config_arprot <= cfg_arprot;
  end

  gpf_config_copy u_config0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .update(config_update),
    .master_edge_base(config_edge_base),
    .master_prop_base(config_prop_base),
    .master_arcache(config_arcache),
    .master_arprot(config_arprot),
    .edge_base(slice_edge_base[0]),
    .prop_base(slice_prop_base[0]),
    .arcache(slice_arcache[0]),
    .arprot(slice_arprot[0])
  );

  gpf_config_copy u_config1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .update(config_update),
    .master_edge_base(config_edge_base),
    .master_prop_base(config_prop_base),
    .master_arcache(config_arcache),
    .master_arprot(config_arprot),
    .edge_base(slice_edge_base[1]),
    .prop_base(slice_prop_base[1]),
    .arcache(slice_arcache[1]),
    .arprot(slice_arprot[1])
  );

  gpf_config_copy u_config2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .update(config_update),
    .master_edge_base(config_edge_base),
    .master_prop_base(config_prop_base),
    .master_arcache(config_arcache),
    .master_arprot(config_arprot),
    .edge_base(slice_edge_base[2]),
    .prop_base(slice_prop_base[2]),
    .arcache(slice_arcache[2]),
    .arprot(slice_arprot[2])
  );

  gpf_config_copy u_config3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .update(config_update),
    .master_edge_base(config_edge_base),
    .master_prop_base(config_prop_base),
    .master_arcache(config_arcache),
    .master_arprot(config_arprot),
    .edge_base(slice_edge_base[3]),
    .prop_base(slice_prop_base[3]),
    .arcache(slice_arcache[3]),
    .arprot(slice_arprot[3])
  );

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      delivered_valid[slice] = cpl_used[slice] != 2'd0;
      delivered_pending[slice] = delivered_valid[slice] | slice_cpl_valid[slice];
      delivered_tag[6*slice +: 6] = cpl_entry[slice][cpl_read_ptr[slice]][5:0];
      delivered_count[16*slice +: 16] = cpl_entry[slice][cpl_read_ptr[slice]][21:6];
      delivered_error[slice] = cpl_entry[slice][cpl_read_ptr[slice]][22];
    end
  end

  // issued delta relay
  // Deltas pass through a two-entry register between the distributor and the tracker, so that
  // neither the valid nor the ready crosses between them in the cycle of the arbitration.
  assign delta_ready = !issued_spare_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issued_valid <= 1'b0;
      issued_spare_valid <= 1'b0;
    end else if (!issued_valid || issued_ready) begin
      issued_valid <= issued_spare_valid || delta_valid;
      issued_spare_valid <= 1'b0;
    end else if (delta_valid && !issued_spare_valid) begin
      issued_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!issued_valid || issued_ready) begin
      if (issued_spare_valid) begin
        issued_tag <= issued_spare_tag;
        issued_count <= issued_spare_count;
        issued_last <= issued_spare_last;
        issued_error <= issued_spare_error;
      end else begin
        issued_tag <= delta_tag;
        issued_count <= delta_count;
        issued_last <= delta_last;
        issued_error <= delta_error;
      end
    end
    if (!issued_spare_valid) begin
      issued_spare_tag <= delta_tag;
      issued_spare_count <= delta_count;
      issued_spare_last <= delta_last;
      issued_spare_error <= delta_error;
    end
  end

  // completion tracker
  gpf_completion u_completion (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .vertex_taken(vertex_taken),
    .vertex_taken_tag(vertex_taken_tag),
    .issued_valid(issued_valid),
    .issued_ready(issued_ready),
    .issued_tag(issued_tag),
    .issued_count(issued_count),
    .issued_last(issued_last),
    .issued_error(issued_error),
    .issued_pending(delta_valid),
    .delivered_valid(delivered_valid),
    .delivered_ready(delivered_ready),
    .delivered_tag(delivered_tag),
    .delivered_count(delivered_count),
    .delivered_error(delivered_error),
    .delivered_pending(delivered_pending),
    .port_open_next(port_open_next),
    .fd_valid(fd_valid),
    .fd_ready(fd_ready),
    .fd_tag(fd_tag),
    .fd_error(fd_error),
    .error_clear(error_clear),
    .error_valid(error_valid),
    .error_source(error_source),
    .error_tag(error_tag),
    .frontiers_done(frontiers_done),
    .busy(completion_busy)
  );

  // slice 0
  assign axi_s0_arvalid = slice_arvalid[0] & axi_open[1];
  assign axi_s0_rready = slice_rready[0] & axi_open[1];
  assign out_s0_valid = slice_out_valid[0] & slice_port_open[0];
  assign out_s0_active = slice_out_active[0] & slice_port_open[0];

  gpf_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(slice_scan_out[7:0]),
    .cfg_edge_base({slice_edge_base[0], 6'd0}),
    .cfg_prop_base({slice_prop_base[0], 6'd0}),
    .cfg_arcache(slice_arcache[0]),
    .cfg_arprot(slice_arprot[0]),
    .cmd_valid(transport_valid[0]),
    .cmd_tag(transport_tag[0]),
    .cmd_begin(transport_begin[0]),
    .cmd_count(transport_count[0]),
    .cmd_credit(slice_cmd_credit[0]),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_ready(slice_cpl_ready[0]),
    .cpl_tag(slice_cpl_tag[0]),
    .cpl_count(slice_cpl_count[0]),
    .cpl_error(slice_cpl_error[0]),
    .axi_arvalid(slice_arvalid[0]),
    .axi_arready(axi_s0_arready & axi_open[1]),
    .axi_araddr(axi_s0_araddr),
    .axi_arid(axi_s0_arid),
    .axi_arlen(axi_s0_arlen),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arcache(axi_s0_arcache),
    .axi_arprot(axi_s0_arprot),
    .axi_rvalid(axi_s0_rvalid & axi_open[1]),
    .axi_rready(slice_rready[0]),
    .axi_rdata(axi_s0_rdata),
    .axi_rid(axi_s0_rid),
    .axi_rresp(axi_s0_rresp),
    .axi_rlast(axi_s0_rlast),
    .out_valid(slice_out_valid[0]),
    .out_data(out_s0_data),
    .out_mask(out_s0_mask),
    .out_tag(out_s0_tag),
    .out_credit(out_s0_credit & slice_port_open[0]),
    .out_active(slice_out_active[0]),
    .out_ready(out_s0_ready & slice_port_open[0])
  );

  // slice 1
  assign axi_s1_arvalid = slice_arvalid[1] & axi_open[2];
  assign axi_s1_rready = slice_rready[1] & axi_open[2];
  assign out_s1_valid = slice_out_valid[1] & slice_port_open[1];
  assign out_s1_active = slice_out_active[1] & slice_port_open[1];

  gpf_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(slice_scan_out[15:8]),
    .cfg_edge_base({slice_edge_base[1], 6'd0}),
    .cfg_prop_base({slice_prop_base[1], 6'd0}),
    .cfg_arcache(slice_arcache[1]),
    .cfg_arprot(slice_arprot[1]),
    .cmd_valid(transport_valid[1]),
    .cmd_tag(transport_tag[1]),
    .cmd_begin(transport_begin[1]),
    .cmd_count(transport_count[1]),
    .cmd_credit(slice_cmd_credit[1]),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_ready(slice_cpl_ready[1]),
    .cpl_tag(slice_cpl_tag[1]),
    .cpl_count(slice_cpl_count[1]),
    .cpl_error(slice_cpl_error[1]),
    .axi_arvalid(slice_arvalid[1]),
    .axi_arready(axi_s1_arready & axi_open[2]),
    .axi_araddr(axi_s1_araddr),
    .axi_arid(axi_s1_arid),
    .axi_arlen(axi_s1_arlen),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arcache(axi_s1_arcache),
    .axi_arprot(axi_s1_arprot),
    .axi_rvalid(axi_s1_rvalid & axi_open[2]),
    .axi_rready(slice_rready[1]),
    .axi_rdata(axi_s1_rdata),
    .axi_rid(axi_s1_rid),
    .axi_rresp(axi_s1_rresp),
    .axi_rlast(axi_s1_rlast),
    .out_valid(slice_out_valid[1]),
    .out_data(out_s1_data),
    .out_mask(out_s1_mask),
    .out_tag(out_s1_tag),
    .out_credit(out_s1_credit & slice_port_open[1]),
    .out_active(slice_out_active[1]),
    .out_ready(out_s1_ready & slice_port_open[1])
  );

  // slice 2
  assign axi_s2_arvalid = slice_arvalid[2] & axi_open[3];
  assign axi_s2_rready = slice_rready[2] & axi_open[3];
  assign out_s2_valid = slice_out_valid[2] & slice_port_open[2];
  assign out_s2_active = slice_out_active[2] & slice_port_open[2];

  gpf_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(slice_scan_out[23:16]),
    .cfg_edge_base({slice_edge_base[2], 6'd0}),
    .cfg_prop_base({slice_prop_base[2], 6'd0}),
    .cfg_arcache(slice_arcache[2]),
    .cfg_arprot(slice_arprot[2]),
    .cmd_valid(transport_valid[2]),
    .cmd_tag(transport_tag[2]),
    .cmd_begin(transport_begin[2]),
    .cmd_count(transport_count[2]),
    .cmd_credit(slice_cmd_credit[2]),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_ready(slice_cpl_ready[2]),
    .cpl_tag(slice_cpl_tag[2]),
    .cpl_count(slice_cpl_count[2]),
    .cpl_error(slice_cpl_error[2]),
    .axi_arvalid(slice_arvalid[2]),
    .axi_arready(axi_s2_arready & axi_open[3]),
    .axi_araddr(axi_s2_araddr),
    .axi_arid(axi_s2_arid),
    .axi_arlen(axi_s2_arlen),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arcache(axi_s2_arcache),
    .axi_arprot(axi_s2_arprot),
    .axi_rvalid(axi_s2_rvalid & axi_open[3]),
    .axi_rready(slice_rready[2]),
    .axi_rdata(axi_s2_rdata),
    .axi_rid(axi_s2_rid),
    .axi_rresp(axi_s2_rresp),
    .axi_rlast(axi_s2_rlast),
    .out_valid(slice_out_valid[2]),
    .out_data(out_s2_data),
    .out_mask(out_s2_mask),
    .out_tag(out_s2_tag),
    .out_credit(out_s2_credit & slice_port_open[2]),
    .out_active(slice_out_active[2]),
    .out_ready(out_s2_ready & slice_port_open[2])
  );

  // slice 3
  assign axi_s3_arvalid = slice_arvalid[3] & axi_open[4];
  assign axi_s3_rready = slice_rready[3] & axi_open[4];
  assign out_s3_valid = slice_out_valid[3] & slice_port_open[3];
  assign out_s3_active = slice_out_active[3] & slice_port_open[3];

  gpf_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(slice_scan_out[31:24]),
    .cfg_edge_base({slice_edge_base[3], 6'd0}),
    .cfg_prop_base({slice_prop_base[3], 6'd0}),
    .cfg_arcache(slice_arcache[3]),
    .cfg_arprot(slice_arprot[3]),
    .cmd_valid(transport_valid[3]),
    .cmd_tag(transport_tag[3]),
    .cmd_begin(transport_begin[3]),
    .cmd_count(transport_count[3]),
    .cmd_credit(slice_cmd_credit[3]),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_ready(slice_cpl_ready[3]),
    .cpl_tag(slice_cpl_tag[3]),
    .cpl_count(slice_cpl_count[3]),
    .cpl_error(slice_cpl_error[3]),
    .axi_arvalid(slice_arvalid[3]),
    .axi_arready(axi_s3_arready & axi_open[4]),
    .axi_araddr(axi_s3_araddr),
    .axi_arid(axi_s3_arid),
    .axi_arlen(axi_s3_arlen),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arcache(axi_s3_arcache),
    .axi_arprot(axi_s3_arprot),
    .axi_rvalid(axi_s3_rvalid & axi_open[4]),
    .axi_rready(slice_rready[3]),
    .axi_rdata(axi_s3_rdata),
    .axi_rid(axi_s3_rid),
    .axi_rresp(axi_s3_rresp),
    .axi_rlast(axi_s3_rlast),
    .out_valid(slice_out_valid[3]),
    .out_data(out_s3_data),
    .out_mask(out_s3_mask),
    .out_tag(out_s3_tag),
    .out_credit(out_s3_credit & slice_port_open[3]),
    .out_active(slice_out_active[3]),
    .out_ready(out_s3_ready & slice_port_open[3])
  );

  assign unused_signals = ^{scan_in[33:32], axi_off_rresp[0], cmd_slice};

  // Size and burst are fixed by the protocol use (64-byte INCR reads). They are driven here rather than from
  // the slices, whose timing views carry no arc for a constant pin.
  assign axi_s0_arsize = 3'b110;
  assign axi_s1_arsize = 3'b110;
  assign axi_s2_arsize = 3'b110;
  assign axi_s3_arsize = 3'b110;
  assign axi_s0_arburst = 2'b01;
  assign axi_s1_arburst = 2'b01;
  assign axi_s2_arburst = 2'b01;
  assign axi_s3_arburst = 2'b01;

endmodule
