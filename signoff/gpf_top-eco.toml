include = "signoff/gpf_top.limits.toml"
design = "design.json"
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
synth = "build/gpf_top/synth.v"
def = "build/gpf_top-eco/final.def"
gds = "build/gpf_top-eco/final.gds"

# The start is the signed-off layout as DEF, written in the same finishing step as its database, because
# the sign-off command reads no database of the router's own. Placement is not kept, because resized cells
# that grow are legalized and may move.
[frozen]
start = "build/gpf_top/final.def"
keep = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/gpf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpf_top_shift.sdc"]

# the hardened slice after its own ECO
[[macro]]
name = "gpf_slice"
lef = "build/gpf_slice-eco/gpf_slice.lef"
gds = "build/gpf_slice-eco/final.gds"
lib = { slow = "build/gpf_slice-eco/gpf_slice_slow.lib", typical = "build/gpf_slice-eco/gpf_slice_typical.lib", fast = "build/gpf_slice-eco/gpf_slice_fast.lib" }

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

# the top's two chain ends, one a clock, open on the falling edge
[[allow]]
what = "latch"
names = ["scan_lockup_32", "scan_lockup_33"]
reason = "scan lockup latches at the chain outputs of the core and fabric clocks"

[[allow]]
what = "constant_output"
names = ["axi_off_arburst", "axi_off_arsize", "axi_s0_arburst", "axi_s0_arsize", "axi_s1_arburst", "axi_s1_arsize",
  "axi_s2_arburst", "axi_s2_arsize", "axi_s3_arburst", "axi_s3_arsize"]
reason = "every AXI4 read is an incrementing burst of 64-byte beats, as the interface specification fixes"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "axi_off_rresp[0]"]
reason = "registers are word aligned, htrans[1] alone tells a transfer from IDLE and BUSY, and rresp[1] flags both error responses"

# clock domain crossings between the fabric clock (hclk) and the core clock (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_request", "u_regs.cross_request", "u_regs.cross_seen", "u_regs.status_request", "u_regs.status_seen"]
reason = "request and acknowledge toggles of the register crossing, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_up", "u_regs.hclk_up"]
reason = "each side's out-of-reset flag, synchronised on the other side, where it holds that side's crossing logic in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_data", "u_regs.cross_mask"]
to = ["u_regs.cfg_arcache", "u_regs.cfg_arprot", "u_regs.cfg_edge_base", "u_regs.cfg_enable", "u_regs.cfg_off_base", "u_regs.cfg_prop_base"]
reason = "held register words, copied only when the synchronised cross_request toggle differs from cross_seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
to = ["u_regs.status_copy"]
reason = "held status word, copied only when the synchronised status_request toggle differs from status_seen"

# asynchronous resets, each released through its own synchroniser
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync_hclk.stage1", "u_reset_sync_hclk.stage2"]
reason = "fabric reset, asserted asynchronously and released through a two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_axi_off.stage1", "u_reset_sync_axi_off.stage2", "u_reset_sync_axi_s*.stage*", "u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
reason = "core reset, asserted asynchronously and released through two-stage reset synchronisers, one for the core and one for each AXI4 port"

# budgets the locked limits leave open: scan pins in functional mode, functional pins in shift mode,
# and the drivers of the clock and reset ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fi_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fd_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst*n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx4_ASAP7_75t_R"

# bumps: one of each rail every 50 um on its M9 straps, as the specification's power grid plans;
# written by python3 scripts/bump_sources.py build/gpf_top/final.def
[power]
sources.VDD = [["M9", 5.340, 20.540], ["M9", 5.340, 70.540], ["M9", 5.340, 120.540], ["M9", 5.340, 170.540], ["M9", 5.340, 220.540], ["M9", 5.340, 270.540], ["M9", 5.340, 320.540], ["M9", 55.740, 20.540], ["M9", 55.740, 70.540], ["M9", 55.740, 120.540], ["M9", 55.740, 170.540], ["M9", 55.740, 220.540], ["M9", 55.740, 270.540], ["M9", 55.740, 320.540], ["M9", 106.140, 20.540], ["M9", 106.140, 70.540], ["M9", 106.140, 120.540], ["M9", 106.140, 170.540], ["M9", 106.140, 220.540], ["M9", 106.140, 270.540], ["M9", 106.140, 320.540], ["M9", 156.540, 20.540], ["M9", 156.540, 70.540], ["M9", 156.540, 120.540], ["M9", 156.540, 170.540], ["M9", 156.540, 220.540], ["M9", 156.540, 270.540], ["M9", 156.540, 320.540], ["M9", 206.940, 20.540], ["M9", 206.940, 70.540], ["M9", 206.940, 120.540], ["M9", 206.940, 170.540], ["M9", 206.940, 220.540], ["M9", 206.940, 270.540], ["M9", 206.940, 320.540], ["M9", 257.340, 20.540], ["M9", 257.340, 70.540], ["M9", 257.340, 120.540], ["M9", 257.340, 170.540], ["M9", 257.340, 220.540], ["M9", 257.340, 270.540], ["M9", 257.340, 320.540], ["M9", 307.740, 20.540], ["M9", 307.740, 70.540], ["M9", 307.740, 120.540], ["M9", 307.740, 170.540], ["M9", 307.740, 220.540], ["M9", 307.740, 270.540], ["M9", 307.740, 320.540], ["M9", 358.140, 20.540], ["M9", 358.140, 70.540], ["M9", 358.140, 120.540], ["M9", 358.140, 170.540], ["M9", 358.140, 220.540], ["M9", 358.140, 270.540], ["M9", 358.140, 320.540], ["M9", 408.540, 20.540], ["M9", 408.540, 70.540], ["M9", 408.540, 120.540], ["M9", 408.540, 170.540], ["M9", 408.540, 220.540], ["M9", 408.540, 270.540], ["M9", 408.540, 320.540], ["M9", 458.940, 20.540], ["M9", 458.940, 70.540], ["M9", 458.940, 120.540], ["M9", 458.940, 170.540], ["M9", 458.940, 220.540], ["M9", 458.940, 270.540], ["M9", 458.940, 320.540], ["M9", 509.340, 20.540], ["M9", 509.340, 70.540], ["M9", 509.340, 120.540], ["M9", 509.340, 170.540], ["M9", 509.340, 220.540], ["M9", 509.340, 270.540], ["M9", 509.340, 320.540]]
sources.VSS = [["M9", 2.540, 17.740], ["M9", 2.540, 67.740], ["M9", 2.540, 117.740], ["M9", 2.540, 167.740], ["M9", 2.540, 217.740], ["M9", 2.540, 267.740], ["M9", 2.540, 317.740], ["M9", 52.940, 17.740], ["M9", 52.940, 67.740], ["M9", 52.940, 117.740], ["M9", 52.940, 167.740], ["M9", 52.940, 217.740], ["M9", 52.940, 267.740], ["M9", 52.940, 317.740], ["M9", 103.340, 17.740], ["M9", 103.340, 67.740], ["M9", 103.340, 117.740], ["M9", 103.340, 167.740], ["M9", 103.340, 217.740], ["M9", 103.340, 267.740], ["M9", 103.340, 317.740], ["M9", 153.740, 17.740], ["M9", 153.740, 67.740], ["M9", 153.740, 117.740], ["M9", 153.740, 167.740], ["M9", 153.740, 217.740], ["M9", 153.740, 267.740], ["M9", 153.740, 317.740], ["M9", 204.140, 17.740], ["M9", 204.140, 67.740], ["M9", 204.140, 117.740], ["M9", 204.140, 167.740], ["M9", 204.140, 217.740], ["M9", 204.140, 267.740], ["M9", 204.140, 317.740], ["M9", 254.540, 17.740], ["M9", 254.540, 67.740], ["M9", 254.540, 117.740], ["M9", 254.540, 167.740], ["M9", 254.540, 217.740], ["M9", 254.540, 267.740], ["M9", 254.540, 317.740], ["M9", 304.940, 17.740], ["M9", 304.940, 67.740], ["M9", 304.940, 117.740], ["M9", 304.940, 167.740], ["M9", 304.940, 217.740], ["M9", 304.940, 267.740], ["M9", 304.940, 317.740], ["M9", 355.340, 17.740], ["M9", 355.340, 67.740], ["M9", 355.340, 117.740], ["M9", 355.340, 167.740], ["M9", 355.340, 217.740], ["M9", 355.340, 267.740], ["M9", 355.340, 317.740], ["M9", 405.740, 17.740], ["M9", 405.740, 67.740], ["M9", 405.740, 117.740], ["M9", 405.740, 167.740], ["M9", 405.740, 217.740], ["M9", 405.740, 267.740], ["M9", 405.740, 317.740], ["M9", 456.140, 17.740], ["M9", 456.140, 67.740], ["M9", 456.140, 117.740], ["M9", 456.140, 167.740], ["M9", 456.140, 217.740], ["M9", 456.140, 267.740], ["M9", 456.140, 317.740], ["M9", 506.540, 17.740], ["M9", 506.540, 67.740], ["M9", 506.540, 117.740], ["M9", 506.540, 167.740], ["M9", 506.540, 217.740], ["M9", 506.540, 267.740], ["M9", 506.540, 317.740]]
