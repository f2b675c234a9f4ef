Whole sign-off of release 1.3
=============================

Run r20 is the whole sign-off with ``--record`` of both configurations, each in a fresh clone beside the
locked limits, with an empty build folder and an empty ``HOME``:

* r20a, release 1.2's configuration at commit 537e611: ``make flow-final`` and ``make flow-eco`` at eight
  threads, then ``signoff run signoff/castro_cce.toml --record -j 4``. It took 58 min and ended in
  ``SIGNOFF PASS castro_cce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. The
  final DEF is release 1.2's (SHA-256 2ba5c882...), and ``runs/signoff.csv`` kept its rows unchanged.
  ``rebuilt`` is not applicable because the views moved to the ECO's configuration.
* r20b, the ECO's configuration at commit eade7b8: the same two stages, ``make flow-eco1``, ``make
  eco-sources`` and ``make views`` at eight threads, then ``signoff run signoff/castro_cce_eco1.toml
  --record -j 8``, ``make project-checks`` and ``make eco-checks``. It took 50 min and ended in ``SIGNOFF
  PASS castro_cce_eco1: 30 passed; not applicable: antenna, levels, faults, record``. The ECO's final DEF
  (SHA-256 2bbd8db2...) is the one that the working build gave and from which the committed views were
  written. Its rows went into ``runs/signoff.csv`` at commit a9f1c6b.

The two runs overlapped by about 15 minutes, with 12 threads between them on the 15 cores.

.. code-block:: text

   r20b: figures: ... power_mw=63.338 period_ns=0.87 setup_slack_ns=0.052467 hold_slack_ns=0.011853 ...
   PASS  frozen       8 of 8 items passed        (20 added, 0 moved, 0 removed, 0 resized, 29 nets rerouted)
   PASS  rebuilt      7 of 7 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS castro_cce_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SCAN SHIFT PASS: 17 chains, 2142 cycles of 10.0 ns
   NETLIST X PASS
   VT SHARE PASS: 6.96% SLVT, limit 32%
   CLOCK TREE PASS at slow: insertion 292.7 ps (limit 350), skew 30.2 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 174.3 ps (limit 350), skew 19.2 ps (limit 80)
   hold buffers 1897 (124.0 um2): scan hop 213, SRAM input 301, other 1383, unconnected 0
   ECO CELLS PASS: 20 changed cells (20 added, 0 removed, 0 resized, 0 moved) match the list, 52575 other cells unchanged
   ECO LEF PASS: the ECO's abstract equals release 1.2's line for line

The ECO changes only the register port's corner of the block, so every figure of the layout stays within a
few tenths of a percent of release 1.2's. The bench figures are those of the same twelve runs, with
``reg_reset_cut`` in place of ``reg_reset``, which is why ``bench_max_cycles`` is 60,313. Synthesis of the
patched RTL gives 39,906 cells against 39,976, but that netlist is only the reference of ``equiv``: the
layout keeps release 1.2's cells and adds 20.

Figures
-------

====================================  ======================  ======================
figure                                release 1.2 (r20a)      release 1.3 (r20b)
====================================  ======================  ======================
setup at SS                           +52.5 ps                +52.5 ps
hold at FF, both modes                +11.8 ps                +11.9 ps
power at the workload, TT             63.33 mW                63.34 mW
IR drop, VDD and VSS                  1.66%, 2.35%            1.66%, 2.35%
clock tree SS, insertion and skew     292.7 ps, 30.2 ps       292.7 ps, 30.2 ps
clock tree FF, insertion and skew     174.3 ps, 19.2 ps       174.3 ps, 19.2 ps
``clk`` port skew                     12.4 ps                 12.4 ps
SLVT share                            6.97%                   6.96%
hold buffers                          1,897                   1,897
placed cells                          46,936                  46,956
cell area                             7,888.6 um2             7,892.1 um2
registers                             11,753                  11,759
coverage, lines and branches          100%, 100%              100%, 100%
mutants, all and control              30 of 30, 20 of 20      30 of 30, 20 of 20
gatesim                               24 of 24                24 of 24
====================================  ======================  ======================

Not run or not judged
---------------------

* ``antenna`` is not applicable on ASAP7, and DRC judges a sample of windows, as in every release.
* The faults and the record are judged only at a release (run r21).
* Power, IR drop and every figure that rests on an SRAM path are estimates, because the SRAM views are
  typical only.
* A synchronizer that resolves late is not simulated anywhere. The cut bound of four core cycles rests on
  the reading reviews and the edge counts in the Castro-CCE interface.
