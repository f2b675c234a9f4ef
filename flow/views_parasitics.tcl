# LAYOUT
source [file join [file dirname [info script]] .. scripts read_layout.tcl]
read_layout -def $::env(DEF_FILE)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so each cut takes the
# platform's estimate per via (setRC.tcl), in ohms.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# EXTRACTION
# ASAP7 has a single set of extraction rules, so the slow corner's maximum RC
# and the fast corner's minimum RC are the same model.
set platform [file join $::env(FLOW_HOME) platforms asap7]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set raw $::env(SPEF_FILE).raw
write_spef $raw

# The header's date is replaced, so that a rebuild gives the same file.
set source [open $raw r]
set target [open $::env(SPEF_FILE) w]
while {[gets $source line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    set line {*DATE "from the routed layout"}
  }
  puts $target $line
}
close $source
close $target
file delete $raw
