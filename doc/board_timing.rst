Board timing sheet
==================

The budgets below are given at the chip's pads, against the pad of the port's clock, as the constraints of each mode set them. The board must meet them with 10 pF on each output and input edges of at most 1.0 ns (10% to 90%). Beside each budget stands the margin that the chip leaves inside it. The margins come from flat timing through the pad cells of the layout of the fifth sign-off run, a clean ``make signoff`` at commit ``e079f53``, and ``scripts/board_margins.tcl`` gives each row from that run's final netlist and SPEF. They are taken at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with the flow's extracted SPEF, propagated clocks, 5% OCV and the uncertainties of the SDC. The column Run names the run behind each figure, where ``e079f53`` stands for the fifth sign-off run's layout. The layout of release 1.0, that of the seventh sign-off run (commit ``20e5476``), differs from it by one memory input buffer on a BIST address net, sized up for an antenna rule. The layout of release 1.0.1, that of the tenth sign-off run (commit ``74d9db2``), adds to that a strap from each core supply pad to the core ring. ``scripts/board_margins.tcl`` on the final netlist and SPEF of each of the two gives every margin below unchanged, at both corners, in both modes and at the high phases of the duty-cycle table and of the hold limit.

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
     - 3.675
     - 4.215
     - flat timing, ``e079f53``
   * - ``ts_data[19:0]``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.121
     - 0.562
     - flat timing, ``e079f53``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - setup
     - valid at most 4.5 ns after the edge
     - 4.139
     - 4.414
     - flat timing, ``e079f53``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.344
     - 0.620
     - flat timing, ``e079f53``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - setup
     - valid 7.0 ns before the edge
     - 4.165
     - 5.441
     - flat timing, ``e079f53``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - hold
     - held 1.5 ns after the edge
     - 1.784
     - 1.774
     - flat timing, ``e079f53``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - setup
     - valid at most 45 ns after the edge
     - 49.574
     - 52.380
     - flat timing, ``e079f53``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - hold
     - changes no earlier than 0 ns after the edge
     - 0.734
     - 0.227
     - flat timing, ``e079f53``
   * - ``ring_out``
     - ring_clk
     - setup
     - valid 45 ns before the edge
     - 47.793
     - 51.813
     - flat timing, ``e079f53``
   * - ``ring_out``
     - ring_clk
     - hold
     - held 0 ns after the edge
     - 5.761
     - 2.199
     - flat timing, ``e079f53``
   * - ``rst_n``
     - none
     - bound
     - reaches the reset synchronizers within 8.695 ns, no hold check
     - 7.174
     - 7.636
     - flat timing, ``e079f53``

Every functional budget is met. The smallest margin is the timestamp hold at the slow corner, 0.121 ns on ``ts_data[13]``. The sensor's 1.0 ns minimum therefore holds at the chip's pads, after any skew that the board adds between ``ts_clk`` and the data.

The register ring's host gives 45 ns in each direction and no hold margin. ``scan_in``, ``scan_en`` and ``test_mode`` are held at 0 in this mode and ``scan_out`` stays at 0, so they have no budget here.

Depth bus
---------

``depth_clk`` rises on a falling edge of ``clk_core``, and the depth outputs change on the next rising edge, half a core period later. At its pad ``depth_clk`` follows the falling edge of ``clk_core`` at its pad by 8.159 ns at the slow corner and 3.967 ns at the fast corner (late arrival, flat timing of the fifth sign-off run's layout, commit ``e079f53``). From the margins above, the data at the pads are valid from 11.17 ns before a rising edge of ``depth_clk`` to 3.28 ns after it at the slow corner, and from 12.44 ns before to 3.27 ns after it at the fast corner, with the uncertainties already taken. The register that makes ``depth_clk`` drives only its pad, and its other loads hang on a buffer of their own beside it. Its edge therefore reaches the pad earlier than on the fourth route's layout (commit ``a7bb8fc``), where the same register also drove logic 200 um away. That moved the hold at the slow corner from -0.139 to +1.784 ns and took the setup from 5.292 down to 4.165 ns.

The hold margin depends on the high phase of ``clk_core``, since a longer high phase brings ``depth_clk`` closer to the next data change. The same flat timing was repeated with the ``clk_core`` waveform of the SDC set to a 45% and a 55% high phase:

==========  ===============  ==============  ===============  ==============  =========================
High phase  Setup, slow      Hold, slow      Setup, fast      Hold, fast      Run
==========  ===============  ==============  ===============  ==============  =========================
45%         3.730            2.219           5.006            2.209           flat timing, ``e079f53``
50%         4.165            1.784           5.441            1.774           flat timing, ``e079f53``
55%         4.600            1.349           5.875            1.340           flat timing, ``e079f53``
==========  ===============  ==============  ===============  ==============  =========================

The margin moves by the full shift of the falling edge, so the hold is met up to a high phase of 50% + 1.784 / 8.695 = 70.5% of the period at the slow corner and 50% + 1.774 / 8.695 = 70.4% at the fast corner. Flat timing at the edges of that range agrees: the hold is +0.001 ns at 70.5% and -0.007 ns at 70.6% at the slow corner, and +0.001 ns at 70.4% and -0.008 ns at 70.5% at the fast corner. The board is asked to keep the duty cycle of ``clk_core`` between 45% and 51%, including its jitter. That range was set on the third route's layout (commit ``d7616cb``), where the hold was +0.115 ns at 50% and the high phase could reach 51.3%. On the fifth sign-off run's layout it leaves about 19 points of high phase before the hold limit, and 3.730 ns of setup at 45%. Below 45% was not timed. Inside the chip, the divider register's own toggle path keeps 6.751 ns of setup and 1.298 ns of hold at the slow corner and 7.811 and 0.454 ns at the fast corner, at every high phase above. It is timed from falling edge to falling edge, so the high phase does not move it.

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
     - 25.318
     - 27.719
     - flat timing, shift, ``e079f53``
   * - ``scan_in[3:0]``
     - shift clock
     - hold
     - changes no earlier than 0 ns after the edge
     - 1.169
     - 0.396
     - flat timing, shift, ``e079f53``
   * - ``scan_out[3:0]``
     - shift clock
     - setup
     - valid 10 ns before the edge
     - 19.959
     - 25.680
     - flat timing, shift, ``e079f53``
   * - ``scan_out[3:0]``
     - shift clock
     - hold
     - held 0 ns after the edge
     - 6.053
     - 2.303
     - flat timing, shift, ``e079f53``
   * - ``rst_n``
     - none
     - bound
     - reaches the registers within 40 ns, no hold check
     - 32.229
     - 37.109
     - flat timing, shift, ``e079f53``

These rows come from the same flat timing read with the shift constraints. Every shift-mode budget is met. The smallest margin is the ``scan_in`` hold at the fast corner, 0.396 ns, since the flow repairs the scan inputs' hold against an input 0.3 ns earlier than the tester's edge. The tester holds the functional inputs and masks the functional outputs while it shifts, so they have no budget in this mode. ``test_mode`` and ``scan_en`` are static, at 1 during shift, and the tester changes them only while the clocks are stopped.

Reset
-----

``rst_n`` asserts asynchronously in every domain and is released through a synchronizer in each, so its release needs no relation to any clock. It must stay low for at least 20 ``clk_core`` cycles (174 ns), the shortest reset that the testbench applies. Its bound and margin are in the tables above.

Board load
----------

Every output pad drives 10 pF. At the slow corner the ``sg13g2_IOPadOut30mA`` cells of the depth bus and ``depth_clk`` give edges of about 2.4 ns (rise) and 2.5 ns (fall) at the pad, and the ``sg13g2_IOPadOut16mA`` cells of ``ring_out`` and ``scan_out`` about 3.75 ns. The 10 pF load lies above the pads' Liberty ``max_capacitance`` (2.63 pF and 2.10 pF at the slow corner) but inside their delay tables (2 to 30 pF and 1 to 15 pF), so sign-off holds the pads' outside pins to the tables' range.

Board-level timing models
-------------------------

The timing models of the hand-off views carry no OCV, so a board timer that reads them reports the margins below rather than those above. Each is the flat timing of the views check without OCV, which the models reproduce within 0.010 ns. At the depth bus hold and setup and the ``ring_out`` hold, the models are 0.015 to 0.049 ns more optimistic still, as the integration notes, section Hand-off views, state. The differences from the tables above are largest on the depth bus (at the slow corner, setup 4.954 against 4.165 ns and hold 2.523 against 1.784 ns), because the 5% OCV acts on the long pad and wire delays of the forwarded clock's path.

==============================  =======  ===============  ===============  ===============  =================================
Ports                           Check    Slow             Typical          Fast             Run
==============================  =======  ===============  ===============  ===============  =================================
``ts_data``                     setup    3.903            4.156            4.331            views check, no OCV, ``e079f53``
``ts_data``                     hold     0.257            0.488            0.620            views check, no OCV, ``e079f53``
timestamp controls              setup    4.344            4.437            4.520            views check, no OCV, ``e079f53``
timestamp controls              hold     0.491            0.610            0.682            views check, no OCV, ``e079f53``
depth bus                       setup    4.954            5.517            5.807            views check, no OCV, ``e079f53``
depth bus                       hold     2.523            2.194            2.110            views check, no OCV, ``e079f53``
``ring_in``, ``ring_strobe``    setup    49.940           51.626           52.544           views check, no OCV, ``e079f53``
``ring_in``, ``ring_strobe``    hold     0.915            0.510            0.301            views check, no OCV, ``e079f53``
``ring_out``                    setup    48.124           50.671           51.952           views check, no OCV, ``e079f53``
``ring_out``                    hold     6.067            3.519            2.317            views check, no OCV, ``e079f53``
==============================  =======  ===============  ===============  ===============  =================================

The typical figures rest on the nominal extraction and are estimates.
