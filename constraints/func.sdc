# CLOCKS
# Each period is set here alone: the reset and crossing bounds and the scan ports' budgets follow it.
set clk_period 870
set reg_clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views exist at the typical corner only, so they carry 10% instead of 5%.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# TEST CONTROL
# Scan shift is off in functional mode, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# FRAGMENT INPUT
set fragment_in [get_ports {frag_valid frag_data[*] frag_addr[*] frag_span[*] frag_rate[*]}]
set_input_delay {*}$core -max 380 $fragment_in
set_input_delay {*}$core -min 0 $fragment_in
set_output_delay {*}$core -max 380 [get_ports frag_ready]
set_output_delay {*}$core -min 0 [get_ports frag_ready]

# OUTPUT STREAM
set stream_out [get_ports {out_valid out_data[*] out_addr[*]}]
set_output_delay {*}$core -max 470 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 470 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# REGISTER PORT
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2200 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2200 $register_out
set_output_delay {*}$register -min 0 $register_out

# TEST PORTS
# Chains 0 to 15 shift on clk and chain 16 on reg_clk.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$clk_period / 2.0}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {$clk_period / 2.0}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max [expr {$reg_clk_period / 2.0}] [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max [expr {$reg_clk_period / 2.0}] [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]

# RESETS
# Both reset pins are asynchronous and reach only their two-flop synchronizers and the AND gates on frag_ready,
# out_valid and reg_ack. Each is bounded by one period of its own clock, so that a reset lands in a known cycle
# and the handshake outputs fall within their output budget. There is no hold check because the pins have no clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_clk_period
set_false_path -hold -from [get_ports reg_rst_n]

# The core's own synchronizer of reg_rst_n must see a cut write's reset before the enable hold ends, seven clk
# periods after reg_ack rises, while the host captures reg_ack 5 ns after. The pin's path into it takes half a
# clk period of the 1.09 ns left at 870 ps, and the rest is for clock skew and the synchronizers' apertures.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk] [expr {$clk_period / 2.0}]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every path between them ends on a synchronizer or on data that a synchronized
# enable qualifies (Gray counts, toggles, the surface registers taken at the enable rise). Each is bounded by one
# core period, because a Gray count or a toggle may change every core cycle and its bits must not arrive further
# apart than that. There is no hold check because the receiving edge has no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
