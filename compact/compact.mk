# release 1.4, the compact derivative
COMPACT_DIR := $(BUILD)/compact
COMPACT_SOURCE := $(COMPACT_DIR)/src
COMPACT_PATCHES := $(ECO_PATCHES) $(sort $(wildcard fast_eco/*.patch)) $(sort $(wildcard compact/*.patch))
COMPACT_RTL := $(patsubst rtl/%,$(COMPACT_SOURCE)/rtl/%,$(RTL))
COMPACT_SDC := constraints/func.sdc
COMPACT_SETTINGS := flow/compact/settings.tcl
COMPACT_SCRIPTS := $(filter-out $(COMPACT_SETTINGS) flow/compact/trial.tcl,$(sort $(wildcard flow/compact/*.tcl))) flow/fast/spares.tcl
COMPACT_VIEWS := $(BUILD)/views_compact
# the pins take release 1.0's edges, layers, shapes and order from its final layout
COMPACT_PIN_DEF := $(STAGE_DIR)/6_final.def

# the stage rules of the release, on the derivative's folder, sources, constraints and settings
compact_make = $(MAKE) --no-print-directory STAGE_DIR=$(COMPACT_DIR) HASH_DIR=$(COMPACT_DIR)/hash RTL="$(COMPACT_RTL)" \
  FUNC_SDC=$(COMPACT_SDC) GRADE_SETTINGS=$(COMPACT_SETTINGS) GRADE_SCRIPTS="$(COMPACT_SCRIPTS)" \
  VIEW_SOURCE=$(COMPACT_DIR) VIEWS_DIR=$(COMPACT_VIEWS) SIM_DIR=$(BUILD)/sim_compact EQUIV_DIR=$(BUILD)/equiv_compact \
  ROUTE_NAME=fei_compact GRADE_INPUTS=$(COMPACT_PIN_DEF) GRADE_ENV=FLOW_PIN_DEF=$(abspath $(COMPACT_PIN_DEF))

.PHONY: compact_source compact_synth compact_floorplan compact_place compact_cts compact_route compact_layout \
        compact_equiv compact_checks compact_picture compact_views compact_spares compact_trial compact_floorplan_check

# patched sources: release 1.1 (the ECO patches), release 1.3, then the derivative's own patches
$(eval $(call stage_inputs,compact_source,design.json scripts/eco_source.py $(COMPACT_PATCHES) $(ECO_INPUTS)))

$(COMPACT_DIR)/design.json: $(HASH_DIR)/compact_source.sha
	$(PYTHON) scripts/eco_source.py --out $(COMPACT_SOURCE) --design $@ $(COMPACT_PATCHES)

compact_source: $(COMPACT_DIR)/design.json

compact_synth: compact_source
	$(compact_make) synth

compact_floorplan compact_place compact_cts compact_route: compact_source $(COMPACT_PIN_DEF)
	$(compact_make) $(@:compact_%=%)

compact_layout: compact_source $(COMPACT_PIN_DEF)
	$(compact_make) final

compact_equiv: compact_source
	$(compact_make) equiv

compact_picture: compact_source
	$(compact_make) layout_picture

compact_views: compact_source
	$(compact_make) views compare_views

# trial: global route of the placed netlist at the slot, with the congestion by region
compact_trial: compact_place
	@mkdir -p $(COMPACT_DIR)/trial
	FLOW_RESULTS=$(abspath $(COMPACT_DIR)) FLOW_REPORTS=$(abspath $(COMPACT_DIR))/trial FLOW_SDC=$(abspath $(COMPACT_SDC)) \
	  MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) THREADS=$(THREADS) FLOW_GRADE_SETTINGS=$(abspath $(COMPACT_SETTINGS)) \
	  TRIAL_DATABASE=$(abspath $(COMPACT_DIR))/3_place.odb $(LAYOUT) flow/compact/trial.tcl \
	  > $(COMPACT_DIR)/trial/trial.log 2>&1 || { tail -20 $(COMPACT_DIR)/trial/trial.log; exit 1; }
	cat $(COMPACT_DIR)/trial/regions.txt

# own checks on the derivative's layout, each of which runs even after a failure; the pins keep
# release 1.0's edges, layers and order, and the spare flops take the link clock
compact_checks: compact_source
	status=0; \
	$(compact_make) sim_reset SIM_NETLIST=$(COMPACT_DIR)/6_final.v || status=1; \
	for check in sim_scan check_vt check_route clock_report views compare_views; do \
	  $(compact_make) $$check ROUTE_PENDING=/dev/null || status=1; \
	done; \
	$(MAKE) compact_floorplan_check || status=1; \
	$(PYTHON) scripts/check_withdrawn.py $(COMPACT_DIR)/6_final.v $(COMPACT_DIR)/6_final.def || status=1; \
	$(PYTHON) scripts/pin_list.py $(COMPACT_DIR)/6_final.def --check-order fast/release_1_0_pins.txt || status=1; \
	$(MAKE) compact_spares || status=1; \
	exit $$status

# the floorplan check on the routed layout, with its port register reach; CHECK_TAMPER spoils it
compact_floorplan_check: compact_source
	$(compact_make) check_floorplan FLOORPLAN_DATABASE=$(COMPACT_DIR)/6_final.odb

# spare cells of the routed layout, the flops on ungated leaves of the link clock
COMPACT_SPARES_DEF ?= $(COMPACT_DIR)/6_final.def
COMPACT_SPARES_SETTINGS ?= $(COMPACT_SETTINGS)

compact_spares: $(COMPACT_SPARES_DEF)
	$(PYTHON) scripts/check_spares.py $< --settings $(COMPACT_SPARES_SETTINGS) --clock clk_link \
	  --lef $(cell_lefs) $(sort $(wildcard $(RELEASE_DIR)/lef/*.lef))
