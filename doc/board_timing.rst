Board timing sheet
==================

The budgets below are given at the chip's pads, against the pad of the port's clock, as the constraints of each mode set them. The board must meet them with 10 pF on each output and input edges of at most 1.0 ns (10% to 90%). Beside each budget stands the margin that the chip leaves inside it. The margins come from flat timing through the pad cells of the fourth route's layout, which the third sign-off run, a clean ``make signoff`` at commit ``a7bb8fc``, reads; ``scripts/board_margins.tcl`` gives each row from that run's final netlist and SPEF. They are taken at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with the flow's extracted SPEF, propagated clocks, 5% OCV and the uncertainties of the SDC. The column Run names the run behind each figure, where ``a7bb8fc`` stands for the fourth route's layout, and a later run replaces them. The flow has changed since that run (commit ``4affa2d``, the forwarded clock's driver), and the depth bus figures of a later route will differ; see Depth bus.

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
     - 3.728
     - 4.243
     - flat timing, ``a7bb8fc``
   * - ``ts_data[19:0]``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.157
     - 0.557
     - flat timing, ``a7bb8fc``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - setup
     - valid at most 4.5 ns after the edge
     - 3.939
     - 4.355
     - flat timing, ``a7bb8fc``
   * - ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - ts_clk
     - hold
     - changes no earlier than 1.0 ns after the edge
     - 0.482
     - 0.659
     - flat timing, ``a7bb8fc``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - setup
     - valid 7.0 ns before the edge
     - 5.292
     - 5.861
     - flat timing, ``a7bb8fc``
   * - ``depth_data[7:0]``, ``depth_valid``, ``depth_frame_start``
     - depth_clk
     - hold
     - held 1.5 ns after the edge
     - -0.139
     - 1.160
     - flat timing, ``a7bb8fc``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - setup
     - valid at most 45 ns after the edge
     - 48.796
     - 52.012
     - flat timing, ``a7bb8fc``
   * - ``ring_in``, ``ring_strobe``
     - ring_clk
     - hold
     - changes no earlier than 0 ns after the edge
     - 0.752
     - 0.234
     - flat timing, ``a7bb8fc``
   * - ``ring_out``
     - ring_clk
     - setup
     - valid 45 ns before the edge
     - 47.881
     - 51.844
     - flat timing, ``a7bb8fc``
   * - ``ring_out``
     - ring_clk
     - hold
     - held 0 ns after the edge
     - 5.726
     - 2.184
     - flat timing, ``a7bb8fc``
   * - ``rst_n``
     - none
     - bound
     - reaches the reset synchronizers within 8.695 ns, no hold check
     - 7.184
     - 7.639
     - flat timing, ``a7bb8fc``

The depth bus hold at the slow corner is missed, by 0.139 ns on ``depth_data[4]`` (see Depth bus). The smallest margin that is met is the timestamp hold at the slow corner, 0.157 ns on ``ts_data[13]``. The sensor's 1.0 ns minimum therefore holds at the chip's pads, after any skew that the board adds between ``ts_clk`` and the data.

The register ring's host gives 45 ns in each direction and no hold margin. ``scan_in``, ``scan_en`` and ``test_mode`` are held at 0 in this mode and ``scan_out`` stays at 0, so they have no budget here.

Depth bus
---------

``depth_clk`` rises on a falling edge of ``clk_core``, and the depth outputs change on the next rising edge, half a core period later. At its pad ``depth_clk`` follows the falling edge of ``clk_core`` at its pad by 9.966 ns at the slow corner and 4.488 ns at the fast corner (late arrival, flat timing of the fourth route's layout, commit ``a7bb8fc``). From the margins above, the data at the pads are valid from 12.29 ns before a rising edge of ``depth_clk`` to 1.36 ns after it at the slow corner, and from 12.86 ns before to 2.66 ns after it at the fast corner, with the uncertainties already taken. **On this layout the depth bus misses its hold budget by 0.139 ns at the slow corner** (``depth_data[4]``; 2 of 11 outputs miss): the register that makes ``depth_clk`` also drives logic 200 um from its pad, and its output edge (1.57 ns of slew) reaches the pad late. The flow since gives those loads a buffer of their own; at global route that moved the same hold to +1.765 ns and the setup from +6.284 to +4.803 ns (estimates), and a route with it has not been made.

The hold margin depends on the high phase of ``clk_core``, since a longer high phase brings ``depth_clk`` closer to the next data change. The same flat timing was repeated with the ``clk_core`` waveform of the SDC set to a 45% and a 55% high phase:

==========  ===============  ==============  ===============  ==============  =========================
High phase  Setup, slow      Hold, slow      Setup, fast      Hold, fast      Run
==========  ===============  ==============  ===============  ==============  =========================
45%         4.857            0.296           5.426            1.595           flat timing, ``a7bb8fc``
50%         5.292            -0.139          5.861            1.160           flat timing, ``a7bb8fc``
55%         5.727            -0.574          6.296            0.725           flat timing, ``a7bb8fc``
==========  ===============  ==============  ===============  ==============  =========================

The margin moves by the full shift of the falling edge. On the third route's layout (commit ``d7616cb``) it was +0.115 ns at 50%, so the high phase could exceed half the period by 0.115 ns (51.3%), and the board was asked to keep the duty cycle of ``clk_core`` between 45% and 51%, including its jitter. On this layout no high phase above 48.4% meets the hold at the slow corner (-0.139 ns at 50%, +0.296 ns at 45%); the 45% to 51% request stands for the layout with the forwarded clock's driver, whose routed figures are not yet measured. Below 45% was not timed. Inside the chip, the divider register's own toggle path keeps 4.864 ns of setup and 2.924 ns of hold at the slow corner and 7.196 and 0.990 ns at the fast corner; it is timed from falling edge to falling edge, so the high phase does not move it.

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
     - 25.381
     - 27.772
     - flat timing, shift, ``a7bb8fc``
   * - ``scan_in[3:0]``
     - shift clock
     - hold
     - changes no earlier than 0 ns after the edge
     - 1.236
     - 0.411
     - flat timing, shift, ``a7bb8fc``
   * - ``scan_out[3:0]``
     - shift clock
     - setup
     - valid 10 ns before the edge
     - 19.433
     - 25.506
     - flat timing, shift, ``a7bb8fc``
   * - ``scan_out[3:0]``
     - shift clock
     - hold
     - held 0 ns after the edge
     - 6.087
     - 2.310
     - flat timing, shift, ``a7bb8fc``
   * - ``rst_n``
     - none
     - bound
     - reaches the registers within 40 ns, no hold check
     - 32.420
     - 37.113
     - flat timing, shift, ``a7bb8fc``

These rows come from the same flat timing read with the shift constraints. Every shift-mode budget is met; the ``scan_in`` hold at the fast corner, missed by 0.023 ns on the third route's layout, is now +0.411 ns, after the flow repaired the scan inputs' hold against an input 0.3 ns earlier than the tester's edge. The tester holds the functional inputs and masks the functional outputs while it shifts, so they have no budget in this mode. ``test_mode`` and ``scan_en`` are static, at 1 during shift, and the tester changes them only while the clocks are stopped.

Reset
-----

``rst_n`` asserts asynchronously in every domain and is released through a synchronizer in each, so its release needs no relation to any clock. It must stay low for at least 20 ``clk_core`` cycles (174 ns), the shortest reset that the testbench applies. Its bound and margin are in the tables above.

Board load
----------

Every output pad drives 10 pF. At the slow corner the ``sg13g2_IOPadOut30mA`` cells of the depth bus and ``depth_clk`` give edges of about 2.4 ns (rise) and 2.5 ns (fall) at the pad, and the ``sg13g2_IOPadOut16mA`` cells of ``ring_out`` and ``scan_out`` about 3.75 ns. The 10 pF load lies above the pads' Liberty ``max_capacitance`` (2.63 pF and 2.10 pF at the slow corner) but inside their delay tables (2 to 30 pF and 1 to 15 pF), so sign-off holds the pads' outside pins to the tables' range.

Board-level timing models
-------------------------

The timing models of the hand-off views carry no OCV, so a board timer that reads them reports the margins below rather than those above. Each is the flat timing of the views check without OCV, which the models reproduce within 0.010 ns. At the depth bus hold and setup and the ``ring_out`` hold, the models are 0.015 to 0.052 ns more optimistic still, as the integration notes, section Hand-off views, state. Without OCV the depth bus hold at the slow corner is met (+0.678 ns); the miss in the tables above comes with the 5% OCV on the long pad and wire delays of the forwarded clock's path.

==============================  =======  ===============  ===============  ===============  =================================
Ports                           Check    Slow             Typical          Fast             Run
==============================  =======  ===============  ===============  ===============  =================================
``ts_data``                     setup    3.961            4.200            4.358            views check, no OCV, ``a7bb8fc``
``ts_data``                     hold     0.294            0.505            0.618            views check, no OCV, ``a7bb8fc``
timestamp controls              setup    4.155            4.339            4.464            views check, no OCV, ``a7bb8fc``
timestamp controls              hold     0.637            0.691            0.724            views check, no OCV, ``a7bb8fc``
depth bus                       setup    6.189            6.257            6.254            views check, no OCV, ``a7bb8fc``
depth bus                       hold     0.678            1.125            1.514            views check, no OCV, ``a7bb8fc``
``ring_in``, ``ring_strobe``    setup    49.203           51.125           52.194           views check, no OCV, ``a7bb8fc``
``ring_in``, ``ring_strobe``    hold     0.935            0.526            0.309            views check, no OCV, ``a7bb8fc``
``ring_out``                    setup    48.208           50.723           51.982           views check, no OCV, ``a7bb8fc``
``ring_out``                    hold     6.030            3.494            2.301            views check, no OCV, ``a7bb8fc``
==============================  =======  ===============  ===============  ===============  =================================

The typical figures rest on the nominal extraction and are estimates.
