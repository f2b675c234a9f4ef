Whole sign-off of release 1.4
=============================

Run r26 is the release layout of release 1.4 and its whole sign-off with ``--record``. It was built in the
working build at eight flow threads: ``make synth`` and ``make flow-final flow-eco FLOW_THREADS=8`` at commit
9ba04e4, which holds the spare cells in place from the tree on, then the ECO stage again with its setup aim
(2c4f5c1), the views (``make views``, committed at 7467a04) and ``signoff run signoff/castro_cce.toml
--record -j 8`` at 7467a04, which took 17 min 48 s. Later commits change no input of the layout. The
project's own checks, the views check and the abstract's comparison ran on the same layout.

Layout
------

Both global routes end without overflow. The first route's extra rounds end clean, and the incremental
routes after repair wrote no congestion report, which the router writes only for a route that ends over::

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   Total          4653720        708894           15.23%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The global placement hook placed 34 clusters of spares, since one of the 35 tiles held no standard cell::

   Spare cells: 34 clusters, 510 cells and 68 tie cells, every standard cell within 37.9 um
   PASS floorplan_utilization: 46.01% (44546 cells 7610 um2 + macros 9198 um2 over core 36532 um2)

A first build of this layout, at b1f7bcf, failed the spare check on the final layout: four clusters spread up to 30 um
from their middles, because timing repair after the tree moves cells off the rails that sag most and took
spare flops with it. The clock tree hook now sets every spare FIRM, and the check passes on the placed and
final layouts. With the spares held, the ECO stage read +21.08 ps of setup at SS and sign-off's slack group
read +24.0 ps, below the 25 ps goal. The worst path runs from the plan-state register file through the
planner's eight-stage carry chain into ``u_planner.p2_entry[0]``, as in runs r24 and r25. The ECO stage now
also repairs setup towards 28 ps with swaps of the same footprint and buffers, which added 241 cells and
gave sign-off +28.2 ps on the same path::

   ECO before slow       setup    21.08 ps  hold    21.36 ps
   ECO before fast       setup   163.95 ps  hold     4.40 ps
   ECO misses: hold, setup short of its aim
   ECO after slow       setup    25.25 ps  hold    31.19 ps
   ECO after fast       setup   173.59 ps  hold    13.00 ps

Sign-off
--------

.. code-block:: text

   PASS  slack        33 of 33 items passed, 155 s
   PASS  clocks       16 of 16 items passed, 579 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS castro_cce: 30 passed; not applicable: antenna, levels, faults, record

The faults of the views are planted only at a release, so this run judged none.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 2145 cycles of 10.0 ns
   NETLIST X PASS
   VT SHARE PASS: 6.41% SLVT, limit 32%
   CLOCK TREE PASS at slow: insertion 278.9 ps (limit 350), skew 31.3 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 165.1 ps (limit 350), skew 22.7 ps (limit 80)
   HOLD BUFFERS PASS: every hold buffer attributed to a class
   PASS spare_reach: every standard cell within 38.5 um of a cluster and 52.2 um of a second one, within 38.7 um of every kind (worst NOR3x1), at most 40 um
   SPARE CELLS PASS
   VIEWS CHECK PASS: 5580 figures within 5 ps (worst 1.43 ps)
   LEF PASS: outline, 697 pins, their order and shapes equal the reference's, 0 notes on obstructions and antenna areas

The hold-buffer script attributes 1,891 hold buffers (121.9 um2): 908 between other register pairs, 425 from
input ports, 245 into SRAM inputs, 230 on scan hops, 31 into SRAM inputs through logic, 23 with a gated
capture and an ungated launch, and 29 on paths of several classes.

Figures
-------

====================================  ======================  ======================
figure                                release 1.3 (r20)       release 1.4 (r26)
====================================  ======================  ======================
setup at SS (sign-off)                +52.5 ps                +28.2 ps
hold, worst (FF, sign-off)            +11.9 ps                +10.8 ps
global route over, first / repair     1 / 1 edges             0 / 0 edges
detailed route violations             0                       0
cells, cell area (final)              46,956, 7,892 um2       47,629, 7,995 um2
spare cells                           none                    578 in 34 clusters
utilization after repair              45.75%                  46.01%
power at the workload (TT)            63.34 mW                63.19 mW
IR drop, VDD and VSS                  1.66%, 2.35%            1.66%, 2.36%
``clk`` port skew (sign-off, SS)      12.4 ps                 13.7 ps
clock tree at SS, own script          292.7 ps, skew 30.2     278.9 ps, skew 31.3
SLVT share                            6.96%                   6.41%
throughput, workload                  0.940                   0.940
latency without contention            30 cycles               30 cycles
coverage, lines and branches          100%, 100%              100%, 100%
mutants caught                        30 of 30, 20 of 20      30 of 30, 20 of 20
====================================  ======================  ======================

Not judged or left open
-----------------------

* Setup at this period depends on the placement draw (runs r24 and r25), and the 25 ps goal is met here by
  the ECO stage's setup repair. The ECO stage's own extraction read 25.25 ps, 3 ps below sign-off.
* DRC ran on 77 of the die's 384 windows. Its 37,126 markers lie in 15 rules that stock blocks break too,
  which sign-off does not judge.
* The SRAM figures rest on typical-only views and are estimates, as the notes of the power, IR and slack
  groups say.
