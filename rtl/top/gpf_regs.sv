module gpf_regs (
  // fabric side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_enable,
  output logic [39:6] cfg_off_base,
  output logic [39:6] cfg_edge_base,
  output logic [39:6] cfg_prop_base,
  output logic [3:0]  cfg_arcache,
  output logic [2:0]  cfg_arprot,
  output logic        cfg_update,
  input  logic        status_busy,
  input  logic        status_error_valid,
  input  logic [2:0]  status_error_source,
  input  logic [5:0]  status_error_tag,
  input  logic [31:0] status_frontiers_done,
  output logic        error_clear
);

  localparam int CFG_WIDTH = 110;
  localparam int STATUS_WIDTH = 44;
  localparam logic [31:0] ID_VALUE = 32'h47504601;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_OFF_LO = 10'h004;
  localparam logic [9:0] ADDR_OFF_HI = 10'h005;
  localparam logic [9:0] ADDR_EDGE_LO = 10'h006;
  localparam logic [9:0] ADDR_EDGE_HI = 10'h007;
  localparam logic [9:0] ADDR_PROP_LO = 10'h008;
  localparam logic [9:0] ADDR_PROP_HI = 10'h009;
  localparam logic [9:0] ADDR_ATTR = 10'h00a;
  localparam logic [9:0] ADDR_ERR_INFO = 10'h00c;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h00d;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00e;
  localparam logic [9:0] ADDR_FRONTIERS = 10'h010;

  logic hclk_gated;
  logic clk_gated;

  // ahb port registers and data phase
  logic        port_sel;
  logic [9:0]  port_addr;
  logic        port_trans;
  logic        port_write;
  logic [2:0]  port_size;
  logic        port_ready;
  logic [31:0] port_wdata;
  logic        data_phase;
  logic        size_ok;
  logic        error_first;
  logic        error_second;
  logic        write_pending;
  logic [9:0]  write_addr;
  logic [31:0] read_value;

  // register mirror
  logic        ctrl_enable;
  logic [39:6] off_base;
  logic [39:6] edge_base;
  logic [39:6] prop_base;
  logic [3:0]  arcache;
  logic [2:0]  arprot;
  logic        irq_enable;
  logic        ctrl_enable_next;
  logic [39:6] off_base_next;
  logic [39:6] edge_base_next;
  logic [39:6] prop_base_next;
  logic [3:0]  arcache_next;
  logic [2:0]  arprot_next;
  logic        irq_enable_next;
  logic        write_ctrl;
  logic [7:0]  write_config;
  logic        write_clear;
  logic        hclk_up;

  // configuration crossing, fabric half
  logic                 cross_request;
  logic [CFG_WIDTH-1:0] cross_data;
  logic                 cross_ack_sync;
  logic                 core_up_sync;
  logic                 cross_pending;
  logic [7:0]           cfg_dirty;
  logic [7:0]           cross_mask;
  logic                 config_writable;
  logic                 cross_enable;
  logic [39:6]          cross_off_base;
  logic [39:6]          cross_edge_base;
  logic [39:6]          cross_prop_base;
  logic [3:0]           cross_arcache;
  logic [2:0]           cross_arprot;
  logic                 cfg_resend;
  logic                 cfg_send;
  logic                 cfg_pending;

  // status crossing, fabric half
  logic                    status_request_sync;
  logic                    status_seen;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    copy_clear_seen;
  logic                    copy_busy;
  logic                    copy_error_valid;
  logic [2:0]              copy_error_source;
  logic [5:0]              copy_error_tag;
  logic [31:0]             copy_frontiers_done;
  logic                    clear_request;
  logic                    clear_pending;
  logic                    error_visible;
  logic                    error_visible_next;

  // core half
  logic                    cross_request_sync;
  logic                    cross_seen;
  logic                    core_up;
  logic                    clear_request_sync;
  logic                    clear_seen;
  logic                    clear_applied;
  logic                    hclk_up_sync;
  logic                    status_ack_sync;
  logic                    status_request;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [STATUS_WIDTH-1:0] status_now;
  logic                    status_pending;
  logic                    status_dirty;
  logic                    status_send;
  logic                    unused_inputs;

  // synchronizers, on the free-running clocks and without reset
  gpf_sync u_sync_cross_ack (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(cross_seen),
    .sync_out(cross_ack_sync)
  );

  gpf_sync u_sync_core_up (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(core_up),
    .sync_out(core_up_sync)
  );

  gpf_sync u_sync_status_request (
    .clk(hclk),
    .rst_n(1'b1),
    .async_in(status_request),
    .sync_out(status_request_sync)
  );

  gpf_sync u_sync_cross_request (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(cross_request),
    .sync_out(cross_request_sync)
  );

  gpf_sync u_sync_clear_request (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(clear_request),
    .sync_out(clear_request_sync)
  );

  gpf_sync u_sync_hclk_up (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(hclk_up),
    .sync_out(hclk_up_sync)
  );

  gpf_sync u_sync_status_ack (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(status_seen),
    .sync_out(status_ack_sync)
  );

  // clock gates
  gpf_clock_gate u_gate_hclk (
    .clk(hclk),
    .enable(write_pending | cfg_pending | !core_up_sync | (status_request_sync != status_seen) | clear_pending
            | (ahb_irq != (error_visible & irq_enable)) | !hclk_up | !hrst_n),
    .test_enable(scan_en),
    .gated_clk(hclk_gated)
  );

  gpf_clock_gate u_gate_clk (
    .clk(clk),
    .enable((cross_request_sync != cross_seen) | cfg_update | (clear_request_sync != clear_seen)
            | error_clear | (clear_applied != clear_seen) | status_send | (!hclk_up_sync & !status_dirty)
            | !core_up | !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_gated)
  );

  // ahb port registers
  assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0]};

  always_ff @(posedge hclk) begin
    port_sel <= ahb_hsel;
    port_addr <= ahb_haddr[11:2];
    port_trans <= ahb_htrans[1];
    port_write <= ahb_hwrite;
    port_size <= ahb_hsize;
    port_ready <= ahb_hready;
    port_wdata <= ahb_hwdata;
  end

  // data phase, decoded from the registered address phase. A write takes effect in the cycle after its data
  // phase, when its data is in the port registers; a read in that cycle sees it through the next values.
  assign data_phase = port_sel & port_ready & port_trans;
  assign size_ok = port_size == 3'b010;
  assign error_first = data_phase & !size_ok;

  always_ff @(posedge hclk) begin
    error_second <= error_first;
    write_pending <= data_phase & size_ok & port_write;
    write_addr <= port_addr;
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first | error_second;

  // register writes; bases and attributes are locked while enabled
  assign write_ctrl = write_pending && write_addr == ADDR_CTRL;
  assign write_clear = write_pending && write_addr == ADDR_IRQ_STATUS && port_wdata[0];

  always_comb begin
    ctrl_enable_next = ctrl_enable;
    off_base_next = off_base;
    edge_base_next = edge_base;
    prop_base_next = prop_base;
    arcache_next = arcache;
    arprot_next = arprot;
    irq_enable_next = irq_enable;
    write_config = {7'd0, write_ctrl};
    if (write_ctrl) begin
      ctrl_enable_next = port_wdata[0];
    end
    if (write_pending && write_addr == ADDR_IRQ_ENABLE) begin
      irq_enable_next = port_wdata[0];
    end
    if (write_pending && !ctrl_enable) begin
      case (write_addr)
        ADDR_OFF_LO: begin
          off_base_next[31:6] = port_wdata[31:6];
          write_config[1] = 1'b1;
        end
        ADDR_OFF_HI: begin
          off_base_next[39:32] = port_wdata[7:0];
          write_config[2] = 1'b1;
        end
        ADDR_EDGE_LO: begin
          edge_base_next[31:6] = port_wdata[31:6];
          write_config[3] = 1'b1;
        end
        ADDR_EDGE_HI: begin
          edge_base_next[39:32] = port_wdata[7:0];
          write_config[4] = 1'b1;
        end
        ADDR_PROP_LO: begin
          prop_base_next[31:6] = port_wdata[31:6];
          write_config[5] = 1'b1;
        end
        ADDR_PROP_HI: begin
          prop_base_next[39:32] = port_wdata[7:0];
          write_config[6] = 1'b1;
        end
        ADDR_ATTR: begin
          arcache_next = port_wdata[3:0];
          arprot_next = port_wdata[6:4];
          write_config[7] = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk_gated) begin
    if (!hrst_n) begin
      ctrl_enable <= 1'b0;
      off_base <= '0;
      edge_base <= '0;
      prop_base <= '0;
      arcache <= 4'h3;
      arprot <= 3'h0;
      irq_enable <= 1'b0;
      hclk_up <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      off_base <= off_base_next;
      edge_base <= edge_base_next;
      prop_base <= prop_base_next;
      arcache <= arcache_next;
      arprot <= arprot_next;
      irq_enable <= irq_enable_next;
      hclk_up <= 1'b1;
    end
  end

  // configuration send; request and data hold through hresetn until acknowledged
  assign cross_pending = cross_request != cross_ack_sync;
  assign cfg_send = ((|write_config) | (|cfg_dirty) | cfg_resend) & !cross_pending & core_up_sync & hrst_n;
  assign cfg_pending = (|cfg_dirty) | cfg_resend | cross_pending;

  always_ff @(posedge hclk_gated) begin
    if (!core_up_sync) begin
      cross_request <= cross_ack_sync;
    end else if (cfg_send) begin
      cross_request <= !cross_request;
    end
  end

  always_ff @(posedge hclk_gated) begin
    if (cfg_send) begin
      cross_data <= {ctrl_enable_next, off_base_next, edge_base_next, prop_base_next, arcache_next, arprot_next};
      cross_mask <= cfg_resend ? 8'hff : (write_config | cfg_dirty);
    end
  end

  // a core reset clears the core copy, so the whole configuration is sent again
  always_ff @(posedge hclk_gated) begin
    if (!core_up_sync) begin
      cfg_resend <= 1'b1;
    end else if (cfg_send) begin
      cfg_resend <= 1'b0;
    end
  end

  always_ff @(posedge hclk_gated) begin
    if (!hrst_n) begin
      cfg_dirty <= '0;
    end else if (cfg_send) begin
      cfg_dirty <= '0;
    end else begin
      cfg_dirty <= write_config | cfg_dirty;
    end
  end

  // status receive
  always_ff @(posedge hclk_gated) begin
    if (!hrst_n) begin
      status_seen <= 1'b0;
      status_copy <= '0;
    end else if (status_request_sync != status_seen) begin
      status_seen <= status_request_sync;
      status_copy <= status_snapshot;
    end
  end

  assign {copy_clear_seen, copy_busy, copy_error_valid, copy_error_source, copy_error_tag, copy_frontiers_done} = status_copy;

  // error clear; the error stays hidden until a snapshot taken after the clear arrives
  assign clear_pending = clear_request != copy_clear_seen;
  assign error_visible = copy_error_valid & !clear_pending;
  assign error_visible_next = error_visible & !write_clear;

  always_ff @(posedge hclk_gated) begin
    if (!core_up_sync) begin
      clear_request <= 1'b0;
    end else if (write_clear && !clear_pending && hrst_n) begin
      clear_request <= !clear_request;
    end
  end

  always_ff @(posedge hclk_gated) begin
    if (!hrst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= error_visible_next & irq_enable_next;
    end
  end

  // read data, from the state after a pending write
  always_comb begin
    case (port_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, ctrl_enable_next};
      ADDR_STATUS: read_value = {29'd0, cfg_pending | (|write_config), error_visible_next, copy_busy};
      ADDR_OFF_LO: read_value = {off_base_next[31:6], 6'd0};
      ADDR_OFF_HI: read_value = {24'd0, off_base_next[39:32]};
      ADDR_EDGE_LO: read_value = {edge_base_next[31:6], 6'd0};
      ADDR_EDGE_HI: read_value = {24'd0, edge_base_next[39:32]};
      ADDR_PROP_LO: read_value = {prop_base_next[31:6], 6'd0};
      ADDR_PROP_HI: read_value = {24'd0, prop_base_next[39:32]};
      ADDR_ATTR: read_value = {25'd0, arprot_next, arcache_next};
      ADDR_ERR_INFO: read_value = error_visible_next ? {1'b1, 20'd0, copy_error_source, 2'd0, copy_error_tag} : 32'd0;
      ADDR_IRQ_STATUS: read_value = {31'd0, error_visible_next};
      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable_next};
      ADDR_FRONTIERS: read_value = copy_frontiers_done;
      default: read_value = '0;
    endcase
  end

  assign ahb_hrdata = read_value;

  // core half: configuration capture, field by field
  // The core also refuses bases and attributes while it is enabled, because after an AHB reset alone the hclk
  // side reads ENABLE as 0 and no longer blocks such writes.
  assign config_writable = !cfg_enable || (cross_mask[0] && !cross_enable);

  assign {cross_enable, cross_off_base, cross_edge_base, cross_prop_base, cross_arcache, cross_arprot} = cross_data;

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      cross_seen <= 1'b0;
      cfg_update <= 1'b0;
      core_up <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_off_base <= '0;
      cfg_edge_base <= '0;
      cfg_prop_base <= '0;
      cfg_arcache <= 4'h3;
      cfg_arprot <= 3'h0;
    end else begin
      core_up <= 1'b1;
      cfg_update <= cross_request_sync != cross_seen;
      if (cross_request_sync != cross_seen) begin
        cross_seen <= cross_request_sync;
        if (cross_mask[0]) begin
          cfg_enable <= cross_enable;
        end
        if (cross_mask[1] && config_writable) begin
          cfg_off_base[31:6] <= cross_off_base[31:6];
        end
        if (cross_mask[2] && config_writable) begin
          cfg_off_base[39:32] <= cross_off_base[39:32];
        end
        if (cross_mask[3] && config_writable) begin
          cfg_edge_base[31:6] <= cross_edge_base[31:6];
        end
        if (cross_mask[4] && config_writable) begin
          cfg_edge_base[39:32] <= cross_edge_base[39:32];
        end
        if (cross_mask[5] && config_writable) begin
          cfg_prop_base[31:6] <= cross_prop_base[31:6];
        end
        if (cross_mask[6] && config_writable) begin
          cfg_prop_base[39:32] <= cross_prop_base[39:32];
        end
        if (cross_mask[7] && config_writable) begin
          cfg_arcache <= cross_arcache;
          cfg_arprot <= cross_arprot;
        end
      end
    end
  end

  // core half: error clear, applied one cycle before the snapshot may show it
  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
      clear_applied <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      error_clear <= clear_request_sync != clear_seen;
      clear_seen <= clear_request_sync;
      clear_applied <= clear_seen;
    end
  end

  // core half: status snapshot, resent after a fabric reset
  assign status_now = {clear_applied, status_busy, status_error_valid, status_error_source, status_error_tag,
                       status_frontiers_done};
  assign status_pending = status_request != status_ack_sync;
  assign status_send = !status_pending && hclk_up_sync && (status_dirty || status_now != status_snapshot);

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      status_snapshot <= '0;
      status_dirty <= 1'b1;
    end else begin
      if (status_send) begin
        status_request <= !status_request;
        status_snapshot <= status_now;
      end
      if (!hclk_up_sync) begin
        status_dirty <= 1'b1;
      end else if (status_send) begin
        status_dirty <= 1'b0;
      end
    end
  end

endmodule
