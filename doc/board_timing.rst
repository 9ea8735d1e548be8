Board timing sheet
==================

The budgets below are given at the chip's pads, against the pad of the port's clock, as the constraints of each mode set them. The board must meet them with 10 pF on each output and input edges of at most 1.0 ns (10% to 90%). Beside each budget stands the margin that the chip leaves inside it. The margins come from flat timing through the pad cells of the layout of the thirteenth sign-off run, a clean ``make signoff`` at commit ``1ef6820`` (release 1.1), and ``scripts/board_margins.tcl`` gives each row from that run's final netlist and SPEF. They are taken at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with the flow's extracted SPEF, propagated clocks, 5% OCV and the uncertainties of the SDC. The column Run names the run behind each figure, where ``1ef6820`` stands for the thirteenth sign-off run's layout. Release 1.1's clock tree moved the margins against release 1.0.1's (the tenth run's layout, whose margins equalled the fifth run's): the depth bus by more than 1 ns, as the section Depth bus explains, the setup of the register ring's and scan inputs by up to 0.8 ns of their tens of ns, and every other margin by less than 0.3 ns.

Clocks
------

==============  =========  ========  ===========================  ====================  ===================
Clock           Frequency  Period    Duty cycle at the pad        Setup uncertainty     Hold uncertainty
==============  =========  ========  ===========================  ====================  ===================
``clk_core``    115 MHz    8.695 ns  45% to 51%, see Depth bus    0.26 ns               0.05 ns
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
     - 3.760
     - 4.213
     - flat timing, ``1ef6820``
   * - ``ts_data[19:0]``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.135
     - 0.577
     - flat timing, ``1ef6820``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - setup
     - valid at most 4.5 ns after the edge
     - 4.109
     - 4.377
     - flat timing, ``1ef6820``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.369
     - 0.643
     - flat timing, ``1ef6820``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - setup
     - valid 7.0 ns before the edge
     - 5.313
     - 6.072
     - flat timing, ``1ef6820``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - hold
     - held 1.5 ns after the edge
     - 0.438
     - 1.113
     - flat timing, ``1ef6820``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - setup
     - valid at most 45 ns after the edge
     - 48.776
     - 52.027
     - flat timing, ``1ef6820``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - hold
     - changes no earlier than 0 ns after the edge
     - 0.952
     - 0.331
     - flat timing, ``1ef6820``
   * - ``ring_out``
     - ring_clk
     - setup
     - valid 45 ns before the edge
     - 48.011
     - 51.917
     - flat timing, ``1ef6820``
   * - ``ring_out``
     - ring_clk
     - hold
     - held 0 ns after the edge
     - 5.561
     - 2.104
     - flat timing, ``1ef6820``
   * - ``rst_n``
     - none
     - bound
     - reaches the reset synchronizers within 8.695 ns, no hold check
     - 7.182
     - 7.639
     - flat timing, ``1ef6820``

Every functional budget is met. The smallest margin is the timestamp hold at the slow corner, 0.135 ns on ``ts_data[11]`` (0.121 ns on ``ts_data[13]`` in release 1.0.1). The sensor's 1.0 ns minimum therefore holds at the chip's pads, after any skew that the board adds between ``ts_clk`` and the data.

The register ring's host gives 45 ns in each direction and no hold margin. ``scan_in``, ``scan_en`` and ``test_mode`` are held at 0 in this mode and ``scan_out`` stays at 0, so they have no budget here.

Depth bus
---------

``depth_clk`` rises on a falling edge of ``clk_core``, and the depth outputs change on the next rising edge, half a core period later. At its pad ``depth_clk`` follows the falling edge of ``clk_core`` at its pad by 9.546 ns at the slow corner and 4.491 ns at the fast corner (late arrival, flat timing of the thirteenth sign-off run's layout, commit ``1ef6820``). From the margins above, the data at the pads are valid from 12.31 ns before a rising edge of ``depth_clk`` to 1.94 ns after it at the slow corner, and from 13.07 ns before to 2.61 ns after it at the fast corner, with the uncertainties already taken. The register that makes ``depth_clk`` drives only its pad, and its other loads hang on a buffer of their own beside it; on the fourth route's layout (commit ``a7bb8fc``), where the same register also drove logic 200 um away, the hold at the slow corner was -0.139 ns. In release 1.0.1 (the fifth and tenth runs' layouts) ``depth_clk`` followed the falling edge by 8.159 ns at slow, with a hold margin of 1.784 ns and a setup margin of 4.165 ns. Release 1.1's clock tree balances the branches of ``clk_core`` with delay cells below each gate and below the pad, and the divider's inverter hangs on the pad's ungated branch, whose delay cells (2.14 ns on the falling edge at slow) its edge now passes, while the depth output registers sit on a branch of their own. The forwarded edge therefore reaches its pad 1.39 ns later than in release 1.0.1, which takes the hold at slow from 1.784 to 0.438 ns and the setup from 4.165 to 5.313 ns.

The hold margin depends on the high phase of ``clk_core``, since a longer high phase brings ``depth_clk`` closer to the next data change. The same flat timing was repeated with the ``clk_core`` waveform of the SDC set to a 45% and a 55% high phase:

==========  ===============  ==============  ===============  ==============  =========================
High phase  Setup, slow      Hold, slow      Setup, fast      Hold, fast      Run
==========  ===============  ==============  ===============  ==============  =========================
45%         4.879            0.873           5.638            1.548           flat timing, ``1ef6820``
50%         5.313            0.438           6.072            1.113           flat timing, ``1ef6820``
55%         5.748            0.004           6.507            0.679           flat timing, ``1ef6820``
==========  ===============  ==============  ===============  ==============  =========================

The margin moves by the full shift of the falling edge, so the hold is met up to a high phase of 50% + 0.438 / 8.695 = 55.0% of the period at the slow corner and 50% + 1.113 / 8.695 = 62.8% at the fast corner. Flat timing at the edges of that range agrees: the hold is +0.000 ns at 55.04% and -0.001 ns at 55.05% at the slow corner, and +0.000 ns at 62.80% and -0.001 ns at 62.82% at the fast corner. The board is asked to keep the duty cycle of ``clk_core`` between 45% and 51%, including its jitter. That range was set on the third route's layout (commit ``d7616cb``), where the hold was +0.115 ns at 50% and the high phase could reach 51.3%. On the thirteenth sign-off run's layout it leaves 4 points of high phase before the hold limit at slow (release 1.0.1: about 19), and 4.879 ns of setup at 45%. Below 45% was not timed. Inside the chip, the divider register's own toggle path keeps 6.837 ns of setup and 1.233 ns of hold at the slow corner and 7.843 and 0.430 ns at the fast corner, at every high phase above. It is timed from falling edge to falling edge, so the high phase does not move it.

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
     - 26.041
     - 27.903
     - flat timing, shift, ``1ef6820``
   * - ``scan_in[3:0]``
     - shift clock
     - hold
     - changes no earlier than 0 ns after the edge
     - 1.092
     - 0.399
     - flat timing, shift, ``1ef6820``
   * - ``scan_out[3:0]``
     - shift clock
     - setup
     - valid 10 ns before the edge
     - 19.882
     - 25.720
     - flat timing, shift, ``1ef6820``
   * - ``scan_out[3:0]``
     - shift clock
     - hold
     - held 0 ns after the edge
     - 6.345
     - 2.369
     - flat timing, shift, ``1ef6820``
   * - ``rst_n``
     - none
     - bound
     - reaches the registers within 40 ns, no hold check
     - 32.243
     - 37.139
     - flat timing, shift, ``1ef6820``

These rows come from the same flat timing read with the shift constraints. Every shift-mode budget is met. The smallest margin is the ``scan_in`` hold at the fast corner, 0.399 ns, since the flow repairs the scan inputs' hold against an input 0.3 ns earlier than the tester's edge. The tester holds the functional inputs and masks the functional outputs while it shifts, so they have no budget in this mode. ``test_mode`` and ``scan_en`` are static, at 1 during shift, and the tester changes them only while the clocks are stopped.

Reset
-----

``rst_n`` asserts asynchronously in every domain and is released through a synchronizer in each, so its release needs no relation to any clock. It must stay low for at least 20 ``clk_core`` cycles (174 ns), the shortest reset that the testbench applies. Its bound and margin are in the tables above.

Board load
----------

Every output pad drives 10 pF. At the slow corner the ``sg13g2_IOPadOut30mA`` cells of the depth bus and ``depth_clk`` give edges of about 2.4 ns (rise) and 2.5 ns (fall) at the pad, and the ``sg13g2_IOPadOut16mA`` cells of ``ring_out`` and ``scan_out`` about 3.75 ns. The 10 pF load lies above the pads' Liberty ``max_capacitance`` (2.63 pF and 2.10 pF at the slow corner) but inside their delay tables (2 to 30 pF and 1 to 15 pF), so sign-off holds the pads' outside pins to the tables' range.

Board-level timing models
-------------------------

The timing models of the hand-off views carry no OCV, so a board timer that reads them reports the margins below rather than those above. Each is the flat timing of the views check without OCV, which the models reproduce within 0.010 ns. At the depth bus hold and setup and the ``ring_out`` hold, the models are 0.015 to 0.049 ns more optimistic still, as the integration notes, section Hand-off views, state. The differences from the tables above are largest on the depth bus (at the slow corner, setup 6.175 against 5.313 ns and hold 1.247 against 0.438 ns), because the 5% OCV acts on the long pad and wire delays of the forwarded clock's path.

==============================  =======  ===============  ===============  ===============  =================================
Ports                           Check    Slow             Typical          Fast             Run
==============================  =======  ===============  ===============  ===============  =================================
``ts_data``                     setup    4.002            4.190            4.325            views check, no OCV, ``1ef6820``
``ts_data``                     hold     0.268            0.512            0.639            views check, no OCV, ``1ef6820``
timestamp controls              setup    4.324            4.417            4.484            views check, no OCV, ``1ef6820``
timestamp controls              hold     0.530            0.639            0.709            views check, no OCV, ``1ef6820``
depth bus                       setup    6.175            6.365            6.456            views check, no OCV, ``1ef6820``
depth bus                       hold     1.247            1.325            1.467            views check, no OCV, ``1ef6820``
``ring_in``, ``ring_strobe``    setup    49.161           51.116           52.199           views check, no OCV, ``1ef6820``
``ring_in``, ``ring_strobe``    hold     1.121            0.651            0.400            views check, no OCV, ``1ef6820``
``ring_out``                    setup    48.331           50.812           52.051           views check, no OCV, ``1ef6820``
``ring_out``                    hold     5.856            3.375            2.217            views check, no OCV, ``1ef6820``
==============================  =======  ===============  ===============  ===============  =================================

The typical figures rest on the nominal extraction and are estimates.
