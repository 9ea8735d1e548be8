Twentieth whole sign-off run: release 1.3.1
===========================================

Release 1.3's GDS broke two of the kit's rules that sign-off does not show. With the memories' own wire counted and a diffusion counted only from the metal that joins it, line-buffer bank 2's ``A_BIST_ADDR[0]`` (net ``net12537``) had an antenna ratio of 243 against 200 on Metal2. The core ring's two TopMetal2 sides, whose nets stood 4 um apart over the whole run, broke the recommended rule TM2.bR, with markers at (1880.88, 346.88) and (1880.88, 1467.52). The kit's deck, which sign-off runs, misses TM2.bR there because its separation check is shielded, so a wide line hides its wide neighbour: on a test layout of two 10 um lines 4 um apart over 100 um it gives no marker.

The flow was changed in three places (commits ``f187558``, ``8d89388`` and ``d6b1eb6``):

- The core ring's TopMetal2 nets are 5 um apart.
- Before global routing, every memory input gets an ``sg13g2_antennanp`` in front of its pin, beyond the 40 um halo, and every gate that a memory output drives gets one beside it (``flow/macro_diodes.tcl``). Each diode records its pin. The timing repair counts a diode against the fanout limit of 8, which sign-off sets aside, and so splits some memory nets from their diodes. After its repair, the route repair moves each such diode back to its pin's net.
- The tap stage gives each slow driver one buffer for all its slow pins, and a memory pin's diode moves with the pin.

Two own checks now run on the released GDS among the own checks of ``make signoff``: ``check_antenna_strict.py`` and ``check_topmetal2_space.py`` (test plan, section Own scripts).

First build
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``f187558`` with ``build/`` empty, from 02:23. The flow stages used 8 threads for detailed routing and the ECO stages and 4 for the others. The floorplan drew the ring 5 um apart (VDD at y 333.88 to 343.88 um, VSS at 348.88 to 358.88 um on the south side). The placement and tree stages have release 1.3's inputs apart from the ring, and the tree has release 1.3's 1,678 cells and 35,972 um2. The two placements were not compared cell by cell, since release 1.3's build was not kept.

.. code-block:: text

   [INFO FLW-0161] memory diodes: 3094 at memory inputs, 704 at gates that memories drive
   [INFO FLW-0162] memory diodes: 3798 legalized, the farthest 75.4 um from its pin
   global route setup WNS 0.359 ns
   [INFO FLW-0161] memory diodes: 178 at memory inputs, 2 at gates that memories drive
   [INFO FLW-0093] route repair: 194 new or resized cells
   [INFO FLW-0138] depth_clk: 24 pins over their slew limit on the start, pad cells' pins included
   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [ERROR DPL-0036] Detailed placement failed.

The global route's repair had split memory nets from 176 diodes for the fanout limit, and left two buffers driving only diodes. The route repair then added 178 diodes after its own repair, so no repair saw their load. Eight memory pins came out over the flow's slew limit on the start of the tap stage, four of them on one hold delay cell (``hold17502``, vote lane 2's ``A_BIST_DIN[58]`` to ``[61]``). The tap stage placed four buffers beside that cell, and three found no site.

The strict antenna check on this build's route repair layout (variant ``eco``) found no marker in 33 minutes, and TM2.bR found none.

Second build
------------

The route repair and the tap stage were run again in the same clone at ``8d89388``, whose stages before the route have the same inputs. That route repair moved the diodes back before its repair and removed the buffers left without loads. Its first repair command then stopped:

.. code-block:: text

   [INFO FLW-0163] route repair: 176 memory diodes moved back to their pins' nets, 2 buffers left without loads removed
   [ERROR EST-0104] inconsistent parasitics state

The repair commands refuse to start while an edit has left parasitics invalid. The restore now runs once, after the hold repair, and removes no cell (``d6b1eb6``).

Third build
-----------

The route repair and the tap stage were run once more in the same clone at ``d6b1eb6``, from 05:15, and ``make signoff SIGNOFF_ARGS=--record`` went on to sign-off at 07:02.

.. code-block:: text

   [INFO FLW-0163] route repair: 176 memory diodes moved back to their pins' nets, 2 kept as their nets' last load
   [INFO FLW-0161] memory diodes: 2 at memory inputs, 2 at gates that memories drive
   [INFO FLW-0093] route repair: 18 new or resized cells
   [INFO FLW-0094] route repair: 2 antenna rounds after the repair
   [INFO FLW-0138] depth_clk: 24 pins over their slew limit on the start, pad cells' pins included
   [INFO FLW-0141] depth_clk: depth_slew_buffer_317591 (sg13g2_buf_4) drives u_core.u_depth_vote.g_lane[5].u_vote_lane.u_vote_ram.u_macro/A_BIST_DIN[12], ...
   [INFO FLW-0135] depth_clk: 1 antenna rounds, 0 nets in violation
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  frozen       8 of 8 items passed, 276 s
   PASS  drc          3 of 3 items passed, 3327 s
   SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, record
   antenna-strict PASS 0 markers, all standing at most 220
   topmetal2-space PASS 0 TM2.bR markers (0 with the kit's shielded check)

The released layout holds 3,802 memory diodes, and each memory input and each gate that a memory drives has its own on its net. Two of them stay on a net of their own behind a repair buffer, as that net's last load, and their pins have new diodes. The tap stage buffered eight memory pins from four drivers, five of them vote lane 5's ``A_BIST_DIN`` bits on one hold delay cell.

.. image:: signoff_twentieth_diodes.png
   :alt: Memory diodes in front of vote lane 0's pins

*The memory diodes (yellow) in front of vote lane 0's pins and in the channel beside it, from x 1,000 to 1,240 um and y 630 to 730 um of the released layout, with signal and supply wiring hidden. The 40 um halo in front of the pins holds no cell.*

===================================  ===========================  ===========================
figure                               release 1.3 (nineteenth)     release 1.3.1 (``d6b1eb6``)
===================================  ===========================  ===========================
setup WNS, slow / typical / fast     +0.305 / +2.553 / +2.860 ns  +0.412 / +2.545 / +2.858 ns
hold WNS, slow / typical / fast      +0.114 / +0.113 / +0.053 ns  +0.091 / +0.096 / +0.048 ns
global route setup (flow's report)   +0.499 ns                    +0.359 ns
strict antenna markers / TM2.bR      1 net (243) / 2              0 / 0
memory diodes                        none                         3,802
pins buffered by the tap stage       3                            8, from 4 drivers
cell area                            696,314 um2                  722,759 um2
placed cells                         40,947                       44,958
wire length                          3,236,870 um                 3,304,680 um
power on the workload (estimate)     36.93 mW                     36.97 mW
static IR drop, VDD / VSS            0.15% / 0.13%                0.14% / 0.13%
depth bus hold / setup, slow         +1.413 / +4.299 ns           +1.421 / +4.509 ns
depth bus hold / setup, fast         +1.500 / +5.685 ns           +1.508 / +5.736 ns
``ring_in`` hold, slow / fast        +0.427 / +0.089 ns           +0.456 / +0.100 ns
board ``clk_core`` high phase        24% to 66%                   23% to 66%
``clk_core`` rising-register spread  0.416 ns at slow             0.406 ns at slow
hold cells                           742                          737
===================================  ===========================  ===========================

The nineteenth run's antenna and TM2.bR figures are those of the strict deck and of TM2.bR without shielding on release 1.3's GDS, as given above. The own checks were not run on that GDS, since its build was not kept. The timing figures are sign-off's and those of the own checks' flat timing. The own checks passed on the same layout: those that ``make signoff`` runs after sign-off (the four-state reset check on the final netlist with ID read as b1d2, the scan shift through all four chains of 1,445 to 1,446 registers, the pad order, the utilization at 53.0%, the supply pad currents with the worst core pad at 4.53 mA, and the flat timing at both corners) ran there. The strict antenna check (29 minutes at two threads) and the TM2.bR check ran beside sign-off by their make targets with the same inputs, and ``make signoff`` was stopped during its own run of the strict antenna check, once sign-off had ended. The clock report and the views were also made beside sign-off by their make targets, and each timing model lies within 0.010 ns of flat timing. The tap stage's ``[frozen]`` figures are 5 cells added (the tap buffer and four slew buffers, with the diodes not counted), none removed, resized or moved, and 640 nets rerouted.

The diodes cost 3.8% of cell area and 2.1% of wire length. Setup at slow rose by 0.107 ns and hold at slow fell by 0.023 ns against release 1.3, and the board's ``clk_core`` high phase may now go down to 23%.

``signoff run --release`` ran on the same layout after the record was written, from 08:05, at 10 jobs, and ended ``SIGNOFF PASS binturong-depth: 32 passed; not applicable: rebuilt, levels`` in 22 minutes.

Not done in this run: a clean run of ``d6b1eb6`` from an empty ``build/`` (its stages up to global routing are those of the first build, whose inputs ``d6b1eb6`` does not change), and the own checks on release 1.3's GDS.
