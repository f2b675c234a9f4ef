Whole sign-off with the steering test
=====================================

Run r08 repeated the whole ``make signoff`` of r07 on commit 402a197, which adds the bank-steering load to
the run ``test=conflicts`` (the survivor of r07's mutant draw, ``cce_scheduler.sv:188``, only moved reads,
so the new load checks every span's accept cycle and the stall count against the throughput model). It
started from a fresh clone with an empty build folder and an empty ``HOME``, with ``make signoff
THREADS=8`` and no ``--record``, so the record check compared every figure with ``runs/signoff.csv``. The
make took 29 minutes, of which the sign-off command took 25.

The verdict is ``SIGNOFF PASS castro_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. The final DEF is byte-identical to r07's, since the change touches only the testbench.

=========  ======  =================================================================
check      result  figure
=========  ======  =================================================================
mutants    pass    30 of 30 (r07: 29 of 30) and 20 of 20, no survivor
bench      pass    16 of 16, steering load last accept 185 cycles, 28 stalls
gatesim    pass    24 of 24, every run on both netlists
record     pass    26 of 26, every figure within 2 % of ``runs/signoff.csv``
slack      pass    setup +42.3 ps at SS, hold +2.4 ps at FF, as in r07
others     pass    as in r07, figures unchanged
=========  ======  =================================================================

Lines from the run::

   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS castro_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 17 chains, 2133 cycles of 10.0 ns
   NETLIST X PASS
   CLOCK TREE PASS at slow: insertion 291.1 ps (limit 350), skew 44.0 ps (limit 80)
   VT SHARE PASS: 2.43% SLVT, limit 32%

The steering load is only as exact as the throughput model. A legal timing change in the scheduler will
fail it until the model follows and ``tests/cases/steering.hex`` is generated again. The test does not time
the output beats, because the model has no output side.
