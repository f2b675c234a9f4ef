Castro-CCE specification
========================

Castro-CCE compresses every 8x8 block of RGBA8 pixels from the render output
unit into exactly 1,024 bits and writes it to the L2 port as four 256-bit
beats. Spans of 4x2 pixels arrive in any order, carrying a 3-bit shading-rate
code per 2x2 quad. The encoder reads the footprint map that these codes form,
plans one residual width per class, and stores one base color per footprint
or full-rate quad with quantized residuals for every other pixel. The output
depends only on the block's final pixels and map, never on the order of
arrival.

The design is one flat ASAP7 hard macro, ``castro_cce``, closed at 870 ps
(1.15 GHz) on the core clock. The same layout serves the 1.06 GHz grade
(943 ps) of releases 1.0 and 1.1. Its one sizing parameter is the number of encoder lanes,
``LANES`` (4 to 8, planned 8). At 8 lanes the block encodes one 8x8 block
every 8 cycles. Below 8 lanes the scheduler holds each span for two cycles,
so every ``LANES`` from 4 to 7 encodes a block every 16 cycles. Only 8 and 4
lanes therefore meet the rate of 64/``LANES`` cycles per block and the
latency limit below.

The reference model (``model/cce_model.py``) fixes every bit of the format
described below, and the RTL must match it bit for bit. Its self-checks run
with ``python3 model/cce_model.py selftest``. The ports, registers and the
outcome of every collision of requests are specified in the interface
document (Castro-CCE interface).

Numbering
---------

We number pixels, quads and spans as follows.

===========  ============================================================
item         numbering
===========  ============================================================
pixel        (x, y), x = column 0..7, y = row 0..7, index y*8 + x
quad         2x2 pixels, qrow = y/2, qcol = x/2, q = 4*qrow + qcol
quad pixel   p = 2*(y%2) + (x%2) (0 top-left, 1 top-right, 2, 3 bottom)
span         4x2 pixels, sr = y/2, sc = x/4, ``frag_span`` = {sr, sc}
span pixel   i = 4*(y%2) + (x%4), in ``frag_data[32i+31:32i]``
pixel word   R in bits 7:0, G in 15:8, B in 23:16, A in 31:24
===========  ============================================================

A span holds the quads (sr, 2sc) on the left and (sr, 2sc+1) on the right.
``frag_rate[2:0]`` carries the left quad's code and ``frag_rate[5:3]`` the
right one.

Rate codes and footprints
-------------------------

====  ======  ======  =====================================
code  rate    class   footprint
====  ======  ======  =====================================
0     1x1     C11     the quad
1     1x2     HALF    the quad
2     2x1     HALF    the quad
3     2x2     C22     the quad
4     2x4     COARSE  1 quad wide, 2 quads tall
5     4x2     COARSE  2 quads wide, 1 quad tall
6     4x4     COARSE  2x2 quads
7     \-      C11     reserved, coded as code 0
====  ======  ======  =====================================

Footprints are aligned to their size. A code-4 quad covers the quads in rows
qrow&~1 and qrow|1 of its own column, a code-5 quad the columns qcol&~1 and
qcol|1 of its own row, and a code-6 quad both. The anchor of a footprint is its
top-left quad. Quads of codes 0 to 3 are their own anchor.

Effective map
-------------

The render output unit must give every quad of a coarse footprint the same
code. We do not rely on it, because a block with mixed coarse codes would
otherwise have no decodable layout. When a block completes, its map is
rewritten as follows:

#. A code 7 becomes 0, and ``STATUS.reserved_rate`` is set (at ingest).
#. A quad with coarse code c is consistent when every quad of its footprint
   carries c after step 1. All quads of a footprint are then consistent, or
   none of them is.
#. An inconsistent coarse quad gets code 3 (it stores its own base), and the
   block sets ``STATUS.map_breach``.
#. A block with any inconsistent quad is coded at plan entry 3.

The header carries this effective map, so a decoder always sees consistent
footprints. The planner adds costs from the reported codes (7 read as 0) while
spans arrive. For a consistent map these equal the costs of the effective map,
and for an inconsistent one entry 3 is forced, so the planner never needs the
whole map.

Widths, costs and the plan
--------------------------

Each class has a four-entry table of residual widths in bits per channel,
entry 0 the widest. The plan selects one entry for all classes.

=======  =======  =======  =======  =======
class    entry 0  entry 1  entry 2  entry 3
=======  =======  =======  =======  =======
C11      6        4        3        2
HALF     5        4        3        2
C22      4        3        2        2
COARSE   3        2        2        2
=======  =======  =======  =======  =======

A quad is one of two kinds, which gives its cost at width w:

====================================  =============================  =========
quad                                  fields                         bits
====================================  =============================  =========
codes 0 to 3, or a coarse anchor      base, 3 pixels x 4 channels    32 + 12w
coarse quad that is not its anchor    4 pixels x 4 channels          16w
====================================  =============================  =========

The cost of a quad depends only on its own code and position, so each span
adds two quad costs per entry into four 12-bit running totals (the largest
total, 16 full-rate quads at entry 0, is 1,664). The budget is the 960 bits
that follow the 64-bit header. The plan is the lowest entry whose total is at
most 960, or entry 3 when the map had an inconsistent quad.

Entry 3 always fits. At entry 3 every class has w = 2, so a quad costs 56 bits
if it stores a base and 32 bits if not. Because each quad's cost depends on its
own code and position alone, the largest block total is the sum of the
per-quad maxima, 16 x 56 = 896 bits, which is at most 960. This holds for every
map, consistent or not. The model's self-check ``worst case at entry 3`` takes
that maximum over all eight codes at each of the 16 positions.

Residuals
---------

A quad of effective code 0 to 3, or a coarse anchor, uses its own top-left
pixel (p = 0) as its base and stores it raw. Every other pixel of it stores
residuals. A coarse quad that is not its anchor uses the anchor's top-left
pixel as its base and stores residuals for all four pixels.

For each channel of a residual pixel, with the class width w and s = 8 - w:

* d = pixel - base, an integer in -255..255;
* q = floor((d + 2^(s-1)) / 2^s), which rounds a tie upward (an arithmetic
  shift right of d + 2^(s-1));
* q is saturated to -2^(w-1) .. 2^(w-1) - 1 and stored as w-bit two's
  complement.

A decoder reconstructs clamp(base + q * 2^s, 0, 255). Note that a tie rounds
toward plus infinity on both sides of zero, so at w = 3 a difference of +16
stores +1 and one of -16 stores 0.

Block layout
------------

Fields are packed back to back from bit 0, least significant bit first.

=============  =======================================================
bits           content
=============  =======================================================
47:0           effective map, quad q's code in bits 3q+2:3q
63:48          plan, entry in bits 49:48, bits 63:50 zero
64 upward      quads 0 to 15 in order
after the      zero
last field
=============  =======================================================

Within a quad, the 32-bit base comes first if the quad stores one. Then follow
its residual pixels in order of p (from p = 1 if a base was stored, else from
p = 0), and for each pixel the channels R, G, B and A, each w bits wide. The
layout ends at bit 64 + total, at most bit 960. Output beat k (0 to 3) carries
block bits 256k+255:256k.

Worked examples
---------------

The model checks these blocks field by field. Pixels not listed are
0x80808080.

A block of all 4x4 (code 6) costs 848, 608, 608 and 608 bits at entries 0 to 3,
so the plan is entry 0 and the map field is 0xDB6DB6DB6DB6. Quad 0 is an
anchor at w = 3, s = 5, with its base at bits 95:64. Quad 1 is not an anchor
and starts at bit 132.

============  ====================  ========  =====  ========  ================
pixel (x,y)   channel, value        d         q      bits      field
============  ====================  ========  =====  ========  ================
(1,0)         R 0x90                +16       +1     98:96     001 (tie up)
(0,1)         G 0x70                -16       0      113:111   000 (tie up)
(1,1)         G 0x6F                -17       -1     125:123   111
(2,0)         A 0xFF                +127      +3     143:141   011 (saturated)
(3,0)         R 0x00                -128      -4     146:144   100
============  ====================  ========  =====  ========  ================

Bits 1023:912 are zero.

A block of all 1x1 (code 0) costs 1,664, 1,280, 1,088 and 896 bits, so the plan
is entry 3 (w = 2, s = 6). Pixel (0,0) is 0xFF808080 (A = 0xFF), and quad 1's
base (pixel (2,0)) lands at bit 120.

============  ====================  ========  =====  ========  ================
pixel (x,y)   channel, value        d         q      bits      field
============  ====================  ========  =====  ========  ================
(1,0)         R 0xE4                +100      +1     97:96     01 (saturated)
(1,0)         G 0xA0                +32       +1     99:98     01 (tie up)
(1,0)         B 0x60                -32       0      101:100   00 (tie up)
(1,0)         A 0x00                -255      -2     103:102   10 (saturated)
(0,1)         R 0x9F                +31       0      105:104   00
============  ====================  ========  =====  ========  ================

Bits 1023:960 are zero.

The half-rate and 2x2 classes add up to 1,472, 1,280, 1,088 and 896 bits for a
block of all code 1 or all code 2, and 1,280, 1,088, 896 and 896 for all code 3.
A block of all code 6 except a 4x2 footprint in quads 0 and 1 and quads 4 and 5
at codes 1 and 2 costs 936 bits at entry 0, which fits. Quad 4 (w = 5, s = 3)
then stores its base, pixel (0,2), at bits 327:296. Pixel (1,2) with R = 0xB0
(d = +48) gives 00110 in bits 332:328, and G = 0x84 (d = +4, a tie) gives 00001
in bits 337:333. Quad 5 stores its base, pixel (2,2), from bit 388.

A block of all code 6 except quad 5 at code 3 has an inconsistent footprint in
quads 0, 1, 4 and 5. The effective map gives quads 0, 1, 4 and 5 code 3 and
leaves the other three footprints at code 6. The planner's total at entry 0 is
880, which fits, but the breach forces entry 3. In a second case, quad 0 at
code 5 with quads 1 and 5 at code 4 (the rest 0), only quad 0 becomes code 3,
because the footprint of quads 1 and 5 is consistent.

Pipeline
--------

=================  =========  ============================================
unit               stages     function
=================  =========  ============================================
``cce_ingest``     I0 to I2   input register, 64-entry tag lookup, slot
                              allocation, span mask, partial-buffer write
``cce_footprint``  I2, C0     map writes, completion detection, completion
                              queue
``cce_planner``    P0 to P3   two quad costs per span into four totals,
                              budget compares, first fit
``cce_scheduler``  S1 to S3,  window of two complete blocks, span reads
                   P1 to P5   with bank steering, effective map, offsets,
                              block address, base registers
``cce_lane``       L0 to L2   base select, subtract, round-half-up and
                              saturation, one pixel per lane per cycle
``cce_packer``     K0 to K2   field placement into a 1,024-bit assembly
                              register per window block, buffer write
``cce_output``     \-         buffer read, four-beat output register,
                              beat address, valid/ready
``cce_regs``       reg_clk    registers, handshake, crossings
=================  =========  ============================================

Ingest registers every input in I0. In I1 the block address is compared with
the 64 tags and with the address in I2, whose slot is not yet in the table. In
I2 a hit takes its slot, a match with the span ahead takes that span's slot,
and a miss takes the lowest free slot. A span whose bit is already set in its
open block is dropped. A block is complete at its eighth distinct span, when
its tag leaves the lookup. Its slot stays busy until the scheduler has read
every span.

The planner forms the two quad costs and reads the slot's running totals in
P0, adds them in P1 and writes the totals back from P2. A span right behind
another of its block takes the P2 totals, and a span two cycles behind takes a
copy kept in P3, because the register file is not read in the cycle that
writes the same entry. A block is therefore re-planned in every cycle. The
first span of a slot starts from zero rather than from the register file. The
plan is fixed when the eighth span is added, and the completion queue offers
the block four cycles after its eighth partial-buffer write.

The register file is read only for totals that P1 takes from it, because the
read enable also gates the read port's clock. No read is issued for a block's
first span, for a span whose entry P2 writes in the same cycle, or, from
release 1.5 on, for a span right behind another of its block. In a stalled
cycle the read is issued again for the span held in P1, since the macro
promises its data only in the cycle after a read, unless that span takes the
P2 totals or the P3 copy. In the workload this takes the plan file from
11,254 reads to 8,393, and the 144 unused reads left are repeats in a stall
(run r28). Release 1.5 makes the change in metal alone (Floorplan, Spare
cells).

Spans are split over two banks by bank = sr[0] ^ sc, so each bank holds four
spans of every block at entry {slot, sr}. The scheduler keeps a window of two
entries. A complete block is popped from the completion queue into a free
entry in a cycle that is not stalled and whose successor will not be stalled
either. An entry is free once its block's last read has been issued and
committed. The map read of the pop lands in P1, P2 forms the effective map and
the quad costs, P3 and P4 the span offsets, and P3 to P5 the block's byte
address (SURF_BASE + block_row x SURF_PITCH + block_column x 128).

The scheduler picks one span a cycle for the read register S1, one cycle
before the read goes out. It picks as follows:

* the first read of a block is span 0 or 1, because span 0 starts at a fixed
  offset and span 1's offset is ready after P3, and spans 4 and 5 wait until
  the block has opened;
* a bottom span (odd sr) waits for the top span of its column pair, because a
  2x4 or 4x4 footprint takes its base from the top span;
* a span is preferred when it is not in the bank that ingest writes in the
  cycle of the read. Ingest announces that bank from registers. It is the bank
  of the span in I2 while I0 to I2 stand still (stalled or held), and the bank
  of the span in I1 otherwise. A hold's end is decided too late in the cycle
  for the pick, so I2's bank is avoided in every cycle of a hold;
* the older block is taken if it has a preferred span, else the younger one,
  and within a block the lowest span number;
* when every readable span is in the written bank, the scheduler skips that
  read slot. If the next cycle again offers only such spans, it reads one and
  takes the conflict. It never skips twice in a row, so a block cannot be
  starved by an ingest that keeps writing the same bank.

A read commits when its data will land in an advancing cycle. A read that
conflicts, or whose data would land in a stalled cycle, stays in S1 and is
issued again. A block's first read also needs an advancing cycle to issue in,
which keeps the two blocks of one window tag at least three chunks apart in
the packer. After a conflict it is therefore issued in the stalled cycle and
once more after it.

The lanes carry a one-bit window tag. The packer places fields at offsets that
are prefix sums over the map and the plan, so the result does not depend on
the order of reads.

Latency
-------

Counting from the handshake of a block's last span as cycle 0, at 8 lanes and
without contention, the RTL takes the steps below with its spans sent in order.
They were traced once in a simulation of the RTL at commit 85bd0d0 that is not
kept in the repository, so the steps are a record and only the total is
tested. The RTL has not changed since that commit.

===========================================  =========
step                                         cycle
===========================================  =========
slot, span mask and buffer write (I2)        3
span event                                   4
plan done (P2)                               6
completion-queue pop and map read            7
span reads (S1)                              9 to 16
lane outputs (L2)                            14 to 21
output-buffer writes, two halves             23, 24
output-buffer reads                          25, 26
beats                                        27 to 30
===========================================  =========

The last beat leaves at cycle 30, against the limit of 24 + 64/``LANES`` = 32
cycles. The architecture counted 27 to 29 (Castro-CCE architecture, section
Pipeline). The RTL's first read goes out two cycles after the pop, because the
block enters a window entry before its first span is picked. The throughput
model gives no latency, because it ends at the lanes.

The testbench's latency run (``test=latency``) sends 32 blocks one at a time,
each with its spans in random order, and lets each drain before the next. It
reports the longest of the 32 latencies and fails above the limit. In the
whole sign-off run r09 at commit cc36e1e it measured the traced figure on the
RTL and on both netlists:

==============================  ======  ===========================
source                          cycles  run
==============================  ======  ===========================
step table above                30      trace, commit 85bd0d0
RTL                             30      r09, testbench
synthesized netlist             30      r09, gate simulation
final netlist                   30      r09, gate simulation
limit                           32
==============================  ======  ===========================

Gate simulation runs each netlist without cell delays, four times (from three
random initial states and from all ones), and every run gave 30.

At 4 lanes the reads take 16 cycles, and a single trace of the RTL built at 4
lanes (not kept, and not run by the testbench) gave 38 cycles against the
limit of 40. Lanes 5 to 7 take two cycles per span as at 4 lanes, so we
expect 38 cycles there too, which is above their limits of 36.8, 34.7 and 33.1
cycles. We have not run the latency at 4 to 7 lanes in the testbench.

Throughput
----------

Every span needs one write and one read of the partial buffer. At 8 lanes the
scheduler issues at most one read a cycle and the lanes take one span a cycle.
Below 8 lanes a span holds S3 for two cycles, so the rate is half a span a
cycle for every ``LANES`` from 4 to 7. Throughput is lost to conflict stalls,
to read slots that the window leaves empty (a skipped slot, a block whose
first read must wait for span 0 or 1, an entry that is being refilled), and
to ``frag_ready`` falling when the lanes fall behind and slots run short.

The throughput model (``model/cce_throughput.py``) follows the RTL register by
register where it sets the rate: ingest's I0 to I2 with its slot counts, hold
and ready rule, the stall, the completion queue, and the scheduler's window
entries, span pick, skip register, read commit and S2 and S3 occupancy. It
drives the testbench's two loads with its own random order. The workload is
128 tiles of 4x4 blocks, sent one row of four blocks at a time with the 32
spans of the row in random order. The stress load is 32 tiles sent 16 blocks
at a time. Neither has output backpressure. As in the testbench, the figure
is the rate over the last three quarters of the accepted spans, in spans per
1,000 cycles.

=========  =====  =============  ===============  ===========  ===========
load       lanes  model, seed 1  model, seeds     RTL          both
                                 1 to 10                       netlists
=========  =====  =============  ===============  ===========  ===========
workload   8      938.9 (0.939)  933.7 to 942.3   940 (0.940)  940 (0.940)
stress16   8      963.9 (0.964)  944.1 to 970.9   953 (0.953)  953 (0.953)
workload   4      496.7 (0.993)  \-               not run      not run
stress16   4      494.0 (0.988)  \-               not run      not run
=========  =====  =============  ===============  ===========  ===========

The fraction in parentheses is of the lanes' rate, 125 x ``LANES`` spans per
1,000 cycles. The limit for the workload is 0.875 of it.

The model figures are printed by ``python3 model/cce_throughput.py --lanes 8``
and ``--lanes 4`` at its default seed of 1, and the spread by ``--seed 1`` to
``--seed 10`` at 8 lanes. The RTL and netlist figures come from the whole
sign-off run r09 at commit cc36e1e. The RTL column is the testbench's runs
``test=workload`` and ``test=stress16``. The netlist column is the same runs in
gate simulation of the synthesized and the final netlist, four times each
without cell delays (from three random initial states and from all ones), and
all eight runs of a load printed the same figure. The testbench truncates its
figure to a whole span. Below 8 lanes only the model has been run.

The model and the testbench shuffle spans with different generators, so their
figures agree only to within the spread between seeds. Fed the same span
streams (seeds 1 and 3 of both loads, at 8, 6 and 4 lanes), a simulation of the
RTL at commit 85bd0d0 accepted every span in the same cycle as the model and
counted the same stalls. That comparison of the random loads was run once and
is not part of the repository. One directed load is compared by the testbench
instead: the run ``test=conflicts`` begins with four rounds of one block in
span order followed by the bank 1 spans and then the bank 0 spans of four more
blocks (block by block, each block's spans of the bank in increasing order),
and checks each span's accept cycle and the rise of ``STALL_COUNT`` (28)
against the model's figures in ``tests/cases/steering.hex``. The load makes
the scheduler read span 1 of a block into the bank that ingest writes, which a
slip in the read mask turns into repeated reads and late accepts. In run r09
it passed on the RTL and in all eight netlist runs, with the last span
accepted 185 cycles after the first.

The model leaves out the following:

* the output buffer and ``out_ready``. Without backpressure the buffer never
  fills, because it sends a block in four cycles and receives one every eight;
* the rate codes, because every block takes eight reads whatever its map;
* repeats, 65th blocks, the enable, the register port and resets;
* the stall handling of the span event, the planner and the completion queue.
  The model counts the four cycles from a block's eighth write to the queue
  head in unstalled cycles. The RTL's queue head follows the push by one
  cycle even when that cycle is stalled.

Stall
-----

The stall is a register:

* stall(t+1) = conflict(t) | obuf_full(t);
* conflict(t) is set when ingest writes bank b in cycle t and the scheduler
  reads bank b in cycle t, and it is never set in a stalled cycle;
* obuf_full(t) is a register of the output unit, set when every one of the
  32 entries is taken. An entry is taken by the write of its block's first
  half and freed when the read of its second half goes out, so the count
  covers the block being written.

In the conflict cycle the write proceeds and the read is lost. In the stalled
cycle every stage from I0 to the packer holds, ingest writes nothing and the
lost read is issued again, so every conflict costs exactly one cycle and no two
consecutive cycles are stalled by a conflict. The stall holds neither the
output buffer's read side nor ``cce_output`` nor ``cce_regs``, so a full buffer
drains. A macro's clock runs only in cycles that access it, and its outputs
are not held, so a read whose data would land in a stalled cycle is issued
again when the data is still needed. From release 1.5 the planner does not
repeat the read of a span that takes the P2 totals or the P3 copy.

The stall register is replicated in every unit and lane, one copy per about 64
clock-gate enables. Every copy is computed from the same registered
conditions (``ing_wr_valid``, ``ing_wr_bank``, ``sch_rd_valid``,
``sch_rd_bank``, ``obuf_full``), and the copies are kept through synthesis.

Memories
--------

All macros are single-ported, give read data one cycle after the edge that
samples the read, and sit behind a wrapper of their own.

====================  =====================  =====  ==============  ==========
memory                macro                  count  size (um)       wrapper
====================  =====================  =====  ==============  ==========
partial-block buffer  ``fakeram_256x128``    4      16.72 x 84.0    cce_pbuf_ram
footprint map         ``fakeregfile_64x64``  1      8.36 x 28.0     cce_map_rf
plan state            ``fakeregfile_64x64``  1      8.36 x 28.0     cce_plan_rf
output buffer         ``fakeram7_64x256``    2      33.25 x 46.8    cce_obuf_ram
====================  =====================  =====  ==============  ==========

The sizes are those of the ASAP7 platform's abstract views. The eight macros
take 5,618 + 468 + 3,112 = 9,198 um2.

* The partial-block buffer holds two banks of two macros side by side (256
  bits), entry {slot, sr}, 64 blocks.
* The footprint map holds 48 bits per slot, written per span with a 6-bit write
  mask, read at dispatch.
* The plan state holds four 12-bit totals per slot.
* The output buffer holds 32 blocks, block k at entry {k, beat[1]} of macro
  beat[0]. The packer writes a block as two 512-bit halves in two cycles, with
  priority over reads. The read side reads both macros at once into the
  four-beat output register, so the beats of a block leave back to back.

A register-file entry is never read in the cycle that writes it, because the
macro does not specify that case. The planner's bypass covers it. All macro
enables are held low while ``scan_en`` is high. The project's own simulation
models stand in for the macros, because ``fakeram7_64x256`` has none and the
register file's model has other ports. All three macro views are typical only,
so timing derates them by 10% and their 218 ps clock-to-output counts as
240 ps. Every macro output is registered before any long wire.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, fixed at RTL freeze. The die
is 237.33 x 158.22 um (37,550 um2) and the core 234.09 x 156.06 um (36,532
um2), 1.62 um in from the west and east edges and 1.08 um from the south and
north. Utilization is standard-cell area (without fill, taps and decap) plus
macro area over core area, measured after global placement and design repair:
7,625 um2 of cells and 9,198 um2 of macros give 46.05% (run r05, commit
75638f7). Growth from the clock tree, hold repair and routing is recorded, not
judged. Release 1.1 keeps the die, and its gated RTL fills it to 45.38% (7,378
um2 of cells, run r13), so the floorplan check holds utilization to at most
46.5% and no longer from below.

We planned the outline from an estimate of about 48,000 standard cells. The
first synthesis at 8 lanes, the most that the design allows and so the setting
nearest that estimate, gave 42,904 cells in 6,286 um2 (run r01, commit
f34e545), and the outline was sized from its first placement. The routed
layout of release 1.0 held 49,793 cells in 8,076 um2 (taps, fill and decap
apart), of which 2,989 were hold buffers (run r09, commit cc36e1e). With the
clock gates of release 1.1 synthesis gives 39,235 cells, and the routed layout
holds 45,901 cells in 7,756 um2, of which 2,295 are hold buffers (run r13).

The floorplan follows the data flow from west to east:

* The four partial-buffer macros stand in one row, centred vertically,
  starting about 18 um from the west edge. Each bank is a facing pair of macros
  around a channel of 12 um that holds that bank's address, write and read
  registers. The row is 4 x 16.72 + 2 x 12 = 91 um wide.
* Ingest fills the strip between the west edge and the row. The tag table,
  planner and both register files sit above the row.
* The output-buffer macros are stacked (93.6 um of the 158 um east edge) with
  their east edge 20 um in from the core's and their pins facing east. The
  strip to the east edge holds the four-beat output register, the output flops
  and the pins.
* The scheduler, lanes and packer fill the centre. Lanes are placed in index
  order from north to south, and the packer's assembly registers lie between
  the lanes and the output buffer. The packer's writes cross the output macros
  on M6, the only layer that runs east-west over them.
* Fragment pins are on the west edge and output-stream pins on the east, both
  in bus order. The register port, clocks, resets and scan pins are at the
  middle of the south edge.
* Signals route on M2 to M7. M8 and M9 carry the power mesh over M1 and M2
  rails, and the supply pins are on M9.

Each output-buffer macro takes its 256 write-data bits on M4 pins in 12.2 um of
its pin edge, 21 a micron, while M6 over the macro gives the global route 10.5
tracks a micron. The router spreads the write nets over about 20 um of the edge
and brings the rest in from the east strip on M4. Its first route ends 5
gcell edges over the adjusted capacity there, all with free tracks. The reroute
after timing repair ends with none, so detailed routing starts from a global
route without overflow (run r09). In release 1.1 the first route again ends 5
edges over, and 5 edges at the output buffer's pin edge (x = 215 um) stay over
after timing repair. Detailed routing ends without a violation (run r13).

In release 1.2 the lower output-buffer macro is turned by 180 degrees, so that
the read bands of both macros meet at the gap between them and the strip
beside the lower write band no longer carries all of that macro's read nets.
Before repair at placement, at most five write-data pins in any twelve
neighbouring pins are driven from the west across the macro. Each other pin
gets a BUFx2 feed in the east strip, marked don't-touch, whose net reaches the
pin on M4 from the east. The release 1.2 layout has 241 feeds (run r16). The
write data had at least 108 ps of setup slack at global route on a trial
layout, so the feeds cost no timing there. The global route then ends 1 gcell edge over, by 1 track, at the
same pin edge (x = 215 um, y = 53 um), after the first route and after timing
repair, against 5 and 5 in release 1.1. Detailed routing ends without a
violation (run r16). Release 1.2 fills the die to 45.75% after placement
(7,516 um2 of cells), and the routed layout holds 46,936 cells in 7,889 um2,
of which 1,897 are hold buffers (run r16).

The gcell edge at the pin edge gives M6 6 tracks in each 0.57 um row, and
the feed rule leaves one of them to all traffic other than the direct bits.
In the first layout of release 1.4, 10 of the lower band's 22 rows and 19
of the upper band's 23 used all 6 there (run r24). Besides the direct bits
these rows carried feed outputs that came back over the macro. The feeds
stood in one column, one every two rows, so each stack reached about 30 um
past its band, and the far feeds took vertical tracks over the macro and
crossed the pin edge on M6 to reach their pins. The feeds of each side now
fill four columns 1.08 um apart, and each stack ends within about 8 um of
its band. Feed outputs across the pin edge fall from 8 and 15 to 2 and 2
(lower and upper macro), and the full band rows to 10 and 12. No edge at the output
buffer is over after either route, also at a second placement draw (run
r24). The limit of five direct pins in twelve stays. Four in twelve gave 271
feeds in the single column, and the upper band's pin edge then ended the
first route 2 edges over and the route after repair 1.

The first layouts of release 1.4 still ended 1 to 3 edges over after each
route, none of them at the output buffer's pin edge (run r24). Each lay beside
a via stack of the power grid. Over the partial-buffer macros, the macro
grid's stacks from M5 to M8 had cuts over the whole height of the M8 strap,
and the global route kept 0 to 3 of its 6 M6 tracks beside them. Under each
core M9 strap, a stack from M2 to M9 on every second rail closed a gcell
column to M5 and M7 and took 2 M4 and up to 3 M6 tracks from the edges beside
it. Where the output register's store flops stood in such a column in the
east strip, their pins left on M2 and the edge beside it ended over (run r25).

The macro grid's stacks now have one row of cuts, and the core stacks two
columns with their M4 and M6 pads on routing tracks. The least M6 capacity
beside a macro-grid stack rose to 3 to 5 tracks, and the core column keeps 8
M3, 3 M5 and 3 M7 tracks. Both routes of the release layout end without
overflow. Of three other placement draws, one still ended 1 edge over after
each route, in a core column of the east strip. The fewer cuts raise the
worst drop of the flow's own analysis by about an eighth on the same
placement, while sign-off's drop group reads 1.66% on VDD and 2.36% on VSS,
as in release 1.2 (run r25).

Spare cells
~~~~~~~~~~~

The layout carries spare gates and scan flops in clusters spread over the
standard-cell area, so that a later logic fix can be made in the routing
layers alone. The spares are placed after global placement, before the scan
chains are stitched, and legalized with every other cell.

We chose the mix from the fixes that the block has needed or is likely to
need:

* Release 1.3's functional ECO added six SDFHx1 flops and fourteen gates (four
  AND2, three INV, two NOR2, two XNOR2, one OR3, one NOR3 and one OA211), all
  of them x1 or x2 (run r19).
* A fix of the scheduler's bank choice would act on the nets that every span's
  preference shares, since the sixteen per-span terms can't be patched one by
  one. These are the avoided bank, chosen between ``ing_next_bank`` and
  ``ing_wr_bank`` by ``stall_q``, and the ``skipped`` flag. Such a fix takes a
  2:1 select (AO22 with an inverter), a bank compare (XNOR2), a mask (NAND2 or
  AND2), and for a second state bit one flop with an AOI21 or NOR3 in its next
  state, about eight gates and one flop.

Each cluster holds half of release 1.3's ECO by kind, rounded up, and one
of each kind that the bank-choice fix adds:

==============  ===========  ==========  ======================  ================
kind            per cluster  in 35       release 1.3's ECO       bank-choice fix
==============  ===========  ==========  ======================  ================
SDFHx1          3            105         6                       1
INVx1           2            70          3                       1
AND2x2          2            70          4                       1
NOR2x1          1            35          2                       \-
XNOR2x1         1            35          2                       1
NAND2x1         1            35          \-                      1
OR3x1           1            35          1                       \-
NOR3x1          1            35          1                       1
OA211x2         1            35          1                       \-
AO22x1          1            35          \-                      1
AOI21x1         1            35          \-                      1
TIELOx1         1            35          \-                      \-
TIEHIx1         1            35          \-                      \-
==============  ===========  ==========  ======================  ================

The bank-choice change that has since gone into the RTL (ingest names the span
that writes next, chosen by ``advance``) fits this mix. As a patch on a frozen
layout it takes two 2:1 selects for the next valid and bank, which are two AO22
and one INV for the inverse of ``advance``. The bank's XOR already stands in the
netlist, and the scheduler's two ``stall_q`` selects are bypassed by rewiring
their loads and are left in place. A fix of release 1.3's size, or this one,
thus takes the nearest two clusters, and two such fixes at one place the
nearest four. The 35 clusters hold the cells of 17
such fixes over the whole core.

The spread follows from the wire that a fix can afford. We take the flow's
RC for M4 and M5 (0.020 kohm and 0.18 fF per um) and an x1 driver at SS, whose
delay grows by 5.1 ps per fF. A wire of L um from such a driver to an x1 input
then takes about 0.92 L + 0.0018 L^2 ps, which is 40 ps at 40 um and 49 ps
with a fifth more for detours. A fix through one spare adds two such wires
and the spare's own delay of about 25 ps. In run r23's layout without spares,
92% of the 12,735 flop data inputs (91% of the scheduler's) keep 150 ps or
more of setup slack at SS, so such a path can spend 100 ps on the two wires.
Every standard cell must therefore lie within 40 um (Manhattan) of a cluster.

* The core is cut into tiles of at most 39 um, 7 by 5 tiles of 33.4 x 31.2
  um, so that each tile's cells lie within that distance of its middle.
* Each tile's cluster starts at the cell nearest the middle of that tile's
  cells, because the middle can lie on a macro. It moves to the least
  crowded free spot within about 8 um, in rows and clear of the macros and
  the blockages of their halos.
* Cells still farther than 40 um from every cluster get a cluster of their
  own. None was needed in run r23, where every standard cell lies within
  34.0 um of a cluster and within 54.3 um of a second one after routing.

Every gate input and every spare flop's D pin is tied low through its
cluster's own TIELO. Outputs are left open. The TIEHI is left unloaded, so that
an ECO can take a high input (an AND2 used as a buffer, say) with metal alone.
The gates, the tie cells and the tie-low nets are dont_touch, so repair
neither sizes nor buffers them. Every spare is named
``spare_c<cluster>_<kind>_<copy>``, and the placement hook lists every spare
with its dont_touch flag in ``spare_cells.tsv`` beside the flow's results.

Spare flops are not dont_touch, because a dont_touch flop stops the tree
builder. They are clocked from ``clk`` before the tree is built, so the tree
balances them with every other sink and a used spare needs no clock change.
Their scan enable is ``scan_en``, and the normal stitch takes them into the
16 ``clk`` chains, so scan tests them. After placement the chains hold 714 to
719 flops, against 708 to 712 without spares and the limit of 1,000 (run r23).
Repair may size a spare flop, and two were sized up to SDFHx2 in run r23.
``castro_cce`` has no spare flop in ``reg_clk``. The derivative's settings add
them (Derivative floorplan in a 2:3 outline).

A metal-only ECO on this layout is made as follows:

* For each new gate we take the kind, or an equal built from two spares, from
  the nearest cluster whose middle lies within 40 um of the gate's driver and
  loads, and check the slack of the paths through it on the final layout. New
  state takes the spare flops of the same clusters. A used flop keeps its clock
  and its place in the chain, and only its D pin and its loads change.
* The script runs on the final database. It clears dont_touch on the used
  spares and their tie net, since the database refuses to take a pin off a
  dont_touch net. It then runs an incremental global route, reconnects the
  spares' pins, destroys the wires of every net whose pins changed, ends the
  incremental route and runs the detailed router. It places, sizes and
  removes nothing, and leaves the fill in place.
* Only the signal layers M2 to M7 and their vias may change, with the V1 vias
  onto the reconnected pins. The cells, the fill, the M8 and M9 supply mesh
  and the pins stay as they are.
* The ECO's sign-off configuration carries a ``[frozen]`` table whose start is
  the release's final DEF, with keep ``base_layers`` (the same cells in the
  same places, fill too), ``clock_tree``, ``ports``, ``pins``, ``pin_order``
  and ``outline``, and with layers M8 and M9 frozen. M1 can't be frozen,
  because the check counts the new V1 via on a reconnected pin as an M1
  change. Its ``files.synth`` is the netlist of the changed RTL, as for any
  functional ECO.

A trial of these steps on run r23's final layout put two spare inverters in
series in front of a flop's D pin. It routed without a violation, and the
``[frozen]`` table above passed with 0 cells added, removed, resized or moved
and 4 nets rerouted.

Release 1.5 is the first such ECO on a release layout. It takes a NAND2, an
AO22 and a NOR3 of cluster 13, 26 to 30 um from the planner's read-enable
gates, and reroutes 12 nets on M2 to M7 with 0 violations. The tie net's
dont_touch is set again once the pins have moved. The new paths keep 117 ps of
setup at SS, the ``[frozen]`` table passed with 0 cells changed, and the
netlist was proved equal to the patched RTL (run r28). The spare check on the
ECO's layout reads the stage's change list, so that the connected spares pass
as used, and 33 of 34 of each kind taken are left, every cell within 38.7 um
of one.

Timing repair after the tree also moves cells off the supply rails that sag
most, and in the release layout it took spare flops up to 30 um out of their
clusters. The clock tree hook therefore holds every spare in place from the
tree on.

The release layout (run r26) has 34 clusters, because one of the 35 tiles
held no standard cell after global placement, with 578 spares: 408 gates, 68 tie cells
and 102 flops. The spares add 578 cells and 82 um2, or 0.22 points of
utilization. The column without spares is the same layout less its spares:

=================================  ===================  ===================
figure                             without spares       with spares
=================================  ===================  ===================
cells after placement and repair   43,968               44,546
cell area after repair             7,528 um2            7,610 um2
utilization after repair           45.79%               46.01%
cells in the final layout          47,051               47,629
cell area in the final layout      7,913 um2            7,995 um2
utilization in the final layout    46.84%               47.06%
=================================  ===================  ===================

Run r23 laid the block out once without spares and once with them, from one
synthesis at three threads. There the spares added 609 cells after repair,
because the two placement draws differ.

Derivative floorplan in a 2:3 outline
-------------------------------------

``castro_cce_ns`` is release 1.5's function (``rtl/`` with ``eco/rtl.patch``)
laid out afresh for a chip that puts the render output unit north of the
encoder and the L2 write port south of it. Its netlist comes from the same
synthesis as release 1.5's and changes no RTL. Every target is the block's,
at 870 ps, and only the outline and the port sides differ. The data flows from
north to south, so the floorplan below is designed from that flow rather than
turned from the east-west one. The macros keep their orientation class (R0 or
MY), because their pins sit on a vertical edge on M4 and their obstructions
cover M1 to M4.

Outline
~~~~~~~

The die is 158.22 x 237.33 um, the block's frozen area of 37,550 um2 with the
long side running north to south. The core is 1.08 um in from the west and
east edges and 1.62 um from the south and north, 156.06 x 234.09 um (2,890
sites by 867 rows). That is the same core area as ``castro_cce`` (36,532 um2),
so the same cells and macros fill it to nearly the same utilization. Release
1.4 filled it to 46.01% after placement and repair (run r26), and release 1.5's
synthesis of the patched sources has 15 um2 more cells. The spare flops on
``reg_clk`` add about 0.3 um2 each. The floorplan check holds utilization to at
most 46.5%, which leaves about 170 um2 for cells that the longer north-south
wires may add in repair.

Pins
~~~~

The pins are in bus order along their edge, one every 0.48 um (ten M5 tracks on
the north and south edges, ten M4 tracks on the west). The stream groups are
centred on their edges. On the west edge the two clocks are centred, with 62
inputs north of them and 50 outputs south, so that group ends 2.9 um north of
centre.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 50 26

   * - edge
     - layer
     - pins
     - order
     - span
   * - north
     - M5
     - 291
     - ``frag_valid``, ``frag_ready``, ``frag_span``, ``frag_rate``, ``frag_addr``, ``frag_data``, west to east
     - 139.2 um, x = 9.5 to 148.7 um
   * - south
     - M5
     - 290
     - ``out_valid``, ``out_ready``, ``out_addr``, ``out_data``, west to east
     - 138.7 um, x = 9.8 to 148.5 um
   * - west
     - M4
     - 114
     - ``clk`` and ``reg_clk`` straddle the middle. Inputs run north from them (``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req``, ``reg_rst_n``, ``rst_n``, ``scan_en``, ``scan_in``), outputs south (``reg_ack``, ``reg_rdata``, ``scan_out``)
     - 54.2 um, y = 94.4 to 148.7 um
   * - east
     - \-
     - 0
     - 
     - 

The fragment input has 291 signal pins (256 data, 24 address, 6 rate, 3 span,
valid and ready). The order on each stream edge is the one that the east-west
layout used from south to north, so a neighbour's bus order carries over.

Macros
~~~~~~

Every macro has its read data at the bottom of its pin edge, its write data
above and its address and enables at the top. With the data flowing south, each
macro therefore takes its writes from the north and gives its reads to the
south without any turn. All three kinds stand as facing pairs around a
channel, the west macro of each pair mirrored (MY) so that both pin edges face
the channel.

.. list-table::
   :header-rows: 1
   :widths: 22 18 46 14

   * - memory
     - macros
     - place (lower-left corner, um)
     - channel
   * - partial-block buffer
     - 4 x 16.72 x 84.0
     - one row of two pairs, centred in x (x = 33.7), top 40 um below the core's top (y = 111.7 to 195.7)
     - 12 um
   * - plan state, footprint map
     - 2 x 8.36 x 28.0
     - plan state at the core's west edge (x = 1.08), footprint map east of it, tops level with the partial buffer's
     - 12 um
   * - output buffer
     - 2 x 33.25 x 46.8
     - one pair centred in x (x = 33.9), bottom 16 um above the core's bottom (y = 17.6 to 64.4)
     - 24 um

* The partial-buffer row is 4 x 16.72 + 2 x 12 = 90.9 um wide, as in
  ``castro_cce``. Each bank's channel holds its address, write and read
  registers. Ingest's 256-bit write data come down into the upper half of both
  channels (the write pins lie 39 to 76 um above each macro's bottom) and the
  read data leave the lower half (0 to 37 um) towards the scheduler.
* The register files stand in the west strip beside the partial buffer's top,
  below the fragment control pins, where the tag table, the planner and the
  footprint unit sit. The plan state's pins face the channel, and the
  footprint map's read data, registered beside it, run south to the scheduler.
* The output buffer's pair is 2 x 33.25 + 24 = 90.5 um wide. The packer's
  writes come down the channel to the write pins (19.5 to 31.8 um above the
  macros' bottom), and the read data leave the read pins (0 to 12.3 um) into
  the lower channel and the 16 um strip between the macros and the south edge.
  That strip and the channel hold the four-beat output register and the
  output flops. Unlike ``castro_cce``, no write bit has to cross a macro, so
  there are no feed buffers.
* Each macro keeps a 2 um halo, as in ``castro_cce``.
* The macro placer moves each macro onto the track grid, so every M4 pin lies
  on an M4 track. The places above are before that move of at most one
  pitch.

Logic
~~~~~

The units are not fenced, and placement finds their places from the
connections. We expect this arrangement, and judge the placement picture
against it:

* Ingest fills the north band (38 um between the pins and the partial buffer's
  halo, 5,900 um2) and spills into the strips beside the partial-buffer row.
  The tag table, the planner and the footprint unit sit in the north-west
  under the fragment control and address pins.
* The scheduler sits below the partial-buffer row between the two bank
  channels, the lanes below it from west to east, and the packer's assembly
  registers above the output buffer's channel.
* The register unit sits by its pins in the west strip at mid-height.
* The output unit fills the output buffer's channel and the south strip.

Estimated from synthesis (run r28's netlist of the patched sources) with the
growth of release 1.4 from synthesis to repair (1.20), at the placement density
of 0.5, and with the free area counted outside the macros' halos:

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - region
     - cells
     - area needed
     - area free
   * - north band and the strips beside the partial buffer
     - ingest, footprint, planner, registers
     - 5,700 um2
     - 10,600 um2
   * - between the partial buffer and the output buffer, and beside it
     - scheduler, lanes, packer
     - 7,200 um2
     - 9,900 um2
   * - output channel and south strip
     - output
     - 2,500 um2
     - 3,100 um2

Clock entry
~~~~~~~~~~~

Both clocks enter at the middle of the west edge (y = 118.4 and 118.9 um). The
farthest ``clk`` sink lies at an east corner, 158 + 119 = 277 um away
(Manhattan), the same reach as from the middle of the south edge of
``castro_cce`` (118 + 158 = 276 um). The tree settings stay release 1.4's
(BUFx12 buffers, clock wires estimated on M5, a skew bound of 40 ps), so we expect
insertion near release 1.4's 279 ps at SS and 165 ps at FF, and skew near its
31 ps and 23 ps (run r27), against limits of 350 and 80 ps. The SRAM clock
gates hang from the register tree as in ``castro_cce``. ``reg_clk`` serves the
register unit and chain 16 beside its own pin.

Power grid
~~~~~~~~~~

The grid is ``castro_cce``'s unchanged: rails on M1 and M2, M9 straps of 1.2 um
every 8.4 um for each net, thin M8 straps every 21.06 um, and the macro grids
(M5 and M8 straps over the SRAMs, stacks from M4 to M9 on the register files).
The M9 straps run north to south and are the supply pins, so each is fed along
its length, and the drop is that from the nearest strap down to the rails. The
outline therefore changes the drop little. Release 1.4 read 1.66% on VDD and
2.36% on VSS (run r26), and release 1.5 2.16% on the worse rail (run r30),
against 3%.
Over the 8.36 um register files each net keeps one M9 strap, and over the
partial-buffer and output-buffer macros two and four.

Spare cells
~~~~~~~~~~~

The core is cut into 5 columns by 7 tiers of tiles (31.2 x 33.4 um), so each
tile's cells lie within 33 um of its middle, and every standard cell within
40 um of a cluster, as in ``castro_cce``. That gives at most 35 clusters of
the same mix. This layout also carries spare scan flops on ``reg_clk``, since
``castro_cce`` has none (Spare cells above). Each cluster that is the nearest
to some ``reg_clk`` flop takes two SDFHx1, clocked from ``reg_clk`` before the
tree is built and stitched into chain 16. In run r32 these are clusters 3 and
4, beside the register unit, with every ``reg_clk`` flop within 27.3 um of
one. The spare check fails a layout with fewer than four.

Wire-bound paths
~~~~~~~~~~~~~~~~

We estimate a repeated wire at SS at 1.0 ps per um (BUFx4 every 60 um on M4 or
M5, with the flow's 0.020 kohm and 0.18 fF per um), and an unrepeated wire of
L um from an x1 driver at 0.92 L + 0.0018 L^2 ps (Spare cells above). The port
budgets count from the mean arrival of each clock at its registers (Clocking
and timing budgets), so the tree's insertion does not come off them, only a
port flop's offset from that mean, which is within the skew. A port path gets
870 ps less its outside budget and the 28 ps of uncertainty. The launching
flop's 69 ps, the capturing flop's 25 ps of setup and the 5% derate come off
the budgets below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 16 12

   * - path
     - from and to
     - length
     - wire
     - budget
   * - stall conditions to the farthest stall copy
     - ingest's write bank (north band) and the output unit's ``obuf_full`` (south strip) to the other end's copy
     - up to 230 um
     - 230 ps
     - 690 ps
   * - stall copy to its clock-gate enables
     - one copy, at most about 64 enables in its unit, up to 100 um away in ingest
     - up to 100 um
     - 100 ps
     - 570 ps
   * - plan and base broadcast
     - scheduler's window registers to the farthest lane
     - about 90 um
     - 90 ps
     - 690 ps
   * - packer assembly
     - farthest lane to an assembly register bit
     - about 140 um
     - 140 ps
     - 690 ps
   * - packer write
     - assembly register to an output-buffer write pin
     - about 90 um
     - 90 ps
     - 690 ps
   * - ``out_data``, ``out_addr``, ``out_valid``
     - output flop to its pin, the farthest bits 77 um from the channel
     - up to 80 um
     - 80 ps
     - 372 ps
   * - ``out_ready``
     - pin (x = 10.2 um) to the output register's selects in the channel, and a tree to about 1,300 loads
     - 76 to 110 um
     - 110 ps and 100 ps of tree
     - 372 ps
   * - ``frag_ready``
     - its flop to the pin (x = 10.0 um), the flop placed by ingest's control logic
     - up to 90 um
     - 90 ps
     - 462 ps
   * - fragment input
     - pin to I0 flop
     - under 10 um
     - 10 ps
     - 462 ps

Every stall condition is a register whose output describes the write or read
of the current cycle. Each copy is a register that takes the OR of that
cycle's conflict and ``obuf_full``, so the stall holds every stage in the next
cycle, as the Stall section says, and the long wire lies inside that
flop-to-flop stage. A copy drives only its own unit's gates. The plan and
base broadcast and the packer's assembly are no longer than in ``castro_cce``,
because the lanes stand in a row 140 um wide instead of a column 156 um tall
beside the packer. The packer's writes no longer cross a macro on M6.
``out_ready`` is the tightest port path, with about 160 ps to spare.

Derivative with one macro per partial-buffer bank
-------------------------------------------------

``castro_cce_wb`` is release 1.5's function for a chip whose memory set has a
256-bit-wide, 256-entry macro. Each bank of the partial-block buffer is one
``fakeram7_256x256`` instead of two ``fakeram_256x128`` side by side, so the
block has six SRAM macros: two 256x256, the two 64x256 of the output buffer
and the two 64x64 register files. Its sources are release 1.5's patched
sources with the wrapper ``cce_pbuf_ram`` alone replaced, and the new wrapper
keeps the buffer's 64 blocks, its two banks, the bank choice, the conflict
rule and the read timing. Each bank has one clock gate at its macro's clock
pin instead of two. The die, the pins, the clocks, the port budgets, the modes,
the layers and every target are castro_cce's, at 870 ps, so the block takes
castro_cce's place in a top. The data flows from west to east as in
castro_cce, and the floorplan below follows it.

Outline
~~~~~~~

The die and core are castro_cce's (Floorplan above): 237.33 x 158.22 um, the
core 234.09 x 156.06 um (36,532 um2). The six macros take 2 x 2,793 + 468 +
3,112 = 9,166 um2, 32 um2 less than castro_cce's eight. Synthesis of the
derivative's sources gives 39,959 cells in 6,334 um2, 17 um2 less than
release 1.5's synthesis, because of the two fewer clock gates and small
mapping differences (run r35). Release 1.4 filled the core to 46.01% after
placement and repair (run r26), so we expect about 45.9%, with the four spare
flops on ``reg_clk`` included. The floorplan check holds utilization to at
most 46.5%.

Pins
~~~~

castro_cce's pin script places every pin, so each keeps its edge, layer,
place and shape. The abstract check compares them with release 1.4's
abstract.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 50 26

   * - edge
     - layer
     - pins
     - order
     - span
   * - west
     - M4
     - 291
     - fragment input in bus order
     - y = 9.5 to 148.7 um
   * - east
     - M4
     - 290
     - output stream in bus order
     - y = 9.8 to 148.5 um
   * - south
     - M5
     - 114
     - register port, clocks, resets and scan, ``clk`` at x = 118.4 um
     - x = 88.7 to 142.9 um
   * - north
     - \-
     - 0
     -
     -

Macros
~~~~~~

The 256x256 macro has castro_cce's pin order on one vertical edge on M4:
256 read-data pins at the bottom (0 to 36.8 um), 256 write-data pins above
them (39.7 to 76.5 um), then the eight address pins, the two enables and the
clock pin at the top (83.7 um), 523 signal pins in all. Its obstructions cover M1 to M4. The two banks
therefore stand as one facing pair around a single channel, bank 0 mirrored
(MY) on the west, so that both pin edges face the channel and the pins of
one bit of both banks lie on the same M4 track. Both macros are placed at one
y, which the macro placer snaps to the same M4 track (37.104 um), and the
floorplan check fails a pair whose bottoms differ.

.. list-table::
   :header-rows: 1
   :widths: 22 18 46 14

   * - memory
     - macros
     - place (lower-left corner, um)
     - channel
   * - partial-block buffer
     - 2 x 33.25 x 84.0
     - one pair, bank 0 at x = 18.0 and bank 1 at x = 67.25, vertically centred (y = 37.1 to 121.1)
     - 16 um
   * - plan state, footprint map
     - 2 x 8.36 x 28.0
     - castro_cce's pair at x = 70, against the core's top
     - 12 um
   * - output buffer
     - 2 x 33.25 x 46.8
     - castro_cce's stack, 20 um in from the east edge, pins east
     - \-

* Ingest's 256-bit write data go to both banks. Write bit k is one net that
  crosses the channel on the M4 track of both ``wd_in[k]`` pins, driven by
  its hold buffer or its register in the channel. The data come from ingest
  in the west strip, over bank 0's write band on M6, or into the channel's
  mouths.
* Read bit k of both banks meets its bank mux in the channel, and the mux
  feeds the scheduler's span register there. The register's outputs leave
  east over bank 1's read band on M6, towards the scheduler and the lanes.
* Each macro keeps castro_cce's 2 um halo, and the macro placer moves it onto
  the track grid by at most one pitch.

The register files and the output buffer keep castro_cce's places. Their
data flow does not change: the plan state and the footprint map serve the
planner and the footprint unit above the row and the scheduler's dispatch,
and the output buffer lies between the packer and the output pins on the east
edge. Keeping the output stack also keeps castro_cce's answer to its pin-edge
crowding, the feed buffers in the east strip and one row of cuts in the macro
grid's stacks, which routes without overflow (runs r24 and r25). The pair
ends at x = 100.5 um instead of 108.9 um, so the register files (x = 70 to
98.7 um) still stand above the buffer's east macro, and the centre gains 8.4
um.

Channel tracks
~~~~~~~~~~~~~~

The 256x256 macro puts 523 signal pins in 83.7 um of its edge, one every
0.144 um, which is every third M4 track (0.048 um). The 256x128 put 267 pins
on every sixth track, so each macro now has twice the pin density.

* Horizontal. In the 83.7 um of the pin edges the channel has 1,744 M4
  tracks. The pins of both banks share 523 of them, because the facing pins
  of one bit lie on the same track, which leaves 1,221. M2 and M6 carry no pin
  wires. M6 has 1,308 tracks over the same height, and M2 about 1,860 usable
  ones (seven in each 0.27 um row, one under the rail), which the channel's
  cells share for their pin access.
* Vertical. Across the 16 um channel there are 444 M3, 333 M5 and 250 M7
  tracks, 1,027 in all, less the core grid's via stacks under about two M9
  straps of each net. Each M3 or M5 track serves several nets along its
  length.
* Demand. About 534 nets cross the channel's edge: the 256 write bits in,
  the 256 span register outputs out, and the addresses, enables,
  ``scan_en`` and the clock. castro_cce's two 12 um channels took 534 pins
  each, so the one channel here carries about half of castro_cce's two
  together at the edge, with a third more width than either. Inside the
  channel about 1,800 short nets join the pins to the bank muxes, the muxes to
  the span register, the hold buffers to the write tracks, and the read
  select, clock, ``scan_en`` and scan chain to the 256 span flops. They stay
  short only if each bit's mux and flop sit near that bit's pin track, which
  the placement picture and the global route must show.
* Over the macros. Across bank 0's write band (36.8 um) M6 has 573 tracks for
  the 256 write bits, and across bank 1's read band 574 for the 256 span
  register outputs. The macro grid's M5 straps and its one-row stacks to M8
  leave 3 to 5 of the 6 M6 tracks in the gcell beside each stack (run r25).

The channel's rows (12 um by 84 um, inside the halos) hold the 256 bank muxes,
the 256 span register flops, the two clock gates, the address selects and
the hold buffers of the write data, which the macros' 50 ps of hold needs.
With the growth from synthesis to repair of release 1.4 (1.20), these take
about 230 um2 of the channel's 1,008 um2. The area table below counts these
cells both in the channel and in their units, and the channel's hold buffers
come on top of synthesis, so its needed column sums to 360 um2 more than the
synthesized area alone gives.

Logic
~~~~~

The units are not fenced, and we expect castro_cce's arrangement:

* Ingest fills the west strip and the bands above and below the partial
  buffer. The tag table, the planner and the footprint unit sit above the
  row, by the register files.
* The scheduler sits east of the partial buffer, the lanes from north to south
  in the centre, and the packer's assembly registers between the lanes and the
  output buffer.
* The register unit sits by its pins at the middle of the south edge.
* The output unit fills the east strip and the bands above and below the
  output stack.

Estimated from the derivative's synthesis (run r35) with the growth of
release 1.4 from synthesis to repair (1.20), at the placement density of 0.5,
and with the free area counted outside the macros' halos:

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - region
     - cells
     - area needed
     - area free
   * - west strip, and the bands above and below the partial buffer
     - ingest, footprint, planner, registers
     - 5,480 um2
     - 7,150 um2
   * - partial-buffer channel
     - bank muxes, span register, clock gates
     - 460 um2
     - 1,008 um2
   * - centre, between the partial buffer and the output buffer
     - scheduler, lanes, packer
     - 7,150 um2
     - 12,170 um2
   * - east strip, and the bands above and below the output buffer
     - output
     - 2,470 um2
     - 4,930 um2

Clock entry
~~~~~~~~~~~

``clk`` enters at x = 118.4 um on the south edge. The farthest sink lies at a
north corner, 117 + 156 = 273 um away (Manhattan), as in castro_cce. The tree
settings stay release 1.4's (BUFx12 buffers, clock wires estimated on M5, a
skew bound of 40 ps). The tree has two fewer macro clock gates, and the two
that remain stand side by side at the top of the channel, where both clock
pins lie, and hang from one tap. We therefore expect release 1.5's insertion
of 278.9 ps at SS and 165.1 ps at FF and its skew of 31.3 and 22.7 ps (run
r30), against limits of 350 and 80 ps. ``reg_clk`` serves the register unit
and chain 16 beside its own pin.

Power grid
~~~~~~~~~~

The grid is castro_cce's. The SRAM macro grid (M5 straps every 8.4 um and M8
straps every 10 um, joined to the macro's M4 bars) now takes the 256x256
macros as well, with four M5 straps of each net over each bank, as over the
output buffer of the same width. Each bank draws 6 mW at full access rate,
the two 256x128 macros that it replaces (3 mW each in castro_cce's limits),
over nearly the same area (2,793 um2 against 2,809 um2), so the
power density under the macro and the share that each M9 strap feeds are
those of castro_cce. We expect release 1.5's 2.16% on the worse rail (run r30),
against 3%.

Spare cells
~~~~~~~~~~~

The spares are castro_cce's (Spare cells above): 35 tiles of 33.4 x 31.2 um
and one cluster a tile where the tile has room. The tile at x = 66.8 to 100.2
um and y = 62.4 to 93.6 um of the core lies inside bank 1's halo, so the
layout has at most 34 clusters, as castro_cce has (run r26). As in ``castro_cce_ns``, each
cluster that is the nearest to some ``reg_clk`` flop also takes two SDFHx1
on ``reg_clk``, stitched into chain 16. The register pins' centre lies 2.7 um
from the middle of a tile column, so a compact register unit may be nearest to
one cluster only, which would give two such flops. The spare check fails a
layout with fewer than four, so the placement is judged on this too.

Wire-bound paths
~~~~~~~~~~~~~~~~

We estimate wires as in the derivative floorplan in a 2:3 outline, a repeated
wire at 1.0 ps per um at SS. The budgets are those of Clocking and timing
budgets: 690 ps flop to flop, 520 ps from a macro output, 570 ps into a
clock-gate enable, and 870 ps less the outside budget and 28 ps of
uncertainty on a port path. The macro's only view is typical, with 218 ps
from clock to read data and 50 ps of setup and hold, and the constraints
derate it by 10% (Memories), so the 240 ps in the macro budget is an
estimate, as is every macro figure here. The lengths are worst cases.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 16 12

   * - path
     - from and to
     - length
     - wire
     - budget
   * - stall conditions
     - ingest's write bank (west) and the output unit's ``obuf_full`` (east) to the farthest stall copy
     - up to 300 um
     - 300 ps
     - 690 ps
   * - stall copy to its gates
     - one copy to at most about 64 enables of its unit
     - up to 100 um
     - 100 ps
     - 570 ps
   * - plan and base broadcast
     - scheduler's window registers to the farthest lane
     - about 150 um
     - 150 ps
     - 690 ps
   * - span data
     - span register in the channel to the farthest lane, over bank 1
     - up to 240 um
     - 240 ps
     - 690 ps
   * - partial-buffer read
     - macro output to the span register through the bank mux, in the channel
     - under 20 um
     - 20 ps
     - 520 ps
   * - partial-buffer write
     - ingest's write register to the pins of both banks
     - up to 70 um
     - 70 ps
     - 690 ps
   * - packer assembly
     - farthest lane to an assembly register bit
     - up to 220 um
     - 220 ps
     - 690 ps
   * - packer write, with feeds
     - assembly register to a feed in the east strip, across the output macro
     - about 90 um
     - 90 ps
     - 690 ps
   * - ``out_ready``
     - pin (y = 10.2 um, the second of the bus) to the output register's selects in the east strip, and a tree to about 1,300 loads over 139 um
     - up to 140 um
     - 140 ps and 100 ps of tree
     - 372 ps
   * - register port
     - pins at the middle of the south edge to the register unit beside them
     - under 30 um
     - 30 ps
     - 2,772 ps
   * - ``frag_ready``, fragment input
     - flop to pin and pin to I0 flop, in the west strip
     - under 20 um
     - 20 ps
     - 462 ps

The bank muxes stand next to both macros' read pins, so the macro output
path, which carries the macros' 240 ps, now has its whole wire inside the
channel. In castro_cce the two banks' channels were 45 um apart and the span
register had to be reached from both. The write data reach their farthest
pin 22 um sooner than castro_cce's second channel. The packer writes keep
castro_cce's feed buffers, because the output buffer keeps its place and its
pin edge. Without them the direct bits would again crowd the M6 tracks at the
pin edge (runs r16 and r24). The stall, the broadcast, the assembly and the
port paths keep castro_cce's lengths, and castro_cce met 870 ps on them with
+28.2 ps of setup at sign-off (run r30). The worst of them, the stall, keeps
390 ps of its budget for logic.

Clocking and timing budgets
---------------------------

==========  ===========  ========  ========
clock       port         func      shift
==========  ===========  ========  ========
core        ``clk``      870 ps    10 ns
register    ``reg_clk``  5 ns      10 ns
==========  ===========  ========  ========

Release 1.2 is a speed grade of release 1.1: the same function, ``LANES`` of
8, macros and die, closed at 870 ps (1.15 GHz) instead of 943 ps (1.06 GHz).
One layout is signed off at 870 ps and so also serves the slower grade. The
constraints set each period once, and the reset and crossing bounds and the
scan ports' budgets in functional mode follow it. The port budgets below are
absolute and do not shrink with the period, because they stand for the
neighbours' own logic and wires, which a faster clock in this block does not
shorten. ``out_ready`` therefore keeps 470 ps outside the block and has 400 ps
inside it, where it had 473 ps at 943 ps.

The clocks are asynchronous to each other. The core tree is built from the
south-centre pin with at most 350 ps insertion and 80 ps skew, and the macro
clock pins are on the register tree of their unit. Flops and the clock tree
use LVT cells, and SLVT is limited to 32% of cells.

Per stage at the slow corner we budget the logic and wire between launch and
capture as follows (5% derate on data and clock paths, 17 ps being 5% of the
350 ps clock path):

==========================  =======  =======  =========  ======  ========  ========
stage                       launch   setup    early      derate  budget    budget
                                              capture                      (943 ps)
==========================  =======  =======  =========  ======  ========  ========
flop to flop                69 ps    25 ps    \-         5%      690 ps    755 ps
macro output to flop        240 ps   25 ps    \-         5%      520 ps    595 ps
flop to clock-gate enable   69 ps    50 ps    100 ps     5%      570 ps    635 ps
==========================  =======  =======  =========  ======  ========  ========

The last two columns are the budgets at 870 ps and, for reference, at the
943 ps of release 1.1. For a flop-to-flop stage at 870 ps, 870 - 28
(uncertainty) - 25 - 17 leaves 800 ps for the launch path, and
(69 + L) x 1.05 <= 800 gives L of about 692 ps, of which we budget 690 ps.
The same sum gives about 520 ps from a macro output and about 570 ps into a
clock-gate enable, whose clock arrives about 100 ps early. The RTL was
pipelined to the 943 ps estimates, and placed timing is the check. After global placement and repair, run r02 (commit 44c45e4) has a worst
setup slack of +71.7 ps at the slow corner, on the path from the core copy of
``SURF_PITCH`` into the scheduler's address adder. It is an estimate, because
the macro views are typical only.

Hold is repaired to 10 ps at both corners in the flow and to 13 ps by the ECO
stage on its own extraction, which reads hold up to 3 ps better than
sign-off's. The ECO stage accepts 12 ps once the repaired nets are routed. The
block keeps at least 6 ps at sign-off, because a top that times it flat reads
hold inside it 4 to 6 ps worse than the block alone. Each SRAM clock gate
stands at its macro clock pin with a BUFx12 after it, and hangs from a tap
buffer beside the driver of the latest level of its branch that leads the
earliest register launching into that SRAM by 25 ps at the slow corner. The
tap gives the branch one buffer input in place of the long wires to the
macros, which had delayed that branch's registers by up to 20 ps. The shortest
path into an SRAM pin (a flop and one inverter, about 60 ps at the fast corner)
is shorter than the macros' 50 ps of hold with 8 ps of uncertainty, the repair
margin and about 6 ps of derate, so the SRAM clock must lead by about 14 ps at
the fast corner. Setup into the SRAMs keeps more than 100 ps at the slow
corner. In release 1.1 (run r13) sign-off reads hold at +9.5 ps at the worst
over both modes and corners and setup at +48.7 ps at the slow corner. In run
r09 (commit cc36e1e) it read hold at +11.9 ps and setup at +56.0 ps,
against +2.4 and +42.3 ps in run r08, where the SRAM clocks led the mean of all
registers by 30 ps and the registers that launch into them arrive up to 20 ps
before that mean.

Port budgets: fragment inputs have 380 ps of input delay and are registered in
I0, and ``frag_ready`` leaves a flop next to its pin against 380 ps of output
delay. The output stream has 470 ps on both sides, with ``out_valid``,
``out_data`` and ``out_addr`` straight from flops. ``out_ready`` only selects
between the next states of the four-beat output register that are formed for
both of its levels, and it reaches no clock gate. The register port has 2.2 ns on each side of
the 5 ns ``reg_clk``. In ``shift`` mode every port has half of the 10 ns
period outside the block.

The clock-domain crossings have these timing rules:

* Single-bit synchronizers (resets, enable, toggles) have two flops and no
  logic between them.
* Each Gray-coded counter bus is constrained to a skew of less than one core
  period (870 ps) between its bits, so a sample in ``reg_clk`` sees either the
  old or the new count.
* ``SURF_BASE`` and ``SURF_PITCH`` reach the core unsynchronized. The core
  takes them at the first edge where its synchronized enable is high and its
  registered copy of the enable is still low. That is the eleventh ``clk``
  edge after ``reg_clk`` edge n+1 of the write that sets ``CTRL.enable`` (the
  twelfth if a synchronizer resolves late), the edge at which ``frag_ready``
  rises, and, while the enable is set, every edge of a core reset up to
  ``clk`` edge 3 after ``rst_n`` rises (edge 4 if late, at most 4.7 ns after
  the pin at 943 ps with the pin's path budget of one core period). Outside
  that span the core's copy is clocked only at the rise of its enable, at
  most 11.3 ns after the enabling write's ``reg_ack``, and the next write
  takes effect at least three ``reg_clk`` cycles (15 ns) after that
  ``reg_ack``. A write with the enable set while ``rst_n`` is low or within 1
  ``reg_clk`` cycle (5 ns) after it rises is forbidden by the interface.
  Their paths have a maximum delay of one core period.

Stall and enable fanout
-----------------------

The stall and the synchronized enable reach nearly every clock gate. Each unit
and lane computes its own stall copy from the registered conditions, and each
copy drives at most about 64 gate enables, so the enable network settles in
the clock-gate budget above. The replicas are placed with their gates.

Clock gating
------------

Every pipeline register is clock-gated through ``cce_clock_gate``, one gate per
stage per unit or lane. The gate is the ASAP7 ICG cell with its test enable on
``scan_en``. A stage's gate is enabled when the stage advances (not stalled, and
for I0 to I2 not held by ingest) and it has valid data to take.

Two more kinds of register are gated through the same wrapper:

* Each macro clock pin has a gate of its own, enabled by that pin's accesses:
  the read enable on a register file's ``rclk``, the write enable on its
  ``wclk``, and the macro select on an SRAM's ``clk``. The macro views charge
  their clock energy on every edge, enabled or not.
* Each ingest slot has one gate for its tag and one for its span mask, enabled
  when a span allocates or lands in that slot. The 2,048 slot flops otherwise
  hold in more than 97% of cycles.

Scan
----

Every flop is scanned. There are 17 chains: 16 in ``clk`` and one (chain 16) in
``reg_clk``, each at most 1,000 flops, and no chain ends on the first stage of a
synchronizer. Chains are stitched in the layout, so the RTL ties ``scan_out``
low and leaves ``scan_in`` unread. ``scan_en`` drives every clock gate's test
enable and holds every macro enable low. Shift runs at 100 MHz on both clocks.

The chains are stitched twice. After global placement they are cut by place
into 16 vertical strips, so that placement and CI see them. Once the clock tree
is built they are stitched again along the tree. The flops are taken depth
first from the clock pin, each subtree and each leaf in one piece, the subtrees
of a net latest first and the flops of a leaf nearest first, and each leaf ends
on its flop with the latest output. That order is cut into the 16 ``clk``
chains of equal count, and the ``reg_clk`` flops form chain 16. A hop then
crosses the tree mostly where it leaves a leaf, so scan hops need hold buffers
mainly where the launching flop is fast. In run r09 (commit cc36e1e), with the
chains then stitched by leaf in order of x, 337 of the 2,989 hold buffers sat on
scan hops, against 4,819 of 8,440 when the chains were stitched by place alone
(run r08, commit 402a197). Release 1.4 has 230 scan-hop buffers, and run r36
traces them to launch flops that repair sized up.

Resets
------

Each reset is asynchronous at its pin, synchronized by two flops in its own
domain and then used synchronously, because ASAP7 scan flops have no
asynchronous reset. The pin is sampled as data, so the synchronized reset
falls two edges after the pin falls and the domain's flops are cleared at the
third edge. Release takes two edges in the same way. The handshake outputs
``frag_ready`` and ``out_valid`` are ANDed with the ``rst_n`` pin and
``reg_ack`` with the ``reg_rst_n`` pin, so no port completes a transfer while
its logic is in reset. Each domain's synchronized reset also crosses to the
other domain through a further two-flop synchronizer.

The register reset reaches the core through two synchronizers in series, the
enable through one. A write that ``reg_rst_n`` cuts just after it took effect
would otherwise turn the core on for a few cycles. The core therefore also
synchronizes the ``reg_rst_n`` pin in two flops of its own, gates the enable
with it, and takes up a set enable only after eight cycles in which the enable
and the pin were both seen high. That covers a pin that falls up to seven core
cycles after the ``reg_clk`` edge at which ``reg_ack`` rises (6.09 ns at
870 ps, 6.60 ns at 943 ps), beyond the next ``reg_clk`` edge, 5 ns later, at
which the host that the port's output budget describes captures ``reg_ack``.
A write that this host saw as cut therefore never reaches the core, and the
enable does not even pulse inside it. Seven cycles is the bound for no pulse,
and the core could take up the enable only from eight cycles on. Of the
margin of 1.09 ns at 870 ps, the constraints give the pin's path into the
core's synchronizer half a ``clk`` period (55 ps at SS in run r19). The rest
covers the skew of each clock at the two synchronizers and their apertures.
The clocks' insertion delays do not count, because the phase between them is
free anyway. ``frag_ready`` rises at the eleventh core edge after that
``reg_clk`` edge, or the twelfth, at most 11.3 ns after it at 943 ps. Release
1.3 held the enable for five cycles, which covered only a host that samples at
the falling edge. The hold adds six flops to the core side and is not
cleared by ``rst_n``.

=========================  ================================================
reset                      effect
=========================  ================================================
``rst_n`` alone            every block in flight and the output buffer are
                           lost, counters and pending flag events are
                           cleared, registers keep their values, and the
                           core takes ``SURF_*`` again. The enable that
                           reaches ingest comes from the register side and
                           is not cleared, but ``frag_ready`` is
``reg_rst_n`` alone        registers and sticky flags return to 0, so the
                           enable falls, ``frag_ready`` falls, complete blocks
                           drain to the addresses taken at the last enable
                           rise and open blocks wait (Castro-CCE interface,
                           section Resets). Core state and counters are kept
both                       the whole block returns to its reset state
=========================  ================================================

The minimum length of each reset, alone or both together, and the cycle
bounds seen at the ports after each reset are given in the interface document
(Castro-CCE interface, section Resets). The minimum covers the two
synchronizer stages in the reset's own domain, two in the other domain, and
margin.

Sticky flags cross as toggles. The core gathers each flag's events and moves
its toggle only on every 16th core cycle (13.9 ns at 870 ps, so at least two
``reg_clk`` edges sample each level), so two events less than a ``reg_clk``
cycle apart cannot flip the line back before the register side sees it.
Because the flags are sticky, merging loses nothing. The register side raises
no flag while either domain's reset is seen in ``reg_clk`` and for two
``reg_clk`` cycles after, so a core reset, which clears the toggles, raises
nothing. An event whose toggle arrives in that window is lost. Counters read 0
while the core's reset is seen in ``reg_clk`` and for two cycles after. A
register reset alone does not affect them.

Model checks
------------

``python3 model/cce_model.py selftest`` runs these checks and exits with 1 if
any fails:

* the worked examples above, field by field, including zero fill, and the
  cost totals of every class at every entry;
* the entry-3 worst case of 896 bits over every code at every position;
* 300 random blocks decoded again, matching map and plan, a layout length equal
  to the planned total, and an error of at most half a step on every
  unsaturated channel;
* order independence: spans of 100 random blocks fed in three random orders
  through the model's ingest give the block of ``encode_block`` and the same
  running totals;
* beat split, beat address with wrap-around, span packing;
* the stream rules: a repeat is dropped and keeps the first data, a span after
  the eighth opens a new block, and a 65th open block is dropped with
  ``STATUS.slot_overflow``.

The random checks share the decoder with the model, so a fault common to both
would pass them. The worked examples, which we computed by hand, guard the
field order and the rounding against that.

The throughput model has no checks of its own. It is held to the RTL only by
the testbench's ``test=conflicts`` run and by the one comparison of random
loads described under Throughput.
