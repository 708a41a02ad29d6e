# Layout picture from a DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, with the supply grid left out
set die [[ord::get_db_block] getDieArea]
set width_um [expr { double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
save_image -resolution [expr { $width_um / 1200.0 }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
