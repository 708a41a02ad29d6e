# Clock network queries shared by the clock tree hooks

# buffer, inverter, gate (an integrated clock gate) or an empty string
proc clock_cell_kind { master } {
  set name [$master getName]
  if { ![info exists ::clock_cell_kinds($name)] } {
    set kind ""
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if { $cell != "" } {
      if { [get_property $cell is_buffer] } {
        set kind buffer
      } elseif { [get_property $cell is_inverter] } {
        set kind inverter
      } elseif { [get_property $cell is_clock_gate] } {
        set kind gate
      }
    }
    set ::clock_cell_kinds($name) $kind
  }
  return $::clock_cell_kinds($name)
}

proc clock_cell_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Nets of the tree from a port's net through buffers and inverters, not
# through clock gates, as {net inverted}
proc free_clock_nets { net } {
  set found {}
  set queue [list [list $net 0]]
  while { $queue != {} } {
    set queue [lassign $queue entry]
    lappend found $entry
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [clock_cell_kind [$inst getMaster]]
      if { $kind in {buffer inverter} } {
        set output [[clock_cell_output $inst] getNet]
        if { $output != "NULL" } {
          lappend queue [list $output [expr { $kind == "inverter" ? !$inverted : $inverted }]]
        }
      }
    }
  }
  return $found
}
