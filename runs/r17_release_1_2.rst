Release 1.2
===========

Run r17 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` at commit 932fe91, in a fresh clone beside the
locked limits, with an empty build folder and an empty ``HOME``. It took 40 min 8 s and ended in
``SIGNOFF PASS castro_cce: 32 passed; not applicable: antenna, levels``, with the three release faults
(``moved_model_arc``, ``moved_view_budget``, ``moved_shift_arc``) caught, ``record`` at 26 of 26 figures
and ``tb/pending`` empty. Every own check passed after it (scan trace and shift, netlist reset, Vt share,
clock tree, hold buffers). The final DEF is the one of run r16 (SHA-256 2ba5c882...), so every figure of
r16 stands for the release.

CI (``.ci/run``) in a fresh clone of 932fe91 with an empty ``HOME`` ended in ``ci: 8 passed, 0 failed`` in
23 min 11 s, above the 20 minute aim. That clone lay outside the folder of the locked limits, so its lock
check had nothing to compare.
