{
 "top": "gpf_top",
 "files": [
  "rtl/common/gpf_pkg.sv",
  "rtl/common/gpf_clock_gate.sv",
  "rtl/common/gpf_reset_sync.sv",
  "rtl/common/gpf_sram_1r1w_128x64.sv",
  "rtl/common/gpf_sram_1r1w_64x64.sv",
  "rtl/common/gpf_sram_1rw_64x256.sv",
  "rtl/common/gpf_sync.sv",
  "rtl/slice/gpf_cmd_queue.sv",
  "rtl/slice/gpf_edge_buffer.sv",
  "rtl/slice/gpf_edge_dispatch.sv",
  "rtl/slice/gpf_edge_streamer.sv",
  "rtl/slice/gpf_fill_buffer.sv",
  "rtl/slice/gpf_lane.sv",
  "rtl/slice/gpf_lane_fifo.sv",
  "rtl/slice/gpf_lane_free_slots.sv",
  "rtl/slice/gpf_output_merger.sv",
  "rtl/slice/gpf_read_port.sv",
  "rtl/slice/gpf_slice.sv",
  "rtl/top/gpf_completion.sv",
  "rtl/top/gpf_config_copy.sv",
  "rtl/top/gpf_distributor.sv",
  "rtl/top/gpf_intake.sv",
  "rtl/top/gpf_offset_buffer.sv",
  "rtl/top/gpf_offset_reader.sv",
  "rtl/top/gpf_regs.sv",
  "rtl/top/gpf_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gpf_tb",
  "files": [
   "model/gpf_ref_model.sv",
   "tb/gpf_tb_pkg.sv",
   "tb/gpf_axi_memory.sv",
   "tb/gpf_array_model.sv",
   "tb/gpf_ahb_master.sv",
   "tb/gpf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random",
   "+test=interleave",
   "+test=drain_race",
   "+test=credit",
   "+test=core_reset",
   "+test=ahb_reset",
   "+test=errors",
   "+test=corners",
   "+test=toggle,ahb_pipeline,config_refused,first_cycle",
   "+test=busy_open"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gpf_ref_model.sv",
 "macros": [
  "gpf_slice",
  "fakeram7_64x256",
  "fakeregfile_64x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/gpf_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "lookups_per_lane_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}