module gpf_config_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        update,
  input  logic [39:6] master_edge_base,
  input  logic [39:6] master_prop_base,
  input  logic [3:0]  master_arcache,
  input  logic [2:0]  master_arprot,
  output logic [39:6] edge_base,
  output logic [39:6] prop_base,
  output logic [3:0]  arcache,
  output logic [2:0]  arprot
);

  logic load;
  logic gated_clk;

  // the update and the reset arrive over a whole cycle of wire, so the gate opens a cycle later
  always_ff @(posedge clk) begin
    load <= update | !rst_n;
  end

  gpf_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    edge_base <= master_edge_base;
    prop_base <= master_prop_base;
    arcache <= master_arcache;
    arprot <= master_arprot;
  end

endmodule
