Board timing sheet
==================

The budgets below are given at the chip's pads, against the pad of the port's clock. The board must meet them with 10 pF on each output, input edges of at most 1.0 ns (10% to 90%), and a ``clk_core`` duty cycle between 45% and 55%. The SDC of each mode applies these conditions, and the margins below are estimates until the sign-off timing with extracted parasitics replaces them.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Max (ns)
     - Min (ns)
     - Margin inside, estimate (ns)
   * - ``ts_data``, ``ts_valid``, ``ts_line_start``, ``ts_shot_start``
     - func
     - ts_clk
     - input 4.5
     - input 1.0
     - setup 3.7, hold 0.86 less the ``ts_clk`` tree delay
   * - ``depth_data``, ``depth_valid``, ``depth_frame_start``
     - func
     - depth_clk
     - output 7.0 (setup)
     - output -1.5 (hold)
     - setup 5.3, hold 0.95
   * - ``ring_in``, ``ring_strobe``
     - func
     - ring_clk
     - input 45
     - input 0
     - setup 52, hold by padding
   * - ``ring_out``
     - func
     - ring_clk
     - output 45
     - output 0
     - setup 48, hold 1.7
   * - ``scan_in``
     - shift
     - clk_core
     - input 10
     - input 0
     - setup 25, hold by padding
   * - ``scan_out``
     - shift
     - clk_core
     - output 10
     - output 0
     - setup 20, hold 1.5
   * - ``rst_n``
     - both
     - none
     - asynchronous
     - none
     -
   * - ``test_mode``, ``scan_en``
     - both
     - none
     - static in each mode
     -
     -

In ``shift`` the clock is the tester's 25 MHz clock (40 ns) on all three clock pads. The functional inputs are held and the functional outputs masked while the tester shifts, so they have no budget in that mode.

Clock inputs
------------

============  ==========  =======================================================================
Clock         Frequency   Requirement at the pad
============  ==========  =======================================================================
``clk_core``  115 MHz     duty cycle 45% to 55%, jitter within the 0.26 ns setup uncertainty
``ts_clk``    100 MHz     forwarded by the sensor with its data, jitter within 0.30 ns
``ring_clk``  10 MHz      from the host, jitter within 0.26 ns
============  ==========  =======================================================================

The hold uncertainty of all clocks is 0.05 ns.

Pad delays
----------

The derivations use these table look-ups in the kit's I/O Liberty, interpolated at the stated conditions:

==========================  ============  ============  ============  ============================================
Cell                        Arc           Slow (ns)     Fast (ns)     Conditions
==========================  ============  ============  ============  ============================================
``sg13g2_IOPadIn``          rise          0.13          0.05          1.0 ns input edge, 24 to 48 fF on ``p2c``
``sg13g2_IOPadIn``          fall          1.07 to 1.12  0.75 to 0.77  same
``sg13g2_IOPadOut30mA``     rise          4.11          1.83          10 pF, 0.1 ns edge on ``c2p``
``sg13g2_IOPadOut30mA``     fall          3.91          1.46          same
``sg13g2_IOPadOut16mA``     rise          4.27          1.84          same
``sg13g2_IOPadOut16mA``     fall          4.05          1.50          same
==========================  ============  ============  ============  ============================================

At 10 pF and the slow corner the 30 mA pad gives edges of 2.44 ns (rise) and 2.54 ns (fall) at the pad, against 3.75 ns for the 16 mA pad, which is why the depth bus and its clock use the 30 mA pad. The 10 pF load lies above the ``max_capacitance`` attribute of both output pads (2.63 pF and 2.10 pF at the slow corner) but inside their delay tables (2 to 30 pF and 1 to 15 pF). Their outside pins must therefore be listed for sign-off as macro pins held to the tables' range.

Timestamp bus
-------------

The sensor launches its data on ``ts_clk``, and the data reach the pads between 1.0 ns and 4.5 ns after a rising edge of ``ts_clk`` at its pad. That leaves 5.5 ns of the 10 ns cycle for the input pads and the path to the 24 pad registers, which sit beside their pads.

At the slow corner the worst data path is a falling edge, 1.12 ns through the pad and at most 0.2 ns of wire, 1.39 ns with the 5% late derate. The clock pad adds 0.13 ns, 0.12 ns with the early derate. With the register's setup of 0.19 ns and the 0.30 ns uncertainty, 5.5 + 0.12 - 1.39 - 0.19 - 0.30 = 3.7 ns of setup margin remains, plus the insertion delay of the ``ts_clk`` tree.

For hold, the data change no earlier than 1.0 ns after the clock edge, pass the pad on a rising edge in 0.13 ns and cross at least 0.05 ns of wire, 1.17 ns with the early derate. Against the clock pad (0.16 ns late), a register hold of up to 0.09 ns and the 0.05 ns uncertainty, 0.86 ns of margin remains less 1.05 times the tree's insertion delay to the pad registers. The tree along the 1,840 um of timestamp pads must therefore stay below about 0.8 ns at the slow corner, or the flow adds hold delay on the data inputs, which the setup margin can carry.

Depth bus
---------

The specification derives 6.04 ns of setup margin and 2.85 ns of hold margin at the pads from the half-period offset (4.35 ns) between a rising edge of ``depth_clk`` and the next change of the data. Four effects move that offset:

1. The ``clk_core`` duty cycle of 45% to 55% moves it by up to 0.43 ns either way.
2. The ``clk_core`` input pad passes a falling edge 0.96 ns (slow) or 0.70 ns (fast) later than a rising one. ``depth_clk`` follows the falling edge and the data the rising edge, so the offset shrinks by that amount.
3. A falling data bit leaves its pad 0.20 ns (slow) or 0.37 ns (fast) earlier than a rising ``depth_clk``, and a rising bit at the same time as the clock.
4. The divider and the output registers are within 0.30 ns of their mean clock arrival.

The hold margin is 4.35 - 0.43 - 0.96 - 0.20 - 0.30 - 1.5 = 0.95 ns at the slow corner (1.04 ns at the fast corner). The setup margin is 17.39 - (4.35 + 0.43 + 0.30) - 7.0 = 5.31 ns, with no credit taken for effect 2.

Register ring
-------------

The host gives 45 ns in each direction and no hold margin. An input reaches its register with 100 - 45 - 1.12 x 1.05 - 1.0 (wire across the ring block) - 0.19 - 0.26 + 0.13, about 52 ns, to spare. Its hold needs a delay of about the ``ring_clk`` insertion delay, which the flow adds.

``ring_out`` leaves about 6 ns after the clock edge at its pad (0.16 ns pad, 0.4 ns register, 1.0 ns wire, 4.27 ns output pad, plus the tree) against 55 ns, so about 48 ns remain. At the fast corner it changes no earlier than about 1.7 ns after the edge, which is its hold margin against the host's 0 ns.

Scan
----

The tester drives ``scan_in`` within 10 ns of the shift clock's rising edge and samples ``scan_out`` 10 ns before the next one, which leaves 30 ns for each path. ``scan_in`` needs the input pad and at most about 3 mm of wire to its first flop, and ``scan_out`` needs the clock tree, its last flop, the wire and the 16 mA pad, so both keep 20 ns or more. Their hold is handled as for the register ring.

``test_mode`` and ``scan_en`` are held at 0 in functional use and at 1 during shift, and the tester changes them only while the clocks are stopped. ``rst_n`` has no clock. Its path to the reset synchronizers is bounded by one core period in ``func`` and by one shift period in ``shift``, and it has no hold check. It must stay low for at least 20 core cycles (174 ns).
