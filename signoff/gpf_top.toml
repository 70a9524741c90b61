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
