# CLOCK WIRES
# The tree is routed from M4 up and mostly on M5, whose resistance is well
# below the platform's clock estimate, which would overbuild the tree.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the flops that feed them, so their clock gates come off the clock net
# here and go onto the register tree after it is built. Each entry names the
# gate's clock pin and the macro clock pin behind it.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    set macro [$load getInst]
    if {[[$macro getMaster] isBlock]} {
      lappend ::macro_clock_pins [list [$inst getName] CLK [$macro getName] [[$load getMTerm] getName]]
      $iterm disconnect
      break
    }
  }
}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    error "macro clock pin [[$iterm getInst] getName] is not behind a clock gate"
  }
}
puts "Macro clock gates taken off the tree: [llength $::macro_clock_pins]"

# SPARE CELLS
# Timing repair also moves cells off the supply rails that sag most, and it
# took spare flops, which are not dont_touch, up to 30 um out of their
# clusters. The spares are held where placement left them from here on.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "Spare cells held in place: $spares"
