ROUTED ?= 5_eco

layout_logs := $(STAGE_DIR)/logs
layout_env = FLOW_RESULTS=$(abspath $(STAGE_DIR)) FLOW_NETLIST=$(abspath $(STAGE_DIR))/1_synth.v \
  FLOW_SDC=$(abspath $(FUNC_SDC)) MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) FLOW_ROUTED=$(ROUTED) \
  THREADS=$(THREADS) FLOW_GRADE_SETTINGS=$(if $(GRADE_SETTINGS),$(abspath $(GRADE_SETTINGS))) \
  FLOW_PIN_LIST=$(if $(GRADE_SETTINGS),,$(abspath $(RELEASE_PINS))) $(GRADE_ENV)
layout_common := flow/settings.tcl flow/load.tcl $(FUNC_SDC) tools/tools.mk $(GRADE_SETTINGS) $(GRADE_SCRIPTS) \
  $(GRADE_INPUTS)
kit := $(FLOW_HOME)/platforms/asap7
cell_gds := $(foreach vt,L R SL,$(kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
cell_lefs := $(kit)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# release 1.0's pins, as handed to chip integration; a grade takes its pins by its own settings
RELEASE_PINS := fast/release_1_0_pins.txt

$(eval $(call stage_inputs,floorplan,$(STAGE_DIR)/1_synth.v $(RELEASE_DIR)/manifest.txt $(layout_common) \
  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/release_pins.tcl $(RELEASE_PINS) flow/pdn.tcl \
  flow/scan_swap.tcl flow/guides.tcl,PINS=$(if $(GRADE_SETTINGS),grade,release)))
$(eval $(call stage_inputs,place,$(STAGE_DIR)/2_floorplan.odb $(layout_common) flow/place.tcl flow/scan_stitch.tcl))
$(eval $(call stage_inputs,cts,$(STAGE_DIR)/3_place.odb $(layout_common) flow/cts.tcl))
$(eval $(call stage_inputs,route,$(STAGE_DIR)/4_cts.odb $(layout_common) flow/route.tcl))
$(eval $(call stage_inputs,eco,$(STAGE_DIR)/5_route.odb $(layout_common) flow/eco.tcl))
$(eval $(call stage_inputs,final,$(STAGE_DIR)/$(ROUTED).odb $(layout_common) flow/final.tcl,ROUTED=$(ROUTED)))

# $(call run_layout,SCRIPT,LOG)
define run_layout
	@mkdir -p $(layout_logs)
	$(layout_env) $(LAYOUT) $(1) > $(layout_logs)/$(2).log 2>&1 || { tail -20 $(layout_logs)/$(2).log; exit 1; }
endef

$(STAGE_DIR)/2_floorplan.odb: $(HASH_DIR)/floorplan.sha
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

$(STAGE_DIR)/3_place.odb $(STAGE_DIR)/3_place.def $(STAGE_DIR)/scan_chains.txt &: $(HASH_DIR)/place.sha
	$(call run_layout,flow/place.tcl,3_place)

$(STAGE_DIR)/4_cts.odb: $(HASH_DIR)/cts.sha
	$(call run_layout,flow/cts.tcl,4_cts)

$(STAGE_DIR)/5_route.odb: $(HASH_DIR)/route.sha
	$(call run_layout,flow/route.tcl,5_route)

$(STAGE_DIR)/5_eco.odb: $(HASH_DIR)/eco.sha
	$(call run_layout,flow/eco.tcl,5_eco)

$(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.def $(STAGE_DIR)/6_final.v $(STAGE_DIR)/6_final.spef &: $(HASH_DIR)/final.sha
	$(call run_layout,flow/final.tcl,6_final)

# Macros without a drawn layout are black boxes in the merged GDS. The cells named in
# GDS_EMPTY_CELLS, every memory, are written empty, for the chip's merge to fill from the memory's
# own layout. Release 1.6 streams every release this way; the GDS of the commits of releases 1.0
# to 1.4 kept the abstract's pins and outline in those cells. A GDS is streamed again whenever its
# database's DEF, the merge or this setting changes in content.
GDS_EMPTY_CELLS ?= fake*
gds_settings = GDS_EMPTY_CELLS=$(GDS_EMPTY_CELLS)

# $(call stream_gds,FOLDER): the folder's 6_final.def merged with the cells' layout into 6_final.gds
define stream_gds
	@mkdir -p $(1)/logs
	cd $(1) && $(KLAYOUT) -zz -rd def_file=6_final.def -rd out_file=6_final.gds \
	  -rd tech_file=$(kit)/KLayout/asap7.lyt \
	  -rd lef_files="$(cell_lefs) $(abspath $(wildcard $(RELEASE_DIR)/lef/*.lef))" \
	  -rd gds_files="$(cell_gds)" -rd black_boxes="fake*" -rd empty_cells="$(GDS_EMPTY_CELLS)" \
	  -r $(abspath scripts/merge_gds.py) > logs/6_gds.log 2>&1 || { tail -5 logs/6_gds.log; exit 1; }
endef

$(eval $(call stage_inputs,gds,$(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.def scripts/merge_gds.py \
  $(RELEASE_DIR)/manifest.txt,$(gds_settings)))

$(STAGE_DIR)/6_final.gds: $(HASH_DIR)/gds.sha
	$(call stream_gds,$(STAGE_DIR))

$(STAGE_DIR)/%.png: $(STAGE_DIR)/%.def scripts/layout_picture.tcl
	@mkdir -p $(layout_logs)
	QT_QPA_PLATFORM=offscreen MEMORY_VIEWS=$(abspath $(RELEASE_DIR)) PICTURE_DEF=$< PICTURE_FILE=$@ \
	  $(if $(PICTURE_WIDTH),PICTURE_WIDTH=$(PICTURE_WIDTH)) \
	  $(VIEWER) scripts/layout_picture.tcl > $(layout_logs)/$*_picture.log 2>&1

.PHONY: eco layout_picture check_floorplan

floorplan: $(STAGE_DIR)/2_floorplan.odb
place: $(STAGE_DIR)/3_place.odb $(STAGE_DIR)/3_place.def
cts: $(STAGE_DIR)/4_cts.odb
route: $(STAGE_DIR)/5_route.odb
eco: $(STAGE_DIR)/5_eco.odb
final: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.gds
layout_picture: $(STAGE_DIR)/$(if $(wildcard $(STAGE_DIR)/6_final.def),6_final,3_place).png

# CHECK_TAMPER names a script that spoils the loaded layout, to see the check fail
FLOORPLAN_DATABASE ?= $(STAGE_DIR)/3_place.odb

check_floorplan: $(FLOORPLAN_DATABASE)
	@mkdir -p $(layout_logs)
	$(layout_env) CHECK_DATABASE=$(abspath $(FLOORPLAN_DATABASE)) \
	  $(if $(CHECK_TAMPER),CHECK_TAMPER=$(abspath $(CHECK_TAMPER))) \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(layout_logs)/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|failed' $(layout_logs)/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|failed' $(layout_logs)/check_floorplan.log
