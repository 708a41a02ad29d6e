# bih, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode. The shift paths are timed in bih_shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load -pin_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate, and
# their setup and hold checks grow by the same 10% (-late sets setup, -early hold).
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# west, port link layer
set west_in [get_ports {s2m_*_valid s2m_*_data s2m_drs_tag m2s_*_crd}]
set west_out [get_ports {s2m_*_crd m2s_*_valid m2s_*_data}]
set_input_delay {*}$core -max 560 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 560 $west_out
set_output_delay {*}$core -min 0 $west_out

# data path pass-through, both edges
set through_in [get_ports {dp_s2m_in dp_m2s_in}]
set through_out [get_ports {dp_s2m_out dp_m2s_out}]
set_input_delay {*}$core -max 500 $through_in
set_input_delay {*}$core -min 0 $through_in
set_output_delay {*}$core -max 500 $through_out
set_output_delay {*}$core -min 0 $through_out

# east, mesh stop
set east_in [get_ports {host_req_valid host_req_data snp_req_ready snp_rsp_valid snp_rsp_data}]
set east_out [get_ports {host_req_rd_ready host_req_wr_ready snp_req_valid snp_req_data snp_rsp_ready}]
set_input_delay {*}$core -max 625 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 625 $east_out
set_output_delay {*}$core -min 0 $east_out

# north, register port on clk_reg
set register_in [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_out [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out

# scan ports, half a period of their chain's clock
set chain_core_in {}
set chain_core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chain_core_in "scan_in\[$chain\]"
    lappend chain_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 625 [get_ports $chain_core_in]
set_input_delay {*}$core -min 0 [get_ports $chain_core_in]
set_output_delay {*}$core -max 625 [get_ports $chain_core_out]
set_output_delay {*}$core -min 0 [get_ports $chain_core_out]
set_input_delay {*}$register -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$core -max 625 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]

# The register port crosses between the clocks only through its request and
# acknowledge synchronizers and through words that the handshake holds stable
# while those settle, so each path from clk_reg needs only a bounded delay.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The same holds towards clk_reg for the acknowledge and the read data.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The clocks are asynchronous, so hold has no meaning from clk_reg to clk_core.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Nor from clk_core to clk_reg.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Each reset pin is asynchronous and feeds only two-flop synchronizers, so it
# gets the crossing bound.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]

# The reset pins have no hold check, being asynchronous.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
