Recovery for release 1.1
========================

Run record r11 set down the starting point, the release layout of r10, and the cause of each item. This
record gives the runs that decided the recovery, each judged at the tree, at global route or on the routed
layout before the next. All ran the flow and the ECO stage in a build folder of their own. Unless a row
says otherwise they ran at the flow's pinned 8 threads, so a later run of the same inputs repeats them.

Runs
----

====  ==========================================================  =======================================
run   change                                                      judged by
====  ==========================================================  =======================================
A     tap buffer for each branch that feeds macro clock buffers    clock script on the tree (placement
                                                                  estimate) against the same commit
                                                                  without it, run at 4 threads
B     A and a clock gate on each macro clock pin                  clock script on the routed layout
C     B with hold repaired only at global route, not after the    hold buffers on the routed layout,
      tree (6 threads)                                            after the ECO stage
D     B and the ingest slot gates                                 routed layout, after the ECO stage
E     D and the HB delay cells freed for repair                   routed layout, after the ECO stage
F     E and RVT among the flow's threshold voltages               routed layout, after the ECO stage, and
                                                                  sign-off's power and timing on E and F
====  ==========================================================  =======================================

E is the layout of release 1.1.

Clock tree
----------

On the tree with placement parasitics, the tap alone (run A) took the flop skew at SS from 125.2 to 80.6 ps
and at FF from 108.4 to 74.4 ps. These estimates are about twice what the routed layout gives, so the
figures that count are the routed ones. With the macro gates (run B) the routed layout read 293.2 ps
insertion and 26.8 ps flop skew at SS, and 174.6 and 20.3 ps at FF, against 311.5 / 63.1 and 186.0 / 40.1
ps in r10.

In E the clock script reads 280.1 ps insertion and 25.0 ps flop skew at SS, and 165.0 and 18.9 ps at FF.
Each macro gate stands at its macro's clock pin with a BUFx12 after it, and hangs from a tap beside the
driver of the chosen branch level. The macro clock pins lead the flops' mean by 36.1 to 58.6 ps at SS, so
each leads the earliest register that launches into its macro by the 25 ps that hold into the SRAMs needs.

Hold buffers
------------

==============================  =====  =====  =====  =====  =====  =====
hold buffers                    r10    B      C      D      E      F
==============================  =====  =====  =====  =====  =====  =====
all                             2,989  2,858  3,328  2,534  2,295  1,799
scan hop                        337    307    393    618    648    212
SRAM input                      438    247    197    154    251    73
other                           2,214  2,304  2,738  1,762  1,396  1,514
==============================  =====  =====  =====  =====  =====  =====

B's figures are before the ECO stage, the others after it. In E the "other" buffers split into 564 on
input ports, 763 between registers of different leaves, 13 from an ungated launch into a gated capture,
3 into SRAM pins through logic and 53 of several classes.

* The skew came back in B, but "other" did not fall. In r11 a third of them sat on input ports, whose
  budgets count from the mean clock arrival with a minimum input delay of 0, and those paths need delay
  whatever the tree does.
* C repaired hold only with global-route parasitics, which we expected to be nearer the routed values than
  the tree's placement estimate. It needed 470 more buffers, and the flow keeps its repair after the tree.
* In D the ECO stage first aimed at 15 ps and buffered 1,898 endpoints lying between 13 and 15 ps. Aimed at
  13 ps again, as in r10, it added 217. The stage now accepts 12 ps after routing the repaired nets,
  because routing took 0.2 ps of B's 13.01 ps back and the stage then refused its own database.
* E lets hold repair use the HB delay cells, which the platform's ``*xp*`` bar had kept out. A fix then
  takes one cell where it took a chain of buffers: 2,295 hold buffers of 147.6 um2 against D's 2,534 of
  211.4 um2.
* Scan hops took 618 and 648 buffers in D and E against 307 in B, so the ingest slot gates added about
  300. We have not traced why.
* F puts RVT among the libraries. The repair at the floorplan then moves most logic to RVT, so paths are
  slower at both corners, and hold needs fewer buffers.

Threshold voltage
-----------------

The floorplan's repair swaps threshold voltages while it fixes setup. With RVT loaded (run F) it moved
most logic to RVT: 38,217 RVT, 4,572 LVT and 3,188 SLVT logic cells. Sign-off then read, against E:

=====================================  =========  =========
figure (sign-off, workload at TT)      E          F
=====================================  =========  =========
total power (mW)                       59.53      58.33
standard-cell leakage (mW)             0.099      0.072
macro leakage (mW)                     1.031      1.031
setup at SS (ps)                       +48.7      +26.0
hold at FF (ps)                        +9.5       +11.9
=====================================  =========  =========

At TT the macros leak ten times what the standard cells do, so RVT took 0.03 mW of leakage and 1.2 mW of
power in all, and spent 23 ps of setup to do it, leaving 1 ps above the 25 ps goal. F was not taken.

Two tries to swap only where slack allows did not pay either:

* ``repair_timing -recover_power`` after global route, with and without a setup margin, resized 5,735
  cells in one trial and none in the other, and chose no RVT cell.
* Our own swap by slack, before global route, found no RVT master. The database that synthesis hands
  over holds the libraries of the settings, and the flow kept the old one when the settings changed. The
  flow now rebuilds it on a change of ``flow/config.mk``.

Area and the layout
-------------------

==================================  ==========  ==========
figure                              r10         E
==================================  ==========  ==========
logic cells                         49,793      45,901
cell area (um2)                     8,075.6     7,755.7
hold buffers                        2,989       2,295
hold buffers (um2)                  254.0       147.6
SLVT share                          5.19%       5.44%
utilization after placement         46.05%      45.38%
global route, first pass            5 edges     5 edges
global route, after repair          0           5 edges
detailed route violations           0           0
ECO stage                           107 cells   203 cells
setup at SS, ECO stage (ps)         55.2        33.4
hold at FF, ECO stage (ps)          13.0        13.1
==================================  ==========  ==========

The die stays 237.33 x 158.22 um. The first global route of E ends 5 gcell edges over, as r10's did, but
after timing repair 5 edges stay over at x = 215 um, y = 53 to 60 um on the east side, where r10's reroute
ended with none. Detailed routing ends with no violation. The floorplan check's utilization band of
46 +/- 0.5% failed the gated RTL at 45.38% in the frozen die, so it now holds utilization to at most 46.5%.

Sign-off on E and F
-------------------

``signoff run --only`` on the routed layouts, in the working tree, gave these figures (E: power, slack
and clocks; F: every layout and timing group but DRC and LVS).

===================================  ==========  ==========  ==========
figure                               r10         E           F
===================================  ==========  ==========  ==========
power at the workload (mW)           71.85       59.53       58.33
macros (mW)                          48.32       39.78       39.78
sequential (mW)                      11.57       9.04        8.72
internal (mW)                        43.91       32.38       31.34
switching (mW)                       8.80        8.02        7.89
clock (mW)                           5.48        5.07        4.30
leakage (mW)                         1.14        1.13        1.10
setup at SS (ps)                     +56.0       +48.7       +26.0
hold at FF (ps)                      +11.9       +9.5        +11.9
clk port skew (ps, limit 47.2)       28.9        10.0        12.4
clock skew (ps)                      59.0        21.8        25.2
===================================  ==========  ==========  ==========

The macros' figure holds the 18.00 mW that the limits state for the IR check, so the views' own share fell
from 30.32 to 21.78 mW, 8.54 mW against the 8.43 mW that r11 estimated for the gates. In E the map file
takes 3.03 mW (5.84 in r10), the plan file 4.48 (5.85), each output-buffer macro 1.51 to 1.58 (3.13 to
3.19) and each partial-buffer macro 2.78 to 2.82 (3.06 to 3.10). Ingest fell from 5.68 to 3.26 mW, and the
packer (2.83 mW) and the scheduler (1.64 mW) stayed where they were, as r11 foresaw from their few ungated
registers. The release run of 1.1 gives the whole sign-off of E.

Not done
--------

* The plan file's unused reads (3,005 in the workload, an estimated 0.47 mW) were not removed, because that
  needs a change of the planner's read enable.
* The 763 buffers between registers of different leaves and the 300 more on scan hops were not traced
  further.
* Leakage and power are estimates at TT on the workload, with typical-only SRAM views.
