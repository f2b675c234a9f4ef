Release 1.1
===========

Run r14 is the release run of commit f0a6b52, which is release 1.1. Releases are named by commit. It started
from a fresh clone beside the locked limits, with an empty build folder and an empty ``HOME``::

   make signoff SIGNOFF_ARGS=--release THREADS=8

The make rebuilt synthesis, the layout to GDS, the ECO stage and the views, ran the sign-off command with the
release bars, and then the project's own checks. It took 39 minutes. The verdict line is::

   SIGNOFF PASS castro_cce: 32 passed; not applicable: antenna, levels

``antenna`` has no rules in the kit, and ``levels`` has no hardened block to judge. Among the 32:

* ``lock``: the 8 locked files (limits, top bench and its 6 case files) equal the project's, and
  ``tb/pending`` is empty.
* ``rebuilt``: the committed LEF, both timing models and both SDCs equal the ones just built.
* ``faults``: the views check failed on a timing model with one arc moved by 50 ps (``miss: SS frag_data[0]
  setup``) and on a view SDC with the ``frag_ready`` output budget moved by 20 ps (``miss: func
  set_output_delay -max frag_ready``).
* ``frozen``: the ECO stage added 203 cells and moved, removed or resized none.
* ``goals`` (die area, throughput, latency, hold and setup margins) and ``record`` (26 of 26 figures within
  2% of ``runs/signoff.csv``, recorded by run r13).

The own checks passed: scan shift (17 chains, 2,193 cycles), the four-state reset run, Vt share (5.44%
SLVT), the clock tree (280.1 / 25.0 ps at SS, 165.0 / 18.9 ps at FF) and the hold buffers. The final DEF is
the same file as r13's (SHA-256 bf0a5bac...), so r14 rebuilt r13's layout byte for byte, and every figure of
record r13 holds for it.

Against release 1.0
-------------------

================================  ===================  ===================
figure                            r10 (release 1.0)    r14 (release 1.1)
================================  ===================  ===================
power at the workload (TT)        71.85 mW             59.53 mW
setup at SS                       +56.0 ps             +48.7 ps
hold, worst (FF)                  +11.9 ps             +9.5 ps
clk port skew (limit 47.2 ps)     28.9 ps              10.0 ps
flop skew at SS (own script)      63.1 ps              25.0 ps
insertion at SS (own script)      311.5 ps             280.1 ps
logic cells, cell area            49,793, 8,075.6 um2  45,901, 7,755.7 um2
hold buffers                      2,989                2,295
IR drop, VDD and VSS              2.65%, 2.76%         1.59%, 2.21%
================================  ===================  ===================

Record r13 gives the power by class and the hold buffers by class.

Views
-----

The text views are committed in ``views/`` and equal the built ones. The built views of r14, in
``build/views/SHA256SUMS``::

   5eb6edeed7a7787a3573649db78923588e9ad4ebaa0b2f00ebafdf1b0008c76e  castro_cce.gds
   c5ad83450983e2aded4d53acef004d2774337700cf7694a88139c45da4ffbddf  castro_cce.v
   cb21ce1fd6844cb6290d7195d93a5f1a16954aa9aeb5ade6ec60b0cc8efb0eec  castro_cce_pg.v
   0214e1ef858b462a4f10e4344b57ca9f8ae2d4b5b1571f9ffd901fd0bf6d6f17  castro_cce_SS.spef
   0214e1ef858b462a4f10e4344b57ca9f8ae2d4b5b1571f9ffd901fd0bf6d6f17  castro_cce_FF.spef

They equal those of the working build of the same files. The LEF is the same as release 1.0's, so the
abstract, pins and power grid did not change.

Known limits
------------

- The SRAM and register-file views are typical only. Every figure on a path through them, the power and the
  IR drop are estimates.
- After timing repair, the global route keeps 5 gcell edges over at the output buffer's pin edge
  (x = 215 um). Detailed routing ends without a violation.
- Scan hops carry 648 hold buffers against 337 in release 1.0. They grew with the ingest slot gates and were
  not traced.
- DRC judges the 77 windows of 384 that the deck drew.
- ``LANES`` 5 to 7 run at the 4-lane rate. The block is built at 8.
- The view SDCs are exact only at the corner that binds each bound, and the timing models cover the
  functional mode only.
