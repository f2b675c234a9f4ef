First layout of the derivative castro_cce_wb
============================================

Run r35 is the first layout of ``castro_cce_wb``, release 1.5's patched sources with the partial-buffer
wrapper of one ``fakeram7_256x256`` per bank, in castro_cce's outline and pins (Castro-CCE specification,
Derivative with one macro per partial-buffer bank). It covers the derivative's synthesis, its placement and
global route against release 1.4's, the detailed route and ECO stage, the first sign-off of its configuration,
a fault that sign-off found and its fix. The first layout ran at 2e4f925, after the review's corrections (J-1
to J-15), the fixed one at 82fc60d. Every stage ran at eight threads in the working build, whose release 1.4,
release 1.5 and ``castro_cce_ns`` final DEFs had just been rebuilt from the floorplan after the shared scripts
changed (fea1f5e) and were byte-equal to run r34's (3811a672..., fd46eb91..., 9fb44bf4...).

Synthesis
---------

Synthesis of the derivative's sources (``make wb-synth``) gives 39,959 cells in 6,334.0 um2 and 6 macros,
against 40,157 cells in 6,351.4 um2 and 8 macros for release 1.5's sources. The estimate before layout reads
-384.8 ps of worst slack (release 1.5's synthesis -322.1 ps), by fan-out wires and ideal clocks.

Placement and global route
--------------------------

Both banks landed at x = 18.0 and 67.25 um and y = 37.008 um, so the floorplan check finds the pair's bottoms
equal (finding J-6). The placement picture (``doc/layout_wb_placed.png``) shows the channel between the banks
filled with the bank muxes and the span register, ingest in the west strip and the bands above and below the
buffer, the scheduler, lanes and packer in the centre and the output unit in the east strip. The centre keeps
a sparse patch north-east of the buffer at the density of 0.5.

The release 1.4 and ``castro_cce_ns`` columns are run r32's.

=================================================  ==================  ==================  ==================
figure                                             castro_cce_wb       release 1.4         castro_cce_ns
=================================================  ==================  ==================  ==================
cells and area after repair                        44,436, 7,570 um2   44,546, 7,610 um2   45,512, 7,635 um2
utilization after repair (floorplan check)         45.81%              46.01%              46.08%
worst setup at SS after repair, ideal clocks       +19.5 ps            -42.6 ps            -30.5 ps
total negative setup                               0                   -128.1 ps           -54.4 ps
clock tree latency and skew (tree builder)         268.1 to 294.3 ps,  260.5 to 287.3 ps,  262.0 to 294.9 ps,
                                                   26.2                26.9                32.9
first global route over capacity                   2,250 tracks on     2,088 tracks on     2,562 tracks on
                                                   1,483 edges         1,507 edges         1,230 edges
global route after repair                          no edge over        no edge over        no edge over
global-route wirelength                            480,510 um          506,201 um          480,096 um
setup at global route (estimate)                   +4.63 ps            +5.67 ps            +9.07 ps
=================================================  ==================  ==================  ==================

The tightest gcell of the global route is at the output buffer's pin edge (x = 213 to 216 um, y = 51 to 54 um),
at 93% of what detailed routing can fill, as in release 1.4. The partial buffer's channel is not among the
tight areas.

The worst paths by class after placement and repair, ideal clocks at SS:

* ``scan_en`` into an ingest scan enable (+19.5 ps), which the flow times with ``scan_en`` free and sign-off
  holds off in functional mode.
* Scheduler arithmetic: ``u_scheduler.prep3_planned[25]`` (+29.2 ps). Release 1.4's worst of this class was
  -28.9 ps.
* Output-buffer enable: ``u_output.u_obuf.u_macro_even/ce_in`` (+33.8 ps, release 1.4 -34.3 ps).
* Partial buffer: address pins from +58.9 ps, ``we_in`` +60.9 ps, the span register +56.8 ps. No write-data
  pin is among the 3,000 worst endpoints.
* Stall conditions to the output's idle flag: ``u_output.output_idle`` +71.6 ps (release 1.4 -42.6 ps).

Setup and hold at global route were met, with no edge over, so the detailed route started from this
placement. It ended with 0 violations.

ECO stage and first sign-off
----------------------------

The ECO stage read +28.03 ps of setup at SS and +6.47 ps of hold at FF on its own extraction, added 162 hold
buffers, rerouted 322 nets and left +28.02 ps and +13.03 ps. ``signoff run signoff/castro_cce_wb.toml -j 8``
(15 min 16 s) then read setup at +67.7 ps and hold at +11.5 ps and failed two checks::

   SIGNOFF FAIL castro_cce_wb (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, levels, faults
   fail port_buffers: 1 ports meet logic with no buffer or pad between: frag_valid
   error run: runs/signoff.csv has no row for castro_cce_wb: run once with --record, and commit it

The record row is written by the whole sign-off with ``--record`` (run r37). The repair after the tree had
merged ``frag_valid``'s input buffer into an AND2x4 (``remap8759``), so the port drove that gate directly. The
cell first appears in the tree stage's database.

We judged three fixes by the ECO stage's figures and ``signoff run --only electrical,slack``:

=======================================================  ============  ============  ================
fix                                                      ECO setup     sign-off      sign-off
                                                         at SS         setup at SS   port_buffers
=======================================================  ============  ============  ================
none (the first layout)                                  +28.02 ps     +67.7 ps      fails
the nets between ports and port buffers don't-touch      +13.67 ps     +15.8 ps      passes
from the tree's repair on
the same, ECO setup repair at a higher area ratio        +19.97 ps     not run       not run
the tree's repair keeps a buffer at every port           +30.18 ps     +73.3 ps      passes
the same from the placement's repair on                  +29.92 ps     not run       not run
=======================================================  ============  ============  ================

The don't-touch nets left the post-tree repair a worse draw, whose worst path runs from the plan state's read
data through the planner's adder chain into ``u_planner.p2_entry[0]``. The ECO stage's repair, held to swaps of
one footprint, could not recover it. The tree hook of the derivative now keeps every port's buffer through
the repairs after the tree and then runs castro_cce's repair hook. The layout is otherwise unchanged: the
placement is the first one (its DEF is the same), the tree is the same (268.1 to 294.3 ps, 26.2 ps), the
first global route ends 2,237 tracks over on 1,453 edges and without an edge over after repair, with
479,373 um of wire, and the detailed route ends with 0 violations. The ECO stage added 187 hold buffers and left
+30.18 ps and +12.74 ps (final DEF 3c6e640f...).

Own checks of the first layout
------------------------------

``make wb-checks`` on the first layout passed the constraint copies, the source check and its test, scan trace
and shift (17 chains, 2,145 cycles), the four-state reset, the Vt share (6.63% SLVT), the hold-buffer count
(1,965), the spare check (33 clusters, four ``reg_clk`` flops in clusters 10 and 14, every ``reg_clk`` flop
within 35.0 um of one), the floorplan check, the abstract against release 1.4's (697 pins, their order and
shapes equal) and the equivalence of the placed and final netlists. The clock-tree check failed, because it
expected castro_cce's 8 macros and 10 macro clock pins. It now takes the derivative's 6 and 8 and reads 284.6
ps and 31.1 ps at SS, 169.1 ps and 21.0 ps at FF. The views check passed 5,580 figures within 5 ps (worst
4.24 ps). The figures of the fixed layout are run r37's and run r38's.
