include tools/eco.mk

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py model/*.m model/*.mk)

.PHONY: eco_source eco_synth eco_logic eco_place eco_route eco_layout eco_equiv eco_check eco_picture

# patched sources
$(eval $(call stage_inputs,eco_source,design.json scripts/eco_source.py $(ECO_PATCHES) $(ECO_INPUTS)))

$(ECO_DIR)/design.json: $(HASH_DIR)/eco_source.sha
	$(PYTHON) scripts/eco_source.py --out $(ECO_SOURCE) --design $@ $(ECO_PATCHES)

$(ECO_RTL): $(ECO_DIR)/design.json ;

eco_source: $(ECO_DIR)/design.json

# synthesis of the patched RTL, as for the release
$(eval $(call stage_inputs,eco_synth,$(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc \
  $(RELEASE_DIR)/manifest.txt,RULES=$(RULES) SLVT=$(SYNTH_SLVT_GROUPS)))

$(ECO_DIR)/1_synth.v: $(HASH_DIR)/eco_synth.sha
	@mkdir -p $(ECO_DIR)
	rm -rf $(ECO_DIR)/stages
	SYNTH_OUT=$(ECO_DIR) SYNTH_TOP=$(TOP) SYNTH_RULES=$(RULES) SYNTH_FILES="$(ECO_RTL)" \
	  SYNTH_SDC=constraints/func.sdc $(SYNTH) > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/check_withdrawn.py $@
	cat $(ECO_DIR)/synth_counts.txt

eco_synth: $(ECO_DIR)/1_synth.v

# registers whose next state changed, from the two netlists with every register cut
ECO_LEFS = $(cell_lefs) $(foreach macro,$(RELEASED),$(RELEASE_DIR)/lef/$(macro).lef)
ECO_CUT := $(ECO_DIR)/compare/cut

$(eval $(call stage_inputs,eco_compare,$(STAGE_DIR)/1_synth.v $(ECO_DIR)/1_synth.v scripts/eco_logic.py \
  tools/eco_compare.sh tools/eco.mk tools/tools.mk $(RELEASE_DIR)/manifest.txt))

$(ECO_DIR)/changed_points.txt: $(HASH_DIR)/eco_compare.sha
	$(PYTHON) scripts/eco_logic.py cut --first $(STAGE_DIR)/1_synth.v --second $(ECO_DIR)/1_synth.v \
	  --lef $(ECO_LEFS) --out $(ECO_CUT)
	$(ECO_COMPARE) $(TOP) $(ECO_CUT)/first.v $(ECO_CUT)/second.v $(ECO_DIR)/compare/run $@

# The cones are copied from a second synthesis of the patched RTL at a shorter link period.
# Copied into free sites away from the registers they join, and read through isolation
# buffers, cones built for the full period missed it by up to 75 ps after repair.
ECO_CONE_PERIOD ?= 640
ECO_CONE_DIR := $(ECO_DIR)/cone

$(eval $(call stage_inputs,eco_cone,$(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc \
  $(RELEASE_DIR)/manifest.txt,RULES=$(RULES) SLVT=$(SYNTH_SLVT_GROUPS) PERIOD=$(ECO_CONE_PERIOD)))

$(ECO_CONE_DIR)/1_synth.v: $(HASH_DIR)/eco_cone.sha
	@mkdir -p $(ECO_CONE_DIR)
	rm -rf $(ECO_CONE_DIR)/stages
	sed 's/^create_clock -name clk_link -period [0-9.]* /create_clock -name clk_link -period $(ECO_CONE_PERIOD) /' \
	  constraints/func.sdc > $(ECO_CONE_DIR)/func.sdc
	grep -q -- '-name clk_link -period $(ECO_CONE_PERIOD) ' $(ECO_CONE_DIR)/func.sdc
	SYNTH_OUT=$(ECO_CONE_DIR) SYNTH_TOP=$(TOP) SYNTH_RULES=$(RULES) SYNTH_FILES="$(ECO_RTL)" \
	  SYNTH_SDC=$(ECO_CONE_DIR)/func.sdc $(SYNTH) > $(ECO_CONE_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_CONE_DIR)/synth.log; exit 1; }
	cat $(ECO_CONE_DIR)/synth_counts.txt

# the changed and new registers' cones, copied into the release database
$(eval $(call stage_inputs,eco_logic,$(ECO_DIR)/changed_points.txt $(STAGE_DIR)/1_synth.v $(ECO_CONE_DIR)/1_synth.v \
  scripts/eco_logic.py))

$(ECO_DIR)/eco_patch.txt $(ECO_DIR)/eco_size.txt &: $(HASH_DIR)/eco_logic.sha
	$(PYTHON) scripts/eco_logic.py patch --release $(STAGE_DIR)/1_synth.v --patched $(ECO_CONE_DIR)/1_synth.v \
	  --changed $(ECO_DIR)/changed_points.txt --lef $(ECO_LEFS) --out $(ECO_DIR)/eco_patch.txt --size $(ECO_DIR)/eco_size.txt

eco_logic: $(ECO_DIR)/eco_patch.txt

# physical ECO on a copy of the release database
eco_logs := $(ECO_DIR)/logs
eco_env = FLOW_RESULTS=$(abspath $(ECO_DIR)) FLOW_NETLIST=$(abspath $(ECO_DIR))/1_synth.v \
  FLOW_SDC=$(abspath constraints/func.sdc) MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) THREADS=$(THREADS) \
  ECO_PATCH=$(abspath $(ECO_DIR))/eco_patch.txt ECO_CHAINS=$(abspath $(STAGE_DIR))/scan_chains.txt

# $(call run_eco,SCRIPT,LOG)
define run_eco
	@mkdir -p $(eco_logs)
	$(eco_env) $(LAYOUT) $(1) > $(eco_logs)/$(2).log 2>&1 || { tail -20 $(eco_logs)/$(2).log; exit 1; }
endef

$(ECO_DIR)/0_release.odb: $(STAGE_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)
	cp $< $@

eco_lists := $(foreach list,cells nets new_nets rerouted,$(ECO_DIR)/eco_place_$(list).txt)

$(eval $(call stage_inputs,eco_place,$(ECO_DIR)/0_release.odb $(ECO_DIR)/eco_patch.txt $(STAGE_DIR)/scan_chains.txt \
  $(layout_common) flow/eco_place.tcl flow/eco_logic.tcl flow/eco_scan.tcl flow/eco_repair.tcl))
$(eval $(call stage_inputs,eco_route,$(ECO_DIR)/2_eco_place.odb $(eco_lists) $(layout_common) flow/eco_route.tcl \
  flow/eco_repair.tcl))
$(eval $(call stage_inputs,eco_final,$(ECO_DIR)/3_eco_route.odb $(ECO_DIR)/eco_place_cells.txt $(ECO_DIR)/eco_fillers.txt \
  $(layout_common) flow/eco_final.tcl flow/clock_report.tcl))

$(ECO_DIR)/2_eco_place.odb $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/eco_fillers.txt $(eco_lists) &: $(HASH_DIR)/eco_place.sha
	$(call run_eco,flow/eco_place.tcl,2_eco_place)

$(ECO_DIR)/3_eco_route.odb: $(HASH_DIR)/eco_route.sha
	$(call run_eco,flow/eco_route.tcl,3_eco_route)

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef &: $(HASH_DIR)/eco_final.sha
	$(call run_eco,flow/eco_final.tcl,6_final)

$(eval $(call stage_inputs,eco_gds,$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def scripts/merge_gds.py \
  $(RELEASE_DIR)/manifest.txt,$(gds_settings)))

$(ECO_DIR)/6_final.gds: $(HASH_DIR)/eco_gds.sha
	$(call stream_gds,$(ECO_DIR))

eco_place: $(ECO_DIR)/2_eco_place.odb
eco_route: $(ECO_DIR)/3_eco_route.odb
eco_layout: $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.v

# Equivalence of the ECO netlist with the patched RTL, in two proofs: the patched netlist
# against the RTL, then the ECO netlist against the patched netlist register by register,
# since the ECO netlist mixes the logic of three syntheses and a proof against the RTL at
# once found no relation between their registers. Scan outputs are left out, as in equiv.
ECO_EQUIV_DIR := $(EQUIV_DIR)/eco_6_final

eco_equiv: $(ECO_DIR)/6_final.v $(ECO_DIR)/1_synth.v
	$(EQUIV) $(ECO_DIR)/1_synth.v $(ECO_DIR)/stages $(EQUIV_DIR)/eco_1_synth $(TOP) "$(RULES)" $(ECO_RTL)
	$(PYTHON) scripts/eco_logic.py cut --first $(ECO_DIR)/6_final.v --second $(ECO_DIR)/1_synth.v \
	  --lef $(ECO_LEFS) --ignore-port scan_out --out $(ECO_EQUIV_DIR)/cut
	$(ECO_COMPARE) $(TOP) $(ECO_EQUIV_DIR)/cut/first.v $(ECO_EQUIV_DIR)/cut/second.v $(ECO_EQUIV_DIR)/run \
	  $(ECO_EQUIV_DIR)/differ.txt
	test ! -s $(ECO_EQUIV_DIR)/cut/second_only.txt || { echo "registers missing from the ECO netlist"; exit 1; }
	test ! -s $(ECO_EQUIV_DIR)/differ.txt || { head $(ECO_EQUIV_DIR)/differ.txt; exit 1; }
	echo "eco equiv: the ECO netlist equals the patched RTL"

# floorplan and scan checks on the ECO layout, against the release outline and netlist
eco_check: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/scan_chains.txt $(CELL_MODELS)
	@mkdir -p $(eco_logs)
	$(eco_env) FLOW_NETLIST=$(abspath $(STAGE_DIR))/1_synth.v CHECK_DATABASE=$(abspath $(ECO_DIR))/6_final.odb \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(eco_logs)/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|failed' $(eco_logs)/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|failed' $(eco_logs)/check_floorplan.log
	$(MAKE) sim_scan SCAN_NETLIST=$(ECO_DIR)/6_final.v SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt

# picture of the ECO's area with its cells highlighted; highlights need the GUI, on a virtual display
ECO_AREA ?= 5 115 80 185
VIEWER_GUI = openroad -gui -no_init -no_splash

$(ECO_DIR)/eco_area.png: $(ECO_DIR)/6_final.def $(ECO_DIR)/eco_place_cells.txt scripts/layout_picture.tcl
	@mkdir -p $(eco_logs)
	MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_AREA="$(ECO_AREA)" \
	  PICTURE_WIDTH=700 PICTURE_CELLS_ONLY=1 PICTURE_HIGHLIGHT=$(ECO_DIR)/eco_place_cells.txt \
	  xvfb-run -a $(VIEWER_GUI) scripts/layout_picture.tcl > $(eco_logs)/eco_area_picture.log 2>&1

eco_picture: $(ECO_DIR)/eco_area.png
