Spare cells
===========

Run r23 lays the block out twice from one synthesis, at three threads: once at commit 1d3b93d without
spares, and once at commit a2c30ee with the spare clusters of the specification (Floorplan, Spare cells).
Each run went through ``make flow-place`` and ``make flow-final``, and then ``make flow-eco`` on its final
database. The layout without spares was built first, and its results were copied aside before the hook was
added. The spare check ran on the placed, final and ECO layouts of the second run, and its bad-input test
on the placed one. At commit 4b0f116, which only moves settings in the placement script, the placed DEF and
the spare list came out byte for byte the same (DEF SHA-256 5bfe4d0c...).

Placement
---------

The hook placed 35 clusters, one in each of the 7 by 5 tiles of the core, and added none for coverage::

   Spare cells: 35 clusters, 525 cells and 70 tie cells, every standard cell within 34.0 um
   Scan chain 9: 715 flops, u_packer.k0_chunk\[23\]$_DFF_P_ to spare_c20_sdfh_0
   PASS floorplan_utilization: 46.01% (44545 cells 7609 um2 + macros 9198 um2 over core 36532 um2)
   PASS floorplan_chains: 17 chains of 421 to 719 flops, each in one clock domain and ending on its own scan_out

The first trials stopped in the hook. The halo settings are not in the environment at global placement, so
the script reads the halos as the floorplan's placement blockages. A tile whose cells surround a macro had
its middle on the macro, and global placement leaves some cells on blockages, so a cluster now starts at the
tile's cell nearest that middle and counts no cell that lies on a blockage. The stitch then stopped with
ODB-0372, because it can't take a scan input off a dont_touch tie net, so spare flops leave their scan
input open for it. The placed-check and floorplan-check passed on the placed layout, and the placed netlist
was proved equal to the RTL (``Verdict: EQUIVALENT (exit 0)``), spare flops included.

Timing and routing
------------------

The two layouts come from different placement draws, since the spares change what global placement sees,
so the timing differences below are not the spares' own. The flow's final report and the ECO stage read:

=====================================  ===================  ===================
figure                                 without spares       with spares
=====================================  ===================  ===================
flow, worst setup slack                -6.35 ps             +13.01 ps
flow, setup TNS                        -303.5 ps            0.0 ps
flow, worst hold slack, clk            +5.52 ps             +9.61 ps
hold buffers at CTS and global route   1,068 and 781        865 and 784
global route, first overflow           8,058 tracks         7,993 tracks
ECO stage, setup at SS after           -2.74 ps             +16.88 ps
ECO stage, hold at FF after            +13.03 ps            +13.04 ps
ECO stage result                       failed on setup      wrote its layout
detailed route violations              0                    0
=====================================  ===================  ===================

Sign-off's slack and electrical groups passed on the ECO layout with spares (``signoff run --only
slack,electrical -j 3``, 4 min), electrical with the tie-low nets and their 32 loads each::

   PASS  electrical   13 of 13 items passed, 237 s
   PASS  slack        33 of 33 items passed, 238 s
   figures: period_ns=0.87 setup_slack_ns=0.038655 hold_slack_ns=0.011145

The layout without spares has no ECO layout to run them on. The project's own checks on the ECO layout with
spares passed, the scan shift with the 105 spare flops in the chains::

   SCAN SHIFT PASS: 17 chains, 2148 cycles of 10.0 ns
   CLOCK TREE PASS at slow: insertion 293.6 ps (limit 350), skew 36.6 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 174.7 ps (limit 350), skew 26.9 ps (limit 80)
   hold buffers 1839 (119.6 um2): scan hop 239, SRAM input 94, other 1506, unconnected 0
   VT SHARE PASS: 8.01% SLVT, limit 32%
   NETLIST X PASS

The global route ended its extra iterations without overflow in both runs. In the run with spares, the
reroute after timing repair reported ``Incremental routing of 0 nets left an overflow of 53`` and printed no
figure after its passes. Detailed routing then ended clean.

The spare check on the three layouts of the second run::

   PASS spare_kinds: 35 clusters of 17 cells: 70 AND2x2, 35 AO22x1, 35 AOI21x1, 70 INVx1, 35 NAND2x1, 35 NOR2x1,
        35 NOR3x1, 35 OA211x2, 35 OR3x1, 105 SDFHx1, 35 TIEHIx1, 35 TIELOx1, 35 XNOR2x1 (2 flops sized up by repair)
   PASS spare_reach: every standard cell within 34.0 um of a cluster and 54.3 um of a second one,
        within 35.5 um of every kind (worst AOI21x1), at most 40 um
   PASS spare_ties: every spare input on its cluster's tie net (flops: clock, scan enable and chain), gate
        outputs open, flop outputs on scan alone
   PASS spare_dont_touch: 490 gates and tie cells dont_touch and 105 flops free in the flow's list of the
        database's flags after placement, with the layout's masters

The first check of the final layout failed: repair had sized ``spare_c01_sdfh_2`` and ``spare_c33_sdfh_1``
up to SDFHx2. Spare flops can't be dont_touch, so the check now counts a spare flop at any drive strength
and still fails on a sized gate. A read of the final database in the router found 490 dont_touch gates and
tie cells, 105 free flops and 35 dont_touch tie nets, as the list says.

``make spares-placed-test`` fails the check on each broken copy::

   PASS removed: fails on spare_kinds: 1 spares of the flow's list are not in the layout, such as spare_c05_nand2_0
   PASS untied: fails on spare_ties: 1 problems: spare_c05_and2_0/A is not on its cluster's tie net
   PASS moved: fails on spare_reach: AOI21x1 is 49.8 um from a cell
   PASS touchable: fails on spare_dont_touch: 1 problems: spare_c00_xnor2_0 is not dont_touch
   PASS unlisted: fails on spare_inputs: ... No such file or directory: 'build/spares_bad/missing.tsv'

Metal-only trial
----------------

A trial script, run in the router on the final ECO layout with spares and not kept in the repository,
cleared dont_touch on ``spare_c17_inv_0``, ``spare_c17_inv_1`` and ``spare_c17_low``, and put the two
inverters in series in front of the D pin of ``u_scheduler.g_context[0].map_bits[43]``, 3.7 um from the
cluster. It opened an incremental global route, reconnected the pins, destroyed the wires of the flop's old
data net and the tie net, closed the incremental route and ran the detailed router, which ended with 0
violations and no cell changed. Sign-off's frozen group then ran on a copy of the configuration whose
``[frozen]`` start was the ECO layout, with keep ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``. With M1, M8 and M9 as frozen layers it failed on M1 alone::

   fail layer/M1: 4 changes: spare_c17_low (VIA12 gone from 123.957 80.955), spare_trial_middle (VIA12 new at
        123.957 80.811), spare_trial_output (VIA12 new at 123.849 80.775), u_scheduler._04372_ (VIA12 new ...)

A reconnected pin needs a new V1 via, which the check counts on M1, so the plan freezes M8 and M9 alone. With
those it passed::

   PASS  frozen       8 of 8 items passed, 104 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The trial keeps the function, but neither equivalence nor timing was checked on it.

CI steps
--------

On the placed layout with spares, ``make early`` passed (lock, placement, constrained, exceptions and sdc),
as did the equivalence of the placed netlist, ``make placed-check``, ``make spares-placed`` and ``make
floorplan-check``. ``make tools-check`` and ``make signoff-bench`` were not run, since no RTL changed.

Not checked
-----------

- No whole sign-off ran on either layout, only the slack and electrical groups on the one with spares. No
  layout was built twice, so the timing rows rest on one placement draw each.
- None of the project's own checks ran on the layout without spares.
- The metal-only trial used two inverters on one net. No fix of release 1.3's size was laid out on the
  spares, and no trial was timed or proved equal.
- The dont_touch item reads the flags that the hook wrote after placement. That they hold in the final
  database was read once by hand, not by the check.
- The slack shares behind the 40 um reach come from an own timing report of the final layout without spares,
  at SS with the flow's parasitics and ``scan_en`` held low, which is not committed.
