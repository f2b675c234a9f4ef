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
# the rails below it and cut them off. The M8 straps are therefore thin and
# lie midway between two rails (offsets in multiples of the 0.27 um row), and
# join the M9 straps only.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 10.45 -pitch 21.06 -offset 5.495

add_pdn_connect -grid core -layers {M1 M2}
# The cut pitch keeps V6 and V8 at the spacing that the rule deck asks for,
# which pdngen's default arrays break above M6.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the whole macro, joined to the M9
# straps above by via stacks. The grid takes no halo: the rows already stop
# 2 um short of each macro, and a halo here would strip the core straps from
# the 8 um channels between facing macros.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
