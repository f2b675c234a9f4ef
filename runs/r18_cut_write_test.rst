Register transfers cut by reg_rst_n
===================================

Release 1.2 can turn the core on with a ``CTRL`` write of 1 that ``reg_rst_n`` abandons. The pin
synchronizer lets the register side run on for two ``reg_clk`` edges after the pin falls, so the write still
takes effect at edge n+1 while ``reg_ack`` stays low at the pin. The enable then crosses into the core
faster than the register reset does, the core takes ``SURF_*`` and ``frag_ready`` rises while ``reg_rst_n``
is low. After the reset ``CTRL`` reads 0, one slot holds an open block and ``STATUS.idle`` never returns.
The ECO (``eco/rtl.patch``) passes a set enable to the core only at edge n+5, once the register side has
stood out of reset for four edges, as the Castro-CCE interface now states under Resets.

We added the run ``reg_reset_cut`` to the ECO's copy of the bench (``eco/tb.patch``, applied by ``make
eco-sources``). It runs the register reset run first and then 50 cut transfers, each from a checked idle
state. ``eco/design.json`` runs it in place of ``reg_reset``, so the bench keeps twelve runs.

Cases
-----

The host raises ``reg_req`` half a ``reg_clk`` cycle before edge n and keeps the transfer stable until the
register side has seen the reset. The pin falls at one of five offsets from edge n and stays low for 20 ns,
the minimum, or 26.5 ns.

========================  =====================================================================
offset from edge n        phase
========================  =====================================================================
1.003 ns                  between edges n and n+1
4.997 ns                  3 ps before edge n+1
5.003 ns                  3 ps after edge n+1, with ``reg_ack`` high at the pin
6.303 ns                  between edge n+1 and the host's look at ``reg_ack``
9.997 ns                  3 ps before edge n+2
========================  =====================================================================

Each offset and length is run with five transfers:

* a ``CTRL`` write of 1 with the enable low, ``SURF_*`` written and a span held on the fragment input;
* a ``CTRL`` write of 0 with the enable high, no open block and three complete blocks held on the stream;
* a ``SURF_BASE`` write, a ``SURF_PITCH`` write and a ``SURF_BASE`` read, half of them in the first state
  and half in the second.

Every check is made at the ports:

* ``frag_ready`` stays low from the cut until software sets the enable again, so no span is taken while
  ``reg_rst_n`` is low or after it with ``CTRL`` at 0. With the enable high it must be low by the fifth
  ``clk`` edge after ``reg_clk`` edge 3 of the reset, which allows a late first stage in both synchronizers;
* ``reg_ack`` is high just before the pin falls exactly when edge n+1 has passed, and a cut read shows the
  register's value on ``reg_rdata``;
* ``CTRL``, ``SURF_BASE`` and ``SURF_PITCH`` read 0 after the reset;
* ``STATUS`` reads idle alone at the first read 8 ``reg_clk`` and 2 ``clk`` cycles after the reset ends
  and the held blocks have drained. The interface gives no bound of its own for idle after a register
  reset, so we took the longest crossing that it gives for a level from the core, that of a sticky flag;
* held blocks drain to the addresses of the last enable rise before the cut;
* software then writes new ``SURF_*`` and sets the enable, ``frag_ready`` stays low through the second
  ``clk`` edge after ``reg_clk`` edge n+5 of that write and is high at the fifth, and the held spans come
  out at the new addresses.

Release 1.2
-----------

The patched bench was built in Verilator as ``tb/run_bench.sh`` builds it, on ``rtl/`` as at commit
07fbb1d. The run stops at the bench's watchdog in the third case that cuts a write of 1:

.. code-block:: text

   ERROR 1761.203 ns cycle 2024: cut 0 (CTRL write of 1 with the enable low, reg_rst_n falls 1.003 ns after
     edge n, low 20.0 ns): frag_ready high in 6 clk cycles while reg_rst_n was low, first at 1748.265 ns,
     6 spans taken
   ERROR 1822.700 ns cycle 2095: cut 0 (...): STATUS 00000000 54.0 ns after the reset ended and the stream
     drained, expected idle alone
   ERROR 3455.197 ns cycle 3971: cut 5 (CTRL write of 1 with the enable low, reg_rst_n falls 4.997 ns after
     edge n, low 20.0 ns): frag_ready high in 5 clk cycles while reg_rst_n was low, first at 3438.675 ns,
     5 spans taken
   ERROR 5495.203 ns cycle 6316: cut 10 (CTRL write of 1 with the enable low, reg_rst_n falls 5.003 ns after
     edge n, low 20.0 ns): frag_ready high in 12 clk cycles while reg_rst_n was low, first at 5477.955 ns,
     8 spans taken
   ERROR 5507.535 ns cycle 6331: beat at address b21d41a7 matches no complete block (1 pending)
   BENCH FAIL 26 errors, stopped: no span or beat for 4000 cycles: 0 spans queued, 0 blocks open, 1 pending

In cut 10 all eight spans went in during the reset, so the block left at the surface that the core had
taken from the abandoned write. Release 1.2 also fails the rise check of every enable, because its enable
reaches the core at edge n+1 (``frag_ready high in 23 clk cycles before the third clk edge after reg_clk
edge n+5``). That is the ECO's change of timing and not the fault. The watchdog stopped the run before
the cuts with the 26.5 ns reset, so those were not seen on release 1.2.

ECO
---

On ``build/eco1/src/rtl`` the new run passes with all 50 cuts. It took 3.3 s at ``-O0`` as
``tb/run_bench.sh`` builds it, and 0.26 s in sign-off's build, where the twelve runs took 1.5 s together.

The run ``registers``, whose task the patch leaves as locked, fails on the ECO's RTL:

.. code-block:: text

   ERROR 11118.165 ns cycle 12780: no span or beat for 4000 cycles: 384 spans queued, 0 blocks open, 0 pending

The bench's watchdog counts from the last span or beat. In ``registers`` about 4,000 ``clk`` cycles of
register accesses pass without traffic before surface A, and its first span now waits the ECO's four
``reg_clk`` edges for ``frag_ready``, so the watchdog fires before any span can be taken. Release 1.2 took
that span three cycles after ``reg_ack``, which hid the stale count.

=========================================  ===========================  ==============================
run                                        release 1.2 RTL              ECO RTL
=========================================  ===========================  ==============================
``reg_reset_cut``                          FAIL, cuts 0, 5 and 10       PASS
``registers``                              PASS                         FAIL, watchdog
other ten runs                             PASS                         PASS
=========================================  ===========================  ==============================

Sign-off
--------

``signoff run build/eco1_bench.toml --only design,bench,coverage,mutants -j 4`` on the ECO gave
``SIGNOFF FAIL``: design passed, bench failed on ``registers`` alone (15 of 16 items) and coverage and
mutants could not run, since they need every run to pass. It took 26 min, most of it in compiling the
bench.

For figures on the ECO we ran the same groups on a copy of the patched bench with two lines added to
the ``send`` task, which restart the watchdog's count when a stream starts on an idle input. That copy is
not committed, because it changes the locked bench outside the new run. With it every group passed:

====================================  ================  ===========================
check                                 committed bench   bench with the send change
====================================  ================  ===========================
bench runs passing                    11 of 12          12 of 12
line coverage                         not run           100 % (855 of 855)
branch coverage                       not run           100 % (415 of 415)
mutants, all modules                  not run           30 of 30
mutants, control logic                not run           20 of 20
====================================  ================  ===========================

The draw placed no mutant in the ECO's new lines (``cce_regs.sv``, ENABLE TO THE CORE), so no survivor
there needed a test. The rise check after each enable write is meant to catch an enable that reaches the
core a ``reg_clk`` edge early or late, as a mutant of the age count or its compare would make it. We
reasoned this from the RTL and did not run such a mutant.

Four-state simulation of the new run on the ECO, with the simulator's command of the bench rule (seed 1,
4 threads), ended in ``BENCH PASS`` after 25,262 cycles.

Not tested
----------

* A first synchronizer stage that resolves late can't be modelled in zero-delay RTL simulation without
  reaching inside the design. The bounds that allow for it are checked at their late ends only.
* A pin that falls in the same time step as a ``reg_clk`` edge is a race in simulation and is not run.
* The cut is run with the core out of reset. Both resets together in each half cycle of a transfer stay
  with ``both_resets``.
* The host here keeps the cut transfer stable until the register side is in reset. A host that changes
  ``reg_addr`` or ``reg_wdata`` as soon as the pin falls is not run.
* A pin that falls after edge n+2, once the host has seen ``reg_ack``, is not cut here.
