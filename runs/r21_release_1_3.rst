Release 1.3
===========

Run r21 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` at commit a9f1c6b, in a fresh clone beside the
locked limits, with an empty build folder and an empty ``HOME``. It rebuilt release 1.2 from synthesis, ran
the functional ECO on its routed database, wrote the views from the ECO's layout, signed off both
configurations and ran the project's and the ECO's own checks. It took 85 min 56 s, and both configurations ended in SIGNOFF PASS with nothing pending (``tb/pending`` is empty). Release 1.2's configuration judges no fault now, because the views and their faults moved to the ECO's configuration.

.. code-block:: text

   SIGNOFF PASS castro_cce: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  faults       3 of 3 items passed, 576 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS castro_cce_eco1: 32 passed; not applicable: antenna, levels
   SCAN SHIFT PASS: 17 chains, 2142 cycles of 10.0 ns
   NETLIST X PASS
   VT SHARE PASS: 6.96% SLVT, limit 32%
   CLOCK TREE PASS at slow: insertion 292.7 ps (limit 350), skew 30.2 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 174.3 ps (limit 350), skew 19.2 ps (limit 80)
   HOLD BUFFERS PASS: every hold buffer attributed to a class
   ECO CELLS PASS: 20 changed cells (20 added, 0 removed, 0 resized, 0 moved) match the list, 52575 other cells unchanged
   ECO LEF PASS: the ECO's abstract equals release 1.2's line for line
   signoff: passed flow-final flow-eco flow-eco1 eco-sources views signoff-release-1.2 signoff-eco1 project-checks eco-checks

Both final DEFs equal those of run r20: release 1.2's (SHA-256 2ba5c882...) and the ECO's (SHA-256
2bbd8db2...). The built views have these SHA-256 sums (``build/views/SHA256SUMS``):

.. code-block:: text

   b83f5b22b65b77a24a8027889f10e58bc1c5e0d71e35b2ba342ce6a942571968  castro_cce.gds
   e3f3ec06946dc4cf18de8bd680f5fb68bd747a7af2c0f5be1a33b2106cdabe1e  castro_cce.v
   6fc4be8621f9ae6db35b902905bf63703a2f820f98605edeee71fb5c6cbc9ef7  castro_cce_pg.v
   e82238cd7356d8f365c512524cec7a256dc66057f1281a050d33ccce5e1cc7f7  castro_cce.spef

The three faults of the views, now in the ECO's configuration, were also planted by ``make
views-check-test`` in the working build of the same layout, and each failed the views check (moved model
arc, moved SDC budget, moved shift arc).

Not judged here: ``antenna`` (not applicable on ASAP7), DRC outside the sampled windows, the SRAM paths
beyond their typical-only views, and a synchronizer that resolves late, which no simulation models.
