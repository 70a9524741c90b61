include = "signoff/gpf_slice.limits.toml"
design = "designs/gpf_slice.json"
patience = 3

# the updated kit: no SLVT sequential cell or clock gate and no sub-unit drive, and 10% more capacitance
# per unit length on M1 to M7. Its SLVT sequential Liberty holds no cell and is left out.
[[corner]]
name = "SS"
role = "slow"
lib = [
  "build/kit/lib/SS/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib",
  "build/kit/lib/SS/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib",
  "build/kit/lib/SS/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib",
  "build/kit/lib/SS/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib",
  "build/kit/lib/SS/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/kit/lib/SS/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = [
  "build/kit/lib/TT/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib",
  "build/kit/lib/TT/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib",
  "build/kit/lib/TT/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib",
  "build/kit/lib/TT/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib",
  "build/kit/lib/TT/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/kit/lib/TT/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = [
  "build/kit/lib/FF/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib",
  "build/kit/lib/FF/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib",
  "build/kit/lib/FF/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib",
  "build/kit/lib/FF/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib",
  "build/kit/lib/FF/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/kit/lib/FF/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib"]
rcx = "build/kit/rcx_patterns.rules"

[files]
synth = "build/gpf_slice/synth.v"
def = "build/gpf_slice-eco/final.def"
gds = "build/gpf_slice-eco/final.gds"

# The start is the signed-off layout as DEF, written in the same finishing step as its database, because
# the sign-off command reads no database of the router's own. Placement is not kept, because resized cells
# that grow are legalized and may move.
[frozen]
start = "build/gpf_slice/final.def"
keep = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/gpf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpf_slice_shift.sdc"]

# The SRAM macros' Liberty views are the kit's without their power (make macro-views), so that the
# specification's fixed power of each macro, power.macro_mw in the limits, is its whole power.
[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# scan flops and chain ports come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# each chain ends in a lockup latch that opens on the falling edge, so the next chain's first flop at the
# top or the tester's strobe never races the last flop of this one
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches at the chain outputs"

# every read is one line of 64 bytes as an incrementing burst
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize"]
reason = "AXI4 burst type INCR and size 64 bytes are fixed by the interface specification"

# reads are counted by beat and id, and errors by rresp[1] (SLVERR and DECERR)
[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "cfg_edge_base[0]", "cfg_edge_base[1]", "cfg_edge_base[2]", "cfg_edge_base[3]",
  "cfg_edge_base[4]", "cfg_edge_base[5]", "cfg_prop_base[0]", "cfg_prop_base[1]", "cfg_prop_base[2]",
  "cfg_prop_base[3]", "cfg_prop_base[4]", "cfg_prop_base[5]"]
reason = "rlast and rresp[0] carry nothing that the slice needs, and the bases are line aligned"

# the slice's own port budgets: the top's budget plus the strip wire on axi and out pins, and 55% of the
# period outside on the transport pins (commands, deltas, configuration, reset); see the constraints
[[timing.port]]
name = "axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "c*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "c*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"

# the slice's unit bench, with every chunk, pair and delta on this one slice
[[extra_bench]]
top = "gpf_slice_tb"
files = ["tb/unit/gpf_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=7"]
