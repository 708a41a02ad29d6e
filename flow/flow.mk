# Layout stages, from the netlist to GDS and the hand-off views

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef ROUTER
include $(LAYOUT_ROOT)/tools/tools.mk
endif
FLOW_HOME ?= /opt/orfs/flow
DESIGN ?= bih

LAYOUT_BUILD   := $(LAYOUT_ROOT)/build/$(DESIGN)/flow
LAYOUT_RESULTS := $(LAYOUT_BUILD)/results
LAYOUT_LOGS    := $(LAYOUT_BUILD)/logs
LAYOUT_REPORTS := $(LAYOUT_BUILD)/reports
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),$(LAYOUT_ROOT)/build/$(DESIGN)/synth/$(DESIGN).v)
LAYOUT_SDC     ?= $(LAYOUT_ROOT)/constraints/bih_func.sdc
LAYOUT_FLOORPLAN := $(addprefix $(LAYOUT_ROOT)/flow/scripts/,floorplan.tcl pins.tcl macro_plan.tcl \
  macros.tcl scan_cells.tcl scan_swap.tcl pdn.tcl) $(LAYOUT_ROOT)/flow/config.mk \
  $(LAYOUT_ROOT)/flow/$(DESIGN).mk

# The platform's own list replaces DONT_USE_CELLS unless it comes from the
# command line. DFFHQx4 and the flop with asynchronous set and reset have no
# scan twin.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

# The flow's make in a build folder: $(call orfs_in,FOLDER)
orfs_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk DESIGN=$(DESIGN) \
  WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(LAYOUT_BUILD)/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(LAYOUT_SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(abspath $(PLATFORM_DIR)))
ORFS = $(call orfs_in,$(LAYOUT_BUILD))
ORFS_RUN = $(ORFS) run RUN_SCRIPT

# What CI and the early sign-off read: the design at global placement
PLACED_DEF     = $(LAYOUT_RESULTS)/3_3_place_gp.def
PLACED_NETLIST = $(LAYOUT_RESULTS)/3_3_place_gp.v

.PHONY: layout_force flow-floorplan flow-global-place flow-place flow-cts flow-grt flow-route \
  flow-final flow-gds flow-eco flow-ci flow-ci-fails flow-check flow-check-fails flow-picture flow-clean

# Netlist hand-off
# Copied only when the content changes, so that a new source with an older
# date still counts.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) layout_force
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $(LAYOUT_NETLIST) $@ || cp $(LAYOUT_NETLIST) $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: layout_force
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $(LAYOUT_SDC) $@ || cp $(LAYOUT_SDC) $@

$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(LAYOUT_ROOT)/flow/config.mk $(LAYOUT_ROOT)/flow/$(DESIGN).mk | $(PLATFORM_DONE)
	$(ORFS) do-1_synth

# Floorplan: size, pins, scan swap, macros, taps, power grid
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_FLOORPLAN)
	$(ORFS) do-floorplan

# Global placement, scan stitching and spare cells
$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/2_floorplan.odb \
  $(addprefix $(LAYOUT_ROOT)/flow/scripts/,after_global_place.tcl scan_stitch.tcl spares.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_RUN)=$(LAYOUT_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Stages from the clock tree on
# Each saves its database, and a stage reruns only when the one before it or
# its own scripts change. The clock tree and global route stages end with a
# timing report of their own.
LAYOUT_ROUTE := $(LAYOUT_ROOT)/flow/route.mk
report_stage = $(ORFS_RUN)=$(LAYOUT_ROOT)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_report \
  STAGE_ODB=$(1).odb STAGE_SDC=$(2) STAGE_PARASITICS=$(3)

# Clock tree and repair at both corners
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_ROUTE) \
  $(addprefix $(LAYOUT_ROOT)/flow/scripts/,cts_prepare.tcl cts_repair.tcl clock_net.tcl \
  scan_reorder.tcl hold_repair.tcl)
	$(ORFS) do-4_1_cts do-4_cts
	$(call report_stage,4_cts,4_cts.sdc,placement)

# Global route and repair on its wires
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb \
  $(addprefix $(LAYOUT_ROOT)/flow/scripts/,grt_repair.tcl hold_repair.tcl)
	$(ORFS) do-5_1_grt
	$(call report_stage,5_1_grt,5_1_grt.sdc,global_routing)

# Detailed route, antenna repair and fill cells
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and netlist, written before extraction, then the
# extracted timing and drop of the flow's own report
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_ROOT)/flow/scripts/layer_rc.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	$(ORFS) do-gds

# Timing ECO on the routed block
# It reads the final database with its extracted parasitics and writes its
# result as the fill stage of a flow folder of its own, from which the
# flow's final report and GDS stages run again. The signed-off database,
# netlist and GDS come from there.
ECO_BUILD   := $(LAYOUT_BUILD)/eco
ECO_RESULTS := $(ECO_BUILD)/results
ORFS_ECO    = $(call orfs_in,$(ECO_BUILD))

$(ECO_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/6_final.odb \
  $(addprefix $(LAYOUT_ROOT)/flow/scripts/,eco.tcl hold_repair.tcl)
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_DIR=$(LAYOUT_RESULTS)
	grep -h "FLW-099[01]" $(ECO_BUILD)/logs/eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

# Hand-off views
# The signed-off database, which every view is written from
FINAL_RESULTS ?= $(ECO_RESULTS)

VIEW_DIR := $(LAYOUT_ROOT)/build/$(DESIGN)/views
VIEW_ODB = $(FINAL_RESULTS)/6_final.odb
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_ABSTRACT := $(VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS := $(VIEW_ABSTRACT) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
  $(addprefix $(VIEW_DIR)/,$(DESIGN).v $(DESIGN)_physical.v $(DESIGN).gds)

# Parasitics at each corner
# The kit has one set of extraction rules, and sign-off times every corner
# on it, so each corner's view is the final stage's extraction.
$(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_ODB)
	mkdir -p $(VIEW_DIR)
	cp $(FINAL_RESULTS)/6_final.spef $@

# Liberty at each corner, each in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output
$(VIEW_DIR)/timing_model.sdc: $(LAYOUT_ROOT)/constraints/bih_func.sdc
	mkdir -p $(VIEW_DIR)
	grep -v set_driving_cell $< > $@

# The writer derates the setup and hold constraints but never the
# clock-to-output, so the slow view has the constraints' 5% scaled into its
# clock-to-output afterwards, as sign-off times setup and hold at SS.
$(VIEW_DIR)/$(DESIGN)_slow.lib: VIEW_DERATE := --late 1.05 --early 0.95

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_ODB) $(VIEW_DIR)/$(DESIGN)_%.spef $(VIEW_DIR)/timing_model.sdc \
  $(LAYOUT_ROOT)/flow/scripts/write_views.tcl $(LAYOUT_ROOT)/scripts/liberty_derate.py
	$(ORFS_RUN)=$(LAYOUT_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_$*.spef \
	  VIEW_SDC=$(VIEW_DIR)/timing_model.sdc VIEW_DIR=$(VIEW_DIR)
	$(if $(VIEW_DERATE),$(LAYOUT_ROOT)/scripts/liberty_derate.py $@ $(VIEW_DERATE))
	$(call view_stamp,$@,/*, */)

# Constraints of each mode, resolved on the final block
$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_ODB) $(LAYOUT_ROOT)/constraints/bih_%.sdc \
  $(VIEW_DIR)/$(DESIGN)_slow.spef $(VIEW_DIR)/$(DESIGN)_fast.spef $(LAYOUT_ROOT)/flow/scripts/write_sdc.tcl
	$(ORFS_RUN)=$(LAYOUT_ROOT)/flow/scripts/write_sdc.tcl RUN_LOG_NAME_STEM=views_$*_sdc \
	  CORNERS="slow fast" VIEW_ODB=$(VIEW_ODB) VIEW_MODE=$* \
	  VIEW_CONSTRAINTS=$(LAYOUT_ROOT)/constraints/bih_$*.sdc VIEW_DIR=$(VIEW_DIR)
	$(call view_stamp,$@,#,)

# LEF abstract and netlists, then the abstract's own check
$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_physical.v &: $(VIEW_ODB) \
  $(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl $(LAYOUT_ROOT)/scripts/check_lef.py
	mkdir -p $(VIEW_DIR)
	$(ORFS_RUN)=$(LAYOUT_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	  CORNERS=slow VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR)
	$(call view_stamp,$(VIEW_DIR)/$(DESIGN).lef,#,)
	$(LAYOUT_ROOT)/scripts/check_lef.py $(VIEW_DIR)/$(DESIGN).lef --netlist $(VIEW_DIR)/$(DESIGN).v --top $(DESIGN)

$(VIEW_DIR)/$(DESIGN).gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

.PHONY: views views-check-fails views-update
views: $(VIEWS)
	$(LAYOUT_ROOT)/scripts/liberty_ports.py $(filter %.lib,$(VIEWS))

# The LEF check must reject an abstract with a pin on the wrong edge or
# layer, an obstruction on a supply layer, or a supply pin off M9, and the
# Liberty reading a pass-through output 600 ps late.
views-check-fails: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_slow.lib
	sed '/^  PIN clk_core$$/,/^  END clk_core$$/s/LAYER M5 ;/LAYER M4 ;/' $< > $(VIEW_DIR)/bad_pin_layer.lef
	awk '{ print } /^  OBS$$/ { print "    LAYER M8 ;"; print "     RECT  0 0 10 10 ;" }' $< \
	  > $(VIEW_DIR)/bad_supply_obstruction.lef
	sed '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER M9 ;/LAYER M7 ;/' $< > $(VIEW_DIR)/bad_supply_layer.lef
	for bad in bad_pin_layer bad_supply_obstruction bad_supply_layer; do \
	  ! $(LAYOUT_ROOT)/scripts/check_lef.py $(VIEW_DIR)/$$bad.lef --top $(DESIGN) || exit 1; \
	done
	$(LAYOUT_ROOT)/tests/cases/late_output.py $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/bad_late_output.lib 'dp_m2s_out[0]'
	! $(LAYOUT_ROOT)/scripts/liberty_ports.py $(VIEW_DIR)/bad_late_output.lib

# Committed abstract: the LEF, the Liberty at each corner and the SDC of
# each mode, which sign-off compares with a fresh build
views-update: $(VIEW_ABSTRACT)
	mkdir -p $(LAYOUT_ROOT)/views
	cp $(VIEW_ABSTRACT) $(LAYOUT_ROOT)/views/

# DEF and netlist of a stage, for sign-off, the checks and equivalence
$(LAYOUT_RESULTS)/%.def $(LAYOUT_RESULTS)/%.v &: $(LAYOUT_RESULTS)/%.odb
	$(ORFS_RUN)=$(LAYOUT_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=$*_write STAGE_ODB=$*.odb

flow-floorplan: $(LAYOUT_RESULTS)/2_floorplan.def
	$(call check_start,$<)
flow-global-place: $(PLACED_DEF)
flow-place: $(LAYOUT_RESULTS)/3_place.def
	$(call check_floorplan,$<,1)
	$(call picture,$<)
flow-cts: $(LAYOUT_RESULTS)/4_cts.odb
flow-grt: $(LAYOUT_RESULTS)/5_1_grt.odb
flow-route: $(LAYOUT_RESULTS)/5_route.odb
flow-final: $(ECO_RESULTS)/6_final.odb
flow-gds: $(ECO_RESULTS)/6_final.gds
flow-eco: $(ECO_RESULTS)/6_1_fill.odb

# CI: through global placement, then the checks that must hold there
UNMATCHED = "WARNING STA-[0-9]+\] .*(not found|does nothing)"

flow-ci: $(PLACED_DEF) $(PLACED_NETLIST) $(LAYOUT_RESULTS)/2_floorplan.def
	! grep -E $(UNMATCHED) $(LAYOUT_LOGS)/1_synth.log $(LAYOUT_LOGS)/[23]_*.log
	$(call check_start,$(LAYOUT_RESULTS)/2_floorplan.def)
	$(ORFS_RUN)=$(LAYOUT_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks \
	  STAGE_ODB=3_3_place_gp.odb
	$(call check_floorplan,$(PLACED_DEF),0)

# The CI checks must reject a design with a fault of each kind.
flow-ci-fails: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(ORFS_RUN)=$(LAYOUT_ROOT)/tests/cases/bad_ci.tcl RUN_LOG_NAME_STEM=bad_ci
	grep -E $(UNMATCHED) $(LAYOUT_LOGS)/bad_ci.log
	! $(ORFS_RUN)=$(LAYOUT_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=bad_ci_checks \
	  STAGE_ODB=bad_ci.odb
	grep -q "FAIL constraints: .*unconstrained endpoint" $(LAYOUT_LOGS)/bad_ci_checks.log
	grep -q "FAIL constraints: .*unclocked register pins, .*spare_bad_register/CLK" $(LAYOUT_LOGS)/bad_ci_checks.log
	grep -q "FAIL macros .* overlap" $(LAYOUT_LOGS)/bad_ci_checks.log
	grep -q "FAIL supply: .* supply pins are unconnected" $(LAYOUT_LOGS)/bad_ci_checks.log

# Floorplan and scan targets on a DEF: $(call check_floorplan,DEF,LEGAL)
# Cells are held to the keep-outs only once they are legal.
check_floorplan = $(ORFS_RUN)=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_$(basename $(notdir $(1))) CHECK_DEF=$(1) CHECK_LEGAL=$(2)

# The starting utilization on the floorplan: $(call check_start,DEF)
check_start = $(ORFS_RUN)=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_start CHECK_DEF=$(1) CHECK_LEGAL=0 CHECK_START=1

LAYOUT_DEF ?= $(lastword $(wildcard $(PLACED_DEF) $(LAYOUT_RESULTS)/3_place.def))
flow-check:
	$(call check_floorplan,$(LAYOUT_DEF),$(if $(findstring 3_place.def,$(LAYOUT_DEF)),1,0))

# The check must reject a floorplan that breaks its targets.
flow-check-fails: $(LAYOUT_RESULTS)/2_floorplan.def
	$(ORFS_RUN)=$(LAYOUT_ROOT)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan \
	  CHECK_DEF=$(LAYOUT_DEF) BAD_DEF=$(LAYOUT_RESULTS)/bad_floorplan.def
	! $(call check_floorplan,$(LAYOUT_RESULTS)/bad_floorplan.def,0)
	! $(call check_floorplan,$(LAYOUT_DEF),0) RUN_LOG_NAME_STEM=bad_outline CORE_SIZE="$(BAD_CORE_SIZE)"
	grep -q "not the frozen outline" $(LAYOUT_LOGS)/bad_outline.log
	! $(call check_start,$(LAYOUT_RESULTS)/2_floorplan.def) RUN_LOG_NAME_STEM=bad_start CORE_UTILIZATION=50
	grep -q "utilization .* is outside 50% -1/+1" $(LAYOUT_LOGS)/bad_start.log

# An outline one placement site wider than the frozen one
BAD_CORE_SIZE = $(shell awk '/^export CORE_SIZE/ { print $$4 + 0.432, $$5 }' $(LAYOUT_ROOT)/flow/$(DESIGN).mk)

# Layout picture of a DEF: $(call picture,DEF)
# The router draws no pictures, so OpenROAD does.
picture = QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
  RUN_LOG_NAME_STEM=picture RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/picture.tcl \
  PICTURE_DEF=$(1) PICTURE_PNG=$(LAYOUT_REPORTS)/$(basename $(notdir $(1))).png

flow-picture:
	$(call picture,$(LAYOUT_DEF))

# The committed picture of the final layout, drawn large, since small cells
# are not drawn at all at a coarse scale, then shrunk to 32 colours
.PHONY: layout-picture
LAYOUT_PICTURE := $(LAYOUT_ROOT)/doc/$(if $(filter bih,$(DESIGN)),layout,layout_$(DESIGN)).png
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FINAL_RESULTS)/6_final.odb $(LAYOUT_ROOT)/scripts/picture.tcl
	$(call picture,$(FINAL_RESULTS)/6_final.def)
	convert $(LAYOUT_REPORTS)/6_final.png -resize 640x -colors 32 $@

# Hold cells of the final block, by where they sit, and what the port
# contract asks of hold
.PHONY: flow-hold-report
flow-hold-report: $(FINAL_RESULTS)/6_final.odb
	$(call orfs_in,$(FINAL_RESULTS)/..) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/hold_cells.tcl \
	  RUN_LOG_NAME_STEM=hold_cells HOLD_REPORT=$(FINAL_RESULTS)/../reports/hold_cells.txt
	cat $(FINAL_RESULTS)/../reports/hold_cells.txt

# Leakage of the final block at each corner
.PHONY: flow-leakage
flow-leakage: $(FINAL_RESULTS)/6_final.odb
	$(call orfs_in,$(FINAL_RESULTS)/..) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/leakage.tcl \
	  RUN_LOG_NAME_STEM=leakage CORNERS="slow typical fast" \
	  LEAKAGE_REPORT=$(FINAL_RESULTS)/../reports/leakage.txt
	cat $(FINAL_RESULTS)/../reports/leakage.txt

flow-clean:
	rm -rf $(LAYOUT_RESULTS) $(LAYOUT_LOGS) $(LAYOUT_REPORTS) $(LAYOUT_BUILD)/objects
