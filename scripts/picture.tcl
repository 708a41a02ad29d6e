# Layout picture from a DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and the clock tree, with the supply grid, the signal
# wires and the fill cells left out
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Reset Nets/Scan {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
set die [[ord::get_db_block] getDieArea]
set width_um [expr { double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
set pixels [expr { [info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1200 }]
save_image -resolution [expr { $width_um / double($pixels) }] {*}$options $::env(PICTURE_PNG)
