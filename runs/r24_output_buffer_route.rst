Output buffer's global route in release 1.4
===========================================

Run r24 lays release 1.4 out again from RTL at 870 ps and eight flow threads (``make synth``, ``make
flow-final flow-eco FLOW_THREADS=8``), with the register port's enable hold of seven cycles applied to
``rtl/cce_regs.sv`` and not committed, since that change lands on its own. We looked for the cause of the
gcell edge that stayed one track over on M6 at the output buffer's pin edge since release 1.2 (x = 215 um, y =
53 um, run r16), changed the write feeds' placement and ran the layout to its final database.

Cause
-----

The over edge of run r16 is the vertical gcell edge at x = 215.46 um, the last one before the macros' pin
edge at 215.71 um. Over each write band it gives M6 6 tracks in each 0.57 um row. We counted the route guides' M6 spans that cross that edge in each
row of both bands and sorted their nets by driver and load.

* The bits driven from the west take 96 of the lower band's 132 tracks and 73 of the upper band's 138, as
  the five-in-twelve rule intends. They do not cross at their own pin's row. The router brings them in on
  any free row and reaches the pin on M5 in the halo column.
* The last track is shared by repair nets (rebuffers and hold buffers in the strip), nets of packer cells
  that stand in the strip, and the feeds' own outputs.
* The feeds stood in one column, one every two rows, so the 56 to 60 feeds of a side reached about 30 um past
  the band. The far ones did not find vertical tracks in the strip. They went west over the macro on M6,
  up or down on M7 and back across the pin edge on M6 in a band row, 8 of them in the lower band and 15 in
  the upper one. The feed of ``wd_in[41]`` of the upper macro, at y = 87.8 um, crosses the edge twice in
  this way.

The edge is therefore not a pin-access limit of the macro, and not a pin group that the rule lets through.
It fills because the rule leaves one track a row to everything else, and the feed stacks were tall enough to
push their own outputs into that track. With the RTL above and the old script, no edge at the output buffer
was over at this draw, but 10 of 22 and 19 of 23 band rows were full, and the single over edge of both routes
lay elsewhere (below).

Fix
---

``flow/write_feeds.tcl`` now places the feeds of each side in four columns 1.08 um apart, so that a stack ends
within about 8 um of its band. The feeds' inputs still cross the macro mostly on rows outside the band (8
and 9 of them cross in a band row), and their outputs reach the pins on M4 from the strip. The rule of five direct pins in twelve is unchanged.

Four in twelve was tried first, with the feeds still in one column. It gave 271 feeds, their stacks grew to
35 um, 17 and 23 feed outputs crossed the pin edge, and the upper band ended the first route 2 edges over and
the route after repair 1. It was dropped.

The new placement moved the clock tree's macro taps, and the tree hook stopped with an error for
``u_output.u_obuf.u_macro_odd``. No level of the nearest branch arrived 25 ps ahead of the macro's launching
registers, and the walk up the branch reached the ``clk`` port's net, which has no driver to stand a tap beside.
The walk now stops below that net and takes the highest buffered level. That macro's clock then comes 1.8 ps
later than the hook aims for (228.8 ps against 227.0 ps at the slow corner).

Results
-------

Edge figures are counted from the route guides after the first route. "Full rows" are band rows that use all
6 M6 tracks at the pin edge, lower and upper macro. Setup and hold come from the ECO stage's extracted timing
after its repair (slow and fast corner). Cells and area leave out taps, fill and macros.

=====================================  ==============  ==============  ==============  ==============
figure                                 1d3b93d         e767012         1d3b93d         e767012
                                       (old feeds)     (four columns)  second draw     second draw
=====================================  ==============  ==============  ==============  ==============
write feeds                            233             233             240             240
feed outputs across the pin edge       8, 15           2, 2            11, 9           2, 3
full band rows at the pin edge         10/22, 19/23    10/22, 12/23    13/22, 20/23    12/22, 12/23
edges over, first route                1               3               0               0
edges over, after repair               1               1               0               0
edges over at the output buffer        0, 0            0, 0            0, 0            0, 0
detailed route violations              0               0               not routed      0
setup at SS                            +18.07 ps       +29.83 ps       not routed      +0.26 ps
hold at FF                             +13.04 ps       +13.05 ps       not routed      +13.07 ps
ECO stage buffers                      168             135             not routed      132
cells, cell area                       47,280,         47,046,         not routed      47,188,
                                       7,911.7 um2     7,893.6 um2                     7,878.9 um2
utilization after placement            45.69%          45.69%          not checked     not checked
=====================================  ==============  ==============  ==============  ==============

The second draw sets the global placer's random seed to 7 for this test only. The committed flow keeps its
settings.

Sign-off's timing groups on the final layout of e767012 (``signoff run signoff/castro_cce.toml --only
slack,electrical``, 3 min 53 s) read +51.2 ps setup and +9.0 ps hold, where the ECO stage reads +29.83 ps
and +13.05 ps:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 231 s
   PASS  slack        33 of 33 items passed, 232 s
   figures: period_ns=0.87 setup_slack_ns=0.051238 hold_slack_ns=0.009023

The over edges that remain are not at the output buffer:

=======================  ===============  ==================  ===========================================
run                      route            gcell (um)          nets and place
=======================  ===============  ==================  ===========================================
1d3b93d                  first            76.38, 43.89        M6 over ``u_pbuf_ram.u_bank1_high``, at a
                                                              via stack of the macro grid, capacity 2
1d3b93d                  after repair     95.19, 33.06        below ``u_pbuf_ram.u_bank1_low``, lane and
                                                              ingest nets
e767012                  first            72.39, 98.61        M6 over ``u_pbuf_ram.u_bank1_high``, at a
                                                              via stack, capacity 1, ingest write data
                                                              through hold buffers (also after repair)
e767012                  first            76.38, 114.00       the same macro, at a via stack, capacity 3
e767012                  first            221.73, 77.52       vertical, in the east strip beside the
                                                              macros' gap, repair nets of the output unit
=======================  ===============  ==================  ===========================================

The setup figures differ between draws by far more than the feeds can explain. At 1d3b93d the worst path is
the plan-state register file into ``u_planner.p2_entry[0]``, which has +52.8 ps at e767012. At the second draw
the worst paths start at ``scan_en``: into the register port's synchronizer (``SE`` of
``u_regs.u_sync_to_reg.stage1[53]``) and into the clock gate of ``u_output.u_obuf.u_gate_odd``. These paths
do not pass the output buffer's write data.

Merged with the spare cells
---------------------------

We merged the spare-cell branch (5a3d329, ``flow/spare_cells.tcl``) into a scratch clone of e767012 and ran it
the same way. Placement added 34 clusters with 510 cells and 68 tie cells. The first route and the route after
repair each ended 1 edge over, at (76.38, 43.89) over ``u_pbuf_ram.u_bank1_high`` as at 1d3b93d, and none at
the output buffer. There, 0 and 5 feed outputs crossed the pin edge and 12 of 22 and 13 of 23 band rows were
full. Detailed routing ended without a violation, the ECO stage read +30.89 ps setup at SS and +13.06 ps hold
at FF, and the layout held 47,894 cells in 7,986.7 um2.

Not run or left open
--------------------

* The goal of no overflow after either route is not met at the committed settings. The partial buffer's via
  stacks leave 1 to 3 M6 tracks in their gcells, and one or two of them end 1 track over depending on the
  draw. We did not change the grid or the routing settings for them.
* Setup met the 25 ps goal at e767012 (+29.83 ps in the ECO stage, +51.2 ps in sign-off), but the second
  draw read +0.26 ps in the ECO stage and missed it. Setup at this period depends on the draw. It was not
  traced further here.
* The flow's final timing report reads the final SDC as the flow writes it and gives +34.14 ps setup and
  +12.97 ps hold at e767012, against the ECO stage's +29.83 ps and +13.05 ps. At the second draw it reads
  -1.55 ps (5.65 ps in all) on ``scan_en`` into the synchronizer, where the ECO stage reads +0.26 ps. Only
  the timing groups of sign-off were run, and only on e767012's default draw.
* The second draw of the old script was taken only to global route, and its utilization was not checked.
* The scheduler change that may land later was not included.
