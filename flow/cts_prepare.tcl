# CLOCK WIRES
# The tree is routed from M4 up and mostly on M5, whose resistance is well
# below the platform's clock estimate, which would overbuild the tree.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the flops that feed them, so their clock pins come off the clock net
# here and go onto the register tree after it is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
