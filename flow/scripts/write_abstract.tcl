# Abstract and netlists of the final block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)

# Netlists with and without the physical-only cells (taps, fill, decap).
# Spare cells have logic pins, so both keep them.
write_verilog -include_pwr_gnd $views/${name}_physical.v
write_verilog -remove_cells [find_physical_only_masters] $views/$name.v

# Abstract with each used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $views/$name.lef

# The chip's grid runs over the block on M8 and M9 and lands on the supply
# pins there, so the obstructions on those two layers are taken out.
set stream [open $views/$name.lef]
set lines [split [read $stream] \n]
close $stream
set kept {}
set blocks 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set blocks 1
  } elseif {$blocks && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set dropped [expr {$layer in {M8 M9}}]
  } elseif {$blocks && [regexp {^\s*END\s*$} $line]} {
    set blocks 0
    set dropped 0
  }
  if {!$dropped} {
    lappend kept $line
  }
}
set stream [open $views/$name.lef w]
puts -nonewline $stream [join $kept \n]
close $stream
