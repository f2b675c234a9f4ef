Global route overflow at the power via stacks
=============================================

Run r25 lays release 1.4 out from RTL at 870 ps and eight flow threads (``make synth``, ``make flow-final
flow-eco FLOW_THREADS=8``), first at ab5e5c3 and then with a changed power grid. We traced every gcell edge
that stayed over after the first global route or the route after timing repair, counted the tracks that the
power via stacks leave there, and changed the via stacks of both grids.

Cause
-----

We read the global route's capacity and use of each gcell and layer from the routed database and the route
guides, and took a layer's free capacity at an edge as its capacity less what the guides do not account for.
A gcell is 0.57 um square. Away from the grid the global route has 9 M4 and 6 M6 tracks at a horizontal edge,
and 12 M3, 9 M5 and 6 M7 tracks at a vertical one.

At ab5e5c3 the first route and the route after repair each ended 2 edges over, both in the east strip at x =
221.73 um, y = 74.67 um and 90.06 um, and none over the partial buffer. The gcell at x = 221.73 um lies under
the ``VSS`` strap at x = 222.02 um, where a core stack from M2 to M9 stands on every second rail.

* The stack's pads, four cuts wide, closed its gcell column to M5 and M7 from the top of the die to the bottom
  and left M3 3 tracks. Each edge beside the column lost 2 M4 tracks (7 left) and 2 to 3 M6 tracks (3 or 4
  left).
* The store flops of the output register (``u_output.g_store[0..2].slot_data``) and their AO32 multiplexers
  stood in the column at both rows. Their pins could not leave upward, so they left on M2, and the east edge of
  the gcell ended 1 M2 track over, with M4 and M6 full.

Over the partial buffer the macro grid joins M5 to M8 with a stack at each crossing of its straps, 208 stacks
in all. With cuts over the whole 0.4 um height of the M8 strap, each stack's M6 pad was 0.4 um high. At 148
stacks an edge beside the stack was used to capacity, and the least M6 capacity beside a stack was 0 to 3
tracks. The over edges of run r24 at the partial buffer lay at such stacks.

Placement draws with the global placer's seed set to 3, 7 and 11 (for these tests only) showed the same
pattern. Every over edge that we found in them lay beside a power stack, either a core column in the east
strip or the centre, or a macro-grid stack over the output buffer. The one exception is given below.

Fix
---

``flow/pdn.tcl`` changes three settings of the via stacks. The straps are unchanged.

* The core stacks from M2 to M9 have two columns of cuts, not four. Their gcell column keeps 8 M3, 3 M5 and
  3 M7 tracks.
* Their M4 and M6 pads lie on routing tracks. A pad between two tracks took both. The edges beside the column
  now mostly keep 8 M4 and 4 M6 tracks.
* The macro grid's stacks from M5 to M8 have one row of cuts, so their M6 pad is 0.054 um high. The least M6
  capacity beside a stack is now 3 to 5 tracks, and 84 stacks have an edge used to capacity.

We first ran the two cut limits with the pads left off the tracks (not committed). Both routes ended without overflow at the default draw, but at seeds 3 and 11 they ended 2 and 1
edges over beside core stacks, against 1 and 0 at ab5e5c3. With the macro-grid change alone, the default draw
ended 1 edge over in both routes, at the output buffer's pin edge (x = 214.89 um), the one over edge that no
stack stands beside.

Results
-------

Columns are the committed flow at ab5e5c3, the cut limits alone, and the committed fix. Edge counts are the
first route and the route after repair. Setup and hold come from the ECO stage's extracted timing after its
repair (slow and fast corner). Cells and area leave out taps, fill and macros.

=====================================  ==================  ==================  ==================
figure                                 ab5e5c3             cut limits alone    0d3ed4e
=====================================  ==================  ==================  ==================
edges over, default draw               2, 2                0, 0                0, 0
edges over, seeds 3, 7 and 11          1, 0, 0             2, 0, 1             0, 1, 0
first route before its extra rounds    6,152 tracks on     3,428 tracks on     2,846 tracks on
                                       3,635 edges         2,172 edges         1,720 edges
least M6 capacity beside an SRAM       0 to 3              1 to 5              3 to 5
stack
SRAM stacks with an edge at capacity   148 of 208          91 of 208           84 of 208
core column at x = 221.73 um, M3, M5   3, 0, 0             8, 3, 3             8, 3, 3
and M7
edges beside it, M4 and M6 (most)      7, 3                7, 3                8, 4
detailed route violations              0                   0                   0
setup at SS                            +27.06 ps           +22.94 ps           +20.91 ps
hold at FF                             +13.06 ps           +13.03 ps           +13.05 ps
sign-off setup and hold                not run             +37.7 ps, +9.8 ps   +28.7 ps, +12.0 ps
ECO stage buffers                      186                 194                 199
cells, cell area                       47,436,             47,475,             47,363,
                                       7,911.6 um2         7,934.2 um2         7,931.6 um2
utilization after placement            45.98%              45.98%              45.98%
=====================================  ==================  ==================  ==================

The counts at seeds 3, 7 and 11 are after global route only. At seed 7 the fix ended 1 edge over in both
routes, a vertical one in the core column under the ``VDD`` strap at x = 226.22 um, in the east strip.

The grid does not change global placement or its repair, so all three columns have the same placement up to
legalization. From there on they differ, and setup at SS falls from +27.06 ps to +20.91 ps. At 0d3ed4e the
worst path runs from the plan-state register file into ``u_planner.p2_entry[0]``, a path whose slack run r24
found to move between draws by far more than this.

Static drop
-----------

Fewer cuts raise the static drop. We took the grid off the ECO layout of the cut limits alone and laid each
grid again on the same placement, with the flow's supply analysis and extracted power:

=====================  =============  =============
grid                   VDD            VSS
=====================  =============  =============
ab5e5c3                1.81%          1.12%
SRAM row limit alone   1.81%          1.12%
cut limits alone       2.04%          1.29%
0d3ed4e                2.04%          1.29%
=====================  =============  =============

The rise comes from the core stacks alone. Sign-off's drop group, under its own workload, did not show it.
On the ECO layout of the cut limits alone, which has the same cuts as 0d3ed4e (``signoff run
signoff/castro_cce.toml --only ir,power,grid -j 4``, 39 min, most of it building the workload's simulation)
it read the figures of release 1.2 (run r16):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 79 s
   PASS  power        4 of 4 items passed, 2206 s
   PASS  ir           2 of 2 items passed, 2310 s
   figures: power_mw=62.733

=====================  =============  =============
drop group             VDD            VSS
=====================  =============  =============
release 1.2, run r16   1.66%          2.35%
cut limits alone       1.66%          2.36% (16.5 mV)
=====================  =============  =============

The top's share of the 3% per rail (Integration, Supply) is therefore unchanged to within 0.01 points.

Sign-off
--------

Sign-off's timing groups on the ECO layout of 0d3ed4e (``signoff run signoff/castro_cce.toml --only
slack,electrical -j 4``, 4 min 15 s) read +28.7 ps setup and +12.0 ps hold, where the ECO stage reads +20.91 ps
and +13.05 ps:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        33 of 33 items passed, 255 s
   figures: period_ns=0.87 setup_slack_ns=0.028676 hold_slack_ns=0.011959

On the ECO layout of the cut limits alone the same groups passed with +37.7 ps and +9.8 ps
(``setup_slack_ns=0.037721 hold_slack_ns=0.009774``).

Not run or left open
--------------------

* The goal of no overflow after either route is met at the release layout's draw, and at three of four draws
  in all. The edge left at seed 7 lies in a core column of the east strip, where the output register is
  densest.
* Setup meets the 25 ps goal in sign-off (+28.7 ps) but not in the ECO stage's own timing (+20.91 ps), and it
  fell by 6.15 ps in the ECO stage against ab5e5c3, which was not timed in sign-off. Hold meets its 6 ps in
  both.
* Sign-off's drop group ran on the layout of the cut limits alone, not on that of 0d3ed4e, whose pads lie on
  tracks with the same cuts. It was not run at ab5e5c3. A run started there was stopped to free the ECO
  layout for the changed grid.
* The macro grid's M6 pads were not moved onto tracks, and the register files' grid was not changed.
* No picture shows the over gcells with the stacks. The offscreen viewer drew only the cell outlines, so the
  places were read from the congestion reports and the gcell figures.
* The seed draws were taken to global route only, and their timing was not read.
