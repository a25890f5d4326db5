SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
TOP := fei
# empty keeps the RTL's default rule count
RULES ?=

BUILD := build
STAGE_DIR := $(BUILD)/fei
RELEASE_DIR := $(BUILD)/release
HASH_DIR := $(BUILD)/hash
SIM_DIR := $(BUILD)/sim
VIEWS_DIR := $(BUILD)/views
EQUIV_DIR := $(BUILD)/equiv

# functional constraints of synthesis and layout, and a grade's own layout settings, scripts, inputs
# and environment (none for a release)
FUNC_SDC := constraints/func.sdc
GRADE_SETTINGS :=
GRADE_SCRIPTS :=
GRADE_INPUTS :=
GRADE_ENV :=

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := $(sort $(wildcard tb/models/*.sv))

include tools/tools.mk

.PHONY: FORCE release synth floorplan place cts route final views views_1.0 compare_views_1.0 signoff model test clock_report clock_census compare_gds \
        sim_reset sim_scan equiv check_route check_withdrawn check_vt check_lef compare_views clean \
        eco_checks release_checks

# Each stage depends on a stamp that holds the digest of its inputs' content and settings.
# The stamp is recomputed on every run but rewritten only when the digest changes, so a
# stage is redone when what it reads changes, not when a file is merely touched.
# $(call stage_inputs,STAGE,FILES,SETTINGS)
define stage_inputs
STAGE_FILES_$(1) := $(2)
STAGE_SETTINGS_$(1) := $(3)
$(HASH_DIR)/$(1).sha: $(2)
endef

FORCE:

$(HASH_DIR)/%.sha: FORCE
	@$(PYTHON) scripts/content_hash.py $@ $(STAGE_SETTINGS_$*) -- $(STAGE_FILES_$*)

# memory release
RELEASED := fakeregfile_64x64 fakeram7_128x64
KIT_MEMORIES := $(foreach macro,$(RELEASED),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef \
                                            $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
$(eval $(call stage_inputs,release,scripts/memory_release.py $(MODELS) $(KIT_MEMORIES)))

$(RELEASE_DIR)/manifest.txt: $(HASH_DIR)/release.sha
	$(PYTHON) scripts/memory_release.py --models tb/models --out $(RELEASE_DIR)

release: $(RELEASE_DIR)/manifest.txt

# synthesis
$(eval $(call stage_inputs,synth,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC) \
  $(RELEASE_DIR)/manifest.txt,RULES=$(RULES) SLVT=$(SYNTH_SLVT_GROUPS)))

$(STAGE_DIR)/1_synth.v: $(HASH_DIR)/synth.sha
	@mkdir -p $(STAGE_DIR)
	rm -rf $(STAGE_DIR)/stages
	SYNTH_OUT=$(STAGE_DIR) SYNTH_TOP=$(TOP) SYNTH_RULES=$(RULES) SYNTH_FILES="$(RTL)" \
	  SYNTH_SDC=$(FUNC_SDC) $(SYNTH) > $(STAGE_DIR)/synth.log 2>&1 \
	  || { tail -30 $(STAGE_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(STAGE_DIR)/1_synth.sdc
	$(PYTHON) scripts/check_withdrawn.py $@
	cat $(STAGE_DIR)/synth_counts.txt

$(STAGE_DIR)/1_synth.sdc: $(STAGE_DIR)/1_synth.v ;

synth: $(STAGE_DIR)/1_synth.v $(STAGE_DIR)/1_synth.sdc

# layout stages: floorplan, place, cts, route, final
-include flow/layout.mk
include eco/eco.mk
include fast/fast.mk
include fast_eco/fast_eco.mk
include compact/compact.mk
include r16/r16.mk
include tests/unit/unit.mk
include flow/memory_budgets.mk

final: $(STAGE_DIR)/6_final.checked

$(STAGE_DIR)/6_final.checked: $(STAGE_DIR)/6_final.v
	$(PYTHON) scripts/check_withdrawn.py $< $(STAGE_DIR)/6_final.def
	touch $@

# the routed layout may carry no negative slack or router DRC violation that tb/pending omits
ROUTE_SUMMARY ?= $(STAGE_DIR)/reports/6_final.summary.rpt
ROUTE_DRC ?= $(STAGE_DIR)/reports/$(ROUTED)_drc.rpt
ROUTE_NAME ?= fei
# a layout whose every item tb/pending lets list while it closes names an empty list here
ROUTE_PENDING ?= tb/pending

check_route:
	$(PYTHON) scripts/check_route.py --summary $(ROUTE_SUMMARY) --drc $(ROUTE_DRC) --pending $(ROUTE_PENDING) --name $(ROUTE_NAME)

check_withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $(wildcard $(STAGE_DIR)/1_synth.v $(STAGE_DIR)/6_final.v)

# hand-off views: release 1.1 from the ECO database, release 1.0 with views_1.0
VIEW_CORNERS := SS TT FF
VIEW_SOURCE ?= $(BUILD)/eco
view_tag := $(notdir $(VIEW_SOURCE))
# the views' file names; release 1.5 names its own by release
VIEW_NAME ?= fei
view_env = FLOW_RESULTS=$(abspath $(VIEW_SOURCE)) VIEW_DIR=$(VIEWS_DIR) VIEW_NAME=$(VIEW_NAME) FLOW_SDC=$(abspath $(FUNC_SDC))

$(VIEWS_DIR)/$(VIEW_NAME).gds: $(VIEW_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME).v: $(VIEW_SOURCE)/6_final.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_withdrawn.py $<
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME)_shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing views take their inputs' drive from the integrating level, so the views are
# characterized from the functional constraints without the port driving cells.
$(VIEWS_DIR)/characterize.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(eval $(call stage_inputs,abstract_$(view_tag),flow/abstract.tcl $(VIEW_SOURCE)/6_final.odb))

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(HASH_DIR)/abstract_$(view_tag).sha
	@mkdir -p $(@D)
	$(view_env) $(LAYOUT) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/$(VIEW_NAME).spef: $(VIEW_SOURCE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage_inputs,views_$(view_tag)_$(corner), \
  flow/views.tcl $(VIEW_SOURCE)/6_final.odb $(VIEWS_DIR)/characterize.sdc,$(corner))))

# one session for each corner, so that no corner's clock to output leaks into another's view
$(VIEWS_DIR)/$(VIEW_NAME)_%.lib: $(HASH_DIR)/views_$(view_tag)_%.sha
	$(view_env) VIEW_CORNER=$* VIEW_SDC=$(VIEWS_DIR)/characterize.sdc \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/views_$*.log; exit 1; }

views: $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/$(VIEW_NAME).spef \
       $(VIEWS_DIR)/$(VIEW_NAME)_func.sdc $(VIEWS_DIR)/$(VIEW_NAME)_shift.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).lib) \
       check_lef
	$(MAKE) --no-print-directory compare_gds GDS_NEW=$(VIEWS_DIR)/$(VIEW_NAME).gds GDS_REFERENCE= \
	  GDS_REPORT=$(VIEWS_DIR)/gds_cells.txt

views_1.0 compare_views_1.0:
	$(MAKE) $(@:_1.0=) VIEW_SOURCE=$(STAGE_DIR) VIEWS_DIR=$(BUILD)/views_1.0

# abstract: pin edges and layers, supply pins on M9, obstructions; a drop-in part names the
# abstract whose footprint and pins it repeats
CHECK_LEF ?= $(VIEWS_DIR)/$(VIEW_NAME).lef
LEF_REFERENCE ?=

check_lef: $(CHECK_LEF) $(LEF_REFERENCE)
	$(PYTHON) scripts/check_lef.py $(CHECK_LEF) $(if $(LEF_REFERENCE),--reference $(LEF_REFERENCE))

# GDS_NEW against GDS_REFERENCE cell by cell: only cells of GDS_MAY_DIFFER may differ, the layers
# of GDS_EQUAL_LAYERS must match once flattened, and the memory cells must be placed and empty.
# Without a reference only the memory cells are checked.
GDS_NEW ?= $(STAGE_DIR)/6_final.gds
GDS_REFERENCE ?=
GDS_MAY_DIFFER ?=
GDS_EQUAL_LAYERS ?=
GDS_REPORT ?=

compare_gds:
	$(KLAYOUT) -zz -rd new=$(GDS_NEW) -rd reference=$(GDS_REFERENCE) -rd may_differ="$(GDS_MAY_DIFFER)" \
	  -rd equal_layers="$(GDS_EQUAL_LAYERS)" -rd empty="$(GDS_EMPTY_CELLS)" -rd report=$(GDS_REPORT) \
	  -rd layer_names="$(kit)/KLayout/asap7.lyp $(kit)/KLayout/asap7.lyt" -r scripts/compare_gds.py

# each corner's timing model against the flat layout at that corner, on the same parasitics
$(VIEWS_DIR)/compare_%.rpt: $(VIEWS_DIR)/$(VIEW_NAME)_%.lib $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEW_SOURCE)/6_final.odb \
  $(VIEW_SOURCE)/6_final.spef flow/compare_views.tcl $(FUNC_SDC)
	for side in flat model; do \
	  $(view_env) VIEW_CORNER=$* VIEW_SIDE=$$side $(LAYOUT) flow/compare_views.tcl \
	    > $(VIEWS_DIR)/compare_$*_$$side.log 2>&1 || { tail -30 $(VIEWS_DIR)/compare_$*_$$side.log; exit 1; }; \
	done

compare_views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/compare_$(corner).rpt)
	for corner in $(VIEW_CORNERS); do echo "$$corner"; cat $(VIEWS_DIR)/compare_$$corner.rpt; done

# simulation models: run-time copies of the kit's cells in each threshold flavour
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_SOURCES := $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
                $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELLS)/empty.v
CELL_MODELS := $(SIM_DIR)/cells/cells_R.v $(SIM_DIR)/cells/cells_L.v $(SIM_DIR)/cells/cells_SL.v

# the flavours differ only in the name's suffix, and each copy keeps its primitives and their guards apart
$(SIM_DIR)/cells/cells_%.v: $(CELL_SOURCES)
	@mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/\baltos_/altos_$*_/g' \
	  -e 's/_udp_def_altos_/_udp_def_altos_$*_/g' > $@

# four-state reset simulation: no control output unknown after both resets
SIM_NETLIST ?= $(STAGE_DIR)/1_synth.v

sim_reset: $(SIM_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SIM_DIR)/reset
	cd $(SIM_DIR)/reset && timeout 900 $(SIM) --top reset_xcheck_tb $(abspath scripts/reset_xcheck_tb.sv) \
	  $(abspath $(SIM_NETLIST) $(CELL_MODELS) $(MODELS)) 2>&1 | tee $(notdir $(SIM_NETLIST)).log
	grep -Eq '$(SIM_PASS)' $(SIM_DIR)/reset/$(notdir $(SIM_NETLIST)).log

# scan shift simulation through every chain of the stitched netlist
SCAN_NETLIST ?= $(STAGE_DIR)/6_final.v
SCAN_CHAINS ?= $(STAGE_DIR)/scan_chains.txt

sim_scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS)
	@mkdir -p $(SIM_DIR)/scan
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SIM_DIR)/scan/scan_shift_tb.sv
	cd $(SIM_DIR)/scan && timeout 1800 $(SIM) --top scan_shift_tb scan_shift_tb.sv \
	  $(abspath $(SCAN_NETLIST) $(CELL_MODELS) $(MODELS)) 2>&1 | tee $(notdir $(SCAN_NETLIST)).log
	grep -Eq '$(SIM_PASS)' $(SIM_DIR)/scan/$(notdir $(SCAN_NETLIST)).log

# equivalence of the last netlist with the RTL
EQUIV_NETLIST ?= $(lastword $(wildcard $(STAGE_DIR)/1_synth.v $(STAGE_DIR)/6_final.v))

equiv: $(EQUIV_NETLIST)
	$(EQUIV) $(EQUIV_NETLIST) $(STAGE_DIR)/stages $(EQUIV_DIR)/$(basename $(notdir $(EQUIV_NETLIST))) \
	  $(TOP) "$(RULES)" $(RTL)

# protocol models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"; exit 1
endif

test:
	scripts/run_tests.sh

# clock report of the routed layout at SS and FF; CHECK_TAMPER names a script that spoils it
CLOCK_DATABASE ?= $(STAGE_DIR)/6_final.odb

clock_report: $(CLOCK_DATABASE)
	@mkdir -p $(layout_logs)
	status=0; \
	for corner in slow fast; do \
	  $(layout_env) CLOCK_DATABASE=$(abspath $(CLOCK_DATABASE)) CLOCK_CORNER=$$corner \
	    $(if $(CHECK_TAMPER),CHECK_TAMPER=$(abspath $(CHECK_TAMPER))) $(LAYOUT) scripts/clock_report.tcl \
	    > $(layout_logs)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock|PASS|FAIL)' $(layout_logs)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# clock tree buffers of a routed layout by tree, level and sink group
CENSUS_DATABASE ?= $(STAGE_DIR)/6_final.odb
CENSUS_OUT ?= $(basename $(CENSUS_DATABASE))_clock_census.txt

clock_census: $(CENSUS_DATABASE)
	CENSUS_DATABASE=$(abspath $(CENSUS_DATABASE)) CENSUS_OUT=$(abspath $(CENSUS_OUT)) $(LAYOUT) scripts/clock_census.tcl \
	  > $(basename $(CENSUS_OUT)).log 2>&1 || { tail -5 $(basename $(CENSUS_OUT)).log; exit 1; }
	cat $(CENSUS_OUT)

# threshold mix of the final layout against the specification's SLVT share
VT_DEF ?= $(STAGE_DIR)/6_final.def
check_vt: $(VT_DEF)
	python3 scripts/check_vt_mix.py $(VT_DEF) --max-slvt-percent 28

# own checks on the release 1.1 layout, each of which runs even after a failure
ECO_REPORTS = $(BUILD)/eco/reports

eco_checks:
	status=0; \
	$(MAKE) sim_reset SIM_NETLIST=$(BUILD)/eco/6_final.v SIM_DIR=$(BUILD)/sim_eco || status=1; \
	$(MAKE) eco_check SIM_DIR=$(BUILD)/sim_eco || status=1; \
	$(MAKE) check_vt VT_DEF=$(BUILD)/eco/6_final.def || status=1; \
	$(MAKE) check_route ROUTE_SUMMARY=$(ECO_REPORTS)/6_final.summary.rpt ROUTE_DRC=$(ECO_REPORTS)/3_eco_route_drc.rpt \
	  || status=1; \
	$(PYTHON) scripts/check_withdrawn.py $(BUILD)/eco/6_final.v $(BUILD)/eco/6_final.def || status=1; \
	$(MAKE) views compare_views || status=1; \
	exit $$status

release_checks:
	status=0; \
	$(MAKE) sim_reset SIM_NETLIST=$(STAGE_DIR)/6_final.v || status=1; \
	for check in sim_scan check_floorplan check_vt check_route views_1.0 compare_views_1.0; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# Release 1.0, its ECO (release 1.1), the 1.5 GHz grade, its metal revision (release 1.3), the
# compact derivative (release 1.4) and the 16-rule derivative (release 1.5) are rebuilt from a
# clean build folder, and each gets its sign-off run and the project's own checks. Every part runs even after a failure, and any
# failure fails the target. The sign-off figures are compared with runs/signoff.csv, and
# SIGNOFF_ARGS="--record -j 8" writes them anew.
SIGNOFF_ARGS ?= -j $(THREADS)

signoff:
	git diff --quiet HEAD || echo "note: the checkout has uncommitted changes"
	rm -rf $(BUILD)/fei $(BUILD)/eco $(BUILD)/fast $(RELEASE_DIR) $(HASH_DIR) $(SIM_DIR) $(BUILD)/sim_eco \
	  $(BUILD)/sim_fast $(VIEWS_DIR) $(BUILD)/views_1.0 $(BUILD)/views_fast $(EQUIV_DIR) $(BUILD)/equiv_fast \
	  $(BUILD)/fast_eco $(BUILD)/sim_fast_eco $(BUILD)/views_fast_eco $(BUILD)/equiv_fast_eco \
	  $(BUILD)/compact $(BUILD)/sim_compact $(BUILD)/views_compact $(BUILD)/equiv_compact \
	  $(BUILD)/r16 $(BUILD)/sim_r16 $(BUILD)/views_r16 $(BUILD)/equiv_r16 $(BUILD)/memory_budgets
	$(MAKE) final
	$(MAKE) eco_layout
	$(MAKE) fast_layout
	$(MAKE) fast_eco_layout fast_eco_synth
	$(MAKE) compact_layout
	$(MAKE) r16_layout
	status=0; \
	signoff run signoff/fei.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) release_checks || status=1; \
	$(MAKE) unit_events || status=1; \
	signoff run signoff/fei_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco_checks || status=1; \
	signoff run signoff/fei_fast.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) fast_checks || status=1; \
	signoff run signoff/fei_fast_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) fast_eco_checks || status=1; \
	signoff run signoff/fei_compact.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) compact_checks || status=1; \
	signoff run signoff/fei_r16.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) r16_checks || status=1; \
	$(MAKE) memory_budgets || status=1; \
	$(MAKE) memory_enable_slews || status=1; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo every part passed || echo a part failed)"; \
	exit $$status

clean:
	rm -rf $(STAGE_DIR) $(RELEASE_DIR) $(HASH_DIR) $(SIM_DIR) $(VIEWS_DIR) $(EQUIV_DIR)
