Second global route
===================

Commit ``80e6953``, ``make grt`` in ``build/flow`` on the second clock tree (``cts_second.rst``), with the lighter layer adjustments of the first routes (Metal2 0.3, Metal3 0.2, Metal4 0.1, Metal5 0.05) and repair. The flow's figures load both corners; the table's come from one corner at a time, with parasitics estimated from the global route and the constraints of mode ``func``.

Tool lines
----------

.. code-block:: text

   Took 488 seconds: pin_access
   [INFO GRT-0102] Start extra iteration 12/60
   Total          3450106        460250           13.34%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 42 buffers in 30 nets.
   Took 31 seconds: repair_design -verbose
   [INFO RSZ-0094] Found 61 endpoints with setup violations.
       final |   0 |  14 |   0 |  0 |  0 | +0.0% |  0.003 | 0.0 | 0.0 | 0 | ...write_data\[5\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 132 hold buffers.
   Took 56 seconds: repair_timing -setup_margin 0 -hold_margin 0.03 -repair_tns 100 -verbose
   [INFO GRT-0015] Inserted 33 diodes.
   global route setup WNS 0.083 ns

The flow's hold figure, -3.85 ns on ``depth_data[4]``, is the mixed-corner view of the forwarded ``depth_clk`` (``cts_first.rst``); one corner at a time it is met.

Figures
-------

==============================================  ====================  ====================
figure                                          first route, run 4d   second route
==============================================  ====================  ====================
stage time (pin access, route, repair)          81 min                16 min
repair_design / repair_timing                   14 / 52 min           0.5 / 1 min
overflow                                        0                     0
global-route wire                               4.454 m               4.173 m
setup WNS, both corners (flow)                  -1.387 ns             +0.083 ns
setup WNS slow / fast, one corner               -                     +0.08 / +2.79 ns
hold WNS slow / fast, one corner                -                     +0.03 / +0.03 ns
slew and capacitance misses (flow)              40 and 25             17 and 17
fanout over 8                                   -                     2 nets (11 and 9 loads)
==============================================  ====================  ====================

At one corner the capacitance misses are the output pads' board pins (10 pF against the pads' Liberty limits), which ``signoff/binturong.toml`` now lists under ``[[timing.macro_pin]]``. The two fanout misses are an inverter and the core's reset net, each given hold buffers by the repair at global route: the repair enforces the Liberty fanout limit only where the constraints state it. ``flow/eco.tcl`` now sets it before its repair on the routed database.

Register arrivals at this stage, slow: ``clk_core`` 2.86 to 3.60 ns (mean 3.24), ``ts_clk`` 1.65 to 2.16 ns.

Decision: the route goes on to detailed routing.
