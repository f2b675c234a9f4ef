First placement on the floorplan
================================

The netlist of run r01 was placed on the designed floorplan (commit 44c45e4): die 235.71 x 157.14 um, the
partial-buffer banks as two facing pairs with 12 um channels, the register files above them and the output
buffer 20 um in from the east edge with its pins facing east. Scan flops were swapped in after the
floorplan, the synthesized clock gates stayed, and the committed functional constraints were read with
their derates and uncertainty.

=========================================  ==========
figure (database after global placement    value
and repair, slow corner)
=========================================  ==========
worst setup slack                          +71.7 ps
total negative slack                       0
worst hold slack before the tree (fast)    -17.2 ps
standard cells                             45,526
standard-cell area                         7,610 um2
utilization (cells and macros over core)   46.65%
=========================================  ==========

The worst setup paths run from the core copy of ``SURF_PITCH`` into the scheduler's address adder (+71.7
ps) and through the planner's re-planning loop (+96.5 ps). The synthesis misses of run r01 are gone
because placement sizes and buffers the high-fanout nets that synthesis only estimated. Hold misses before
the tree are all on the register files' write address pins, which the hold repair after the clock tree
must cover.

Placement density
-----------------

On an earlier netlist of the same RTL the same outline was placed at densities of 0.6 and 0.5. At 0.6 the
worst slack was -22.2 ps; at 0.5 it was 26 to 82 ps better over three placement seeds, so the flow uses
0.5. Slack moves by 40 to 60 ps between seeds, so the figure above has about that much margin of noise.

Open after this run
-------------------

- Utilization is 0.65 points above the 46% target. The outline is set again at RTL freeze.
- The scan chains are not stitched, so the floorplan check's chain item fails.
- A trial global route overflowed 174 M6 tracks at the output buffer's pin edge.
