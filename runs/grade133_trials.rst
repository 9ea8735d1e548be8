133 MHz speed grade, trials A to C
==================================

The speed grade's first layouts, built with ``SPEED_GRADE=133`` from release 1.2's patched copy with ``clk_core`` at 7.5 ns, spare cell groups fixed before global placement and the 115 MHz part's floorplan. Each stage ran at 4 threads and detailed routing at 8. Trial A is the flow of commit ``8ce7154`` in ``build/flow133``. Trial B adds the copies of the BIST data register at each memory (commit ``efecaad``) in a scratch work folder, from the same synthesis. Trial C adds the hold of the nets into the output pads from the tree stage on, and takes the route repair's variant ``eco`` as the layout (commit ``e17ff1a``), from its own synthesis in a scratch folder. Figures are at the slow corner unless stated.

Synthesis and placement
-----------------------

Synthesis at 7.5 ns gives 38,408 cells and 0.563 mm2 of cell area, against 38,345 cells and 0.564 mm2 at 8.695 ns (the seventeenth run's synthesis of the same RTL without the patch), so the floorplan is the 115 MHz part's. Placement puts 46 spare groups of 16 cells (736 cells, 1.9% of the standard cells). Every register lies within 200.6 um of a group, the farthest being the depth pad registers in the top row behind L1, and the placed utilization is 53.3% without repair buffers and 54.6% with them.

With ideal clocks the placed design has +0.014 ns of setup on ``clk_core`` (the vote memories' output registers) and +0.605 ns of recovery, so the rule that the tree starts only within 5% of the period (at least -0.375 ns) is met. The depth bus reads -1.54 ns there, which has no meaning before the tree, because its forwarded clock is ideal and leaves out the 4.3 ns of the ``depth_clk`` pad.

Clock tree and global route
---------------------------

After the tree, on placement estimates with propagated clocks (``flat_timing.tcl`` with ``FLAT_TREE=1``, one corner at a time), trial A has +0.487 ns of setup and -0.035 ns of hold at slow (the ``ts_shot_start`` input), +1.980 and +0.083 ns at fast, and the depth bus at the pads +4.122 ns of setup and +0.050 ns of hold at slow. The global route has no overflow. The flow's report, with both corners loaded, reads -0.566 ns of setup:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3450106        442057           12.81%             0 /  0 /  0
   global route setup WNS -0.566 ns
   -0.554   30 u_core.u_depth_vote.g_lane[].u_vote_lane.u_vote_ram.u_macro/A_BIST_DIN[]  <- u_core.u_mbist.bist_data/Q
   -0.268   30 u_core.u_line_buffer.g_bank[].u_lb_ram.u_macro/A_BIST_DIN[]  <- u_core.u_mbist.bist_data/Q

The BIST data register drives all eleven memories through one net. Its launch clock sits behind two clock gates and a 0.63 ns balancing cell, and the path crosses the die through some 25 repeaters and a 1.04 ns hold cell that the tree stage's repair put on the trunk. Trial B copies the register once at each memory before global placement (``flow/register_clones.tcl``), so that each copy drives only its memory's pins and the long wire moves to the register's input, which has a whole cycle. Its global route has no path under +0.4 ns in the flow's report but the depth bus outputs, and on one corner at slow it reads +0.503 ns of setup and +0.082 ns of hold. The flow's gate before detailed routing took the report with both corners loaded, whose view of the forwarded ``depth_clk`` mixes the corners; it read -1.295 ns on the depth bus where the slow corner alone gives +4.086 ns. The grade's gate now reads setup at slow alone (commit ``2409c5e``). Trial A was routed with the gate lowered to -0.6 ns on the command line to see the routed figures.

Trial A, routed and read by sign-off
------------------------------------

Detailed routing ended with no violation and no antenna. The route repair, with both corners loaded, read setup 0.54 ns short at slow and could not repair it. Sign-off (every check but DRC, LVS, coverage, mutants and the project checks, on the flow's variant ``base``, stopped before its gate-level and IR runs for want of memory beside the seventeenth run) gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   FAIL  routing      5 of 6 items passed
           fail top_layer: 51 nets above Metal5: clk_core on TopMetal2 at 1988.000 105.000 um, ...
   FAIL  slack        36 of 39 items passed
           fail output_hold/func/slow_1p08V_125C: -2.2024 ns (at least 0), u_core.u_depth_out.depth_data[5]$_DFFE_PN0N_/Q to depth_data[5]; 10 of 11 endpoints miss
           fail output_hold/func/typ_1p20V_25C: -0.9544 ns ...
           fail output_hold/func/fast_1p32V_m40C: -0.15471 ns ...
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 159.14 ps (at most 150), u_core.u_depth_out.divided_high$_DFF_PN0_/CLK; 1 of 5776 pins over
   PASS  power        5 of 5 items passed

=============================  ================  ================  ================
figure (sign-off, trial A)     slow              typical           fast
=============================  ================  ================  ================
setup, func                    +0.215            +1.232            +1.816
hold, func, registers          +0.116            +0.136            +0.037
hold, func, depth bus outputs  -2.202            -0.954            -0.155
setup / hold, shift            +13.846 / +0.182  +15.885 / +0.136  +17.034 / +0.037
=============================  ================  ================  ================

Sign-off accepts the spare cells with no entry: ``structure`` and ``equiv`` pass with the tied inputs, open outputs and the spare flops. The BIST data paths, which the estimates read 0.55 ns short, meet setup on the extracted layout. The worst setup path is the divider's own half-cycle path (``depth_clk`` to ``divided_high``), followed by vote lane 1's read-modify-write (``dout[2]`` to ``write_data[8]``, +0.281 ns). The workload case at 7.5 ns takes 40.03 mW at typical (the sum of the power check's instance table), so the energy per pixel is about 600 pJ against the target of 673 pJ. This is an estimate on one trial layout.

The three misses have these causes:

* ``top_layer``. The 51 signal ports keep their pins on their bond pads' TopMetal2 in the flow's variant ``base``. The route repair's variant ``eco`` draws them on Metal5, as for release 1.1, so the grade's layout is that variant from commit ``2409c5e`` on.
* The depth bus hold. With both corners loaded, the tree stage's setup repair read the depth bus 0.97 ns short and delayed the forwarded clock: two ``sg13g2_buf_1`` went in between the divider and its pad, and the second drove the pad's input at a slew of 1.15 ns, so ``depth_clk`` reached its pad 5.15 ns after the divider's output. The nets into the output pads are held from the tree stage on in the grade's flow now (``HOLD_PAD_NETS``). The divider's edge also passes the four delay cells that balance the ungated branch (1.86 ns at slow), as in release 1.1, so the grade needs an earlier tap for ``depth_clk`` as well, to bring the hold to the specification's +0.75 ns at both corners.
* The clock slew at ``divided_high``, whose clock pin the tree stage already named at 0.185 ns on its estimate.

Trial B's detailed routing started with these causes known and without the fixes for the last two, and it was stopped for trial C.

Trial C
-------

Trial C places, builds the tree and routes as trial B, with the 16 nets into the output pads held from the tree stage on, and ends on the variant ``eco``. Its global-route gate read +0.503 ns at slow. Detailed routing and the antenna rounds ended clean, and the spare check passes on its final database (46 groups, 736 cells, 1.76% of 41,813 standard cells, every register within 200.6 um). Sign-off, run on every check but DRC, LVS, the bench and its dependants (coverage, mutants, gate-level simulation, faults, the throughput goal) and the project checks, passed every check that it judged:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        5 of 5 items passed
   FAIL  slack        39 of 40 items passed
           fail pending/output_hold/*: nothing fails under the pending row binturong-133:slack:output_hold/*: remove the row
   FAIL  clocks       22 of 23 items passed
           fail pending/slew/*: nothing fails under the pending row binturong-133:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed
   ERROR goals        1 of 2 items passed
           error bench_core_cycles_per_pixel: this run measured no figure bench_core_cycles_per_pixel; ...

The two pending rows of trial A's misses no longer match anything and are removed, and ``goals`` errs only because the bench was left out of this run.

===================================  ===================  ===================  ===================
figure (sign-off, trial C)           slow                 typical              fast
===================================  ===================  ===================  ===================
setup, func                          +0.170               +1.429               +1.923
hold, func                           +0.010               +0.118               +0.031
setup / hold, shift                  +14.116 / +0.219     +16.004 / +0.117     +17.082 / +0.031
depth bus at the pads, setup / hold  +3.559 / +0.010      -                    +4.220 / +0.560
===================================  ===================  ===================  ===================

The depth bus figures are the project's flat timing of the final SPEF, one corner at a time. The hold of +0.010 ns at slow is the whole design's worst, and it misses the project's target of +0.75 ns at both corners. With the forwarded clock's path kept as the divider drives it, what remains is the four balancing delay cells that the divider's edge passes and the output registers' edge does not, so the grade needs the earlier tap for ``depth_clk``. Clock slew is 145.2 ps at typical, within the 150 ps limit, and the static drop is 0.16%. The workload at 7.5 ns takes 39.92 mW at typical (sign-off's ``power_mw``), so the energy per pixel is 39.92 x 15.0 = 599 pJ against the target of 673 pJ, an estimate on a trial layout. Sign-off counts 31,577 logic cells without buffers, ties and spares, as many as release 1.2's, and 706,794 um2 of cell area (release 1.2: 695,601 um2).

.. image:: grade133_trial_c.png
   :alt: trial C's whole layout with the pad ring, the memories and the clock nets, drawn by the flow's final stage

Not run: DRC, LVS, coverage, mutants, gate-level simulation, the IR check and the project's own checks on trial A's layout, any sign-off of trial B, and on trial C's layout DRC, LVS, the bench with its dependants and the project's own checks other than flat timing and the spare check.
