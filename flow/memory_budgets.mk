# memory timing budgets of every release, from its final DEF and sign-off's constraints
MEMORY_BUDGET_DIR := $(BUILD)/memory_budgets
MEMORY_BUDGET_JOBS ?= 6
MEMORY_BUDGET_RELEASES := fei fei_eco fei_fast fei_fast_eco fei_compact fei_r16
MEMORY_BUDGET_FIGURES := runs/memory_budgets/signoff_slack.csv
MEMORY_BUDGET_TABLES := doc/memory_budgets.inc

.PHONY: memory_budgets memory_budgets_ci memory_budgets_case memory_enable_slews $(addprefix memory_budgets_,$(MEMORY_BUDGET_RELEASES)) \
  $(addprefix memory_enable_slews_,$(MEMORY_BUDGET_RELEASES))

# Each release after its sign-off run, whose saved timing the base run is compared with.
# Two releases at a time keep twelve sessions of one thread busy.
memory_budgets:
	@mkdir -p $(MEMORY_BUDGET_DIR)
	status=0; \
	$(MAKE) -k -j 2 $(addprefix memory_budgets_,$(MEMORY_BUDGET_RELEASES)) || status=1; \
	$(PYTHON) scripts/memory_budget_tables.py --out $(MEMORY_BUDGET_TABLES) \
	  $(addprefix $(MEMORY_BUDGET_DIR)/,$(MEMORY_BUDGET_RELEASES)) || status=1; \
	exit $$status

$(addprefix memory_budgets_,$(MEMORY_BUDGET_RELEASES)): memory_budgets_%:
	@mkdir -p $(MEMORY_BUDGET_DIR)
	$(PYTHON) scripts/memory_budgets.py --config signoff/$*.toml --name $* --out $(MEMORY_BUDGET_DIR)/$* \
	  --signoff-out $(BUILD)/signoff/$* --figures $(MEMORY_BUDGET_FIGURES) --record --jobs $(MEMORY_BUDGET_JOBS) \
	  --timer "$(TIMER)" > $(MEMORY_BUDGET_DIR)/$*.log 2>&1 || { grep '^FAIL' $(MEMORY_BUDGET_DIR)/$*.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(MEMORY_BUDGET_DIR)/$*.log

# the largest slew at each memory enable pin of every release, in func at SS, from the stage's
# parasitics (a release's budget folder is reused as it stands)
memory_enable_slews: $(addprefix memory_enable_slews_,$(MEMORY_BUDGET_RELEASES))

$(addprefix memory_enable_slews_,$(MEMORY_BUDGET_RELEASES)): memory_enable_slews_%:
	@mkdir -p $(MEMORY_BUDGET_DIR)
	$(PYTHON) scripts/memory_budgets.py --config signoff/$*.toml --name $* --out $(MEMORY_BUDGET_DIR)/$* \
	  --figures $(MEMORY_BUDGET_FIGURES) --enable-slews --timer "$(TIMER)"

# release 1.0 alone: the base run against the recorded figures and one budget pair
memory_budgets_ci:
	@mkdir -p $(MEMORY_BUDGET_DIR)
	$(PYTHON) scripts/memory_budgets.py --config signoff/fei.toml --name fei --out $(MEMORY_BUDGET_DIR)/ci \
	  --figures $(MEMORY_BUDGET_FIGURES) --scope ci --jobs $(MEMORY_BUDGET_JOBS) --timer "$(TIMER)"

# A copy of the views in which the setup arc of one memory pin is made a second hold arc, so
# that the pin has no setup arc, must be refused.
memory_budgets_case:
	@mkdir -p $(MEMORY_BUDGET_DIR)/case_views
	cp $(RELEASE_DIR)/lib/*.lib $(MEMORY_BUDGET_DIR)/case_views/
	sed '/pin(we_in)/,/pin(ce_in)/ s/setup_rising/hold_rising/' $(RELEASE_DIR)/lib/fakeram7_128x64.lib \
	  > $(MEMORY_BUDGET_DIR)/case_views/fakeram7_128x64.lib
	! cmp -s $(RELEASE_DIR)/lib/fakeram7_128x64.lib $(MEMORY_BUDGET_DIR)/case_views/fakeram7_128x64.lib
	$(PYTHON) scripts/memory_budgets.py --config signoff/fei.toml --name fei --out $(MEMORY_BUDGET_DIR)/case \
	  --figures $(MEMORY_BUDGET_FIGURES) --scope ci --view-dir $(MEMORY_BUDGET_DIR)/case_views --timer "$(TIMER)"
