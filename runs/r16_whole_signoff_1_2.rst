Whole sign-off at 870 ps
========================

Run r16 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at commit 380683d, in a fresh clone beside the
locked limits, with an empty build folder and an empty ``HOME``. It took 30 min 36 s and ended in
``SIGNOFF PASS castro_cce: 30 passed; not applicable: antenna, levels, faults, record``, and every own check
passed after it. The final DEF (SHA-256 2ba5c882...) is the one of the working build of 54ee4e7, from which
the committed views were written. Power, IR drop and every figure that rests on an SRAM path are estimates,
because the SRAM views are typical only.

What closed 870 ps
------------------

Run r15 found the release 1.1 layout 24.3 ps short at 870 ps, all of it on ``out_ready``, and the release 1.1
RTL through the flow 3 ps over the 25 ps goal. Three RTL changes (rows in the freeze record) take the late
signals to the last cell: ``out_ready`` in the output unit, the slot match of the planner's loop and the
slot search of ingest. On the layout of r16 the worst ``out_ready`` endpoint has +82.9 ps, the planner +76.4 ps
(from the plan file's output) and ingest +81.0 ps, and the worst path of the block is the scheduler's address
adder, ``u_scheduler.prep5_low_carry`` to ``g_context[0].addr_bits[30]``, at +52.5 ps. The flow's settings
were not changed for timing, and the SLVT share is 6.97%.

.. code-block:: text

   figures: period_ns=0.87 setup_slack_ns=0.052468 hold_slack_ns=0.011843
   PASS  goals        6 of 6 items passed
   CLOCK TREE PASS at slow: insertion 292.7 ps (limit 350), skew 30.2 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 174.3 ps (limit 350), skew 19.2 ps (limit 80)
   VT SHARE PASS: 6.97% SLVT, limit 32%
   SCAN SHIFT PASS: 17 chains, 2127 cycles of 10.0 ns

Scan hops
---------

A scan hop between two clock leaves needs hold time for the part of the tree that its two clocks do not
share, because the 5% derates apply there alone. The restitch after the tree ordered leaves by nominal
arrival in 3 ps bins, which never sees where the clock paths part. An own timing script on the release 1.1
layout (not committed) found that the slot gates of release 1.1 added 128 small leaves, and that the hops
whose clocks part four or more levels up rose from 146 with 105 buffers (r10) to 255 with 303 (r14). At 870 ps
a second fault showed: placement repair had put an HB delay cell on a hop of chain 12, and the restitch read
chains through BUF cells alone, so 998 flops kept their old scan inputs and scan shift failed from the tree
stage on. The restitch now reads chains through buffers, delay cells and inverters, fails when a scan flop
is left out, and orders each chain depth first along the clock tree, cut into 16 chains of 707 or 708 flops
on ``clk`` and chain 16 on ``reg_clk``.

Global route at the output buffer
---------------------------------

The lower output-buffer macro is turned so that both macros' read bands meet at the gap, and 241 write-data
pins get a BUFx2 feed from the east strip, so that at most five pins in any twelve are driven across the
macro on M6. At three threads on 9631201 that ended both routes without overflow. With the release 1.2 RTL
at eight threads one gcell edge stays one track over, at x = 215 um, y = 53 um on M6, after the first route
and after timing repair, against 5 and 5 in release 1.1. The nets on it are write data and one repair net.
Detailed routing ends without a violation. The feed limit of five pins was not tightened for this layout.

Figures
-------

====================================  ======================  ======================
figure                                release 1.1 (r13/r14)   release 1.2 (r16)
====================================  ======================  ======================
clock period                          943 ps                  870 ps
setup at SS                           +48.7 ps                +52.5 ps
hold, worst (FF)                      +9.5 ps                 +11.8 ps
power at the workload (TT)            59.53 mW                63.33 mW
macros                                39.78 mW                41.43 mW
sequential                            9.04 mW                 9.81 mW
internal                              32.38 mW                35.33 mW
switching                             8.02 mW                 8.84 mW
clock                                 5.07 mW                 5.63 mW
leakage                               1.13 mW                 1.15 mW
IR drop, VDD and VSS                  1.59%, 2.21%            1.66%, 2.35%
clock tree at SS, own script          280.1 ps, skew 25.0     292.7 ps, skew 30.2
clock tree at FF, own script          165.0 ps, skew 18.9     174.3 ps, skew 19.2
``clk`` port skew (sign-off)          10.0 ps                 12.4 ps (limit 43.5)
SLVT share                            5.44%                   6.97%
synthesized cells                     39,235                  39,976
logic cells, cell area                45,901, 7,755.7 um2     46,936, 7,888.6 um2
utilization after placement           45.38%                  45.75%
hold buffers                          2,295 (147.6 um2)       1,897 (124.0 um2)
scan hop                              648                     213
SRAM input                            251                     301
input port to register                564                     585
other register pairs                  763                     664
global route over, first and repair   5, 5                    1, 1
ECO stage                             203 buffers             151 buffers
====================================  ======================  ======================

The workload takes the same 940 spans per kcycle and 30 cycles of latency, and 18,195 cycles against 18,165,
because the bench's fixed times in ns span more cycles at 870 ps. The release 1.1 RTL gives the same
18,195 at 870 ps (sign-off's bench check on 9631201).

Not run or left open
--------------------

* One gcell edge over, above.
* The SRAM input hold buffers rose from 251 to 301, and 28 more sit on paths into an SRAM through logic. Part
  of it is the feeds, whose hold buffers the script now counts as SRAM input or "other". Not traced further.
* The head register's clock gate also opens in some cycles where the head holds. Its clock power was not
  separated from the rest.
* The faults are planted only at a release (run r17).
