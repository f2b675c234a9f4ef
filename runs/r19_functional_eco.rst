Functional ECO 1 on the release 1.2 layout
==========================================

Run r19 applies the final RTL change of ``eco/rtl.patch`` to the routed and signed-off layout of release 1.2
(commit 932fe91, DEF SHA-256 2ba5c882...) as a functional ECO. The change is in ``cce_regs`` and lies in the
core clock domain. A two-flop synchronizer ``u_sync_reg_pin`` samples the ``reg_rst_n`` pin, a 3-bit
``hold_count`` runs while the synchronized enable and the synchronized pin are both high and saturates at
``HOLD_CYCLES`` (4), and ``enable_held`` rises one cycle after the count reaches 4. The core's enable becomes
``enable_sync & reg_reset_seen_n & reg_pin_seen_n & enable_held``, and ``core_idle_q`` also masks
``span_accepted``. The register side is as in release 1.2. Two earlier versions of the patch were laid out
first and are replaced by this one: one with the hold in ``reg_clk``, and one that counted to 5 and left the
seen pin out of the enable.

Method
------

The patched RTL is synthesized with the release's synthesis script into ``build/eco1/synth``, which gives the
names of the new registers and is ``files.synth`` of the ECO's sign-off configuration. ``make flow-eco1`` then
runs ``eco/eco1.tcl`` on the ``eco`` variant's ``6_final.odb`` and writes the ``eco1`` variant.

We wrote the netlist edit as a script instead of copying the synthesized cone, whose gate and net names do not
match the layout's. The equivalence check covers the hand-written logic.

- In the release netlist the core's enable is one gate, ``u_regs._1939_``, a NOR2x2 of the QN outputs of
  ``u_sync_to_core.stage2[1]`` (net ``u_regs._0004_``) and ``stage2[2]`` (net ``u_regs._0005_``). Its output
  net ``_1659_`` feeds every enable load, ``take_surface`` and ``enable_q`` among them. The gate stays in place
  as the root of the enable, so the enable keeps its drive and ``_1659_`` is not touched. Its A input is
  rewired from ``_0004_`` to an OR3 of ``_0004_``, the seen pin's QN and ``enable_held``'s QN.
- ``_0005_`` stays on the root. It also drives the scan input of ``u_regs.toggle_tick[1]``, and a first trial
  with the OR3 on ``_0005_`` took the root's load off that net and left 11.16 ps of hold there at FF, under
  the stage's 12 ps margin. The stage wrote no layout for that trial.
- NOR4 was not used. The only NOR4 cells of the library are ``xp25`` and ``xp75``, which the flow's don't-use
  list excludes, and neither keeps the NOR2x2's drive.
- The six new flops are SDFHx1 with QN alone and take the names that synthesis gives them. The next states of
  the counter and ``enable_held`` are eleven gates on the flops' QN outputs. The counter counts 0 to 4 and
  stays at 4, and from 5, 6 and 7 it steps on to 6, 7 and 0 as the RTL's adder does, so that the check can
  pair the registers from any state. An inverter sits between the two stages of the pin synchronizer, as in
  the release's own synchronizers. The first stage samples the pin behind its input buffer ``input522``,
  which also feeds ``u_reg_reset.stage1``.
- ``core_idle_q`` takes an AND2 of its old next state and ``u_ingest.span_accepted``'s QN. The AND2 starts
  at ``span_accepted``'s place rather than ``core_idle_q``'s. ``span_accepted``'s QN also starts the span
  counter's carry chain, so its net stays short, and the long wire now lies on the idle flag's side, which has
  about 490 ps to spare.
- The cells start at the enable gate's place, the idle gate at ``span_accepted``'s, and are legalized with
  every other cell locked.
- The flops hang on ``clknet_leaf_45_clk`` and the scan enable net ``net7641`` of the nearest ``clk`` scan
  flop, ``u_sync_to_core.stage2[1]``. They follow it in ``clk`` chain 5, the pin synchronizer's first stage
  directly ahead of its second, and ``stall_gray[21]`` now follows ``enable_held``. That chain gains six flops
  and one hop changes. The other 16 chains are unchanged, and the stage fails if any chain differs from this.
- Nets whose pins changed lose their wires and are routed again with the incremental global route and the
  detailed router, and the fill is placed again around the new cells.
- Every new or rewired endpoint met its hold aim of 13 ps after routing, so no delay cell was added. The stage
  holds 25 ps of setup and 12 ps of hold over the whole layout.

Cells changed
-------------

Every change is listed in ``eco1/eco1_changes.txt``, which now also lists rewired cells. No cell of the
release layout moved, was resized or was removed. The stage fails when a cell moves or is resized.

=============================================  ====================  ======================================
cell                                           master                role
=============================================  ====================  ======================================
``u_regs._1939_``                              NOR2x2_ASAP7_75t_SL   kept, input A rewired to the OR3
``u_regs.eco1_enable_rest_gate``               OR3x1_ASAP7_75t_L     enable, pin seen and ``enable_held``
``u_regs.u_sync_reg_pin.stage1$_DFF_P_``       SDFHx1_ASAP7_75t_L    pin synchronizer, first stage
``u_regs.u_sync_reg_pin.stage2$_DFF_P_``       SDFHx1_ASAP7_75t_L    pin synchronizer, second stage
``u_regs.hold_count[0..2]$_SDFFE_PP0P_``       SDFHx1_ASAP7_75t_L    hold counter, three flops
``u_regs.enable_held$_SDFF_PP0_``              SDFHx1_ASAP7_75t_L    count of 4 reached
``u_regs.eco1_pin_stage_inverter``             INVx1_ASAP7_75t_L     between the synchronizer's stages
``u_regs.eco1_hold_active_gate``               NOR2x1_ASAP7_75t_L    enable and pin both high
``u_regs.eco1_count0_inverter``                INVx1_ASAP7_75t_L     count bit 0, true value
``u_regs.eco1_count1_inverter``                INVx1_ASAP7_75t_L     count bit 1, true value
``u_regs.eco1_count0_gate``                    OA211x2_ASAP7_75t_L   next count, bit 0
``u_regs.eco1_count1_term_gate``               XNOR2x1_ASAP7_75t_L   bit 1 toggles
``u_regs.eco1_count1_gate``                    AND2x2_ASAP7_75t_L    next count, bit 1
``u_regs.eco1_count_carry_gate``               NOR2x1_ASAP7_75t_L    carry into bit 2
``u_regs.eco1_count2_term_gate``               XNOR2x1_ASAP7_75t_L   bit 2 with the carry
``u_regs.eco1_count2_gate``                    AND2x2_ASAP7_75t_L    next count, bit 2
``u_regs.eco1_count_full_gate``                NOR3x1_ASAP7_75t_L    count 4
``u_regs.eco1_held_gate``                      AND2x2_ASAP7_75t_L    next ``enable_held``
``u_regs.eco1_idle_gate``                      AND2x2_ASAP7_75t_L    idle next state, transfer masked
=============================================  ====================  ======================================

Twenty cells were added, none removed. The idle gate landed at (66.80, 5.40) um beside ``span_accepted``.
26 fill cells were taken out and 17 placed.

Timing
------

The stage's own extraction, in the flow's functional constraints with ``scan_en`` free and in the shift
constraints, reads the whole layout within 0.25 ps of its figures before the ECO. The enable's worst path ends at
``u_ingest.frag_ready_q`` and now passes the OR3, which costs it 44.6 ps. It keeps 486.6 ps at 870 ps. The
NOR3 of the previous version cost it 10.8 ps::

   ECO1 before u_regs._1939_/Y                                  setup   531.14 ps  hold    49.37 ps
   ECO1 after u_regs._1939_/Y                                   setup   486.59 ps  hold    53.11 ps
   ECO1 after u_regs.eco1_enable_rest_gate/Y                    setup   486.59 ps  hold    57.60 ps
   ECO1 before u_regs.enable_q$_SDFF_PP0_/D                     setup   581.88 ps  hold    49.37 ps
   ECO1 after u_regs.enable_q$_SDFF_PP0_/D                      setup   581.78 ps  hold    53.11 ps
   ECO1 before u_regs.core_idle_q$_SDFF_PP0_/D                  setup   574.10 ps  hold    28.12 ps
   ECO1 after u_regs.core_idle_q$_SDFF_PP0_/D                   setup   493.41 ps  hold    29.66 ps
   ECO1 after u_regs.u_sync_reg_pin.stage2$_DFF_P_/SI           setup   750.34 ps  hold    14.59 ps

The lowest hold among the new endpoints is 14.59 ps, on a scan hop, and every D pin of the new flops has
20.7 ps or more. ``core_idle_q``'s D pin gives up 80.7 ps of setup to the long wire and keeps 493.4 ps.

Sign-off's slack and electrical groups (``--only slack,electrical``, ``build/eco4_so_slack``) passed on the
ECO layout. Setup at the slow corner is back at +52.5 ps, as in release 1.2, from +44.9 ps with the idle gate
beside ``core_idle_q``::

   PASS  electrical   13 of 13 items passed, 152 s
   PASS  slack        33 of 33 items passed, 153 s
   figures: period_ns=0.87 setup_slack_ns=0.052467 hold_slack_ns=0.011853

``reg_rst_n`` reaches the new first stage through ``input522`` in 55.1 ps at SS, 53.1 ps
of it in the buffer, as a report of the path on the final layout with the flow's parasitics read.
``u_reg_reset.stage1`` sees the pin 54.7 ps after it changes. Its bound is the functional
constraints' ``set_max_delay`` of one ``reg_clk`` period, 5 ns, not one ``clk`` period, and sign-off reads
4,912 ps of slack on it at SS.

==============================  =========================  =========================  =========================
figure                          release 1.2 (r16)          previous patch (r19)       final ECO (r19)
==============================  =========================  =========================  =========================
setup at SS, func               +52.5 ps                   +44.9 ps                   +52.5 ps
hold at FF, func and shift      +11.8 ps                   +11.8 ps                   +11.9 ps
ECO stage, setup at SS          +25.82 ps                  +25.82 ps                  +25.61 ps
ECO stage, hold at FF           +12.73 ps                  +12.72 ps                  +12.74 ps
ECO stage, hold at FF, shift    +12.73 ps                  +12.73 ps                  +12.73 ps
enable path setup at SS         +531.14 ps                 +520.31 ps                 +486.59 ps
cells added, removed, moved     0                          21, 1, 0                   20, 0, 0
nets rerouted                   0                          31                         29
router violations               0                          0                          0
==============================  =========================  =========================  =========================

Routing
-------

The stage routed 26 nets again: the 20 new nets, the clock leaf, the scan enable net, the buffered
``reg_rst_n`` (``net522``), the synchronized enable's QN ``u_regs._0004_``, the old idle next state
``u_regs._1904_`` and ``span_accepted``'s QN net ``u_ingest._02962_``. The
router also changed the wires of three neighbours, ``u_regs._0001_``, ``u_regs._1166_`` and
``u_regs._1786_``. ``_1659_`` and ``_0005_`` kept their wires. Detailed routing ended with 0 violations and 0
antenna violations. The ECO DEF has SHA-256 2bbd8db2....

Checks run
----------

- ``make eco1-equivalence``, the ECO netlist against the patched RTL with ``HOLD_CYCLES`` of 4, EQUIVALENT
  (exit 0) in 14 s.
- ``make eco1-scan-shift``: ``SCAN SHIFT PASS: 17 chains, 2142 cycles of 10.0 ns``, 11,759 of 11,759 scan
  flops in the chains.
- ``make eco1-netlist-x``: ``NETLIST X PASS``.
- Sign-off, ``--only frozen,equiv,rtl,routing,placement`` against the release's ``eco/6_final.def``
  (``build/eco4_so_groups``), with the configuration's ``[frozen]`` except list replaced by the list below in
  a copy of the configuration. All five passed::

     PASS  placement    4 of 4 items passed, 33 s
     PASS  equiv        6 of 6 items passed, 93 s
     PASS  frozen       8 of 8 items passed, 121 s
     PASS  rtl          6 of 6 items passed, 124 s
     PASS  routing      6 of 6 items passed, 290 s
- A first ``--only frozen`` run with the configuration's committed except list failed. It named 73 logic
  changes besides ``core_idle_q``, six new flops in the clock tree, and eight except names of an older patch
  that match no change. The complete list that frozen then passed with, with no name left unmatched::

     u_ingest.frag_ready_q,
     u_regs.enable_q,
     u_regs.core_idle_q,
     u_regs.stall_gray[21],
     u_regs.surf_base[0] to u_regs.surf_base[31],
     u_regs.surf_pitch[0] to u_regs.surf_pitch[31],
     u_regs.u_sync_reg_pin.stage1,
     u_regs.u_sync_reg_pin.stage2,
     u_regs.hold_count[0],
     u_regs.hold_count[1],
     u_regs.hold_count[2],
     u_regs.enable_held,
     u_regs.u_sync_reg_pin.stage1$_DFF_P_,
     u_regs.u_sync_reg_pin.stage2$_DFF_P_,
     u_regs.hold_count[0]$_SDFFE_PP0P_,
     u_regs.hold_count[1]$_SDFFE_PP0P_,
     u_regs.hold_count[2]$_SDFFE_PP0P_,
     u_regs.enable_held$_SDFF_PP0_

Not checked
-----------

- No whole sign-off was run, so crossings, drc, lvs, antenna, power, IR drop, gate-level simulation, the
  bench and the views are open for the ECO. The configuration lists ``u_regs.u_sync_reg_pin.stage1`` as a
  ``reg_rst_n`` crossing, but the crossings check was not run.
- The committed configuration's ``[frozen]`` except list still names the registers of an older patch and fails
  on this layout. The list above passed only in a copy of the configuration, and the committed one was not
  changed.
- The ``reg_rst_n`` path into the new first stage is bounded by one ``reg_clk`` period, not one ``clk``
  period. Its delay of 55.1 ps at SS is well inside one ``clk`` period, but no constraint holds it there.
- ``make flow-eco1`` was not run a second time, so the DEF hash was not seen to repeat for this version.
- The project's clock tree, hold buffer and Vt share checks and ``make eco-checks`` were not run on the ECO
  layout, and the views were not written from it.
