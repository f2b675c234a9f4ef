Whole sign-off of release 1.5
=============================

Run r29 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the working build at commit 39b2750, which
wrote the ECO configuration's rows into ``runs/signoff.csv``. It took 48 min 36 s. The working build had been
copied from run r27's clean build, whose files are older than the checkout, so make took the flow's SDC copy
as stale and built release 1.4's layout again from the floorplan. The final DEF came out as run r26's and
r27's (SHA-256 3811a672...), and the ECO stages found their inputs unchanged and were not run again. Every
step passed::

   SIGNOFF PASS castro_cce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS castro_cce_eco2: 30 passed; not applicable: antenna, levels, faults, record
   signoff: passed flow-final flow-eco eco-sources flow-eco2 views signoff signoff-eco2 project-checks eco-checks views-check lef-check

Release 1.4's configuration no longer holds the views' ``[[rebuilt]]`` entries and faults, which moved to
the ECO configuration, so its run counts 29 groups. The faults of the views are planted only at a release.

==========================================  ====================  ====================
figure (sign-off)                           castro_cce            castro_cce_eco2
==========================================  ====================  ====================
setup at SS                                 +28.20 ps             +28.16 ps
hold at FF, func and shift                  +10.80, +11.87 ps     +10.62, +11.87 ps
power at the workload, TT (estimate)        63.19 mW              62.70 mW
macro power (estimate)                      41.27 mW              40.78 mW
IR drop on the worse rail (estimate)        2.36%                 2.16%
throughput, latency                         0.940, 30 cycles      0.940, 30 cycles
frozen                                      7 of 7                8 of 8
gate simulation, mutants                    24 of 24, 2 of 2      24 of 24, 2 of 2
==========================================  ====================  ====================

The project's own checks on release 1.4's layout repeated run r26's figures (scan shift 17 chains and 2,145
cycles, netlist X, SLVT 6.41%, clock tree 278.9 and 31.3 ps at SS, 165.1 and 22.7 ps at FF, 1,891 hold
buffers, spare cells). The ECO's checks passed: equivalence of its netlist with the patched RTL, scan shift
and netlist X on its layout, the spare check with the three used spares and its two bad inputs, the
planner's read limit and its six bad inputs, and the workload's access counts against this run's ECO
sign-off (``MACRO ACCESS PASS``, bad inputs ``MACRO ACCESS TEST PASS``). The views check and the abstract's
comparison with release 1.4's passed::

   VIEWS CHECK PASS: 5580 figures within 5 ps (worst 1.44 ps)
   LEF PASS: outline, 697 pins, their order and shapes equal the reference's, 0 notes on obstructions and antenna areas
