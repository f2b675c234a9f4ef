Grid and macro fixes after the first sign-off
=============================================

Run r04 (commit 75638f7) put all three fixes of run r03 into one layout, restarting at macro placement:

- the two output-buffer macros stand four rows (1.08 um) apart instead of abutting;
- the thin core M8 straps sit midway between rails, 70 nm from the rails' via stacks;
- the register files get their own grid with direct M4 to M9 stacks, since they carry no through
  routing, while the SRAMs keep the M5 and M8 grid.

=================================  ===============  ===============
figure                             r03              r04
=================================  ===============  ===============
global-route overflow              4 (M6)           3 (M6)
router markers (sign-off)          1                0
DRC markers                        148 (M8.S.1)     0
IR drop VDD / VSS                  4.57% / 5.75%    2.65% / 2.76%
setup slack, func SS               +78.6 ps         +42.3 ps
hold slack, FF                     +1.4 ps          +2.4 ps
clk latency / skew (sign-off, SS)  258.2 / 29.3 ps  256.1 / 39.7 ps
hold buffers, tree and route       7,917            8,440
cell area                          8,522 um2        8,529 um2
wire length                        403,958 um       402,770 um
=================================  ===============  ===============

The layout, logic and timing groups of sign-off were run on this layout in two ``--only`` runs and all
passed (slack, electrical, clocks, routing, grid, ir, drc, placement, macros, equiv, rtl, structure,
crossings, power, constrained, exceptions, sdc). The project's own checks passed too:

- scan shift through all 17 chains, 2,133 shift cycles at 10 ns;
- no unknown ``frag_ready``, ``out_valid`` or ``reg_ack`` after both resets;
- clock tree at SS: insertion 291.1 ps (limit 350), skew 44.0 ps (limit 80); at FF 172.9 ps and 27.9 ps,
  read with the flow's own parasitics;
- SLVT 2.43% of the standard cells (limit 32%).

The output-buffer pin edge still carries the three overflowing M6 tracks at global route, which the
detailed router resolved. Hold at the fast corner has only a few picoseconds of margin, because the flow
repairs hold to 5 ps; the scan shift paths are the closest.
