Castro-CCE integration notes
============================

Castro-CCE is one flat ASAP7 hard macro, ``castro_cce``, that sits beside the
tile buffer of a render output unit. It takes 4x2-pixel spans on its west edge,
writes each compressed 8x8 block as four 256-bit beats to the L2 write port on
its east edge, and is configured through a register port on the south edge. It
runs on the core clock ``clk`` at 870 ps (the 1.15 GHz grade, which also
serves the 1.06 GHz grade at 943 ps) and on the register clock ``reg_clk`` at
5 ns, which is asynchronous to ``clk``. The ports, registers, resets and
their cycle bounds are specified in the interface document (Castro-CCE
interface), and the function in the specification (Castro-CCE specification).

We give here what chip integration needs to place, connect, time and test the
block. The outline, pins and power grid were measured on the final layout of
commit cc36e1e (release 1.0, run r09), and every later release keeps them.
Figures of the clocks, the port budgets and the power name the run and release
that measured them, run r26 for release 1.4. Release 1.5 changes signal wires
alone (Hand-off views), so release 1.4's figures of the clocks, the port
budgets and the supply hold for it, except the power (run r28).

Outline and layers
------------------

The abstract is a ``CLASS BLOCK`` macro of 237.33 x 158.22 um (37,550 um2),
with its origin at the lower-left corner (run r09, commit cc36e1e). The
render output unit abuts the west edge, and the L2 write port lies across the
core to the east. The block routes its signals on M1 to M7 and its power mesh
on M8 and M9. The abstract obstructs M1 to M8 over the whole outline, so the
top must route nothing over the block on those layers. On M9 the top may only
lay straps of the same net on the block's straps, or put bumps on them.

Note that the ``area`` attribute of the timing models (17,072.8 um2) is not
the outline. Floorplanning must take the size from the abstract.

Pins
----

Each signal pin is 0.084 um deep from the die edge and 0.024 um wide, on a
pitch of 0.48 um. Buses are in bit order, bit 0 first in the direction given.
The positions are pin centres from the abstract (run r09, commit cc36e1e).

=====  =====  ==========================================  ====================
edge   layer  pins, in order                              position (um)
=====  =====  ==========================================  ====================
west   M4     ``frag_valid``, ``frag_ready``,             y = 9.516 to 148.716,
              ``frag_span[2:0]``, ``frag_rate[5:0]``,     south to north
              ``frag_addr[23:0]``, ``frag_data[255:0]``
east   M4     ``out_valid``, ``out_ready``,               y = 9.756 to 148.476,
              ``out_addr[31:0]``, ``out_data[255:0]``     south to north
south  M5     ``scan_in[16:0]``                           x = 88.668 to 96.348
south  M5     ``scan_en``, ``rst_n``, ``reg_rst_n``,      x = 96.828 to 98.748
              ``reg_req``, ``reg_write``
south  M5     ``reg_addr[7:0]``                           x = 99.228 to 102.588
south  M5     ``reg_wdata[31:0]``                         x = 103.068 to 117.948
south  M5     ``clk``                                     x = 118.428
south  M5     ``reg_clk``                                 x = 118.908
south  M5     ``reg_ack``, ``reg_rdata[31:0]``            x = 119.388 to 134.748
south  M5     ``scan_out[16:0]``                          x = 135.228 to 142.908
=====  =====  ==========================================  ====================

On the south edge the pins run west to east in the order of the rows.

Supply
------

``VDD`` and ``VSS`` are each 28 straps on M9, 1.2 um wide on a pitch of
8.4 um. The ``VSS`` straps have their left edges at x = 3.02 + 8.4k um and the
``VDD`` straps at x = 7.22 + 8.4k um (k = 0 to 27), so the nets alternate at
4.2 um. The straps run from y = 1.04 um (``VSS``) and 1.071 um (``VDD``) to
about y = 157.15 um (run r09, commit cc36e1e). The rails are on M1 and M2 and
reach the straps through via stacks.

The sign-off configuration names no power sources, so the IR check feeds each
net over its 28 M9 straps, held at the ideal supply along their whole length.
It runs in the functional mode at the typical corner, with the activity of the
testbench's sustained workload (``test=workload``) and the SRAM power of the
specification's estimates (3 mW per ``fakeram_256x128``, 2 mW per
``fakeram7_64x256``, 1 mW per ``fakeregfile_64x64``).

In release 1.4 (run r26, 870 ps) the block's own static drop is 1.66% on
``VDD`` (11.6 mV) and 2.36% on ``VSS`` (16.5 mV), with 63.19 mW in total.
Release 1.2 read 1.66% and 2.35% at 63.33 mW (run r16).
Release 1.1 read 1.59% and 2.21% at 59.53 mW (run r13, 943 ps). Release 1.0
read 2.65% and 2.76% at 71.85 mW (run r09).

These are estimates, because the SRAM power is. The drop in the top's grid down
to the block's straps adds to them. If the chip holds the specification's 3% per
rail as a total, that leaves the top 1.34% on ``VDD`` and 0.64% on ``VSS``.

Clocks
------

The two clocks have their own trees, each built from its pin at the middle of
the south edge. The table gives the clock arrivals at the block's registers,
from a flat timing of the hand-off netlist and parasitics in the views check
(release 1.1 layout, run r13). The release 1.4 means are 229.0 ps at SS and
138.6 ps at FF on ``clk`` and 75.7 ps and 46.4 ps on ``reg_clk`` (run r26),
and release 1.2's were 241.5, 145.8, 74.8 and 46.0 ps (run r16). The rest of
the table was not measured again. Arrivals count from an ideal edge at the pin,
because the views leave the clock pins undriven, and carry the 5% derate
(early 0.95, late 1.05). The mean register arrival is the one that the
hand-off constraints resolve, midway between early and late. The insertion rows
are what the timing models carry, without derate.

==============================================  ================  ================
figure (ps)                                     SS                FF
==============================================  ================  ================
``clk`` mean register arrival                   231.7             139.1
``clk`` flops (11,327), early                   204.3 to 225.5    120.1 to 137.4
``clk`` flops, late                             238.2 to 261.2    137.8 to 158.2
``clk`` SRAM clock pins, early                  166.7 to 187.2    102.6 to 115.3
``clk`` SRAM clock pins, late                   192.1 to 214.0    118.0 to 131.8
``clk`` insertion in the model, no derate       175.6 to 248.7    108.0 to 150.7
``reg_clk`` mean register arrival               77.1              47.5
``reg_clk`` flops (421), early                  68.8 to 71.2      42.0 to 44.9
``reg_clk`` flops, late                         82.2 to 85.5      49.2 to 53.1
``reg_clk`` insertion in the model, no derate   72.4 to 81.4      44.2 to 50.6
==============================================  ================  ================

The SRAM clock pins are early on purpose. Each pin has a clock gate of its own,
enabled by that pin's accesses, with a BUFx12 after it at the pin. The gate
hangs from a tap buffer on a level of the tree that leads the earliest register
launching into its SRAM by at least 25 ps at SS, because the SRAM inputs need
about 50 ps of hold. A gated macro clock pin toggles only in the cycles that
access it, so a top that estimates power from the block's clock pin alone
overstates the macros.
The models give the insertion against the slew at ``clk``. At SS it grows from
175.6 to 248.7 ps at 0 ps to 186.9 to 260.1 ps at 40 ps. The pin loads are
6.77 fF on ``clk`` and 5.44 fF on ``reg_clk`` at SS.

The project's own clock-tree check drives ``clk`` with a ``BUFx4_ASAP7_75t_L``
as the functional constraints do, so its figures include 13.1 ps at SS from the
clock edge to the first cells on the ``clk`` net. It measures an
insertion of 278.9 ps and a skew of 31.3 ps at SS, and 165.1 ps and 22.7 ps at
FF, against the specification's 350 ps and 80 ps (release 1.4, run r26).
Release 1.2 measured 292.7 ps and 30.2 ps at SS, and 174.3 ps and 19.2 ps at
FF (run r16).
Release 1.1 measured 280.1 ps and 25.0 ps at SS, and 165.0 ps and 18.9 ps at
FF (run r13). In
release 1.0 it measured 311.5 ps and 63.1 ps at SS, because six macro clock
buffers hung directly on one branch of the tree. The sign-off command reads a
skew of 26.5 ps, and holds the port registers within 12.4 ps of their mean at
SS (limit 43.5 ps, 5% of the 870 ps period) in release 1.2 (run r16) and
within 13.7 ps in release 1.4 (run r26), against
21.8 ps and 10.0 ps in release 1.1 and 59.0 ps and 29.0 ps in release 1.0.

The top should balance its registers at the block's ports to the block's mean
register arrival, 229.0 ps at SS and 138.6 ps at FF behind the ``clk`` pin in
release 1.4, because the port budgets count from it.

Port budgets
------------

Each budget is the time outside the block, counted from the mean arrival of
the port's clock at the block's registers, late (``-max``) and early (``-min``).
The early budget is 0 on all ports. The hand-off constraints resolve the mean
arrival into numbers, taking the late bounds from the SS mean (229.0 ps on
``clk``, 75.7 ps on ``reg_clk`` in release 1.4) and the early bounds from the
FF mean (138.6 ps and 46.4 ps). Release 1.2 had 241.5, 74.8, 145.8 and
46.0 ps, and release 1.1 had 231.7, 77.1, 139.1 and 47.5 ps. An input delay is then the budget plus the mean and an
output delay the budget less the mean. The figures below are those of
``castro_cce_func.sdc`` of release 1.2 (run r16). The committed view
constraints hold release 1.4's, which follow from the same budgets and the
means above. The scan ports' functional
budget is half the period, 435 ps at 870 ps (471.5 ps in release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - ports
     - clock
     - budget (ps)
     - ``-max`` (ps)
     - ``-min`` (ps)
   * - ``frag_valid``, ``frag_data``, ``frag_addr``, ``frag_span``, ``frag_rate``
     - ``clk``
     - 380 in
     - 621.5
     - 145.8
   * - ``frag_ready``
     - ``clk``
     - 380 out
     - 138.5
     - -145.8
   * - ``out_valid``, ``out_data``, ``out_addr``
     - ``clk``
     - 470 out
     - 228.5
     - -145.8
   * - ``out_ready``
     - ``clk``
     - 470 in
     - 711.5
     - 145.8
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2,200 in
     - 2,274.8
     - 46.0
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,200 out
     - 2,125.2
     - -46.0
   * - ``scan_en``, ``scan_in[15:0]``
     - ``clk``
     - 435 in
     - 676.5
     - 145.8
   * - ``scan_out[15:0]``
     - ``clk``
     - 435 out
     - 193.5
     - -145.8
   * - ``scan_in[16]``
     - ``reg_clk``
     - 2,500 in
     - 2,574.8
     - 46.0
   * - ``scan_out[16]``
     - ``reg_clk``
     - 2,500 out
     - 2,425.2
     - -46.0

In the shift mode both clocks run at 10 ns and each port has half the period,
5,000 ps, outside the block. ``castro_cce_shift.sdc`` gives inputs on ``clk``
5,241.5 ps and 145.8 ps, outputs on ``clk`` 4,758.5 ps and -145.8 ps, and on
``reg_clk`` (the register port and chain 16) 5,074.8 ps and 46.0 ps for inputs
and 4,925.2 ps and -46.0 ps for outputs (release 1.2, run r16).

The reset pins are asynchronous. Each is bounded by one period of its own clock
from the pin (870 ps for ``rst_n``, 5,000 ps for ``reg_rst_n``, 10,000 ps for
both in the shift mode), and has no hold check. Paths between ``clk`` and
``reg_clk`` inside the block are bounded by one ``clk`` period (870 ps) without
clock latency in the functional mode and by the 10 ns shift period in the shift
mode, and have no hold check. The reason for each exception is written beside it in the
functional constraints.

Margins at the top
------------------

The views check puts a flop of the top (``DFFHQNx1_ASAP7_75t_L``) on every
port, clocks it so that the neighbour takes its whole budget, and times the
block flat. The table gives the worst slack by port group (run r09, commit
cc36e1e). The top flop's own timing comes on top of the budget, so the slack
is what is left after both.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``frag_valid``
     - 96.6
     - 103.3
   * - ``frag_data``, ``frag_addr``, ``frag_span``, ``frag_rate``
     - 294.4
     - 51.3
   * - ``frag_ready``
     - 234.8
     - 102.9
   * - ``out_valid``
     - 219.9
     - 56.0
   * - ``out_data``, ``out_addr``
     - 219.0
     - 20.5
   * - ``out_ready``
     - 22.7
     - 68.0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 2,237.1
     - 42.2
   * - ``reg_ack``, ``reg_rdata``
     - 361.0
     - 35.3
   * - ``scan_in``
     - 160.7
     - 51.3
   * - ``scan_out``
     - 207.0
     - 18.1

``out_ready`` has the least budget inside the block, 400 ps at 870 ps. Inside
the block it only selects between next states of the four-beat output register
that are formed for both of its levels, and it reaches no clock gate. On the
release 1.2 layout its worst endpoint has +82.9 ps at SS (run r16), and the
table above is from release 1.0 (run r09). The L2 side must keep ``out_ready`` within its 470 ps.

Sign-off's worst hold slack is +11.9 ps at FF, from ``u_ingest.i2_data[170]``
to the write data of a partial-buffer SRAM (run r09). It is an estimate,
because the SRAM views are typical only. The worst hold between flops is
+12.0 ps at FF, on a scan hop between two synchronizer flops, and the worst at
SS is +28.8 ps. A top that times the block flat reads hold inside it 4 to 6 ps
worse than the block alone, which leaves about 6 ps. The block's flat timing
uses 28 ps of setup and 8 ps of hold uncertainty, and the top should keep them
when it times the block flat.

Resets, enable and programming
------------------------------

Both resets are asynchronous at their pins and synchronized inside, each in its
own domain. As soon as a reset pin is low, the handshake outputs of its port
fall (``frag_ready`` and ``out_valid`` with ``rst_n``, ``reg_ack`` and
``reg_rdata`` with ``reg_rst_n``), so no port completes a transfer while its
logic is in reset. The minimum length of each reset, alone or with the other,
what a reset of one domain alone does, and the cycle bounds seen at the ports
after each edge of a reset, are given in the interface document (Castro-CCE
interface, section Resets). The points that matter most to the top are these:

* After ``rst_n`` rises with ``CTRL.enable`` set, ``frag_ready`` rises after
  the third ``clk`` edge, without a register access.
* After ``reg_rst_n`` rises, a request held high is sampled at the third
  ``reg_clk`` edge and acknowledged at the fourth.
* A reset of the core alone loses every block inside it. The render output
  unit must be reset with the core, or send every block that it had open
  again, all eight spans. A block whose remaining spans arrive alone never
  completes and keeps its slot, and ``STATUS.idle`` stays 0 until the next
  core reset.
* A reset of the register port alone clears ``CTRL.enable`` and the surface
  registers, so the core stops taking spans and drains its complete blocks.
  Open blocks wait until software writes ``SURF_BASE`` and ``SURF_PITCH``
  again, with the enable low and without waiting for ``STATUS.idle``, and sets
  ``CTRL.enable``, or until a core reset.
* A register transfer that ``reg_rst_n`` cuts is abandoned. The host
  captures ``reg_ack`` at the ``reg_clk`` edge after the one that raised it,
  as the port's output budget gives. A write of 1 to ``CTRL.enable`` or of
  ``SURF_*`` cut before that capture never reaches the core, and a write whose
  ``reg_ack`` the host captured is complete. This needs the ``reg_clk`` period
  to be shorter than seven ``clk`` periods less the pin's path, which holds
  for 5 ns with ``clk`` at 870 or 943 ps. A slower register clock or a core
  clock faster than about 780 ps needs a longer hold in the block.

Each of these bounds is one edge later when a synchronizer's first stage
resolves late.

Software runs a surface in this order (Castro-CCE interface, section
Surfaces):

#. Write ``SURF_BASE`` and ``SURF_PITCH`` while ``CTRL.enable`` is low and
   ``STATUS.idle`` is set.
#. Set ``CTRL.enable``. The core takes both surface registers when its
   enable rises, and ``frag_ready`` follows at the eleventh ``clk`` edge after
   the ``reg_clk`` edge that raises ``reg_ack``, or the twelfth.
#. Once the render output unit has sent the last pixel of the surface, clear
   ``CTRL.enable`` and wait for ``STATUS.idle`` before the next surface.

The surface registers reach the core without a synchronizer. A write while the
enable is set is stored and taken at the next enable rise, but it is not
allowed while ``rst_n`` is low and for 1 ``reg_clk`` cycle after it rises,
because the core then takes them in each cycle (Castro-CCE interface, section
Requests that meet). The register map and the four-phase handshake are in the
interface document (Castro-CCE interface, section Register port).

Scan
----

Every flop is a scan flop. There are 17 chains, 16 on ``clk`` and chain 16 on
``reg_clk``, with chain i from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at
100 MHz on both clocks with ``scan_en`` high. While ``scan_en`` is high every
clock gate is open and every SRAM enable is held low, so shifting leaves the
memory contents alone (Castro-CCE specification, section Scan). Functional
operation after a shift starts from a reset.

The chains are first stitched after placement and then stitched again by clock
leaf after the clock tree. Within a chain the leaves are taken from the latest
clock arrival to the earliest, so that few shift hops need hold buffers.
No chain ends on the first stage of a synchronizer. The scan trace of the final
layout gives these lengths (run r09, commit cc36e1e). A chain that inverts
delivers at ``scan_out`` the complement of what entered ``scan_in`` as many
cycles earlier as the chain is long.

=====  ===========  =====  ========
chain  clock        flops  inverts
=====  ===========  =====  ========
0      ``clk``      709    yes
1      ``clk``      707    yes
2      ``clk``      705    yes
3      ``clk``      705    yes
4      ``clk``      727    yes
5      ``clk``      685    yes
6      ``clk``      709    yes
7      ``clk``      726    no
8      ``clk``      709    yes
9      ``clk``      704    no
10     ``clk``      713    yes
11     ``clk``      714    no
12     ``clk``      698    no
13     ``clk``      701    yes
14     ``clk``      695    yes
15     ``clk``      720    no
16     ``reg_clk``  421    yes
=====  ===========  =====  ========

The chains hold 11,748 scan flops. The longest is chain 4 with 727 flops. The
scan shift simulation of the final netlist shifted all chains through in 2,181
cycles of 10 ns without a wrong bit (run r09, commit cc36e1e).

``scan_en`` is a constant in both modes of the block's constraints (0 in
``func``, 1 in ``shift``), so no check of the block times its own spread. We
timed it once on the hand-off netlist and parasitics of commit cc36e1e, without
derate. It reaches the 11,844 scan-enable pins of the flops and clock gates
68.8 to 250.2 ps after its pin at SS and 42.4 to 153.5 ps at FF. No project
check repeats that figure. A test controller must allow for this spread when
``scan_en`` changes between shift and capture.

Hand-off views
--------------

The views are written from the final layout of release 1.5, the metal-only
ECO on release 1.4's final layout (run r28). The abstract,
the timing models and the constraints are committed in ``views/``. They are
what a top reads, and the sign-off command checks that they match the ones
rebuilt from the layout. The netlists, parasitics and GDS are built into
``build/views/`` and never committed.

========================  =====  =========  ===========================  =========  =============================
view                      mode   corner     file                         kept       written by
========================  =====  =========  ===========================  =========  =============================
abstract                                    ``castro_cce.lef``           committed  ``flow/views_abstract.tcl``
timing model              func   SS         ``castro_cce_SS.lib``        committed  ``tools/views_timing.tcl``
timing model              func   FF         ``castro_cce_FF.lib``        committed  ``tools/views_timing.tcl``
timing model              shift  SS         ``castro_cce_shift_SS.lib``  committed  ``tools/views_timing.tcl``
timing model              shift  FF         ``castro_cce_shift_FF.lib``  committed  ``tools/views_timing.tcl``
constraints               func   SS and FF  ``castro_cce_func.sdc``      committed  ``flow/views_sdc.tcl``, from
                                                                                    ``tools/views_arrival.tcl``
constraints               shift  SS and FF  ``castro_cce_shift.sdc``     committed  ``flow/views_sdc.tcl``, from
                                                                                    ``tools/views_arrival.tcl``
netlist                                     ``castro_cce.v``             built      ``flow/views_netlist.tcl``
netlist with supply pins                    ``castro_cce_pg.v``          built      ``flow/views_netlist.tcl``
parasitics                       SS and FF  ``castro_cce.spef``          built      ``flow/views_parasitics.tcl``
layout                                      ``castro_cce.gds``           built      copy of the final GDS
========================  =====  =========  ===========================  =========  =============================

Release 1.5 changes only signal wires on M2 to M7 and their vias inside the
block. Three spare gates of release 1.4's layout now form the plan file's read
enable, and every cell, the fill, the clock tree and the supply mesh on M8
and M9 stay as they were (the sign-off command's frozen check, run r28). A top
that holds release 1.4 takes the following again:

* the netlists ``castro_cce.v`` and ``castro_cce_pg.v``, in which three spare
  gates are connected and one NOR2 has lost its load;
* the parasitics ``castro_cce.spef``, in which 12 nets are routed again;
* the GDS, whose M2 to M7 and vias change around spare cluster 13;
* the four timing models, whose delays and checks move by at most 0.26 ps
  against release 1.4's (run r28), with the same arcs.

The abstract and the two view constraint files are equal byte for byte to
release 1.4's (run r28), so floorplan, pins and port budgets stay as they
were. The clock tree and the power grid are release 1.4's, because no clock or
supply wire changed.

A top times each mode with that mode's constraints and models, the
functional mode with ``castro_cce_func.sdc`` and ``castro_cce_SS.lib`` or
``castro_cce_FF.lib``, and scan shift with ``castro_cce_shift.sdc`` and
``castro_cce_shift_SS.lib`` or ``castro_cce_shift_FF.lib``. Each model is
written from its mode's view constraints with one corner loaded. The
functional models keep the names that they had in release 1.1, so a top that
reads them needs no change. The abstract, the netlists and the GDS serve both
modes.

ASAP7 has one set of extraction rules, so one parasitics file,
``castro_cce.spef``, serves the slow and the fast corner, as in sign-off. The
corners differ only in the cells' Liberty. The constraints take their late
bounds from the SS mean clock arrival and their early bounds from the FF mean,
as given under Port budgets.

The models and constraints are written for the 1.15 GHz grade, with ``clk`` at
870 ps, and the same views serve the 1.06 GHz grade (943 ps). The models carry
no clock period, only the block's own minimum period on ``clk``, and the port
budgets are fixed times. A top at 943 ps can keep the view constraints, whose
scan-port budgets and bounds on ``rst_n`` and the clock crossings follow
870 ps and are then tighter than that grade needs.

``scan_en`` is held in both modes (0 in ``func``, 1 in ``shift``), so no model
has an arc on it. Note that a top that times the block flat in the shift mode
must not hold ``scan_en`` at 1 on the clock gates' test enables in OpenSTA.
That timer passes no rising edge through an ``ICGx1`` whose enable or test
enable is constant, and most flops and every macro of the block then lose
their clock.

Release 1.4 lays the block out again from RTL in the outline, pins, pin order
and macro places of release 1.3. A top that integrated release 1.3 keeps the
abstract ``castro_cce.lef``, whose outline, pins, pin order and pin shapes
``make lef-check`` finds equal to release 1.3's (the obstructions and antenna
figures may differ), and the ports and clocks. It must take these again:

* the netlists, the parasitics and the GDS of the new layout, which also holds
  the spare cells (instances ``spare_*``, Castro-CCE specification, Spare
  cells);
* the four timing models, and the functional view constraints, which add a
  bound of half a ``clk`` period from ``reg_rst_n`` to ``clk`` and carry the
  new mean clock arrivals in their port budgets.

Software and the register host see the changes of the interface document
(Castro-CCE interface, sections Fragment input and Resets). ``frag_ready``
rises at the eleventh ``clk`` edge after a write that sets ``CTRL.enable``,
three edges later than in release 1.3, and the host captures ``reg_ack`` at the
rising edge of ``reg_clk``, as the constraints always described.

From a clean checkout, the views are built and checked as follows:

.. code-block:: sh

   make flow-final      # synthesis and the layout flow to the routed GDS
   make flow-eco        # the ECO stage on the routed database
   make views           # all views into build/views, with build/views/SHA256SUMS
   make views-check     # the models and the abstract against flat timing
   make views-update    # copy the abstract, models and constraints into views/

Each view is also a target of its own, named by its path (for example
``make build/views/castro_cce_SS.lib``), and is rebuilt from the final layout
with what it depends on. ``make signoff`` runs the first four commands, the
sign-off command, the project's own checks and ``make lef-check``.

The views check times a top with a flop on each port, in both modes at SS and
FF, once on that mode's models and the abstract and once flat on the netlist
and parasitics. It takes the periods, the port budgets and the held ports from
the mode's constraints, so a new period needs no edit of the check. It also
compares every port delay and mean clock arrival in the view constraints with
the ones that the flat run of the same mode gives, and fails on a difference
above 5 ps. In release 1.1 it compared 2,800 figures in the functional mode
alone and passed with a worst difference of 2.19 ps (run r13), and 4.61 ps in
release 1.0 (run r09).

The release record in ``runs/`` gives the SHA-256 of the built GDS, netlists
and parasitics of the released layout. The view GDS is written again without
the time stamps that the flow's GDS keeps in every structure header, so two
builds of one commit give the same sums.

Derivative in the 2:3 outline
-----------------------------

``castro_cce_ns`` is the same function as release 1.5, laid out for a chip
that puts the render output unit north of the encoder and the L2 write port
south of it (Castro-CCE specification, Derivative floorplan in a 2:3 outline).
It keeps the module name ``castro_cce``, its ports, modes, constraints and
port budgets, so a chip takes either layout and not both. Its views are in
``views/ns/`` and are built into ``build/ns/views/`` by ``make ns-views``. The
figures below come from run r32.

The die is 158.22 x 237.33 um, with its origin at the lower-left corner. The
layers are those of ``castro_cce``. The supply pins are the M9 straps, 18 of
VDD and 19 of VSS, 1.2 um wide and 8.4 um apart for each net, running north to
south over the whole height. Each signal pin is 0.084 um deep from the die
edge, on a pitch of 0.48 um, bit 0 first in the direction given. The positions
are pin centres from the abstract.

=====  =====  ==========================================  ====================
edge   layer  pins, in order                              position (um)
=====  =====  ==========================================  ====================
north  M5     ``frag_valid``, ``frag_ready``              x = 9.516, 9.996
north  M5     ``frag_span[2:0]``, ``frag_rate[5:0]``,     x = 10.476 to 25.836
              ``frag_addr[23:0]``
north  M5     ``frag_data[255:0]``                        x = 26.316 to 148.716
south  M5     ``out_valid``, ``out_ready``                x = 9.756, 10.236
south  M5     ``out_addr[31:0]``                          x = 10.716 to 25.596
south  M5     ``out_data[255:0]``                         x = 26.076 to 148.476
west   M4     ``scan_out[16:0]``, north to south from     y = 102.108 to
              bit 0                                       94.428
west   M4     ``reg_rdata[31:0]``, north to south from    y = 117.468 to
              bit 0                                       102.588
west   M4     ``reg_ack``                                 y = 117.948
west   M4     ``reg_clk``, ``clk``                        y = 118.428, 118.908
west   M4     ``reg_wdata[31:0]``, south to north from    y = 119.388 to
              bit 31                                      134.268
west   M4     ``reg_addr[7:0]``, south to north from bit  y = 134.748 to
              7                                           138.108
west   M4     ``reg_write``, ``reg_req``, ``reg_rst_n``,  y = 138.588 to
              ``rst_n``, ``scan_en``                      140.508
west   M4     ``scan_in[16:0]``, south to north from bit  y = 140.988 to
              16                                          148.668
=====  =====  ==========================================  ====================

Both clocks enter at the middle of the west edge, and each tree is built from
its pin. The project's clock-tree check measures an insertion of 283.1 ps and
a skew of 39.0 ps at SS, and 167.3 ps and 23.8 ps at FF, against 350 and
80 ps. The mean register arrival of ``clk`` is 227.4 ps at SS and 138.2 ps at
FF, and that of ``reg_clk`` 75.7 ps and 46.0 ps, from the views' flat timing
without the driving cell. The top should balance its registers at the ports
to those means, because the port budgets count from them. The sign-off command
holds the port registers within 15.1 ps of their mean at SS (limit 43.5 ps).

What differs from ``castro_cce``:

* the outline and the pin edges above. The order within each bus is the same.
* the output buffer's write data reach it from the channel between its two
  macros, so the layout has no feed buffers.
* two spare scan flops on ``reg_clk`` stand in each of clusters 3 and 4,
  beside the register unit, as well as the 102 on ``clk``. Chain 16 holds 425
  flops (``castro_cce``: 421).
* setup at SS is +42.8 ps and hold at FF +11.7 ps at sign-off, the static drop
  1.81% on VDD and 1.82% on VSS, and the power at the workload 62.30 mW (all
  estimates where they rest on the SRAM views).

The port budgets, the resets, the register programming and the scan protocol
are those of the sections above.

Derivative with one macro per partial-buffer bank
-------------------------------------------------

``castro_cce_wb`` is release 1.5's function for a chip whose memory set has a
256-bit-wide, 256-entry macro (Castro-CCE specification, Derivative with one
macro per partial-buffer bank). Each bank of the partial-block buffer is one
``fakeram7_256x256``, so the block holds six SRAM macros instead of eight. It
keeps the module name ``castro_cce``, its ports, modes, port budgets and
castro_cce's outline, so a chip takes it in castro_cce's place, and takes one
of the two, not both. Its views are in ``views/wb/`` and are built into
``build/wb/views/`` by ``make wb-views``. Its constraints are
``constraints/wb/``, castro_cce's with the partial buffer's macro renamed,
which ``make wb-constraints-check`` compares with their generator's output.
The figures below come from run r38.

What a top sees unchanged:

* the die (237.33 x 158.22 um), the layers, the supply pins and every signal
  pin's edge, layer, place and shape. ``make wb-lef-check`` finds the abstract's
  outline, 697 pins, their order and shapes equal to release 1.4's. Its
  obstructions are equal as well, because the abstract blocks the whole die
  on every layer.
* the port budgets, the resets, the register programming and the scan
  protocol of the sections above, and the two modes' constraints.

What differs:

* the macro list. The GDS holds two ``fakeram7_256x256`` (33.25 x 84.0 um, at
  x = 18.0 and 67.25 um, y = 37.008 um), the two ``fakeram7_64x256`` and the
  two ``fakeregfile_64x64``, and no ``fakeram_256x128``. A top that merges the
  macros' GDS or counts their power needs the 256x256 macro's views.
* the timing models and the view constraints, which are written from the
  derivative's own layout. Their arcs are the same, and their delays and port
  budgets differ by the layout. The views check finds them within
  0.64 ps of flat timing over 5,580 figures.
* the clock tree. The project's clock-tree check measures an insertion of
  284.4 ps and a skew of 30.7 ps at SS, and 167.3 ps and 19.5 ps at FF,
  against 350 and 80 ps. The mean register arrival of ``clk`` is 238.3 ps at
  SS and 142.2 ps at FF, and that of ``reg_clk`` 73.1 ps and 44.6 ps, from the
  views' flat timing without the driving cell. The top should balance its
  registers at the ports to those means, because the port budgets count from
  them. The sign-off command holds the port registers within 12.5 ps of their
  mean at SS (limit 43.5 ps).
* two spare scan flops on ``reg_clk`` stand in each of two clusters beside the
  register unit, as in ``castro_cce_ns``.
* setup at SS is +73.3 ps and hold at FF +12.1 ps at sign-off, the static drop
  1.66% on VDD and 2.16% on VSS, and the power at the workload 56.56 mW. The
  256x256 macro's Liberty charges each access the energy of one 256x128, so
  the buffer's two macros read 5.9 mW where castro_cce's four read 12.0 mW.
  The drop takes 6 mW per bank from the limits. Each of these is an estimate
  where it rests on the SRAM views.

Known limits
------------

* The SRAM and register-file views exist at the typical corner only. Timing
  derates them by 10% instead of 5%, and each figure on a path through an
  SRAM, the worst hold path included, is an estimate. So are the power and
  the IR drop.
* The block is built at 8 lanes. ``LANES`` from 5 to 7 would run at the
  4-lane rate of one block every 16 cycles (Castro-CCE specification,
  section Throughput).
* The timing models carry an attribute of their own, ``ways_through``, on 37
  pins. It is declared with ``define`` so that a standard reader accepts it,
  but it is not a standard attribute and a top flow must not depend on it.
* The models hold each clock-to-output arc, and each arc from a reset pin to
  an output, twice. The late times stand in a plain group and the early times
  in a group with ``sdf_cond : "1'b1"``. A top timer must take the smallest of
  parallel arcs for hold, or it reads the late times and hold becomes
  optimistic.
* The timing models leave out the exceptions with ``-through`` or ``-to``,
  which are the bounds and hold exceptions between ``clk`` and ``reg_clk``.
  Those paths lie inside the block, so they matter only when the top times the
  block flat, which it must then do with the hand-off constraints.
* In release 1.0, ``scan_in[15]`` agreed within 4.61 ps at FF setup, close to
  the bound of 5 ps. No port is left out of the check.
* Each bound of the hand-off constraints is exact at its own corner and about
  93 ps off at the other (231.7 against 139.1 ps on ``clk``). That is
  optimistic for output setup at FF and output hold at SS. A top that checks
  those must use the mean arrival of the corner that it times.
* The shift-mode models hold ``scan_en`` high and carry the same port arcs as
  the functional ones, because the scan flops keep their data setup arcs
  whatever ``scan_en`` is. ``scan_en`` itself has no arc in any model and is
  timed in neither mode (see Scan).
* The views leave ``clk`` and ``reg_clk`` undriven, so the model's clock
  figures start at the pin. The project's own clock-tree check includes the
  driving cell of the functional constraints, which is why its insertion is
  higher.
* The GDS places the three SRAM macros (``fakeram_256x128``,
  ``fakeregfile_64x64``, ``fakeram7_64x256``) by reference only and holds no
  layout for them, because the PDK ships only their abstracts. A chip GDS
  merge must supply them.
