THREADS ?= 8

CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
cell_libs = $(foreach group,$(2),$(wildcard $(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*))

# synthesis: slow corner, LVT first, SLVT where timing needs it, memories last
SYNTH_SLVT_GROUPS ?= INVBUF SIMPLE AO OA
SYNTH_LIBS = $(call cell_libs,LVT,$(CELL_GROUPS)) $(call cell_libs,SLVT,$(SYNTH_SLVT_GROUPS)) \
             $(sort $(wildcard $(RELEASE_DIR)/lib/*.lib))
SYNTH = SYNTH_LIBS="$(SYNTH_LIBS)" THREADS=$(THREADS) gatesyn tools/synth.tcl

# layout
LAYOUT = laypnr -exit -no_init -threads $(THREADS)

# four-state simulation without timing
SIM = poppy sim -nospecify
SIM_UNIT = poppy sim -nospecify --top $(UNIT_TOP)
SIM_PASS = XCHECK PASS|SCAN PASS

# equivalence of a netlist with the RTL; layout may add RVT cells
EQUIV_LIBS = $(call cell_libs,LVT,$(CELL_GROUPS)) $(call cell_libs,RVT,$(CELL_GROUPS)) \
             $(call cell_libs,SLVT,$(CELL_GROUPS)) $(sort $(wildcard $(RELEASE_DIR)/lib/*.lib))
EQUIV = EQUIV_LIBS="$(EQUIV_LIBS)" THREADS=$(THREADS) tools/equiv.sh

# open tools: GDS merge and layout pictures
KLAYOUT = klayout
VIEWER = openroad -no_init -no_splash -exit

# memory budgets: the timer and extractor that sign-off's timing uses, one thread a session
TIMER = openroad -no_init -no_splash -exit -threads 1
