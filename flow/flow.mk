# Layout stages of bih through detailed placement

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(FLOW_ROOT)/tools/tools.mk

FLOW_BUILD   := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/bih.v
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/bih_func.sdc
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts $(FLOW_ROOT)/flow/config.mk

# The platform's own list replaces DONT_USE_CELLS unless it comes from the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_LOGS) \
  REPORTS_DIR=$(FLOW_REPORTS) OBJECTS_DIR=$(FLOW_BUILD)/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_RUN = $(ORFS) run RUN_SCRIPT

.PHONY: flow_force flow_floorplan flow_global_place flow_place flow_ci flow_check flow_check_fails flow_picture flow_clean flow_tool

flow_tool:
	@test -x "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set to the layout tool"; exit 1; }

# Netlist hand-off
# Copied only when the content changes, so that a new source path with an
# older date still counts.
$(FLOW_RESULTS)/1_2_yosys.v: flow_force
	mkdir -p $(FLOW_RESULTS)
	cmp -s $(FLOW_NETLIST) $@ || cp $(FLOW_NETLIST) $@

$(FLOW_RESULTS)/1_2_yosys.sdc: flow_force
	mkdir -p $(FLOW_RESULTS)
	cmp -s $(FLOW_SDC) $@ || cp $(FLOW_SDC) $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_ROOT)/flow/config.mk | flow_tool
	$(ORFS) do-1_synth

# Floorplan: size, pins, scan swap, macros, taps, power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(wildcard $(FLOW_ROOT)/flow/scripts/*.tcl)
	$(ORFS) do-floorplan
	$(ORFS_RUN)=$(FLOW_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_write_def STAGE_ODB=2_floorplan.odb

# Global placement and scan stitching
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_RUN)=$(FLOW_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_3_write_def STAGE_ODB=3_3_place_gp.odb

# Repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_RUN)=$(FLOW_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def STAGE_ODB=3_place.odb
	$(ORFS_RUN)=$(FLOW_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

flow_floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow_global_place: $(FLOW_RESULTS)/3_3_place_gp.odb
flow_place: $(FLOW_RESULTS)/3_place.odb flow_check flow_picture

# CI: through global placement, then the checks that must hold there
flow_ci: $(FLOW_RESULTS)/3_3_place_gp.odb
	@echo "Constraints that match nothing:"
	! grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/[23]_*.log
	$(ORFS_RUN)=$(FLOW_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks STAGE_ODB=3_3_place_gp.odb
	$(ORFS_RUN)=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_DEF=$(FLOW_RESULTS)/3_3_place_gp.def CHECK_LEGAL=0

# Floorplan and scan targets on the newest placed DEF
FLOW_PLACED_DEF = $(lastword $(wildcard $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_place.def))
flow_check: | flow_tool
	$(ORFS_RUN)=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(FLOW_PLACED_DEF) CHECK_LEGAL=$(if $(findstring 3_place.def,$(FLOW_PLACED_DEF)),1,0)

# The check must fail on a floorplan that breaks its targets.
flow_check_fails: | flow_tool
	$(ORFS_RUN)=$(FLOW_ROOT)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan \
	  CHECK_DEF=$(FLOW_PLACED_DEF) BAD_DEF=$(FLOW_RESULTS)/bad_floorplan.def
	! $(ORFS_RUN)=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_floorplan \
	  CHECK_DEF=$(FLOW_RESULTS)/bad_floorplan.def CHECK_LEGAL=0

flow_picture:
	$(ORFS) run OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=picture \
	  RUN_SCRIPT=$(FLOW_ROOT)/scripts/picture.tcl PICTURE_DEF=$(FLOW_PLACED_DEF) \
	  PICTURE_PNG=$(FLOW_REPORTS)/placed.png

flow_clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_BUILD)/objects
