# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the M9 straps through via stacks. The M9 straps are
# the supply pins, 4.2 um apart, so that every macro and every channel of 8 um
# or more lies under straps of both nets.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 3.0 -pitch 8.4 -offset 2.0

# M8 runs parallel to the rails, so a strap there would sit on the stacks of
# the rails below it and cut them off. The M8 straps are therefore thin, join
# the M9 straps only, and are centred midway between two rails (20.5 and 59.5
# rows up), which keeps them 70 nm from the rail stacks' M8 pads.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 10.45 -pitch 21.06 -offset 5.535

add_pdn_connect -grid core -layers {M1 M2}
# The cut pitch keeps V6 and V8 at the spacing that the rule deck asks for,
# which pdngen's default arrays break above M6.
# A stack stands on every second rail under each M9 strap. Four columns of
# cuts closed the gcell column beneath to M5 and M7 and left M3 3 of its 12
# tracks, and two columns reopen part of each. The M4 and M6 pads are moved
# onto routing tracks, because a pad between two tracks takes both. The fewer
# cuts raise the worst drop of the flow's own analysis by about an eighth.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2 -ongrid {M4 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the whole macro, every 0.384 um.
# A via stack from each bar to every M9 strap above would take a third of the
# M6 tracks over the wide SRAMs, which carry the signals across them, so
# their bars are gathered by M5 straps and reach M9 through a few M8 straps.
# The register files are too narrow for that and carry no through traffic, so
# their bars are stacked straight up to M9. No grid takes a halo: the rows
# already stop 2 um short of each macro, and a halo here would strip the core
# straps from the channels between macros.
set sram_cells {}
foreach cell {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend sram_cells $cell
      break
    }
  }
}
define_pdn_grid -name srams -macro -cells $sram_cells \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 3.984 -pitch 8.4 -offset 1.0
add_pdn_stripe -grid srams -layer M8 -width 0.4 -spacing 4.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
# One row of cuts keeps the M6 pad of each M5 to M8 stack about one track
# high. Cut rows over the whole 0.4 um of the M8 strap took all but 0 to 3 of
# the 6 M6 tracks that the global route has at the stack.
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.114 -max_rows 1
add_pdn_connect -grid srams -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name register_files -macro -cells {fakeregfile_64x64} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid register_files -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
