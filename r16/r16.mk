# release 1.5, the 16-rule derivative
R16_DIR := $(BUILD)/r16
R16_SOURCE := $(R16_DIR)/src
R16_PATCHES := $(ECO_PATCHES) $(sort $(wildcard fast_eco/*.patch)) $(sort $(wildcard r16/*.patch))
R16_RTL := $(patsubst rtl/%,$(R16_SOURCE)/rtl/%,$(RTL))
R16_SDC := constraints/func.sdc
R16_SETTINGS := flow/r16/settings.tcl
R16_SCRIPTS := $(filter-out $(R16_SETTINGS) flow/r16/trial.tcl,$(sort $(wildcard flow/r16/*.tcl))) \
  $(filter-out flow/compact/settings.tcl flow/compact/trial.tcl,$(sort $(wildcard flow/compact/*.tcl))) flow/fast/spares.tcl
R16_VIEWS := $(BUILD)/views_r16
# the pins take release 1.0's edges, layers, shapes and order from its final layout
R16_PIN_DEF := $(STAGE_DIR)/6_final.def

# the stage rules of the release, on the derivative's folder, sources, constraints and settings
r16_make = $(MAKE) --no-print-directory STAGE_DIR=$(R16_DIR) HASH_DIR=$(R16_DIR)/hash RTL="$(R16_RTL)" \
  FUNC_SDC=$(R16_SDC) GRADE_SETTINGS=$(R16_SETTINGS) GRADE_SCRIPTS="$(R16_SCRIPTS)" \
  VIEW_SOURCE=$(R16_DIR) VIEWS_DIR=$(R16_VIEWS) VIEW_NAME=fei_r16 SIM_DIR=$(BUILD)/sim_r16 EQUIV_DIR=$(BUILD)/equiv_r16 \
  ROUTE_NAME=fei_r16 GRADE_INPUTS=$(R16_PIN_DEF) GRADE_ENV=FLOW_PIN_DEF=$(abspath $(R16_PIN_DEF))

.PHONY: r16_source r16_model_test r16_synth r16_floorplan r16_place r16_cts r16_route r16_layout r16_equiv \
        r16_checks r16_picture r16_views r16_spares r16_trial r16_floorplan_check

# patched sources: release 1.1 (the ECO patches), release 1.3, then the derivative's own patches
$(eval $(call stage_inputs,r16_source,design.json scripts/eco_source.py $(R16_PATCHES) $(ECO_INPUTS)))

$(R16_DIR)/design.json: $(HASH_DIR)/r16_source.sha
	$(PYTHON) scripts/eco_source.py --out $(R16_SOURCE) --design $@ $(R16_PATCHES)

r16_source: $(R16_DIR)/design.json

# the reference model's own tests at the derivative's rule count
r16_model_test: r16_source
	FEI_CASES=$(abspath tests/cases) $(PYTHON) $(R16_SOURCE)/model/test_model.py

r16_synth: r16_source
	$(r16_make) synth

r16_floorplan r16_place r16_cts r16_route: r16_source $(R16_PIN_DEF)
	$(r16_make) $(@:r16_%=%)

r16_layout: r16_source $(R16_PIN_DEF)
	$(r16_make) final

r16_equiv: r16_source
	$(r16_make) equiv

r16_picture: r16_source
	$(r16_make) layout_picture

r16_views: r16_source
	$(r16_make) views compare_views

# trial: global route of the placed netlist, with the congestion by region
r16_trial: r16_place
	@mkdir -p $(R16_DIR)/trial
	FLOW_RESULTS=$(abspath $(R16_DIR)) FLOW_REPORTS=$(abspath $(R16_DIR))/trial FLOW_SDC=$(abspath $(R16_SDC)) \
	  MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) THREADS=$(THREADS) FLOW_GRADE_SETTINGS=$(abspath $(R16_SETTINGS)) \
	  TRIAL_DATABASE=$(abspath $(R16_DIR))/3_place.odb TRIAL_REPAIR=1 $(LAYOUT) flow/compact/trial.tcl \
	  > $(R16_DIR)/trial/trial.log 2>&1 || { tail -20 $(R16_DIR)/trial/trial.log; exit 1; }
	cat $(R16_DIR)/trial/regions.txt

# own checks on the derivative's layout, each of which runs even after a failure; the pins keep
# release 1.0's edges, layers and order, and the spare flops take the link clock
r16_checks: r16_source
	status=0; \
	$(r16_make) sim_reset SIM_NETLIST=$(R16_DIR)/6_final.v || status=1; \
	for check in sim_scan check_vt check_route clock_report views compare_views; do \
	  $(r16_make) $$check ROUTE_PENDING=/dev/null || status=1; \
	done; \
	$(MAKE) r16_floorplan_check || status=1; \
	$(PYTHON) scripts/check_withdrawn.py $(R16_DIR)/6_final.v $(R16_DIR)/6_final.def || status=1; \
	$(PYTHON) scripts/pin_list.py $(R16_DIR)/6_final.def --check-order fast/release_1_0_pins.txt || status=1; \
	$(MAKE) r16_spares || status=1; \
	$(MAKE) unit_events UNIT_REGS=$(R16_SOURCE)/rtl/fei_regs.sv || status=1; \
	$(MAKE) r16_equiv || status=1; \
	exit $$status

# the floorplan check on the routed layout, with its port register reach; CHECK_TAMPER spoils it
r16_floorplan_check: r16_source
	$(r16_make) check_floorplan FLOORPLAN_DATABASE=$(R16_DIR)/6_final.odb

# spare cells of the routed layout, the flops on ungated leaves of the link clock
R16_SPARES_DEF ?= $(R16_DIR)/6_final.def
R16_SPARES_SETTINGS ?= $(R16_SETTINGS)

r16_spares: $(R16_SPARES_DEF)
	$(PYTHON) scripts/check_spares.py $< --settings $(R16_SPARES_SETTINGS) --clock clk_link \
	  --lef $(cell_lefs) $(sort $(wildcard $(RELEASE_DIR)/lef/*.lef))
