Baseline for release 1.1
========================

Release 1.1 recovers power, clock quality and area on the released block without giving up any limit or
goal. This record sets down where it starts, the release layout of run r10 (commit cf1cb16, the same final
DEF as r09), and the cause of each item before anything was changed. Every figure is from r09 or r10 unless
a row names another source. Power, and every figure that rests on an SRAM path, is an estimate, because the
SRAM views are typical only.

Power
-----

Sign-off's power check at the workload (TT, the activity of the bench's workload run) read 71.85 mW.

=====================  ========  ======================================================
class                  mW        note
=====================  ========  ======================================================
macros                 48.32     30.32 from the views, 18.00 stated in ``[power] macro_mw``
sequential             11.57     11,748 flops
internal               43.91
switching              8.80
clock                  5.48
leakage                1.14
total                  71.85
=====================  ========  ======================================================

By unit, ingest takes 5.68 mW, the packer 2.85 and the scheduler 1.67. Each 64x64 register file takes
5.85 mW and each SRAM about 3.1 mW.

The macro views charge 1.345 pJ on every transition of each macro clock pin, whatever the enables do, which
is 2.853 mW a pin at 1.06 GHz. A read or write enable alone changes nothing in the estimate, and only a
stopped clock does. ``make macro-access`` measured each macro's accesses in the workload (18,165 cycles,
RTL of r09, ``tests/activity/README.rst`` gives the definitions):

===================================  =====  ======  =====  ====  ====================  ================
macro                                reads  writes  both   idle  reads nothing uses    clock pins
===================================  =====  ======  =====  ====  ====================  ================
``u_map_rf``                         2048   16384   1966   1699  0                     rclk, wclk
``u_plan_rf``                        11254  16384   10482  1009  3005                  rclk, wclk
``u_obuf``, each of 2                4096   4096    0      9973  0                     clk
``u_pbuf_ram``, each of 4            8192   8192    0      1781  0                     clk
===================================  =====  ======  =====  ====  ====================  ================

The map file reads in 11% of cycles and the output buffer is selected in 45%, yet every macro clock pin
toggles in every cycle. The specification's estimates (3 mW per 256x128, 2 mW per 64x256 and 1 mW per 64x64
at full rate) scale with the access rate to 0.51 mW for the map file, 0.76 mW for the plan file, 0.90 mW
for each output-buffer macro and 2.71 mW for each partial-buffer macro. The views charge 5.84, 5.85, 3.1
to 3.2 and 3.1 mW. The gap is the ungated clock: a gate on each of the ten macro clock pins, enabled by
that pin's own accesses, would save an estimated 8.43 mW of the views' 30.32 mW.

``make register-activity`` found the flops that are clocked while they hold. Ingest has 2,198 of its 3,167
flops on the free-running clock, toggling 0.0016 times a cycle on average, and their clock pins take
2.83 mW. Most of it is the slot table: ``u_ingest.tag`` (1,536 flops, 1.98 mW in the power report) and
``u_ingest.span_mask`` (512 flops, 0.65 mW) are written only when a span lands in their slot, and hold in
more than 97% of cycles. The packer (11 ungated flops) and the scheduler (364, 0.47 mW) have little left to
gate. Over the block, 91 ungated groups of 2,904 bits hold in more than 80% of cycles, worth 3.07 to 3.32
mW.

Leakage is 1.14 mW at TT. The flow maps to LVT and SLVT only (SLVT 5.19% of logic cells), and nothing
swaps a cell with slack to a higher threshold voltage.

Clock
-----

The project's clock script read 311.5 ps insertion and 63.1 ps flop skew at SS (186.0 and 40.1 ps at FF),
against 44.0 ps at SS in r08. Sign-off read a ``clk`` port skew of 28.9 ps (limit 47.2).

The latest flop, ``u_scheduler.prep2_map[44]``, sits under ``clknet_3_3__f_clk``. Since r09 that branch
also drives six BUFx12 macro clock buffers beside its four tree children, because each macro clock buffer
hangs on the latest level of the nearest branch that still leads the macro's earliest launching register
by 25 ps. The buffers sit at the macro pins, so the branch drives six long wires to the map, plan and
bank-0 macros, and its registers arrive up to 20 ps late.

Hold buffers and area
---------------------

The final layout holds 49,793 logic cells of 8,075.6 um2 (taps, fill and macros apart), and 2,989 hold
buffers. ``scripts/hold_buffers.tcl`` counts 337 on scan hops, 438 ahead of SRAM inputs and 2,214 on other
paths.

``make hold-buffers`` now splits every hold buffer by the paths through it. On the r09 layout:

==============================  ========  =========
class                           buffers   area um2
==============================  ========  =========
scan hop                             337       25.6
SRAM input                           438       33.9
SRAM input through logic              93        7.7
input port to register              1005       92.4
neighbouring leaves                    3        0.2
gated capture, ungated launch         44        3.5
ungated capture, gated launch          2        0.2
other register pairs                1006       85.6
paths of several classes              61        4.9
total                               2989      254.0
==============================  ========  =========

No buffer sits on an SRAM output, a register-to-port path or a path inside one clock leaf, and none is left
unattributed. The input ports take a third of the buffers. Their budgets count from the registers' mean
clock arrival with a minimum input delay of 0, so a port that is registered next to its pin, as every
fragment input is, must bring its own 8 ps of uncertainty and the flow's 10 ps margin in delay. The limits
fix that minimum, so these buffers stay unless cells with more delay each replace them. The platform's
settings bar the HB delay cells (``*xp*``), and repair builds every hold fix from plain buffers of about
10 ps at FF. The 1,006 buffers between registers on leaves of different parents are where the tree's skew
should show, and the next record gives their count once the skew is recovered.

Plan
----

* A tap buffer beside each branch's driver feeds that branch's macro clock buffers, so the branch sees one
  buffer input.
* A clock gate in front of each macro clock pin, enabled by that pin's accesses, behind ``cce_clock_gate``,
  with the 25 ps macro clock lead kept at the macro pin.
* Clock gates for the slot table in ingest, one for each slot's tag and one for its span mask.
* Higher threshold voltage on cells with setup slack, judged against the 25 ps setup goal.
* Each step judged at global route and on the routed layout before the next, and the results in the next
  run record.
