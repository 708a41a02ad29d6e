# Layout flow settings for bih and bih64 (ASAP7)

DESIGN ?= bih
export DESIGN_NAME     = $(DESIGN)
export DESIGN_NICKNAME = $(DESIGN)
export PLATFORM        = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7

export NUM_CORES = 8

# Synthesis hand-off
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/$(DESIGN)/synth/$(DESIGN).v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/bih_func.sdc
export ASAP7_USE_VT        ?= RVT LVT SLVT

# SRAMs
# The SRAM Liberty files are typical-only, so the same view serves both corners.
SRAM_MASTERS = fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# floorplan.tcl turns these into DIE_AREA and CORE_AREA, counting every flop
# at the area of its scan replacement.
export CORE_UTILIZATION  = 48
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 2.16

# The outline of each design, frozen from its first layout
include $(PROJECT_DIR)/flow/$(DESIGN).mk
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Power grid
# Straps as width, spacing, pitch and offset in um; pins.tcl keeps M6 pins
# off the M6 straps. M5 at 2.7 um puts two pairs of straps over each pin
# channel's short rows.
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_M5_STRAPS = 0.12 0.072 2.7 0.300
export PDN_M6_STRAPS = 0.288 0.096 5.4 0.513
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Routing layers
# M8 and M9 carry the chip's supply grid and the block's supply pins.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export PLACE_DENSITY_LB_ADDON        = 0.20
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/after_global_place.tcl

# Clock tree, routing and finishing
include $(PROJECT_DIR)/flow/route.mk
