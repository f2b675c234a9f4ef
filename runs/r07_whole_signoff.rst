Whole sign-off from a clean checkout
====================================

Run r07 is the first whole ``make signoff`` on the fixed layout. It was started from a fresh clone of
commit 4bcd779 with an empty build folder and an empty ``HOME``:
``make signoff SIGNOFF_ARGS=--record THREADS=8``. The make rebuilt synthesis, the layout flow to GDS, ran
``signoff run signoff/castro_cce.toml -j 8 --record`` in both modes at every corner, and then the
project's own checks. It took 30 minutes, of which the sign-off command took 25.

The verdict is ``SIGNOFF PASS castro_cce: 28 passed``. Six checks do not apply to this block:

* ``frozen``, ``rebuilt``, ``levels`` and ``faults`` name nothing in the configuration (one flat level, no
  committed views, no planted faults);
* ``antenna``, because the kit has no antenna rules;
* ``record``, because the run wrote the figures to ``runs/signoff.csv`` with ``--record`` rather than
  comparing them. The next whole run compares against them.

The layout is the one of r04. The final DEF of this clean build is byte-identical to the one of r04 and
r06, and every figure below equals theirs.

Results
-------

=====================  ==========================================================================
check                  figure
=====================  ==========================================================================
setup, func            +42.3 ps at SS, ``out_ready`` to ``u_output.out_addr[24]``
hold, func             +2.4 ps at FF, ``u_ingest.i2_data[249]`` to ``u_pbuf_ram.u_bank1_high/wd_in[121]``
                       (macro view typical only, so an estimate); +19.8 ps at SS, +10.9 ps at TT
port skew, ``clk``     14.5 ps at SS (at most 47.2 ps)
clock slew             28.1 ps at TT (at most 60 ps)
IR drop                VDD 2.65 %, VSS 2.76 % (at most 3 %), at the register-file macros
routing                0 opens of 57,968 signal nets, 0 shorts, 0 rule violations
DRC                    0 judged markers (deck on 77 of the die's 384 windows)
LVS                    0 opens, 0 shorts, every port labelled
power                  72.35 mW, ``test=workload`` at TT
bench, gatesim         16 of 16 and 24 of 24
coverage               100 % of lines and branches
mutants                29 of 30 and 20 of 20; survivor 23 (``cce_scheduler.sv:188``) still stands
=====================  ==========================================================================

The own checks that follow the sign-off command passed too::

   SCAN TRACE PASS
   SCAN SHIFT PASS: 17 chains, 2133 cycles of 10.0 ns
   NETLIST X PASS
   CLOCK TREE PASS at slow: insertion 291.1 ps (limit 350), skew 44.0 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 172.9 ps (limit 350), skew 27.9 ps (limit 80)
   VT SHARE PASS: 2.43% SLVT, limit 32%

What follows
------------

The surviving mutant passes the check's bar but needs a test of its own. It only moves reads, so the test
is timed: a bank-steering load at the start of the run ``test=conflicts`` checks each span's accept cycle
and the stall count against the throughput model. It is added after this run, and the next whole run
carries it. The hold margin at FF stays thin, and the worst
hold paths end on SRAM inputs whose timing views are typical only.
