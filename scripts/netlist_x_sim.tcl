set platform [file join $::env(FLOW_HOME) platforms asap7]
set out_dir [file normalize $::env(OUT_DIR)]
file mkdir $out_dir

# LAYOUT
source [file join [file dirname [info script]] read_layout.tcl]
read_layout -def $::env(DEF_FILE)

# NETLIST
# Taps, fill and decap have no function and no model, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $out_dir castro_cce.v]

# CELL MODELS
# The PDK models only the RVT cells. Each module is copied under the suffix of every Vt, and each primitive
# once. A register's output gets a delay of 20 ps because the clock tree has no delay here, so that a flop
# behind a deeper branch can't take its neighbour's new value in the same time step.
set own_models [lsort [glob [file join sim macros *.sv]]]
set own_modules {}
foreach file $own_models {
  set channel [open $file]
  foreach {- name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] {
    lappend own_modules $name
  }
  close $channel
}

set modules {}
set primitives [dict create]
foreach file [lsort [glob [file join $platform verilog stdcell asap7sc7p5t_*_RVT_*.v]]] {
  set channel [open $file]
  set block {}
  set kind {}
  foreach line [split [read $channel] \n] {
    if {$kind eq {} && [regexp {^\s*(module|primitive)\s+(\w+)} $line - kind name]} {
      set block {}
    }
    if {$kind ne {}} {
      lappend block $line
    }
    if {$kind ne {} && [regexp "^\\s*end$kind\\M" $line]} {
      if {$kind eq "primitive"} {
        dict set primitives $name [join $block \n]
      } else {
        lappend modules $name [join $block \n]
      }
      set kind {}
    }
  }
  close $channel
}
if {[llength $modules] == 0 || [dict size $primitives] == 0} {
  error "no cell models found under [file join $platform verilog stdcell]"
}

set channel [open [file join $out_dir cells.v] w]
puts $channel "`timescale 1ns/10ps"
dict for {name text} $primitives {
  puts $channel $text
}
set delayed 0
foreach vt {R L SL} {
  foreach {name text} $modules {
    set name [regsub {_R$} $name _$vt]
    if {$name in $own_modules} {
      continue
    }
    set text [regsub {^(\s*module\s+\w+)_R\M} $text "\\1_$vt"]
    incr delayed [regsub -all -line {^(\s*buf\s*)\((QN?,\s*int_fwire_IQN?)\)} $text {\1#0.02 (\2)} text]
    puts $channel $text
  }
}
close $channel
if {$delayed == 0} {
  error "no register output found to delay in the cell models"
}

# FILE LIST
set channel [open [file join $out_dir netlist.f] w]
puts $channel [file join $out_dir cells.v]
foreach file $own_models {
  puts $channel [file normalize $file]
}
puts $channel [file join $out_dir castro_cce.v]
close $channel

puts "netlist of $::env(DEF_FILE) in $out_dir with [llength $physical] physical-only masters left out"
