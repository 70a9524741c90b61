include tools/tools.mk
-include model/murphi/model.mk

.DEFAULT_GOAL := all

BUILD := build
SLICE := $(BUILD)/gpf_slice
TOP := $(BUILD)/gpf_top

COMMON_RTL := rtl/common/gpf_pkg.sv $(filter-out rtl/common/gpf_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

.PHONY: all synth floorplan pdn scan place early equiv check-floorplan check-floorplan-bad clean-flow
.PHONY: synth-gpf_slice floorplan-gpf_slice pdn-gpf_slice scan-gpf_slice place-gpf_slice abstract-gpf_slice views-gpf_slice
.PHONY: cts-gpf_slice grt-gpf_slice route-gpf_slice cts-gpf_top grt-gpf_top route-gpf_top
.PHONY: synth-gpf_top floorplan-gpf_top pdn-gpf_top scan-gpf_top place-gpf_top
.PHONY: early-gpf_slice early-gpf_top equiv-gpf_slice equiv-gpf_top

all: place

synth: synth-gpf_slice synth-gpf_top
floorplan: floorplan-gpf_slice floorplan-gpf_top
pdn: pdn-gpf_slice pdn-gpf_top
scan: scan-gpf_slice scan-gpf_top
place: place-gpf_slice place-gpf_top

# A stage runs again only when the checksum of one of its inputs, or of its own command line, differs from
# that of its last good run. $(1) output, $(2) inputs, $(3) command. The checksums go to a file of the
# shell's own, so that make calls that run side by side can check the same stage.
define stage
	@mkdir -p $(dir $(1)); new=$(1).inputs.new.$$$$; \
	{ echo '$(3)' | sha256sum; sha256sum $(2); } > $$new; \
	if [ -f $(1) ] && cmp -s $$new $(1).inputs; then \
	  echo "$(1): inputs unchanged"; rm -f $$new; \
	else \
	  rm -f $(1).inputs; start=$$(date +%s); \
	  $(3) && mv $$new $(1).inputs && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(dir $(1))times.txt; \
	fi
endef

pnr_env = REPAIR_SETTINGS=$(PNR_REPAIR_SETTINGS) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FUNC=constraints/$(1)_func.sdc SDC_FLOW=constraints/$(1)_flow.sdc SLICE_LEF=$(SLICE)/gpf_slice.lef SLICE_LIB_DIR=$(SLICE)

# slice
synth-gpf_slice:
	$(call stage,$(SLICE)/synth.v,tools/synth.tcl constraints/gpf_slice_func.sdc $(SLICE_RTL),\
	$(SYNTH_RUN) gpf_slice $(SLICE) constraints/gpf_slice_func.sdc "" $(SLICE_RTL) > $(SLICE)/synth.log 2>&1)

floorplan-gpf_slice: synth-gpf_slice
	$(call stage,$(SLICE)/floorplan.odb,flow/floorplan.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc $(SLICE)/synth.v,\
	$(call pnr_env,gpf_slice) $(PNR_RUN) -log $(SLICE)/floorplan.log flow/floorplan.tcl > /dev/null)

pdn-gpf_slice: floorplan-gpf_slice
	$(call stage,$(SLICE)/pdn.odb,flow/pdn.tcl $(FLOW_COMMON) $(SLICE)/floorplan.odb,\
	$(call pnr_env,gpf_slice) $(PNR_RUN) -log $(SLICE)/pdn.log flow/pdn.tcl > /dev/null)

scan-gpf_slice: pdn-gpf_slice
	$(call stage,$(SLICE)/scan.odb,flow/scan_swap.tcl $(FLOW_COMMON) $(SLICE)/pdn.odb,\
	$(call pnr_env,gpf_slice) $(PNR_RUN) -log $(SLICE)/scan.log flow/scan_swap.tcl > /dev/null)

place-gpf_slice: scan-gpf_slice
	$(call stage,$(SLICE)/place.odb,flow/place.tcl $(PNR_REPAIR_SETTINGS) flow/scan_stitch.tcl flow/report.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc $(SLICE)/scan.odb,\
	$(call pnr_env,gpf_slice) $(PNR_RUN) -log $(SLICE)/place.log flow/place.tcl > /dev/null)

cts-gpf_slice: place-gpf_slice
	$(call stage,$(SLICE)/cts.odb,flow/cts.tcl flow/report.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc constraints/gpf_slice_flow.sdc $(SLICE)/place.odb,\
	$(call pnr_env,gpf_slice) CTS_TOOL_ARGS='$(PNR_TREE_ARGS_gpf_slice)' $(PNR_RUN) -log $(SLICE)/cts.log flow/cts.tcl > /dev/null)

grt-gpf_slice: cts-gpf_slice
	$(call stage,$(SLICE)/grt.odb,flow/grt.tcl flow/report.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc constraints/gpf_slice_flow.sdc $(SLICE)/cts.odb,\
	$(call pnr_env,gpf_slice) $(PNR_RUN) -log $(SLICE)/grt.log flow/grt.tcl > /dev/null)

route-gpf_slice: grt-gpf_slice
	$(call stage,$(SLICE)/route.odb,flow/route.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc constraints/gpf_slice_flow.sdc $(SLICE)/grt.odb,\
	$(call pnr_env,gpf_slice) $(PNR_RUN) -log $(SLICE)/route.log flow/route.tcl > /dev/null)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE = $(PYTHON_EXE) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty fake.+

# the routed ECO: a setup pass at the slow corner, then a hold pass at the fast one
eco-gpf_slice: route-gpf_slice
	$(call stage,$(SLICE)/eco_setup.odb,flow/eco.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc $(SLICE)/route.odb,\
	$(call pnr_env,gpf_slice) CORNER=slow ECO_PASS=setup ECO_START=$(SLICE)/route.odb ECO_TOOL_ARGS='$(PNR_ECO_TOOL_ARGS)' \
	  $(PNR_RUN) -log $(SLICE)/eco_setup.log flow/eco.tcl > /dev/null)
	$(call stage,$(SLICE)/eco.odb,flow/eco.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc $(SLICE)/eco_setup.odb,\
	$(call pnr_env,gpf_slice) CORNER=fast ECO_PASS=hold ECO_START=$(SLICE)/eco_setup.odb $(PNR_RUN) -log $(SLICE)/eco.log flow/eco.tcl > /dev/null)

finish-gpf_slice: eco-gpf_slice
	$(call stage,$(SLICE)/final.odb,flow/finish.tcl flow/settings.tcl $(SLICE)/eco.odb,\
	$(call pnr_env,gpf_slice) $(PNR_RUN) -log $(SLICE)/finish.log flow/finish.tcl > /dev/null)

gds-gpf_slice: finish-gpf_slice
	$(call stage,$(SLICE)/final.gds,flow/gds.py $(SLICE)/final.def,\
	$(GDS_MERGE) --def $(SLICE)/final.def --top gpf_slice --out $(SLICE)/final.gds > $(SLICE)/gds.log 2>&1)

# the slice's LEF and timing views, one corner a session, from the routed and extracted slice
abstract-gpf_slice: finish-gpf_slice
	$(call stage,$(SLICE)/gpf_slice_slow.lib,flow/views.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc $(SLICE)/final.odb $(SLICE)/final.spef,\
	$(call pnr_env,gpf_slice) CORNER=slow $(PNR_RUN) -log $(SLICE)/views_slow.log flow/views.tcl > /dev/null)

views-gpf_slice: abstract-gpf_slice
	$(call stage,$(SLICE)/gpf_slice_fast.lib,flow/views.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc $(SLICE)/final.odb $(SLICE)/final.spef,\
	$(call pnr_env,gpf_slice) CORNER=fast $(PNR_RUN) -log $(SLICE)/views_fast.log flow/views.tcl > /dev/null)
	$(call stage,$(SLICE)/gpf_slice_typical.lib,flow/views.tcl $(FLOW_COMMON) constraints/gpf_slice_func.sdc $(SLICE)/final.odb $(SLICE)/final.spef,\
	$(call pnr_env,gpf_slice) CORNER=typical $(PNR_RUN) -log $(SLICE)/views_typical.log flow/views.tcl > /dev/null)

# top, on the slice's abstract
synth-gpf_top:
	$(call stage,$(TOP)/synth.v,tools/synth.tcl constraints/gpf_top_func.sdc $(TOP_RTL),\
	$(SYNTH_RUN) gpf_top $(TOP) constraints/gpf_top_func.sdc gpf_slice $(TOP_RTL) > $(TOP)/synth.log 2>&1)

floorplan-gpf_top: synth-gpf_top abstract-gpf_slice
	$(call stage,$(TOP)/floorplan.odb,flow/floorplan.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc $(TOP)/synth.v $(SLICE)/gpf_slice.lef $(SLICE)/gpf_slice_slow.lib,\
	$(call pnr_env,gpf_top) $(PNR_RUN) -log $(TOP)/floorplan.log flow/floorplan.tcl > /dev/null)

pdn-gpf_top: floorplan-gpf_top
	$(call stage,$(TOP)/pdn.odb,flow/pdn.tcl $(FLOW_COMMON) $(TOP)/floorplan.odb,\
	$(call pnr_env,gpf_top) $(PNR_RUN) -log $(TOP)/pdn.log flow/pdn.tcl > /dev/null)

scan-gpf_top: pdn-gpf_top
	$(call stage,$(TOP)/scan.odb,flow/scan_swap.tcl $(FLOW_COMMON) $(TOP)/pdn.odb,\
	$(call pnr_env,gpf_top) $(PNR_RUN) -log $(TOP)/scan.log flow/scan_swap.tcl > /dev/null)

place-gpf_top: scan-gpf_top
	$(call stage,$(TOP)/place.odb,flow/place.tcl $(PNR_REPAIR_SETTINGS) flow/scan_stitch.tcl flow/report.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc $(TOP)/scan.odb $(SLICE)/gpf_slice_slow.lib,\
	$(call pnr_env,gpf_top) $(PNR_RUN) -log $(TOP)/place.log flow/place.tcl > /dev/null)

cts-gpf_top: place-gpf_top views-gpf_slice
	$(call stage,$(TOP)/cts.odb,flow/cts.tcl flow/report.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc constraints/gpf_top_flow.sdc $(TOP)/place.odb $(SLICE)/gpf_slice_slow.lib,\
	$(call pnr_env,gpf_top) CTS_TOOL_ARGS='$(PNR_TREE_ARGS_gpf_top)' $(PNR_RUN) -log $(TOP)/cts.log flow/cts.tcl > /dev/null)

grt-gpf_top: cts-gpf_top
	$(call stage,$(TOP)/grt.odb,flow/grt.tcl flow/report.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc constraints/gpf_top_flow.sdc $(TOP)/cts.odb $(SLICE)/gpf_slice_slow.lib,\
	$(call pnr_env,gpf_top) $(PNR_RUN) -log $(TOP)/grt.log flow/grt.tcl > /dev/null)

route-gpf_top: grt-gpf_top
	$(call stage,$(TOP)/route.odb,flow/route.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc constraints/gpf_top_flow.sdc $(TOP)/grt.odb $(SLICE)/gpf_slice_slow.lib,\
	$(call pnr_env,gpf_top) $(PNR_RUN) -log $(TOP)/route.log flow/route.tcl > /dev/null)

eco-gpf_top: route-gpf_top views-gpf_slice
	$(call stage,$(TOP)/eco_setup.odb,flow/eco.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc $(TOP)/route.odb $(SLICE)/gpf_slice_slow.lib,\
	$(call pnr_env,gpf_top) CORNER=slow ECO_PASS=setup ECO_START=$(TOP)/route.odb ECO_TOOL_ARGS='$(PNR_ECO_TOOL_ARGS)' \
	  $(PNR_RUN) -log $(TOP)/eco_setup.log flow/eco.tcl > /dev/null)
	$(call stage,$(TOP)/eco.odb,flow/eco.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc $(TOP)/eco_setup.odb $(SLICE)/gpf_slice_fast.lib,\
	$(call pnr_env,gpf_top) CORNER=fast ECO_PASS=hold ECO_START=$(TOP)/eco_setup.odb $(PNR_RUN) -log $(TOP)/eco.log flow/eco.tcl > /dev/null)

finish-gpf_top: eco-gpf_top
	$(call stage,$(TOP)/final.odb,flow/finish.tcl flow/settings.tcl $(TOP)/eco.odb,\
	$(call pnr_env,gpf_top) $(PNR_RUN) -log $(TOP)/finish.log flow/finish.tcl > /dev/null)

gds-gpf_top: finish-gpf_top gds-gpf_slice views-gpf_slice
	$(call stage,$(TOP)/final.gds,flow/gds.py $(TOP)/final.def $(SLICE)/final.gds $(SLICE)/gpf_slice.lef,\
	$(GDS_MERGE) --lef $(SLICE)/gpf_slice.lef --block gpf_slice=$(SLICE)/final.gds --def $(TOP)/final.def --top gpf_top --out $(TOP)/final.gds > $(TOP)/gds.log 2>&1)

report-gpf_top: finish-gpf_top views-gpf_slice
	$(call stage,$(TOP)/final_timing_slow.txt,flow/views.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc $(TOP)/final.odb $(TOP)/final.spef $(SLICE)/gpf_slice_slow.lib,\
	$(call pnr_env,gpf_top) CORNER=slow $(PNR_RUN) -log $(TOP)/views_slow.log flow/views.tcl > /dev/null)
	$(call stage,$(TOP)/final_timing_fast.txt,flow/views.tcl $(FLOW_COMMON) constraints/gpf_top_func.sdc $(TOP)/final.odb $(TOP)/final.spef $(SLICE)/gpf_slice_fast.lib,\
	$(call pnr_env,gpf_top) CORNER=fast $(PNR_RUN) -log $(TOP)/views_fast.log flow/views.tcl > /dev/null)

# every level to gds
.PHONY: eco-gpf_slice eco-gpf_top finish-gpf_slice gds-gpf_slice finish-gpf_top gds-gpf_top report-gpf_top gds
gds: gds-gpf_slice gds-gpf_top

# one mode's constraints of a routed level, written whole at the slow corner as the view stages write the
# functional ones: $(1) folder, $(2) level, $(3) folder of the slice's timing views, $(4) mode
mode_sdc = $(call stage,$(1)/final_$(4).sdc,flow/mode_sdc.tcl $(FLOW_COMMON) constraints/$(2)_$(4).sdc \
	constraints/$(2)_func.sdc $(1)/final.odb $(1)/final.spef $(if $(filter gpf_top,$(2)),$(3)/gpf_slice_slow.lib),\
	LEVEL=$(2) BUILD_DIR=$(1) SLICE_LIB_DIR=$(3) SDC_MODE=$(4) $(PNR_RUN) -log $(1)/sdc_$(4).log flow/mode_sdc.tcl > /dev/null)

.PHONY: sdc-gpf_slice sdc-gpf_top sdc-eco handoff-views handoff handoff-eco
sdc-gpf_slice sdc-gpf_top sdc-eco: private PNR_THREADS = 4

sdc-gpf_slice: finish-gpf_slice
	$(call mode_sdc,$(SLICE),gpf_slice,$(SLICE),shift)

sdc-gpf_top: finish-gpf_top views-gpf_slice
	$(call mode_sdc,$(TOP),gpf_top,$(SLICE),shift)

# the hand-off views of a design, from its slice and top folders and their sign-off runs, which are
# $(SIGNOFF_OUT)/<folder name>; the collection fails on any view or report that is missing
HANDOFF := $(BUILD)/handoff
SIGNOFF_OUT ?= $(BUILD)/signoff
HANDOFF_SOURCES_frozen := $(SLICE) $(TOP)
HANDOFF_SOURCES_eco := $(BUILD)/gpf_slice-eco $(BUILD)/gpf_top-eco
handoff_collect = python3 scripts/handoff.py --out $(HANDOFF)/$(1) \
	--slice $(word 1,$(HANDOFF_SOURCES_$(1))) --top $(word 2,$(HANDOFF_SOURCES_$(1))) \
	--slice-signoff $(SIGNOFF_OUT)/$(notdir $(word 1,$(HANDOFF_SOURCES_$(1)))) \
	--top-signoff $(SIGNOFF_OUT)/$(notdir $(word 2,$(HANDOFF_SOURCES_$(1))))

handoff-views: gds-gpf_top views-gpf_slice report-gpf_top sdc-gpf_slice sdc-gpf_top

handoff: handoff-views
	$(call handoff_collect,frozen)

# The ECO's databases come from its own flow, which need not write the hand-off constraints, so both modes
# are written here from its routed databases.
ECO_SLICE := $(word 1,$(HANDOFF_SOURCES_eco))
ECO_TOP := $(word 2,$(HANDOFF_SOURCES_eco))
sdc-eco:
	@for folder in $(HANDOFF_SOURCES_eco); do for file in final.odb final.spef; do \
	  [ -f $$folder/$$file ] || { echo "sdc-eco: missing $$folder/$$file"; exit 1; }; done; done
	$(call mode_sdc,$(ECO_SLICE),gpf_slice,$(ECO_SLICE),func)
	$(call mode_sdc,$(ECO_SLICE),gpf_slice,$(ECO_SLICE),shift)
	$(call mode_sdc,$(ECO_TOP),gpf_top,$(ECO_SLICE),func)
	$(call mode_sdc,$(ECO_TOP),gpf_top,$(ECO_SLICE),shift)

handoff-eco: sdc-eco
	$(call handoff_collect,eco)

# late kit update: an ECO on each level's signed-off database under the updated kit of build/kit, into
# build/LEVEL-eco, with the updated slice's views at the top. A setup pass at SS and a hold pass at FF each
# run in a session of their own.
KIT := $(BUILD)/kit
SLICE_ECO := $(BUILD)/gpf_slice-eco
TOP_ECO := $(BUILD)/gpf_top-eco
KIT_FILES = $(KIT)/dont_use.txt $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(sort $(wildcard $(KIT)/lib/*/*.lib))
ECO_COMMON := flow/eco_libraries.tcl flow/settings.tcl

eco_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)-eco KIT_DIR=$(KIT) SDC_FUNC=constraints/$(1)_func.sdc ECO_SDC=$(wildcard constraints/$(1)_eco.sdc) \
  SLICE_LIB_DIR=$(SLICE_ECO) SLICE_LEF=$(SLICE_ECO)/gpf_slice.lef ECO_TOOL_ARGS='$(PNR_ECO_TOOL_ARGS)' \
  ECO_HOLD_TOOL_ARGS='$(PNR_ECO_HOLD_ARGS)'

# $(1) level, $(2) inputs beside the scripts, the constraints and the kit
define eco_passes
	$(call stage,$(BUILD)/$(1)-eco/setup.odb,flow/eco_update.tcl $(ECO_COMMON) constraints/$(1)_func.sdc $(wildcard constraints/$(1)_eco.sdc) $(BUILD)/$(1)/final.odb $(KIT_FILES) $(2),\
	$(call eco_env,$(1)) ECO_PASS=setup ECO_START=$(BUILD)/$(1)/final.odb $(PNR_ECO_RUN) -log $(BUILD)/$(1)-eco/eco_setup.log flow/eco_update.tcl > /dev/null)
	$(call stage,$(BUILD)/$(1)-eco/final.odb,flow/eco_update.tcl $(ECO_COMMON) constraints/$(1)_func.sdc $(wildcard constraints/$(1)_eco.sdc) $(BUILD)/$(1)-eco/setup.odb $(KIT_FILES) $(2),\
	$(call eco_env,$(1)) ECO_PASS=hold ECO_START=$(BUILD)/$(1)-eco/setup.odb $(PNR_ECO_RUN) -log $(BUILD)/$(1)-eco/eco_hold.log flow/eco_update.tcl > /dev/null)
endef

# setup and hold of a level at SS and FF, one corner a session: before the ECO, the signed-off database with
# the setup pass's extraction of it under the updated kit, and after it, the result ($(1) level, $(2) name,
# $(3) database, $(4) parasitics, $(5) inputs beside them)
define eco_timing
	$(foreach corner,slow fast,$(call stage,$(BUILD)/$(1)-eco/$(2)_timing_$(corner).txt,flow/eco_views.tcl $(ECO_COMMON) constraints/$(1)_func.sdc $(3) $(4) $(KIT_FILES) $(5),\
	$(call eco_env,$(1)) CORNER=$(corner) VIEW_NAME=$(2) VIEW_DB=$(3) VIEW_SPEF=$(4) $(PNR_ECO_RUN) -log $(BUILD)/$(1)-eco/$(2)_timing_$(corner).log flow/eco_views.tcl > /dev/null)
	)
endef

.PHONY: eco-update eco-update-gpf_slice eco-views-gpf_slice eco-gds-gpf_slice eco-report-gpf_slice
.PHONY: eco-update-gpf_top eco-gds-gpf_top eco-report-gpf_top
eco-update: eco-gds-gpf_slice eco-report-gpf_slice eco-gds-gpf_top eco-report-gpf_top

eco-update-gpf_slice: finish-gpf_slice
	$(call eco_passes,gpf_slice)

# the updated slice's LEF and timing views, one corner a session, with its final timing
eco-views-gpf_slice: eco-update-gpf_slice
	$(call stage,$(SLICE_ECO)/gpf_slice_slow.lib,flow/eco_views.tcl $(ECO_COMMON) constraints/gpf_slice_func.sdc $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.spef $(KIT_FILES),\
	$(call eco_env,gpf_slice) CORNER=slow $(PNR_ECO_RUN) -log $(SLICE_ECO)/views_slow.log flow/eco_views.tcl > /dev/null)
	$(call stage,$(SLICE_ECO)/gpf_slice_fast.lib,flow/eco_views.tcl $(ECO_COMMON) constraints/gpf_slice_func.sdc $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.spef $(KIT_FILES),\
	$(call eco_env,gpf_slice) CORNER=fast $(PNR_ECO_RUN) -log $(SLICE_ECO)/views_fast.log flow/eco_views.tcl > /dev/null)
	$(call stage,$(SLICE_ECO)/gpf_slice_typical.lib,flow/eco_views.tcl $(ECO_COMMON) constraints/gpf_slice_func.sdc $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.spef $(KIT_FILES),\
	$(call eco_env,gpf_slice) CORNER=typical $(PNR_ECO_RUN) -log $(SLICE_ECO)/views_typical.log flow/eco_views.tcl > /dev/null)

eco-report-gpf_slice: eco-update-gpf_slice
	$(call eco_timing,gpf_slice,start,$(SLICE)/final.odb,$(SLICE_ECO)/setup_start.spef)

eco-gds-gpf_slice: eco-update-gpf_slice
	$(call stage,$(SLICE_ECO)/final.gds,flow/gds.py $(SLICE_ECO)/final.def,\
	$(GDS_MERGE) --def $(SLICE_ECO)/final.def --top gpf_slice --out $(SLICE_ECO)/final.gds > $(SLICE_ECO)/gds.log 2>&1)

ECO_SLICE_VIEWS := $(SLICE_ECO)/gpf_slice.lef $(SLICE_ECO)/gpf_slice_slow.lib $(SLICE_ECO)/gpf_slice_fast.lib

eco-update-gpf_top: finish-gpf_top eco-views-gpf_slice
	$(call eco_passes,gpf_top,$(ECO_SLICE_VIEWS))

eco-gds-gpf_top: eco-update-gpf_top eco-gds-gpf_slice
	$(call stage,$(TOP_ECO)/final.gds,flow/gds.py $(TOP_ECO)/final.def $(SLICE_ECO)/final.gds $(SLICE_ECO)/gpf_slice.lef,\
	$(GDS_MERGE) --lef $(SLICE_ECO)/gpf_slice.lef --block gpf_slice=$(SLICE_ECO)/final.gds --def $(TOP_ECO)/final.def \
	  --top gpf_top --out $(TOP_ECO)/final.gds > $(TOP_ECO)/gds.log 2>&1)

eco-report-gpf_top: eco-update-gpf_top
	$(call eco_timing,gpf_top,start,$(TOP)/final.odb,$(TOP_ECO)/setup_start.spef,$(ECO_SLICE_VIEWS))
	$(call eco_timing,gpf_top,final,$(TOP_ECO)/final.odb,$(TOP_ECO)/final.spef,$(ECO_SLICE_VIEWS))

# the ECO must swap every banned instance: the slice given some of each class, into a folder of its own
.PHONY: eco-update-case
eco-update-case: finish-gpf_slice
	@mkdir -p $(BUILD)/gpf_slice-eco-case
	@$(call eco_env,gpf_slice) BUILD_DIR=$(BUILD)/gpf_slice-eco-case ECO_CASE=tests/cases/eco_banned_cells.tcl \
	  ECO_PASS=setup ECO_START=$(SLICE)/final.odb \
	  $(PNR_ECO_RUN) -log $(BUILD)/gpf_slice-eco-case/eco_setup.log flow/eco_update.tcl > /dev/null || \
	  { grep -E "^eco:|Error" $(BUILD)/gpf_slice-eco-case/eco_setup.log; echo "eco-update-case: the ECO stopped"; exit 1; }
	@grep -E "^banned " $(BUILD)/gpf_slice-eco-case/eco_setup_report.txt
	@for class in slvt_sequential slvt_clock_gate sub_unit_drive; do \
	  grep -qE "^banned $$class before [1-9][0-9]* after 0$$" $(BUILD)/gpf_slice-eco-case/eco_setup_report.txt || \
	    { echo "eco-update-case: $$class not swapped"; exit 1; }; done
	python3 scripts/targets/banned_cells.py --netlist gpf_slice=$(BUILD)/gpf_slice-eco-case/setup.v \
	  --banned $(KIT)/dont_use.txt --report $(BUILD)/gpf_slice-eco-case/banned_cells.txt
	@echo "eco-update-case: every banned instance swapped"

# constraints and taps of each placed level, before routing
SIGNOFF_CONFIGS ?= signoff

# Liberty views of the SRAM macros without their own power, which the sign-off configurations name, so that
# the specification's fixed power of each macro (power.macro_mw) is all that the power and IR checks count
MACRO_VIEW_NAMES := fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64
.PHONY: macro-views
macro-views:
	@mkdir -p $(BUILD)/macros
	python3 scripts/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(BUILD)/macros $(MACRO_VIEW_NAMES)

early: early-gpf_slice early-gpf_top

early-gpf_slice: place-gpf_slice macro-views
	signoff run $(SIGNOFF_CONFIGS)/gpf_slice.toml --early $(SLICE)/place.def --out $(BUILD)/signoff/gpf_slice.early

early-gpf_top: place-gpf_top views-gpf_slice macro-views
	signoff run $(SIGNOFF_CONFIGS)/gpf_top.toml --early $(TOP)/place.def --out $(BUILD)/signoff/gpf_top.early

# equivalence of each level's routed netlist with the rtl, through its synthesized netlist
equiv: equiv-gpf_slice equiv-gpf_top

equiv-gpf_slice: eco-gpf_slice
	$(EQUIV_RUN) gpf_slice $(SLICE)/synth.v $(SLICE)/eco.v $(SLICE)/stages $(SLICE)/equiv "" $(SLICE_RTL)

equiv-gpf_top: eco-gpf_top
	$(EQUIV_RUN) gpf_top $(TOP)/synth.v $(TOP)/eco.v $(TOP)/stages $(TOP)/equiv gpf_slice $(TOP_RTL)

# the check must fail on a copy of a clock gate moved to another gate's enable in the routed top, in its
# layout job, and on two registers of the synthesized top with their data swapped, in its rtl job
.PHONY: equiv-bad
equiv-bad: eco-gpf_top
	@bad=$(TOP)/equiv_bad; mkdir -p $$bad; \
	  perl tests/cases/netlist_pin_swap.pl ENA clone_1_g_transport_0__u_gate_delivered_u_icg \
	    'g_transport[1].u_gate_delivered.u_icg' < $(TOP)/eco.v > $$bad/eco.v && \
	  perl tests/cases/netlist_pin_swap.pl D 'config_arcache[0]$$_DFF_P_' 'config_arcache[1]$$_DFF_P_' \
	    < $(TOP)/synth.v > $$bad/synth.v || exit 1; \
	  $(EQUIV_RUN) gpf_top $(TOP)/synth.v $$bad/eco.v $(TOP)/stages $$bad/layout gpf_slice $(TOP_RTL) \
	    > $$bad/layout.log 2>&1; \
	  $(EQUIV_RUN) gpf_top $$bad/synth.v $(TOP)/eco.v $(TOP)/stages $$bad/rtl gpf_slice $(TOP_RTL) \
	    > $$bad/rtl.log 2>&1; \
	  grep -h "^equiv: " $$bad/layout.log $$bad/rtl.log; \
	  grep -q "^equiv: gpf_top rtl: exit 0," $$bad/layout.log && \
	  grep -qE "^equiv: gpf_top layout: exit [1-9][0-9]*, [1-9][0-9]* points differ" $$bad/layout.log || \
	    { echo "equiv-bad: the moved gate enable was not found in the layout job"; exit 1; }; \
	  grep -qE "^equiv: gpf_top rtl: exit [1-9][0-9]*, [1-9][0-9]* points differ" $$bad/rtl.log || \
	    { echo "equiv-bad: the swapped register data were not found in the rtl job"; exit 1; }; \
	  echo "equiv-bad: both faults found, as expected"

# the routed levels: legal macros, every supply pin and signal net connected, no router violation, and
# no unconstrained endpoint or negative slack in any mode and corner that signoff/pending doesn't list
.PHONY: check-route check-route-bad
check-route: eco-gpf_slice eco-gpf_top
	@status=0; for level in gpf_slice gpf_top; do for mode in func shift; do for corner in slow fast; do \
	  log=$(BUILD)/$$level/check_route_$${mode}_$$corner.log; \
	  $(call pnr_env,$$level) CORNER=$$corner CHECK_MODE=$$mode $(PNR_RUN) flow/check_route.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(FAIL|OPEN) |^check_route" $$log || tail -n 3 $$log; \
	done; done; done; exit $$status

# the check must reject a routed slice with an open net, a cell off its ground, constraints that name
# objects the layout lacks and an output that no path reaches
check-route-bad: eco-gpf_slice
	@log=$(SLICE)/check_route_bad.log; \
	  $(call pnr_env,gpf_slice) CORNER=slow CHECK_MODE=func CHECK_CASE=tests/cases/route_open_net.tcl \
	  CHECK_SDC=tests/cases/route_unmatched.sdc \
	  $(PNR_RUN) flow/check_route.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^FAIL " $$log; \
	  if [ $$status -eq 0 ]; then echo "check-route-bad: the bad case passed"; exit 1; fi; \
	  for key in unrouted supply func:constraints func:unconstrained; do grep -q "^FAIL route:gpf_slice:$$key " $$log || \
	    { echo "check-route-bad: $$key not reported"; exit 1; }; done; \
	  echo "check-route-bad: failures detected, as expected"

# floorplan and scan targets of the placed levels. Only the starting utilization is keyed, so a pending row
# can stand for it alone, and every other miss fails the target.
check-floorplan check-floorplan-bad check-scan-bad: private PNR_THREADS = 4

check-floorplan: place
	@status=0; \
	$(call pnr_env,gpf_slice) $(PNR_RUN) flow/check_floorplan.tcl || status=1; \
	$(call pnr_env,gpf_top) $(PNR_RUN) flow/check_floorplan.tcl || status=1; \
	$(call pnr_env,gpf_slice) $(PNR_RUN) flow/check_scan.tcl || status=1; \
	$(call pnr_env,gpf_top) $(PNR_RUN) flow/check_scan.tcl || status=1; \
	exit $$status

# the check must reject a placed slice whose lane macros face outward
check-floorplan-bad: place-gpf_slice
	@$(call pnr_env,gpf_slice) CHECK_CASE=tests/cases/floorplan_outward_macro.tcl $(PNR_RUN) flow/check_floorplan.tcl \
	  > $(SLICE)/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|OPEN|check_floorplan)" $(SLICE)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the bad case passed"; exit 1; fi; \
	  grep -q "^FAIL .* has its pins toward the core's middle" $(SLICE)/check_floorplan_bad.log && \
	  grep -q "^check_floorplan gpf_slice: 1 failed" $(SLICE)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: the case did not fail on the turned macro alone"; exit 1; }; \
	  echo "check-floorplan-bad: failure detected, as expected"

clean-flow:
	rm -rf $(SLICE) $(TOP)

.PHONY: check-scan-bad scan-shift scan-shift-cut

# the chain check must reject a slice with a cut chain and a top with a scanned synchronizer, each with the
# miss that its case makes
check-scan-bad: place
	@for case in gpf_slice:scan_broken_chain gpf_top:scan_synchronizer_swapped; do \
	  level=$${case%%:*}; name=$${case#*:}; log=$(BUILD)/$$level/check_scan_bad.log; \
	  $(call pnr_env,$$level) CHECK_CASE=tests/cases/$$name.tcl $(PNR_RUN) flow/check_scan.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check_scan)" $$log; \
	  if [ $$status -eq 0 ]; then echo "check-scan-bad: the bad $$level case passed"; exit 1; fi; \
	  case $$name in \
	    scan_broken_chain) expect="FAIL chain 3 runs from";; \
	    *) expect="FAIL no synchronizer flop is a scan flop";; \
	  esac; \
	  if ! grep -q "^$$expect" $$log; then echo "check-scan-bad: the $$level case did not report its miss"; exit 1; fi; \
	done; echo "check-scan-bad: failures detected, as expected"

# scan shift simulation through every chain of each placed level
scan-shift: place
	sh tests/scan/scan_shift.sh gpf_slice $(BUILD) -- $(SIM_NETLIST)
	sh tests/scan/scan_shift.sh gpf_top $(BUILD) -- $(SIM_NETLIST)

# the simulation must fail on a netlist with a cut chain
scan-shift-cut: place
	@for level in gpf_slice gpf_top; do \
	  if sh tests/scan/scan_shift.sh $$level $(BUILD) cut -- $(SIM_NETLIST) > /dev/null; then \
	    echo "scan-shift-cut: the cut $$level chain passed"; exit 1; fi; \
	  grep -E "^(FAIL|scan:)" $(BUILD)/$$level/scan_shift_place_cut/sim.log; \
	  if ! grep -q "^scan: .* 1 failed" $(BUILD)/$$level/scan_shift_place_cut/sim.log; then \
	    echo "scan-shift-cut: the $$level run did not fail on exactly the cut chain"; exit 1; fi; \
	done; echo "scan-shift-cut: failures detected, as expected"

# The clock tree, the route stage's repairs, the routed ECO and the kit update all edit cells and nets after
# placement, and the constraints leave scan_en and the chain inputs free for them to buffer. The chains are
# checked again on each routed level's final database and netlist, and on those of the kit-update ECO, whose
# folders hold no chain table, so the stitch's is read.
.PHONY: check-scan-final check-scan-eco scan-shift-final scan-shift-eco scan-final-bad scan-eco-bad
check-scan-final check-scan-eco scan-final-bad scan-eco-bad: private PNR_THREADS = 4

# $(1) suffix of the level folders: none for the routed levels, -eco for the kit-update ECO
define check_scan_final
	@status=0; for level in gpf_slice gpf_top; do \
	  folder=$(BUILD)/$$level$(1); log=$$folder/check_scan_final.log; \
	  LEVEL=$$level BUILD_DIR=$$folder SCAN_DB=$$folder/final.odb SCAN_CHAINS=$(BUILD)/$$level/scan_chains.tsv \
	    $(PNR_RUN) flow/check_scan.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(FAIL|OPEN|check_scan)" $$log || tail -n 3 $$log; \
	done; exit $$status
endef

define scan_shift_final
	@status=0; for level in gpf_slice gpf_top; do \
	  SCAN_NETLIST=final.v SCAN_SUFFIX=$(1) sh tests/scan/scan_shift.sh $$level $(BUILD) -- $(SIM_NETLIST) || status=1; \
	done; exit $$status
endef

# the cases of check-scan-bad and scan-shift-cut, on the same final databases and netlists
define scan_final_bad
	@for entry in gpf_slice:scan_broken_chain gpf_top:scan_synchronizer_swapped; do \
	  level=$${entry%%:*}; name=$${entry#*:}; folder=$(BUILD)/$$level$(1); log=$$folder/check_scan_bad.log; \
	  LEVEL=$$level BUILD_DIR=$$folder SCAN_DB=$$folder/final.odb SCAN_CHAINS=$(BUILD)/$$level/scan_chains.tsv \
	    CHECK_CASE=tests/cases/$$name.tcl $(PNR_RUN) flow/check_scan.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check_scan)" $$log; \
	  if [ $$status -eq 0 ]; then echo "$@: the bad $$level$(1) database passed"; exit 1; fi; \
	  case $$name in \
	    scan_broken_chain) expect="FAIL chain 3 runs from";; \
	    *) expect="FAIL no synchronizer flop is a scan flop";; \
	  esac; \
	  grep -q "^$$expect" $$log || { echo "$@: the $$level$(1) case did not report its miss"; exit 1; }; \
	done
	@for level in gpf_slice gpf_top; do \
	  if SCAN_NETLIST=final.v SCAN_SUFFIX=$(1) sh tests/scan/scan_shift.sh $$level $(BUILD) cut -- $(SIM_NETLIST) > /dev/null; then \
	    echo "$@: the cut $$level$(1) chain passed"; exit 1; fi; \
	  log=$(BUILD)/$$level$(1)/scan_shift_final_cut/sim.log; grep -E "^(FAIL|scan:)" $$log; \
	  grep -q "^scan: .* 1 failed" $$log || { echo "$@: the $$level$(1) run did not fail on exactly the cut chain"; exit 1; }; \
	done; echo "$@: failures detected, as expected"
endef

check-scan-final: finish-gpf_slice finish-gpf_top
	$(call check_scan_final,)

scan-shift-final: finish-gpf_slice finish-gpf_top
	$(call scan_shift_final,)

check-scan-eco: eco-update-gpf_top
	$(call check_scan_final,-eco)

scan-shift-eco: eco-update-gpf_top
	$(call scan_shift_final,-eco)

scan-final-bad: finish-gpf_slice finish-gpf_top
	$(call scan_final_bad,)

scan-eco-bad: eco-update-gpf_top
	$(call scan_final_bad,-eco)

# continuous integration: the test command of the README
.PHONY: ci
ci:
	scripts/ci.sh

# layout pictures for runs/ and the README, drawn by openroad from the placed DEF
.PHONY: picture
picture: place
	mkdir -p runs
	LEVEL=gpf_slice PICTURE_DEF=$(SLICE)/place.def PICTURE_PNG=runs/gpf_slice_place.png PICTURE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(SLICE)/picture.log 2>&1
	LEVEL=gpf_top SLICE_LEF=$(SLICE)/gpf_slice.lef PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=runs/gpf_top_place.png \
	  PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(TOP)/picture.log 2>&1

# layout pictures of the routed levels
.PHONY: picture-route
picture-route: gds-gpf_top
	LEVEL=gpf_slice PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=runs/gpf_slice_route.png PICTURE_RESOLUTION=0.5 PICTURE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(SLICE)/picture_route.log 2>&1
	LEVEL=gpf_top SLICE_LEF=$(SLICE)/gpf_slice.lef PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=runs/gpf_top_route.png \
	  PICTURE_RESOLUTION=1.0 PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(TOP)/picture_route.log 2>&1

# the testbench's checks on deliberate faults, on the bench that tb/bench.sh built
.PHONY: bench-bad
bench-bad:
	sh tb/bench_bad.sh

# the lane's unit bench, two-state with its assertions
LANE_BENCH_FILES = $(subst $$FLOW_HOME,$(FLOW_HOME),$(shell grep -v '^\s*$$' tb/unit/lane_bench_files.txt))

LANE_BUILD ?= $(BUILD)/lane
.PHONY: lane-bench
lane-bench:
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --top-module gpf_lane_tb \
	  -Mdir $(LANE_BUILD)/obj -o Vgpf_lane_tb $(LANE_BENCH_FILES) > $(LANE_BUILD)/build.log 2>&1
	$(LANE_BUILD)/obj/Vgpf_lane_tb > $(LANE_BUILD)/run.log 2>&1; grep -E '^(COVER|FIGURE|ERROR|case)' $(LANE_BUILD)/run.log; \
	  grep -v '^- ' $(LANE_BUILD)/run.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 3 $(LANE_BUILD)/run.log; exit 1; }
	@echo "lane-bench: BENCH PASS"

# each mutant patch of tests/cases/mutants on a copy of the RTL, against the bench that its header names
.PHONY: mutant-tests
mutant-tests:
	scripts/mutant_tests.sh

# four-state reset simulation of the top: no control output unknown at the end of reset or after it
.PHONY: reset-check
reset-check:
	mkdir -p $(BUILD)/reset_check
	{ grep -E 'rtl/|FLOW_HOME' tb/bench_files.txt | sed 's#\$$FLOW_HOME#$(FLOW_HOME)#'; echo tb/gpf_reset_check_tb.sv; } \
	  > $(BUILD)/reset_check/files.f
	$(call SIM_FOUR_STATE,$(BUILD)/reset_check/files.f,gpf_reset_check_tb) > $(BUILD)/reset_check/sim.log 2>&1 || \
	  { tail -n 5 $(BUILD)/reset_check/sim.log; exit 1; }
	tail -n 1 $(BUILD)/reset_check/sim.log

include scripts/targets/targets.mk

# the generated pin order page of both levels, from their routed databases
.PHONY: pin-order
pin-order: private PNR_THREADS = 4
pin-order: finish-gpf_slice finish-gpf_top
	@for level in gpf_slice gpf_top; do \
	  $(call pnr_env,$$level) $(PNR_RUN) scripts/pin_order.tcl > $(BUILD)/$$level/pin_order.log 2>&1 || \
	    { tail -n 3 $(BUILD)/$$level/pin_order.log; exit 1; }; \
	  grep -E "^(gpf_|pin_order:)" $(BUILD)/$$level/pin_order.log; \
	done

# clock insertion delay and skew of each routed level at SS and FF, one corner a session
CLOCK_REPORT := $(BUILD)/clock_report
CLOCK_CORNERS := slow fast
.PHONY: clock-report clock-report-bad
clock-report clock-report-bad: private PNR_THREADS = 4

clock-report: finish-gpf_slice finish-gpf_top views-gpf_slice
	@mkdir -p $(CLOCK_REPORT)
	@status=0; for level in gpf_slice gpf_top; do for corner in $(CLOCK_CORNERS); do \
	  name=$${level}_$$corner; \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SLICE_LIB_DIR=$(SLICE) CORNER=$$corner \
	    CLOCK_TABLE=$(CLOCK_REPORT)/$$name.tsv $(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_REPORT)/$$name.log 2>&1 || status=1; \
	  grep -E "^(FIGURE|clock_report:)" $(CLOCK_REPORT)/$$name.log || tail -n 3 $(CLOCK_REPORT)/$$name.log; \
	done; done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	tables="$(foreach level,gpf_slice gpf_top,$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORT)/$(level)_$(corner).tsv))"; \
	{ head -n 1 $${tables%% *}; for table in $$tables; do tail -n +2 $$table; done; } > $(CLOCK_REPORT)/clock_report.tsv; \
	echo "clock-report: $(CLOCK_REPORT)/clock_report.tsv"

# the report must fail when its parasitics are missing and when a clock reaches no register
clock-report-bad: finish-gpf_slice
	@mkdir -p $(CLOCK_REPORT)/bad
	@for case in missing stray; do \
	  log=$(CLOCK_REPORT)/bad/$$case.log; \
	  case $$case in \
	    missing) extra="CLOCK_SPEF=$(CLOCK_REPORT)/bad/none.spef"; expect="FAIL cannot read";; \
	    stray) extra="CLOCK_CASE=tests/cases/clock_report_stray_clock.tcl"; expect="FAIL clock stray has no register sinks";; \
	  esac; \
	  env LEVEL=gpf_slice BUILD_DIR=$(SLICE) CORNER=slow CLOCK_TABLE=$(CLOCK_REPORT)/bad/$$case.tsv $$extra \
	    $(PNR_RUN) scripts/clock_report.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^clock_report: FAIL" $$log; \
	  if [ $$status -eq 0 ]; then echo "clock-report-bad: the $$case case passed"; exit 1; fi; \
	  if ! grep -q "^clock_report: $$expect" $$log; then echo "clock-report-bad: the $$case case failed for another reason"; exit 1; fi; \
	  if [ -e $(CLOCK_REPORT)/bad/$$case.tsv ]; then echo "clock-report-bad: the $$case case left a table"; exit 1; fi; \
	done; echo "clock-report-bad: failures detected, as expected"

# every level from this checkout to GDS and its hand-off views, and the kit-update ECO from the kit in
# build/kit, then the sign-off command on each, the project's own checks and both hand-off collections. The
# slice and its ECO are judged side by side, and both top runs start once both slice runs have ended,
# because the levels check reads the slice's report. A sign-off run holds 10 to 14 GB, so no more than two
# run at once. A failing step does not stop the later ones, and the target passes only if every run ends in
# SIGNOFF PASS and every own check passes. Each step that fails adds its name to SIGNOFF_FAILED, and no
# line that runs the sign-off command names $(MAKE), so that make -n signoff runs none of them.
SIGNOFF_JOBS ?= 4
# --record writes each run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
.PHONY: signoff
signoff:
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) handoff-views gds macro-views
	$(MAKE) kit && $(MAKE) eco-update || echo "kit or eco-update" >> $(SIGNOFF_FAILED)
	@for configs in "gpf_slice gpf_slice-eco" "gpf_top gpf_top-eco"; do \
	  for config in $$configs; do \
	    signoff run $(SIGNOFF_CONFIGS)/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$$config \
	      > $(BUILD)/signoff_$$config.log 2>&1 & \
	  done; wait; \
	  for config in $$configs; do \
	    echo "$$config: $$(tail -n 1 $(BUILD)/signoff_$$config.log)"; \
	    grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$config.log || echo "signoff $$config" >> $(SIGNOFF_FAILED); \
	  done; \
	done
	$(MAKE) -k targets TARGET_STAGE=final || echo targets >> $(SIGNOFF_FAILED)
	$(MAKE) -k targets-eco || echo targets-eco >> $(SIGNOFF_FAILED)
	$(MAKE) eco-unchanged || echo eco-unchanged >> $(SIGNOFF_FAILED)
	$(MAKE) -k scan-shift check-scan-final scan-shift-final check-scan-eco scan-shift-eco reset-check check-route || \
	  echo "chains, reset or route" >> $(SIGNOFF_FAILED)
	MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" tb/bench.sh > $(BUILD)/bench.log 2>&1 || \
	  echo "bench, see $(BUILD)/bench.log" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff || echo handoff >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-eco || echo handoff-eco >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(paste -s -d, $(SIGNOFF_FAILED))"; exit 1; fi

# A level that the kit-update ECO left unchanged, as the slice whose kit holds no banned cell and whose
# timing holds: sign-off's frozen check refuses a final layout equal to its start, so the ECO's DEF and
# netlist are held equal to the frozen level's here. ECO_LEVEL=gpf_top, whose ECO changes cells, must fail.
ECO_LEVEL ?= gpf_slice
.PHONY: eco-unchanged
eco-unchanged:
	@cmp -s $(BUILD)/$(ECO_LEVEL)/final.def $(BUILD)/$(ECO_LEVEL)-eco/final.def && \
	  cmp -s $(BUILD)/$(ECO_LEVEL)/final.v $(BUILD)/$(ECO_LEVEL)-eco/final.v && \
	  echo "eco-unchanged: $(ECO_LEVEL)-eco has the frozen level's DEF and netlist byte for byte" || \
	  { echo "eco-unchanged: FAIL $(ECO_LEVEL)-eco differs from the frozen level"; exit 1; }

# the late kit update of the specification, made from the installed kit into build/kit and checked against it
KIT := $(BUILD)/kit
KIT_NETLISTS ?= $(SLICE)/final.v $(TOP)/final.v
.PHONY: kit kit-bad kit-count
kit:
	rm -rf $(KIT)
	python3 scripts/kit_update.py build --kit $(PLATFORM_DIR) --out $(KIT)

# the check must reject a kept banned cell, a lost allowed cell, a banned class that the kit lacks, an unscaled
# layer in both RC files and a changed resistance, each for its own reason and with no other fault
kit-bad:
	@mkdir -p $(BUILD); log=$(BUILD)/kit_bad.log; \
	  python3 scripts/kit_update.py check --kit tests/cases/kit_bad/kit --out tests/cases/kit_bad/out \
	    --corners SS --groups INVBUF SEQ --vts RVT SLVT > $$log 2>&1; status=$$?; \
	  grep -E "^(FAIL|Traceback)" $$log; \
	  if [ $$status -eq 0 ]; then echo "kit-bad: the bad case passed"; exit 1; fi; \
	  grep "^FAIL " $$log | sed -E 's/^FAIL ([^ ]+) ([^ :]+):.*/\1 \2/' | sort > $(BUILD)/kit_bad.found; \
	  if ! sort tests/cases/kit_bad/faults.txt | cmp -s - $(BUILD)/kit_bad.found; then \
	    echo "kit-bad: the faults found differ from tests/cases/kit_bad/faults.txt"; exit 1; fi; \
	  echo "kit-bad: failures detected, as expected"

# banned instances in the routed netlists
kit-count:
	python3 scripts/kit_update.py count --banned $(KIT)/banned.tsv $(KIT_NETLISTS)

# the top's share of each slice port path, measured on the routed top at the slow corner, from which the
# specification derives the slice's port budgets
.PHONY: port-segments
port-segments: finish-gpf_top views-gpf_slice
	$(call pnr_env,gpf_top) CORNER=slow $(PNR_RUN) scripts/port_segments.tcl > $(TOP)/port_segments.log 2>&1
	@grep -E "^(SEGMENT|reference|FAIL)" $(TOP)/port_segments.log
