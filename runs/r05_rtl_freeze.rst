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

Changes after the freeze
------------------------

Release 1.1 changed the RTL twice, each for a reason from the power report and the workload's activity
(run record r11). Neither changes a port, a cycle of the pipeline or the function at the ports.

=======================================  ==================================================================
change                                   reason
=======================================  ==================================================================
a clock gate on each of the ten macro    The macro views charge their clock energy on every edge, and the
clock pins (``cce_map_rf``,              macros idle in 9% (map file reads) to 55% (output buffer) of the
``cce_plan_rf``, ``cce_obuf_ram``,       workload's cycles. Estimated at 8.4 mW of 30.3 mW.
``cce_pbuf_ram``)
a clock gate for each ingest slot's tag  ``u_ingest.tag`` (1,536 flops, 1.98 mW) and ``u_ingest.span_mask``
and one for its span mask               (512 flops, 0.65 mW) ran on the free clock and held in more than
(``cce_ingest``)                         97% of cycles.
=======================================  ==================================================================

The locked bench passes all 12 runs on the changed RTL, and coverage (100% of lines and branches), the
mutant bars (30 of 30 and 20 of 20 caught), gate simulation (24 of 24), the equivalence of the synthesized
netlist and sign-off's rtl, structure and crossings checks passed on it.
