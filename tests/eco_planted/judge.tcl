source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]
read_layout -def $::env(JUDGE_DEF)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# PARASITICS
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(JUDGE_SPEF)

# FUNCTIONAL MODE
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(JUDGE_SPEF)
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# VERDICT
# The planted endpoint and the whole design must meet setup and hold at every
# corner.
set missed 0
set endpoint [get_pins $::env(JUDGE_PIN)]
foreach corner $::env(CORNERS) {
  with_output_to_variable text [list report_checks -to $endpoint -path_delay min -scenes $corner -format end -digits 3]
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> endpoint_hold]} {
    error "no hold check at $::env(JUDGE_PIN) in $corner: $text"
  }
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  puts [format "JUDGE %s %s hold %.2f ps, worst setup %.2f ps, worst hold %.2f ps" \
    $corner $::env(JUDGE_PIN) $endpoint_hold $setup $hold]
  if {$endpoint_hold < 0 || $setup < 0 || $hold < 0} {
    set missed 1
  }
}
puts [expr {$missed ? "JUDGE MISSED" : "JUDGE MET"}]
