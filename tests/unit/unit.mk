# register block unit test
UNIT_REGS ?= rtl/fei_regs.sv
UNIT_DIR := $(BUILD)/unit
UNIT_BENCH := tests/unit/events_saturation_tb.sv
UNIT_CELLS := $(SIM_DIR)/cells/cells_L.v

# the clock gate comes from the register block's own folder, and each source folder gets a run folder
unit_sources = $(UNIT_BENCH) $(dir $(UNIT_REGS))fei_clock_gate.sv $(UNIT_CELLS)
unit_run = $(UNIT_DIR)/$(subst /,_,$(patsubst %/,%,$(dir $(UNIT_REGS))))

.PHONY: unit_events unit_events_mutant

unit_events unit_events_mutant: UNIT_TOP := events_saturation_tb

# $(call unit_events_test,FOLDER,REGISTER_SOURCE)
define unit_events_test
@mkdir -p $(1)
cd $(1) && timeout 300 $(SIM_UNIT) $(abspath $(unit_sources) $(2)) 2>&1 | tee events.log
grep -q '^EVENTS PASS' $(1)/events.log
endef

unit_events: $(UNIT_REGS) $(UNIT_CELLS)
	$(call unit_events_test,$(unit_run),$(UNIT_REGS))

# The counters wrap in this copy instead of holding at the top, and the test must refuse it.
# The site must match exactly once, so that a changed source can't leave the copy unchanged.
unit_events_mutant: $(UNIT_REGS) $(UNIT_CELLS)
	@mkdir -p $(unit_run)_mutant
	matches=$$({ grep -o 'events\[c\] != COUNT_MAX' $(UNIT_REGS) || true; } | wc -l); \
	  [ "$$matches" -eq 1 ] || { echo "mutation site found $$matches times in $(UNIT_REGS)"; exit 1; }
	sed "s/events\[c\] != COUNT_MAX/1'b1/" $(UNIT_REGS) > $(unit_run)_mutant/fei_regs.sv
	$(call unit_events_test,$(unit_run)_mutant,$(unit_run)_mutant/fei_regs.sv)
