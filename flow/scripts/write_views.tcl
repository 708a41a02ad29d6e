# Hand-off views of the final block at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints without their driving cells. write_timing_model counts a
# clock port's driving cell into every arc, which would make the block look
# 25 ps slower to the chip and hide hold misses at its ports.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
set views $::env(VIEW_DIR)
if { $corner == "slow" } {
  write_sdc -map_hpins $views/bih.sdc
  write_abstract_lef -bloat_occupied_layers $views/bih.lef
}

# The chip adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $views/bih_$corner.lib
