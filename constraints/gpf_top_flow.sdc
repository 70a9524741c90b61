# The flow repairs on the functional constraints with scan_en free, so that the shift paths into the scan
# enables get their hold repair too. Sign-off holds scan_en by case analysis in each mode. Shift runs at
# 10 ns, eleven core periods, so the setup of scan_en is taken at that distance here, and its hold stays at
# the launching edge.
source constraints/gpf_top_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_multicycle_path 11 -setup -from [get_ports scan_en]
set_multicycle_path 10 -hold -from [get_ports scan_en]

# The chain inputs reach only scan flops' SI pins and the slices' chain inputs, which capture them in
# shift alone, so their setup is taken at the shift distance as well.
set_multicycle_path 11 -setup -from [get_ports scan_in*]
set_multicycle_path 10 -hold -from [get_ports scan_in*]

# the hclk registers' scan enables count from the hclk tree, which the shift mode times; the core
# reference given here is no launch for them
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
