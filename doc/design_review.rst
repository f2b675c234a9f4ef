Castro-CCE design review
========================

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan. The first review gave DR-1 to DR-13, the
second R2-1 and R2-2. The plan, and with it the specification, was corrected
for every finding. Bench runs are named by their ``+test`` argument. L-1 to L-3
were found in the sign-off runs of the routed layout (r04 to r08) and are
fixed in the layout scripts, each shown by the run named in its row.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 24 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1 new block takes two slots
     - Spans X0 and X1 of a new block arrive back to back. X1 is looked up in
       I1 before X0's tag is in the table, so it takes a second slot. Neither
       slot completes, and ingest stops once the slots run out.
     - serious
     - I1 also compares with the address in I2, and a match takes that span's
       slot.
     - ``conflicts`` (back-to-back new blocks in raster order), with a check
       that every block leaves exactly once
   * - DR-2 deadlock with 64 open blocks
     - 64 blocks are opened with one span each, which the interface allows.
       ``frag_ready`` fell for lack of a slot, so the completing spans were
       never taken.
     - serious
     - ``frag_ready`` falls for lack of a slot only while a busy slot holds a
       complete block.
     - ``open64``
   * - DR-3 output-buffer collision
     - Two blocks finish less than six cycles apart, or ``out_ready`` is
       released once the buffer is full. A packer write and a beat read meet
       in one single-port macro, and a beat or half a block is lost.
     - serious
     - Writes have priority, reads take both macros at once into a four-beat
       register, and the free count includes the block being written.
     - ``workload``, ``backpressure``
   * - DR-4 beats not back to back
     - A single block with ``out_ready`` high left at cycles 24, 25, 27 and 28.
     - minor
     - The four-beat output register of DR-3.
     - ``latency``, asserting four consecutive beats
   * - DR-5 conflict repeats forever
     - In raster order, spans (1,1) and (2,0) both use bank 0. The read meets
       the write of (1,1), and in the stalled cycle the held write of (2,0)
       meets the reissued read again, in every cycle.
     - serious
     - Ingest writes nothing in a stalled cycle, and the lost read is issued
       then. Each conflict costs one cycle.
     - ``conflicts``, with a watchdog and an assertion against two conflict
       stalls in a row
   * - DR-6 surface changed under waiting blocks
     - Enable is cleared, ``SURF_BASE`` is written while a complete block waits
       behind a low ``out_ready``, and enable is set again. The waiting block
       goes to the new surface.
     - serious
     - ``STATUS.idle`` is added, software writes ``SURF_*`` only with enable low
       and idle set, and the core takes them at its enable rise.
     - ``registers``, two surfaces in turn, every beat address checked
   * - DR-7 transfers during reset
     - ``rst_n`` falls during a span transfer. The synchronizer delays the
       reset, so up to three spans are taken and lost. ``out_valid`` and
       ``reg_ack`` behave alike.
     - serious
     - ``frag_ready``, ``out_valid`` and ``reg_ack`` are ANDed with their reset
       pin.
     - ``core_reset``, ``reg_reset``, ``both_resets``, asserting no handshake
       while a reset pin is low
   * - DR-8 false status after a one-domain reset
     - A core reset clears two bits of a Gray counter on one edge, and a reset
       of either side flips a toggle and raises a false sticky flag.
     - serious
     - Each synchronized reset crosses to the other domain. The register side
       reloads its references during either reset and for two cycles after,
       and counters read 0 during a core reset.
     - ``core_reset``, ``reg_reset``, reading every counter and flag after the
       reset
   * - DR-9 stage budget too large
     - 870 ps of logic per stage left out the flop's 69 ps clock-to-output,
       25 ps setup and the clock-path derate.
     - serious
     - Budgets of 755 ps flop to flop, 595 ps from a macro and 635 ps into a
       clock-gate enable, and the RTL is pipelined to them.
     - placed timing at the slow corner in the CI flow run, then sign-off
       timing
   * - DR-10 outline sized on synthesis area
     - Placement, hold buffers and repair add 8 to 24%, so an outline sized
       from synthesis measured 47.6% to 50.9%.
     - serious
     - Utilization is measured after global placement and repair, and the
       outline is set so that this figure is 46%.
     - CI floorplan check on the placed database
   * - DR-11 buffer row too wide
     - Four 16.72 um macros and two 12 um channels are 91 um wide, more than
       the 78 um west third.
     - minor
     - The row runs from about x = 20 um to 111 um, and the centre is about
       77 um wide.
     - CI floorplan check (macro positions), first placed layout picture
   * - DR-12 output-buffer view typical only
     - ``fakeram7_64x256`` also has only a typical view but was not derated.
     - minor
     - All three macro types are derated by 10%.
     - sdc check of the first early sign-off run
   * - DR-13 output flops far from pins
     - Output macros flush with the east edge, pins west, cover 94 um of the
       edge and block M1 to M4, leaving the output flops 33 um from their pins.
     - minor
     - The macros stand about 20 um in from the east edge with their pins
       facing east, and the strip holds the output register and flops.
     - placed timing of the ``out_*`` ports, CI pin-side check
   * - R2-1 miss with no free slot
     - All 64 slots hold open blocks of seven spans. Block A's last span is
       accepted and, one cycle later, the first span of a new block B. No slot
       is complete yet, so ``frag_ready`` stays high, and B misses in I2 while
       A's slot is still busy being read. B had no slot and no rule.
     - serious
     - Ingest holds I0 to I2 and ``frag_ready`` until a slot is released,
       while completion, planner and scheduler go on. If no busy slot holds a
       complete block (a 65th open block), the span is dropped and
       ``STATUS.slot_overflow`` is set.
     - ``open64`` (64 blocks of seven spans, then A and B back to back),
       ``map_rules`` (a 65th open block)
   * - R2-2 mixed coarse codes
     - Quad 1 has code 5 and quad 5 code 4. Quad 5 takes its base from quad 1's
       top-left pixel, which quad 1 stores only as a residual against quad 0,
       so no decoder can rebuild quad 5.
     - serious
     - An inconsistent coarse quad is coded as 2x2, the header carries that
       effective map, the block uses plan entry 3, and ``STATUS.map_breach`` is
       set.
     - ``map_rules``, and the model's self-check
   * - L-1 thin hold margin
     - Sign-off read hold at +2.4 ps at the fast corner, on a flop through one
       inverter into a partial-buffer ``wd_in`` pin, against a repair margin
       of 5 ps. The SRAM clocks led the mean of all registers by 30 ps, but the
       registers that launch into them sit behind clock gates and arrive up to
       20 ps earlier. 4,819 of the 8,440 hold buffers sat on scan hops, because
       the chains were stitched by place before the tree, across leaves at
       random. A top that times the block flat reads 4 to 6 ps less.
     - serious
     - Each SRAM clock leads the earliest register that launches into it by
       25 ps at the slow corner. The chains are stitched again by clock leaf
       after the tree, from the latest leaf to the earliest. Hold is repaired
       to 10 ps in the flow and to 13 ps by the ECO stage.
     - run r09: hold +11.9 ps, 2,989 hold buffers (337 on scan hops);
       sign-off goal hold at least 6 ps
   * - L-2 no ECO stage
     - The deliverable names ECO scripts, and a timing miss found after
       routing could only be mended by a new run from the tree.
     - minor
     - ``make flow-eco`` repairs setup and hold on the routed database with
       buffers alone, every routed cell locked, and writes no database that
       still misses. Sign-off's ``[frozen]`` table compares its result with
       the routed layout.
     - ``make eco-planted-test`` (a hold miss of 24.5 ps planted and
       repaired); run r09: 107 buffers added, frozen passes
   * - L-3 global-route overflow at the output buffer
     - Every routed run ended global route with 1 to 3 M6 gcell edges over the
       adjusted capacity at the output buffer's pin edge, where 256 write-data
       pins lie in 12.2 um and only M6 crosses the macro. Detailed routing
       cleaned them.
     - minor
     - With the earlier SRAM clocks of L-1 the output buffer's write data
       carries 244 hold buffers against 997, and the reroute after timing
       repair ends without overflow. The first route still ends 5 edges
       over, and none of the floorplan and placement variants tried against
       the band (run record r09) cleared that.
     - run r09 global route; pictures ``congestion_obuf_before.png`` (run r08)
       and ``congestion_obuf_after.png`` (run r09) in ``doc/``
   * - L-4 macro clocks on one branch
     - The SRAM clock buffers of L-1 hung directly on tree branches, and one
       branch drove six of them over long wires. Its registers arrived up to
       20 ps late, and flop skew grew from 44 to 63 ps at SS.
     - minor
     - Each branch feeds its macro clock buffers through one tap buffer
       beside its driver.
     - run r13: flop skew 25.0 ps at SS, ``clk`` port skew 10.0 ps
   * - L-5 ungated macro and slot clocks
     - The macro views charge their clock energy on every edge, and the
       macros idle in 9% to 55% of the workload's cycles. Ingest's 2,048 slot
       flops held in more than 97% of cycles on the free clock.
     - minor
     - A clock gate on each macro clock pin, enabled by that pin's accesses,
       and one on each ingest slot's tag and span mask (run record r11 gives
       the reasons, the RTL freeze record the changes).
     - run r13: 59.53 mW at the workload against 71.85 mW in run r09

Release 1.3: register transfers cut by ``reg_rst_n``
----------------------------------------------------

A ``CTRL`` write of 1 that ``reg_rst_n`` cut still turned the core on in
release 1.2 (E-1). The fix was reviewed twice by reading, each time by an
engineer who had no part in it and got only the requirements, the interface
document and the proposed change (the patch and the files it touches). The
first review read a hold of four ``reg_clk`` edges on the register side and
gave E-2 to E-5. That hold also broke the locked ``registers`` run, so the
fix moved into the core. The second review read a core-side hold of six
``clk`` cycles and gave E-6 to E-9. The final change, a hold of five cycles
with the seen pin also gating the enable, answers E-6 and was not reviewed
again. The run ``reg_reset_cut`` is in the ECO's copy of the bench
(run record r18).

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 24 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E-1 cut write turns the core on
     - The pin falls 1 ns after edge n. The write still takes effect at edge
       n+1, and its enable reaches the core before the register reset does.
       The core takes ``SURF_*`` and spans, and ``STATUS.idle`` never
       returns.
     - serious
     - The core synchronizes the pin itself, gates the enable with it and
       takes up a set enable after five cycles with both seen high, so a pin
       that falls less than four ``clk`` periods after ``reg_ack`` rises
       keeps the enable out.
     - ``reg_reset_cut`` cut at 1.003, 4.997, 5.003, 6.303 and 7.497 ns
       after edge n in release 1.3 and failed on release 1.2 (r18). Release
       1.4 keeps all but 7.497 ns, which lies in one class with 7.503 ns
       (r22), and the hold is now seven cycles (F-1)
   * - E-2 cut ``SURF_*`` write inside the hold
     - With the register-side hold, a ``SURF_BASE`` write in the four edges
       after ``CTRL`` was set, cut by the pin, was still taken by the core,
       and a write at the edge where the enable passed raced the core's
       sample.
     - serious
     - The register-side hold was dropped. The core-side hold takes
       ``SURF_*`` at the ninth ``clk`` edge after ``reg_ack``, before the next transfer can
       land.
     - ``reg_reset_cut``, ``SURF_BASE`` cut right after ``CTRL`` is set
   * - E-3 complete write cut late
     - The pin falls after the host saw ``reg_ack``. The enable and the reset
       can reach the core from the same edge, so ``frag_ready`` can be high
       for a cycle with the pin low, and a block opened then waits.
     - minor
     - Stated in the interface as a complete write followed by a reset.
     - ``reg_reset_cut`` phases 7.503 and 9.997 ns
   * - E-4 reset lengths in ``clk`` cycles
     - The interface gave 21 ``clk`` cycles for 20 ns, the figure of 943 ps.
     - minor
     - 23 cycles at 870 ps, in the interface, the specification and the
       integration notes.
     - reading
   * - E-5 resets around a shift
     - The synchronizers hold shifted values when ``scan_en`` falls, so the
       register side can run on them for two edges.
     - minor
     - The interface asks for both reset pins low from before ``scan_en``
       falls and for the minimum length after it.
     - reading; the scan shift simulation covers the chains only
   * - E-6 testbench margin of the hold
     - With six cycles ``frag_ready`` rose up to 7.83 ns after ``reg_ack``,
       70 ps inside the time at which the locked bench offers the next spans
       at 870 ps, and 8.49 ns at 943 ps, past it.
     - serious
     - Five cycles, with the seen pin in the enable's gate, so the cut bound
       stays four ``clk`` periods.
     - the twelve locked runs pass on the patched RTL at 870 ps (sign-off)
       and at 943 ps (Verilator, by hand)
   * - E-7 window after four periods
     - Between four and six ``clk`` periods the outcome depends on the clock
       phases, and the text gave only the lower bound.
     - minor
     - The interface states the bound and that a later fall may leave the
       enable with the core for a few cycles.
     - ``reg_reset_cut`` phases 7.503 and 9.997 ns
   * - E-8 one-cycle core idle
     - Ingest's idle flag counts a span a cycle after its transfer, so
       ``core_idle_q`` read 1 for one cycle when the only span was taken at
       the last edge.
     - minor
     - The transfer cycle is masked in ``core_idle_q``. By reading and by
       the bench's sweep, ``STATUS.idle`` showed this pulse in no sequence
       even before the fix, because the echo of the same write crosses later.
     - ``reg_reset_cut`` idle sweep (54 cases, 5 at the last edge); it also
       passes without the mask, so no port test shows the fix
   * - E-9 runt on ``reg_ack``
     - A pin that falls just after edge n+1 leaves a short pulse on
       ``reg_ack`` and ``reg_rdata``.
     - minor
     - Stated in the interface.
     - ``reg_reset_cut`` phase 5.003 ns checks ``reg_ack`` high before the
       fall
   * - E-10 bank choice as an ingest hold ends
     - In the cycle in which an ingest hold ends, the scheduler avoids I1's
       bank while ingest next writes the span in I2, so a read in that bank
       conflicts on its first offer: one stall more, no data effect.
     - minor
     - Stated in the interface and left in release 1.3, so that its ECO stayed
       inside the register port. Fixed in the RTL after that release. While
       I0 to I2 stand still, stalled or held, ingest announces the span in I2
       as its next write, and the scheduler avoids that bank in every cycle of
       a hold, the last one included. The select comes from ingest's stall and
       hold registers, so the pick gains no late input.
     - ``conflicts``, eight pairs of an ingest hold with the next span in
       either bank, which expect equal ``STALL_COUNT`` steps (they differ on
       the scheduler of release 1.3, run record r22)

Release 1.4: the cut rule for a host that captures at the rising edge
---------------------------------------------------------------------

The constraints describe a host that captures ``reg_ack`` at the ``reg_clk``
edge after its rise, 5 ns later, while release 1.3 kept a cut write's enable
out of the core only for a pin that fell within four ``clk`` periods. The
release 1.4 change, a hold of seven cycles after the enable is seen, was
reviewed once by an engineer who had no part in it and got the requirements,
the interface and the change (the RTL patch and the document diff). The
review counted the edges through the register unit and ran a scratch
simulation of that unit alone with a synchronizer model that resolves at
random within 15 ps of an edge: pin phases from -12 to +11 ns around edge
n+1, resets of 20 to 39.5 ns, four kinds of write, 400 runs per grade for the
take-up edges. It did not run the project's bench, gate-level simulation or
timing. No cut write of 1 or of ``SURF_*`` reached the core in that
simulation while the pin's extra path stayed under 2.0 ns at 870 ps and 2.4 ns
at 943 ps. The findings:

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 24 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - F-1 bench checks the old hold
     - The top-level bench read by the reviewer still expected ``frag_ready``
       at ``clk`` edge 10 and sampled ``reg_ack`` at the falling edge, so no
       case cut between the falling and the next rising edge.
     - serious
     - The bench's host captures ``reg_ack`` at the rising edge, the take-up
       check expects edge 11 or 12, and ``reg_rst_n`` is swept from 0.5 to
       8 ns after ``reg_ack`` at both grades.
     - ``reg_reset_cut``, which fails on release 1.3's hold (run record r22)
   * - F-2 pin path unbounded
     - The rule rests on the pin reaching the core's synchronizer well within
       the 1.09 ns left at 870 ps, but the constraints bounded it only by one
       ``reg_clk`` period. In the scratch simulation an extra pin delay of
       2.2 ns let a cut write reach the core at 870 ps.
     - serious
     - A ``set_max_delay`` of half a ``clk`` period from ``reg_rst_n`` to
       ``clk``, with its reason in the constraints.
     - sign-off's slack group on the release layout
   * - F-3 margin explained wrongly
     - The specification said the margin covers the clock insertion, which
       cancels, and did not say that seven periods is the bound for no pulse
       while take-up needs eight.
     - minor
     - Specification, Resets, names what uses the margin and both bounds.
     - reading
   * - F-4 cut write of 0
     - The text said that no cut write reaches the core, but a cut write of 0
       to ``CTRL.enable`` drops ``frag_ready`` before the reset can.
     - text
     - The rule names writes of 1 and of ``SURF_*``, and points to the bullet
       for a write of 0.
     - reading
   * - F-5 surface kept
     - A write that never reaches the core leaves the core's last ``SURF_*``,
       which differs from a reset after an enable rise.
     - text
     - Interface, Resets, says so.
     - reading
   * - F-6 reference edge
     - Counts were given from the rise of ``reg_ack``, which at the pin can
       be up to 2.8 ns after the ``reg_clk`` edge that launches it.
     - minor
     - Counts and times are given from ``reg_clk`` edge n+1.
     - reading; the bench counts from the edge in RTL, where both agree
   * - F-7 clock ratio
     - The rule needs the ``reg_clk`` period under seven ``clk`` periods less
       the pin path, which the text did not say.
     - minor
     - Stated in the interface and the integration notes.
     - reading
   * - F-8 short enable at 943 ps
     - With a host that samples at the falling edge, a write of 1 followed at
       once by a write of 0 left ``frag_ready`` high for 7 cycles at 943 ps,
       so an 8-span block can stay open. The interface allows this.
     - minor
     - None. With the host of the constraints the two acknowledges are 25 ns
       apart and ``frag_ready`` is high for 18 to 21 cycles.
     - ``reg_reset_cut`` enable-clear cases, every run also at 943 ps by hand
       (run record r22)
   * - F-9 runt on the enable
     - When the core sees the pin fall at the edge at which the hold ends,
       the core's enable, an AND of four flops, can pulse. Flops and the
       latch-based gates ignore it. Release 1.3 had the same case at four to
       five periods.
     - minor
     - None.
     - not tested; gate simulation has no delays

Release 1.5: plan-state reads that P1 does not use
--------------------------------------------------

Release 1.5 stops the plan-state register file from being read when P1 will not
take the data, so that the read port's clock gate stays closed. In an advancing
cycle the read is dropped when the span in P1 is of the slot of the span in P0,
because P1 then takes the P2 total. That term is the next state of
``p1_from_p2``, reset included. In a stalled cycle the read is dropped when
``p1_from_p2`` or ``p1_from_p3`` is set. The change was reviewed once by an
engineer who had no part in it and got the requirements, the specification's
pipeline, stall, memory and spare-cell sections, the RTL patch, the register
file's wrapper and model, and the top level.

The review worked each case below cycle by cycle from the RTL and then ran a
scratch simulation of the planner and its register file alone, which is not
part of the repository. Release 1.4's and release 1.5's planners ran in
lockstep on one stimulus: random spans over one to six slots, with back-to-back
spans of one slot and spans two cycles behind, random bank conflicts,
``obuf_full`` for one to six cycles, resets of 1 to 30 cycles, ``scan_en``
raised inside some resets, and spans in the first cycle after reset, earlier
than ingest can give one. The span event held while the planner's stall copy
was set, as ingest's event register does. Release 1.5 ran once on the project's
register-file model and once on a strict model that returns a random word after
every edge without a read, as the specification allows. In 20 seeds of
1,000,000 cycles (12.2 million spans, 1.23 million blocks) release 1.5 gave
release 1.4's plan results and P2 totals in every cycle, and every total that
P1 took from the register file came from a read of its slot at the edge
before. Release 1.5 issued 4.82 million reads against 8.05 million. The only
reads that P1 did not use were those whose data landed in a stalled cycle
(687,164) or in reset (30,032). Seven altered read terms and five directed
scenarios (S1 to S5 in G-1 and G-2) showed which checks see a wrong term. The
review also took a timing report of release 1.4's final layout at the slow
corner, with its final constraints and parasitics.

The following cases were worked through without a fault, by reading, and each
was reached in the simulation:

* Back-to-back spans of one slot. The span in P0 needs no read, because the
  next cycle takes the P2 total. A stall in that next cycle holds P1, P2,
  ``p1_from_p2`` and the P2 total, so the read is not needed after it either.
* A stall with P1 alone valid. ``p1_from_p2`` is set only together with
  ``p2_valid``, so it is clear. The read is dropped only for ``p1_from_p3``,
  and P3 holds through the stall.
* A stall with P1 and P2 valid drops the read only when P1 takes P2 or P3. A
  stall with P2 alone valid, or with a first span in P1, reads in neither
  release.
* A write to the entry being read. Nothing is written in a stalled cycle. In
  an advancing cycle the P0 match with P2 is the write conflict itself, so the
  read was already dropped and ``p1_from_p3`` is set.
* The P3 take, a span two cycles behind, with and without a stall between.
* A block's first span. ``ev_first`` and ``p1_first`` keep the read off as
  before, and a new block in the slot of P1's span starts from zero, because
  ``take_loop`` excludes ``p1_first``.
* A stall that begins or ends in the cycle of a back-to-back span (trace A).
* Stale flags. ``p1_from_p2`` can be set with P1 empty, since its next state
  leaves out ``ev_valid``, and ``p1_from_p3`` can be set with P1 empty. The
  stalled term is used only under ``p1_valid``, and the advancing term reads
  neither flag.
* ``scan_en`` high. The wrapper holds the read enable low and the gate open as
  before. The change can only clear the enable.
* Core reset, asserted in mid-traffic and released. Every edge in reset empties
  P1 and P2, so a read kept or dropped in reset has no use. A variant without
  the reset in the advancing term gave the same results in every cycle. In a
  four-state simulation from an unknown state, with the span event cleared at
  the first edge in reset as ingest's is, the read enable was known from that
  edge on.
* The data that P1 takes after a stall comes from the read of the last stalled
  cycle, never from a read before the stall (trace C).
* Nothing changes at the block's ports or in the plan results.

Trace A is five spans of slot 5 with ``obuf_full`` for one cycle, and trace C
is a span of slot 3 that takes its total from the register file across a
two-cycle stall. A row is a cycle, and a dash is an empty stage, no write or
no read. A read dropped in both releases in an advancing cycle is a read of the
entry being written.

=====  ===========  =======  =======  ==  =====  =============  =========  =========
trace  ``stall_q``  P0       P1       P2  write  P1 takes       read, 1.4  read, 1.5
=====  ===========  =======  =======  ==  =====  =============  =========  =========
A      0            5 first  \-       \-  \-     \-             \-         \-
A      0            5        5 first  \-  \-     zero           5          \-
A      0            5        5        5   5      P2             \-         \-
A      1            5        5        5   \-     held           5          \-
A      0            5        5        5   5      P2             \-         \-
C      0            3        \-       \-  \-     \-             3          3
C      1            9        3        \-  \-     held           3          3
C      1            9        3        \-  \-     held           3          3
C      0            9        3        \-  \-     register file  9          9
C      0            3        9        3   3      register file  \-         \-
C      0            \-       3        9   9      P3             \-         \-
=====  ===========  =======  =======  ==  =====  =============  =========  =========

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 24 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G-1 a dropped stalled read is not seen
     - The register-file model returns X only at a read-clock edge without a
       read, but the read enable also gates that clock, so outside scan shift
       the model holds its last data. The specification says the outputs are
       not held. A read wrongly dropped in a stalled cycle then returns the
       data of the read before the stall, which is the right total, because
       nothing is written during a stall. Three wrong stalled terms (every
       stalled read dropped, the advancing term used in stalled cycles too, a
       P0 match with P2 also dropping the read) gave release 1.4's results in
       every cycle on the project's model over 5 seeds of 1,000,000 cycles,
       and failed on the strict model. The other macro models are gated in
       the same way.
     - serious
     - None in the RTL, which issues the read in every stalled cycle in which
       P1 will take the register-file total. The planner's bench must check
       the read itself.
     - The planner's bench (make planner-reads) now fails on a total that
       P1 takes from the register file without a read of that slot at the
       edge before, a read of another slot or a read of the entry being
       written, and its corner phase stalls P0 to P3 (509 to 609 times each)
       and holds stalls of two or more cycles (144). A copy without the
       repeated read fails it (make planner-reads-test). The review's
       directed cases S1 to S5 run by name in the bench's last phase, on
       every run of the bench. S1 takes slot 3 from the register file after
       a two-cycle ``obuf_full`` stall from its entry into P0, S2 the same
       for slot 4 with a one-cycle stall and its next span held in P0, S3
       slot 6 with a one-cycle stall while slot 5's next span waits in P0.
       Each case checks P1's totals and plan entry for every span against
       the reference model, and its reads issued, needed and repeated in a
       stall. In make planner-reads-test the patched planner with the
       advancing term added to the stalled term fails S1 and S2, with the
       P0 match with P2 added it fails S3, each with a needed read missing,
       and the release 1.4 copy without the repeated read fails S1, S2, S3
       and S5. make planner-reads passes all five::

         named cases: 5 of 5 pass
         cce_planner_tb: PASS
   * - G-2 the saving is not tested
     - A read kept that P1 does not use changes no result. Without the
       advancing term, or without ``p1_from_p3`` in the stalled term, every
       functional check above passed.
     - minor
     - None needed.
     - The planner's bench counts every unused read by cause and, in make
       planner-reads, fails on any read whose total P1 takes from P2 or P3.
       On release 1.4's RTL it fails with 1,289 and 123 such reads. The
       workload's count on the patched RTL is 8,393 reads with 144 unused,
       all repeats in a stall, against 11,254 and 3,005 (make macro-access).
       With the limit the named cases S1 to S5 must issue 3, 2, 2, 3 and 0
       reads, and without it release 1.4's 3, 3, 2, 7 and 3. S4 opens slots
       10 and 11, then sends 10, 10, 11, 11, 10, 10, 11, 11 back to back,
       and S5 stalls slot 12 in P1 once taking P2 and once P3. The counts
       are worked from the specification's Pipeline section, because this
       table does not keep the review's own figures. On release 1.4's RTL
       make planner-reads-test gives::

         fails   release_1_4_S2: ERROR case S2: 3 plan reads issued, release 1.5 issues 2
         fails   release_1_4_S4: ERROR case S4: 7 plan reads issued, release 1.5 issues 3
         fails   release_1_4_S5: ERROR case S5: 3 plan reads issued, release 1.5 issues 0
         PLANNER READS TEST PASS
   * - G-3 later read enable
     - The read gate's enable arrives at 676 ps in release 1.4's final layout
       at the slow corner,
       274.5 ps inside its required time of 951 ps. The new term taps the
       next state of ``p1_from_p2``, which arrives at 694 ps, led by the core
       reset from its synchronizer through a buffer of fanout 19 (585 ps), not
       by the slot compare (529 ps). The nearest spare cluster between the
       two, c14, lies about 29 um from that net's driver and 17 um from the
       gate. By the specification's wire model an inverter, a select and an
       AND2 from it put the enable at about 850 to 880 ps, some 70 to 100 ps
       inside its required time. ``ren_in`` follows through a 49 ps hold
       buffer, with a required time of 998 ps. These are estimates, not a
       routed result.
     - minor
     - None needed while the new paths keep the ECO's 25 ps. Leaving the
       reset out of the term would take a copy of the five-input AND that
       forms it, from spares of two clusters.
     - The ECO stage's slack check on the new gates, and sign-off's slack on
       the ECO layout, for the paths from the core reset synchronizer to
       ``u_plan_rf.u_gate_read`` and to ``ren_in``
   * - G-4 text behind the change
     - The specification's Stall section says that any read whose data would
       land in a stalled cycle is issued again, which release 1.5 does only
       when P1 will take the register-file total, as the Pipeline section
       now states. The model's comment says it returns X after a cycle
       without a read, which its gated clock never gives outside scan shift.
     - text
     - The Stall section points to the Pipeline section's exceptions, and
       the model's comment says that it holds its data behind the gate.
     - The Stall section is changed. The model's comment is left, because
       release 1.4's bench and sign-off read the same file

The review did not work through or run the following: the 0.47 mW figure and
the workload's read count, the ECO's own script and routed layout (not there
to read), its equivalence proof and any netlist simulation, the top-level
bench and the planner's own bench on the patched RTL, scan test coverage of the
new gates, and a scan shift that leaves a random state. ``scan_en`` was raised
only inside a reset. Reads whose data lands in a stalled cycle could also be
left out, because the next stall is known one cycle ahead, but that is beyond
this change.

Review of the derivative floorplan
----------------------------------

The specification's section on the derivative floorplan (``castro_cce_ns``,
2:3 outline, streams on the north and south edges) was reviewed before the
first layout by a reviewer who had no part in it and had only the requirements
and that section. The reviewer computed from the ASAP7 macro and technology
LEFs, the track definitions and the slow Liberty, and ran no flow. The section
was then corrected for H-2 to H-10. The runs named below are those of the
derivative's layout.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 24 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - H-1 output ports at 870 ps
     - Counted from the edge at the ``clk`` pin, ``out_*`` have 870 - 470 -
       28 = 372 ps, of which a launch insertion of 293 ps leaves 79 ps. A
       flop in the output channel driving ``out_data[255]`` over 77 um then
       arrives 66 ps late, and ``frag_ready`` from the north band's middle 6
       ps late.
     - serious
     - None to the floorplan. The block's constraints count every port
       budget from the mean arrival of the clock at the registers, so the
       insertion does not come off it, only a port flop's offset from that
       mean. The section now says so and lists ``out_*`` and ``frag_ready``
       with their lengths among the wire-bound paths (372 and 462 ps).
     - Sign-off's slack and port items on the derivative's layout, and its
       placed timing (run r32)
   * - H-2 repeated-wire model
     - BUFx4 every 60 um at SS takes 60.2 ps per 60 um, 1.0 ps per um and not
       0.6. Every wire figure of the table is low, though each still fits.
     - minor
     - The model is 1.0 ps per um and the table is redone.
     - Placed timing of the paths by class (run r32)
   * - H-3 lengths of stall copies and ``out_ready``
     - A stall copy in ingest lies up to 97 um from its farthest enable, and
       ``out_ready`` runs 76 to 110 um to the channel, not 40 and 70 um.
     - minor
     - The lengths are restated. Both still fit (about 150 ps against 570,
       221 ps against 372).
     - Placed timing (run r32)
   * - H-4 ``out_ready`` budget
     - "400 ps inside" left out the 28 ps of uncertainty that the fragment
       input's 462 ps includes.
     - minor
     - Every port budget is now given on one basis (372 ps).
     - \-
   * - H-5 utilization
     - The area table implies 46.26% against the check's 46.5%, without the
       ``reg_clk`` spares, while the text said 46.0%.
     - minor
     - The section gives release 1.4's 46.01% with release 1.5's 15 um2 and
       the spare flops, and the margin left under 46.5%.
     - The floorplan check on the derivative's placement (run r32)
   * - H-6 free areas
     - The regions' free areas left out the macros' 2 um halos (3,121 um2 for
       the output region, not 3,600).
     - minor
     - Recomputed with the halos. Each region still has room.
     - \-
   * - H-7 west pin group
     - With the clocks at the middle and 62 inputs north against 50 outputs
       south, the group runs 2.9 um north of centre, against "each group
       centred".
     - minor
     - The section says the clocks are centred, not the group.
     - The floorplan check's pin item (run r32)
   * - H-8 macro pins on tracks
     - At the section's y = 17.62 um the output buffer's pins are 0.004 um off
       the M4 tracks, and a wire on the nearest track comes within 0.020 um of
       the next pin.
     - minor
     - The macro placer moves every macro onto the track grid, as in
       ``castro_cce``. The section gives the places before that move.
     - The router's check and sign-off's routing and DRC items on the
       derivative (run r33 and later)
   * - H-9 stall edge
     - If a condition register is set at edge k and the copy at k+1, the
       stages stop only from edge k+2.
     - minor
     - No fault in the design. The conditions describe the current cycle's
       write and read, and each copy samples their conflict at the end of
       that cycle, so the stages hold in the next cycle. The section's
       wording was unclear and is rewritten.
     - ``conflicts`` with its assertion against two conflict stalls in a
       row, unchanged from ``castro_cce``
   * - H-10 tree option
     - OpenROAD's ``clock_tree_synthesis`` has no ``-max_skew``.
     - minor
     - The section names the skew bound of the flow's tree settings, which
       the derivative takes from ``castro_cce`` unchanged, and skew is
       judged as a result against 80 ps.
     - The clock tree check at SS and FF (run r33 and later)
   * - H-11 outline and pin sides
     - The requirements fix a 3:2 outline with the fragment input west.
     - minor
     - None. The derivative has its own sign-off configuration and limits
       (``castro_cce_ns``) and its own floorplan plan in the check.
     - \-

The reviewer worked these cases without a fault: the pin counts and spans on
all three edges (291 fragment pins, 290 output pins, 114 west pins), the macro
places and pin bands, the track capacity and cell area of each channel (the
output channel's 512 read wires need M3 or M7 beside M5), the internal wire
paths at 1.0 ps per um, the register port's 2,772 ps, the clock reach of
274.5 um against ``castro_cce``'s 274 um, the drop of about 2.56% when release
1.4's figure is scaled to 870 ps, and 34 spare clusters with every cell within
36.8 um of one.

Review of the derivative with one macro per partial-buffer bank
---------------------------------------------------------------

The specification's section "Derivative with one macro per partial-buffer
bank" (``castro_cce_wb``) and its wrapper ``cce_pbuf_ram`` were reviewed
before the first layout by a reviewer who had no part in either and had only
the requirements, the section and the wrapper. The reviewer computed from the
ASAP7 macro, technology and track files and the macro's Liberty, and ran no
flow or simulation. The section was then corrected for J-5 to J-9 and J-11
to J-14.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 24 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - J-1 read lost to a conflict, and reads in a stall
     - In a conflict the write wins and the read is lost, while
       ``rd_bank_q`` still loads. The wrapper holds neither the lost
       address nor a flag. In a stall from ``obuf_full`` a frozen scheduler
       would read its next address while the span register waits for the
       held one.
     - serious
     - None to the wrapper. The Stall section gives the rule outside it: in
       the stalled cycle every stage holds, ingest writes nothing and the
       lost read is issued again, and a read whose data would land in a
       stalled cycle is issued again when the data is still needed. The
       wrapper's enables and read select are release 1.5's, which the unit
       bench shows cycle by cycle.
     - The locked bench's ``conflicts`` and ``backpressure`` runs on the
       derivative's sources (sign-off's bench item), and the wrapper's unit
       bench
   * - J-2 enables, addresses, read select and scan
     - Idle, write with a read of the other bank, conflict, read timing,
       ``scan_en`` rising and falling, one gate per bank.
     - none
     - \-
     - The wrapper's unit bench
   * - J-3 reset with a write pending
     - The wrapper has no reset. The pending write is done or dropped with
       the source's reset, the gate's latch keeps the macro clock clean, and
       the read select is unknown only until the first read.
     - none
     - \-
     - \-
   * - J-4 simulation model
     - The kit's behavioural model ORs the write data into the old word and
       gives unknown read data after any edge with the enable low.
     - minor
     - None. The project simulates its own model
       (``sim/macros/fakeram7_256x256.sv``), which overwrites the word, as
       the other macro models do.
     - The wrapper's unit bench and the locked bench
   * - J-5 pin and track counts
     - The macro has 523 signal pins, not 520, and the 256x128 has 267. Free
       M4 tracks are 1,221. The section gave no M2 count.
     - minor
     - Counts corrected, M2 added (about 1,860 usable).
     - \-
   * - J-6 facing pins on one track
     - Bit k of both banks shares one M4 track only if both macros start
       at one y.
     - none
     - Both are placed at one y, and the floorplan check fails a pair
       whose bottoms differ.
     - The floorplan check
   * - J-7 channel demand
     - The section counted only the 534 nets at the channel's edge, not
       the about 1,800 short nets inside it, which stay short only if each
       bit's cells sit near its pin track.
     - minor
     - The section counts them and names the placement picture and the
       global route as the judge.
     - The first placement and global route (run r35)
   * - J-8 path lengths
     - Worst cases are longer than the section gave: span data up to 241
       um, the packer assembly 222 um, the stall 298 um. All fit 690 ps with
       at least 392 ps left.
     - minor
     - The table gives the worst cases.
     - Sign-off's setup slack on the derivative's layout
   * - J-9 port paths
     - 462, 372 and 2,772 ps. ``out_ready`` from the end of its bus fits
       with a 139 um tree (285 ps).
     - none
     - The table gives ``out_ready``'s pin place and the register port.
     - Sign-off's port and slack items
   * - J-10 clock tree
     - The farthest sink is 274 um from the entry, and the macro clock pins
       lie 188 um from it.
     - none
     - \-
     - The clock tree check at SS and FF
   * - J-11 rails
     - 8.57 mA a rail a bank at 0.7 V, against 21 mV for 3%. The grid gives
       the same straps and stacks per mW as castro_cce.
     - none
     - The section says that 6 mW is the two replaced 256x128 macros' 3 mW
       each.
     - Sign-off's drop item
   * - J-12 spares
     - One tile lies inside bank 1's halo, so at most 34 clusters. A compact
       register unit may be nearest to one cluster only and take two
       ``reg_clk`` flops, which the spare check (four) fails.
     - minor
     - The section says 34 clusters and names the risk, which the placement
       is judged on.
     - The spare check on the placed and final layouts
   * - J-13 area table
     - The needed column is 358 um2 above the synthesized area at 1.20 and
       0.5.
     - none
     - The section says that the channel's cells are counted twice and its
       hold buffers come on top.
     - \-
   * - J-14 macro timing
     - The only Liberty is typical, 218 ps from clock to read data and 50
       ps of setup and hold. The section used 240 ps without its source.
     - minor
     - The section gives the 10% derate of the constraints as the source and
       marks the macro figures as estimates.
     - \-
   * - J-15 scope
     - The requirements ask for four 256x128 macros in two banks and eight
       macros in all.
     - serious
     - None. castro_cce keeps the requirements' macros and stays as it is.
       ``castro_cce_wb`` is a second configuration for a chip with another
       memory set, with its own limits and sign-off configuration, and the
       README lists it as release 1.7.
     - castro_cce's own sign-off, unchanged
