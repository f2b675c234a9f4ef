Release run of release 1.5
==========================

Run r30 is the release run: ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of 0126e1a,
with an empty build folder and an empty ``HOME``. It took 56 min 55 s and every step passed::

   SIGNOFF PASS castro_cce: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  faults       3 of 3 items passed, 639 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS castro_cce_eco2: 32 passed; not applicable: antenna, levels
   signoff: passed flow-final flow-eco eco-sources flow-eco2 views signoff signoff-eco2 project-checks eco-checks views-check lef-check

Release 1.4's final DEF came out as runs r26 and r27's (SHA-256 3811a672...), and the ECO's as the working
build's of runs r28 and r29 (SHA-256 fd46eb91...), with the same change list. The seven committed views equal
the rebuilt ones byte for byte. The faults of the views, planted only at a release, move to the ECO
configuration with its views, so release 1.4's configuration judges none.

=========================================  ====================  ====================
figure (sign-off)                          castro_cce            castro_cce_eco2
=========================================  ====================  ====================
setup at SS                                +28.20 ps             +28.16 ps
hold at FF, func and shift                 +10.80, +11.87 ps     +10.62, +11.87 ps
power at the workload, TT (estimate)       63.19 mW              62.70 mW
macro power (estimate)                     41.27 mW              40.78 mW
IR drop on the worse rail (estimate)       2.36%                 2.16%
throughput, latency                        0.940, 30 cycles      0.940, 30 cycles
coverage, mutants                          100%, 100%; 30 of     100%, 100%; 30 of
                                           30, 20 of 20          30, 20 of 20
gate simulation                            24 of 24              24 of 24
frozen                                     7 of 7                8 of 8
=========================================  ====================  ====================

Own checks on release 1.4's layout and the ECO's checks::

   SCAN SHIFT PASS: 17 chains, 2145 cycles of 10.0 ns
   NETLIST X PASS
   VT SHARE PASS: 6.41% SLVT, limit 32%
   CLOCK TREE PASS at slow: insertion 278.9 ps (limit 350), skew 31.3 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 165.1 ps (limit 350), skew 22.7 ps (limit 80)
   hold buffers 1891 (121.9 um2): scan hop 230, SRAM input 245, other 1416, unconnected 0
   SPARE CELLS PASS
   Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 17 chains, 2145 cycles of 10.0 ns
   NETLIST X PASS
   PASS spare_used: 3 spares connected by the ECO: 1 AO22x1 of spare_c13, 1 NAND2x1 of spare_c13, 1 NOR3x1 of spare_c13
   ECO SPARE TESTS PASS
   cce_planner_tb: PASS
   PLANNER READS TEST PASS
   MACRO ACCESS PASS
   MACRO ACCESS TEST PASS
   VIEWS CHECK PASS: 5580 figures within 5 ps (worst 1.44 ps)
   LEF PASS: outline, 697 pins, their order and shapes equal the reference's

The CI script (``.ci/run``) ran in a fresh clone of 39b2750 with an empty ``HOME``, one commit of records
before the release run's, and gave ``ci: 10 passed, 0 failed`` in 11 min 17 s.
