Hold at its cause, the ECO stage and the output buffer's global route
=====================================================================

Run r09 is the whole ``make signoff SIGNOFF_ARGS=--record THREADS=8`` of commit cc36e1e from a fresh clone
with an empty build folder and an empty ``HOME``. It records ``runs/signoff.csv`` anew, because the layout
changed from r08 in three ways: the scan chains are stitched again after the tree, the SRAM clocks follow the
registers that launch into them, and an ECO stage runs after routing. The figures before are r08's (commit
402a197), the figures after are r09's.

Hold
----

r08 read hold at +2.4 ps at the fast corner::

   Startpoint: u_ingest.i2_data[249]$_DFF_P_
   Endpoint: u_pbuf_ram.u_bank1_high
     0.1367 ^ u_ingest.i2_data[249]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1988 v u_pbuf_ram.u_bank1_high/wd_in[121] (fakeram_256x128)
     0.1458 ^ u_pbuf_ram.u_bank1_high/clk (fakeram_256x128)
     0.0500   library hold time
     0.0024   slack (MET)

The launching flop sits behind the clock gate of ingest's I2 stage and is clocked 9 ps before the SRAM,
although the SRAM clock had been aimed 30 ps ahead of the mean of all registers, about 275 ps at SS. Read
for every SRAM, the earliest register that launches into it arrives at 256.0 to 268.6 ps at SS, and the
shortest path into an SRAM pin, a flop and one inverter of about 60 ps at
the fast corner, is shorter than the 50 ps of hold with 8 ps of uncertainty, the repair margin and about 6 ps
of derate. The SRAM clock must therefore lead its earliest launching register by about 14 ps at the fast
corner, 25 ps at the slow one. Setup into every SRAM had 74 ps or more at the slow corner. Each SRAM clock now
hangs from the latest level of its branch that leads the earliest launching register by 25 ps.

The other half of the hold buffers sat on scan hops. The chains were stitched by place before the tree,
across clock leaves at random, and a hop from an early leaf into a late one misses hold by the skew between
them. ``flow/scan_restitch.tcl`` stitches the chains again once the tree is built: the 16 ``clk`` chains are
cut from whole leaves in order of their x and run from the latest leaf to the earliest in bins of 3 ps.
Scan wire grew from 28.4 to 31.7 mm. The flow's hold margin went from 5 to 10 ps, because its estimates read
the worst hold paths up to 3 ps better than extraction, and the ECO stage repairs to 13 ps on its own
extraction.

Hold buffers by class (``make hold-buffers``, from the final DEF):

==========================  ============  ============
figure                      r08           r09
==========================  ============  ============
hold buffers                8,440         2,989
on scan hops                4,819         337
on SRAM inputs              1,522         438
other                       2,099         2,214
hold buffer area            685.5 um2     254.0 um2
logic cells                 55,657        49,793
logic cell area             8,529.0 um2   8,075.6 um2
==========================  ============  ============

ECO stage
---------

``make flow-eco`` ran on the routed layout of r09 and found fast-corner hold at 9.42 ps by its own
extraction, under its 13 ps margin. It added 107 hold buffers with every routed cell locked, rerouted 214
nets, and read 13.04 ps afterwards. Detailed routing of the touched nets ended with no violation, and the
DRT-1231 trap of the notes did not occur, so the stage's retry for it has not run on this design.
``make eco-planted-test`` took a chain of five hold buffers out of a copy of the routed layout, so that
``u_ingest.i0_data[158]`` missed hold by 24.5 ps at the fast corner. The stage added 110 buffers and the
judge in ``openroad`` read +16.7 ps there. With ``ECO_PLANTED_ARGS=--bad`` the test judged the planted copy
in place of the result and failed with ``ECO PLANTED TEST FAIL: the planted violation ... is still there``.

Global route at the output buffer
---------------------------------

Each output-buffer macro takes its 256 write-data bits on M4 pins in 12.2 um of its pin edge. Over the macro
only M6 runs east-west, and with the platform's quarter kept back a 0.57 um gcell edge gives it 6 tracks, so
the write nets reach the band partly on M6 from the west and partly on M4 from the east strip. r08 ended
global route 3 tracks over on M6 at that edge, 1 after the reroute that follows timing repair. In r09 the
first route ends 5 gcell edges over and the reroute after timing repair ends with none, so detailed routing
starts without overflow. The output buffer's write data carries 244 hold buffers against r08's 997, most of them in the strip. The pictures
``doc/congestion_obuf_before.png`` (r08) and ``doc/congestion_obuf_after.png`` (r09) show M6's use of each
gcell edge near the macros from the route guides (``scripts/congestion_picture.py``), blue idle, yellow full,
red over.

Tried against the first route's overflow, each a full run from the floorplan to global route, first route
and after repair in gcell edges over:

========================================================  ============  ===============================
variant                                                   overflow      why rejected
========================================================  ============  ===============================
M6 kept back 10% instead of 25%                           0 and 0       the router's own estimate put
                                                                        the band at 112% of what
                                                                        detailed routing can fill
M6 kept back 20%                                          0 and 0       110% of that estimate
packer cells in the east strip (1,566) mirrored west      8 and 5       all write nets then cross at
                                                                        the band
a 20 um gap between the two macros                        1 and 0       a 30 um gap gave 2 and 2
pins facing west (R0)                                     13 and 7      moves the band to the west edge
4 um soft blockage on the pin side                        8 and 5       worse
lower macro rotated 180 degrees                           6 and 3       worse
soft or hard blockage east of each band                   3 to 5, 2     no better
blockage across the strip                                 6 and 6       setup -7.8 ps
upper macro rotated, 10 um gap                            3 and 3       no better
packer in a placement region west of the macros           none          placement fails (GPL-0301)
========================================================  ============  ===============================

More congestion iterations and ``-keep_to_tracks`` left the first route unchanged. The first route's
overflow stays listed as a weakness.

Sign-off
--------

The make took 37 minutes. The verdict is ``SIGNOFF PASS castro_cce: 29 passed; not applicable: lock, antenna,
levels, faults, record``. ``lock`` had nothing to compare, because the clone lay outside the folder that holds
the locked limits, ``faults`` plants its one fault only at a release, and ``record`` wrote the figures of
``runs/signoff.csv`` instead of comparing them. Every own check passed after it. The final DEF is the same
file as that of the working build of cc36e1e (SHA-256 500a582a...).

===============================  ===========================  ===========================
figure                           r08, commit 402a197          r09, commit cc36e1e
===============================  ===========================  ===========================
setup at SS                      +42.3 ps                     +56.0 ps
hold at FF (func and shift)      +2.4 ps                      +11.9 ps
hold at SS, TT                   +19.8 ps, not recorded       +28.8 ps, +17.7 ps
frozen (ECO against routed)      not judged                   107 cells added, 0 moved,
                                                              removed or resized, 214 nets
global route overflow            3, then 1 after repair       5, then 0 after repair
clk port skew at SS              14.5 ps (limit 47.2)         28.9 ps (limit 47.2)
clock tree, own script, SS       291.1 ps, skew 44.0 ps       311.5 ps, skew 63.1 ps
clock tree, own script, FF       172.9 ps, skew 27.9 ps       186.0 ps, skew 40.1 ps
power (workload, TT)             72.35 mW                     71.85 mW
IR drop VDD, VSS                 2.65%, 2.76%                 2.65%, 2.76%
SLVT share                       2.43%                        5.19%
wire length                      402,770 um                   403,709 um
DRC (77 of 384 windows), LVS     0, pass                      0, pass
bench, gatesim, coverage         16/16, 24/24, 100/100        16/16, 24/24, 100/100
mutants                          30 of 30, 20 of 20           30 of 30, 20 of 20
===============================  ===========================  ===========================

The flops' spread in the project's clock script grew from 44.0 to 63.1 ps at SS. The latest flop,
``u_scheduler.prep2_map[44]``, lies under the mid-level branch ``clknet_3_3__f_clk``, which now feeds six
SRAM clock buffers (the map, plan and bank 0 macros) beside its four tree children, and their load and wires
slow its whole subtree. The SRAM clock pins lead the flops' mean by 39.8 to 82.5 ps. The SLVT
share doubled and stays far under its 32%; which repairs took the SLVT cells was not traced.

Lines from the run::

   PASS  frozen       7 of 7 items passed, 214 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1794 s
   SIGNOFF PASS castro_cce: 29 passed; not applicable: lock, antenna, levels, faults, record
   SCAN SHIFT PASS: 17 chains, 2181 cycles of 10.0 ns
   CLOCK TREE PASS at slow: insertion 311.5 ps (limit 350), skew 63.1 ps (limit 80)
   VT SHARE PASS: 5.19% SLVT, limit 32%
   hold buffers 2989 (254.0 um2): scan hop 337, SRAM input 438, other 2214, unconnected 0

Not run or not judged in r09: the lock comparison (run again from a clone beside the locked limits at the
release), the fault of the views check (planted only with ``--release``), DRC outside the 77 windows that the
deck drew. The SRAM figures rest on typical-only views and are estimates.
