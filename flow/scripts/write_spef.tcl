# Parasitics of the final block at one corner
# The router has no adjust_rc, so OpenROAD extracts, from the final DEF.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Via resistance per cut, as the sign-off extraction takes it
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's rules hold one model, the nominal one. The slow and fast
# views scale its resistance and capacitance by 10% up and down, since the
# kit gives no interconnect corners.
set corner $::env(CORNERS)
set scale [dict get {slow 1.10 typical 1.00 fast 0.90} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEW_DIR)/bih_$corner.spef
