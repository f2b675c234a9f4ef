First synthesis and the lane count
==================================

We synthesized the full RTL at 8 lanes (commit f34e545) at the slow corner with LVT and SLVT cells, every
register kept and flops held to cells that have a scan twin. The run gave 42,904 standard cells and 11,748
registers. The cell count by unit is below, with the architecture's estimate beside it.

==========================  ======  ======  ========
unit                        cells   flops   estimate
==========================  ======  ======  ========
ingest                      12,391  3,167   7k
footprint and completion    2,224   558     2k
planner                     539     153     2k
scheduler                   4,847   1,470   4k
lanes (8)                   4,535   1,120   8k
packer                      10,727  2,412   18k
output                      5,287   2,164   4k
registers                   2,000   699     2k
top (reset synchronizers)   354     5
total                       42,904  11,748  47k
==========================  ======  ======  ========

Lane count
----------

The same RTL was synthesized at every lane count that the specification accepts.

=====  ======  ======
lanes  cells   flops
=====  ======  ======
4      40,855  11,312
5      42,689  11,473
6      42,379  11,634
7      43,024  11,795
8      42,904  11,748
=====  ======  ======

A lane is only about 570 cells, and at 5 to 7 lanes a span still takes two cycles, so the count hardly
moves with the lane count. 8 lanes comes nearest the 48,000-cell estimate, and ``LANES`` stays at its
default of 8. With the hold and repair buffers that placement adds (45,526 cells after repair in run r02)
the block lands near the estimate. We neither padded nor cut the function.

Timing estimate
---------------

The synthesis path report (ideal clocks, wires by fan-out) gave a worst slack of -47.8 ps over 29
endpoints, all on ``clk``: the scheduler's offset preparation (S2 to S3), the planner's re-planning loop
and the 32-bit status counters. Its own layout estimate met 943 ps with 3 ps to spare. We kept the RTL and
judged these paths at placement instead (run r02), where none of them failed.
