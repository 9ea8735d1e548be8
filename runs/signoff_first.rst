First whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` at commit ``6598087`` on the layout of the second route with its second ECO round (``route_second.rst``): ``signoff run signoff/binturong.toml -D variant=eco -j 14 --record``, then the project's own checks. Both modes (``func``, ``shift``) at the slow, typical and fast corners, every check run. The run took 98 minutes, of which the DRC deck took 5,855 s and LVS 1,846 s, and wrote ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL binturong (not signed off): 25 passed; failed: drc, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=44.696 period_ns=8.695 setup_slack_ns=-1.7637 hold_slack_ns=-0.14958 ...

The run started before ``signoff/pending`` existed, so it judged every miss as unlisted. The list was written from these results. A whole run with it in place has not been made; ``signoff run --only slack,clocks,electrical`` with it gave ``OPEN`` for all three (``SIGNOFF PARTIAL ... open: slack, clocks, electrical``). Checks that failed, each with a row in ``signoff/pending``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.7637 ns, u_core.u_depth_vote.pipe_vote$_DFF_PN0_/Q to
        u_core.u_frame_control.wait_count[3]$_DFFE_PN0P_/D; 42 of 13131 endpoints miss, by 40.45 ns in all
   fail recovery/func/slow_1p08V_125C: -0.16703 ns, u_core.u_reset_core.stage2$_DFF_PN0_/Q to
        ...g_lane[1].u_vote_lane.u_vote_ram.dout[47]$_DFF_PN0_/RESET_B; 23 of 5774 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.14958 ns, u_core.u_window.active_threshold[3]$_DFFE_PN0P_/Q to
        u_core.u_coincidence_array.threshold_q[3]$_DFF_PN0_/D; 31 of 13004 endpoints miss
   fail hold/func/typ_1p20V_25C: -0.093486 ns; fail hold/func/fast_1p32V_m40C: -0.080535 ns (the same in shift)
   fail slew/func/slow_1p08V_125C: 129 pins over; worst place14592/A 3.359 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 50 pins over; worst u_core.u_depth_vote.pipe_bank[0]$_DFF_PN0_/Q 527.4 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 5 pins over; worst ...g_bank[2].u_lb_ram.u_macro/A_BIST_ADDR[2] 0.566 ns (at most 0.476)
   fail slew/func/typ_1p20V_25C (clocks): 231.81 ps (at most 150), u_core.u_depth_vote.result_valid$_DFF_PN0_/CLK; 4 of 5776 pins over
   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (2800.00, 800.00); ratio_percent 24.482
   note: not counted: 899 markers inside black boxes, where a bond pad meets its I/O cell
        (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Checks that passed with figures worth keeping: ``grid``, ``routing`` (the ports now on Metal5, no signal or clock above it), ``antenna``, ``crossings`` (9 of 9, with ``dropped[15]`` listed), ``equiv`` and ``rtl`` (the final netlist against the synthesized netlist and the RTL, with ``scan_en`` at 0), ``gatesim`` (22 of 22 on both netlists), ``coverage``, ``mutants`` (survivor 16, the unobservable ``compare_last``), ``power``, and ``ir``: the static drop is 3.47 mV (0.29%) on VDD and 2.88 mV (0.24%) on VSS against 36 mV, fed at the six core supply pads of each rail. ``lvs`` passes, 26 of 26 items, with the memories, pads and bond pads as the kit's black boxes.

Own checks
----------

Run by ``make signoff`` after the sign-off command, on the ECO's database, netlist and SPEF, with this run's IR results for the pad current. The target fails, as it must, on flat timing.

================================  ============================================================================
script                            result
================================  ============================================================================
``check_reset_x.py``              passes: the control outputs are known from 400 ns into reset, ID reads 0xB1D0
``scan_shift_sim.py``             passes on the routed netlist, four chains of 1,443 to 1,444 registers
``check_pad_order.py``            passes on the routed database
``check_utilization.py``          passes, 53.0% without the flow's repair buffers
``check_pad_current.py``          passes: 26.32 mA per rail over six pads each, the largest 6.77 mA on
                                  ``u_pad_west_vss_0`` against 1,120 mA; the eight I/O supply pads are outside
                                  the IR run and not checked
``flat_timing.tcl`` slow          fails: setup -1.846 ns (TNS -49.10), hold -0.208 ns; every port group passes,
                                  timestamp bus hold +0.049 ns the closest
``flat_timing.tcl`` fast          fails: hold -0.118 ns; setup +2.999 ns; every port group passes
================================  ============================================================================

Flat timing reads the flow's own SPEF (``parasitics.tcl``), not sign-off's extraction, and the routed Verilog netlist, which has no antenna diodes; its figures are therefore a little apart from sign-off's.

Diagnosis
---------

- Setup, recovery and the electrical misses share one cause: long routed nets on small drivers (0.42 to 0.53 pF on ``sdfrbpq_1`` outputs and ``buf_1``), well above what the global-route estimate gave them. The repair at global route had met setup by +0.08 ns. A repair on the routed layout was tried (ECO round 1 of ``route_second.rst``) and made timing worse through the clock balancing's moved buffers; it is the next step, with the buffers moved together with their delay cells and an antenna round after the reroute.
- Hold misses are small (-0.15 ns at most) and come with the same extraction.
- The clock slew miss is one branch buffer of the balancing, beside one of two registers 405 um apart.
- ``Pad.fR`` is a recommended rule of the kit's deck (7 um of exit length from a pad opening). Its 899 markers, one per pad on Metal3 to TopMetal1, lie where each bond pad abuts its I/O pad, inside the kit's cells, and sign-off does not count them. A gap between bond pad and I/O pad would clear them; that is a change to the pad ring, not made. The wells table has no ``NW.b1`` marker any more (three on the first GDS), and the front-end and the deck's extra rule sets find nothing.
- One 800 um window, the same as on the first GDS, stays below 25% of Metal2 after the second fill pass; why that pass does not reach it there was not analysed.
