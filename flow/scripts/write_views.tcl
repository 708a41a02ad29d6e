# Timing view of the final block at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The constraints without their driving cells. write_timing_model counts a
# clock port's driving cell into every arc, which would make the block look
# 25 ps slower to the chip and hide hold misses at its ports.
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# The constraints set port loads, which the timer takes in only when the
# parasitics are read again.
read_spef $::env(VIEW_SPEF)

# The chip adds its own source latency.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
