read_db $::env(ODB_FILE)

# Taps, fill and decap have no signal pin and are left out of both netlists,
# as they are of the flow's final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST_FILE)
