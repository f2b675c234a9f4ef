Baseline at 870 ps
==================

Release 1.2 closes the same block at 870 ps (1.15 GHz) on ``clk``. This record times the release 1.1 layout
(run r14, commit f0a6b52, final DEF SHA-256 bf0a5bac...) with the faster constraints of commit 9631201, and
then a full layout run of the release 1.1 RTL at 870 ps, before any change for the new grade.

Release 1.1 layout at 870 ps
----------------------------

``signoff run signoff/castro_cce.toml --only timing -j 8`` on the r14 layout with the 870 ps ``func.sdc``:

.. code-block:: text

   fail setup/func/SS: -0.024277 ns (at least 0), out_ready to u_output.out_addr[6]$_DFFE_PP_/D; 30 of 24938
        endpoints miss, by 0.2558 ns in all
   figures: period_ns=0.87 setup_slack_ns=-0.024277 hold_slack_ns=0.009485

Every other timing check passed. An own list of all endpoints under +40 ps at SS, from sign-off's database and
parasitics, sorts them into these classes:

===========================================  =========  =========  ===========================
class (start to end)                         under 0    under +40  worst
===========================================  =========  =========  ===========================
``out_ready`` to ``u_output.out_addr``       22         32         -24.3 ps
``out_ready`` to the beat clock-gate enables 3          4          -18.9 ps
``out_ready`` to the beat data registers     4          652        -5.8 ps
``u_planner.p1_slot`` to ``p2_total``,       0          4          +1.2 ps
``p2_entry``
``u_ingest.busy`` to ``complete_count``,     0          12         +1.6 ps
partial-buffer addresses, ``frag_ready_q``
scheduler, registers, other ingest paths     0          7          +26.7 ps
===========================================  =========  =========  ===========================

The worst path leaves ``out_ready`` at 742.6 ps (470 ps after the mean clock arrival) and passes an input
buffer, a hold buffer (``hold7836``, BUFx2, 38 ps), an inverter, an OA33 (56 ps), two inverters that drive 22
and 16 loads, an OA332 (61 ps), an inverter and an AO32 before ``out_addr[6]``, 327 ps in all against 307 ps
left. The RTL forms the next state of the output register for both outcomes of the handshake and lets
``out_ready`` pick one, but synthesis merged the pick into the enable and data logic of every bit, so the
port signal meets the decode of the load enables first and then a second level of selects. The beat data
registers take 1,024 bits whose select depends on ``out_ready`` through the same decode.

The planner's loop compares the slot in P1 with the one in P2 before it can choose the base total, and only
then adds, compares with the budget and picks the entry, all in one cycle. ``u_ingest.busy`` reaches the
partial-buffer addresses and ``frag_ready_q`` through the slot search. These last two classes had about 70 ps
to spare at 943 ps, and repair at 870 ps can close them.

Release 1.1 RTL through the flow at 870 ps
------------------------------------------

``make flow-final flow-eco THREADS=8`` at commit 9631201 (release 1.1 RTL, 870 ps constraints) took 2 min 12 s.
The ECO stage read setup at -39.6 ps on the release 1.1 layout and +17.7 ps on this one. Sign-off's timing
groups (``--only timing,crossings -j 4``) all passed on it:

.. code-block:: text

   figures: period_ns=0.87 setup_slack_ns=0.028246 hold_slack_ns=0.011643 timed_endpoints=49246

=====================================  ====================  ====================
figure                                 r14 layout at 870 ps  flow run at 870 ps
=====================================  ====================  ====================
setup at SS                            -24.3 ps              +28.2 ps
endpoints under +40 ps                 711                   25
hold, worst (FF)                       +9.5 ps               +11.6 ps
SLVT share                             not measured          7.51%
hold buffers                           2,295                 2,517 (scan hop 880)
global route after repair              5 edges over          5 edges over
=====================================  ====================  ====================

Of the 25 endpoints under +40 ps, 24 start at ``out_ready`` (+28.2 ps at worst), and the planner's
``p2_slot`` to ``p2_entry`` is the only register path (+42.3 ps). The flow alone therefore meets the 25 ps goal by
3 ps, all of it on one port, so the ``out_ready`` logic is restructured in the RTL rather than left to repair.
Both figures are from layouts routed at a thread count of 8, and the power, IR drop and clock tree were not
measured on them.
