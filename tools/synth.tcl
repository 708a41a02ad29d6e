# Synthesis at the slow corner: gatesyn tools/synth.tcl TOP PLATFORM OUT SDC THREADS DONT_USE SOURCES..
lassign $argv top platform out sdc threads dont_use
set sources [lrange $argv 6 end]
file mkdir $out $out/reports

set_thread_count $threads

# standard cells, slow corner, three thresholds
set libs $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty -dont_use $dont_use [list \
        $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# SRAMs last, since the first library sets the units
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46}
foreach macro $macros {
    read_liberty $libs/$macro.lib
}

# wires and pin access
read_lef [concat $platform/lef/asap7_tech_1x_201209.lef \
    [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    [lmap macro $macros { file join $platform lef $macro.lef }]]
flow_source $platform/setRC.tcl

# Registers pair by name with the RTL, and none is joined or inverted, so the
# RTL check and the equivalence check can follow every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay apart only for counting, and logic is still optimized across them.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# netlist
write_netlist -flat $out/$top.v
write_netlist $out/reports/${top}_modules.v
write_register_record -flat $out/reports/registers.tsv

# reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_checks -path_count 200 -format end > $out/reports/endpoints.txt
report_check_types > $out/reports/design_rules.txt
report_self_check > $out/reports/self_check.txt
