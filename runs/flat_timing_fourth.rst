Flat timing of the fourth route
===============================

Short excerpts of ``scripts/flat_timing.tcl`` in the third sign-off run (clean ``make signoff`` at commit ``a7bb8fc``): the final netlist with its antenna diodes, the flow's extracted SPEF of each corner, the functional constraints, propagated clocks and 5% OCV, through the pad cells. The summary lines are the script's own; the worst path of each interface is the first path of the matching report, by start and end point and slack (ns). The full reports are build files and not committed.

Summary lines
-------------

.. code-block:: text

   flat timing slow: binturong_func.sdc, 6_final_slow.spef, propagated clocks
   FAIL flat timing slow setup: WNS -0.059 ns, TNS -0.059 ns
   FAIL flat timing slow hold: WNS -0.139 ns, TNS -0.182 ns
   PASS flat timing slow ports timestamp_bus max: worst slack 3.728 ns through u_pad_ts_data[12]
   PASS flat timing slow ports timestamp_bus min: worst slack 0.157 ns through u_pad_ts_data[13]
   PASS flat timing slow ports depth_bus max: worst slack 5.292 ns through u_pad_clk_core, u_pad_depth_data[1]
   FAIL flat timing slow ports depth_bus min: worst slack -0.139 ns through u_pad_clk_core, u_pad_depth_data[4]
   PASS flat timing slow ports register_ring max: worst slack 47.881 ns through u_pad_ring_clk, u_pad_ring_out
   PASS flat timing slow ports register_ring min: worst slack 0.752 ns through u_pad_ring_strobe
   PASS flat timing slow ports reset max: worst slack 7.184 ns through u_pad_rst_n
   flat timing slow clock clk_core, all sinks: 5136, latency 2.743 to 4.062 ns, mean 2.953 ns, skew 1.320 ns
   flat timing slow clock clk_core, rising sinks: 5135, latency 2.743 to 3.431 ns, mean 2.952 ns, skew 0.688 ns
   flat timing slow clock ts_clk, all sinks: 441, latency 1.613 to 3.031 ns, mean 1.720 ns, skew 1.418 ns
   flat timing slow clock ts_clk, rising sinks: 440, latency 1.613 to 1.936 ns, mean 1.717 ns, skew 0.322 ns
   flat timing slow clock ring_clk, all sinks: 210, latency 0.818 to 1.743 ns, mean 1.225 ns, skew 0.925 ns
   flat timing slow clock ring_clk, rising sinks: 210, latency 0.818 to 1.743 ns, mean 1.225 ns, skew 0.925 ns
   flat timing slow clock depth_clk, all sinks: 1, latency 9.466 to 9.466 ns, mean 9.466 ns, skew 0.000 ns
   flat timing slow clock depth_clk, rising sinks: 1, latency 9.466 to 9.466 ns, mean 9.466 ns, skew 0.000 ns
   flat timing slow: FAIL (3 failed), reports in build/checks/flat_timing/slow
   flat timing fast: binturong_func.sdc, 6_final_fast.spef, propagated clocks
   PASS flat timing fast setup: WNS 2.792 ns, TNS 0.000 ns
   PASS flat timing fast hold: WNS 0.086 ns, TNS 0.000 ns
   PASS flat timing fast ports timestamp_bus max: worst slack 4.243 ns through u_pad_ts_data[11]
   PASS flat timing fast ports timestamp_bus min: worst slack 0.557 ns through u_pad_ts_data[15]
   PASS flat timing fast ports depth_bus max: worst slack 5.861 ns through u_pad_clk_core, u_pad_depth_data[1]
   PASS flat timing fast ports depth_bus min: worst slack 1.160 ns through u_pad_clk_core, u_pad_depth_data[4]
   PASS flat timing fast ports register_ring max: worst slack 51.844 ns through u_pad_ring_clk, u_pad_ring_out
   PASS flat timing fast ports register_ring min: worst slack 0.234 ns through u_pad_ring_in
   PASS flat timing fast ports reset max: worst slack 7.639 ns through u_pad_rst_n
   flat timing fast clock clk_core, all sinks: 5136, latency 1.144 to 2.201 ns, mean 1.305 ns, skew 1.056 ns
   flat timing fast clock clk_core, rising sinks: 5135, latency 1.144 to 1.699 ns, mean 1.304 ns, skew 0.555 ns
   flat timing fast clock ts_clk, all sinks: 441, latency 0.702 to 1.758 ns, mean 0.755 ns, skew 1.056 ns
   flat timing fast clock ts_clk, rising sinks: 440, latency 0.702 to 0.875 ns, mean 0.753 ns, skew 0.173 ns
   flat timing fast clock ring_clk, all sinks: 210, latency 0.348 to 0.736 ns, mean 0.524 ns, skew 0.388 ns
   flat timing fast clock ring_clk, rising sinks: 210, latency 0.348 to 0.736 ns, mean 0.524 ns, skew 0.388 ns
   flat timing fast clock depth_clk, all sinks: 1, latency 4.263 to 4.263 ns, mean 4.263 ns, skew 0.000 ns
   flat timing fast clock depth_clk, rising sinks: 1, latency 4.263 to 4.263 ns, mean 4.263 ns, skew 0.000 ns
   flat timing fast: PASS (0 failed), reports in build/checks/flat_timing/fast

Worst path of each interface
----------------------------

======  ==============  =====  ====================================================  ====================================================  =======
corner  interface       check  start                                                 end                                                   slack
======  ==============  =====  ====================================================  ====================================================  =======
slow    timestamp_bus   setup  ts_data[12]                                           u_core.u_ts_capture.data_q[12]$_DFF_PN0_                3.728
slow    timestamp_bus   hold   ts_data[13]                                           u_core.u_ts_capture.data_q[13]$_DFF_PN0_                0.157
slow    depth_bus       setup  u_core.u_depth_out.depth_data[1]$_DFFE_PN0N_          depth_data[1]                                           5.292
slow    depth_bus       hold   u_core.u_depth_out.depth_data[4]$_DFFE_PN0N_          depth_data[4]                                          -0.139
slow    register_ring   setup  u_core.u_reg_ring.ring_out$_DFF_PN0_                  ring_out                                               47.881
slow    register_ring   hold   ring_strobe                                           u_core.u_reg_ring.frame_active$_DFFE_PN0P_              0.752
slow    reset           setup  rst_n                                                 _46197_/A                                               7.184
fast    timestamp_bus   setup  ts_data[11]                                           u_core.u_ts_capture.data_q[11]$_DFF_PN0_                4.243
fast    timestamp_bus   hold   ts_data[15]                                           u_core.u_ts_capture.data_q[15]$_DFF_PN0_                0.557
fast    depth_bus       setup  u_core.u_depth_out.depth_data[1]$_DFFE_PN0N_          depth_data[1]                                           5.861
fast    depth_bus       hold   u_core.u_depth_out.depth_data[4]$_DFFE_PN0N_          depth_data[4]                                           1.160
fast    register_ring   setup  u_core.u_reg_ring.ring_out$_DFF_PN0_                  ring_out                                               51.844
fast    register_ring   hold   ring_in                                               u_core.u_reg_ring.bist_toggle$_DFFE_PN0P_               0.234
fast    reset           setup  rst_n                                                 _46197_/A                                               7.639
======  ==============  =====  ====================================================  ====================================================  =======

The slow corner fails on the depth bus hold (-0.139 ns) and on one internal setup path (-0.059 ns, not an interface), the two misses that sign-off reports; every other interface is met at both corners. The ``clock`` lines give each clock's insertion at its sinks, the mean of early and late arrival, all sinks and the rising-edge sinks alone.
