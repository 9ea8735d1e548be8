Board timing sheet
==================

The budgets below are given at the chip's pads, against the pad of the port's clock, as the constraints of each mode set them. The board must meet them with 10 pF on each output and input edges of at most 1.0 ns (10% to 90%). Beside each budget stands the margin that the chip leaves inside it. The margins of the table below come from flat timing through the pad cells of release 1.2's layout (the function revision ECO), which the sixteenth sign-off run built with a clean ``make signoff`` at commit ``5e47b8a``, and ``scripts/board_margins.tcl`` gives each row from that layout's final netlist and SPEF. Release 1.2 changes only the register ring's logic and its ``ring_clk`` leaves, so its ``clk_core`` figures equal release 1.1.1's (commit ``1907fc2``, fifteenth run), from which the sections Depth bus and Duty cycle take theirs, and its register ring margins differ from release 1.1.1's by at most 0.007 ns. They are taken at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with the flow's extracted SPEF, propagated clocks, 5% OCV and the uncertainties of the SDC. The column Run names the run behind each figure, where ``5e47b8a`` stands for release 1.2's layout and ``1907fc2`` for release 1.1.1's. Release 1.1.1's ECO moves the depth bus margins by 1.05 ns at slow and 0.41 ns at fast, as the section Depth bus explains, and every other margin by at most 0.10 ns against release 1.1 (the thirteenth run's layout, commit ``1ef6820``).

Clocks
------

==============  =========  ========  ===========================  ====================  ===================
Clock           Frequency  Period    Duty cycle at the pad        Setup uncertainty     Hold uncertainty
==============  =========  ========  ===========================  ====================  ===================
``clk_core``    115 MHz    8.695 ns  20% to 67%, see Duty cycle   0.26 ns               0.05 ns
``ts_clk``      100 MHz    10 ns     rising edge only             0.30 ns               0.05 ns
``ring_clk``    10 MHz     100 ns    rising edge only             0.26 ns               0.05 ns
shift clock     25 MHz     40 ns     rising edge only             0.26 ns, 0.30 ns on   0.05 ns
                                                                  ``ts_clk``
==============  =========  ========  ===========================  ====================  ===================

The SDC has no jitter term of its own. The setup uncertainty is the whole allowance for the period jitter of each clock at its pad, so the board's clocks must keep their jitter within it. The SDC times every clock at a 50% duty cycle. ``ts_clk`` and ``ring_clk`` are used on their rising edges only in functional mode, so their duty cycle enters no functional path. ``clk_core`` also drives the ``depth_clk`` divider on its falling edge, which makes its duty cycle part of the depth bus budget. In shift mode the tester drives the same 25 MHz clock on all three clock pads.

Functional mode
---------------

Input budgets give the time after the rising edge of the clock at its pad within which the data change. Output budgets give the time that the receiver needs before (max) and after (min) the rising edge of the clock at the pad. Margins are slacks in ns.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 24 8 8 16

   * - Ports
     - Clock
     - Check
     - Budget at the pads
     - Slow
     - Fast
     - Run
   * - ``ts_data[19:0]``
     - ts_clk
     - setup
     - valid at most 4.5 ns after the edge
     - 3.761
     - 4.213
     - flat timing, ``5e47b8a``
   * - ``ts_data[19:0]``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.134
     - 0.576
     - flat timing, ``5e47b8a``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - setup
     - valid at most 4.5 ns after the edge
     - 4.110
     - 4.377
     - flat timing, ``5e47b8a``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.368
     - 0.643
     - flat timing, ``5e47b8a``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - setup
     - valid 7.0 ns before the edge
     - 4.364
     - 5.701
     - flat timing, ``5e47b8a``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - hold
     - held 1.5 ns after the edge
     - 1.486
     - 1.524
     - flat timing, ``5e47b8a``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - setup
     - valid at most 45 ns after the edge
     - 48.778
     - 52.027
     - flat timing, ``5e47b8a``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - hold
     - changes no earlier than 0 ns after the edge
     - 0.949
     - 0.330
     - flat timing, ``5e47b8a``
   * - ``ring_out``
     - ring_clk
     - setup
     - valid 45 ns before the edge
     - 48.008
     - 51.916
     - flat timing, ``5e47b8a``
   * - ``ring_out``
     - ring_clk
     - hold
     - held 0 ns after the edge
     - 5.564
     - 2.105
     - flat timing, ``5e47b8a``
   * - ``rst_n``
     - none
     - bound
     - reaches the reset synchronizers within 8.695 ns, no hold check
     - 7.182
     - 7.639
     - flat timing, ``5e47b8a``

Every functional budget is met. The smallest margin is the timestamp hold at the slow corner, 0.134 ns on ``ts_data[11]`` (0.135 ns in release 1.1, 0.121 ns on ``ts_data[13]`` in release 1.0.1). The sensor's 1.0 ns minimum therefore holds at the chip's pads, after any skew that the board adds between ``ts_clk`` and the data.

The register ring's host gives 45 ns in each direction and no hold margin. ``scan_in``, ``scan_en`` and ``test_mode`` are held at 0 in this mode and ``scan_out`` stays at 0, so they have no budget here.

Depth bus
---------

``depth_clk`` rises on a falling edge of ``clk_core``, and the depth outputs change on the next rising edge, half a core period later. At its pad ``depth_clk`` follows the falling edge of ``clk_core`` at its pad by 8.502 ns at the slow corner and 4.080 ns at the fast corner (late arrival, flat timing of the ECO's layout, commit ``1907fc2``). From the margins above, the data at the pads are valid from 11.36 ns before a rising edge of ``depth_clk`` to 2.99 ns after it at the slow corner, and from 12.70 ns before to 3.02 ns after it at the fast corner, with the uncertainties already taken.

The divider register that makes ``depth_clk`` is clocked through an inverter beside it. In release 1.1 that inverter hung on a leaf of the ungated branch of ``clk_core``, behind the five delay cells that balance that branch against the gated ones (2.14 ns on the falling edge at slow), while the depth output registers sit behind a clock gate of their own, so ``depth_clk`` reached its pad 1.39 ns later than in release 1.0.1 and the hold at slow fell to 0.438 ns. Release 1.1.1 takes the inverter's clock from the input of the last of those delay cells instead, through a buffer of its own placed beside that cell (``depth_clk_tap_buffer``, an ``sg13g2_buf_8`` on net ``clock_balance_clk_core_45_46_net15878``, the ECO of ``eco/depth_clk.tcl``). The point is ungated, so the divider toggles outside frames and during BIST. The clock edges at the flip-flops, after the ``clk_core`` edge at its pad that makes each (flat timing, ``board_margins.tcl``):

=======================================  ===============  ===============  ===============  ===============
Clock pin                                Slow, 1.1        Slow, 1.1.1      Fast, 1.1        Fast, 1.1.1
=======================================  ===============  ===============  ===============  ===============
divider (falling edge)                   4.526            3.459            2.299            1.879
depth output registers (rising edge)     3.173 to 3.421   3.174 to 3.426   1.311 to 1.403   1.310 to 1.404
``depth_clk`` at its pad                 9.546            8.502            4.491            4.080
=======================================  ===============  ===============  ===============  ===============

The forwarded edge moves 1.044 ns earlier at slow and 0.411 ns at fast while its data stay where they were, which takes the hold at slow from 0.438 to 1.486 ns and the setup from 5.313 to 4.364 ns, and at fast the hold from 1.113 to 1.524 ns and the setup from 6.072 to 5.701 ns. In release 1.0.1 (the tenth run's layout) ``depth_clk`` followed the falling edge by 8.159 ns at slow, with a hold margin of 1.784 ns and a setup margin of 4.165 ns. On the fourth route's layout (commit ``a7bb8fc``), where the divider register also drove logic 200 um away, the hold at slow was -0.139 ns; since then the register drives only its pad, and its other loads hang on a buffer beside it.

The margins depend on the high phase of ``clk_core``: a longer high phase brings ``depth_clk`` closer to the next data change, and a shorter one closer to the data it samples. The same flat timing was repeated with the ``clk_core`` waveform of the SDC set to high phases from 20% to 67.5%. The columns Chip give the worst setup and hold of every functional path of the chip at the same high phase:

==========  ============  ============  =============  ============  ============  =============  =========================
High phase  Setup, slow   Hold, slow    Chip, slow     Setup, fast   Hold, fast    Chip, fast     Run
==========  ============  ============  =============  ============  ============  =============  =========================
20%         1.756         4.095         0.081, 0.134   3.092         4.133         1.325, 0.051   flat timing, ``1907fc2``
25%         2.190         3.660         0.206, 0.134   3.527         3.698         1.760, 0.051   flat timing, ``1907fc2``
30%         2.625         3.225         0.206, 0.134   3.962         3.263         2.194, 0.051   flat timing, ``1907fc2``
35%         3.060         2.791         0.206, 0.134   4.396         2.828         2.629, 0.051   flat timing, ``1907fc2``
40%         3.495         2.356         0.206, 0.134   4.831         2.394         3.064, 0.051   flat timing, ``1907fc2``
45%         3.929         1.921         0.206, 0.134   5.266         1.959         3.265, 0.051   flat timing, ``1907fc2``
50%         4.364         1.486         0.206, 0.134   5.701         1.524         2.830, 0.051   flat timing, ``1907fc2``
55%         4.799         1.052         0.206, 0.134   6.135         1.089         2.396, 0.051   flat timing, ``1907fc2``
60%         5.234         0.617         0.206, 0.134   6.570         0.655         1.961, 0.051   flat timing, ``1907fc2``
65%         5.668         0.182         0.206, 0.134   7.005         0.220         1.526, 0.051   flat timing, ``1907fc2``
67%         5.842         0.008         0.206, 0.008   7.179         0.046         1.352, 0.046   flat timing, ``1907fc2``
67.5%       5.886         -0.035        0.206, -0.035  7.222         0.003         1.309, 0.003   flat timing, ``1907fc2``
==========  ============  ============  =============  ============  ============  =============  =========================

The depth bus margins move by the full shift of the falling edge, 0.087 ns a point of high phase. The hold is met up to a high phase of 50% + 1.486 / 8.695 = 67.1% of the period at the slow corner and 50% + 1.524 / 8.695 = 67.5% at the fast corner; flat timing at the slow edge agrees, with +0.004 ns at 67.05% and -0.000 ns at 67.10%. The setup keeps +1.756 ns at 20%. At the low end the divider's reset recovery binds instead: the reset is released by a synchronizer on the rising edge and the divider takes it on the falling edge, so the path has the high phase, and at 20% it keeps +0.081 ns at slow, which runs out at about 19.1%. From 20% to 67% the worst setup of the rest of the chip stays +0.206 ns at slow and at least +1.325 ns at fast, and its worst hold +0.134 ns at slow and +0.051 ns at fast, except at 67%, where the depth bus hold itself is the worst. Inside the chip, the divider register's own toggle path keeps 6.821 ns of setup and 1.250 ns of hold at the slow corner and 7.837 and 0.436 ns at the fast corner (release 1.1: 6.837 and 1.233 ns, 7.843 and 0.430 ns) at every high phase above. It is timed from falling edge to falling edge, so the high phase does not move it.

Duty cycle
----------

The board must keep the high phase of ``clk_core`` at its pad between 20% and 67% of the period, including its jitter. This is the widest range in whole points in which every check below keeps a positive margin at both corners. The table gives the high phase at which each check runs out. The setup and hold limits come from the flat timing of the section Depth bus, and the pulse-width limits from ``scripts/pulse_width.tcl``, both on release 1.1.1's layout (commit ``1907fc2``).

=====================================  ==========  ====================  ====================
Check                                  End         Limit, slow           Limit, fast
=====================================  ==========  ====================  ====================
divider reset recovery                 low         19.1%                 below 20% (+1.325 ns
                                                                         of chip setup at 20%)
depth bus hold                         high        67.1%                 67.5%
minimum pulse width, high pulses       low         none above 0%         none above 0%
minimum pulse width, low pulses        high        79.2%                 86.1%
=====================================  ==========  ====================  ====================

In release 1.1 the range was 45% to 51%, with the hold limit at 55.0% at slow.

OpenSTA reports no pulse-width check for a clock that an exception starts from, so sign-off checks the minimum pulse widths at 50% only. The pulse-width script therefore redefines ``clk_core`` with the high phase under test and takes the pulse at every clock pin of ``clk_core`` from the rise and fall arrivals there, with the corner's SPEF and slews. Both edges of a pulse travel the same path, so each pulse is taken from the late arrivals of both edges and from the early arrivals of both, and the shorter is kept. The pulse is compared with the Liberty minimum of its cell at the larger of the pin's rise and fall slews. The script fails on a missing input, on a clock pin whose cell has no minimum for either pulse, and on a negative margin.

The pad cell of ``clk_core`` lengthens the high phase. With the SDC's 1.0 ns input edges its falling edge is 1.205 ns later than its rising edge at the slow corner, so at the pins that set the margins below the high pulse is 1.03 to 1.07 ns longer than at the pad and the low pulse 1.17 to 1.33 ns shorter. At the fast corner the high pulse is 0.82 to 0.83 ns longer and the low pulse 0.92 to 0.97 ns shorter. The high pulses therefore set no lower limit, and the low pulses run out well above 67%.

The standard cells give their minimums as tables on the slew at the pin. The clock gates (``sg13g2_slgcp_1``) have the largest, 0.703 ns for the high pulse and 0.642 ns for the low pulse at their worst pins at slow, since two of them see a clock edge of 0.37 ns (``_63505_`` and ``_63497_``, on leaf net ``clknet_2_0__leaf_clk_core_p2c``). The lockup latch (``sg13g2_dllrq_1``) has a minimum for the low pulse of ``GATE_N`` only, which is its transparent phase. The memories' Liberty gives 0.4 ns at slow and 0.12 ns at fast for the high pulse of ``A_CLK`` and ``A_BIST_CLK`` and no minimum for the low pulse. The memories' figures rest on that abstract Liberty and are estimates.

The worst margin of each class of clock pin at each end of the range is given below, in ns, with the pulse that sets it. The divider is the ``depth_clk`` divider register, whose clock is inverted, so its high pulse is the low phase of ``clk_core``.

==============================  =====  ============  ============  ============  ============  ============  ============
Clock pins                      Pins   20%, slow     67%, slow     Limit, slow   20%, fast     67%, fast     Limit, fast
==============================  =====  ============  ============  ============  ============  ============  ============
``sg13g2_sdfrbpq_1`` ``CLK``    5104   high 2.426    low 1.249     81.4%         high 2.425    low 1.788     87.6%
``sg13g2_sdfrbpq_2`` ``CLK``    19     high 2.603    low 1.380     82.9%         high 2.491    low 1.849     88.3%
divider, ``sg13g2_sdfrbpq_1``   1      low 2.611     high 1.348    82.5%         low 2.481     high 1.818    87.9%
``sg13g2_slgcp_1`` ``CLK``      46     high 2.094    low 1.057     79.2%         high 2.223    low 1.663     86.1%
``sg13g2_dllrq_1`` ``GATE_N``   1      low 5.582     low 1.495     84.2%         low 5.970     low 1.884     88.7%
512x64 memories, both clocks    12     high 2.380    high 6.466    none          high 2.446    high 6.533    none
64x64 memories, both clocks     10     high 2.393    high 6.480    none          high 2.446    high 6.532    none
==============================  =====  ============  ============  ============  ============  ============  ============

Every margin is positive at both ends at both corners. The smallest at 20% is the high pulse of a clock gate, 2.798 ns against its 0.703 ns minimum at slow, and the smallest at 67% is the low pulse of a clock gate, 1.699 ns against 0.642 ns at slow. The memories' low pulse, which their Liberty does not bound, is at least 1.632 ns at 67% at slow and 1.930 ns at fast. Each limit is the high phase at which the class's worst margin reaches zero, since every pulse moves by the full shift of the edge at the pad. The script's run at 80% fails on the clock gate ``_63505_``, whose low pulse is 0.073 ns short at slow, and its run at 87% fails on the same pin, 0.076 ns short at fast. At those limits the pad's low phase is only 1.8 ns and 1.1 ns long, beside input edges of up to 1.0 ns, so the two upper limits are estimates.

``depth_clk`` rises and falls on falling edges of ``clk_core``, so its pulses at the pad do not depend on the duty cycle of ``clk_core``. At its pad it is high for 8.333 ns and low for 9.057 ns of its 17.390 ns period at the slow corner (47.9%), and high for 8.271 ns and low for 9.119 ns at the fast corner (47.6%), from the late arrivals at both ends of the range. It clocks nothing inside the chip, so it has no minimum pulse width to meet there.

The pulse widths of the clock pins of ``ts_clk`` and ``ring_clk``, the minimum pulse widths of the reset pins, and other board edge rates than 1.0 ns were not checked.

Shift mode
----------

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 24 8 8 16

   * - Ports
     - Clock
     - Check
     - Budget at the pads
     - Slow
     - Fast
     - Run
   * - ``scan_in[3:0]``
     - shift clock
     - setup
     - valid at most 10 ns after the edge
     - 26.043
     - 27.904
     - flat timing, shift, ``5e47b8a``
   * - ``scan_in[3:0]``
     - shift clock
     - hold
     - changes no earlier than 0 ns after the edge
     - 1.095
     - 0.361
     - flat timing, shift, ``5e47b8a``
   * - ``scan_out[3:0]``
     - shift clock
     - setup
     - valid 10 ns before the edge
     - 19.785
     - 25.682
     - flat timing, shift, ``5e47b8a``
   * - ``scan_out[3:0]``
     - shift clock
     - hold
     - held 0 ns after the edge
     - 6.350
     - 2.371
     - flat timing, shift, ``5e47b8a``
   * - ``rst_n``
     - none
     - bound
     - reaches the registers within 40 ns, no hold check
     - 32.244
     - 37.140
     - flat timing, shift, ``5e47b8a``

These rows come from the same flat timing read with the shift constraints. Every shift-mode budget is met. The smallest margin is the ``scan_in`` hold at the fast corner, 0.361 ns (0.399 ns in release 1.1), since the flow repairs the scan inputs' hold against an input 0.3 ns earlier than the tester's edge. The tester holds the functional inputs and masks the functional outputs while it shifts, so they have no budget in this mode. ``test_mode`` and ``scan_en`` are static, at 1 during shift, and the tester changes them only while the clocks are stopped.

Reset
-----

``rst_n`` asserts asynchronously in every domain and is released through a synchronizer in each, so its release needs no relation to any clock. It must stay low for at least 20 ``clk_core`` cycles (174 ns), the shortest reset that the testbench applies. Its bound and margin are in the tables above.

Board load
----------

Every output pad drives 10 pF. At the slow corner the ``sg13g2_IOPadOut30mA`` cells of the depth bus and ``depth_clk`` give edges of about 2.4 ns (rise) and 2.5 ns (fall) at the pad, and the ``sg13g2_IOPadOut16mA`` cells of ``ring_out`` and ``scan_out`` about 3.75 ns. The 10 pF load lies above the pads' Liberty ``max_capacitance`` (2.63 pF and 2.10 pF at the slow corner) but inside their delay tables (2 to 30 pF and 1 to 15 pF), so sign-off holds the pads' outside pins to the tables' range.

Board-level timing models
-------------------------

The timing models of the hand-off views carry no OCV, so a board timer that reads them reports the margins below rather than those above. Each is the flat timing of the views check without OCV, which the models reproduce within 0.010 ns. At the depth bus hold and setup and the ``ring_out`` hold, the models are 0.015 to 0.049 ns more optimistic still, as the integration notes, section Hand-off views, state. The differences from the tables above are largest on the depth bus (at the slow corner, setup 5.176 against 4.364 ns and hold 2.245 against 1.486 ns), because the 5% OCV acts on the long pad and wire delays of the forwarded clock's path.

==============================  =======  ===============  ===============  ===============  =================================
Ports                           Check    Slow             Typical          Fast             Run
==============================  =======  ===============  ===============  ===============  =================================
``ts_data``                     setup    4.003            4.191            4.325            views check, no OCV, ``1907fc2``
``ts_data``                     hold     0.267            0.512            0.639            views check, no OCV, ``1907fc2``
timestamp controls              setup    4.325            4.417            4.484            views check, no OCV, ``1907fc2``
timestamp controls              hold     0.529            0.639            0.708            views check, no OCV, ``1907fc2``
depth bus                       setup    5.176            5.756            6.065            views check, no OCV, ``1907fc2``
depth bus                       hold     2.245            1.933            1.858            views check, no OCV, ``1907fc2``
``ring_in``, ``ring_strobe``    setup    49.155           51.117           52.200           views check, no OCV, ``1907fc2``
``ring_in``, ``ring_strobe``    hold     1.121            0.650            0.400            views check, no OCV, ``1907fc2``
``ring_out``                    setup    48.331           50.812           52.051           views check, no OCV, ``1907fc2``
``ring_out``                    hold     5.856            3.375            2.217            views check, no OCV, ``1907fc2``
==============================  =======  ===============  ===============  ===============  =================================

The typical figures rest on the nominal extraction and are estimates.
