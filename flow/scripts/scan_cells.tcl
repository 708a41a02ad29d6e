# Scan replacements for the plain flops

# Returns {scan_master output_inverter}, or {} for a flop with no scan twin.
# DFFHQx4 has Q where SDFHx4 has only QN, so it needs an inverter behind it.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    return [list SDFHx${drive}_ASAP7_75t_$vt ""]
  }
  if { [regexp {^DFFHQx4_ASAP7_75t_(L|R|SL)$} $master_name -> vt] } {
    return [list SDFHx4_ASAP7_75t_$vt INVx3_ASAP7_75t_$vt]
  }
  return {}
}
