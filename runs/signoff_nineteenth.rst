Nineteenth whole sign-off run: release 1.3
============================================

Release 1.3's layout, function revision 2 (ID 0xB1D2) on the die held at 3,762 x 1,812 um. ``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``9d88476`` with ``build/`` empty, from 22:16 to 01:08. Its flow stages ran from 22:16 to 23:50 (synthesis to the route repair at 23:32, then the ``depth_clk`` tap stage), with 8 threads for detailed routing and the ECO stages and 4 for the others, and sign-off ran with 14 jobs.

.. code-block:: text

   global route setup WNS 0.499 ns
   [INFO FLW-0093] route repair: 4 new or resized cells
   [INFO FLW-0128] depth_clk: divider u_core.u_depth_out.depth_clk$_DFF_NN0_, inverter _46097__15886 on clknet_4_15_0_clk_core_p2c_regs; 9 cells back to the pad, 4 of them balancing cells
   [INFO FLW-0135] depth_clk: 3 antenna rounds, 1 nets in violation
   FAIL  antenna      0 of 1 items passed, 91 s
           fail nets: 1 nets break an antenna rule: depth_clk_tap on Metal3 at _46097__15886/A (ratio 282.46, at most 200.00)
   FAIL  electrical   17 of 19 items passed, 140 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_depth_vote.g_lane[0].u_vote_lane.u_vote_ram.u_macro/A_REN 0.6215 ns (at most 0.5952)
   SIGNOFF FAIL binturong-depth (not signed off): 29 passed; failed: antenna, electrical; not applicable: rebuilt, levels, record

Two misses stopped the first build, both left by the stages after the tree:

- The tap stage routes its new net ``depth_clk_tap`` about 1.2 mm from the tap buffer to the divider's clock inverter, mostly on Metal3. Its antenna rounds put a diode near the gate each time, but the divider's slot in the top row behind L1 is full and the rows below it are blocked, so the legalizer moved each diode 200 um away, below L1, where the router joined it from above Metal3. Three rounds left the ratio at 282.
- The route repair judges slews on its own extraction before its last reroute. It left a ``sg13g2_nand2_1`` driving 0.15 pF across 660 um to the inverter that drives vote lane 0's ``A_REN``, whose edge reached the memory pin at 0.622 ns against the Liberty's 0.595 ns.

The tap stage now mends both on the same route (commits ``a9a0cb2`` and ``aaa24bd``). It reads the start's extraction at both corners and puts a ``sg13g2_buf_4`` beside the driver of every signal pin over its slew limit, so that the buffer drives that pin alone. The pad cells' board-side pins are left out, since sign-off times them into the board load. The flow's limit on memory pins is 0.45 ns, so three pins were buffered (vote lane 0's ``A_REN``, vote lane 1's ``A_BIST_ADDR[8]`` and line-buffer memory 0's ``A_REN``). It also places ``depth_clk_tap_diode`` in the top row beside the inverter and opens the row blockage under it with the flow's own ``row_blockage.tcl``. The first two tries of the new stage stopped in the stage: the placement check refused a cell inside the blockage, and the filler placement, whose grid was built before the diode existed, put a filler under it. The stage ran again in the same clone at ``aaa24bd``, whose flow stages before it have the same inputs, and ``make signoff SIGNOFF_ARGS=--record`` then ran from 01:51 to 02:47, with ``signoff run --release`` beside it at 4 jobs, and ``signoff run --release`` again at 10 jobs from 02:47 to 03:11.

.. code-block:: text

   [INFO FLW-0141] depth_clk: depth_slew_buffer_017078 (sg13g2_buf_4) drives u_core.u_depth_vote.g_lane[0].u_vote_lane.u_vote_ram.u_macro/A_REN from _45928_
   [INFO FLW-0143] depth_clk: depth_clk_tap_diode placed at (2930.88, 1447.74) beside _46097__15886
   [INFO FLW-0135] depth_clk: 1 antenna rounds, 0 nets in violation
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  frozen       8 of 8 items passed, 238 s
   PASS  drc          3 of 3 items passed, 3215 s
   SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, record
   own checks PASS
   SIGNOFF PASS binturong-depth: 32 passed; not applicable: rebuilt, levels

=======================================  ==========================  ==========================  ==========================
figure                                   release 1.2 (sixteenth)     first build (``9d88476``)   release 1.3 (``aaa24bd``)
=======================================  ==========================  ==========================  ==========================
die                                      3,762 x 1,812 um            3,762 x 1,812 um            3,762 x 1,812 um
setup WNS, slow / fast (sign-off)        +0.206 / +2.830 ns          +0.307 / +2.829 ns          +0.305 / +2.860 ns
hold WNS, slow / fast                    +0.134 / +0.051 ns          +0.114 / +0.053 ns          +0.114 / +0.053 ns
antenna nets / pins over slew            0 / 0                       1 / 1                       0 / 0
cell area                                695,601 um2                 696,276 um2                 696,314 um2
logic cells (no buffers, ties)           31,577                      31,573                      31,573
power on the workload (estimate)         36.86 mW                    36.94 mW                    36.93 mW
depth bus hold / setup, slow             +1.486 / +4.364 ns          +1.348 / +4.358 ns          +1.413 / +4.299 ns
depth bus hold / setup, fast             +1.524 / +5.701 ns          +1.470 / +5.712 ns          +1.500 / +5.685 ns
``ring_in`` hold, slow / fast            +0.949 / +0.330 ns          +0.427 / +0.089 ns          +0.427 / +0.089 ns
``clk_core`` rising-register spread      0.526 ns at slow            0.415 ns at slow            0.416 ns at slow
scan chains                              1,443 to 1,444              1,445 to 1,446              1,445 to 1,446
=======================================  ==========================  ==========================  ==========================

The timing figures are sign-off's and those of the own checks' flat timing. On the second build the own checks passed: the four-state reset check on the final netlist (ID read as b1d2), the scan shift through all four chains, the pad order (also ``make pad-table``), the utilization (53.0%), the supply pad currents (worst core pad 4.52 mA) and the flat timing at both corners. The views were built and each timing model lies within 0.010 ns of flat timing. The tap stage's ``[frozen]`` figures are 4 cells added (the tap buffer and the three slew buffers, with the diodes not counted), none removed, resized or moved, and 608 nets rerouted. The two builds differ only in the tap stage's cells and routes, among them the first build's three diodes 200 um from the inverter. Between them the depth bus margins move by up to 0.065 ns, and no other figure of the table by more than 0.031 ns.

Against release 1.2 the ``ring_in`` hold falls from +0.330 to +0.089 ns at fast, the worst port margin of the chip, and the board's ``clk_core`` high-phase range changes (board timing sheet, section Duty cycle). The eighteenth run's weak driver of the divider's reset (``_46068_`` with a 0.79 ns edge) is gone on this layout.

The first ``signoff run --release`` was started beside the recording run and ended ``SIGNOFF FAIL binturong-depth (not signed off): 31 passed; failed: record``, because it compared ``excepted_endpoints`` (12,280) with the figure recorded for release 1.2's layout (12,260) before the recording run had written the new one. It was run again once the record was written.

Not done in this run: a byte comparison with another build of the same commit, and a clean run of ``aaa24bd`` from an empty ``build/``. Its stages before the tap stage are those of the first build, whose inputs ``aaa24bd`` does not change.
