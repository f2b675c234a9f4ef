Scan-hop hold buffers of castro_cce_ns
======================================

Run r36 traces why ``castro_cce_ns`` takes 370 hold buffers on scan hops where ``castro_cce`` takes 230. It
reads the layouts of the working build, whose final DEFs equal run r34's byte for byte, and changes no layout. The
hop lists and tables come from ``make scan-hop-trace`` (``scripts/scan_hops.tcl`` on each layout,
``scripts/scan_hops_table.py`` for the tables), each layout read at four threads in about 30 s.

The 370 and 230 are the scan-hop row of the hold-buffer count (``scripts/hold_buffers.tcl``) on the final DEFs
after the ECO stage, ``castro_cce_ns`` (SHA-256 9fb44bf4...) and release 1.4's ``castro_cce`` (3811a672...).
Release 1.5's metal-only ECO (fd46eb91...) also gives 230. A hold buffer counts as a scan hop when every pin that
it reaches through further hold buffers is a scan input. We walked the 17 chains from ``scan_in`` to
``scan_out`` with a read-only script (``scripts/scan_hops.tcl``) that counts by the same rule and times each hop at FF
on the layout's SPEF with the flow's constraints and 5% derates. It gives 370 and 230 again. We also read both
routed layouts ahead of the ECO stage (b9699fef... and 7ad3a5d6...).

====================================  ============  ============  ==============  ==============
scan-hop hold buffers                 castro_cce    castro_cce    castro_cce_ns   castro_cce_ns
                                      routed        after ECO     routed          after ECO
====================================  ============  ============  ==============  ==============
``scan_in`` port to first flop        6             9             8               9
inner hops, chains 0 to 15            44            126           54              175
inner hops, chain 16 (``reg_clk``)    44            95            60              186
last flop to ``scan_out`` port        0             0             0               0
total                                 94            230           122             370
====================================  ============  ============  ==============  ==============

The ports and the stitch order do not make the difference. Both layouts take 9 buffers on the ``scan_in`` hops
and none on the ``scan_out`` hops. The chains are stitched again along the clock tree, so they are no longer
the placement's strips, and chain 16 lies beside its own pins (in the derivative x = 3 to 18 um, y = 105 to
150 um). Of the derivative's 358 inner hops with buffers, 342 have a clock skew within 2 ps (212 of 220 in
``castro_cce``), the median length is 2.1 um (2.6 um) and 356 take a single buffer.

Most of the buffers come from the ECO stage. The flow repairs hold to 10 ps and the stage to 13 ps, and the stage
gives one delay cell to nearly every hop that the flow left under 13 ps. The derivative had 245 such hops and got
248 scan-hop buffers of the stage's 315 cells. ``castro_cce`` had 131 and got 136.

A hop lands under 13 ps when its launch flop is fast. Every chain-16 hop launched by an SDFHx4 SLVT flop takes a
buffer in both layouts, and the derivative has 131 of them against 22. It also has 115 SDFHx4 flops in the
``clk`` chains (95 packer assembly bits) against 16. Chain 16 captures with a larger hold requirement as well
(+4.6 ps against -7.4 ps in the ``clk`` chains), so it takes a large share in both layouts.

======================================  =======================  =======================
inner hops by launch flop, after ECO    castro_cce: hops, with   castro_cce_ns: hops, with
                                        buffers, clock to QN     buffers, clock to QN
======================================  =======================  =======================
chain 16, SDFHx4 SLVT                   22, 22, 23.3 ps          131, 131, 22.9 ps
chain 16, SDFHx4 LVT                    287, 71, 27.3 ps         264, 47, 26.8 ps
chain 16, SDFHx1 to SDFHx3              111, 2, 32.6 ps          29, 8, 31.8 ps
chains 0 to 15, SDFHx4                  16, 3, 27.0 ps           115, 51, 26.3 ps
chains 0 to 15, SDFHx1 to SDFHx3        11,408, 122, 30.7 ps     11,309, 121, 30.7 ps
======================================  =======================  =======================

Every ``u_regs`` flop is an SDFHx1 LVT after placement, and the repair after the clock tree sizes them up. Their
functional paths keep more than 700 ps of setup at SS in the final layout, and their tightest pin is SE. The flow
times ``scan_en`` as a ``clk`` input into ``reg_clk`` flops under the 870 ps crossing bound, with 435 ps of
external delay on top of the reference latency (701 ps at the port at SS). Worst SE slack is +34.0 ps in the
derivative and +26.1 ps in ``castro_cce``, and ``u_regs`` SE pins are among the worst endpoints of that repair
in both logs. We take this budget as the cause of the sizing but did not rerun the repair to prove it. Why the
packer flops were sized up was not traced (+519 ps of setup through QN and +113 ps on SE at SS).

A new stitch order or other port ends would save at most the 9 port-hop buffers, which ``castro_cce`` takes too.
The lever is the size of the launch flops. If chain 16 kept 22 SDFHx4 SLVT flops and the rest took buffers at
its SDFHx4 LVT rate (47 of 264), about 89 buffers would go, and about 44 more if the 100 packer flops stayed
SDFHx1 (1.1% of hops buffered). The derivative would then take about 240. Timing ``scan_en`` into ``reg_clk``
from that clock, as ``scan_in[16]`` is, may get there and needs its written reason. A flow margin of 13 ps would
move these cells into the flow, not save them. These are estimates from the final layouts, with no layout made.

Not checked here: hold at SS and the shift-mode scenes. Our timing reads the flow's SPEF, not the ECO stage's
extraction. It matches the stage's worst fast hold after the ECO (13.03 ps) and in the derivative before it
(2.81 against 2.83 ps), but reads ``castro_cce``'s before the ECO at 6.81 ps against the stage's 4.40 ps.
