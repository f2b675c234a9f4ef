First routed layout and whole sign-off run
==========================================

The frozen RTL (commit f34e545) was taken from synthesis to GDS with the flow scripts of commit 75638f7,
except for the two grid and macro changes that run r04 made. The scan chains were stitched by location
after global placement, 16 in ``clk`` (707 to 711 flops) and one in ``reg_clk`` (421 flops), none ending
on a synchronizer's first stage. The tree was built from the south-centre pin with the SRAM clock pins hung
on the register tree by one buffer each, fed from the branch whose arrival is nearest 30 ps before the
registers' mean. A first try on the nearest leaf nets clocked the SRAMs 64 ps late at the fast corner and
needed 4,020 hold buffers at their inputs; the chosen branches cut that to about 1,500.

The whole sign-off (``signoff run signoff/castro_cce.toml``, both modes, SS, TT and FF, about 46 minutes)
ended in SIGNOFF FAIL on four checks.

=========  ======  ==========================================================================
check      result  figure
=========  ======  ==========================================================================
slack      pass    setup func SS +78.6 ps, hold func and shift FF +1.4 ps
clocks     pass    clk latency 258.2 ps at SS, skew 29.3 ps, port skew 12.2 ps
power      pass    73.2 mW, of which 48.3 mW is the memories' stated estimate
routing    fail    1 M4 spacing marker at the shared edge of the two output-buffer macros
ir         fail    VDD 4.57%, VSS 5.75% (limit 3%), both at the plan-state register file
drc        fail    M8.S.1, 148 markers on 77 of 384 windows
record     fail    runs/signoff.csv had no row yet
=========  ======  ==========================================================================

Every other check passed, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings,
placement, macros, grid, lvs, electrical, sdc, constrained and exceptions.

Diagnosis
---------

- Routing: the output-buffer macros abutted. The lowest pin of the upper macro (``rd_out[0]``) lies on
  the shared edge, and its M4 access wire came within spacing of the lower macro's obstruction. The
  router's own count was 0, with a warning on that pin.
- DRC: the thin core M8 straps were centred 0.095 um above a rail instead of midway, so at every M9
  column the M8 pad of the rail's via stack stood 30.5 nm from the strap, against 40 nm.
- IR: the macro grid (M4 bars, M5 straps, M8 straps, M9) serves the wide SRAMs, but over an 8.36 um
  register file it left one M5 strap per net and almost no M8-to-M9 overlap. The standard cells stayed
  under 2%.
