# release 1.3, metal-only revision of the grade
include tools/fast_eco.mk

FAST_ECO_DIR := $(BUILD)/fast_eco
FAST_ECO_SOURCE := $(FAST_ECO_DIR)/src
FAST_ECO_PATCHES := $(FAST_PATCHES) $(sort $(wildcard fast_eco/*.patch))
FAST_ECO_RTL := $(patsubst rtl/%,$(FAST_ECO_SOURCE)/rtl/%,$(RTL))
FAST_ECO_GATES := fast_eco/spare_gates.txt
FAST_ECO_VIEWS := $(BUILD)/views_fast_eco
FAST_ECO_REPORTS := $(FAST_ECO_DIR)/reports
# layers of the new wiring; changed nets that already run above them keep to every signal layer
FAST_ECO_NET_LAYERS := M2-M4

# the release's synthesis rule on the ECO's folder and sources, with the grade's constraints; no
# layout rule may run there, since the ECO's layout comes from the stage below
fast_eco_make = $(MAKE) --no-print-directory STAGE_DIR=$(FAST_ECO_DIR) HASH_DIR=$(FAST_ECO_DIR)/hash \
  RTL="$(FAST_ECO_RTL)" FUNC_SDC=$(FAST_SDC)

.PHONY: fast_eco_source fast_eco_synth fast_eco_start fast_eco_connect fast_eco_route fast_eco_final fast_eco_layout fast_eco_equiv \
        fast_eco_checks fast_eco_floorplan_check fast_eco_spares fast_eco_clock_report fast_eco_paths_before fast_eco_picture \
        fast_eco_gds_compare

# patched sources: release 1.1, the grade, then release 1.3
$(eval $(call stage_inputs,fast_eco_source,design.json scripts/eco_source.py $(FAST_ECO_PATCHES) $(ECO_INPUTS)))

$(FAST_ECO_DIR)/design.json: $(HASH_DIR)/fast_eco_source.sha
	$(PYTHON) scripts/eco_source.py --out $(FAST_ECO_SOURCE) --design $@ $(FAST_ECO_PATCHES)

fast_eco_source: $(FAST_ECO_DIR)/design.json

# resynthesis of the 1.3 sources with the grade's constraints: the reference of the equivalence checks
fast_eco_synth: fast_eco_source
	$(fast_eco_make) synth

# metal-only stage on the grade's routed layout
fast_eco_env = FLOW_RESULTS=$(abspath $(FAST_ECO_DIR)) FLOW_SDC=$(abspath $(FAST_SDC)) \
  MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) THREADS=$(THREADS) FLOW_GRADE_SETTINGS=$(abspath $(FAST_SETTINGS)) \
  ECO_GATES=$(abspath $(FAST_ECO_GATES)) ECO_START=$(abspath $(FAST_DIR))/6_final.odb \
  ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" ECO_NET_LAYERS=$(FAST_ECO_NET_LAYERS) \
  FLOW_WIRING_CHECK=$(abspath $(WIRING_CHECK))
fast_eco_logs := $(FAST_ECO_DIR)/logs
fast_eco_common := flow/settings.tcl flow/load.tcl $(FAST_SDC) constraints/shift.sdc tools/tools.mk $(FAST_SETTINGS) \
  $(RELEASE_DIR)/manifest.txt

# $(call run_fast_eco,SCRIPT,LOG[,ENVIRONMENT])
define run_fast_eco
	@mkdir -p $(fast_eco_logs)
	$(fast_eco_env) $(3) $(LAYOUT) $(1) > $(fast_eco_logs)/$(2).log 2>&1 || { tail -20 $(fast_eco_logs)/$(2).log; exit 1; }
endef

$(eval $(call stage_inputs,fast_eco_connect,$(FAST_DIR)/6_final.odb $(FAST_DIR)/scan_chains.txt $(FAST_ECO_GATES) \
  flow/fast_eco/connect.tcl $(fast_eco_common)))
$(eval $(call stage_inputs,fast_eco_route,$(FAST_ECO_DIR)/1_connect.def $(FAST_ECO_DIR)/eco_nets.txt \
  flow/fast_eco/route.tcl scripts/splice_nets.py tools/fast_eco.mk $(fast_eco_common),LAYERS=$(FAST_ECO_NET_LAYERS)))
$(eval $(call stage_inputs,fast_eco_splice,$(FAST_DIR)/6_final.def $(FAST_ECO_DIR)/1_connect.def \
  $(FAST_ECO_DIR)/2_route_high.def $(FAST_ECO_DIR)/2_route_low.def $(FAST_ECO_DIR)/eco_nets.txt scripts/splice_nets.py))
$(eval $(call stage_inputs,fast_eco_final,$(FAST_ECO_DIR)/6_final.def $(FAST_ECO_DIR)/eco_spares.txt \
  $(FAST_ECO_DIR)/eco_nets.txt flow/fast_eco/final.tcl flow/fast_eco/paths.tcl $(WIRING_CHECK) $(fast_eco_common)))
$(eval $(call stage_inputs,fast_eco_gds,$(FAST_ECO_DIR)/6_final.def scripts/merge_gds.py $(RELEASE_DIR)/manifest.txt,\
  $(gds_settings)))

# no flop is added, so the grade's chains stand
$(FAST_ECO_DIR)/1_connect.def $(FAST_ECO_DIR)/eco_nets.txt $(FAST_ECO_DIR)/eco_spares.txt \
  $(FAST_ECO_DIR)/scan_chains.txt &: $(HASH_DIR)/fast_eco_connect.sha
	$(call run_fast_eco,flow/fast_eco/connect.tcl,1_connect)
	cp $(FAST_DIR)/scan_chains.txt $(FAST_ECO_DIR)/scan_chains.txt

# high pass, its nets put into the rewired layout, then the low pass
$(FAST_ECO_DIR)/2_route_high.def $(FAST_ECO_DIR)/2_route_low.def &: $(HASH_DIR)/fast_eco_route.sha
	$(call run_fast_eco,flow/fast_eco/route.tcl,2_route_high,ECO_PASS=high)
	if [ -s $(FAST_ECO_DIR)/eco_high_nets.txt ]; then \
	  $(PYTHON) scripts/splice_nets.py --start $(FAST_ECO_DIR)/1_connect.def --rewired $(FAST_ECO_DIR)/1_connect.def \
	    --routed $(FAST_ECO_DIR)/2_route_high.def --nets $(FAST_ECO_DIR)/eco_high_nets.txt \
	    --out $(FAST_ECO_DIR)/2_connect_high.def --layers $(FAST_ECO_DIR)/eco_high_layers.txt; \
	else \
	  cp $(FAST_ECO_DIR)/1_connect.def $(FAST_ECO_DIR)/2_connect_high.def; \
	fi
	$(call run_fast_eco,flow/fast_eco/route.tcl,2_route_low,ECO_PASS=low)

$(FAST_ECO_DIR)/6_final.def: $(HASH_DIR)/fast_eco_splice.sha
	$(PYTHON) scripts/splice_nets.py --start $(FAST_DIR)/6_final.def --rewired $(FAST_ECO_DIR)/1_connect.def \
	  --routed $(FAST_ECO_DIR)/2_route_low.def $(FAST_ECO_DIR)/2_route_high.def --nets $(FAST_ECO_DIR)/eco_nets.txt \
	  --out $@ \
	  --layers $(FAST_ECO_DIR)/eco_layers.txt

$(FAST_ECO_DIR)/6_final.odb $(FAST_ECO_DIR)/6_final.v $(FAST_ECO_DIR)/6_final.spef &: $(HASH_DIR)/fast_eco_final.sha
	$(call run_fast_eco,flow/fast_eco/final.tcl,6_final)

$(FAST_ECO_DIR)/6_final.gds: $(HASH_DIR)/fast_eco_gds.sha
	$(call stream_gds,$(FAST_ECO_DIR))

# the grade's final database first, through the grade's own rules
fast_eco_start: fast_source
	$(fast_make) $(FAST_DIR)/6_final.odb

fast_eco_connect: fast_eco_start
	$(MAKE) --no-print-directory $(FAST_ECO_DIR)/1_connect.def

fast_eco_route: fast_eco_connect
	$(MAKE) --no-print-directory $(FAST_ECO_DIR)/2_route_low.def

fast_eco_final: fast_eco_start fast_eco_source
	$(MAKE) --no-print-directory $(FAST_ECO_DIR)/6_final.odb

fast_eco_layout: fast_layout fast_eco_source
	$(MAKE) --no-print-directory $(FAST_ECO_DIR)/6_final.gds $(FAST_ECO_DIR)/6_final.v

# the grade's layout timed through the nets that the ECO changes, for comparison
fast_eco_paths_before: $(FAST_ECO_DIR)/eco_nets.txt
	$(call run_fast_eco,flow/fast_eco/paths.tcl,paths_before,ECO_PATHS_BEFORE=$(abspath $(FAST_DIR))/6_final.odb)

# Equivalence of the ECO netlist with the 1.3 RTL, in two proofs as for release 1.1: the
# resynthesis against the RTL, then the ECO netlist against the resynthesis register by register.
FAST_ECO_EQUIV_DIR := $(BUILD)/equiv_fast_eco/eco_6_final

fast_eco_equiv: fast_eco_synth $(FAST_ECO_DIR)/6_final.v
	$(EQUIV) $(FAST_ECO_DIR)/1_synth.v $(FAST_ECO_DIR)/stages $(BUILD)/equiv_fast_eco/1_synth $(TOP) "$(RULES)" \
	  $(FAST_ECO_RTL)
	$(PYTHON) scripts/eco_logic.py cut --first $(FAST_ECO_DIR)/6_final.v --second $(FAST_ECO_DIR)/1_synth.v \
	  --lef $(ECO_LEFS) --ignore-port scan_out --out $(FAST_ECO_EQUIV_DIR)/cut
	$(ECO_COMPARE) $(TOP) $(FAST_ECO_EQUIV_DIR)/cut/first.v $(FAST_ECO_EQUIV_DIR)/cut/second.v \
	  $(FAST_ECO_EQUIV_DIR)/run $(FAST_ECO_EQUIV_DIR)/differ.txt
	test ! -s $(FAST_ECO_EQUIV_DIR)/cut/second_only.txt || { echo "registers missing from the ECO netlist"; exit 1; }
	test ! -s $(FAST_ECO_EQUIV_DIR)/differ.txt || { head $(FAST_ECO_EQUIV_DIR)/differ.txt; exit 1; }
	echo "fast eco equiv: the ECO netlist equals the 1.3 RTL"

# floorplan and scan check on the routed ECO layout, against the grade's synthesized netlist
fast_eco_floorplan_check: $(FAST_ECO_DIR)/6_final.odb $(FAST_ECO_DIR)/scan_chains.txt
	@mkdir -p $(fast_eco_logs)
	$(fast_eco_env) FLOW_NETLIST=$(abspath $(FAST_DIR))/1_synth.v CHECK_DATABASE=$(abspath $(FAST_ECO_DIR))/6_final.odb \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(fast_eco_logs)/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|failed' $(fast_eco_logs)/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|failed' $(fast_eco_logs)/check_floorplan.log

# Checks that read the ECO's files run with the release's stage folder, so that no layout rule of
# the release applies to the ECO's folder, and with every file named.
fast_eco_check_make = $(MAKE) --no-print-directory FUNC_SDC=$(FAST_SDC) GRADE_SETTINGS=$(FAST_SETTINGS) \
  VIEW_SOURCE=$(FAST_ECO_DIR) VIEWS_DIR=$(FAST_ECO_VIEWS) SIM_DIR=$(BUILD)/sim_fast_eco \
  LEF_REFERENCE=$(BUILD)/views_1.0/fei.lef ROUTE_NAME=fei_fast_eco \
  ROUTE_SUMMARY=$(FAST_ECO_REPORTS)/6_final.summary.rpt ROUTE_DRC=$(FAST_ECO_REPORTS)/2_eco_route_low_drc.rpt \
  SIM_NETLIST=$(FAST_ECO_DIR)/6_final.v SCAN_NETLIST=$(FAST_ECO_DIR)/6_final.v \
  SCAN_CHAINS=$(FAST_ECO_DIR)/scan_chains.txt VT_DEF=$(FAST_ECO_DIR)/6_final.def

# clock report of the ECO layout at SS and FF
fast_eco_clock_report: $(FAST_ECO_DIR)/6_final.odb
	@mkdir -p $(fast_eco_logs)
	status=0; \
	for corner in slow fast; do \
	  $(fast_eco_env) CLOCK_DATABASE=$(abspath $<) CLOCK_CORNER=$$corner $(LAYOUT) scripts/clock_report.tcl \
	    > $(fast_eco_logs)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock|PASS|FAIL)' $(fast_eco_logs)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# spares against the grade's settings, the ones that the ECO took counted as used
FAST_ECO_SPARES_DEF ?= $(FAST_ECO_DIR)/6_final.def

fast_eco_spares: $(FAST_ECO_SPARES_DEF) $(FAST_ECO_DIR)/eco_spares.txt
	$(PYTHON) scripts/check_spares.py $< --settings $(FAST_SETTINGS) --used $(FAST_ECO_DIR)/eco_spares.txt \
	  --lef $(cell_lefs) $(sort $(wildcard $(RELEASE_DIR)/lef/*.lef))

# own checks on the ECO layout, each of which runs even after a failure
fast_eco_checks: fast_eco_source
	status=0; \
	$(MAKE) views_1.0 || status=1; \
	$(MAKE) fast_eco_floorplan_check || status=1; \
	$(MAKE) fast_eco_clock_report || status=1; \
	for check in sim_reset sim_scan check_vt check_route views compare_views; do \
	  $(fast_eco_check_make) $$check || status=1; \
	done; \
	$(PYTHON) scripts/check_withdrawn.py $(FAST_ECO_DIR)/6_final.v $(FAST_ECO_DIR)/6_final.def || status=1; \
	$(PYTHON) scripts/pin_list.py $(FAST_ECO_DIR)/6_final.def --check fast/release_1_0_pins.txt || status=1; \
	$(MAKE) fast_eco_spares || status=1; \
	$(MAKE) fast_eco_equiv || status=1; \
	$(MAKE) fast_eco_gds_compare || status=1; \
	$(MAKE) fast_eco_gds_compare FAST_ECO_GDS=$(ECO_DIR)/6_final.gds FAST_ECO_GDS_REPORT=$(FAST_ECO_REPORTS)/gds_case.txt \
	  > $(fast_eco_logs)/gds_case.log 2>&1 && { echo "FAIL metal-only GDS check took release 1.1 for a metal revision"; status=1; }; \
	grep -q "^equal layer base differs" $(fast_eco_logs)/gds_case.log \
	  && echo "metal-only GDS check refused release 1.1's GDS" || { echo "FAIL metal-only GDS check gave no verdict"; status=1; }; \
	exit $$status

# release 1.3's GDS against the grade's: only the top cell may differ, and only on M1 to M6 and V1 to V5
FAST_ECO_GDS ?= $(FAST_ECO_DIR)/6_final.gds
FAST_ECO_GDS_REPORT ?= $(FAST_ECO_REPORTS)/gds_compare.txt
FAST_ECO_HELD_LAYERS := base M7 M8 M9 V6 V7 V8

fast_eco_gds_compare: $(FAST_ECO_GDS) $(FAST_DIR)/6_final.gds
	@mkdir -p $(fast_eco_logs)
	$(MAKE) --no-print-directory compare_gds GDS_NEW=$(FAST_ECO_GDS) GDS_REFERENCE=$(FAST_DIR)/6_final.gds \
	  GDS_MAY_DIFFER=$(TOP) GDS_EQUAL_LAYERS="$(FAST_ECO_HELD_LAYERS)" GDS_REPORT=$(FAST_ECO_GDS_REPORT)

# the changed area with the used spares and the changed nets highlighted
FAST_ECO_AREA ?= 25 110 135 170

$(FAST_ECO_DIR)/eco_area.png: $(FAST_ECO_DIR)/6_final.def $(FAST_ECO_DIR)/eco_spares.txt scripts/layout_picture.tcl
	@mkdir -p $(fast_eco_logs)
	awk '{print $$3}' $(FAST_ECO_DIR)/eco_spares.txt > $(FAST_ECO_DIR)/eco_spare_cells.txt
	MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) PICTURE_AREA="$(FAST_ECO_AREA)" \
	  PICTURE_WIDTH=700 PICTURE_CELLS_ONLY=1 PICTURE_HIGHLIGHT=$(FAST_ECO_DIR)/eco_spare_cells.txt \
	  PICTURE_NETS=$(FAST_ECO_DIR)/eco_nets.txt \
	  xvfb-run -a $(VIEWER_GUI) scripts/layout_picture.tcl > $(fast_eco_logs)/eco_area_picture.log 2>&1

fast_eco_picture: $(FAST_ECO_DIR)/eco_area.png
