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

Release 1.2 changed the RTL three times, each for a reason from sign-off's timing of the release 1.1 layout
at 870 ps (run r15). None changes a port, a pipeline stage, a cycle or the function at the ports, and the
re-planning loop stays one cycle. Slacks are at SS in the functional mode. The figures after the change are
from the layout of commit 54ee4e7, from an own endpoint list on sign-off's database and parasitics, and the
synthesis figures are from the commit messages of the change.

=======================================  ==================================================================
change                                   reason
=======================================  ==================================================================
output unit (``cce_output``): a head     ``out_ready`` passed eight cells to ``out_addr`` (-24.3 ps) and
register drives ``out_data``, the beats  the beat clock-gate enables (-18.9 ps), because synthesis merged
behind it wait in three slots that only  the handshake select into the enable and data logic. Every value
landing reads write, every next value    that ``out_ready`` changes is now formed for both of its levels,
that ``out_ready`` changes is formed     kept through synthesis and selected last, and the head's gate
for both levels and selected last, and   opens for either level. The worst ``out_ready`` endpoint is
the head's clock gate opens for either   +82.9 ps. The unit grows from 986.1 to 1,031.3 um2 in synthesis.
level
planner (``cce_planner``): the match of  ``p1_slot`` to ``p2_total[3][11]`` and ``p2_entry`` had +1.2 ps,
P1 and P2 is a register formed a cycle   through the slot compare, the bypass select, the add, the budget
earlier, and each source of the base     compare and the entry priority. The select is now last. The worst
total has its own add and budget         planner endpoint is +76.4 ps, from the plan file's output, for
compare                                  149 more cells.
ingest (``cce_ingest``): the free-slot   ``u_ingest.busy`` reached ``complete_count``, ``frag_ready_q`` and
search no longer reads the span mask,    the partial-buffer addresses through the free-slot search (+1.6 to
the slot counts and their compares are   +26 ps). The worst path from ``busy`` is +83.9 ps, and from
formed for both outcomes, and the        ``frag_valid`` +81.0 ps.
release, completion and ``frag_valid``
only select
=======================================  ==================================================================

On the changed RTL (commit 54ee4e7), the locked bench passed all its runs in sign-off, with 100% of lines and
branches covered and 30 of 30 and 20 of 20 mutants caught, and the equivalence of the synthesized netlist to the RTL passed
(``make equivalence``). Gate simulation and the remaining checks are in the whole sign-off of run r16.

