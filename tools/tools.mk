FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl

# place and route
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# the tree builder's own options by level (flow/cts.tcl reads them as CTS_TOOL_ARGS): a limit on skew, and
# at the top copies of the clock gates, so that each copy drives a smaller gated tree and is clocked closer
# to its registers. The top's limit follows the builder's own estimate of what routing adds (CTS-0911).
PNR_TREE_ARGS_gpf_slice := -max_skew 25
PNR_TREE_ARGS_gpf_top := -clone_clock_gates -max_skew 100

# repair settings that only this router has, sourced before the first repair of each level (flow/place.tcl)
PNR_REPAIR_SETTINGS := tools/repair_settings.tcl

# reading one window of a workload VCD for the power targets (scripts/targets/idle_power.tcl)
PNR_ACTIVITY_HOOK := tools/activity.tcl

# instance powers and feed points for the static drop of the flat IR-drop target (scripts/targets/flat_ir.tcl)
PNR_GRID_DROP_HOOK := tools/grid_drop.tcl

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim
# four-state run of a file list and a top module; exits 1 on $$error
SIM_FOUR_STATE = $(SIM) sim -f $(1) --top $(2) --seed 1

# equivalence
EQUIV := eqcheck
EQUIV_RUN = sh tools/equiv.sh
EQUIV_WALL_S ?= 3000
EQUIV_THREADS ?= 4
export EQUIV_WALL_S EQUIV_THREADS

# scan shift simulation of a placed netlist: cell models without specify blocks, four states from X
SIM_NETLIST = $(SIM) sim -nospecify --seed 1 --threads 4

# gate-level workload runs of the power targets (scripts/targets): a file list with the testbench and the
# dump module as tops, registers from all ones as in the gate-level check, no specify blocks
SIM_GATE_THREADS := 4
SIM_GATE_RUN = $(SIM) sim -f $(1) --top gpf_tb --top power_dump --timescale 1ns/1ps -nospecify -initreg 1 --threads $(SIM_GATE_THREADS)

# the kit-update ECO and its views, on 4 threads; its repair takes the router's own options (flow/eco_update.tcl
# reads them as ECO_TOOL_ARGS): no cell moves and no new placement, so that only new and resized cells are
# legalized, and no rebuilt logic
PNR_ECO_THREADS := 4
PNR_ECO_RUN = $(PNR) -exit -no_splash -threads $(PNR_ECO_THREADS)
PNR_ECO_TOOL_ARGS := -skip_cell_moves -skip_placing_again -skip_remap
# hold repair pads only the ends that miss (ECO_HOLD_TOOL_ARGS): at the top, padding the ends that meet hold
# narrowly took 1,973 buffers where 93 mended every miss
PNR_ECO_HOLD_ARGS := -hold_missed_only
