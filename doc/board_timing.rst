Board timing sheet
==================

The budgets below are given at the chip's pads, against the pad of the port's clock, as the constraints of each mode set them. The board must meet them with 10 pF on each output and input edges of at most 1.0 ns (10% to 90%). Beside each budget stands the margin that the chip leaves inside it. The margins come from flat timing through the pad cells of release 1.3's layout, which the nineteenth sign-off run built with ``make signoff`` of commit ``aaa24bd``. The flow stages before the ``depth_clk`` tap ran at commit ``9d88476`` with the same inputs. That layout is function revision 2 (ID 0xB1D2), placed and routed anew from the RTL by the flow with its route repair (variant ``eco``), with the ``depth_clk`` tap of ``eco/depth_clk.tcl`` run on it as a scripted stage (variant ``depth``). ``scripts/board_margins.tcl`` gives each row from that layout's final netlist and SPEF. The margins are taken at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with the flow's extracted SPEF, propagated clocks, 5% OCV and the uncertainties of the SDC. The column Run names the run behind each figure, where ``aaa24bd`` stands for release 1.3's layout of the nineteenth run.

Release 1.3 is a new layout, so every margin differs from release 1.2's (the sixteenth run's layout, commit ``5e47b8a``, whose ``clk_core`` figures are release 1.1.1's). The register ring's input hold falls from 0.949 to 0.427 ns at slow and from 0.330 to 0.089 ns at fast, and the depth bus hold falls from 1.486 to 1.413 ns at slow and from 1.524 to 1.500 ns at fast, with 0.065 ns less setup at slow. The timestamp controls lose 0.225 ns of setup at slow and 0.135 ns at fast, and gain 0.115 and 0.059 ns of hold. In shift mode the ``scan_in`` setup falls by 0.373 ns at slow and 0.166 ns at fast, while the ``scan_out`` setup gains 0.287 ns at slow and the ``rst_n`` bound 0.806 and 0.202 ns. The register ring's input setup gains 0.852 ns at slow and 0.342 ns at fast. Every other margin moves by at most 0.05 ns. The high phase of ``clk_core`` that the board may use narrows from 20% to 67% to 24% to 66% (section Duty cycle).

Clocks
------

==============  =========  ========  ===========================  ====================  ===================
Clock           Frequency  Period    Duty cycle at the pad        Setup uncertainty     Hold uncertainty
==============  =========  ========  ===========================  ====================  ===================
``clk_core``    115 MHz    8.695 ns  24% to 66%, see Duty cycle   0.26 ns               0.05 ns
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
     - 3.721
     - 4.175
     - flat timing, ``aaa24bd``
   * - ``ts_data[19:0]``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.147
     - 0.598
     - flat timing, ``aaa24bd``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - setup
     - valid at most 4.5 ns after the edge
     - 3.885
     - 4.242
     - flat timing, ``aaa24bd``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.483
     - 0.702
     - flat timing, ``aaa24bd``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - setup
     - valid 7.0 ns before the edge
     - 4.299
     - 5.685
     - flat timing, ``aaa24bd``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - hold
     - held 1.5 ns after the edge
     - 1.413
     - 1.500
     - flat timing, ``aaa24bd``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - setup
     - valid at most 45 ns after the edge
     - 49.630
     - 52.369
     - flat timing, ``aaa24bd``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - hold
     - changes no earlier than 0 ns after the edge
     - 0.427
     - 0.089
     - flat timing, ``aaa24bd``
   * - ``ring_out``
     - ring_clk
     - setup
     - valid 45 ns before the edge
     - 48.056
     - 51.935
     - flat timing, ``aaa24bd``
   * - ``ring_out``
     - ring_clk
     - hold
     - held 0 ns after the edge
     - 5.528
     - 2.090
     - flat timing, ``aaa24bd``
   * - ``rst_n``
     - none
     - bound
     - reaches the reset synchronizers within 8.695 ns, no hold check
     - 7.157
     - 7.628
     - flat timing, ``aaa24bd``

Every functional budget is met. The smallest margin is the hold of the register ring's inputs at the fast corner, 0.089 ns from ``ring_in`` to ``u_core.u_reg_ring.frame_bits[0]`` (0.330 ns in release 1.2). The clock of that register passes two clock gates in series (``u_core.u_reg_ring.u_gate_frame.u_cell`` and ``_63495_``), and the input reaches it through two hold delay cells (``hold16248`` and ``hold16247``, ``sg13g2_dlygate4sd3_1``). The host gives no hold margin, so any skew on the board that brings ``ring_in`` or ``ring_strobe`` to its pad earlier than ``ring_clk`` must stay within that figure. The host gives 45 ns in each direction for setup.

The timestamp hold at the slow corner is 0.147 ns on ``ts_data[15]`` (0.134 ns on ``ts_data[11]`` in release 1.2, 0.121 ns on ``ts_data[13]`` in release 1.0.1). The sensor's 1.0 ns minimum therefore holds at the chip's pads, after any skew that the board adds between ``ts_clk`` and the data.

``scan_in``, ``scan_en`` and ``test_mode`` are held at 0 in this mode and ``scan_out`` stays at 0, so they have no budget here.

Depth bus
---------

``depth_clk`` rises on a falling edge of ``clk_core``, and the depth outputs change on the next rising edge, half a core period later. At its pad ``depth_clk`` follows the falling edge of ``clk_core`` at its pad by 8.556 ns at the slow corner and 4.105 ns at the fast corner (late arrival, flat timing, ``aaa24bd``). From the margins above, the data at the pads are valid from 11.30 ns before a rising edge of ``depth_clk`` to 2.91 ns after it at the slow corner, and from 12.69 ns before to 3.00 ns after it at the fast corner, with the uncertainties already taken.

The divider register that makes ``depth_clk`` (``u_core.u_depth_out.depth_clk$_DFF_NN0_``) is clocked through an inverter beside it (``_46097__15886``). The clock tree hangs that inverter on a leaf of the ungated branch of ``clk_core`` (``clknet_4_15_0_clk_core_p2c_regs``), 9 cells from the pad, 4 of which balance that branch against the gated ones, while the depth output registers sit behind a clock gate of their own. The ``depth_clk`` tap, an ECO of release 1.1.1 that release 1.3 runs as a stage of the flow, takes the inverter's clock from the input of the last balancing cell instead. Its buffer (``depth_clk_tap_buffer``, an ``sg13g2_buf_8``) is placed at (2146.56, 1047.06) um beside that cell and hangs on net ``clock_balance_clk_core_45_46_net16010``, the input of ``clock_balance_clk_core_0_115966`` (``sg13g2_dlygate4sd3_1``). The point is ungated, so the divider toggles outside frames and during BIST.

The stage adds four more cells. An antenna diode (``depth_clk_tap_diode``, ``sg13g2_antennanp``) sits on the tap's net beside the inverter, in a site of the top-row blockage that the stage opens next to the divider's slot, since the slot itself is full. A ``sg13g2_buf_4`` goes beside the driver of each signal pin that is over its slew limit on the extraction of the layout without the tap. These are ``A_REN`` of vote lane 0's memory (``depth_slew_buffer_017078``), ``A_BIST_ADDR[8]`` of vote lane 1's memory (``depth_slew_buffer_117079``) and ``A_REN`` of line-buffer macro 0 (``depth_slew_buffer_217080``). The antenna round that follows adds one diode (``ANTENNA_142``) on the net of the second buffer.

The table gives the clock edges at the flip-flops, after the ``clk_core`` edge at its pad that makes each (flat timing, ``board_margins.tcl``). The columns No tap give the route repair's layout of the same run (variant ``eco``), before the tap.

=======================================  ===============  ===============  ===============  ===============  ===============  ===============
Clock pin                                Slow, 1.1.1      Slow, no tap     Slow, 1.3        Fast, 1.1.1      Fast, no tap     Fast, 1.3
=======================================  ===============  ===============  ===============  ===============  ===============  ===============
divider (falling edge)                   3.459            4.671            3.517            1.879            2.365            1.905
depth output registers (rising edge)     3.174 to 3.426   3.167 to 3.400   3.171 to 3.405   1.310 to 1.404   1.314 to 1.401   1.315 to 1.403
``depth_clk`` at its pad                 8.502            9.703            8.556            4.080            4.562            4.105
=======================================  ===============  ===============  ===============  ===============  ===============  ===============

Release 1.1.1's figures come from its layout, commit ``1907fc2`` (fifteenth run), and the others from the nineteenth run, the column No tap from its route repair's layout and the column 1.3 from ``aaa24bd``. On release 1.3's layout the tap moves the forwarded edge 1.147 ns earlier at slow and 0.457 ns at fast while its data stay where they were. That takes the hold at slow from 0.262 to 1.413 ns and the setup from 5.341 to 4.299 ns, and at fast the hold from 1.042 to 1.500 ns and the setup from 6.100 to 5.685 ns. Against release 1.1.1's layout the divider's clock pin sees the falling edge 0.058 ns later at slow, and ``depth_clk`` reaches its pad 0.054 ns later, while the output registers' edges stay within 0.03 ns of their old places. Most of the fall of the hold at slow, from 1.486 to 1.413 ns, comes from that later edge. In release 1.1, which had no tap, the hold at slow was 0.438 ns. In release 1.0.1 (the tenth run's layout) ``depth_clk`` followed the falling edge by 8.159 ns at slow, with a hold margin of 1.784 ns and a setup margin of 4.165 ns. On the fourth route's layout (commit ``a7bb8fc``), where the divider register also drove logic 200 um away, the hold at slow was -0.139 ns. Since then the register drives only its pad, and its other loads hang on a buffer beside it.

The margins depend on the high phase of ``clk_core``. A longer high phase brings ``depth_clk`` closer to the next data change, and a shorter one closer to the data it samples. The same flat timing was repeated with the ``clk_core`` waveform of the SDC set to high phases from 20% to 67%. The columns Chip give the worst setup and hold of every functional path of the chip at the same high phase:

==========  ============  ============  ==============  ============  ============  ==============  =========================
High phase  Setup, slow   Hold, slow    Chip, slow      Setup, fast   Hold, fast    Chip, fast      Run
==========  ============  ============  ==============  ============  ============  ==============  =========================
20%         1.690         4.021         -0.262, 0.114   3.076         4.109         1.198, 0.053    flat timing, ``aaa24bd``
23%         1.951         3.761         -0.001, 0.114   3.337         3.848         1.459, 0.053    flat timing, ``aaa24bd``
24%         2.038         3.674         0.085, 0.114    3.424         3.761         1.546, 0.053    flat timing, ``aaa24bd``
25%         2.125         3.587         0.172, 0.114    3.511         3.674         1.633, 0.053    flat timing, ``aaa24bd``
30%         2.560         3.152         0.305, 0.114    3.946         3.239         2.068, 0.053    flat timing, ``aaa24bd``
35%         2.995         2.717         0.305, 0.114    4.381         2.804         2.502, 0.053    flat timing, ``aaa24bd``
40%         3.429         2.282         0.305, 0.114    4.815         2.370         2.937, 0.053    flat timing, ``aaa24bd``
45%         3.864         1.848         0.305, 0.114    5.250         1.935         3.294, 0.053    flat timing, ``aaa24bd``
50%         4.299         1.413         0.305, 0.114    5.685         1.500         2.860, 0.053    flat timing, ``aaa24bd``
55%         4.734         0.978         0.305, 0.114    6.120         1.065         2.425, 0.053    flat timing, ``aaa24bd``
60%         5.168         0.543         0.305, 0.114    6.554         0.631         1.990, 0.053    flat timing, ``aaa24bd``
65%         5.603         0.109         0.305, 0.109    6.989         0.196         1.555, 0.053    flat timing, ``aaa24bd``
66%         5.690         0.022         0.305, 0.022    7.076         0.109         1.468, 0.053    flat timing, ``aaa24bd``
67%         5.777         -0.065        0.305, -0.065   7.163         0.022         1.381, 0.022    flat timing, ``aaa24bd``
==========  ============  ============  ==============  ============  ============  ==============  =========================

The depth bus margins move by the full shift of the falling edge, 0.087 ns a point of high phase. The hold is met up to a high phase of 50% + 1.413 / 8.695 = 66.25% of the period at the slow corner and 50% + 1.500 / 8.695 = 67.25% at the fast corner. Flat timing agrees. At slow the hold is +0.004 ns at 66.20%, rounds to zero at 66.25% and is -0.004 ns at 66.30%, and at fast it is +0.004 ns at 67.20%, zero at 67.25% and -0.004 ns at 67.30%. The setup keeps +1.690 ns at 20%.

At the low end the divider's reset recovery binds instead. The reset is released by a synchronizer on the rising edge and the divider takes it on the falling edge, so the path has the high phase. On release 1.3 this check fails below 23.0% at the slow corner. It reads -0.262 ns at 20% and -0.001 ns at 23%, and flat timing gives +0.003 ns at 23.05%. At fast it keeps +1.198 ns at 20%. The release leaves the synchronizer's second stage (``u_core.u_reset_core.stage2$_DFF_PN0_``) and reaches the divider's ``RESET_B`` 1.344 ns after that register's clock pin at slow. It passes ``_46067_`` (``sg13g2_a21oi_1``), ``_46068_`` (``sg13g2_inv_1``, four loads, 0.063 pF, a 0.40 ns edge) and the buffer ``wire16979`` (``sg13g2_buf_8``, 0.169 pF). The divider's clock comes from the tap, ahead of the last balancing cell, so its falling edge reaches the divider 0.305 ns earlier after the falling edge at the pad than the rising edge reaches ``stage2`` after the rising edge (early arrival against late). The high phase must therefore hold the release path, the 0.305 ns, the 0.261 ns recovery time of ``sg13g2_sdfrbpq_1`` and the 0.26 ns setup uncertainty less 0.169 ns of clock reconvergence pessimism, 2.001 ns in all, which is 23.0% of the period. In release 1.1.1 the same check kept +0.081 ns at 20%. Its parts were not measured on release 1.1.1's layout, so the change cannot be split among them.

From 30% to 66% the worst setup of the rest of the chip stays +0.305 ns at slow (the enable of vote lane 0's clock gate) and at least +1.468 ns at fast (the divider's half cycle to ``divided_high``, at 66%). Below 30% at slow and below 45% at fast the reset recovery is the worst setup of the chip. The worst hold stays +0.114 ns at slow and +0.053 ns at fast, except at 65% and 66% at slow, where the depth bus hold itself is the worst. Inside the chip, the divider register's own toggle path keeps 6.801 ns of setup and 1.260 ns of hold at the slow corner and 7.833 and 0.436 ns at the fast corner (release 1.1.1: 6.821 and 1.250 ns, 7.837 and 0.436 ns) at every high phase above. It is timed from falling edge to falling edge, so the high phase does not move it.

Duty cycle
----------

The board must keep the high phase of ``clk_core`` at its pad between 24% and 66% of the period, including its jitter. This is the widest range in whole points in which every check below keeps a positive margin at both corners. At 23% the divider's reset recovery misses by 0.001 ns at slow, so the range starts at 24%. The table gives the high phase at which each check runs out. The setup and hold limits come from the flat timing of the section Depth bus, and the pulse-width limits from ``scripts/pulse_width.tcl``, both on release 1.3's layout (commit ``aaa24bd``).

=====================================  ==========  ====================  ====================
Check                                  End         Limit, slow           Limit, fast
=====================================  ==========  ====================  ====================
divider reset recovery                 low         23.0%                 below 20% (+1.198 ns
                                                                         at 20%)
depth bus hold                         high        66.2%                 67.2%
minimum pulse width, high pulses       low         none above 0%         none above 0%
minimum pulse width, low pulses        high        78.2%                 86.2%
=====================================  ==========  ====================  ====================

The range is narrower than the 20% to 67% of releases 1.1.1 and 1.2, whose limits at slow were 19.1% (reset recovery) and 67.1% (depth bus hold). At 20% the divider's reset recovery fails by 0.262 ns at slow, for the reasons given in the section Depth bus. At 67% the depth bus hold fails by 0.065 ns at slow, because the forwarded edge reaches its pad later than on release 1.1.1's layout, and keeps +0.022 ns at fast. A board built for release 1.2's range must check its ``clk_core`` source against the new one. In release 1.1 the range was 45% to 51%, with the hold limit at 55.0% at slow.

OpenSTA reports no pulse-width check for a clock that an exception starts from, so sign-off checks the minimum pulse widths at 50% only. The pulse-width script therefore redefines ``clk_core`` with the high phase under test and takes the pulse at every clock pin of ``clk_core`` from the rise and fall arrivals there, with the corner's SPEF and slews. Both edges of a pulse travel the same path, so each pulse is taken from the late arrivals of both edges and from the early arrivals of both, and the shorter is kept. The pulse is compared with the Liberty minimum of its cell at the larger of the pin's rise and fall slews. The script fails on a missing input, on a clock pin whose cell has no minimum for either pulse, and on a negative margin.

The pad cell of ``clk_core`` lengthens the high phase. With the SDC's 1.0 ns input edges its falling edge is 1.206 ns later than its rising edge at the slow corner (late arrivals), so at the pins that set the margins below the high pulse is 1.00 to 1.07 ns longer than at the pad and the low pulse 1.14 to 1.33 ns shorter. At the fast corner the high pulse is 0.82 to 0.84 ns longer and the low pulse 0.92 to 0.98 ns shorter. The high pulses therefore set no lower limit, and the low pulses run out well above 66%.

The standard cells give their minimums as tables on the slew at the pin. The clock gates (``sg13g2_slgcp_1``) have the largest, 0.787 ns for the high pulse and 0.760 ns for the low pulse at their worst pins at slow, and 0.346 and 0.286 ns at fast. The gates of vote lanes 4 and 1 (``u_core.u_depth_vote.g_lane[4].u_vote_lane.u_clock_gate.u_cell`` and the same cell of ``g_lane[1]``, on leaf net ``clknet_2_0__leaf_clk_core_p2c``) see clock edges of 0.45 and 0.44 ns at slow. In release 1.1.1 the worst gates saw 0.37 ns, with minimums of 0.703 and 0.642 ns. The lockup latch (``sg13g2_dllrq_1``) has a minimum for the low pulse of ``GATE_N`` only, which is its transparent phase. The memories' Liberty gives 0.4 ns at slow and 0.12 ns at fast for the high pulse of ``A_CLK`` and ``A_BIST_CLK`` and no minimum for the low pulse. The memories' figures rest on that abstract Liberty and are estimates.

The worst margin of each class of clock pin at each end of the range is given below, in ns, with the pulse that sets it (``scripts/pulse_width.tcl``, ``aaa24bd``). The divider is the ``depth_clk`` divider register, whose clock is inverted, so its high pulse is the low phase of ``clk_core``.

==============================  =====  ============  ============  ============  ============  ============  ============
Clock pins                      Pins   24%, slow     66%, slow     Limit, slow   24%, fast     66%, fast     Limit, fast
==============================  =====  ============  ============  ============  ============  ============  ============
``sg13g2_sdfrbpq_1`` ``CLK``    5107   high 2.826    low 1.217     80.0%         high 2.812    low 1.832     87.1%
``sg13g2_sdfrbpq_2`` ``CLK``    21     high 2.914    low 1.368     81.7%         high 2.838    low 1.890     87.7%
divider, ``sg13g2_sdfrbpq_1``   1      low 2.980     high 1.438    82.5%         low 2.839     high 1.905    87.9%
``sg13g2_slgcp_1`` ``CLK``      46     high 2.328    low 1.060     78.2%         high 2.569    low 1.754     86.2%
``sg13g2_dllrq_1`` ``GATE_N``   1      low 5.224     low 1.572     84.1%         low 5.615     low 1.963     88.6%
512x64 memories, both clocks    12     high 2.702    high 6.354    none          high 2.792    high 6.444    none
64x64 memories, both clocks     10     high 2.733    high 6.385    none          high 2.804    high 6.456    none
==============================  =====  ============  ============  ============  ============  ============  ============

Every margin is positive at both ends at both corners, and the script's runs at 20% and 67%, the ends of release 1.2's range, pass as well. The smallest at 24% is the high pulse of a clock gate, 3.115 ns against its 0.787 ns minimum at slow, and the smallest at 66% is the low pulse of a clock gate, 1.820 ns against 0.760 ns at slow. The memories' low pulse, which their Liberty does not bound, is at least 1.718 ns at 66% at slow and 2.016 ns at fast. Each limit is the high phase at which the class's worst margin reaches zero, since every pulse moves by the full shift of the edge at the pad. The script's run at 79% fails on the clock gate of vote lane 4, whose low pulse is 0.070 ns short at slow, and its run at 87% fails on the same pin, 0.072 ns short at fast. At those limits the pad's low phase is only 1.9 ns and 1.2 ns long, beside input edges of up to 1.0 ns, so the two upper limits are estimates.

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
     - 25.670
     - 27.738
     - flat timing, shift, ``aaa24bd``
   * - ``scan_in[3:0]``
     - shift clock
     - hold
     - changes no earlier than 0 ns after the edge
     - 1.117
     - 0.379
     - flat timing, shift, ``aaa24bd``
   * - ``scan_out[3:0]``
     - shift clock
     - setup
     - valid 10 ns before the edge
     - 20.072
     - 25.670
     - flat timing, shift, ``aaa24bd``
   * - ``scan_out[3:0]``
     - shift clock
     - hold
     - held 0 ns after the edge
     - 6.328
     - 2.403
     - flat timing, shift, ``aaa24bd``
   * - ``rst_n``
     - none
     - bound
     - reaches the registers within 40 ns, no hold check
     - 33.050
     - 37.342
     - flat timing, shift, ``aaa24bd``

These rows come from the same flat timing read with the shift constraints. Every shift-mode budget is met. The smallest margin is the ``scan_in`` hold at the fast corner, 0.379 ns (0.361 ns in release 1.2, 0.399 ns in release 1.1), since the flow repairs the scan inputs' hold against an input 0.3 ns earlier than the tester's edge. The tester holds the functional inputs and masks the functional outputs while it shifts, so they have no budget in this mode. ``test_mode`` and ``scan_en`` are static, at 1 during shift, and the tester changes them only while the clocks are stopped.

Reset
-----

``rst_n`` asserts asynchronously in every domain and is released through a synchronizer in each, so its release needs no relation to any clock. It must stay low for at least 20 ``clk_core`` cycles (174 ns), the shortest reset that the testbench applies. Its bound and margin are in the tables above.

Board load
----------

Every output pad drives 10 pF. At the slow corner the ``sg13g2_IOPadOut30mA`` cells of the depth bus and ``depth_clk`` give edges of about 2.4 ns (rise) and 2.5 ns (fall) at the pad, and the ``sg13g2_IOPadOut16mA`` cells of ``ring_out`` and ``scan_out`` about 3.75 ns (rise) and 3.55 ns (fall) (flat timing, ``aaa24bd``). The 10 pF load lies above the pads' Liberty ``max_capacitance`` (2.63 pF and 2.10 pF at the slow corner) but inside their delay tables (2 to 30 pF and 1 to 15 pF), so sign-off holds the pads' outside pins to the tables' range.

Board-level timing models
-------------------------

The timing models of the hand-off views carry no OCV, so a board timer that reads them reports the margins below rather than those above. Each is the flat timing of the views check without OCV, which the models reproduce within 0.010 ns. At the depth bus hold and setup and the ``ring_out`` hold, the models are 0.015 to 0.049 ns more optimistic still, as the integration notes, section Hand-off views, state. The differences from the tables above are largest on the depth bus (at the slow corner, setup 5.118 against 4.299 ns and hold 2.172 against 1.413 ns), because the 5% OCV acts on the long pad and wire delays of the forwarded clock's path. The views were built from release 1.3's layout by the nineteenth run's ``make signoff`` of commit ``aaa24bd``, and the check passes at all three corners.

==============================  =======  ===============  ===============  ===============  =================================
Ports                           Check    Slow             Typical          Fast             Run
==============================  =======  ===============  ===============  ===============  =================================
``ts_data``                     setup    3.946            4.144            4.287            views check, no OCV, ``aaa24bd``
``ts_data``                     hold     0.292            0.519            0.657            views check, no OCV, ``aaa24bd``
timestamp controls              setup    4.114            4.250            4.356            views check, no OCV, ``aaa24bd``
timestamp controls              hold     0.641            0.716            0.765            views check, no OCV, ``aaa24bd``
depth bus                       setup    5.118            5.726            6.052            views check, no OCV, ``aaa24bd``
depth bus                       hold     2.172            1.892            1.835            views check, no OCV, ``aaa24bd``
``ring_in``, ``ring_strobe``    setup    49.972           51.608           52.523           views check, no OCV, ``aaa24bd``
``ring_in``, ``ring_strobe``    hold     0.594            0.308            0.158            views check, no OCV, ``aaa24bd``
``ring_out``                    setup    48.374           50.839           52.069           views check, no OCV, ``aaa24bd``
``ring_out``                    hold     5.821            3.353            2.202            views check, no OCV, ``aaa24bd``
==============================  =======  ===============  ===============  ===============  =================================

The typical figures rest on the nominal extraction and are estimates.
