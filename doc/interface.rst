Castro-CCE interface
====================

Castro-CCE sits beside the tile buffer of a render output unit. It takes
4x2-pixel spans on the fragment input (west edge), writes every completed 8x8
block as four 256-bit beats on the output stream to the L2 write port (east
edge), and is configured through a register port on its own clock (south
edge). The block format and the encoder's behaviour are in the specification
(Castro-CCE specification), and the reference model fixes every output bit.

Ports
-----

===============  =====  =========  =========  ===========================================
name             width  direction  clock      meaning
===============  =====  =========  =========  ===========================================
``clk``          1      in         \-         core clock, 870 ps
``rst_n``        1      in         async      core reset, active low
``reg_clk``      1      in         \-         register clock, 5 ns, asynchronous to clk
``reg_rst_n``    1      in         async      register-port reset, active low
``frag_valid``   1      in         clk        a span is offered
``frag_ready``   1      out        clk        the block takes the span at this edge
``frag_data``    256    in         clk        eight RGBA8 pixels, pixel i in bits 32i+31:32i
``frag_addr``    24     in         clk        {block_row[11:0], block_column[11:0]}
``frag_span``    3      in         clk        {sr[1:0], sc}, span row and column in the block
``frag_rate``    6      in         clk        left quad's code in 2:0, right quad's in 5:3
``out_valid``    1      out        clk        a beat is offered
``out_ready``    1      in         clk        the L2 takes the beat at this edge
``out_data``     256    out        clk        block bits 256k+255:256k of beat k
``out_addr``     32     out        clk        byte address of the beat
``reg_req``      1      in         reg_clk    transfer request (four-phase)
``reg_write``    1      in         reg_clk    1 write, 0 read
``reg_addr``     8      in         reg_clk    register word address
``reg_wdata``    32     in         reg_clk    write data
``reg_ack``      1      out        reg_clk    transfer acknowledge
``reg_rdata``    32     out        reg_clk    read data while ``reg_ack`` is high, else 0
``scan_en``      1      in         \-         scan shift enable, low in functional mode
``scan_in``      17     in         clk, reg   chain inputs, chains 0 to 15 in clk, 16 in reg_clk
``scan_out``     17     out        clk, reg   chain outputs
===============  =====  =========  =========  ===========================================

A span is pixels (x, y) of its block with y = 2sr + i/4 and x = 4sc + i%4, each
pixel R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24. Rate codes 0 to 6
are 1x1, 1x2, 2x1, 2x2, 2x4, 4x2 and 4x4, and code 7 is reserved.
``reg_clk`` must run whenever ``clk`` runs.

Fragment input
--------------

A span is transferred at a rising edge of ``clk`` where ``frag_valid`` and
``frag_ready`` are both high. The render output unit must keep these rules:

* ``frag_valid`` never depends on ``frag_ready``;
* once ``frag_valid`` is high, it and every ``frag_*`` input stay unchanged
  until the transfer;
* every pixel of a block is sent exactly once, so each block gets each of its
  eight spans once, in any order and interleaved with other blocks;
* at most 64 blocks are open (some but not all of their spans sent);
* every quad of a coarse footprint carries the same code, and code 7 is not
  used.

``frag_ready`` comes from a register and never depends on ``frag_valid`` in
the same cycle. It is low while the ``rst_n`` pin is low, through an AND with
the pin. Otherwise it is low in cycle t+1 when, in cycle t:

* the stall is set for t+1 (a bank conflict in t, or a full output buffer);
* the core's synchronized ``CTRL.enable`` is low;
* ingest will hold in t+1 because the span entering I2 misses, no slot will
  be free and some busy slot holds a complete block;
* some busy slot holds a complete block and the free slots number fewer than
  the spans in I0 to I2, plus the span transferred in t, plus one.

Ingest holds I0 to I2 until a slot is released, so the last two conditions
stop the input only while the lanes are behind. With ``CTRL.enable`` high, no
output backpressure, no conflicts and slots to spare, a span is taken in every
cycle. After a write that clears ``CTRL.enable``, ``frag_ready`` falls at the
third ``clk`` edge after the rise of ``reg_ack`` (the fourth if the
synchronizer's first stage resolves late). A span taken at or before that
edge is processed normally. The core takes up a set enable only after eight ``clk``
cycles in which it saw the enable and the ``reg_rst_n`` pin high (Resets), so
after a write that sets ``CTRL.enable``, ``frag_ready`` rises at the eleventh
``clk`` edge after ``reg_clk`` edge n+1 (Register port), or the twelfth.

Output stream
-------------

A beat is transferred at a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. ``out_valid``, ``out_data`` and ``out_addr`` come
from flops, and ``out_valid`` never depends on ``out_ready``. While
``out_valid`` is high and ``out_ready`` low, the beat is held unchanged, except
that a core reset drops ``out_valid`` at once.

Each block leaves as beats 0, 1, 2 and 3. Beat k of the block at
(block_row, block_column) has

``out_addr = SURF_BASE + block_row * SURF_PITCH + block_column * 128 + 32k``

modulo 2^32, with ``SURF_BASE`` and ``SURF_PITCH`` as the core took them at
its last enable rise. A block that completed before an enable rise may leave
with the surface of either side of it. After the transfer of beat 0, 1 or 2,
the next beat of the same block is offered in the next cycle, so the four
beats leave in four consecutive cycles while ``out_ready`` stays high. Between
blocks there may be idle cycles.

Blocks leave in the order in which their last span leaves the scheduler. Two
blocks that share the scheduler's two-block window are read interleaved, so
either can leave first. That order is free, and the testbench matches output
blocks by address. Two blocks with the same address can only be in flight
when the render output unit sends a span after its block's eighth, and their
order is then free as well.

Register port
-------------

The port is synchronous to ``reg_clk``, with a four-phase handshake:

=====  ==========================================================================
edge   event
=====  ==========================================================================
n      the block samples ``reg_req`` high, with ``reg_write``, ``reg_addr`` and
       ``reg_wdata`` stable since ``reg_req`` rose
n+1    ``reg_ack`` rises. A write takes effect at this edge. For a read,
       ``reg_rdata`` takes the register's value before this edge and holds
       it while ``reg_ack`` is high. For a write, ``reg_rdata`` stays 0
\-     the host drops ``reg_req`` at any time after it sees ``reg_ack``
m      the first edge that samples ``reg_req`` low drops ``reg_ack``, and
       ``reg_rdata`` returns to 0. ``reg_ack`` stays high while ``reg_req``
       stays high
\-     the host raises ``reg_req`` again only after it has seen ``reg_ack`` low
=====  ==========================================================================

The inputs must stay stable from the rise of ``reg_req`` to the rise of
``reg_ack``. A request sampled while ``reg_ack`` is high starts no transfer, so
the next transfer starts at the first edge after edge m that samples
``reg_req`` high. Every address is one 32-bit register.

=======  ===========  =======  =====  ===============================================
address  name         access   reset  content
=======  ===========  =======  =====  ===============================================
0x00     CTRL         RW       0      bit 0 enable, other bits read 0
0x01     STATUS       RO, W1C  0      bit 0 idle (RO, live), bit 1 repeat, bit 2
                                      reserved_rate, bit 3 map_breach, bit 4
                                      slot_overflow, other bits read 0
0x02     SURF_BASE    RW       0      byte address of the surface
0x03     SURF_PITCH   RW       0      bytes between block rows
0x04     SPAN_COUNT   RO       0      spans transferred, modulo 2^32
0x05     BLOCK_COUNT  RO       0      blocks whose beat 3 was transferred, mod 2^32
0x06     STALL_COUNT  RO       0      core cycles with the stall set, modulo 2^32
others   \-           \-       \-     read 0, writes ignored
=======  ===========  =======  =====  ===============================================

Writes to read-only registers and bits are ignored. STATUS bits 1 to 4 are
sticky and cleared by writing 1 to them. A flag raised at the edge where such
a write takes effect stays set.

The core sends each sticky flag's events to ``reg_clk`` as a toggle that moves
at most once every 16 core cycles. A flag is set 3 to 8 ``reg_clk`` cycles
after the core's event, and a read shows it when its ``reg_ack`` rises after
that. The core sees a repeat and a 65th block one cycle after the span reaches
I2, four ``clk`` cycles after its transfer, and a reserved code one cycle
later. It sees a map breach when it prepares the block, before the block's
beat 0 leaves.

``STATUS.idle`` is 1 when ``CTRL.enable`` is clear, no slot is busy, ingest,
the pipeline and the output buffer are empty, and the core has seen the enable
low. Once these hold, every read acknowledged 6 or more ``reg_clk`` cycles
after the later of the last ``CTRL`` write's ``reg_ack``, the transfer of the
last beat and the rise of either reset pin reads idle as 1. During a reset,
idle reads 0: no read completes while ``reg_rst_n`` is low, and while
``rst_n`` is low every read acknowledged at ``reg_clk`` edge 3 after ``clk``
edge 3 or later reads 0 (edges counted as under Resets).

A ``CTRL`` write sends a request to the core, unless one is still out. The
answer is back at most 4 ``reg_clk`` cycles after the write's ``reg_ack``. A
core reset clears the core's echo of the last request, so it can also leave a
request out until 5 ``reg_clk`` cycles after ``rst_n`` rises. A ``CTRL`` write
acknowledged later than 4 ``reg_clk`` cycles after the previous one and 5
cycles after the rise of ``rst_n`` therefore always sends a request. A cleared
enable travels with the request, so the answer to a write that clears the
enable comes back only after the core has seen the enable low. Until the
answer is back, and in the ``reg_clk`` cycle after, idle reads 0. When the
write sent a request, every read acknowledged within 3 ``reg_clk`` cycles of
the write's acknowledge reads idle as 0. The core's own idle flag is 0 while
it still holds the enable high and in the cycle after each span transfer, so
a read right after clearing the enable never sees an old idle, nor an idle
before a span taken at the last edge has reached ingest.

The counters live in the core and cross to ``reg_clk`` as Gray codes, two
``clk`` cycles after the event that they count. ``SPAN_COUNT`` counts
transfers on the fragment input, dropped spans included, ``BLOCK_COUNT``
transfers of beat 3 and ``STALL_COUNT`` stalled cycles. A stalled cycle counts
from the ``clk`` edge that begins it. A read includes every event that the
core's Gray copy showed at least 4 ``reg_clk`` cycles before the rise of
``reg_ack``, and none that it showed less than 3 ``reg_clk`` cycles before.
Once the core has been quiet for 4 ``reg_clk`` cycles and 2 ``clk`` cycles the
read is exact.

Surfaces
--------

Software runs a surface as follows:

#. write ``SURF_BASE`` and ``SURF_PITCH`` with ``CTRL.enable`` low and
   ``STATUS.idle`` set. After a register reset alone, write them with the
   enable low without waiting for ``STATUS.idle``;
#. set ``CTRL.enable``; the core takes ``SURF_BASE`` and ``SURF_PITCH`` when its
   synchronized enable rises;
#. once the render output unit has sent every pixel of the surface, clear
   ``CTRL.enable`` and wait for ``STATUS.idle``.

With the enable low, ``frag_ready`` is low, spans already inside ingest are
processed, complete blocks drain and open blocks wait.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - repeated span (its bit already set in its open block)
     - dropped at any distance, back to back included. The first data stays and ``STATUS.repeat`` is set
   * - span after its block's eighth span
     - misses and opens a new block, even back to back with the eighth
   * - second span of a new block back to back with the first
     - takes the slot of the span ahead (one slot per block address)
   * - rate code 7
     - coded as 1x1 (code 0) and counted as 0 by the planner, ``STATUS.reserved_rate`` set
   * - inconsistent coarse codes in a completed block
     - the inconsistent quads become 2x2 (code 3), the block is coded at plan entry 3, and ``STATUS.map_breach`` is set
   * - dropped span with code 7 or a mixed footprint
     - sets only its own drop flag, and its codes and data are not used
   * - ingest write and scheduler read in one partial-buffer bank
     - the scheduler avoids the bank that ingest writes next, and skips one read slot rather than read into it. While I0 to I2 stand still, in a stalled cycle and in every cycle of an ingest hold including the one in which it ends, the avoided bank is that of the span in I2. In every other cycle it is the bank of the span in I1. A newly picked read outside that bank meets no write on its first offer. Conflicts come from two cases. If the next slot again offers only the avoided bank, the scheduler reads anyway. A read that did not commit on its first offer, because its data would land in a stalled cycle or, below 8 lanes, S3 is still busy, is offered again without a new bank choice. In both cases the write proceeds, the read is lost and issued again in the next cycle, which is stalled (``frag_ready`` low, ``STALL_COUNT`` +1). Two conflict stalls never follow each other. A repeated or dropped span in I2 counts as a write here, although it writes nothing, and so does the span in I2 in a hold cycle after which the hold goes on
   * - miss with no free slot, some busy slot holding a complete block
     - ingest holds with ``frag_ready`` low until a slot is released, and nothing is lost
   * - miss with no free slot, every busy slot open
     - the render output unit opened a 65th block. The span is dropped at once and ``STATUS.slot_overflow`` is set
   * - 64 open blocks
     - ``frag_ready`` stays high while none of them is complete, because the next span must be a hit. Once one is complete, ``frag_ready`` is low until its slot is released after its eight reads
   * - packer write and beat read in one output-buffer macro
     - the write goes first, and the beats of a block still leave back to back
   * - output buffer full
     - stall (``frag_ready`` low, ``STALL_COUNT`` counts), and the output side drains
   * - ``SURF_*`` written while enabled
     - stored, and the core takes the value at the next enable rise. A write while enabled is not allowed while ``rst_n`` is low and for 1 ``reg_clk`` cycle after it rises, because the core then takes the registers in every cycle without a synchronizer, and its result is left open
   * - ``CTRL`` write
     - takes effect in the register at the rise of ``reg_ack``, and at ``frag_ready`` as given under Fragment input. Spans taken before ``frag_ready`` falls are processed
   * - register transfer cut by ``reg_rst_n``
     - abandoned when the pin falls before the host's capture of ``reg_ack``. The write then never reaches the core. A write whose ``reg_ack`` the host captured is complete, as given under Resets
   * - STATUS W1C at the edge that sets the same flag
     - the flag stays set
   * - flag event while either domain is in reset, or whose toggle reaches ``reg_clk`` within 2 ``reg_clk`` cycles after
     - lost, as given under Resets
   * - two blocks of one address in flight
     - order free

Resets
------

Both resets are asynchronous at their pins and are synchronized inside. The
handshake outputs fall as soon as their reset pin is low: ``frag_ready`` and
``out_valid`` with ``rst_n``, ``reg_ack`` and with it ``reg_rdata`` with
``reg_rst_n``. No transfer completes on a port while its reset pin is low.

=======================  ======================================================
reset                    outcome
=======================  ======================================================
``rst_n`` alone          every span and block inside the core is lost, and a
                         block on the output stream stops after the beats
                         already transferred. Registers keep their values.
                         Counters read 0 during the reset and restart from 0.
                         Sticky flags keep their values. If ``CTRL.enable``
                         is set, the core takes ``SURF_*`` again and
                         ``frag_ready`` rises without a register access.
                         The render output unit must be reset with the core,
                         or send every block that it had open again, all
                         eight spans. A block whose remaining spans arrive
                         alone never completes and keeps its slot, and
                         ``STATUS.idle`` stays 0 until the next core reset
``reg_rst_n`` alone      a transfer in progress is abandoned (the host starts it
                         again). Registers and sticky flags return to 0, so the
                         enable falls: ``frag_ready`` falls, complete blocks
                         drain to the addresses taken at the last enable rise,
                         open blocks wait until software writes ``SURF_BASE``
                         and ``SURF_PITCH`` again and sets ``CTRL.enable``, or
                         resets the core. Core state and counters are kept,
                         and counters can be read throughout
both                     everything returns to its reset state, and
                         ``frag_ready`` stays low until software sets
                         ``CTRL.enable``
=======================  ======================================================

The cycle bounds below count rising edges of the named clock. Edge 1 is the
first edge that samples the pin at its new level. Where a synchronizer's first
stage can resolve late, the bound is one edge more.

===================================  ==========================================
event                                seen at the ports
===================================  ==========================================
``rst_n`` falls                      ``frag_ready`` and ``out_valid`` low at
                                     once. The core's flops are cleared at
                                     ``clk`` edge 3
``rst_n`` rises, enable set          ``frag_ready`` high after ``clk`` edge 3,
                                     so the first span can transfer at edge
                                     4, once the core has taken up the enable
``rst_n`` falls                      a counter read acknowledged at
                                     ``reg_clk`` edge 3 after ``clk`` edge 2
                                     or later reads 0
``rst_n`` rises                      counter reads acknowledged up to
                                     ``reg_clk`` edge 4 after ``clk`` edge 2
                                     read 0, later ones count from 0
``reg_rst_n`` falls                  ``reg_ack`` low at once. The register
                                     side is cleared at ``reg_clk`` edge 3.
                                     ``frag_ready`` falls at ``clk`` edge 3
``reg_rst_n`` rises                  a request held high is sampled at
                                     ``reg_clk`` edge 3 and ``reg_ack`` rises
                                     at edge 4
===================================  ==========================================

A register transfer that ``reg_rst_n`` cuts is abandoned. ``reg_ack`` and
``reg_rdata`` are low from the fall of the pin, and the host must start the
transfer again after the reset. With edge 1 the first ``reg_clk`` edge that
samples the pin low, as above, and edges n and n+1 as under Register port:

* the register side works on through edge 2 (edge 3 if the synchronizer's
  first stage resolves late), so a write whose edge n+1 is at or before it
  takes effect in the register, and every register returns to 0 at edge 3
  (edge 4 if late);
* the core synchronizes the ``reg_rst_n`` pin itself, and the pin it has seen
  gates the enable. A set ``CTRL.enable`` is taken up only after eight ``clk``
  cycles in which the core saw the enable and the pin high. When the pin falls
  less than seven ``clk`` periods after edge n+1 (6.09 ns at 870 ps, 6.60 ns at
  943 ps), the core sees it first, so the enable of that write never reaches
  the core, and the core takes no ``SURF_*`` and no span. When it falls
  later, the core may take up the enable for a few cycles, depending on the
  phases of the two clocks;
* after a write that clears ``CTRL.enable``, ``frag_ready`` falls as under
  Fragment input, and after the pin falls at ``clk`` edge 3, whichever comes
  first;
* ``SURF_*`` reach the core only at a rise of its enable, so the value of a cut
  write of ``SURF_BASE`` or ``SURF_PITCH`` is never taken. A cut read changes
  nothing.

The host captures ``reg_ack`` at edge n+2, 5 ns after edge n+1, as the
port's output budget gives. For every phase of the pin, a write of 1 to
``CTRL.enable`` or a write of ``SURF_*`` that is cut before that capture never
reaches the core, because the pin then falls less than seven ``clk`` periods
after edge n+1 at either grade. The core takes no ``SURF_*``, no span and no
enable. A cut write of 0 to ``CTRL.enable`` can still drop ``frag_ready``
before the reset does, as in the third bullet above. A write whose ``reg_ack``
the host captured is complete, and the reset that follows acts as
``reg_rst_n`` alone above. When the pin falls less than seven ``clk`` periods
after edge n+1, the core never sees the enable and keeps the ``SURF_*`` that
it took at its last enable rise, which software that follows Surfaces never
sees. When the pin falls later, the core may take ``SURF_*`` and spans, and a
block opened then waits as after any ``reg_rst_n`` of an enabled core (the
table above). ``STATUS.idle`` returns once every open block has completed and
drained, or after a core reset. When the pin falls just after edge n+1,
``reg_ack`` and ``reg_rdata`` show a pulse from the edge to the fall of the
pin, which the host does not capture.

The rule needs the ``reg_clk`` period to be shorter than seven ``clk``
periods less the pin's path into the core, which the constraints bound to
half a ``clk`` period. It holds for ``reg_clk`` at 5 ns with ``clk`` at
870 ps or 943 ps. A slower register clock or a core clock faster than about
780 ps needs a longer hold.

We hold the enable in the core rather than commit the write at the
handshake's third phase, so that a write still takes effect in the register
at edge n+1, and the outcome does not depend on when the host drops
``reg_req``. A host that drops ``reg_req`` as it abandons a transfer would
otherwise commit a write that it treats as cut. The hold delays the first
span after an enable rise by three ``clk`` cycles more than in release 1.3.

This holds with either reset alone or both, because ``rst_n`` does not act on
the hold, and ``frag_ready`` is low at the pin while ``rst_n`` is low.

Each reset, alone or both together, must be at least 20 ns with both clocks
running (4 ``reg_clk`` cycles, 23 ``clk`` cycles at 870 ps and 22 at 943 ps).
While either domain's reset is seen in ``reg_clk``, and for two ``reg_clk``
cycles after, no sticky flag is raised. A flag event whose toggle reaches the
register side in that window is lost. That covers events in the core up to 8
``reg_clk`` cycles before the window opens, and a core reset also drops the
events that the core had gathered and not yet sent.

A span offered in the first cycle after a reset ends waits, with
``frag_valid`` held, until ``frag_ready`` rises, and is then processed
normally. A register request raised in the first cycle after a register reset
ends is acknowledged as given above.

Test
----

``scan_en`` is low in functional mode. While it is high, every clock gate is
open and every macro enable is held low, so shifting does not change memory
contents. Functional behaviour after a shift starts from a reset of both
domains, with both reset pins low before ``scan_en`` falls and for the minimum
reset length after it, because the register side, the core and their
synchronizers all hold shifted values.
