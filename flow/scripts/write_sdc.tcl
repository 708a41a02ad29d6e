# Constraints of one mode, as the final block resolves them

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# The port budgets count from a register near the mean clock arrival at
# every corner, which the written file names as its reference pin.
set ::clock_tree_built 1
source $::env(VIEW_CONSTRAINTS)
write_sdc -map_hpins $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
