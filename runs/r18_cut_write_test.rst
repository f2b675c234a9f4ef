Register transfers cut by reg_rst_n
===================================

Release 1.2 can turn the core on with a ``CTRL`` write of 1 that ``reg_rst_n`` abandons. The pin
synchronizer lets the register side run on for two ``reg_clk`` edges after the pin falls, so the write still
takes effect at edge n+1 while ``reg_ack`` stays low at the pin. The enable then crosses into the core
faster than the register reset does, the core takes ``SURF_*`` and ``frag_ready`` rises while ``reg_rst_n``
is low. After the reset ``CTRL`` reads 0, one slot holds an open block and ``STATUS.idle`` never returns.

The final ECO (``eco/rtl.patch``) synchronizes the ``reg_rst_n`` pin in the core and gates the enable with
it. A set enable is taken up only after five ``clk`` cycles in which the core saw the enable and the pin
high, so ``frag_ready`` rises at the eighth ``clk`` edge after the rise of ``reg_ack``, and a pin that falls
less than four ``clk`` periods (3.48 ns) after that rise keeps the write's enable out of the core. The
core's idle flag also masks the cycle after a span transfer. The Castro-CCE interface gives both under
Fragment input, Register port and Resets.

The run ``reg_reset_cut`` in the ECO's copy of the bench (``eco/tb.patch``, applied by ``make eco-sources``)
runs the register reset run first and then the cases below, each from a checked idle state.
``eco/design.json`` runs it in place of ``reg_reset``, so the bench keeps twelve runs. The patch only adds
lines to the locked bench.

Cases
-----

The host raises ``reg_req`` half a ``reg_clk`` cycle before edge n. It samples ``reg_ack`` at the falling
edge n+1.5, 2.5 ns after its rise, as the locked bench's host does. The pin falls at one of seven offsets
from edge n and stays low for 20 ns, the minimum, or 26.5 ns.

=================  ===================================================  ================================
offset from n      phase                                                checked as
=================  ===================================================  ================================
1.003 ns           between edges n and n+1                              cut
4.997 ns           3 ps before edge n+1                                 cut
5.003 ns           3 ps after edge n+1, with ``reg_ack`` high            cut
6.303 ns           between edge n+1 and the host's sample               cut
7.497 ns           3 ps before the host's sample                        cut
7.503 ns           3 ps after the host's sample                         complete write
9.997 ns           3 ps before edge n+2                                 complete write
=================  ===================================================  ================================

For a cut phase the host keeps the transfer until the register side has seen the reset. For a complete
phase it must see ``reg_ack`` high at n+1.5 (with the register's value for a read) and drops ``reg_req``
there.

Each offset and length is run with five transfers, 70 in all:

* a ``CTRL`` write of 1 with the enable low, ``SURF_*`` written and a span held on the fragment input;
* a ``CTRL`` write of 0 with the enable high, no open block and three complete blocks held on the stream;
* a ``SURF_BASE`` write, a ``SURF_PITCH`` write and a ``SURF_BASE`` read, half of them in the first state
  and half in the second.

Every check is made at the ports:

* after a cut, ``frag_ready`` stays low from the cut until software sets the enable again. With the enable
  high it must be low by the fifth ``clk`` edge after ``reg_clk`` edge 3 of the reset;
* after a complete write of 1, the core may take up the enable only where the pin fell four ``clk`` periods
  or more after the rise of ``reg_ack``, so at 9.997 ns and not at 7.503 ns. ``frag_ready`` may then be high
  up to ``clk`` edge 4 after the pin, which allows a late synchronizer, and not later. A block opened then
  waits, ``STATUS`` reads 0 while it is open, and it completes at the next surface;
* ``reg_ack`` is high just before the pin falls exactly when edge n+1 has passed, and a cut read shows the
  register's value on ``reg_rdata``;
* ``CTRL``, ``SURF_BASE`` and ``SURF_PITCH`` read 0 after the reset;
* ``STATUS`` reads idle alone at the first read 8 ``reg_clk`` and 2 ``clk`` cycles after the reset ends
  and the held blocks have drained, unless a block is open. The interface gives no bound of its own for
  idle after a register reset, so we took the longest crossing that it gives for a level from the core,
  that of a sticky flag;
* held blocks drain to the addresses of the last enable rise before the cut;
* software then writes new ``SURF_*`` and sets the enable. ``frag_ready`` must be low when sampled at
  ``clk`` edges 1 to 8 after the rise of ``reg_ack`` and high at edge 10, so it rose at the eighth edge or
  the ninth. The held spans come out at the new addresses.

Three further groups follow the cuts:

* Enable pulse, 4 cases. ``CTRL`` is written 1 and then 0 at the earliest transfer that the handshake
  allows, with one block's eight spans held on the fragment input. The core may take up the enable or not,
  but it must take all eight spans or none. ``STATUS.idle`` must then be set within 400 reads and never
  while a block is open or in flight, and ``SPAN_COUNT`` must be exact.
* Idle edge, 54 cases. One span is offered 6 to 14 ``clk`` edges after the request of a ``CTRL`` write of 0,
  so that it is taken before, at or after the last edge with ``frag_ready`` high. Twelve ``STATUS`` reads
  follow back to back from 0, 1 or 2 ``reg_clk`` cycles after the write, so that every ``reg_clk`` edge
  from n+4 to n+39 is read in one of the three. ``STATUS.idle`` must read 0 while the span's block is
  open. Half the cases have the core enabled and idle before the write, and half write 0 at the earliest
  transfer after a write of 1. The last edge moves with the phase of the two clocks, so we could not steer
  the span onto it exactly. The offer time is swept instead, and the bench reports how many cases hit the
  edge and fails if none did.
* Cut ``SURF_BASE`` write, 14 cases. ``CTRL`` is set with three blocks streaming, and a ``SURF_BASE`` write
  at the earliest next transfer is cut at each of the seven phases and both lengths. ``frag_ready`` must be
  low from ``clk`` edge 5 after the pin until software sets the enable again. No beat may carry an address
  made from the cut value with the pitch taken at the enable rise, 0 or the pitch written after the reset,
  and every beat must match a complete block as usual.

Release 1.2
-----------

The patched bench was built in Verilator as ``tb/run_bench.sh`` builds it, on ``rtl/`` as at commit
07fbb1d. The run stops at the bench's watchdog after the third case that cuts a write of 1:

.. code-block:: text

   ERROR 1761.203 ns cycle 2024: cut 0 (CTRL write of 1 with the enable low, reg_rst_n falls 1.003 ns after
     edge n, low 20.0 ns): frag_ready high in 6 clk cycles while reg_rst_n was low, first at 1748.265 ns,
     6 spans taken
   ERROR 3435.197 ns cycle 3949: cut 5 (CTRL write of 1 with the enable low, reg_rst_n falls 4.997 ns after
     edge n, low 20.0 ns): frag_ready high in 5 clk cycles while reg_rst_n was low, first at 3418.665 ns,
     5 spans taken
   ERROR 5405.203 ns cycle 6213: cut 10 (CTRL write of 1 with the enable low, reg_rst_n falls 5.003 ns after
     edge n, low 20.0 ns): frag_ready high in 11 clk cycles while reg_rst_n was low, first at 5388.345 ns,
     8 spans taken
   ERROR 5417.925 ns cycle 6228: beat at address b21d41a7 matches no complete block (1 pending)
   BENCH FAIL 24 errors, stopped: no span or beat for 4000 cycles: 0 spans queued, 0 blocks open, 1 pending

In cut 10 all eight spans went in during the reset, so the block left at the surface that the core had
taken from the abandoned write. Release 1.2 also fails the rise check of every enable, because its enable
reaches the core three ``clk`` cycles after ``reg_ack`` (``frag_ready high at clk edge 4 after the rise of
reg_ack of the CTRL write, before edge 9``). That is the ECO's change of timing and not the fault. The
watchdog stopped the run before the cuts with the 26.5 ns reset and before the three further groups, so
those were not seen on release 1.2.

ECO
---

On ``build/eco1/src/rtl`` the run passes, built as ``tb/run_bench.sh`` builds it (``-O0``, 7 to 9 s a
run on the shared machine):

.. code-block:: text

   castro_cce_tb: 70 register transfers cut by reg_rst_n, 2 writes of 1 taken up by the core
   castro_cce_tb: 5 of 54 idle edge cases took the span at the last edge with frag_ready high
   castro_cce_tb: 14 SURF_BASE writes cut after CTRL was set
   FIGURE cycles 60313
   castro_cce_tb: 2936 spans (0 dropped), 367 blocks out, 0 lost to core resets, 0 errors
   BENCH PASS

The two writes of 1 that the core took up are the CTRL cuts at 9.997 ns, one for each reset length. By
the interface's timing ``frag_ready`` is high for at least 11 cycles between the two writes of an enable
pulse, so the core should take all eight spans. The bench accepts none or all eight and does not print
which. The locked run ``registers``, which stopped at the watchdog with the earlier register-side
hold, passes on the final ECO.

Four-state simulation of ``reg_reset_cut`` with the simulator's command of the bench rule (seed 1, 4
threads) ended in ``BENCH PASS`` with the same summary lines.

==========================  ===============================  =================
run                         release 1.2 RTL                  final ECO RTL
==========================  ===============================  =================
``reg_reset_cut``           FAIL, cuts 0, 5 and 10           PASS
``registers``               not run here                     PASS
other ten runs              not run here                     PASS (sign-off)
==========================  ===============================  =================

Sign-off
--------

``signoff run build/eco1_bench.toml --only design,bench,coverage,mutants -j 4 --out build/so_bench2`` on
the final ECO with this bench ended in ``SIGNOFF PARTIAL`` with all four groups passed, in 33 minutes:

====================================  ====================================
check                                 result
====================================  ====================================
design                                14 of 14
bench runs passing                    12 of 12 (16 of 16 items)
line coverage                         100 % (852 of 852)
branch coverage                       100 % (412 of 412)
mutants, all modules                  30 of 30 caught, 1 proved equivalent
mutants, control logic                20 of 20 caught
====================================  ====================================

One mutant fell in the ECO's new lines, the first stage of the core's ``reg_rst_n`` synchronizer stuck at
1, and ``reg_reset_cut`` caught it. No mutant was drawn in the hold counter, the enable's gate or the idle
mask, so no survivor there asked for a test. The probes below show what the bench does with such changes.

Probes on changed copies of the RTL
-----------------------------------

To see the new checks fail, we ran ``reg_reset_cut`` on three copies of the ECO's RTL, each with one change
in ``cce_regs.sv``. None of them is committed.

=========================================================  ===========================================
change                                                     result
=========================================================  ===========================================
the core takes ``SURF_*`` in every enabled cycle           FAIL, surface cut 1: ``out_addr 04b6e1ba
                                                           uses the cut SURF_BASE c4d4df88``
the idle flag without the mask of the transfer cycle       PASS
hold of five cycles in place of four                       PASS
=========================================================  ===========================================

The mask of the transfer cycle can't be seen at the ports in these cases. The false idle that it removes
lasts one ``clk`` cycle, the one before the echo of the same ``CTRL`` write of 0 leaves the core, and both
cross to ``reg_clk`` in the same synchronizer, so the register side still sees the request as out while it
samples that cycle. A write of 0 would have to find the echo of an earlier write still out, and even at the
earliest transfer after a write of 1 the echo is back, because it returns within two ``reg_clk`` cycles
and the next write takes effect three cycles later. We reasoned this from the RTL and the probe above.

A hold of five cycles moves the rise of ``frag_ready`` to the ninth ``clk`` edge, which the interface
allows for a late first stage, so the rise check passes it. Zero-delay simulation never resolves late,
so the bench could ask for the eighth edge exactly, but that would be a bound tighter than the interface.

Not tested
----------

* A first synchronizer stage that resolves late can't be modelled in zero-delay RTL simulation without
  reaching inside the design. The bounds that allow for it are checked at their late ends only.
* A pin that falls in the same time step as a ``reg_clk`` edge is a race in simulation and is not run.
* The cut is run with the core out of reset. Both resets together in each half cycle of a transfer stay
  with ``both_resets``.
* The host here keeps a cut transfer stable until the register side is in reset. A host that changes
  ``reg_addr`` or ``reg_wdata`` as soon as the pin falls is not run.
* A pin that falls after edge n+2 is not run.
* After a cut, the ``STATUS`` read expects 0 whenever a block is open, also in a case where the core should
  have taken no span. The watch on ``frag_ready`` fails such a case first, as on release 1.2, but the read
  alone would not.
* The phase between the two clocks is fixed by the run's seed and moves by 0.65 ns a ``reg_clk`` cycle, so
  each case meets the ``clk`` edges where the run puts it. Which complete writes of 1 the core takes up
  depends on it.
