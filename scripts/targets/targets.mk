# the project's own target checks; each writes $(TARGETS)/NAME.txt, a figure a line
TARGETS := $(BUILD)/targets
TARGET_STAGE ?= final
TARGET_CORNERS := slow fast typical
TARGET_MODES := func shift

# final: routed netlists, databases and SPEF (one extraction serves every corner); cts: the tree databases
# with estimated wires, for the port-register skew alone; placed: placed netlists and databases,
# estimated wires, ideal clocks
ifeq ($(TARGET_STAGE),final)
target_netlist = $(BUILD)/$(1)/final.v
target_db = $(BUILD)/$(1)/final.odb
target_spef = $(BUILD)/$(1)/final.spef
TARGET_CLOCKS := propagated
else ifeq ($(TARGET_STAGE),cts)
target_netlist = $(BUILD)/$(1)/cts.v
target_db = $(BUILD)/$(1)/cts.odb
target_spef = $(TARGETS)/estimated/$(1)_cts.spef
TARGET_CLOCKS := propagated
else
target_netlist = $(BUILD)/$(1)/place.v
target_db = $(BUILD)/$(1)/place.odb
target_spef = $(TARGETS)/estimated/$(1)_place.spef
TARGET_CLOCKS := ideal
endif

.PHONY: targets targets-flat targets-vt targets-power targets-skew targets-outline targets-ir targets-port-logic
.PHONY: targets-bad targets-bad-flat targets-bad-vt targets-bad-power targets-bad-skew targets-bad-outline targets-bad-ir
.PHONY: targets-bad-port-logic
targets targets-%: PNR_THREADS = 4

# make -k targets runs every check past a miss
targets: targets-flat targets-vt targets-power targets-skew targets-outline targets-ir targets-port-logic

# wire estimates of a level that has no extracted parasitics yet
$(TARGETS)/estimated/%.spef:
	@mkdir -p $(dir $@)
	level=$$(echo $* | sed 's/_[a-z]*$$//'); stage=$$(echo $* | sed 's/.*_//'); \
	LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SLICE_LIB_DIR=$(SLICE) CORNER=typical \
	  PLACED_DB=$(BUILD)/$$level/$$stage.odb PLACED_SPEF=$@ \
	  $(PNR_RUN) scripts/targets/placed_spef.tcl > $(@:.spef=.log) 2>&1

estimated_spef = $(if $(filter final,$(TARGET_STAGE)),,$(call target_spef,gpf_slice) $(call target_spef,gpf_top))

# flat timing across the slices, and the top with the slice's timing views, one corner a session
targets-flat: $(estimated_spef)
	@mkdir -p $(TARGETS)
	@status=0; for view in flat view; do for mode in $(TARGET_MODES); do for corner in $(TARGET_CORNERS); do \
	  name=flat_timing_$${view}_$${mode}_$$corner; \
	  LEVEL=gpf_top BUILD_DIR=$(TOP) SLICE_LIB_DIR=$(SLICE) CORNER=$$corner FLAT_VIEW=$$view FLAT_MODE=$$mode \
	    FLAT_CLOCKS=$(TARGET_CLOCKS) FLAT_TOP_NETLIST=$(call target_netlist,gpf_top) \
	    FLAT_SLICE_NETLIST=$(call target_netlist,gpf_slice) \
	    FLAT_TOP_SPEF=$(call target_spef,gpf_top,$$corner) FLAT_SLICE_SPEF=$(call target_spef,gpf_slice,$$corner) \
	    FLAT_REPORT=$(TARGETS)/$$name.txt $(PNR_RUN) scripts/targets/flat_timing.tcl > $(TARGETS)/$$name.log 2>&1 || status=1; \
	  grep -E ' (PASS|FAIL)' $(TARGETS)/$$name.log || tail -n 3 $(TARGETS)/$$name.log; \
	done; done; done; exit $$status

targets-vt:
	python3 scripts/targets/vt_share.py --top $(call target_netlist,gpf_top) --slice $(call target_netlist,gpf_slice) \
	  --report $(TARGETS)/vt_share.txt

# idle and full-load standard-cell power from a gate-level workload run of each level in the top's bench
POWER_PLUSARGS := +test=workload +period_ns=0.909
POWER := $(TARGETS)/power

targets-power: $(estimated_spef)
	@mkdir -p $(POWER)
	@status=0; for level in gpf_slice gpf_top; do \
	  case $$level in gpf_slice) netlist=$(call target_netlist,gpf_slice);; *) netlist=$(call target_netlist,gpf_top);; esac; \
	  case $$level in gpf_slice) spef=$(call target_spef,gpf_slice,typical);; *) spef=$(call target_spef,gpf_top,typical);; esac; \
	  python3 scripts/targets/idle_power.py files --level $$level --netlist $$netlist --out $(POWER)/$$level || exit 1; \
	  start=$$(date +%s); \
	  $(call SIM_GATE_RUN,$(POWER)/$$level/files.f) $(POWER_PLUSARGS) +power_vcd=$(POWER)/$$level.vcd \
	    > $(POWER)/$$level.log 2>&1 || { echo "$$level: the workload run failed"; tail -n 5 $(POWER)/$$level.log; exit 1; }; \
	  echo "$$level: workload run $$(( $$(date +%s) - start )) s"; \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SLICE_LIB_DIR=$(SLICE) CORNER=typical POWER_NETLIST=$$netlist \
	    POWER_SPEF=$$spef POWER_VCD=$(POWER)/$$level.vcd POWER_BENCH_LOG=$(POWER)/$$level.log \
	    POWER_REPORT=$(TARGETS)/idle_power_$$level.txt ACTIVITY_HOOK=$(PNR_ACTIVITY_HOOK) \
	    $(PNR_RUN) scripts/targets/idle_power.tcl > $(TARGETS)/idle_power_$$level.log 2>&1 || status=1; \
	  grep -E ' (PASS|FAIL)' $(TARGETS)/idle_power_$$level.log || tail -n 3 $(TARGETS)/idle_power_$$level.log; \
	done; \
	python3 scripts/targets/idle_power.py block --slice-figures $(TARGETS)/idle_power_gpf_slice.figures \
	  --top-figures $(TARGETS)/idle_power_gpf_top.figures --top-netlist $(call target_netlist,gpf_top) \
	  --report $(TARGETS)/idle_power.txt || status=1; \
	exit $$status

# port-register skew of each level at every corner
targets-skew:
	@mkdir -p $(TARGETS)
	@status=0; for level in gpf_slice gpf_top; do for corner in $(TARGET_CORNERS); do \
	  case $$level in gpf_slice) db=$(call target_db,gpf_slice);; *) db=$(call target_db,gpf_top);; esac; \
	  spef=$$( [ "$(TARGET_STAGE)" = final ] && echo $(BUILD)/$$level/final.spef ); \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SLICE_LIB_DIR=$(SLICE) CORNER=$$corner PORT_SKEW_DB=$$db \
	    PORT_SKEW_SPEF=$$spef PORT_SKEW_CLOCKS=$(TARGET_CLOCKS) PORT_SKEW_REPORT=$(TARGETS)/port_skew_$${level}_$$corner.txt \
	    $(PNR_RUN) scripts/targets/port_skew.tcl > $(TARGETS)/port_skew_$${level}_$$corner.log 2>&1 || status=1; \
	  grep -E ' (PASS|FAIL)' $(TARGETS)/port_skew_$${level}_$$corner.log || tail -n 3 $(TARGETS)/port_skew_$${level}_$$corner.log; \
	done; done; exit $$status

# outline and utilization of each level
targets-outline:
	@mkdir -p $(TARGETS)
	@status=0; for level in gpf_slice gpf_top; do \
	  case $$level in gpf_slice) db=$(call target_db,gpf_slice);; *) db=$(call target_db,gpf_top);; esac; \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level OUTLINE_DB=$$db OUTLINE_REPORT=$(TARGETS)/outline_$$level.txt \
	    $(PNR_RUN) scripts/targets/outline.tcl > $(TARGETS)/outline_$$level.log 2>&1 || status=1; \
	  grep -E ' (PASS|FAIL)' $(TARGETS)/outline_$$level.log || tail -n 3 $(TARGETS)/outline_$$level.log; \
	done; exit $$status

# logic between each port and its registers in the synthesized netlists, against the specification's
# exceptions; the slice is a hardened block at the top
PORT_LOGIC_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(foreach macro,$(MACRO_VIEW_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
port_logic = python3 scripts/targets/port_logic.py $(foreach lib,$(PORT_LOGIC_LIBERTY),--liberty $(lib))

targets-port-logic: synth-gpf_slice synth-gpf_top
	@mkdir -p $(TARGETS)
	@status=0; for level in gpf_slice gpf_top; do \
	  blocks=$$([ $$level = gpf_top ] && echo --block gpf_slice=$(SLICE)/synth.v); \
	  $(port_logic) --level $$level --netlist $(BUILD)/$$level/synth.v $$blocks \
	    --report $(TARGETS)/port_logic_$$level.txt > $(TARGETS)/port_logic_$$level.log 2>&1 || status=1; \
	  grep -E "^(failure|$$level)" $(TARGETS)/port_logic_$$level.log || tail -n 3 $(TARGETS)/port_logic_$$level.log; \
	done; exit $$status

# static IR drop across both levels, from the bumps to every cell: the routed slices' cells and supply
# wires put into the routed top, with each level's sign-off power report for the standard cells
FLAT_IR := $(TARGETS)/flat_ir
flat_ir_inputs = python3 scripts/targets/flat_ir.py --top-def $(TOP)/final.def --slice-def $(SLICE)/final.def \
	  --top-power $(BUILD)/signoff/gpf_top/power/instances.tsv \
	  --slice-power $(BUILD)/signoff/gpf_slice/power/instances.tsv --config signoff/gpf_top.toml --out $(FLAT_IR)
flat_ir_run = LEVEL=gpf_top BUILD_DIR=$(TOP) GRID_DROP_HOOK=$(PNR_GRID_DROP_HOOK) FLAT_IR_DIR=$(FLAT_IR) \
	  $(PNR_RUN) scripts/targets/flat_ir.tcl

targets-ir:
	@mkdir -p $(FLAT_IR)
	@if [ "$(TARGET_STAGE)" != final ]; then echo "targets-ir: the drop needs the routed levels (TARGET_STAGE=final)"; exit 1; fi
	@$(flat_ir_inputs) > $(TARGETS)/flat_ir_inputs.log 2>&1 || { cat $(TARGETS)/flat_ir_inputs.log; exit 1; }
	@status=0; FLAT_IR_REPORT=$(TARGETS)/flat_ir.txt $(flat_ir_run) > $(TARGETS)/flat_ir.log 2>&1 || status=1; \
	  grep -E ' (PASS|FAIL)' $(TARGETS)/flat_ir.log || tail -n 3 $(TARGETS)/flat_ir.log; exit $$status

# each check must fail on its bad case in tests/cases, with the figure that the case breaks
targets-bad: targets-bad-flat targets-bad-vt targets-bad-power targets-bad-skew targets-bad-outline targets-bad-ir \
  targets-bad-port-logic

# expect_miss: $(1) name, $(2) report, $(3) figure that must fail, $(4) command
define expect_miss
	@mkdir -p $(TARGETS)/bad
	@$(4) > $(TARGETS)/bad/$(1).log 2>&1; status=$$?; \
	  grep -E '^$(3) .* FAIL' $(2) || { echo "$(1): $(3) is not reported as a miss"; exit 1; }; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad case passed"; exit 1; fi; \
	  echo "$(1): failure detected, as expected"
endef

targets-bad-flat: $(estimated_spef)
	@mkdir -p $(TARGETS)/bad
	sh tests/cases/flat_timing_bare_slice.sh > $(TARGETS)/bad/bare_slice.spef
	$(call expect_miss,targets-bad-flat,$(TARGETS)/bad/flat_timing.txt,flat_func_slow_unannotated_loaded_drivers,\
	  LEVEL=gpf_top BUILD_DIR=$(TOP) SLICE_LIB_DIR=$(SLICE) CORNER=slow FLAT_VIEW=flat FLAT_MODE=func \
	  FLAT_CLOCKS=$(TARGET_CLOCKS) FLAT_TOP_NETLIST=$(call target_netlist,gpf_top) \
	  FLAT_SLICE_NETLIST=$(call target_netlist,gpf_slice) FLAT_TOP_SPEF=$(call target_spef,gpf_top,slow) \
	  FLAT_SLICE_SPEF=$(TARGETS)/bad/bare_slice.spef FLAT_REPORT=$(TARGETS)/bad/flat_timing.txt \
	  $(PNR_RUN) scripts/targets/flat_timing.tcl)

targets-bad-vt:
	$(call expect_miss,targets-bad-vt,$(TARGETS)/bad/vt_share.txt,slvt_share_slice_pct,\
	  python3 scripts/targets/vt_share.py --top tests/cases/vt_share_slvt_heavy.v \
	  --slice tests/cases/vt_share_slvt_heavy.v --report $(TARGETS)/bad/vt_share.txt)

# the workload's own activity from targets-power, read over a window that the case log puts in the busy part
targets-bad-power:
	$(call expect_miss,targets-bad-power,$(TARGETS)/bad/idle_power.txt,gpf_slice_idle_share_pct,\
	  LEVEL=gpf_slice BUILD_DIR=$(SLICE) CORNER=typical POWER_NETLIST=$(call target_netlist,gpf_slice) \
	  POWER_SPEF=$(call target_spef,gpf_slice,typical) POWER_VCD=$(POWER)/gpf_slice.vcd \
	  POWER_BENCH_LOG=tests/cases/idle_power_busy_window.txt POWER_REPORT=$(TARGETS)/bad/idle_power.txt \
	  $(PNR_RUN) scripts/targets/idle_power.tcl)

targets-bad-skew:
	$(call expect_miss,targets-bad-skew,$(TARGETS)/bad/port_skew.txt,gpf_slice_slow_north_max_ps,\
	  LEVEL=gpf_slice BUILD_DIR=$(SLICE) CORNER=slow PORT_SKEW_DB=$(call target_db,gpf_slice) \
	  PORT_SKEW_CLOCKS=$(TARGET_CLOCKS) PORT_SKEW_CASE=tests/cases/port_skew_late_register.tcl \
	  PORT_SKEW_REPORT=$(TARGETS)/bad/port_skew.txt $(PNR_RUN) scripts/targets/port_skew.tcl)

targets-bad-outline:
	$(call expect_miss,targets-bad-outline,$(TARGETS)/bad/outline.txt,gpf_top_channel_u_slice2_u_slice3_um,\
	  LEVEL=gpf_top BUILD_DIR=$(TOP) OUTLINE_DB=$(call target_db,gpf_top) \
	  OUTLINE_CASE=tests/cases/outline_wide_channel.tcl OUTLINE_REPORT=$(TARGETS)/bad/outline.txt \
	  $(PNR_RUN) scripts/targets/outline.tcl)

# the flat drop fed from one bump of each rail in the die's south-west corner, from targets-ir's inputs
targets-bad-ir:
	$(call expect_miss,targets-bad-ir,$(TARGETS)/bad/flat_ir.txt,flat_ir_VDD_pct,\
	  FLAT_IR_FEEDS=tests/cases/flat_ir_corner_bumps FLAT_IR_REPORT=$(TARGETS)/bad/flat_ir.txt $(flat_ir_run))

# the kit-update ECO of each level: no banned cell in its netlist, and every macro and slice where the
# signed-off layout has it
.PHONY: targets-eco targets-banned targets-macros targets-bad-banned targets-bad-macros
targets-eco: targets-banned targets-macros

targets-banned:
	python3 scripts/targets/banned_cells.py --netlist gpf_slice=$(BUILD)/gpf_slice-eco/final.v \
	  --netlist gpf_top=$(BUILD)/gpf_top-eco/final.v --banned $(BUILD)/kit/dont_use.txt \
	  --report $(TARGETS)/banned_cells.txt

targets-macros:
	@mkdir -p $(TARGETS)
	@status=0; for level in gpf_slice gpf_top; do \
	  python3 scripts/targets/macro_places.py --level $$level --start $(BUILD)/$$level/final.def \
	    --eco $(BUILD)/$$level-eco/final.def --report $(TARGETS)/macro_places_$$level.txt \
	    > $(TARGETS)/macro_places_$$level.log 2>&1 || status=1; \
	  grep -E ' FAIL|^[a-z_]+: [0-9]+ macros' $(TARGETS)/macro_places_$$level.log || tail -n 3 $(TARGETS)/macro_places_$$level.log; \
	done; exit $$status

# a slice with one banned cell of each class, and a top with a banned hold buffer
targets-bad-banned:
	$(call expect_miss,targets-bad-banned,$(TARGETS)/bad/banned_cells.txt,gpf_slice_banned_slvt_clock_gate,\
	  python3 scripts/targets/banned_cells.py --netlist gpf_slice=tests/cases/banned_cells.v \
	  --netlist gpf_top=tests/cases/banned_cells.v --banned tests/cases/banned_cells.txt \
	  --report $(TARGETS)/bad/banned_cells.txt)

# one sram flipped and one moved by a site, beside a standard cell that may move
targets-bad-macros:
	$(call expect_miss,targets-bad-macros,$(TARGETS)/bad/macro_places.txt,gpf_slice_macro_u_edge_buffer.u_sram_low.u_macro,\
	  python3 scripts/targets/macro_places.py --level gpf_slice --start tests/cases/macro_moved/start.def \
	  --eco tests/cases/macro_moved/eco.def --report $(TARGETS)/bad/macro_places.txt)
	@grep -E '^gpf_slice_macro_u_edge_buffer.u_sram_high.u_macro .* FAIL' $(TARGETS)/bad/macro_places.txt || \
	  { echo "targets-bad-macros: the flipped sram is not reported as a miss"; exit 1; }
# a slice input that reaches a NAND gate, then a table row that names no port, then no table at all
targets-bad-port-logic:
	$(call expect_miss,targets-bad-port-logic,$(TARGETS)/bad/port_logic.txt,ready_in,\
	  $(port_logic) --level gpf_slice --netlist tests/cases/port_logic_nand.v \
	  --spec tests/cases/port_logic_table.rst --report $(TARGETS)/bad/port_logic.txt)
	@grep -q '^listed_in .* LISTED' $(TARGETS)/bad/port_logic.txt || { echo "targets-bad-port-logic: the listed port is not excepted"; exit 1; }
	@for case in stale_row no_table; do \
	  $(port_logic) --level gpf_slice --netlist tests/cases/port_logic_nand.v --spec tests/cases/port_logic_$$case.rst \
	    --report $(TARGETS)/bad/port_logic_$$case.txt > $(TARGETS)/bad/port_logic_$$case.log 2>&1 && \
	    { echo "targets-bad-port-logic: the $$case case passed"; exit 1; }; \
	  grep '^failure table' $(TARGETS)/bad/port_logic_$$case.txt || { echo "targets-bad-port-logic: $$case is not reported"; exit 1; }; \
	done; echo "targets-bad-port-logic: the table's failures detected, as expected"
