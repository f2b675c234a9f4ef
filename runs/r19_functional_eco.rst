Functional ECO 1 on the release 1.2 layout
==========================================

Run r19 applies the final RTL change of ``eco/rtl.patch`` to the routed and signed-off layout of release 1.2
(commit 932fe91, DEF SHA-256 2ba5c882...) as a functional ECO. The change is in ``cce_regs`` and lies in the
core clock domain. A two-flop synchronizer ``u_sync_reg_pin`` samples the ``reg_rst_n`` pin, a 3-bit
``hold_count`` runs while the synchronized enable and the synchronized pin are both high, and ``enable_held``
rises one cycle after the count reaches 5. The core's enable becomes ``enable_sync & reg_reset_seen_n &
enable_held``, and ``core_idle_q`` also masks ``span_accepted``. The register side is as in release 1.2. An
earlier version of the patch, with the hold in ``reg_clk``, was laid out first and is replaced by this one.

The release layout was rebuilt with ``make flow-eco`` at eight threads, and its DEF matched the release's hash.

Method
------

The patched RTL is synthesized with the release's synthesis script into ``build/eco1/synth``, which gives the
names of the new registers and is ``files.synth`` of the ECO's sign-off configuration. ``make flow-eco1`` then
runs ``eco/eco1.tcl`` on the ``eco`` variant's ``6_final.odb`` and writes the ``eco1`` variant.

We wrote the netlist edit as a script instead of copying the synthesized cone, whose gate and net names do not
match the layout's. The equivalence check covers the hand-written logic.

- In the release netlist the core's enable is one gate, ``u_regs._1939_``, a NOR2 of the QN outputs of
  ``u_sync_to_core.stage2[1]`` and ``stage2[2]``. Its output net ``_1659_`` feeds every enable load,
  ``take_surface`` and ``enable_q`` among them. The script takes the gate out and drives ``_1659_`` from a
  NOR3 that adds ``enable_held``'s QN, so no load of the enable is rewired.
- The six new flops are SDFHx1 with QN alone and take the names that synthesis gives them. The next states of
  the counter and ``enable_held`` are written out as twelve gates on the flops' QN outputs. It counts 0 to 5 and stays at 5, and
  from 6 and 7 it steps on to 7 and 0 as the RTL's adder does, so that the check can pair the registers from
  any state. An inverter sits between the two stages of the pin synchronizer, as in the release's own
  synchronizers. The first stage samples the pin behind its input buffer ``input522``, which also feeds
  ``u_reg_reset.stage1``.
- ``core_idle_q`` takes an AND2 of its old next state and ``u_ingest.span_accepted``'s QN.
- The cells start at the old enable gate's place, the idle gate at ``core_idle_q``'s, and are legalized with
  every other cell locked. They land within 4.0 um of their start.
- The flops hang on ``clknet_leaf_45_clk`` and the scan enable net ``net7641`` of the nearest ``clk`` scan
  flop, ``u_sync_to_core.stage2[1]``. They follow it in ``clk`` chain 5, the pin synchronizer's first stage
  directly ahead of its second, and ``stall_gray[21]`` now follows ``enable_held``. That chain gains six flops
  and one hop changes. The other 16 chains are unchanged, and the stage fails if any chain differs from this.
- Nets whose pins changed lose their wires and are routed again with the incremental global route and the
  detailed router, and the fill is placed again around the new cells.
- Every new or rewired endpoint met its hold aim of 13 ps after routing, so no delay cell was added. The stage
  now also holds 25 ps of setup over the whole layout.

Cells changed
-------------

Every change is listed in ``eco1/eco1_changes.txt``. No cell of the release layout moved or was resized, and
one was removed. The stage fails when a cell moves or is resized.

=============================================  ====================  ======================================
cell                                           master                role
=============================================  ====================  ======================================
``u_regs._1939_``                              NOR2x2_ASAP7_75t_SL   removed, the old enable gate
``u_regs.eco1_enable_gate``                    NOR3x2_ASAP7_75t_SL   enable, drives ``_1659_``
``u_regs.u_sync_reg_pin.stage1$_DFF_P_``       SDFHx1_ASAP7_75t_L    pin synchronizer, first stage
``u_regs.u_sync_reg_pin.stage2$_DFF_P_``       SDFHx1_ASAP7_75t_L    pin synchronizer, second stage
``u_regs.hold_count[0..2]$_SDFFE_PP0P_``       SDFHx1_ASAP7_75t_L    hold counter, three flops
``u_regs.enable_held$_SDFF_PP0_``              SDFHx1_ASAP7_75t_L    count of 5 reached
``u_regs.eco1_pin_stage_inverter``             INVx1_ASAP7_75t_L     between the synchronizer's stages
``u_regs.eco1_hold_active_gate``               NOR2x1_ASAP7_75t_L    enable and pin both high
``u_regs.eco1_count0_inverter``                INVx1_ASAP7_75t_L     count bit 0, true value
``u_regs.eco1_count1_inverter``                INVx1_ASAP7_75t_L     count bit 1, true value
``u_regs.eco1_count_upper_gate``               NOR2x1_ASAP7_75t_L    count 4 or 5
``u_regs.eco1_count0_gate``                    OA21x2_ASAP7_75t_L    next count, bit 0
``u_regs.eco1_count1_term_gate``               AO32x1_ASAP7_75t_L    bit 1 toggles
``u_regs.eco1_count1_gate``                    AND2x2_ASAP7_75t_L    next count, bit 1
``u_regs.eco1_count_carry_gate``               NOR2x1_ASAP7_75t_L    carry into bit 2
``u_regs.eco1_count2_term_gate``               XNOR2x1_ASAP7_75t_L   bit 2 with the carry
``u_regs.eco1_count2_gate``                    AND2x2_ASAP7_75t_L    next count, bit 2
``u_regs.eco1_count_full_gate``                NOR3x1_ASAP7_75t_L    count 5
``u_regs.eco1_held_gate``                      AND2x2_ASAP7_75t_L    next ``enable_held``
``u_regs.eco1_idle_gate``                      AND2x2_ASAP7_75t_L    idle next state, transfer masked
=============================================  ====================  ======================================

Timing
------

The stage's own extraction, in the flow's functional constraints with ``scan_en`` free and in the shift
constraints, reads the whole layout unchanged within 0.01 ps. The enable's worst path ends at
``u_ingest.frag_ready_q`` and loses 10.8 ps to the NOR3, with 520 ps to spare at 870 ps::

   ECO1 before u_regs._1939_/Y                                  setup   531.14 ps  hold    49.37 ps
   ECO1 after u_regs.eco1_enable_gate/Y                         setup   520.31 ps  hold    53.42 ps
   ECO1 before u_regs.core_idle_q$_SDFF_PP0_/D                  setup   574.10 ps  hold    28.12 ps
   ECO1 after u_regs.core_idle_q$_SDFF_PP0_/D                   setup   555.31 ps  hold    29.71 ps
   ECO1 after u_regs.u_sync_reg_pin.stage2$_DFF_P_/SI           setup   741.29 ps  hold    14.58 ps
   ECO1 after u_regs.hold_count\[0\]$_SDFFE_PP0P_/SI            setup   745.38 ps  hold    14.60 ps

``enable_q``'s D pin reads 581.88 ps of setup before and after. The lowest hold among the new endpoints is
14.58 ps, on scan hops, and every D pin of the new flops has 20.7 ps or more.

Sign-off's slack and electrical groups (``--only slack,electrical``) passed on the ECO layout. Setup at the slow
corner fell from +52.5 ps to +44.9 ps. The new worst path runs from ``u_ingest.span_accepted``'s QN to
``u_regs.span_count[30]``, whose net now also reaches the idle gate 30 um away. The stage's own extraction did
not see this path as its worst and read +25.82 ps on another path before and after.

==============================  =========================  =========================
figure                          release 1.2 (r16)          final ECO (r19)
==============================  =========================  =========================
setup at SS, func               +52.5 ps                   +44.9 ps
hold at FF, func and shift      +11.8 ps                   +11.8 ps
ECO stage, setup at SS          +25.82 ps                  +25.82 ps
ECO stage, hold at FF           +12.73 ps                  +12.72 ps
ECO stage, hold at FF, shift    +12.73 ps                  +12.73 ps
enable path setup at SS         +531.14 ps                 +520.31 ps
cells added, removed, moved     0                          21, 1, 0
nets rerouted                   0                          31
router violations               0                          0
==============================  =========================  =========================

Routing
-------

The stage routed 28 nets again: the 20 new nets, the clock leaf, the scan enable net, the buffered
``reg_rst_n`` (``net522``), the two synchronizer outputs that the enable gate reads, ``_1659_``, the old idle
next state ``u_regs._1904_`` and ``span_accepted``'s QN net. The router also changed the wires of three
neighbours, ``u_regs._0001_``, ``u_regs._1166_`` and ``u_regs._1786_``. Detailed routing ended with 0
violations and 0 antenna violations. The ECO DEF has SHA-256 8155615e..., and a second run of ``make
flow-eco1`` at eight threads gave the same hash.

Checks run
----------

- ``make eco1-equivalence``, the ECO netlist against the patched RTL, EQUIVALENT (exit 0) in 13 s. No failing
  netlist was run against this version of the job.
- ``make eco1-scan-shift``: ``SCAN SHIFT PASS: 17 chains, 2142 cycles of 10.0 ns``, 11,759 of 11,759 scan
  flops in the chains.
- ``make eco1-netlist-x``: ``NETLIST X PASS``.
- Sign-off, ``--only frozen,equiv,rtl,routing,placement`` against the release's ``eco/6_final.def``. Equiv,
  rtl, routing and placement passed. Frozen failed on a first list. It named 66 logic changes (the registers
  behind the enable, ``surf_base`` and ``surf_pitch`` through the surface clock gate among them), the six new
  flops in the clock tree and the removed gate, and printed only the first five of each. A second run of
  ``--only frozen`` passed with this except list, and its listed item found no name without a change::

     u_ingest.frag_ready_q, u_regs.enable_q, u_regs.core_idle_q, u_regs.stall_gray[21],
     u_regs.surf_base[0] to u_regs.surf_base[31], u_regs.surf_pitch[0] to u_regs.surf_pitch[31],
     u_regs.u_sync_reg_pin.stage1, u_regs.u_sync_reg_pin.stage2, u_regs.hold_count[0],
     u_regs.hold_count[1], u_regs.hold_count[2], u_regs.enable_held,
     u_regs.u_sync_reg_pin.stage1$_DFF_P_, u_regs.u_sync_reg_pin.stage2$_DFF_P_,
     u_regs.hold_count[0]$_SDFFE_PP0P_, u_regs.hold_count[1]$_SDFFE_PP0P_,
     u_regs.hold_count[2]$_SDFFE_PP0P_, u_regs.enable_held$_SDFF_PP0_, u_regs._1939_

Not checked
-----------

- No whole sign-off was run, so crossings, drc, lvs, antenna, power, IR drop, gate-level simulation, the
  bench and the views are open for the ECO. The configuration's crossing list has no entry yet for the new
  ``reg_rst_n`` synchronizer ``u_regs.u_sync_reg_pin``, and the crossings check was not run.
- ``reg_rst_n`` into the new first stage is bounded by the functional constraints' ``set_max_delay`` of one
  ``reg_clk`` period, not one ``clk`` period. It reads 4,909 ps of slack.
- The whole sign-off group run with the final except list was not repeated, only ``--only frozen``.
- The project's clock tree, hold buffer and Vt share checks were not run on the ECO layout, and the views
  were not written from it.
