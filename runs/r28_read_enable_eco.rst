Metal-only ECO of the plan-state read enable
============================================

Run r28 is release 1.5's change: the planner no longer reads the plan-state register file for totals that P1
takes from P2 or P3, made in the routing layers of release 1.4's final layout from spare cells. It covers
the test that failed on release 1.4's RTL, the workload's read counts, the ECO stage and a first sign-off
of the ECO's configuration. Release 1.4's layout was the build of run r27 at 60029d2 (final DEF SHA-256
3811a672...), copied into the working build. The test ran at bf5c71c, the stage at 7925d88, the sign-off at
352027a (views) and its own checks at ba7e739. Later commits change no input of the stage.

Test on release 1.4's RTL
-------------------------

The planner's unit bench counts every read at the macro pin and the cause of each that P1 does not use, and
fails on a total that P1 takes from the register file without a read of that slot at the edge before. With
the limit of ``make planner-reads`` (no read whose total P1 takes from P2 or P3) it fails on release 1.4's
RTL and passes on the patched copy (``make planner-reads-test``, 39 s)::

   plan reads, random stalls: 2563 issued, 863 unused (P1 takes P2 599, P3 53, repeated in a stall 211, cut by reset 0, other 0), needed reads missing 0
   ERROR: 1289 plan reads issued whose total P1 takes from P2
   ERROR: 123 plan reads issued whose total P1 takes from P3
   FAIL cce_planner_tb: 2 errors

On the patched copy the same phases give 1,700, 1,911 and 214 reads, with 0 taken from P2 or P3 and 0
needed reads missing. A copy without the repeated read in a stall fails on the missing read, as do a copy
without the P3 bypass, one that reads a block's first span, and vectors cut short before the scan shift.

The workload of the top-level bench (``make macro-access``, whole run of 18,308 cycles) gives:

===============================================  ==============  =============
``u_plan_rf``                                    release 1.4     release 1.5
===============================================  ==============  =============
reads                                            11,254          8,393
unused reads                                     3,005           144
P1 takes P2, P3, repeated in a stall             2,811, 50, 144  0, 0, 144
``ren_in`` duty                                  0.6147          0.4584
===============================================  ==============  =============

The 144 that are left are repeats in a stall whose data lands in another stalled cycle. The activity
README's split of 2,767, 50 and 188 ranks the stall ahead of P2 for the same reads.

ECO stage
---------

The read enable is a NOR2 (``u_planner._0631_``) of the existing terms, ahead of the AND2 that holds it low
while ``scan_en`` is high and drives both the read port's clock gate and ``ren_in``. The stage turns it into
a NOR3 whose third input is the unused-read term, from three spares of cluster 13, about 26 to 30 um from the
planner's gates::

   ECO2 spare spare_c13_nor3_0 (NOR3x1_ASAP7_75t_L), cluster 13, middle 26.245 um from the farthest pin
   ECO2 spare spare_c13_ao22_0 (AO22x1_ASAP7_75t_L), cluster 13, middle 27.433 um from the farthest pin
   ECO2 spare spare_c13_nand2_0 (NAND2x1_ASAP7_75t_L), cluster 13, middle 29.890 um from the farthest pin
   ECO2 route violations 0, antenna violations 0, nets without wires 0
   ECO2 spares used: 3, pins rewired: 13, cells changed: 0, nets rerouted: 12 and 0 beside the edit

The NAND2 forms ``p1_from_p2 | p1_from_p3`` from both flops' QN, the AO22 selects it or the next state of
``p1_from_p2`` by ``stall_q``, and the AND2 now takes the NOR3. The old NOR2 keeps its place without a load.
The stage took 22 s at eight threads, its detailed route under a second. The twelve nets ran 60 um on M2 to
M6 before and 249 um on M2 to M7 after, with vias V1 to V6. ``eco2_read_enable``, 23.8 um, is the long one.

Slack of the paths through the new gates, in the stage's own extraction (worst over the scenes):

==================================  =====================  ======================  ======================
pin                                 before                 global route estimate   detailed route
==================================  =====================  ======================  ======================
read clock gate, ``ENA``            +66.83 / +111.29 ps    +61.45 / +121.10 ps     +66.63 / +117.90 ps
``u_plan_rf.u_macro/ren_in``        +75.53 / +36.55 ps     +69.72 / +46.12 ps      +75.29 / +43.05 ps
``p1_from_p2`` D                    +352.81 / +28.96 ps    +323.55 / +37.81 ps     +322.02 / +29.65 ps
``spare_c13_nor3_0/Y``                                     +117.26 / +54.19 ps     +119.76 / +52.45 ps
==================================  =====================  ======================  ======================

Each entry is setup / hold. The latest input of the new term is the core reset through the next state of
``p1_from_p2``. At SS its path reaches ``ren_in`` at 882.3 ps against a required time of 999.6 ps::

   69.34  716.08 ^ u_planner._1136_/Y (AND5x1_ASAP7_75t_L)
   43.65  759.73 ^ spare_c13_ao22_0/Y (AO22x1_ASAP7_75t_L)
   33.48  793.21 v spare_c13_nor3_0/Y (NOR3x1_ASAP7_75t_L)
   37.99  831.20 v _2751_/Y (AND2x2_ASAP7_75t_SL)
  117.26   slack (MET)

Over the whole layout the stage read +25.25 ps of setup at SS and +13.00 ps of hold at FF before, and +25.26
and +13.00 ps after. The first tries took the global-route estimate before the detailed route, and the shift
scenes then read 11.35 ps of hold at FF on an ingest scan hop that the edit does not touch. The estimate
stays in those scenes after the extracted parasitics are read again, so the stage now takes it last. Which
reading of the shift scenes is nearer sign-off's was not settled. Sign-off reads +11.9 ps in shift at FF on
release 1.4 and +11.9 ps on release 1.5 (below).

Equivalence, frozen layers and own checks
------------------------------------------

``make eco2-equivalence`` proved the ECO's netlist against the patched RTL, and sign-off's frozen group
passed with ``base_layers`` from release 1.4's final DEF::

   Verdict: EQUIVALENT (exit 0)
   PASS  frozen       8 of 8 items passed, 91 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

On the ECO's layout::

   SCAN SHIFT PASS: 17 chains, 2145 cycles of 10.0 ns
   NETLIST X PASS
   PASS spare_used: 3 spares connected by the ECO: 1 AO22x1 of spare_c13, 1 NAND2x1 of spare_c13, 1 NOR3x1
        of spare_c13; left: AO22x1 33 of 34 free, within 37.7 um; NAND2x1 33 of 34 free, within 37.7 um;
        NOR3x1 33 of 34 free, within 38.7 um
   SPARE CELLS PASS
   ECO SPARE TESTS PASS

The views written from the ECO's layout passed the views check (5,580 figures, worst 1.44 ps), and the
abstract equals release 1.4's (``LEF PASS: outline, 697 pins``). The abstract and both view SDCs are equal
byte for byte. The four timing models move by at most 0.26 ps, in 9,331 to 9,648 lines each, with the same
arcs. That shift was not traced to a net.

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/castro_cce_eco2.toml -j 8`` took 17 min 26 s and passed every group but ``record``,
since ``runs/signoff.csv`` had no row of the configuration yet::

   PASS  slack        33 of 33 items passed, 188 s
   PASS  power        4 of 4 items passed, 638 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL castro_cce_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

That run's ``rebuilt`` group compared release 1.4's committed views with the new ones and passed within its
tolerance. The new views were committed at 352027a.

==========================================  ====================  ====================
figure                                      release 1.4 (r26)     release 1.5 (r28)
==========================================  ====================  ====================
setup at SS                                 +28.20 ps             +28.16 ps
hold, worst over modes and corners          +10.80 ps at FF       +10.62 ps at FF
power at the workload, TT (estimate)        63.19 mW              62.70 mW
sign-off's macro power (estimate)           41.27 mW              40.78 mW
IR drop on the worse rail (estimate)        2.36%                 2.16%
throughput, latency                         0.940, 30 cycles      0.940, 30 cycles
cells, cell area                            47,629, 7,995 um2     the same cells
==========================================  ====================  ====================

The 0.48 mW drop matches 2,861 fewer read-clock edges in 18,308 cycles, and the macro figure carries all of
it. ``make macro-access``'s own estimate of the unused reads, 0.383 mW before and 0.016 mW after, charges
the clock pin's energy per cycle, not per edge, and is the weaker figure.

Not checked
-----------

- The review's directed cases S1 to S5 (``doc/design_review.rst``, G-1 and G-2) are not in the bench as
  such. The bench stalls each planner stage several hundred times.
- The cause of the 0.26 ps shift in the timing models, and which of the stage's two shift-mode readings is
  nearer sign-off's.
- A scan test of the three connected spares. They are combinational and lie in no chain.
