# Hold repair with the kit's delay cells
# The platform bars every *xp* cell, and with it the HB delay cells, so hold
# repair strung BUFx2 and BUFx4 cells, about 11 ps each at the fast corner.
# An HB cell gives two to four times that delay in one cell. They are freed
# for hold repair alone, since setup repair must never pick them.
proc hold_repair { } {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  set extra_args {}
  if { [info exists ::env(HOLD_REPAIR_ARGS)] } {
    set extra_args $::env(HOLD_REPAIR_ARGS)
  }
  repair_timing_helper -hold {*}$extra_args
  set_dont_use $delay_cells
}
