# Reads the technology and cell LEF of every Vt, the macro LEF and, with -def, a layout.
# -macros replaces the SRAM LEF, for a top that places the block's own abstract.
proc read_layout {args} {
  set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
  set macros {}
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256} {
    lappend macros [file join $lef_dir $macro.lef]
  }
  set options [dict create -def {} -macros $macros]
  if {[llength $args] % 2 != 0} {
    error "read_layout takes options in pairs, not $args"
  }
  foreach {name value} $args {
    if {![dict exists $options $name]} {
      error "read_layout takes -def and -macros, not $name"
    }
    dict set options $name $value
  }

  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach lef [dict get $options -macros] {
    read_lef $lef
  }
  if {[dict get $options -def] ne ""} {
    read_def [dict get $options -def]
  }
}
