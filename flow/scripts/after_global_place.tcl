# After global placement: the channel's density limit goes, since it serves
# global placement alone and the detailed placer takes it for a hard
# blockage over the taps; then scan chains by location, then the spare cells

foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
