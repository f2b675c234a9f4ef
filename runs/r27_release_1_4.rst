Release 1.4
===========

Run r27 is the release run of release 1.4: ``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh
clone, with an empty build folder and an empty ``HOME`` (``env -i`` with only ``PATH`` and ``HOME`` set). It
builds the layout from synthesis to GDS, runs the ECO stage on the routed database, writes the views from the
ECO stage's layout, runs the whole sign-off of ``signoff/castro_cce.toml`` with ``--release``, and then the
project's own checks, the views check and the comparison of the abstract with release 1.3's.

It ran twice, with the same result:

* r27a at commit c06ce96 took 36 min 25 s. Its log was lost with the build folder when the build machine was
  reset, and we kept only its verdict lines, its time and the SHA-256 of its final DEF, which are those of
  r27b below.
* r27b at commit 60029d2 took 39 min 50 s. The commits between the two change only run records, the
  integration notes and ``tools/README.rst``, so no input of the layout or of sign-off. The lines below are
  from its log.

.. code-block:: text

   ECO before slow       setup    21.08 ps  hold    21.36 ps
   ECO before fast       setup   163.95 ps  hold     4.40 ps
   ECO misses: hold, setup short of its aim
   ECO after slow       setup    25.25 ps  hold    31.19 ps
   ECO after fast       setup   173.59 ps  hold    13.00 ps
   ECO route violations 0, antenna violations 0, wiring faults 0
   PASS  slack        33 of 33 items passed, 182 s
   PASS  gatesim      24 of 24 items passed, 905 s
   PASS  drc          3 of 3 items passed, 1021 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 37126 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1075 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 679 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS castro_cce: 32 passed; not applicable: antenna, levels
   SCAN TRACE PASS
   SCAN SHIFT PASS: 17 chains, 2145 cycles of 10.0 ns
   NETLIST X PASS
   VT SHARE PASS: 6.41% SLVT, limit 32%
   CLOCK TREE PASS at slow: insertion 278.9 ps (limit 350), skew 31.3 ps (limit 80)
   CLOCK TREE PASS at fast: insertion 165.1 ps (limit 350), skew 22.7 ps (limit 80)
   HOLD BUFFERS PASS: every hold buffer attributed to a class
   SPARE CELLS PASS
   VIEWS CHECK PASS: 5580 figures within 5 ps (worst 1.43 ps)
   LEF PASS: outline, 697 pins, their order and shapes equal the reference's, 0 notes on obstructions and antenna areas
   signoff: passed flow-final flow-eco views signoff project-checks views-check lef-check

Its report gives setup +28.2 ps at SS (``setup_slack_ns`` 0.028196), hold +10.8 ps (0.010804), 47,629 placed
cells of 7,995.19 um2, 63.19 mW at the workload, 2.36% drop, ``clk`` port skew 13.7 ps and throughput 0.940,
the figures of run r26. Nothing is pending: ``tb/pending`` is empty and there is no ``signoff/pending``.

The final DEF of the ECO stage has SHA-256 3811a672d5ad8f6beb26dc4abd372ea8e52d7c4ac2ccd3e558357d90e68bfbe6
in both runs and in run r26's working build. The seven committed views in ``views/`` equal the ones that
r27b built, byte for byte (``cmp``). The other built views of r27b have these SHA-256 sums
(``build/views/SHA256SUMS``):

.. code-block:: text

   32eac8682ee7711d36a2ae163148e519d8cb69a08dd55b72ffeed3ee49a82569  castro_cce.gds
   68264f4805033d1876037e2af633ad21c5a109c372e108da1d32ab28019e099d  castro_cce.v
   a45d4661c9c29b62bf8672fb97e0d2086fdc6058bead360bc7a55d00a5b912eb  castro_cce_pg.v
   0fc6c43c6e308192a3874a695776204f44345eff0dc34814218073d2f06d94e0  castro_cce.spef

CI (``.ci/run``) in another fresh clone of 60029d2 with an empty ``HOME`` ran beside r27b and gave
``ci: 9 passed, 0 failed`` in 11 min 3 s.

Not judged here: ``antenna`` (not applicable on ASAP7), DRC outside the sampled windows, the SRAM paths
beyond their typical-only views, and a synchronizer that resolves late, which no simulation models.
