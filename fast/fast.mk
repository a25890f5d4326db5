# the 1.5 GHz grade
FAST_DIR := $(BUILD)/fast
FAST_SOURCE := $(FAST_DIR)/src
FAST_PATCHES := $(ECO_PATCHES) $(sort $(wildcard fast/*.patch))
FAST_RTL := $(patsubst rtl/%,$(FAST_SOURCE)/rtl/%,$(RTL))
FAST_SDC := constraints/fast/func.sdc
FAST_SETTINGS := flow/fast/settings.tcl
FAST_SCRIPTS := $(filter-out $(FAST_SETTINGS) flow/fast/time_paths.tcl,$(sort $(wildcard flow/fast/*.tcl)))
FAST_VIEWS := $(BUILD)/views_fast
# the pins, their shapes and their order are release 1.0's, taken from its final layout
FAST_PIN_DEF := $(STAGE_DIR)/6_final.def

# the stage rules of the release, on the grade's folder, sources, constraints and settings
fast_make = $(MAKE) --no-print-directory STAGE_DIR=$(FAST_DIR) HASH_DIR=$(FAST_DIR)/hash RTL="$(FAST_RTL)" \
  FUNC_SDC=$(FAST_SDC) GRADE_SETTINGS=$(FAST_SETTINGS) GRADE_SCRIPTS="$(FAST_SCRIPTS)" \
  VIEW_SOURCE=$(FAST_DIR) VIEWS_DIR=$(FAST_VIEWS) SIM_DIR=$(BUILD)/sim_fast EQUIV_DIR=$(BUILD)/equiv_fast \
  ROUTE_NAME=fei_fast GRADE_INPUTS=$(FAST_PIN_DEF) GRADE_ENV=FLOW_PIN_DEF=$(abspath $(FAST_PIN_DEF)) \
  LEF_REFERENCE=$(BUILD)/views_1.0/fei.lef

.PHONY: fast_source fast_synth fast_floorplan fast_place fast_cts fast_route fast_layout fast_equiv \
        fast_checks fast_time_1_1 fast_picture fast_views check_spares

# patched sources: release 1.1 (the ECO patches), then the grade's own patches
$(eval $(call stage_inputs,fast_source,design.json scripts/eco_source.py $(FAST_PATCHES) $(ECO_INPUTS)))

$(FAST_DIR)/design.json: $(HASH_DIR)/fast_source.sha
	$(PYTHON) scripts/eco_source.py --out $(FAST_SOURCE) --design $@ $(FAST_PATCHES)

fast_source: $(FAST_DIR)/design.json

fast_synth: fast_source
	$(fast_make) synth

fast_floorplan fast_place fast_cts fast_route: fast_source $(FAST_PIN_DEF)
	$(fast_make) $(@:fast_%=%)

fast_layout: fast_source $(FAST_PIN_DEF)
	$(fast_make) final

fast_equiv: fast_source
	$(fast_make) equiv

# every target on the grade's folder goes through fast_make, since a plain make there would
# take the release's sources and settings
fast_picture: fast_source
	$(fast_make) layout_picture

fast_views: fast_source
	$(fast_make) views compare_views

# the release 1.1 layout timed with the grade's constraints, before any change for the grade
fast_time_1_1: $(ECO_DIR)/6_final.odb
	@mkdir -p $(FAST_DIR)/before
	FLOW_RESULTS=$(abspath $(ECO_DIR)) FLOW_REPORTS=$(abspath $(FAST_DIR))/before FLOW_SDC=$(abspath $(FAST_SDC)) \
	  MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) THREADS=$(THREADS) TIME_DATABASE=$(abspath $<) \
	  TIME_OUT=$(abspath $(FAST_DIR))/before/eco_1_1 $(LAYOUT) flow/fast/time_paths.tcl \
	  > $(FAST_DIR)/before/eco_1_1.log 2>&1 || { tail -20 $(FAST_DIR)/before/eco_1_1.log; exit 1; }
	cat $(FAST_DIR)/before/eco_1_1.summary

# own checks on the grade's layout, each of which runs even after a failure; the abstract must
# repeat release 1.0's footprint and pins, and both layouts the pins handed off with release 1.0
fast_checks: fast_source
	status=0; \
	$(MAKE) views_1.0 || status=1; \
	$(fast_make) sim_reset SIM_NETLIST=$(FAST_DIR)/6_final.v || status=1; \
	for check in sim_scan check_floorplan check_vt check_route clock_report views compare_views; do \
	  $(fast_make) $$check || status=1; \
	done; \
	$(PYTHON) scripts/check_withdrawn.py $(FAST_DIR)/6_final.v $(FAST_DIR)/6_final.def || status=1; \
	for layout in $(STAGE_DIR) $(FAST_DIR); do \
	  $(PYTHON) scripts/pin_list.py $$layout/6_final.def --check fast/release_1_0_pins.txt || status=1; \
	done; \
	$(MAKE) check_spares || status=1; \
	exit $$status

# spare cells of a placed or routed grade layout against the grade's settings
SPARES_DEF ?= $(FAST_DIR)/6_final.def

check_spares: $(SPARES_DEF)
	$(PYTHON) scripts/check_spares.py $(SPARES_DEF) --settings $(FAST_SETTINGS) \
	  --lef $(cell_lefs) $(sort $(wildcard $(RELEASE_DIR)/lef/*.lef))

# the routed grade with its spare cells highlighted; highlights need the GUI, on a virtual display,
# and the GUI writes the picture only for a given area
$(FAST_DIR)/spare_cells.txt: $(FAST_DIR)/6_final.def
	grep -oE '^    - spare_[0-9]+_[0-9a-z]+ [A-Za-z0-9]+_ASAP7_75t_' $< | awk '{print $$2}' > $@
	test -s $@

$(FAST_DIR)/fast_layout.png: $(FAST_DIR)/6_final.def $(FAST_DIR)/spare_cells.txt scripts/layout_picture.tcl
	@mkdir -p $(FAST_DIR)/logs
	MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=560 \
	  PICTURE_AREA="0 0 151.848 190.08" PICTURE_CELLS_ONLY=1 PICTURE_HIGHLIGHT=$(FAST_DIR)/spare_cells.txt \
	  xvfb-run -a $(VIEWER_GUI) scripts/layout_picture.tcl > $(FAST_DIR)/logs/fast_layout_picture.log 2>&1
