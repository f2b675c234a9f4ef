# CLOCKS
# Both clocks shift at 100 MHz. The shift period is set here alone: the reset and crossing bounds follow it.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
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
# scan_en stays high while shifting, so every scan flop loads its scan input and every macro enable is held off.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# PORTS
# Every port has half the shift period outside the block. Chains 0 to 15 shift on clk and chain 16 on reg_clk.
set register_ports [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set core_inputs [get_ports {frag_valid frag_data[*] frag_addr[*] frag_span[*] frag_rate[*] out_ready scan_en}]
set core_outputs [get_ports {frag_ready out_valid out_data[*] out_addr[*]}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {$shift_period / 2.0}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {$shift_period / 2.0}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max [expr {$shift_period / 2.0}] $register_ports
set_input_delay {*}$register -min 0 $register_ports
set_output_delay {*}$register -max [expr {$shift_period / 2.0}] $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS
# Both reset pins are asynchronous and reach only their two-flop synchronizers and the AND gates on frag_ready,
# out_valid and reg_ack. Each is bounded by the shift period, and there is no hold check because the pins have no
# clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $shift_period
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# clk and reg_clk stay asynchronous while shifting, and no chain crosses between them. Like the resets, the
# functional crossings are bounded by the shift period, since a Gray count or a toggle changes at most once a
# shift cycle; they have no hold check because the receiving edge has no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
