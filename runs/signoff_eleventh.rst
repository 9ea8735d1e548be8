Eleventh whole sign-off run: the sized clock tree, clock slew miss
=================================================================

``make signoff CLOCK_PLAN=sized`` on a fresh clone of commit ``86dfa3a`` with ``build/`` empty, at the documented thread counts (detailed route and ECO at 8 threads, ``signoff run`` with 8 jobs, the views at one thread and the other stages at 4), with the locked limits and testbench beside the clone. It ran without ``--record``, so ``runs/signoff.csv`` kept release 1.0.1's figures. It took 1 h 58 min 51 s, and ``make`` ended with exit status 2 because sign-off failed.

.. code-block:: text

   [INFO FLW-0050] clk_core: 121 delay cells, branch means 3.273 to 3.374 ns
   [INFO RSZ-0032] Inserted 94 hold buffers.                      (clock tree)
   [INFO RSZ-0032] Inserted 31 hold buffers.                      (global route)
   [INFO FLW-0090] route repair after, on estimates for the rerouted nets, slow: setup WNS 0.478 ns TNS 0.000 ns, hold WNS 0.186 ns TNS 0.000 ns
   FAIL  clocks       20 of 22 items passed, 167 s
           fail slew/func/typ_1p20V_25C: 191.91 ps (at most 150), u_core.u_reset_sensor.stage1$_DFF_PN0_/CLK; 5 of 5776 pins over
           fail slew/shift/typ_1p20V_25C: 191.91 ps (at most 150), u_core.u_reset_sensor.stage1$_DFF_PN0_/CLK; 5 of 5776 pins over
   PASS  drc          3 of 3 items passed, 2707 s
   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 6.9362e+05, recorded as 7.7576e+05 (within 1.55e+04)
           fail excepted_endpoints: 12264, recorded as 12268 (within 0.02)
           fail power_mw: 36.678, recorded as 44.963 (within 0.899)
           fail setup_slack_ns: 0.40855, recorded as 0.11295 (within 0.174)
   SIGNOFF FAIL binturong (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults
   own checks PASS

Every other check passed, among them slack (39 of 39), electrical, ir, lvs and drc. ``record`` compares the run with release 1.0.1's recorded figures, and it fails on the four that moved. A run made for release renews them with ``--record``.

Against release 1.0.1
---------------------

The figures are from sign-off and from ``make clock-report`` on this run's final database, with its extracted SPEF and sign-off's workload power (typical corner).

=======================================  ==================  ==================  ===================
figure                                   1.0.1 (tenth run)   this run            target
=======================================  ==================  ==================  ===================
hold cells                               2,514               651                 at most 1,257, met
  scan / memory / functional / port      1,241 / 839 / 368 / 66   9 / 396 / 191 / 55
clock network cells                      84,952 um2          34,123 um2          at most 42,476, met
  ``sg13g2_buf_16``                      1,712               0
clock delay cells                        274                 89
``clk_core`` rising spread, slow         0.870 ns            0.591 ns            at most 0.35, missed
``clk_core`` rising spread, fast         0.424 ns            0.312 ns
clock power on the workload              15.625 mW           7.491 mW            at most 10.42, met
core power (power less pad cells)        31.868 mW           23.590 mW           15% below, met (-26%)
power on the workload                    44.963 mW           36.678 mW
cell area                                775,759 um2         693,620 um2         below 1.0.1, met
setup WNS, slow                          +0.113 ns           +0.409 ns           at least +0.113, met
hold WNS func, slow / typ / fast         +0.121 / +0.218 / +0.093   +0.180 / +0.127 / +0.064   met
clock slew                               met                 191.9 ps, 5 pins    at most 150, missed
=======================================  ==================  ==================  ===================

The split of the workload power moved as follows (mW): clock network 15.625 to 7.491, registers 9.918 to 9.942, memories 3.034 to 3.034, other logic and hold cells 3.292 to 3.122, pad cells 13.095 to 13.088.

Clock slew
----------

The five pins are the registers of ``ts_clk``'s ungated branch that one leaf of the builder drove from x = 1,415 to 2,821 um, among them the reset synchronizer at the far end. Release 1.0's balancing split such a leaf under buffers of its own. The sized plan no longer does, so the fix is to clone such a leaf on its parent's net (trial G in ``clock_sized_trials.rst``), which the flow does from ``6c238cf``.

Spread
------

At the tree the branch means lay within 0.10 ns (3.273 to 3.374 ns, placement estimate), but after routing the vote lanes and the gates nested in them came out 0.25 to 0.32 ns earlier than those estimates, against 0.13 to 0.17 ns for the other branches, so the lanes were the earliest branches (2.81 to 2.91 ns) and the line-buffer bank 2 and the ungated branch the latest (3.07 to 3.11 ns). The largest error sits ahead of the lanes' own trees: their ``sg13g2_slgcp_1`` gates drive 0.13 pF with an output slew of 0.80 ns on the global-route estimate, and 0.09 pF with 0.59 ns on the extraction. The next change (``clock_gate_out`` buffers beside each gate) takes the weak gate off the long wires. The spread target is not met by this run.

The flat timing check's line for ``clk_core`` "rising sinks" reads 2.383 to 4.303 ns here, because it sorts sinks by the transition at the pin, and so counts the ``depth_clk`` divider and the lockup latches, which take the falling edge through an inverter. The clock report sorts by the clock's edge and gives 2.779 to 3.370 ns.

The forwarded ``depth_clk`` leaves its divider 4.303 ns after the ``clk_core`` edge at slow, against 2.974 ns in release 1.0.1, while the branch of the depth output registers (``_63489_``) moved from 3.075 to 3.004 ns. Sign-off's depth port checks passed, but the board timing sheet's margins move and were not taken again from this layout.

The layout picture of this run is ``signoff_eleventh.png``, drawn by ``flow/layout_image.tcl`` as for every run. It does not set the clock tree apart from the other wiring, which release 1.1 asks for.

Not checked in this run: the release run, the board margins and the hand-off views' use.
