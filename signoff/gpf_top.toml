include = "signoff/gpf_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/gpf_top/synth.v"
def = "build/gpf_top/final.def"
gds = "build/gpf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gpf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpf_top_shift.sdc"]

# the hardened slice, as the slice's own run leaves it
[[macro]]
name = "gpf_slice"
lef = "build/gpf_slice/gpf_slice.lef"
gds = "build/gpf_slice/final.gds"
lib = { slow = "build/gpf_slice/gpf_slice_slow.lib", typical = "build/gpf_slice/gpf_slice_typical.lib", fast = "build/gpf_slice/gpf_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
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
sources.VDD = [["M9", 8.140, 20.640], ["M9", 8.140, 70.640], ["M9", 8.140, 120.640], ["M9", 8.140, 170.640], ["M9", 8.140, 220.640], ["M9", 8.140, 270.640], ["M9", 8.140, 320.640], ["M9", 58.140, 20.640], ["M9", 58.140, 70.640], ["M9", 58.140, 120.640], ["M9", 58.140, 170.640], ["M9", 58.140, 220.640], ["M9", 58.140, 270.640], ["M9", 58.140, 320.640], ["M9", 108.140, 20.640], ["M9", 108.140, 70.640], ["M9", 108.140, 120.640], ["M9", 108.140, 170.640], ["M9", 108.140, 220.640], ["M9", 108.140, 270.640], ["M9", 108.140, 320.640], ["M9", 158.140, 20.640], ["M9", 158.140, 70.640], ["M9", 158.140, 120.640], ["M9", 158.140, 170.640], ["M9", 158.140, 220.640], ["M9", 158.140, 270.640], ["M9", 158.140, 320.640], ["M9", 208.140, 20.640], ["M9", 208.140, 70.640], ["M9", 208.140, 120.640], ["M9", 208.140, 170.640], ["M9", 208.140, 220.640], ["M9", 208.140, 270.640], ["M9", 208.140, 320.640], ["M9", 258.140, 20.640], ["M9", 258.140, 70.640], ["M9", 258.140, 120.640], ["M9", 258.140, 170.640], ["M9", 258.140, 220.640], ["M9", 258.140, 270.640], ["M9", 258.140, 320.640], ["M9", 308.140, 20.640], ["M9", 308.140, 70.640], ["M9", 308.140, 120.640], ["M9", 308.140, 170.640], ["M9", 308.140, 220.640], ["M9", 308.140, 270.640], ["M9", 308.140, 320.640], ["M9", 358.140, 20.640], ["M9", 358.140, 70.640], ["M9", 358.140, 120.640], ["M9", 358.140, 170.640], ["M9", 358.140, 220.640], ["M9", 358.140, 270.640], ["M9", 358.140, 320.640], ["M9", 408.140, 20.640], ["M9", 408.140, 70.640], ["M9", 408.140, 120.640], ["M9", 408.140, 170.640], ["M9", 408.140, 220.640], ["M9", 408.140, 270.640], ["M9", 408.140, 320.640], ["M9", 458.140, 20.640], ["M9", 458.140, 70.640], ["M9", 458.140, 120.640], ["M9", 458.140, 170.640], ["M9", 458.140, 220.640], ["M9", 458.140, 270.640], ["M9", 458.140, 320.640], ["M9", 508.140, 20.640], ["M9", 508.140, 70.640], ["M9", 508.140, 120.640], ["M9", 508.140, 170.640], ["M9", 508.140, 220.640], ["M9", 508.140, 270.640], ["M9", 508.140, 320.640]]
sources.VSS = [["M9", 5.540, 18.040], ["M9", 5.540, 68.040], ["M9", 5.540, 118.040], ["M9", 5.540, 168.040], ["M9", 5.540, 218.040], ["M9", 5.540, 268.040], ["M9", 5.540, 318.040], ["M9", 55.540, 18.040], ["M9", 55.540, 68.040], ["M9", 55.540, 118.040], ["M9", 55.540, 168.040], ["M9", 55.540, 218.040], ["M9", 55.540, 268.040], ["M9", 55.540, 318.040], ["M9", 105.540, 18.040], ["M9", 105.540, 68.040], ["M9", 105.540, 118.040], ["M9", 105.540, 168.040], ["M9", 105.540, 218.040], ["M9", 105.540, 268.040], ["M9", 105.540, 318.040], ["M9", 155.540, 18.040], ["M9", 155.540, 68.040], ["M9", 155.540, 118.040], ["M9", 155.540, 168.040], ["M9", 155.540, 218.040], ["M9", 155.540, 268.040], ["M9", 155.540, 318.040], ["M9", 205.540, 18.040], ["M9", 205.540, 68.040], ["M9", 205.540, 118.040], ["M9", 205.540, 168.040], ["M9", 205.540, 218.040], ["M9", 205.540, 268.040], ["M9", 205.540, 318.040], ["M9", 255.540, 18.040], ["M9", 255.540, 68.040], ["M9", 255.540, 118.040], ["M9", 255.540, 168.040], ["M9", 255.540, 218.040], ["M9", 255.540, 268.040], ["M9", 255.540, 318.040], ["M9", 305.540, 18.040], ["M9", 305.540, 68.040], ["M9", 305.540, 118.040], ["M9", 305.540, 168.040], ["M9", 305.540, 218.040], ["M9", 305.540, 268.040], ["M9", 305.540, 318.040], ["M9", 355.540, 18.040], ["M9", 355.540, 68.040], ["M9", 355.540, 118.040], ["M9", 355.540, 168.040], ["M9", 355.540, 218.040], ["M9", 355.540, 268.040], ["M9", 355.540, 318.040], ["M9", 405.540, 18.040], ["M9", 405.540, 68.040], ["M9", 405.540, 118.040], ["M9", 405.540, 168.040], ["M9", 405.540, 218.040], ["M9", 405.540, 268.040], ["M9", 405.540, 318.040], ["M9", 455.540, 18.040], ["M9", 455.540, 68.040], ["M9", 455.540, 118.040], ["M9", 455.540, 168.040], ["M9", 455.540, 218.040], ["M9", 455.540, 268.040], ["M9", 455.540, 318.040], ["M9", 505.540, 18.040], ["M9", 505.540, 68.040], ["M9", 505.540, 118.040], ["M9", 505.540, 168.040], ["M9", 505.540, 218.040], ["M9", 505.540, 268.040], ["M9", 505.540, 318.040]]
