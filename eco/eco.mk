ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py model/*.m model/*.mk)

.PHONY: eco_source eco_synth eco_logic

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
  tools/eco_compare.sh tools/tools.mk $(RELEASE_DIR)/manifest.txt))

$(ECO_DIR)/changed_points.txt: $(HASH_DIR)/eco_compare.sha
	$(PYTHON) scripts/eco_logic.py cut --release $(STAGE_DIR)/1_synth.v --patched $(ECO_DIR)/1_synth.v \
	  --lef $(ECO_LEFS) --out $(ECO_CUT)
	$(ECO_COMPARE) $(TOP) $(ECO_CUT)/release.v $(ECO_CUT)/patched.v $(ECO_DIR)/compare/run $@

# the changed and new registers' cones, copied from the patched netlist
$(eval $(call stage_inputs,eco_logic,$(ECO_DIR)/changed_points.txt $(STAGE_DIR)/1_synth.v $(ECO_DIR)/1_synth.v \
  scripts/eco_logic.py))

$(ECO_DIR)/eco_patch.txt $(ECO_DIR)/eco_size.txt &: $(HASH_DIR)/eco_logic.sha
	$(PYTHON) scripts/eco_logic.py patch --release $(STAGE_DIR)/1_synth.v --patched $(ECO_DIR)/1_synth.v \
	  --changed $(ECO_DIR)/changed_points.txt --lef $(ECO_LEFS) --out $(ECO_DIR)/eco_patch.txt --size $(ECO_DIR)/eco_size.txt

eco_logic: $(ECO_DIR)/eco_patch.txt

