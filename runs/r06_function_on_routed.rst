Function checks on the routed layout
====================================

Run r04 had run the layout, logic and timing groups on the fixed layout, but not the function group. Run
r06 ran it on the same layout (commit d53cd53, whose flow gives a final DEF byte-identical to r04's):
``signoff run signoff/castro_cce.toml --only bench,gatesim,goals,record --record``.

=======  ======  ===============================================================
check    result  figure
=======  ======  ===============================================================
bench    pass    16 of 16 items, workload 940 spans per kcycle, latency 30 cycles
gatesim  pass    24 of 24: every run on the synthesized and the final netlist,
                 from three random starts and from all ones
goals    pass    throughput 0.940 of the lanes' rate (at least 0.875), latency
                 2 cycles under the limit
record   n/a     the figures were written to ``runs/signoff.csv`` for later runs
=======  ======  ===============================================================

Together with r04 every check of the sign-off command has now passed on this layout at least once, but in
separate runs by group. The first whole run (r03) failed, and no whole ``make signoff`` from a clean
checkout has yet run on the fixed layout: an attempt on this commit was cut short because a second
sign-off run was started on the machine at the same time, against the rule of one whole run at a time.
That run is the next step, and only its SIGNOFF PASS will sign the block off.
