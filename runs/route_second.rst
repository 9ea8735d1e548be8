Second route, GDS and ECO
=========================

Commit ``80e6953`` (flow scripts) on the second global route (``grt_second.rst``): ``make route`` and ``make gds`` in ``build/flow``, then two ECO rounds. Timing figures marked "one corner" come from one corner loaded at a time with the extracted SPEF of the flow's ``parasitics.tcl``, in mode ``func``; sign-off figures are ``signoff run`` on the base layout.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27136.     (first pass)
   [INFO DRT-0199]   Number of violations = 10224.
   ...
   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Took 3769 seconds: detailed_route ... -droute_end_iter 64
   [INFO ANT-0002] Found 1 net violations.        (after the first antenna round)
   [INFO ANT-0002] Found 0 net violations.        (after the second)

1 h 28 min at 8 threads, 0 routing violations and 0 antenna violations. Finishing and the GDS with seal ring, the kit's metal filler and ``fill.py`` took 20 minutes:

.. code-block:: text

   fill: 122070 instances kept clear, 1.468 mm2 free
   fill: 348 active and 348 poly fill instances
   fill: Metal2, 0.919 mm2 free in the gaps, 10655 fill instances

The restart of run 5d on the first placement (run A, 8 threads, 75 minutes of detailed routing to 0 violations, then 9 antenna violations after the first antenna round) was stopped in its second antenna round, since this route had overtaken it.

Timing and sign-off on the base layout
--------------------------------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.7637 ns, u_core.u_depth_vote.pipe_vote$_DFF_PN0_/Q to
        u_core.u_frame_control.wait_count[3]$_DFFE_PN0P_/D; 42 of 13131 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.14958 ns, u_core.u_window.active_threshold[3]$_DFFE_PN0P_/Q to
        u_core.u_coincidence_array.threshold_q[3]$_DFF_PN0_/D; 31 of 13004 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.16703 ns, u_core.u_reset_core.stage2$_DFF_PN0_/Q to
        ...g_lane[1].u_vote_lane.u_vote_ram.dout[47]$_DFF_PN0_/RESET_B
   fail slew/func/slow_1p08V_125C: 129 pins over; worst place14592/A 3.359 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 50 pins over; worst u_core.u_depth_vote.pipe_bank[0]$_DFF_PN0_/Q 527.4 fF
   fail slew/func/typ_1p20V_25C (clocks): 231.81 ps (at most 150), u_core.u_depth_vote.result_valid$_DFF_PN0_/CLK
   fail pins: 490 supply pins are on no net of their kind: clock_balance_clk_core_0_own15875/VDD, ...
   fail top_layer: 51 nets above Metal5: clk_core on TopMetal2 at 1988.000 105.000 um, ...
   PASS  lvs          26 of 26 items passed, 2220 s

The worst setup path (slow, one corner) starts at ``pipe_vote`` in the vote block and runs to the frame controller, across the die: the register's ``Q`` drives 0.42 pF at a slew of 2.18 ns (1.79 ns of delay), and a ``buf_1`` further on drives 0.38 pF (1.82 ns). At the global route these nets were estimated well below that, and setup met by +0.08 ns. The clock slew miss is a balancing buffer that went in beside one of two registers 405 um apart. The 490 supply pins belong to the 245 delay cells and branch buffers of the clock balancing, which ``cts.tcl`` inserts after its ``global_connect``. The 51 nets are the signal ports, whose pins the pad flow draws on their bond pads' TopMetal2; the specification counts ports in the routing-layer rule.

The kit's DRC deck on this GDS, in the sign-off run: 899 markers of the recommended rule ``Pad.fR`` (minimum exit length of 7 um from a pad opening; 514 on Metal2, 71 each on Metal3 to TopMetal1 and 101 on TopMetal2), all at the inner edge of the bond pads, which abut the I/O pads; and one ``M2Fil.h`` window, (2400,400)-(3200,1200), below 25% Metal2 density.

ECO round 1: repair on the routed layout (failed)
-------------------------------------------------

``flow/eco.tcl`` of commit ``4f0d0ad``: the balancing's branch buffers moved to the middle of their loads at ``sg13g2_buf_16``, repair_design with the fanout limit of 8 and repair_timing on the extracted parasitics (both corners), the touched nets rerouted, ports drawn on Metal5.

.. code-block:: text

   [INFO FLW-0061] ECO: 33 branch buffers moved to their loads and sized as the tree's
   [INFO RSZ-0038] Inserted 17 buffers in 83 nets.
   [INFO RSZ-0032] Inserted 87 hold buffers.
   [INFO FLW-0060] ECO: wires of 1478 nets removed for rerouting
   6530 -> 1190 -> 1053 -> 10 -> 0 violations
   [INFO ANT-0002] Found 18 net violations.

==============================================  ====================  ====================
figure (one corner, extracted)                  base layout           ECO round 1
==============================================  ====================  ====================
setup WNS / TNS, slow (ns)                      -1.76 / -42.7         -1.96 / -146.4
hold WNS slow / fast (ns)                       -0.15 / -0.08         -1.08 / -0.40
clk_core registers, slow (ns)                   2.53 to 3.35          2.53 to 4.52
antenna violations                              0                     18
==============================================  ====================  ====================

Cause: each moved buffer now sits up to some hundred um from the delay cell that drives it, and a ``dlygate4sd3_1`` driving that wire and a ``buf_16`` input is slow, so the branches behind the moved buffers came late. The round also had no antenna repair. Its layout was discarded.

ECO round 2: database fixes only
--------------------------------

``flow/eco.tcl`` of commit ``6598087``: ``global_connect`` with the dont_touch mark lifted (it skips dont_touch cells, which is why the tree step's own call missed the balancing cells), and the ports' pins drawn on Metal5 over their bond pads, whose pins reach every metal. No cell and no wire changes.

.. code-block:: text

   [INFO FLW-0063] ECO: 0 supply pins on no net after global_connect
   [INFO FLW-0062] ECO: 51 port pins moved from TopMetal2 to Metal5 on their bond pads

This layout is the one signed off (``signoff_first.rst``). Timing repair on the routed layout is left for the next round, with the branch buffers and their delay cells moved together and an antenna round after the reroute.
