# Clock tree, routing and finishing settings for bih
# They stand apart from config.mk, so that a change here rebuilds only the
# stages from the clock tree on.

# Clock tree
# The repair after the tree runs in the hook, once the SRAM clocks are back
# on the tree and the port budgets follow its latency. SDC_FILE is gone by
# then, hence a name of our own for the constraints.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(PROJECT_DIR)/constraints/bih_func.sdc

# Slowest edge a tree buffer may give at the slow corner, in ps: 1.5 times
# the registers' clock pin limit at the typical corner, unless the design's
# settings give another
export CLOCK_BUFFER_MAX_SLEW  ?= 90

# Repair margins in ps
# Hold is repaired to 5 ps on estimated wires, after the tree and on the
# global routes, and to 10 ps in the ECO stage, on extracted ones.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 5
export ECO_HOLD_SLACK_MARGIN  = 10

# Routing
# The stage's own repair gives way to the hook's, which uses the delay cells.
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_SCRIPTS)/grt_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Hand-off views at the typical corner too
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
