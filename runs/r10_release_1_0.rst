Release 1.0
===========

Run r10 is the release run of commit cf1cb16, which is release 1.0. Releases are named by commit. It started from a fresh
clone beside the locked limits, with an empty build folder and an empty ``HOME``::

   make signoff SIGNOFF_ARGS=--release THREADS=8

The make rebuilt synthesis, the layout to GDS, the ECO stage and the views, ran the sign-off command with the
release bars, and then the project's own checks. It took 40 minutes. The verdict line is::

   SIGNOFF PASS castro_cce: 32 passed; not applicable: antenna, levels

``antenna`` has no rules in the kit, and ``levels`` has no hardened block to judge. Everything else ran and
passed, among it ``lock`` (the project's limits equal the locked ones), ``rebuilt`` (the committed LEF, both
timing models and both SDCs equal the ones just built), ``faults`` (the views check failed on a timing model
with one arc moved by 50 ps, printing ``miss: SS frag_data[0] setup``), ``frozen`` (the ECO stage added 107
cells and moved, removed or resized none), ``goals`` (die area, throughput, latency, hold and setup margins)
and ``record`` (26 of 26 figures within 2% of ``runs/signoff.csv``, recorded by run r09). ``signoff/pending``
is empty. The final DEF is the same file as r09's (SHA-256 500a582a...), so r10 rebuilt r09's layout byte for
byte.

Targets
-------

===============================  ===================================  ======================================
target                           limit                                r10
===============================  ===================================  ======================================
setup at SS                      no negative slack, goal 25 ps        +56.0 ps
hold, both modes, all corners    no negative slack, goal 6 ps         +11.9 ps (FF), +17.7 ps (TT), +28.8 ps
                                                                      (SS)
clk port skew at SS              47.2 ps                              28.9 ps
clock slew                       60 ps                                27.9 ps
clock tree (own script)          350 ps insertion, 80 ps skew         311.5 and 63.1 ps at SS, 186.0 and
                                                                      40.1 ps at FF
throughput, workload             0.875 of the lanes' rate             0.940 (940 spans per kcycle, 8 lanes),
                                                                      RTL and both netlists
latency                          24 + 64/lanes = 32 cycles            30 cycles
IR drop                          3% per rail                          VDD 2.65%, VSS 2.76% (estimate)
power (workload, TT)             none                                 71.85 mW (estimate)
routing                          no open, short or violation          0, 0 and 0 of 52,104 nets
DRC                              no violation                         0, on 77 of 384 windows
LVS                              pass                                 pass
SLVT share (own script)          32%                                 5.19%
die area                         at most 37,551 um2                   37,550 um2
coverage                         90% of lines and branches            100% and 100%
mutants                          26 of 30, 14 of 20 in control        30 of 30, 20 of 20
bench, gatesim                   every run passes                     16 of 16, 24 of 24
scan shift, reset (own)          pass                                 17 chains, 2,181 cycles; no unknown
                                                                      control output
===============================  ===================================  ======================================

Views
-----

The text views are committed in ``views/`` and equal the built ones. The built views of r10, in
``build/views/SHA256SUMS``::

   da6d77e49a5b0444ed119f91d1777a92859504a7a6bf7b462a5b7b9e9eab1035  castro_cce.gds
   8c7f4312a976232d7b575c28aa7488160fb8880d208517260d658ed1d71f9cd7  castro_cce.v
   17bf9a7d34f4d7e644b2479f8324f4a051b64ffb8bc8820d82269468544d2ecd  castro_cce_pg.v
   737ba471e53442a64534c5d34ef68045ee99e64ee607317d81dea97d1ec9e288  castro_cce_SS.spef
   737ba471e53442a64534c5d34ef68045ee99e64ee607317d81dea97d1ec9e288  castro_cce_FF.spef

The GDS, netlists and parasitics equal those of the working build of the same files. The SS and FF
parasitics are one file, because the kit has one set of extraction rules, as sign-off's own are.

Known limits
------------

- The SRAM and register-file views are typical only. Every figure on a path through them, the worst hold path
  among them, and the power and IR drop, are estimates.
- The global route's first pass ends 5 gcell edges over the adjusted capacity on M6 at the output buffer's
  write-data band. The reroute after timing repair ends with none, and detailed routing starts from that.
- DRC judges the 77 windows of 384 that the deck drew.
- ``LANES`` 5 to 7 run at the 4-lane rate. The block is built at 8.
- The view SDCs take late bounds from the slow corner's mean clock arrival and early bounds from the fast
  corner's, so each is exact only at the corner that binds it.
- The timing models leave out the clock-crossing exceptions, and carry early arcs as duplicates with
  ``sdf_cond``: a top timer must take the minimum of parallel arcs for hold.
- The GDS holds no layout for the SRAM macros, whose kit ships abstracts only.
