depth_clk tap ECO: choice of tap and buffer
============================================

The ECO of release 1.1.1 (``eco/depth_clk.tcl``, ``make depth``, flow variant ``depth``) hangs the clock inverter of the ``depth_clk`` divider on an earlier, ungated point of the ``clk_core`` tree, on release 1.1's final database. This record gives the candidates, the two builds of the ECO on the working build (a copy of the thirteenth run's build, whose design files equal release 1.1's) and why the second was kept. The fifteenth sign-off run built the kept ECO from a clean checkout; its record gives the sign-off verdicts.

All timing figures here are flat timing by ``scripts/board_margins.tcl`` (one corner a session, the flow's extracted SPEF) or OpenROAD with one corner loaded, counted from the ``clk_core`` edge at its pad.

Release 1.1's clock path to the divider
---------------------------------------

The tree stage's path from the pad to the divider's inverter, with the late falling arrival at each net (ns after the falling edge, thirteenth run's layout):

============================================  ========================  ========  ========
net (driver)                                  driver cell               slow      fast
============================================  ========================  ========  ========
``clk_core_p2c`` (pad)                        ``sg13g2_IOPadIn``        1.450     1.012
``clock_balance_clk_core_111_112_net15944``   ``sg13g2_buf_2``          1.728     1.137
``clock_balance_clk_core_105_106_net15938``   ``sg13g2_dlygate4sd1_1``  1.971     1.236
``clock_balance_clk_core_80_81_net15913``     ``sg13g2_dlygate4sd2_1``  2.297     1.373
``clock_balance_clk_core_45_46_net15878``     ``sg13g2_dlygate4sd3_1``  2.923     1.635
``clock_balance_clk_core_0_1_net15833``       ``sg13g2_dlygate4sd3_1``  3.591     1.916
``clk_core_p2c_regs``                         ``sg13g2_buf_8``          3.730     1.973
``clknet_4_15_0_clk_core_p2c_regs``           ``sg13g2_buf_8``          4.380     2.224
divider clock pin (inverter output, rise)     ``sg13g2_inv_1``          4.526     2.299
============================================  ========================  ========  ========

The balancing cells sit together near (2,160, 1,055) um, about 1.2 mm from the divider at (2,911, 1,448) um in the top row. The divider toggles on the falling edge of ``clk_core`` through an inverter fixed beside it. Its edge passes the five balancing cells, 2.14 ns on the falling edge at slow, while the depth output registers sit behind a clock gate of their own and their edge does not pass them, so ``depth_clk`` reaches its pad late against the data.

Candidates
----------

The targets (depth bus hold at least +1.2 ns and setup at least +4.0 ns at slow, from +0.438 and +5.313 ns) ask the divider's clock to move between 0.76 and 1.31 ns earlier at slow. Only ungated points qualify, since the divider toggles outside frames and during BIST.

- The chain's nets, each driven by a delay cell. A wire of 1.2 mm hung on one of them with no new cell would load that delay cell's weak output and move all 376 ungated registers behind it, so each needs a buffer of its own beside it. With such a buffer the path from the tap to the divider's clock pin took 0.54 to 0.74 ns at slow in the builds below. ``clock_balance_clk_core_45_46_net15878`` (2.923 ns) then gives a move of about 0.8 to 1.0 ns. One cell earlier (``_80_81_``, 2.297 ns) gives about 0.6 ns more, past the setup target (about 3.8 ns). The chain's end (``_0_1_``, 3.591 ns) gives about 0.2 ns, short of the hold target.
- The feeds of the gated branches, ungated nets ahead of the clock gates, each driven by an ``sg13g2_buf_8``. The nearest (``clknet_leaf_15``, ``_18``, ``_12`` and ``_19_clk_core_p2c``, 556 to 763 um from the divider) arrive 2.68 to 2.75 ns at slow; with their extra wire and the inverter on a slow edge that puts the divider about 1.45 ns earlier, a setup of about 3.85 ns, short of the target (estimate from the figures above, not built). The latest feeds (2.91 to 2.95 ns) lie about 1 mm away, and a reconnection there would load the gated branches behind them with that wire. So no metal-only change fits.
- The depth output registers' own branch sits behind a clock gate, so it is not a candidate.

The ECO therefore adds one buffer on ``clock_balance_clk_core_45_46_net15878``, the input of the last delay cell, placed beside that cell. The tap skips that delay cell, the branch's root buffer and three tree levels, and adds the new buffer and its wire.

Script
------

The script starts from a copy of release 1.1's final database and constraints in the flow variant ``depth``. It walks from the divider's clock inverter back to the ``clk_core`` pad, stops on any clock gate or on a way back that ends elsewhere, and takes as the tap the input net of the chain's last delay cell, or of an earlier one with ``ECO_DEPTH_SKIP``. The new buffer and its net ``depth_clk_tap`` are then made, the buffer's input is connected to the tap, and the inverter is moved to the new net. The tree stage's ``dont_touch`` marks on the inverter and the two clock nets are lifted for the reconnection only.

Every other cell is locked while the detailed placer places the new buffer. Its window, 60 um wide and five rows high and centred on the tap's driver, is freed of filler cells first and filled again after. The wires of the three touched nets are destroyed and routed again by incremental global routing and a detailed route. The route stage's antenna rounds follow, and all filler cells are lifted for them and placed again after, since the diodes need free sites. The result is written as the variant's ``5_route.odb``, and the final stage and GDS steps finish it like the route repair's variant.

====================  ================  ==============================================
variable              default           meaning
====================  ================  ==============================================
``ECO_DEPTH_BUFFER``  ``sg13g2_buf_8``  master of the new buffer
``ECO_DEPTH_SKIP``    1                 delay cells of the chain that the tap skips
====================  ================  ==============================================

First build: ``sg13g2_buf_4``
------------------------------

``make depth`` at commit ``f27be7c`` on the working build, 8 threads, 23 min:

.. code-block:: text

   [INFO FLW-0131] depth_clk: tap clock_balance_clk_core_45_46_net15878, the input of clock_balance_clk_core_0_115834 (sg13g2_dlygate4sd3_1), driven by clock_balance_clk_core_45_4615879 (sg13g2_dlygate4sd3_1)
   [INFO FLW-0132] depth_clk: 45 filler cells removed around (2163.36, 1054.62)
   [INFO FLW-0133] depth_clk: depth_clk_tap_buffer (sg13g2_buf_4) placed at (2154.72, 1062.18)
   [INFO DRT-0199]   Number of violations = 1817.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.        (sixth pass)
   [INFO ANT-0002] Found 2 net violations.
   [INFO DRT-0199]   Number of violations = 0.        (after the diodes)
   [INFO FLW-0135] depth_clk: 1 antenna rounds, 0 nets in violation

The first attempt of that build stopped in the antenna round (DPL-0036): the start's filler cells left the diodes no free site. The script now lifts the fillers for the antenna rounds and places them again after.

Result at slow: depth bus hold +1.265 ns and setup +4.565 ns, the divider's clock pin 3.659 ns after the falling edge; at fast +1.436 and +5.780 ns. The buffer drove the 1.2 mm wire with 0.51 ns of output slew at slow (0.60 ns at the inverter's input, 0.133 ns at the divider's clock pin, against 0.067 ns before), and the hold sat 65 ps above its target. The buffer's input load moved the tap 0.026 ns later at slow, and with it the 376 ungated registers (``clk_core`` rising spread 0.453 to 0.477 ns, clock report). The same routes timed with an ``sg13g2_buf_8`` in place of the ``sg13g2_buf_4`` (netlist edited, same SPEF, an estimate) read +1.385 and +4.456 ns at slow.

A whole sign-off run was started on this build (the fourteenth, commit ``676b780``) and stopped in its flow, before its ECO stage, when the ``sg13g2_buf_8`` was chosen. A sign-off of this build's layout in a scratch folder was stopped at the same time; every check that had ended (all but LVS, the RTL comparison, mutants and DRC) had passed, frozen included.

Second build: ``sg13g2_buf_8`` (kept)
--------------------------------------

``make depth`` at commit ``1907fc2`` on the working build, 8 threads, 22 min:

.. code-block:: text

   [INFO FLW-0133] depth_clk: depth_clk_tap_buffer (sg13g2_buf_8) placed at (2172.00, 1062.18)
   [INFO DPL-0001] Placed 45 filler instances.
   [INFO FLW-0134] depth_clk: nets routed again: clock_balance_clk_core_45_46_net15878 clknet_4_15_0_clk_core_p2c_regs depth_clk_tap
   [INFO DRT-0199]   Number of violations = 1834.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.        (sixth pass)
   [INFO ANT-0002] Found 2 net violations.
   [INFO DRT-0199]   Number of violations = 0.        (after the diodes)
   [INFO DPL-0001] Placed 85718 filler instances.
   [INFO FLW-0135] depth_clk: 1 antenna rounds, 0 nets in violation

The detailed router, reading the routed database in a new session, counted about 1,800 violations at its first pass on routes around the touched nets and cleared them in six passes. It rerouted neighbouring nets on the way: sign-off's [frozen] check counts 541 nets rerouted on the first build. Two nets then broke the antenna rule: ``depth_clk_tap`` (the new 1.2 mm net into the inverter's gate) and ``_00596_`` (a 380 um net that the router had rerouted). The antenna round put ``ANTENNA_138`` on the first, in the top row 161 um west of the inverter, and ``ANTENNA_137`` on the second.

Result, with release 1.1 beside it:

=============================================  ===============  ===============
figure                                         release 1.1      ECO, ``buf_8``
=============================================  ===============  ===============
depth bus hold at the pads, slow / fast        +0.438 / +1.113  +1.486 / +1.524
depth bus setup at the pads, slow / fast       +5.313 / +6.072  +4.364 / +5.701
divider clock pin, slow / fast (ns)            4.526 / 2.299    3.459 / 1.879
depth output registers, slow (ns)              3.173 to 3.421   3.174 to 3.426
``depth_clk`` at its pad, slow / fast (ns)     9.546 / 4.491    8.502 / 4.080
high phase where the hold runs out, slow       55.0%            67.1%
divider toggle setup / hold, slow              6.837 / 1.233    6.821 / 1.250
divider toggle setup / hold, fast              7.843 / 0.430    7.837 / 0.436
tap net's falling arrival, slow / fast         2.923 / 1.635    2.981 / 1.661
ungated registers' mean, slow (clock report)   3.088            3.175
``clk_core`` rising spread, slow / fast        0.453 / 0.232    0.526 / 0.267
=============================================  ===============  ===============

The ``sg13g2_buf_8``, the tree's own buffer for long nets, puts the depth bus in the middle of the window that the targets leave (hold 1.2 to 1.75 ns at slow, with setup at least 4.0 ns), and its wire's edge is faster. Its input load, 8 fF on the weak output of the delay cell ahead of it, costs more than the ``sg13g2_buf_4``'s: the ungated branch's 376 registers come 0.087 ns later at slow on their mean, which makes it the latest branch of ``clk_core`` and widens the rising spread from 0.453 to 0.526 ns. Sign-off's worst setup and hold do not move with it in functional mode (+0.206 and +0.134 ns at slow); in shift mode the worst hold at slow falls from +0.191 to +0.162 ns on a path into the ungated branch. A small buffer at the tap driving the large one would have cut that load to about a third, at the cost of a second cell; the ECO keeps to one.

Failure paths
-------------

The ECO script was run once with ``ECO_DEPTH_SKIP=9`` on release 1.1's final database, a skip longer than the chain, and stopped with ``[ERROR FLW-0130] the balancing chain has 5 cells; the tap skips 9``. ``make depth-image``'s script ended with status 1 on release 1.1's final database (``depth_image: no depth_clk_tap_buffer or depth_clk_tap net; not the ECO's layout``) and without ``DEPTH_IMAGE_ODB``. The script's other stops (no ``depth_clk`` port, no register at its pad, no inverter at the divider's clock, a clock gate on the way back to the pad, a way back that ends elsewhere than ``clk_core``'s pad) were not provoked.

Not checked
-----------

The tap one cell earlier and the gated branches' feeds were not built; their figures above are estimates from the release 1.1 arrivals. The typical corner was not timed by flat timing. The Pad.fR markers and the other open items of release 1.1 are unchanged.
