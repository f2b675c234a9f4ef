lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# LVT is read first so that flops come from it, then SLVT. The macros' views are in ns and pF and go last,
# because the first library sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# A derivative with other macros names them in SYNTH_MACROS.
set macros {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
    set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# Flops are mapped to DFFHQNx1 to x3 in LVT alone, the only ones that the layout can swap for SDFHx1 to x3.
# DFFHQx4 has no scan twin. The platform's own exclusions (the xp cells) are kept.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*
    DFFHQNx*_ASAP7_75t_SL
}

# DESIGN
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top castro_cce {*}$parameters $sources

# REGISTERS AND HIERARCHY
# Every register of the RTL keeps its name and cell, the replicated stall registers included, so that the
# netlist pairs with the RTL register by register. Units stay modules during the build and give the cell count.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}
set_keep_hierarchy {cce_ingest cce_footprint cce_planner cce_scheduler cce_lane cce_packer cce_output cce_regs}

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival. Without a given latency, synthesis would count them
# from the clock pin and credit every port path with the depth of its estimated tree, so the clocks are ideal here.
read_sdc -read_dir /opt/signoff $sdc
set_clock_latency 0 [all_clocks]

# Clock gates are kept as instantiated, those that are always enabled too.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 300 -digits 1 > $out_dir/paths.txt
report_checks -group_path_count 2000 -format end -digits 1 > $out_dir/endpoints.txt

# CELLS BY UNIT
# A unit is a kept instance, named before the first slash. Lanes are summed over their index, and the
# total leaves the macros out.
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]
    set unit [expr {[string first / $name] < 0 ? "top" : [regsub -all {\[[0-9]+\]} [lindex [split $name /] 0] {}]}]
    if {$type in $macros} {
        set unit macros
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0 0 0.0}
    }
    lassign [dict get $units $unit] count flops slvt area
    incr count
    incr flops [string match DFF* $type]
    incr slvt [string match *_ASAP7_75t_SL $type]
    set area [expr {$area + [get_property $cell area]}]
    dict set units $unit [list $count $flops $slvt $area]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-24s %8s %8s %8s %10s" unit cells flops slvt area_um2]
set total {0 0 0 0.0}
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d %8d %8d %10.1f" $unit {*}[dict get $units $unit]]
    if {$unit eq "macros"} continue
    set total [lmap sum $total part [dict get $units $unit] {expr {$sum + $part}}]
}
puts $report [format "%-24s %8d %8d %8d %10.1f" "standard cells" {*}$total]
close $report

# NETLIST
write_netlist -flat -paths $out_dir/castro_cce.v
