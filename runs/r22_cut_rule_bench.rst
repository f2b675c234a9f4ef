Cut rule for a host that captures reg_ack at the rising edge
============================================================

The register port's constraints give ``reg_ack`` and ``reg_rdata`` a 2.2 ns output delay against
``reg_clk``, so a host captures ``reg_ack`` at the rising edge after the one that raised it, 5 ns later.
The bench's host looked at ``reg_ack`` on falling edges instead, 2.5 ns after its rise. With the enable
hold of release 1.3 a pin that falls less than four ``clk`` periods after the rise of ``reg_ack`` keeps a
cut write's enable out of the core. A pin that falls between that bound and the host's rising-edge capture
leaves the host treating the write as cut while the enable reaches the core, which can then take spans and
leave a block open with ``STATUS.idle`` at 0.

The rule we now check holds for every pin phase:

* a write cut before the host's capture of ``reg_ack`` never reaches the core (no ``SURF_*`` taken, no
  span, ``frag_ready`` never high);
* a write whose ``reg_ack`` the host captured is complete, and the reset that follows acts as for any
  ``reg_rst_n`` after a completed write (Castro-CCE interface, Resets);
* ``STATUS.idle`` returns in every case once the core has drained.

The fix holds a set enable for eight ``clk`` cycles with the pin seen high (``HOLD_CYCLES`` 7 in
``rtl/cce_regs.sv``, commit 415f747) instead of five.

Bench changes
-------------

The host now runs on ``reg_clk``. It captures ``reg_ack`` and ``reg_rdata`` at the rising edge and changes
``reg_req`` and its inputs 1 ns after the edge, inside the 2.2 ns input delay (commit e03fb3c). It decides
whether a cut write is complete by its own capture at edge n+2.

``reg_reset_cut`` keeps its transfers cut by ``reg_rst_n`` at fixed offsets (60, at six offsets), its
enable pulses, idle edge cases and 12 cut ``SURF_BASE`` writes, and adds a sweep. The pin falls at nine
points after the rise of ``reg_ack``:

=========  ==============================================================
after ack  reason
=========  ==============================================================
0.5 ns     early in the cycle after edge n+1
3.9 ns     above four periods at either grade (3.48 and 3.77 ns)
4.97 ns    30 ps before the host's capture
5.03 ns    30 ps after the host's capture
6.0 ns     below seven periods at 870 ps (6.09 ns)
6.2 ns     above seven periods at 870 ps
6.5 ns     below seven periods at 943 ps (6.60 ns)
6.7 ns     above seven periods at either grade
8.0 ns     end of the sweep
=========  ==============================================================

At each point and at reset lengths of 20 ns and 26.5 ns we cut a ``CTRL`` write of 1 with the enable low and
a span held, a ``SURF_BASE`` or ``SURF_PITCH`` write (enabled or not), and a ``SURF_BASE`` write right after
``CTRL`` is set with blocks streaming. That is 54 transfers at each grade. The run sweeps at the grade that
it is given, then holds both resets, changes ``clk`` to the other grade (943 ps after 870 ps, 870 ps after
943 ps) and sweeps again. ``design.json`` already lists twelve runs, the most that the sign-off bench check
takes, so the second grade is carried inside the run. A plusargs entry can carry ``+period_ns=`` too,
because the simulator takes the first match and the sign-off command appends its own value last, but a
thirteenth entry is not allowed.

The sweep was first written with 14 points, adding 3.3, 3.6, 4.6, 5.5 and 7.3 ns (84 transfers at each
grade), and the fixed cuts with seven offsets (70 cuts, 14 ``SURF_BASE`` writes). The runs in `Current
RTL`_ and `With the hold of seven`_ used that first form. We reduced it at commit 46fccda to bring the runs
under the sign-off guide's 40 s, and `Build and run time`_ gives the reason for each point taken out.

The watchdog now counts from the start of a stream. It counted from the last span or beat, so the first
span offered after a quiet spell of more than 4,000 cycles had to be taken at once. With the longer hold
the first span of ``registers`` after ``configure`` waited three cycles more for ``frag_ready``, and the
run stopped with ``no span or beat for 4000 cycles: 384 spans queued``. That was a bench assumption and not
a fault of the RTL: the ``CTRL`` write's ``reg_ack`` rose at 11110.1 ns and the watchdog fired at
11118.2 ns, before the tenth ``clk`` edge at which the core takes up the enable.

Changed checks
--------------

================================  ===============================  ===============================  ==========================
check                             before                           now                              interface section
================================  ===============================  ===============================  ==========================
``reg_ack`` rise seen             2 falling edges after the        3 rising edges after the         Register port
                                  request                          request
``reg_ack`` fall seen             1 falling edge after the drop    2 rising edges after the drop    Register port
cut or complete                   host's sample at n+1.5 (7.5 ns)  host's capture at n+2 (10 ns)    Resets
offsets 7.503 and 9.997 ns        complete write                   cut                              Resets
captured write of 1 may reach     pin 4 ``clk`` periods or more    pin 7 ``clk`` periods or more    Resets
the core                          after ``reg_ack``                after ``reg_ack``
``frag_ready`` after a write of   low at ``clk`` edges 1 to 8,     low at edges 1 to 11, high by    Fragment input
1 (``enable_checked``)            high by edge 10                  edge 13
idle edge reads start             0 to 2 ``reg_clk`` cycles after  0 to 4 cycles after (90 cases),  Register port
                                  the write (54 cases)             reads are now 5 cycles apart
both resets across a transfer     10 half cycles from the falling  11 half cycles from the          Resets
                                  edge before the request          request
watchdog                          from the last span or beat       also from the start of a stream  \-
================================  ===============================  ===============================  ==========================

The counter reads during traffic keep their bounds, the counts one edge after the rise of ``reg_ack`` and
four edges before it, now taken from a history of 16 ``reg_clk`` edges because the host returns later.
``CUT_LATE_EDGES`` stays at 4: ``frag_ready`` falls at ``clk`` edge 3 after the pin (4 if late), which the
hold does not change. A captured write of 1 may now show ``frag_ready`` high from the take-up up to that
edge, also before the pin falls.

Current RTL
-----------

The new bench (e03fb3c) on the RTL of 1d3b93d passes eleven runs and fails ``reg_reset_cut`` with 333
errors. The rule fails for cut writes 4.97 and 5.0 ns after ``reg_ack`` at 870 ps, and for captured writes
5.03 to 6.0 ns after it at 870 ps and 5.03 to 6.5 ns at 943 ps:

.. code-block:: text

   ERROR 16735.197 ns cycle 19236: cut 30 (CTRL write of 1 with the enable low, clk 0.870 ns, reg_rst_n
     falls 9.997 ns after edge n, low 20.0 ns): frag_ready high in 1 clk cycles while reg_rst_n was low,
     first at 16717.485 ns, 1 spans taken
   ERROR 115816.670 ns cycle 133123: cut 1057 (CTRL write of 1 with the enable low, clk 0.870 ns,
     reg_rst_n falls 9.970 ns after edge n, low 26.5 ns): frag_ready high in 1 clk cycles while reg_rst_n
     was low, first at 115792.215 ns, 1 spans taken
   ERROR 99580.230 ns cycle 114460: cut 1018 (CTRL write of 1 with the enable low, clk 0.870 ns, reg_rst_n
     falls 10.030 ns after edge n, low 20.0 ns, after the host's capture): frag_ready high in 1 clk cycles
     while reg_rst_n was low, first at 99562.365 ns, 1 spans taken
   ERROR 102056.200 ns cycle 117306: cut 1024 (CTRL write of 1 with the enable low, clk 0.870 ns, reg_rst_n
     falls 11.000 ns after edge n, low 20.0 ns, after the host's capture): frag_ready high in 2 clk cycles
     while reg_rst_n was low, first at 102037.515 ns, 2 spans taken
   ERROR 138201.400 ns cycle 157850: cut 1111 (CTRL write of 1 with the enable low, clk 0.943 ns, reg_rst_n
     falls 11.200 ns after edge n, low 20.0 ns, after the host's capture): frag_ready high in 2 clk cycles
     while reg_rst_n was low, first at 138183.133 ns, 2 spans taken
   ERROR 2246.200 ns cycle 2582: cut 0 (CTRL write of 1 with the enable low, clk 0.870 ns, reg_rst_n falls
     1.003 ns after edge n, low 20.0 ns): frag_ready high at clk edge 9 after the rise of reg_ack of the
     CTRL write, before edge 12
   castro_cce_tb: 168 transfers in the sweep at 870 and 943 ps, 16 writes of 1 taken up by the core
   BENCH FAIL 333 errors

Most of the 333 errors are the rise check at edge 9, which only records the shorter hold. Whether a cut
near 5 ns fails depends on the phase of ``clk`` to ``reg_clk`` in that case, so 4.6 and 4.97 ns passed in
some cases.

With the hold of seven
----------------------

At 415f747 every run passes at both grades, in ``tb/run_bench.sh`` (Verilator, two jobs):

=====================  ============  ============
run                    870 ps        943 ps
=====================  ============  ============
12 runs                BENCH PASS    BENCH PASS
``reg_reset_cut``      27.0 s        27.3 s
``registers``          4.4 s         3.9 s
=====================  ============  ============

.. code-block:: text

   castro_cce_tb: test reg_reset_cut, seed 7309955456358533162, clk 0.870 ns, 8 lanes
   castro_cce_tb: 70 register transfers cut by reg_rst_n, 0 writes of 1 taken up by the core
   castro_cce_tb: 13 of 90 idle edge cases took the span at the last edge with frag_ready high
   castro_cce_tb: 168 transfers in the sweep at 870 and 943 ps, 4 writes of 1 taken up by the core
   BENCH PASS

The run given 943 ps took up 3 writes of 1 and hit the last edge in 10 of 90 idle edge cases.
``reg_reset_cut`` grew from 9.3 s to 27 s.

Bank choice as an ingest hold ends
----------------------------------

The ``conflicts`` run now ends with eight setups in which every slot is busy with open blocks and two
blocks complete just ahead of span M of a new block, so that M misses in I2 and ingest holds until a slot
is released (commit 9d33d93). Each setup runs twice, with the span F behind M in the other bank and in M's
bank. Ingest writes M next throughout the hold, so ``STALL_COUNT`` must rise alike in both. A round in
which ``frag_ready`` was not low for 8 cycles fails as a load without a hold. Three or four complete blocks
stopped ``frag_ready`` before M and gave no hold, so the setups keep two.

On the current RTL every pair differs:

.. code-block:: text

   ERROR 4358.265 ns cycle 5009: hold end pair 0 (M span 0): STALL_COUNT rose by 0 with F in the other bank
     and by 1 with F in M's bank
   castro_cce_tb: 8 of 8 hold end pairs differ, 0 conflict stalls with F in the other bank

The scheduler avoids F's bank throughout the hold, so it reads in another order than with F in M's bank.
In these loads the difference is one stall fewer with F in the other bank. The extra stall of the hold's
last cycle was not produced, and the test fails on the order and not on that stall. A scheduler that avoids
the bank of the span in I2 while ingest is held gave 1 and 1 in all eight pairs (a read after a skipped
slot, which the interface allows). That was a scratch copy of another branch and is not part of this
repository. ``tb/pending`` lists the ``conflicts`` run until the scheduler follows I2.

Not run
-------

* Gate-level runs, coverage and mutants were not run on the new bench.
* The full twelve runs at 943 ps were run on the RTL with the hold of seven only, and the current RTL at
  943 ps only inside ``reg_reset_cut``.
* The sweep does not check where between seven and eight ``clk`` periods the enable is taken up in
  simulation. Past seven periods it only requires that ``frag_ready`` falls by ``clk`` edge 4 after the
  pin.
* The sign-off command's guide keeps all runs under 40 s together. They now take about 46 s, of which
  ``reg_reset_cut`` takes 27 s and ``conflicts`` 3.4 s.
* The sign-off bench check (``signoff run signoff/castro_cce.toml --only lock,design,bench -j 3``) at
  9d33d93 ended in SIGNOFF FAIL after 2,051 s, nearly all of it the compile of the bench's generated C++
  at ``-O1`` (24.4 MB at 9d33d93, 17.8 MB at e03fb3c, because every call of a register access is expanded
  in place). Lock passed 3 of 3 and design 14 of 14. The bench passed 15 of 17 items, ``reg_reset_cut``
  among them. ``run/test=conflicts`` failed on the hold end pairs as above, and the pending row did not
  match it because its key lacked ``run/``. The key is corrected, and the check has not been run again.

.. code-block:: text

   FAIL  bench        15 of 17 items passed, 2051 s
           fail run/test=conflicts: BENCH FAIL 8 errors, after: ERROR 4358.265 ns cycle 5009: hold end
             pair 0 (M span 0): STALL_COUNT rose by 0 with F in the other bank and by 1 with F in M's bank
           fail pending/test=conflicts: nothing fails under the pending row
             castro_cce:bench:test=conflicts: remove the row
   figures: bench_spans_per_kcycle=940 bench_lanes=8 bench_cycles=18308 bench_latency_cycles=30
     bench_stress_spans_per_kcycle=953

Build and run time
------------------

The bench's generated C++ had grown to 29.2 MB, 24.5 MB of it in one file, and its build at ``-O1``
took about 33 minutes. Verilator copies a module task or function into every call site, and it also
unrolls short loops with constant bounds, so the register access, the error report and the stream
builders of the hold end and conflict tests were copied hundreds of times into one coroutine. We made
three changes (commit 672e75b):

* the register access body and the error report are static methods of small classes, which Verilator
  compiles once. The access still runs in the caller's process, so no edge or sampling time moves;
* loops that call tasks carry ``unroll_disable``;
* the module tasks keep their names, so no call site changed.

The twelve runs at 870 ps print the same lines as before the change, including the reset and clock
figures that the sign-off command's probes print. At 46fccda every run passes at 870 and 943 ps, in
Verilator and in the four-state simulator (``make bench``, and by hand with ``+period_ns=0.943``).

To bring the runs under the 40 s of the sign-off guide we took points out of classes that others cover
(commit 46fccda):

* cut offset 7.497 ns goes, because 7.497 and 7.503 ns are one class for a host that captures at
  edge n+2. Six offsets remain, so 60 cuts and 12 cut ``SURF_BASE`` writes;
* the sweep keeps 0.5, 3.9, 4.97, 5.03, 6.0, 6.2, 6.5, 6.7 and 8.0 ns after ``reg_ack``. It drops 3.3,
  3.6, 4.6, 5.5 and 7.3 ns, which were inside the classes around the old four-period bound, ahead of the
  capture, and past the seven-period bound. Both sides of the capture and of 6.09 and 6.60 ns stay, at
  20 ns and 26.5 ns resets and at both grades, so 54 transfers at each grade;
* each idle edge case reads ``STATUS`` six times instead of twelve. The reads still cover 30
  ``reg_clk`` cycles from edge n+4, well past the core's answer.

==================================================  ==================  ==================
measure                                             before (7163d15)    after (46fccda)
==================================================  ==================  ==================
generated C++, total (largest file)                 29.2 MB (24.5 MB)   9.9 MB (5.9 MB)
bench build at ``-O1``, sign-off command            about 33 min        about 80 s
``reg_reset_cut`` simulated time                    163.5 us            119.2 us
``reg_reset_cut``, sign-off build                   2.0 s               1.4 s
twelve runs, sign-off build                         4.2 s               3.4 s
twelve runs, ``tb/run_bench.sh`` (``-O0``, 2 jobs)  50.3 s              42.7 s
``reg_reset_cut``, ``tb/run_bench.sh``              32.0 s              22.8 s
==================================================  ==================  ==================

The ``-O0`` figures were taken on a shared machine, and ``workload`` alone moved from 3.0 to 4.3 s
between the two, so they vary by several seconds. The earlier figure of 46 s came from the same script.

``signoff run signoff/castro_cce.toml --only lock,design,bench -j 4`` at 46fccda took 95 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 93 s
   SIGNOFF PARTIAL castro_cce (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The register unit's bench ``tb/unit/cce_regs_tb.sv`` failed at 64d495b. It did not drive the unit's
``reg_rst_pin_n``, and it expected the enable in the core as soon as the write returned. It now drives the
pin and waits for the take-up at ``clk`` edge 10 after ``reg_ack`` (11 if late), and passes.
``make regs-hold-test`` builds it on a copy of the unit with ``HOLD_CYCLES`` 6, which fails with
``first enable: enable taken up at clk edge 9 after reg_ack, expected 10 or 11``.

Not run here: coverage, mutants and the gate-level runs on the changed bench. The ``-O0`` total stays
above 40 s on this machine, while the sign-off command's own runs take 3.4 s.
