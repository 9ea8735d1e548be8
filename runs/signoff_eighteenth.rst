Eighteenth whole sign-off run: function revision 2, first layout
==================================================================

The first layout of function revision 2 (ID 0xB1D2), in which the RTL takes release 1.2's function and mends the vote of a 131-pixel shot cut in the next slot and the STATUS events that come closer than a ``ring_clk`` period. ``make signoff`` now builds one layout, the route repair's (variant ``eco``) with the ``depth_clk`` tap as a scripted stage on it (variant ``depth``), and signs it off under ``signoff/binturong_depth.toml``. The flow stages ran as ``make depth`` on a fresh clone of commit ``211ad45`` from 17:53 to 19:41, and the clone was then moved to commit ``30b3c28``, which changes no input of any flow stage (the cases, the ``[frozen]`` exception and the documents), for ``make signoff SIGNOFF_ARGS=--record`` from 19:43 to 20:41. Detailed routing and the ECO stages ran with 8 threads, sign-off with 14, every other stage with 4.

.. code-block:: text

   global route setup WNS 0.503 ns
   [INFO FLW-0093] route repair: 10 new or resized cells
   [INFO FLW-0128] depth_clk: divider u_core.u_depth_out.depth_clk$_DFF_NN0_, inverter _46097__15810 on clknet_3_6__leaf_clk_core_p2c_regs; 10 cells back to the pad, 5 of them balancing cells
   [INFO FLW-0133] depth_clk: depth_clk_tap_buffer (sg13g2_buf_8) placed at (2116.80, 1035.72)
   PASS  drc          3 of 3 items passed, 3160 s
   PASS  faults       5 of 5 items passed, 42 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, record
   database .../depth/6_final.odb, die 3762.000 x 1808.000 um
   FAIL pad cells and edges: 18 wrong: u_pad_scan_en (centre at 612.000 um); ...
   own checks FAIL: pad-order-check
   make: *** [flow/signoff.mk:216: signoff] Error 1

Sign-off passed, but the layout is not released, because its die is 3,762 x 1,808 um where the requirements fix it at RTL freeze (3,762 x 1,812 um). The floorplan generator sized the core from the synthesis area at 52% starting utilization, and revision 2's synthesis (0.562 mm2, 38,352 cells) gave 287 rows where the first synthesis gave 288. The pad order check found 18 pads away from the places that the pad table gives them. The generator now fills a fixed die height of 1,812 um (``DIE_HEIGHT``), which gives the 288 rows and 51.8% planned utilization on the same synthesis, and the layout is to be built again.

======================================  ==========================  ==========================
figure                                  release 1.2 (sixteenth)     this run (not released)
======================================  ==========================  ==========================
die                                     3,762 x 1,812 um            3,762 x 1,808 um
setup WNS, slow / fast (sign-off)       +0.206 / +2.830 ns          +0.336 / +3.011 ns
hold WNS, slow / fast                   +0.134 / +0.051 ns          +0.190 / +0.052 ns
cell area                               695,601 um2                 696,635 um2
logic cells (no buffers, ties)          31,577                      31,573
power on the workload (estimate)        36.86 mW                    36.84 mW
depth bus hold / setup, slow            +1.486 / +4.364 ns          +1.673 / +4.264 ns
depth bus hold / setup, fast            +1.524 / +5.701 ns          +1.612 / +5.646 ns
``ring_in`` hold, slow / fast           +0.949 / +0.330 ns          +0.410 / +0.077 ns
``clk_core`` rising-register spread     0.526 ns at slow            0.867 ns at slow
scan chains                             1,443 to 1,444              1,445 to 1,446
======================================  ==========================  ==========================

The timing figures are sign-off's and the flat timing of the own checks, which also passed the four-state reset check on the final netlist (ID read as b1d2), the scan shift through all four chains, the utilization (53.2%, on the 1,808 um die) and the supply pad currents (worst core pad 4.47 mA). The views were built and each timing model lies within 0.010 ns of flat timing. The final DEFs' sha1 sums begin ``25d1da5c857c`` (variant ``eco``) and ``5e44f9e71c78`` (variant ``depth``).

The board margins were taken on this layout with ``board_margins.tcl`` and ``pulse_width.tcl`` to try the board timing sheet's method on a new layout. The high phase of ``clk_core`` that the board may use would shrink from 20% to 67% to 30% to 68%. The divider's reset recovery, which has the high phase, keeps only up to 29.6% at slow, because the synchronized core reset reaches the divider's ``RESET_B`` through an ``sg13g2_inv_1`` (``_46068_``) that drives 0.13 pF with a 0.79 ns edge and a ``max_cap`` buffer behind it. The depth bus hold runs out at 69.2% at slow and 68.5% at fast. The clock gates of vote lanes 1 and 4 see a 0.58 ns clock edge, against 0.37 ns in release 1.1.1, which takes the low-pulse limit from 79.2% to 75.5% at slow. The ``ring_in`` hold and the ``clk_core`` spread are the figures that got clearly worse against release 1.2. The board timing sheet keeps release 1.2's figures, since this layout is not released, and these are to be taken again on the next one.

A first build of the same RTL with the STATUS crossing's event held and sent after the acknowledge was stopped during detailed routing (global route +0.507 ns), when the mutant draws showed that the held event set its bit up to 6 ``ring_clk`` cycles after it, also after a clear, which the model does not do. The crossing now merges such an event into the flip in flight.

Not done in this run: the ``--release`` run, which was stopped when the die was found, and a byte comparison with another build of the same commit.
With the die held at 1,812 um, the same synthesis placed at 53.0% without repair buffers, and the clock tree stage stopped on line-buffer macro 0 (``FLW-0042``): every leaf buffer of its gated clock, and every buffer under the branch's first one, already drove 8 loads, so the memory's clock buffer found no sibling place. The stage now takes a parent at the limit when no other has room and a tree buffer drives it, and its split of drivers over the fanout limit then relieves it (``clkbuf_0_u_core.u_line_buffer.g_bank[0].u_lb_ram.macro_clk``: 17 loads split under 3 buffers). On that build the global route read +0.499 ns with no overflow. Its detailed route had not finished when the session ended.

The figures that the run recorded in its clone's runs/signoff.csv were not taken into the project's, since the layout is not released.
