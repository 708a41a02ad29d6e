# Static drop of a routed layout fed at the sign-off sources of one or more
# bump arrays, for comparing alignments ahead of a sign-off run
#   IR_ODB      routed database, or IR_DEF, a routed DEF with the LEF files
#   IR_LIBERTY  one cell library, for its units
#   IR_POWER    instance powers, a table with columns instance, cell and total_w
#   IR_MACRO_W  power added to each instance of a macro, as master and watts
#   IR_SOURCES  files written by bump_sources.py
#   IR_REPORT   each file's worst drop on each net

if {[info exists ::env(IR_ODB)]} {
  read_db $::env(IR_ODB)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(IR_DEF)
}

# Layer resistances
# They are in the units of the cell library.
read_liberty $::env(IR_LIBERTY)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set volts [dict create VDD 0.7 VSS 0.0]
dict for {net value} $volts {
  set_pdnsim_net_voltage -net $net -voltage $value
}

# Instance power
# The table names instances without the DEF's escapes. An instance that the
# layout lacks, such as a buffer of an earlier repair, is counted and left out.
set instances [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}
set table [open $::env(IR_POWER)]
set columns [split [gets $table] "\t"]
set total [lsearch $columns total_w]
set cell [lsearch $columns cell]
set missing 0
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set watts [lindex $fields $total]
  set master [lindex $fields $cell]
  if {[dict exists $::env(IR_MACRO_W) $master]} {
    set watts [expr {$watts + [dict get $::env(IR_MACRO_W) $master]}]
  }
  if {![dict exists $instances [lindex $fields 0]]} {
    incr missing
  } elseif {$watts > 0} {
    set_pdnsim_inst_power -inst [dict get $instances [lindex $fields 0]] -power $watts
  }
}
close $table
puts "ir_estimate: $missing instances of the power table are not in the layout"

# Drop at each array
# Each source point becomes a square as wide as an M9 strap.
set report [open $::env(IR_REPORT) w]
foreach array $::env(IR_SOURCES) {
  set stem [file rootname $array]
  set file [open $array]
  set text [read $file]
  close $file
  foreach net [dict keys $volts] {
    regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> points
    set vsrc [open $stem.$net.vsrc w]
    foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      puts $vsrc "$x,$y,1.6,[dict get $volts $net]"
    }
    close $vsrc
    analyze_power_grid -net $net -vsrc $stem.$net.vsrc -voltage_file $stem.$net.voltage.csv
    set worst 0.0
    set where ""
    set voltages [open $stem.$net.voltage.csv]
    while {[gets $voltages line] >= 0} {
      set fields [split $line ,]
      set value [lindex $fields end]
      if {![string is double -strict $value]} { continue }
      set drop [expr {abs($value - [dict get $volts $net])}]
      if {$drop > $worst} {
        set worst $drop
        set where [join [lrange $fields 0 end-1] " "]
      }
    }
    close $voltages
    puts $report [format "%s %s %.2f mV %.3f %% at %s" [file tail $stem] $net \
      [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $where]
    flush $report
  }
}
close $report
