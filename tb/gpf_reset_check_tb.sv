`timescale 1ns/1ps

module gpf_reset_check_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4545 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic         fi_ready;
  logic         fd_valid;
  logic [5:0]   fd_tag;
  logic         fd_error;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic [33:0]  scan_out;
  logic [4:0]   arvalid;
  logic [4:0]   rready;
  logic [3:0]   out_valid;
  logic [3:0]   out_active;

  // every input held at a known value, so that only the design's own state can be unknown
  gpf_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .scan_en(1'b0), .scan_in(34'd0), .scan_out(scan_out),
    .fi_valid(1'b0), .fi_ready(fi_ready), .fi_vertex(32'd0), .fi_tag(6'd0), .fi_last(1'b0),
    .fd_valid(fd_valid), .fd_ready(1'b1), .fd_tag(fd_tag), .fd_error(fd_error),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata), .ahb_irq(ahb_irq),
    .axi_off_arvalid(arvalid[4]), .axi_off_arready(1'b1), .axi_off_araddr(), .axi_off_arid(), .axi_off_arlen(),
    .axi_off_arsize(), .axi_off_arburst(), .axi_off_arcache(), .axi_off_arprot(),
    .axi_off_rvalid(1'b0), .axi_off_rready(rready[4]), .axi_off_rdata(512'd0), .axi_off_rid(6'd0),
    .axi_off_rresp(2'd0), .axi_off_rlast(1'b0),
    .axi_s0_arvalid(arvalid[0]), .axi_s0_arready(1'b1), .axi_s0_araddr(), .axi_s0_arid(), .axi_s0_arlen(),
    .axi_s0_arsize(), .axi_s0_arburst(), .axi_s0_arcache(), .axi_s0_arprot(),
    .axi_s0_rvalid(1'b0), .axi_s0_rready(rready[0]), .axi_s0_rdata(512'd0), .axi_s0_rid(11'd0),
    .axi_s0_rresp(2'd0), .axi_s0_rlast(1'b0),
    .out_s0_valid(out_valid[0]), .out_s0_data(), .out_s0_mask(), .out_s0_tag(), .out_s0_credit(1'b0),
    .out_s0_active(out_active[0]), .out_s0_ready(1'b0),
    .axi_s1_arvalid(arvalid[1]), .axi_s1_arready(1'b1), .axi_s1_araddr(), .axi_s1_arid(), .axi_s1_arlen(),
    .axi_s1_arsize(), .axi_s1_arburst(), .axi_s1_arcache(), .axi_s1_arprot(),
    .axi_s1_rvalid(1'b0), .axi_s1_rready(rready[1]), .axi_s1_rdata(512'd0), .axi_s1_rid(11'd0),
    .axi_s1_rresp(2'd0), .axi_s1_rlast(1'b0),
    .out_s1_valid(out_valid[1]), .out_s1_data(), .out_s1_mask(), .out_s1_tag(), .out_s1_credit(1'b0),
    .out_s1_active(out_active[1]), .out_s1_ready(1'b0),
    .axi_s2_arvalid(arvalid[2]), .axi_s2_arready(1'b1), .axi_s2_araddr(), .axi_s2_arid(), .axi_s2_arlen(),
    .axi_s2_arsize(), .axi_s2_arburst(), .axi_s2_arcache(), .axi_s2_arprot(),
    .axi_s2_rvalid(1'b0), .axi_s2_rready(rready[2]), .axi_s2_rdata(512'd0), .axi_s2_rid(11'd0),
    .axi_s2_rresp(2'd0), .axi_s2_rlast(1'b0),
    .out_s2_valid(out_valid[2]), .out_s2_data(), .out_s2_mask(), .out_s2_tag(), .out_s2_credit(1'b0),
    .out_s2_active(out_active[2]), .out_s2_ready(1'b0),
    .axi_s3_arvalid(arvalid[3]), .axi_s3_arready(1'b1), .axi_s3_araddr(), .axi_s3_arid(), .axi_s3_arlen(),
    .axi_s3_arsize(), .axi_s3_arburst(), .axi_s3_arcache(), .axi_s3_arprot(),
    .axi_s3_rvalid(1'b0), .axi_s3_rready(rready[3]), .axi_s3_rdata(512'd0), .axi_s3_rid(11'd0),
    .axi_s3_rresp(2'd0), .axi_s3_rlast(1'b0),
    .out_s3_valid(out_valid[3]), .out_s3_data(), .out_s3_mask(), .out_s3_tag(), .out_s3_credit(1'b0),
    .out_s3_active(out_active[3]), .out_s3_ready(1'b0)
  );

  logic [21:0] control;
  assign control = {fi_ready, fd_valid, ahb_hreadyout, ahb_hresp, ahb_irq, arvalid, rready, out_valid, out_active};

  int errors = 0;

  task automatic check_known(input string when);
    if ($isunknown(control)) begin
      $error("BENCH FAIL: control outputs unknown %s: %b", when, control);
      errors++;
    end
  endtask

  // reset for 20 clk cycles from an unknown start, then run idle
  initial begin
    repeat (20) @(posedge clk);
    #0.1;
    check_known("at the end of reset");
    rst_n = 1'b1;
    hresetn = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check_known($sformatf("%0d cycles after reset", cycle));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
