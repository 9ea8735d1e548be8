Board timing sheet
==================

The budgets below are given at the chip's pads, against the pad of the port's clock, as the constraints of each mode set them. The board must meet them with 10 pF on each output and input edges of at most 1.0 ns (10% to 90%). Beside each budget stands the margin that the chip leaves inside it. The margins come from flat timing through the pad cells of release 1.3.1's layout, which the twentieth sign-off run built with ``make signoff``. Its first build, from a clean checkout of commit ``f187558``, stopped in the ``depth_clk`` tap stage, and its second, at commit ``8d89388``, in the route repair. The detailed route with its route repair and the tap stage then ran again in the same clone at commit ``d6b1eb6``, whose flow stages up to the global route have the same inputs. That layout is function revision 2 (ID 0xB1D2), placed and given its clock tree by release 1.3's scripts. Before global routing the flow puts an ``sg13g2_antennanp`` at every memory input and beside every gate that a memory drives, then routes the layout anew with its route repair (variant ``eco``) and runs the ``depth_clk`` tap of ``eco/depth_clk.tcl`` on it as a scripted stage (variant ``depth``). ``scripts/board_margins.tcl`` gives each row from that layout's final netlist and SPEF. The margins are taken at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with the flow's extracted SPEF, propagated clocks, 5% OCV and the uncertainties of the SDC. The column Run names the run behind each figure, where ``d6b1eb6`` stands for release 1.3.1's layout of the twentieth run.

Release 1.3.1's placement and clock tree come from release 1.3's scripts and inputs apart from the ring, and its clock network has release 1.3's 1,678 cells, but its global and detailed routes are new, so every margin differs from release 1.3's (the nineteenth run's layout, commit ``aaa24bd``). The depth bus setup gains 0.210 ns at slow and 0.051 ns at fast, and its hold 0.008 ns at both corners. The register ring's input hold gains 0.029 ns at slow and 0.011 ns at fast, while its setup loses 0.084 ns at slow. In shift mode the ``scan_in`` setup loses 0.197 ns at slow and 0.052 ns at fast, the ``scan_out`` setup 0.198 and 0.089 ns, and the ``rst_n`` bound 0.429 ns at slow. Every other margin moves by at most 0.04 ns. No worst path of any row passes a memory pin or a memory diode, so the diodes move these margins only through the new routes. The sheet holds no paths of release 1.3 for these rows, so the changes are not traced to cells. The high phase of ``clk_core`` that the board may use widens from 24% to 66% to 23% to 66%, because the divider's reset recovery needs 0.031 ns less of the high phase (section Duty cycle).

Clocks
------

==============  =========  ========  ===========================  ====================  ===================
Clock           Frequency  Period    Duty cycle at the pad        Setup uncertainty     Hold uncertainty
==============  =========  ========  ===========================  ====================  ===================
``clk_core``    115 MHz    8.695 ns  23% to 66%, see Duty cycle   0.26 ns               0.05 ns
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
     - 3.734
     - 4.180
     - flat timing, ``d6b1eb6``
   * - ``ts_data[19:0]``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.137
     - 0.594
     - flat timing, ``d6b1eb6``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - setup
     - valid at most 4.5 ns after the edge
     - 3.894
     - 4.246
     - flat timing, ``d6b1eb6``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.475
     - 0.702
     - flat timing, ``d6b1eb6``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - setup
     - valid 7.0 ns before the edge
     - 4.509
     - 5.736
     - flat timing, ``d6b1eb6``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - hold
     - held 1.5 ns after the edge
     - 1.421
     - 1.508
     - flat timing, ``d6b1eb6``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - setup
     - valid at most 45 ns after the edge
     - 49.546
     - 52.340
     - flat timing, ``d6b1eb6``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - hold
     - changes no earlier than 0 ns after the edge
     - 0.456
     - 0.100
     - flat timing, ``d6b1eb6``
   * - ``ring_out``
     - ring_clk
     - setup
     - valid 45 ns before the edge
     - 48.056
     - 51.932
     - flat timing, ``d6b1eb6``
   * - ``ring_out``
     - ring_clk
     - hold
     - held 0 ns after the edge
     - 5.529
     - 2.093
     - flat timing, ``d6b1eb6``
   * - ``rst_n``
     - none
     - bound
     - reaches the reset synchronizers within 8.695 ns, no hold check
     - 7.164
     - 7.631
     - flat timing, ``d6b1eb6``

Every functional budget is met. The smallest margin is the hold of the register ring's inputs at the fast corner, 0.100 ns from ``ring_in`` to ``u_core.u_reg_ring.frame_bits[0]`` (0.089 ns in release 1.3). The clock of that register passes two clock gates in series (``u_core.u_reg_ring.u_gate_frame.u_cell`` and ``_63495_``), and the input reaches it through two hold delay cells (``hold16248`` and ``hold16247``, ``sg13g2_dlygate4sd3_1``). The host gives no hold margin, so any skew on the board that brings ``ring_in`` or ``ring_strobe`` to its pad earlier than ``ring_clk`` must stay within that figure. The host gives 45 ns in each direction for setup.

The timestamp hold at the slow corner is 0.137 ns on ``ts_data[15]`` (0.147 ns in release 1.3, 0.134 ns on ``ts_data[11]`` in release 1.2). The sensor's 1.0 ns minimum therefore holds at the chip's pads, after any skew that the board adds between ``ts_clk`` and the data.

``scan_in``, ``scan_en`` and ``test_mode`` are held at 0 in this mode and ``scan_out`` stays at 0, so they have no budget here.

Depth bus
---------

``depth_clk`` rises on a falling edge of ``clk_core``, and the depth outputs change on the next rising edge, half a core period later. At its pad ``depth_clk`` follows the falling edge of ``clk_core`` at its pad by 8.562 ns at the slow corner and 4.112 ns at the fast corner (late arrival, flat timing, ``d6b1eb6``). From the margins above, the data at the pads are valid from 11.51 ns before a rising edge of ``depth_clk`` to 2.92 ns after it at the slow corner, and from 12.74 ns before to 3.01 ns after it at the fast corner, with the uncertainties already taken.

The divider register that makes ``depth_clk`` (``u_core.u_depth_out.depth_clk$_DFF_NN0_``) is clocked through an inverter beside it (``_46097__15886``). The clock tree hangs that inverter on a leaf of the ungated branch of ``clk_core`` (``clknet_4_15_0_clk_core_p2c_regs``), 9 cells from the pad, 4 of which balance that branch against the gated ones, while the depth output registers sit behind a clock gate of their own. The ``depth_clk`` tap, an ECO of release 1.1.1 that the flow runs as a stage from release 1.3 on, takes the inverter's clock from the input of the last balancing cell instead. Its buffer (``depth_clk_tap_buffer``, an ``sg13g2_buf_8``) is placed at (2149.44, 1047.06) um beside that cell and hangs on net ``clock_balance_clk_core_45_46_net16010``, the input of ``clock_balance_clk_core_0_115966`` (``sg13g2_dlygate4sd3_1``). The point is ungated, so the divider toggles outside frames and during BIST.

The stage adds more cells. An antenna diode (``depth_clk_tap_diode``, ``sg13g2_antennanp``) sits on the tap's net beside the inverter, in a site of the top-row blockage that the stage opens next to the divider's slot, since the slot itself is full. Beside each driver of signal pins that are over their slew limit on the extraction of the layout without the tap goes one ``sg13g2_buf_4``, which takes those pins and their memory diodes from the driver. These are ``A_REN`` of vote lane 0's memory (``depth_slew_buffer_017588``), ``A_WEN`` and ``A_DIN[16]`` of line-buffer macro 4 (``depth_slew_buffer_117589`` and ``depth_slew_buffer_217590``), and ``A_BIST_DIN[6]`` to ``[8]``, ``[11]`` and ``[12]`` of vote lane 5's memory, which share one driver (``depth_slew_buffer_317591``). Eight memory diodes move to the buffers' nets with their pins. The antenna round that follows adds four diodes (``ANTENNA_117`` to ``ANTENNA_120``) on nets ``_01485_``, ``_01487_``, ``u_core.bist_lb_men`` and ``clknet_0_clk_core_p2c``, the net behind the first tree buffer of ``clk_core``.

The table gives the clock edges at the flip-flops, after the ``clk_core`` edge at its pad that makes each (flat timing, ``board_margins.tcl``). The columns No tap give the route repair's layout of the same run (variant ``eco``), before the tap.

=======================================  ===============  ===============  ===============  ===============  ===============  ===============
Clock pin                                Slow, 1.3        Slow, no tap     Slow, 1.3.1      Fast, 1.3        Fast, no tap     Fast, 1.3.1
=======================================  ===============  ===============  ===============  ===============  ===============  ===============
divider (falling edge)                   3.517            4.664            3.526            1.905            2.373            1.913
depth output registers (rising edge)     3.171 to 3.405   3.176 to 3.419   3.182 to 3.423   1.315 to 1.403   1.321 to 1.412   1.333 to 1.421
``depth_clk`` at its pad                 8.556            9.691            8.562            4.105            4.568            4.112
=======================================  ===============  ===============  ===============  ===============  ===============  ===============

Release 1.3's figures come from its layout, commit ``aaa24bd`` (nineteenth run), and the others from the twentieth run, the column No tap from its route repair's layout and the column 1.3.1 from ``d6b1eb6``. On release 1.3.1's layout the tap moves the forwarded edge 1.129 ns earlier at slow and 0.456 ns at fast. That takes the hold at slow from 0.289 to 1.421 ns and the setup from 5.536 to 4.509 ns, and at fast the hold from 1.044 to 1.508 ns and the setup from 6.160 to 5.736 ns. The output registers' edges move 0.004 to 0.012 ns later in the stage. Their clock passes ``clknet_0_clk_core_p2c``, whose route the stage changes and to which its antenna round adds a diode. Against release 1.3's layout the divider's clock pin sees the falling edge 0.009 ns later at slow and 0.008 ns later at fast, ``depth_clk`` reaches its pad 0.006 and 0.007 ns later, and the output registers' edges lie 0.011 to 0.018 ns later, so the depth bus hold gains 0.008 ns at both corners. The clock edges do not account for the setup gain of 0.210 ns at slow, which therefore lies in the paths from the output registers to their pads. In release 1.1, which had no tap, the hold at slow was 0.438 ns. In release 1.0.1 (the tenth run's layout) ``depth_clk`` followed the falling edge by 8.159 ns at slow, with a hold margin of 1.784 ns and a setup margin of 4.165 ns. On the fourth route's layout (commit ``a7bb8fc``), where the divider register also drove logic 200 um away, the hold at slow was -0.139 ns. Since then the register drives only its pad, and its other loads hang on a buffer beside it.

The margins depend on the high phase of ``clk_core``. A longer high phase brings ``depth_clk`` closer to the next data change, and a shorter one closer to the data it samples. The same flat timing was repeated with the ``clk_core`` waveform of the SDC set to high phases from 20% to 67%. The columns Chip give the worst setup and hold of every functional path of the chip at the same high phase:

==========  ============  ============  ==============  ============  ============  ==============  =========================
High phase  Setup, slow   Hold, slow    Chip, slow      Setup, fast   Hold, fast    Chip, fast      Run
==========  ============  ============  ==============  ============  ============  ==============  =========================
20%         1.900         4.029         -0.231, 0.091   3.127         4.116         1.207, 0.048    flat timing, ``d6b1eb6``
22%         2.074         3.855         -0.057, 0.091   3.301         3.942         1.381, 0.048    flat timing, ``d6b1eb6``
23%         2.161         3.768         0.030, 0.091    3.388         3.856         1.467, 0.048    flat timing, ``d6b1eb6``
24%         2.248         3.681         0.117, 0.091    3.475         3.769         1.554, 0.048    flat timing, ``d6b1eb6``
25%         2.335         3.594         0.204, 0.091    3.562         3.682         1.641, 0.048    flat timing, ``d6b1eb6``
30%         2.770         3.160         0.412, 0.091    3.997         3.247         2.076, 0.048    flat timing, ``d6b1eb6``
35%         3.204         2.725         0.412, 0.091    4.432         2.812         2.511, 0.048    flat timing, ``d6b1eb6``
40%         3.639         2.290         0.412, 0.091    4.866         2.377         2.946, 0.048    flat timing, ``d6b1eb6``
45%         4.074         1.855         0.412, 0.091    5.301         1.943         3.293, 0.048    flat timing, ``d6b1eb6``
50%         4.509         1.421         0.412, 0.091    5.736         1.508         2.858, 0.048    flat timing, ``d6b1eb6``
55%         4.943         0.986         0.412, 0.091    6.171         1.073         2.423, 0.048    flat timing, ``d6b1eb6``
60%         5.378         0.551         0.412, 0.091    6.605         0.638         1.989, 0.048    flat timing, ``d6b1eb6``
65%         5.813         0.116         0.412, 0.091    7.040         0.204         1.554, 0.048    flat timing, ``d6b1eb6``
66%         5.900         0.029         0.412, 0.029    7.127         0.117         1.467, 0.048    flat timing, ``d6b1eb6``
67%         5.987         -0.058        0.412, -0.058   7.214         0.030         1.380, 0.030    flat timing, ``d6b1eb6``
==========  ============  ============  ==============  ============  ============  ==============  =========================

The depth bus margins move by the full shift of the falling edge, 0.087 ns a point of high phase. The hold is met up to a high phase of 50% + 1.421 / 8.695 = 66.34% of the period at the slow corner and 50% + 1.508 / 8.695 = 67.34% at the fast corner. Flat timing agrees. At slow the hold is +0.003 ns at 66.30% and -0.001 ns at 66.35%, and at fast it is +0.004 ns at 67.30% and -0.001 ns at 67.35%. The setup keeps +1.900 ns at 20%.

At the low end the divider's reset recovery binds instead. The reset is released by a synchronizer on the rising edge and the divider takes it on the falling edge, so the path has the high phase. On release 1.3.1 this check fails below 22.7% at the slow corner. It reads -0.231 ns at 20%, -0.057 ns at 22% and +0.030 ns at 23%, and flat timing gives -0.005 ns at 22.60% and +0.004 ns at 22.70%. At fast it keeps +1.207 ns at 20%. The release leaves the synchronizer's second stage (``u_core.u_reset_core.stage2$_DFF_PN0_``) and reaches the divider's ``RESET_B`` 1.318 ns after that register's clock pin at slow. It passes ``_46067_`` (``sg13g2_a21oi_1``), ``_46068_`` (``sg13g2_inv_1``, four loads, 0.060 pF, a 0.38 ns edge) and the buffer ``wire17194`` (``sg13g2_buf_8``, 0.152 pF). The divider's clock comes from the tap, ahead of the last balancing cell, so its falling edge reaches the divider 0.310 ns earlier after the falling edge at the pad than the rising edge reaches ``stage2`` after the rising edge (early arrival against late). The high phase must therefore hold the release path, the 0.310 ns, the 0.251 ns recovery time of ``sg13g2_sdfrbpq_1`` and the 0.26 ns setup uncertainty less 0.169 ns of clock reconvergence pessimism, 1.970 ns in all, which is 22.7% of the period. On release 1.3's layout the parts were 1.344 ns of release path (with 0.169 pF on its buffer, ``wire16979``), 0.305 ns between the clocks and 0.261 ns of recovery time, 2.001 ns in all. The shorter release path and recovery time of the new route move the limit down by 0.3 points.

From 30% to 66% the worst setup of the rest of the chip stays +0.412 ns at slow (in vote lane 4, from its memory's output register ``u_vote_ram.dout[19]`` to ``write_data[17]``) and at least +1.467 ns at fast (the divider's half cycle to ``divided_high``, at 66%). Below 30% at slow and below 45% at fast the reset recovery is the worst setup of the chip. The worst hold stays +0.091 ns at slow, at ``A_BIST_DIN[61]`` of line-buffer macro 2, whose net carries one of the memory diodes, and +0.048 ns at fast. Only at 66% and 67% at slow and at 67% at fast is the depth bus hold itself the worst. Inside the chip, the divider register's own toggle path keeps 6.793 ns of setup and 1.269 ns of hold at the slow corner and 7.826 and 0.444 ns at the fast corner (release 1.3: 6.801 and 1.260 ns, 7.833 and 0.436 ns) at every high phase above. It is timed from falling edge to falling edge, so the high phase does not move it.

Duty cycle
----------

The board must keep the high phase of ``clk_core`` at its pad between 23% and 66% of the period, including its jitter. This is the widest range in whole points in which every check below keeps a positive margin at both corners. At 22% the divider's reset recovery misses by 0.057 ns at slow, so the range starts at 23%, and at 67% the depth bus hold misses by 0.058 ns at slow, so it ends at 66%. The table gives the high phase at which each check runs out. The setup and hold limits come from the flat timing of the section Depth bus, and the pulse-width limits from ``scripts/pulse_width.tcl``, both on release 1.3.1's layout (commit ``d6b1eb6``).

=====================================  ==========  ====================  ====================
Check                                  End         Limit, slow           Limit, fast
=====================================  ==========  ====================  ====================
divider reset recovery                 low         22.7%                 below 20% (+1.207 ns
                                                                         at 20%)
depth bus hold                         high        66.3%                 67.3%
minimum pulse width, high pulses       low         none above 0%         none above 0%
minimum pulse width, low pulses        high        78.6%                 86.4%
=====================================  ==========  ====================  ====================

The range is one point wider than release 1.3's 24% to 66%, whose limits at slow were 23.0% (reset recovery) and 66.2% (depth bus hold), and it lies inside the 20% to 67% of releases 1.1.1 and 1.2. At 20% the divider's reset recovery fails by 0.231 ns at slow, for the reasons given in the section Depth bus. At 67% the depth bus hold fails by 0.058 ns at slow and keeps +0.030 ns at fast. A board built for release 1.3's range meets the new one, and a board built for release 1.2's range must check its ``clk_core`` source against it. In release 1.1 the range was 45% to 51%, with the hold limit at 55.0% at slow.

OpenSTA reports no pulse-width check for a clock that an exception starts from, so sign-off checks the minimum pulse widths at 50% only. The pulse-width script therefore redefines ``clk_core`` with the high phase under test and takes the pulse at every clock pin of ``clk_core`` from the rise and fall arrivals there, with the corner's SPEF and slews. Both edges of a pulse travel the same path, so each pulse is taken from the late arrivals of both edges and from the early arrivals of both, and the shorter is kept. The pulse is compared with the Liberty minimum of its cell at the larger of the pin's rise and fall slews. The script fails on a missing input, on a clock pin whose cell has no minimum for either pulse, and on a negative margin.

The pad cell of ``clk_core`` lengthens the high phase. With the SDC's 1.0 ns input edges its falling edge is 1.207 ns later than its rising edge at the slow corner (late arrivals), so at the pins that set the margins below the high pulse is 1.00 to 1.07 ns longer than at the pad and the low pulse 1.14 to 1.33 ns shorter. At the fast corner the high pulse is 0.82 to 0.84 ns longer and the low pulse 0.92 to 0.97 ns shorter. The high pulses therefore set no lower limit, and the low pulses run out well above 66%.

The standard cells give their minimums as tables on the slew at the pin. The clock gates (``sg13g2_slgcp_1``) have the largest, 0.758 ns for the high pulse and 0.719 ns for the low pulse at their worst pins at slow, and 0.332 and 0.271 ns at fast. The gates of vote lanes 4 and 1 (``u_core.u_depth_vote.g_lane[4].u_vote_lane.u_clock_gate.u_cell`` and the same cell of ``g_lane[1]``, on leaf net ``clknet_2_0__leaf_clk_core_p2c``) see clock edges of 0.42 and 0.41 ns at slow. In release 1.3 the same gates saw 0.45 and 0.44 ns, with minimums of 0.787 and 0.760 ns. The lockup latch (``sg13g2_dllrq_1``) has a minimum for the low pulse of ``GATE_N`` only, which is its transparent phase. The memories' Liberty gives 0.4 ns at slow and 0.12 ns at fast for the high pulse of ``A_CLK`` and ``A_BIST_CLK`` and no minimum for the low pulse. The memories' figures rest on that abstract Liberty and are estimates.

The worst margin of each class of clock pin at each end of the range is given below, in ns, with the pulse that sets it (``scripts/pulse_width.tcl``, ``d6b1eb6``). The divider is the ``depth_clk`` divider register, whose clock is inverted, so its high pulse is the low phase of ``clk_core``.

==============================  =====  ============  ============  ============  ============  ============  ============
Clock pins                      Pins   23%, slow     66%, slow     Limit, slow   23%, fast     66%, fast     Limit, fast
==============================  =====  ============  ============  ============  ============  ============  ============
``sg13g2_sdfrbpq_1`` ``CLK``    5103   high 2.745    low 1.211     79.9%         high 2.725    low 1.828     87.0%
``sg13g2_sdfrbpq_2`` ``CLK``    25     high 2.819    low 1.368     81.7%         high 2.743    low 1.891     87.7%
divider, ``sg13g2_sdfrbpq_1``   1      low 2.889     high 1.433    82.5%         low 2.750     high 1.903    87.9%
``sg13g2_slgcp_1`` ``CLK``      46     high 2.273    low 1.099     78.6%         high 2.496    low 1.770     86.4%
``sg13g2_dllrq_1`` ``GATE_N``   1      low 5.306     low 1.567     84.0%         low 5.701     low 1.962     88.6%
512x64 memories, both clocks    12     high 2.618    high 6.357    none          high 2.705    high 6.443    none
64x64 memories, both clocks     10     high 2.649    high 6.388    none          high 2.718    high 6.456    none
==============================  =====  ============  ============  ============  ============  ============  ============

Every margin is positive at both ends at both corners, and the script's runs at 20% and 67%, the ends of release 1.2's range, pass as well. The smallest at 23% is the high pulse of a clock gate, 3.030 ns against its 0.758 ns minimum at slow, and the smallest at 66% is the low pulse of a clock gate, 1.817 ns against 0.719 ns at slow. The memories' low pulse, which their Liberty does not bound, is at least 1.717 ns at 66% at slow and 2.016 ns at fast. Each limit is the high phase at which the class's worst margin reaches zero, since every pulse moves by the full shift of the edge at the pad. The script's run at 79% fails on the clock gate of vote lane 4, whose low pulse is 0.032 ns short at slow, and its run at 87% fails on the same pin, 0.056 ns short at fast. At those limits the pad's low phase is only 1.9 ns and 1.2 ns long, beside input edges of up to 1.0 ns, so the two upper limits are estimates.

``depth_clk`` rises and falls on falling edges of ``clk_core``, so its pulses at the pad do not depend on the duty cycle of ``clk_core``. At its pad it is high for 8.335 ns and low for 9.055 ns of its 17.390 ns period at the slow corner (47.9%), and high for 8.272 ns and low for 9.118 ns at the fast corner (47.6%), from the late arrivals at both ends of the range. It clocks nothing inside the chip, so it has no minimum pulse width to meet there.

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
     - 25.473
     - 27.686
     - flat timing, shift, ``d6b1eb6``
   * - ``scan_in[3:0]``
     - shift clock
     - hold
     - changes no earlier than 0 ns after the edge
     - 1.080
     - 0.354
     - flat timing, shift, ``d6b1eb6``
   * - ``scan_out[3:0]``
     - shift clock
     - setup
     - valid 10 ns before the edge
     - 19.874
     - 25.581
     - flat timing, shift, ``d6b1eb6``
   * - ``scan_out[3:0]``
     - shift clock
     - hold
     - held 0 ns after the edge
     - 6.330
     - 2.404
     - flat timing, shift, ``d6b1eb6``
   * - ``rst_n``
     - none
     - bound
     - reaches the registers within 40 ns, no hold check
     - 32.621
     - 37.313
     - flat timing, shift, ``d6b1eb6``

These rows come from the same flat timing read with the shift constraints. Every shift-mode budget is met. The smallest margin is the ``scan_in`` hold at the fast corner, 0.354 ns (0.379 ns in release 1.3, 0.361 ns in release 1.2), since the flow repairs the scan inputs' hold against an input 0.3 ns earlier than the tester's edge. The tester holds the functional inputs and masks the functional outputs while it shifts, so they have no budget in this mode. ``test_mode`` and ``scan_en`` are static, at 1 during shift, and the tester changes them only while the clocks are stopped.

Reset
-----

``rst_n`` asserts asynchronously in every domain and is released through a synchronizer in each, so its release needs no relation to any clock. It must stay low for at least 20 ``clk_core`` cycles (174 ns), the shortest reset that the testbench applies. Its bound and margin are in the tables above.

Board load
----------

Every output pad drives 10 pF. At the slow corner the ``sg13g2_IOPadOut30mA`` cells of the depth bus and ``depth_clk`` give edges of about 2.4 ns (rise) and 2.5 ns (fall) at the pad, and the ``sg13g2_IOPadOut16mA`` cells of ``ring_out`` and ``scan_out`` about 3.75 ns (rise) and 3.55 ns (fall) (flat timing, ``d6b1eb6``). The 10 pF load lies above the pads' Liberty ``max_capacitance`` (2.63 pF and 2.10 pF at the slow corner) but inside their delay tables (2 to 30 pF and 1 to 15 pF), so sign-off holds the pads' outside pins to the tables' range.

Board-level timing models
-------------------------

The timing models of the hand-off views carry no OCV, so a board timer that reads them reports the margins below rather than those above. Each is the flat timing of the views check without OCV, which the models reproduce within 0.010 ns (within 0.001 ns on this layout). At the depth bus hold and setup and the ``ring_out`` hold, the models are 0.015 to 0.049 ns more optimistic still, as the integration notes, section Hand-off views, state. The differences from the tables above are largest on the depth bus (at the slow corner, setup 5.319 against 4.509 ns and hold 2.182 against 1.421 ns), because the 5% OCV acts on the long pad and wire delays of the forwarded clock's path. The views were built from release 1.3.1's layout by ``make views`` of commit ``d6b1eb6`` in the twentieth run's clone, and the check passes at all three corners.

==============================  =======  ===============  ===============  ===============  =================================
Ports                           Check    Slow             Typical          Fast             Run
==============================  =======  ===============  ===============  ===============  =================================
``ts_data``                     setup    3.960            4.152            4.292            views check, no OCV, ``d6b1eb6``
``ts_data``                     hold     0.283            0.513            0.653            views check, no OCV, ``d6b1eb6``
timestamp controls              setup    4.124            4.256            4.360            views check, no OCV, ``d6b1eb6``
timestamp controls              hold     0.641            0.718            0.765            views check, no OCV, ``d6b1eb6``
depth bus                       setup    5.319            5.833            6.102            views check, no OCV, ``d6b1eb6``
depth bus                       hold     2.182            1.899            1.844            views check, no OCV, ``d6b1eb6``
``ring_in``, ``ring_strobe``    setup    49.892           51.563           52.496           views check, no OCV, ``d6b1eb6``
``ring_in``, ``ring_strobe``    hold     0.624            0.327            0.169            views check, no OCV, ``d6b1eb6``
``ring_out``                    setup    48.374           50.837           52.066           views check, no OCV, ``d6b1eb6``
``ring_out``                    hold     5.823            3.355            2.205            views check, no OCV, ``d6b1eb6``
==============================  =======  ===============  ===============  ===============  =================================

The typical figures rest on the nominal extraction and are estimates.
