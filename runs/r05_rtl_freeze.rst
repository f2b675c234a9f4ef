RTL freeze
==========

The RTL is frozen at commit f34e545, the last commit that changed ``rtl/``. From here on an RTL change
needs a reason from a report, a review or a failing test, and is recorded here.

The runs that support the freeze are r01 to r04: the bench passes all 12 runs, coverage is 100% of lines
and branches, the mutant bars are met (29 of 30 and 20 of 20 caught), placed and routed timing is met at
SS and FF, and none of the sign-off misses of run r03 asked for an RTL change.

Outline
-------

The outline was set at the freeze, a 3:2 rectangle wider than tall:

=======================================  ========================
item                                     value
=======================================  ========================
die                                      237.33 x 158.22 um
die area                                 37,550 um2
core                                     234.09 x 156.06 um
utilization after placement and repair   46.05% (target 46%, CI run at commit 75638f7)
=======================================  ========================

The figure counts standard cells without fill, taps or decap (7,625 um2) and the macros (9,198 um2) over
the core (36,532 um2), on the database after global placement and design repair. The growth after that
stage is recorded, not judged: 48.97% with taps after routing (run r04).

Known weaknesses carried into the freeze
----------------------------------------

- ``LANES`` of 5 to 7 run at the 4-lane rate, because a span holds the scheduler's last stage for two
  cycles below 8 lanes, so they do not meet the 64/``LANES`` rate or their latency limits. The design is
  built and signed at 8 lanes, and 4 lanes meets its limits in the models and a single trace.
- One mutant survives in the scheduler's read pick (``cce_scheduler.sv``, the lowest-candidate select).
  It changes only the read order, which the ports do not show, and the throughput by about 0.3%.
- The counter and flag crossings' guard cycles against metastability are not reached by any simulation.
