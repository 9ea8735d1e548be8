Test plan
=========

The chip is verified against the interface specification by a self-checking top-level testbench and by the sign-off checks. The reference model, written from the interface specification, generates each case: the programs of the sensor and host threads and the depth frames that the bench must receive. A run or check marked planned has not been done yet. The design is not signed off.

Testbench
---------

The bench drives the sensor port and the register ring from two threads, each running the program of the case selected with ``+case=NAME``. A depth monitor compares each frame with the model's, reports the first differing pixel, and fails on a byte outside a frame, a short frame or an unexpected frame. Two assertions run in every case: the depth outputs change only at the rising edge of ``clk_core`` inside the high phase of ``depth_clk``, and no macro is accessed on the edge before or after an edge of ``A_BIST_EN``. After every end of a core reset, ``depth_clk`` must toggle before the fourth ``clk_core`` edge. A watchdog ends a run that stops making progress.

The sensor thread can place a beat on an exact ``ts_clk`` edge counted from a ``clk_core`` edge after the end of the last core reset (the rise of ``rst_n``, or edge 24 of the write that clears CORE_HOLD). The run fails if that edge has already passed or lies within 200 ps of the ``clk_core`` edge.

The bench has twelve cases, and all 29 frames that they produce are compared in full:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - What it does
     - Covers
   * - ``workload_room_scene``
     - Two frames of three back-to-back shots of a room scene with noise, at the rated clocks (115, 100 and 10 MHz) and with 10% idle beats. SLOTS and PIXELS are read back and must match the model. Prints ``FIGURE core_cycles_per_pixel``, and its activity gives the power figure.
     - throughput, review 1, 2 and 15, second review 2 and 4
   * - ``capacity_ts_115mhz``
     - ``ts_clk`` at 115 MHz with back-to-back shots and no idle beat, and STATUS and DROPPED must read 0. Frame 0 has three shots of a room scene. Frame 1 has 11 shots at threshold 0 in which each pixel of every vote bank votes a designed order of bins, so that candidate replacement meets every order of counts, the weakest candidate at each index and ties on the weakest and the leading candidate.
     - review 1, vote update and leading candidate
   * - ``reset_pin_mid_shot``
     - ``rst_n`` in mid-shot, which drops the frame in progress. The first ring frame after the reset is a write of SHOTS that begins at the first ``ring_clk`` edge allowed. Read-back, reset values and the next frame must be exact.
     - first transfers after ``rst_n``, second review 2
   * - ``sensor_hold_mid_shot``
     - SENSOR_HOLD set and cleared in mid-shot near pixel (20,9), with ``ts_clk`` stopped across the release. A lone beat and a shot start before the sixth ``ts_clk`` edge are dropped (DROPPED reads 1), and the shot at the sixth edge is taken. SHOTS written in mid-frame applies from the next frame.
     - review 3, 4 and 11, first transfers after SENSOR_HOLD
   * - ``core_hold_after_bist``
     - An overrun at 150 MHz on ``ts_clk`` in a frame's first shot, a line error, and an injected BIST that fails every macro. Then CORE_HOLD in mid-shot with an odd number of every event and of BIST starts behind. No false BIST or STATUS event may appear, DONE, FAIL and BIST_FAIL are cleared, and a shot that arrives during the clear after the release is refused. In the last frame ``clk_core`` is stretched to a 2 us cycle while eight pixels fill the empty FIFO, so the pixel with the shot flag that follows them overruns. It is dropped with the 19 pixels after it (DROPPED reads 620 with the refused shot), the cut shot ends by the time-out, and the next shot start completes the frame.
     - review 3, 4 and 10, second review 1, 2 and 5, first transfers after CORE_HOLD, overrun against shot start
   * - ``short_last_shot_and_readout_drop``
     - A frame's last shot cut after pixel (20,9) by the sensor stopping, and in the next frame after pixel (30,16) by ``ts_clk`` stopping. Both frames end by the 128-slot rule. A whole shot sent during the first readout is dropped (DROPPED reads 3,072).
     - review 3 and 10, second review 1
   * - ``bist_mid_shot_and_after_shot_start``
     - A BIST started in mid-shot, which drops the frame without SHORT_SHOT. An injected BIST whose start meets a shot's first pixel sets all 11 fail bits. A BIST without INJECT follows, and the failed result stays readable until it ends. An injected START written during the next readout leaves BUSY at 0 until the frame is out in full, and a START written during the BIST that follows runs a second one (BUSY still reads 1 after the first has ended). SLOTS and PIXELS read 3,072 for that frame. CORE_HOLD in the middle of a further BIST clears BUSY, DONE, FAIL and BIST_FAIL, and a START and a SNAPSHOT written while the core is held are ignored: no BIST follows the release and the snapshot keeps its value. The frame after the clear is exact.
     - review 5 and 10, second review 2, 4 and 6, BIST start against readout and BIST, core reset against a running BIST
   * - ``settings_mid_shot_and_edges``
     - Threshold 0 with dark pixels and isolated hits, traps at all four edges of the array that only masking defeats, and the last pixel of every vote bank voting. THRESHOLD and WINDOW written in mid-shot apply from the next shot's pixel (0,0) at the centre. A shot start inside a write frame to ID takes the new settings.
     - review 8, 9 and 11, second review 3 and 4, masking
   * - ``early_end_cancellation``
     - A 60-pixel shot that cancels the last 70 centres of the complete shot before it, a shot cut after pixel (20,9) by the next shot start, and a frame's last shot ended by a shot start that belongs to no frame. In frame 2 two shots are cut by a pause that brings the next shot start to the slot of the 128-slot time-out. The first is not the frame's last shot and the second is. The model gives the same frames whichever comes first, and on the RTL the first start is popped in the slot after the time-out and the second in the time-out's own slot. Frames 4 to 6 each hold a 131-pixel shot that the next shot start ends on the ``ts_clk`` cycle after its last beat, with every hit at 500, WINDOW 3 and THRESHOLD 4. Its pixel (0,0) must vote, although its start tag reaches the centre while the early end is still on its way to the window. The shot opens frame 4, follows a 250-pixel shot that it ends early in frame 5, and follows a complete shot in frame 6, where THRESHOLD 40 is written during it and must not apply to it.
     - second review 1 and 2, shot start against the 128-slot time-out, function revision 2
   * - ``vote_count_255``
     - 255 shots in one frame, each ended by the next shot start. Counts reach 255, in bins 0 and 255 too, and leading candidates end at index 1, 2 and 3 with counts of 128 to 130 in vote banks 0 to 2.
     - vote update and leading candidate
   * - ``ring_registers``
     - Reset value of every register and of unused addresses, field widths, writes to read-only registers, frames cut after 1, 8, 12 and 23 bits, SNAPSHOT, DROPPED counting, a half pixel before a shot start, and W1C of every STATUS bit.
     - register ring
   * - ``status_clear_and_reset_edges``
     - With ``clk_core`` stretched to 60 us and the FIFO full, each pixel with the shot flag overruns at a known ``ts_clk`` edge. Two reads, one loading at the set edge of OVERRUN and one an edge after it, place that edge. A W1C executed at that edge leaves the bit set, and one executed an edge later clears it. A BIST START as the first ring frame after ``rst_n``, and one directly after the write that releases CORE_HOLD, wait for the clear (BUSY 0) and run when it ends (BUSY 1). After CORE_HOLD and after ``rst_n`` a shot start one ``ts_clk`` edge before the first one allowed is dropped (DROPPED reads 1), and the shot at that edge is taken and makes an exact frame. Last, two events of one STATUS bit 20 ns apart must set that bit: a line flag that comes on column 1 instead of column 0 in row 18 (LINE_ERROR), and two pixels in a row that each carry the shot flag (SHORT_SHOT). A lone line error follows, cleared by a W1C two ``ring_clk`` edges after its set, and STATUS must then read 0. One more line error in the next shot must set LINE_ERROR again.
     - W1C against a new event, BIST start during a clear, first transfers after ``rst_n`` and CORE_HOLD, function revision 2

The specification places a STATUS event anywhere within 3 ``ring_clk`` cycles, so the case that clears OVERRUN at the edge of a new overrun measures that edge in the same run. Because ``ts_clk`` and ``ring_clk`` are locked at 10 to 1 in the bench, the same pixel timing gives the same set edge in every trial. The sensor's delay from the end of the preceding ring frame to the overrun pixel (52 idle ``ts_clk`` cycles) was chosen on the RTL, where 47 to 56 pass. A delay one ring cycle off in either direction fails one of the placing reads and one of the W1C checks. Only OVERRUN is cleared at the edge of its event. The events of SHORT_SHOT and LINE_ERROR come from ``clk_core``, which is not locked to ``ring_clk``.

No case yet covers these outcomes of the interface specification: a shot start that meets the settings-busy level of a write to WINDOW, THRESHOLD or SHOTS, and a shot start in the beat right after an overrun.

Every reset alone is applied in mid-shot: ``rst_n`` in ``reset_pin_mid_shot``, SENSOR_HOLD in ``sensor_hold_mid_shot`` and CORE_HOLD in ``core_hold_after_bist``. The first transfers after each reset are tabled with their cases under "Access in the first cycle after a reset" in the generated list of cases.

The cases must pass on the RTL, on the synthesized netlist and on the final netlist, and together they must finish within 40 seconds under Verilator. The sign-off tool allows at most twelve bench runs, which the twelve cases now fill. They pass on the RTL and, in the fifth sign-off run, on both netlists (see Results).

Function revisions
------------------

The cases test the RTL's current function, revision 2 (ID 0xB1D2, release 1.3). Revision 1 (release 1.2) made a START write clear DONE at the ``ring_clk`` edge that executes it, and revision 2 mends three faults of revisions 0 and 1 (interface specification, section Register ring). These items cover the changes:

- ``bist_mid_shot_and_after_shot_start`` runs an injected and a clean test in a row. DONE reads 0 from the second START to its end while FAIL and BIST_FAIL keep 0x7FF, and after it DONE is 1 with FAIL and BIST_FAIL 0. The case also checks a SENSOR_HOLD pulse during that test, writes other than a START (which leave DONE at 1), and a START during a readout, during a running test and under CORE_HOLD.
- ``status_clear_and_reset_edges`` locks ``clk_core`` to ``ring_clk`` at 10 to 1, places with a read the edge at which the ring sees BUSY fall, and executes a START at exactly that edge. DONE stays 0, FAIL and BIST_FAIL take the ended test's result, and DONE rises when the test that the write asked for has ended. The wait was chosen on the RTL, and a value one ring cycle off fails either the placing read or the meeting check.
- ``reset_pin_mid_shot`` runs an injected BIST before the reset, ``core_hold_after_bist`` writes two STARTs while the core is held, and ``ring_registers`` reads ID 0xB1D2, also after a write to ID.
- Frames 4 to 6 of ``early_end_cancellation`` keep the vote of pixel (0,0) of a 131-pixel shot cut by the next shot start in the following slot, as a frame's first shot, after an early end, and with new settings written for the cutting shot. The end of ``status_clear_and_reset_edges`` sets LINE_ERROR and SHORT_SHOT from two events 20 ns apart.

The sign-off tool allows the bench twelve runs, which the earlier cases fill, so the five inputs of revision 2 run as parts of these two cases. On revision 1's RTL (release 1.2) each of the five fails at the phase where it lands: frame 4 reads bin 0 count 0 at (0,0), frames 5 and 6 count 1, and STATUS reads 0x0000 at host words 68 and 72 of ``status_clear_and_reset_edges``. At other phases of ``clk_core`` against ``ts_clk`` revision 1 passes them, so the idle ``ts_clk`` cycles before each input were chosen on the RTL at 8.695 ns, 3 cycles from the nearest phase at which revision 1 passes (5 for the two STATUS inputs). The generator holds them for that period only. Run as cases of their own before they were moved into these two, the inputs passed on revision 2 at 25 phases each (the sensor's start moved by -12 to +12 ``ts_clk`` cycles), the late line flag in every row, and the first-shot and after-early-end inputs at shot lengths of 128 to 133 pixels at 7 phases. For a START during a running test the bench sees only the outcome in which the ring misses the fall of BUSY between the two tests.

Five faults in this logic stand in the release's sign-off configuration, and the bench catches each: a START that leaves DONE as it is (``bist_mid_shot_and_after_shot_start``), the end of a test that wins the meeting (``status_clear_and_reset_edges``), the start tag held back during an early end's delay (``early_end_cancellation``, frame 4), the next shot's settings loaded in the cycle of ``cfg_load`` (frame 6), and a status toggle that flips on every event (``status_clear_and_reset_edges``, host word 68).

The last step of ``status_clear_and_reset_edges`` checks that a lone event sets its bit once: a lone line error (pixel (1,0) without its line flag) is cleared by a W1C that executes two ``ring_clk`` edges after the set, and STATUS must then read 0. A sender that flips its toggle again once the ring has acknowledged sets the bit anew at the third edge, as a surviving mutant of the default draw did before the step was added. Its pause of 59 idle ``ts_clk`` cycles was chosen on the RTL, where 45 to 73 put the W1C one to three edges after the set. On revision 2's RTL the default draw catches 30 of 30 over all modules and 20 of 20 in control logic, each with one more mutant proved equivalent.

Sign-off
--------

``signoff run`` judges the design with its own checks: the bench on the RTL and both netlists, coverage (90% of lines and branches, from RTL freeze), mutants (85% of 30 over all modules and 70% of 20 in control logic, from the first landing whose bench passes), equivalence, clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted parasitics and 5% OCV, port budgets, clocks and skew at port registers, electrical limits, placement, routing, antennas, the power grid, static IR drop, DRC and LVS. The throughput target is a goal on the bench figure ``core_cycles_per_pixel``. A surviving mutant is answered with a better test.

CI runs ``make ci`` on every landing: the model's own tests, ``signoff run --only lock,design,bench,mutants``, the flow through global placement with its checks, ``signoff run --early`` on the placed database, the floorplan script, the scan shift simulation and the two own layout checks on their generated cases (``make layout-check-cases``).

Results
-------

====================================================  ==================================================  ==========================================
Check                                                 Result                                              Run
====================================================  ==================================================  ==========================================
lock, design and bench on the RTL                     pass, 12 of 12 cases                                ``--only lock,design,bench``, 20 to 21 s
``core_cycles_per_pixel``                             2.000 (goal 2.0)                                    ``workload_room_scene``
mutants over all modules                              30 of 30 (bar 26), one more proved equivalent       twentieth sign-off run, ``d6b1eb6``
mutants in control logic                              20 of 20 (bar 14), one more proved equivalent       same
lines and branches covered                            100% and 98.8% (bar 90%)                            same
sdc, constrained, exceptions                          22 of 22, 19 of 19, 3 of 3                          ``--early`` on the placed database
bench on the synthesized netlist                      pass, 12 of 12 cases, four initial states each      twentieth sign-off run, ``d6b1eb6``
bench on the final netlist                            pass, 12 of 12 cases, four initial states each      same
sdc, constrained and exceptions after routing         22 of 22, 19 of 19, 3 of 3                          same
setup and hold, both modes, three corners             met, worst setup +0.412 ns, worst hold +0.048 ns    same
electrical limits and clock slew                      no pin over, clock slew 107.4 ps (limit 150)        same
antenna                                               no net over                                         same
DRC and LVS                                           0 counted, 26 of 26                                 same
IR drop and power                                     0.14% on VDD, 0.13% on VSS, 36.97 mW                same
====================================================  ==================================================  ==========================================

The fifth sign-off run ended ``SIGNOFF FAIL``. ``slack`` and ``electrical`` failed only on pending rows written for the third run's misses, under which nothing failed, and ``antenna`` read OPEN for the net above (integration notes, section Limitations). The seventh sign-off run (clean ``make signoff`` at commit ``20e5476``), whose flow sizes that net's buffer up, ended ``SIGNOFF PASS binturong: 28 passed`` with an empty pending list, and every own script passed in it. Its figures equal the fifth run's to the digits given in this table. The tenth sign-off run (clean ``make signoff`` at commit ``74d9db2``, release 1.0.1), which adds the supply pad straps and judges the locked testbench, ended ``SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with every own script passing. Its figures equal the seventh run's, apart from the IR drop (0.18% on VDD, 0.18% on VSS) and the supply pad currents. The thirteenth sign-off run (clean ``make signoff`` at commit ``1ef6820``, release 1.1), with release 1.1's clock tree and scan order, ended ``SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with every own script passing; the table gives its figures. Before release 1.1 the table gave the fifth run's, with one antenna net open, worst setup +0.113 ns and worst hold +0.093 ns. The fifteenth sign-off run (clean ``make signoff`` at commit ``1907fc2``, release 1.1.1) built release 1.1's layout again, byte-identical to the thirteenth's, and the ``depth_clk`` tap ECO on it, and ended ``SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` on the first and ``SIGNOFF PASS binturong-depth: 30 passed; not applicable: rebuilt, levels, faults, record`` on the second, with every own script passing on both; the table gives the ECO layout's figures where they differ. The early run leaves the multicycle paths of the depth bus to the project's own proof, which is the bench's launch-phase assertion.

Own scripts
-----------

The project's own scripts cover what ``signoff`` does not measure. Each was run once on a bad input to see it fail.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Script
     - What it checks
     - Result
     - Fails on
   * - ``scan_shift_sim.py``
     - Traces the four chains of a netlist and shifts a random pattern through each in Icarus. Each pattern must emerge after exactly the chain's length, and the chains must be balanced within 5%.
     - passes on the placed netlist at ``4deee3a``, on the routed netlist of the second route's ECO (commit ``6598087``), on the final netlist of the fifth sign-off run (commit ``e079f53``), on that of the thirteenth (commit ``1ef6820``, chains ordered by clock gate) and on both of the fifteenth's (commit ``1907fc2``, release 1.1 and its ECO), chains of 1,443 to 1,444 registers. On release 1.3's final netlist (nineteenth run, commit ``aaa24bd``) and on release 1.3.1's (twentieth run, commit ``d6b1eb6``) it passes with chains of 1,445 to 1,446 registers
     - the same netlist with its remaining lockup latch removed, which shifts one stage short
   * - ``check_reset_x.py``
     - An Icarus four-state simulation of the RTL, or of a netlist, with the kit's cell, pad and SRAM models. From 400 ns into reset to the end of the run ``depth_clk``, ``depth_valid``, ``depth_frame_start``, ``depth_data``, ``ring_out`` and ``scan_out`` are never unknown, ``depth_clk`` toggles, ID reads 0xB1D0 (0xB1D1 with release 1.2's bench, on its final netlist) and no design assertion fails.
     - passes on the RTL and on the synthesized netlist; run again at ``6598087`` and in the fifth, thirteenth and fifteenth sign-off runs (commits ``e079f53``, ``1ef6820`` and ``1907fc2``) on the RTL, passes. On the final netlists of releases 1.3 and 1.3.1 (nineteenth and twentieth runs, commits ``aaa24bd`` and ``d6b1eb6``) it passes, with ID read as 0xB1D2
     - ``--skip-reset``, which holds ``rst_n`` high
   * - ``check_pad_order.py``
     - The pad table lists each edge in the specification's order, which the script keeps. Each pad of the database sits on its edge in the order of the pad table, with its cell and port, facing outward. The corners sit 140 um in from the die edges, the north row abuts up to pad 35 with fillers only east of it, and the die width is that of the north row.
     - passes on the placed database, on the routed database at ``6598087``, on the third route's layout (commit ``d7616cb``) and on the fifth, thirteenth and fifteenth sign-off runs' layouts (clean ``make signoff`` at commits ``e079f53``, ``1ef6820`` and ``1907fc2``, both layouts of the last), and on the layouts of releases 1.3 and 1.3.1 (nineteenth and twentieth runs, commits ``aaa24bd`` and ``d6b1eb6``). It failed on 18 pads on the eighteenth run's layout, whose die was 1,808 um high
     - ``--swap`` of two pads; ``tests/cases/pad_table_swapped.rst``, a pad table with two pads exchanged
   * - ``check_utilization.py``
     - The starting utilization of the placed design, cells without the flow's repair buffers and macros over the core area, lies within 3 points of 52%.
     - passes, 52.9% on the first placement, and 53.0% on the second and on the placements of the fifth, thirteenth and fifteenth sign-off runs (commits ``e079f53``, ``1ef6820`` and ``1907fc2``), and 53.0% on the nineteenth's and twentieth's (commits ``9d88476`` and ``f187558``)
     - ``--scale-cells``, which inflates the cell area
   * - ``check_floorplan.py``
     - Every cell placed, utilization between 50% and 60%, the die and core of the flow's settings, 11 macros inside the core with a 40 um keep-out in front of their pins and logic beyond it, read registers within a median 100 um of the DOUT pins, no logic in the strips behind the memories but the pad registers and their own buffers, the pad order and a closed pad ring, signals on Metal1 to Metal5, and every scan flop on one of four chains balanced within 5%.
     - passes on a placement at commit ``71d1232`` with the top-row blockage, 64 of 64, and in continuous integration on the placements of commits ``c14c41c`` (the flow of the fourth route) and ``4affa2d``, 64 of 64. Failed "macro backs" (3 cells, 44 um2) on the placement of the third route
     - ``tests/cases/floorplan_mirrored_macro.tcl``, which turns vote macro 3 to face the core's south edge; the first placement's database, with 3,956 cells behind the L1 memories
   * - ``check_pad_current.py``
     - Each of the 20 supply pads carries a current within the technology LEF's DC limit on TopMetal2 times the width of the pad's pin. VDD and VSS pads are summed from the segment currents of the IR run, IOVDD and IOVSS pads from the outputs switching into 10 pF at the workload's toggle rates and the pad cells' own current.
     - passes on the ECO layout of commit ``6598087``, on the fifth sign-off run's layout (commit ``e079f53``, worst core pad 8.74 mA) on the tenth run's layout (commit ``74d9db2``, worst core pad 6.05 mA, every south pad above 4 mA) on the thirteenth's (commit ``1ef6820``, worst core pad 4.52 mA) and on both of the fifteenth's (commit ``1907fc2``, worst core pad 4.52 mA on each); worst I/O supply pad 1.98 mA. On release 1.3's layout (nineteenth run, commit ``aaa24bd``) it passes, worst core pad 4.52 mA, worst I/O supply pad 1.98 mA, and on release 1.3.1's (twentieth run, commit ``d6b1eb6``) worst core pad 4.53 mA, worst I/O supply pad 1.98 mA
     - ``tests/cases/pad_current_over.csv``, one pad over its limit; ``pad_current_io_over.tcl``, an over-limit activity; ``pad_current_no_depth_clk.tcl``, a missing port
   * - ``flat_timing.tcl``
     - Setup and hold of the flat layout through the pad cells at the slow and fast corners, from the flow's cell Liberty, the final netlist with its antenna diodes and its SPEF, and the worst slack through the pads of the timestamp bus, the depth bus, the register ring and ``rst_n``.
     - passes on the fifth sign-off run's layout (commit ``e079f53``) at both corners, with sign-off's figures: setup +0.113 ns and hold +0.121 ns at slow, setup +3.013 ns and hold +0.093 ns at fast. Every port group is met, with the depth bus hold at +1.784 ns at slow. On the thirteenth run's layout (commit ``1ef6820``, and release 1.1's layout of the fifteenth run) it passes with setup +0.206 ns and hold +0.135 ns at slow, setup +2.464 ns and hold +0.051 ns at fast, and the depth bus hold at +0.438 ns at slow. On the ECO's layout of the fifteenth run (commit ``1907fc2``) it passes with setup +0.206 ns and hold +0.134 ns at slow, setup +2.830 ns and hold +0.051 ns at fast, and the depth bus hold at +1.486 ns at slow. On release 1.3's layout (nineteenth run, commit ``aaa24bd``) it passes with setup +0.305 ns and hold +0.114 ns at slow and +2.860 and +0.053 ns at fast, the depth bus hold at +1.413 ns at slow and the ``ring_in`` hold at +0.089 ns at fast. On release 1.3.1's (twentieth run, commit ``d6b1eb6``) it passes with setup +0.412 ns and hold +0.091 ns at slow and +2.858 and +0.048 ns at fast, the depth bus hold at +1.421 ns at slow and the ``ring_in`` hold at +0.100 ns at fast
     - a missing SPEF
   * - ``check_antenna_strict.py``
     - The kit's antenna deck, written at run time with a diffusion counted only from the metal that joins it to the gate, on the sealed, filled GDS. A marker above a ratio of 220 fails, and one from 200 to 220 is listed as standing. Each marker is named by its pin in the final database. It fails if any of its four edits of the kit's deck does not match exactly one line.
     - passes with no marker on release 1.3.1's layout (twentieth run, commit ``d6b1eb6``, 29 minutes at two threads) and on the route repair's layout of that run's first build (commit ``f187558``). It was not run on release 1.3's GDS, in which the same deck had found line-buffer bank 2's ``A_BIST_ADDR[0]`` at 243 on Metal2
     - ``make layout-check-cases``: a gate at ratio 400 without a diode, and with a diode joined only through Metal3, which the kit's own deck passes. A gate at ratio 210 and one with a diode joined by Via1 pass
   * - ``check_topmetal2_space.py``
     - The kit's rule TM2.bR on the GDS: 5 um between TopMetal2 lines where one is wider than 5 um over a parallel run longer than 50 um, derived as in the kit's deck but without shielding. The kit's shielded call passes two 10 um lines 4 um apart, because each wide line hides the other.
     - passes with no marker on release 1.3.1's layout (twentieth run, commit ``d6b1eb6``) and on its first build's route repair layout. On that layout with one ring side moved 1 um closer, as in release 1.3, it gives two markers, at (1880.88, 345.88) and (1880.88, 1467.52) um
     - ``make layout-check-cases``: 10 um lines 4 um apart over 100 um, and a 10 um and a 3 um line 4 um apart. Lines 5 um apart, or 4 um apart over 40 um, pass

Mutant survivors
----------------

The first mutant check (commit ``e5acdec``) left six of its drawn mutants alive. The cases named below were extended for them, within the same eleven cases, and the check was run again, with 29 of 30 and 20 of 20 caught (one more control mutant was proved equivalent and replaced). The mutant figures above are those of the fifth sign-off run. The twelve cases now take 20 to 21 s of simulation together, depending on the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Result
     - Test or reason
   * - ``vote_lane.sv`` line 148, lane 0: the weakest-candidate comparison of candidate 1 against candidate 3 stuck at 1
     - caught
     - ``capacity_ts_115mhz``, frame 1. Each pixel of every vote bank votes one of 22 bin orders, or a random one, over 11 shots at threshold 0. In the order 1, 1, 2, 3, 4, 2, 2 the fourth bin must replace the empty candidate 3 while candidate 1 holds a larger count than it, and a lane that also replaces candidate 1 ends with the first bin of the order leading at count 2 instead of the second at count 3. The orders hold such a case for each comparison of the weakest and the leading choice, forced either way.
   * - ``vote_ram.sv`` line 58, lane 2: ``compare_last`` without reset
     - not observable
     - ``compare_last`` is read only by the BIST mismatch register, ANDed with the comparison of ``dout`` against ``expect_last``. A reset clears both of these to 0, and the lane clock does not run until the reset has ended, so at the first edge after any reset the comparison is false whatever ``compare_last`` holds. From that edge on it follows ``bist_compare`` again, so ``bist_mismatch`` is the same in every cycle. The mutant check of the fifth sign-off run proves the mutant equivalent and does not count it.
   * - ``vote_lane.sv`` line 179, lane 2: count bit 7 of candidate 2 stuck at 0 in the leading-candidate result
     - caught
     - ``vote_count_255``. Its first 131 shots run to pixel (18,17), so pixels up to (16,15) vote in them. Pixels (0,13), (8,13) and (16,13) end with the leading candidate at index 2 and count 129, and columns 12 and 14 do the same for index 1 and 3. Banks 3 to 5 do not reach counts of 128, because that takes 128 shots of at least 2,700 pixels, which would more than double the run's 6 s.
   * - ``mbist.sv`` line 154: ``phase == MARCH`` stuck at 1 for the broadcast access registers
     - caught
     - ``bist_mid_shot_and_after_shot_start``. The mutant also reads the macros outside the March elements, with the expectation of the previous run. A BIST without INJECT that directly follows an injected one must pass, and in the mutant it fails all six vote macros. The access next to the ``A_BIST_EN`` edges is also seen by the wrappers' idle-rule assertion.
   * - ``reg_ring.sv`` line 121: ``header_addr == ADDR_THRESHOLD`` inverted in the settings-busy level
     - caught
     - ``settings_mid_shot_and_edges``, frame 1. THRESHOLD is written between the two shots, and the second shot starts about 1.5 us after a write frame to ID has begun, between its edges 8 and 24. That shot must take the new settings. The mutant raises the settings-busy level for the ID write, and the shot keeps the old copy.
   * - ``reg_ring.sv`` line 291: the BIST result taken in every ``ring_clk`` cycle
     - caught
     - ``bist_mid_shot_and_after_shot_start``. While the BIST after the injected one runs, BIST reads BUSY, DONE and FAIL, and BIST_FAIL reads 0x7FF, until BUSY falls. The mutant shows the cleared result of the running BIST.

Other mutant draws
~~~~~~~~~~~~~~~~~~

The check draws its mutants from a seed, and sign-off and CI use the default draw. The draws of seeds 2 to 5 were run on the chip's sign-off configuration (``signoff run --only mutants --seed N``) on function revision 1's RTL, before and after the cases were extended for their survivors (commit ``8d9ed87``). The table and the list of survivors below are of that RTL, whose line numbers they give. Before, seed 2 missed the bar in control logic, and seeds 3 and 5 the bar over all modules. No survivor of any draw fell into the tool's set-aside class. The table gives the mutants caught, against bars of 26 of 30 and 14 of 20, and the mutants that the tool proved equivalent and replaced:

=======  =============================  ===============================  ======
Draw     All modules, before and after  Control logic, before and after  Proved
=======  =============================  ===============================  ======
default  30, 30 of 30                   20, 20 of 20                     2
2        28, 28 of 30                   12, 13 of 20                     1
3        23, 26 of 30                   15, 15 of 20                     0
4        27, 28 of 30                   16, 16 of 20                     1
5        25, 26 of 30                   16, 16 of 20                     4
=======  =============================  ===============================  ======

On revision 1's RTL seed 2 still missed the control bar by one mutant. Its two real survivors in control logic could not be caught by a passing case: one acts only with ``test_mode`` at 1, which the testbench, locked for sign-off, holds at 0, and the other was a vote that revision 1 itself lost (see below). Its other five control survivors change no output.

On revision 2's RTL the same draws give the counts below. Their survivors are those of the list below, at the lines of the changed files, apart from three that act on the new crossing or its registers. Mutant 91 of draw 2 (``short_shot_seen`` without reset) and mutant 6 of draw 5 (the first synchronizer stage of the overrun toggle without reset) are not observable, because every sender of a status event is reset with the ring and sends nothing while the core clears its memories, by which time both registers follow their inputs. Mutant 14 of draw 4 (the LINE_ERROR toggle loaded with 1 at each event) loses every line error after the first since a reset, and the last step of ``status_clear_and_reset_edges`` now sends a second one and reads LINE_ERROR (draw 4 caught 27 of 30 before that step). Seed 2 still misses the control bar by one. Its real survivor in control logic acts only with ``test_mode`` at 1, and the other six change no output.

=======  ==================  ==================  ======
Draw     All modules         Control logic       Proved
=======  ==================  ==================  ======
default  30 of 30            20 of 20            2
2        28 of 30            13 of 20            1
3        26 of 30            15 of 20            0
4        28 of 30            17 of 20            1
5        26 of 30            16 of 20            3
=======  ==================  ==================  ======

Every survivor is listed below by draw and by its number in the check's list. A real survivor changes an output. "Caught" names the case that now fails on it, and a real survivor that stays changes an output that no passing case can reach. "Not observable" marks a mutant whose equivalence the tool left undecided but which changes no output in any sequence that the chip's inputs can produce, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 8 32 12 48

   * - Draw
     - Mutant
     - Result
     - Test or reason
   * - 2, 10
     - ``line_buffer.sv`` line 91: ``col_valid`` without reset
     - not observable
     - A core reset lasts at least two core edges, and the first of them loads the reset value of ``read_pending``, which is 0.
   * - 2, 22
     - ``window.sv`` line 138: ``window_clear`` stuck at 0 for ``lag``
     - not observable
     - ``lag`` is at most 130. After the clear at the end of a frame it is already 0, because the 130 flush pixels count it down. After the clear of a BIST, whose March leaves no start tag in the line buffers, the next start tag reaches the centre only on the 131st pixel, by which time ``lag`` is 0 as well.
   * - 2, 96
     - ``reset_sync.sv`` line 22, core domain: the bypassed reset stuck at 0
     - real, stays
     - Changes the core only with ``test_mode`` at 1. The testbench holds ``test_mode`` at 0 and has no operation to change it.
   * - 2, 97
     - ``window.sv`` line 118: ``end_delay[0]`` left out of ``boundary_pending``
     - real, stays
     - Shows only when the start tag of a shot's pixel (0,0) reaches the centre in the cycle after an early end. The RTL then keeps that centre cancelled, and the mutant lets it vote, as the specification does (next paragraph).
   * - 2, 98; 5, 101
     - ``vote_lane.sv`` line 68, lane 0: the clock gate's enable stuck at 1
     - not observable
     - The lane's registers load every cycle values that nothing reads, and the macro keeps ``A_DOUT`` between accesses.
   * - 2, 101
     - ``vote_lane.sv`` line 88, lane 3: ``fetch_readout`` stuck at 0
     - not observable
     - A readout read waits in the lane during the cycle after the lane's read slot, so with the mutant it waits one cycle more. The result still reaches ``readout`` within its 4 cycles per pixel.
   * - 2, 102
     - ``vote_lane.sv`` line 88, lane 0: ``fetch_readout`` stuck at 1
     - not observable
     - A vote waits in the lane during the lane's read slot, so it is issued on the same edge as before. The read slot and the vote pipe both count from the core reset (measured on three cases).
   * - 2, 104
     - ``mbist.sv`` line 103: the address zeroed in the first two cycles of ENTER instead of the third
     - not observable
     - Nothing reads the address before MARCH begins, and it is 0 by then.
   * - 2, 106
     - ``line_buffer.sv`` line 50: ``rotation[1]`` inverted at its output
     - not observable
     - The register reloads its own output in every cycle without a pixel, so the bit flips back in every odd gap. Pixels arrive an even number of cycles apart, the first after each reset at a fixed phase, so every pixel sees the right rotation.
   * - 2, 107
     - ``frame_control.sv`` line 202: ``!bist_pending`` stuck at 1 in ``fifo_read``
     - caught
     - ``status_clear_and_reset_edges``. A BIST START is written in the low phase of the stretched core cycle, while the FIFO is full. The BIST toggle and the FIFO's write pointer reach the first synchronizer stage at the same core edge, so the core sees both in the same cycle and takes the BIST in the first slot after the stretched cycle. The pixel waiting in that slot is not accepted, and PIXELS reads 0 on the testbench of either speed grade. The mutant pops and counts that pixel and reads 1.
   * - 3, 0
     - ``lb_ram.sv`` line 31, macro 0: ``bist_men`` stuck at 1 in the clock gate's enable
     - not observable
     - The macro's clock runs in every cycle, and the macro keeps ``A_DOUT`` between accesses.
   * - 3, 2
     - ``vote_lane.sv`` line 149, lane 3: count bit 5 of candidate 0 stuck at 0 in its comparison with candidate 3
     - caught
     - ``vote_count_255``. The first 40 shots run to pixel (42,19). Pixel (24,15) ends with candidate 0 at count 32 over three candidates at 2, and the mutant finds no leading candidate.
   * - 3, 5
     - ``vote_ram.sv`` line 28, lane 0: the macro's clock inverted
     - not observable
     - The macro takes each access half a cycle earlier from the same registered inputs. This is a timing fault, which static timing judges, and zero-delay simulation cannot show it.
   * - 3, 15
     - ``clock_gate.sv`` line 8: the BIST controller's clock inverted
     - real, stays
     - The controller runs a cycle ahead of the macros and samples their mismatch bits one cycle late. Only a macro fault would show it, and the bench can make none but INJECT, which fails every read of the last March element.
   * - 3, 19
     - ``reset_sync.sv`` line 22: the FIFO read side's reset stuck inactive
     - caught
     - ``ring_registers``. SENSOR_HOLD is set and cleared after 401 pixels have passed the FIFO, and a snapshot must give SLOTS and PIXELS 0. The mutant's read side pops 15 cleared words.
   * - 3, 26
     - ``frame_control.sv`` line 484: ``!take_bist`` stuck at 1 in ``pix_valid``
     - not observable
     - The pixel decoded before the BIST slot also reaches the line buffer and the window, but the window clear of the BIST and its March erase it, together with any vote it causes.
   * - 3, 27
     - ``coincidence_array.sv`` line 108: bit 1 of neighbour hit 13 (row -2, column +1, t1) stuck at 1
     - caught
     - ``settings_mid_shot_and_edges``, frame 2. Every hit is at 0, with WINDOW 0 and THRESHOLD 96, so an interior centre votes only if all 96 neighbour hits equal its own. Any neighbour bit stuck at 1 loses every interior vote.
   * - 3, 92; 4, 108
     - ``mbist.sv`` line 91: ``inject`` loaded in every idle cycle
     - not observable
     - ``inject`` is read only during a test, which loads it at its start.
   * - 3, 98
     - ``frame_control.sv`` line 300: ``clear_count`` counting in every state
     - not observable
     - It is read only in CLEAR, which only a reset enters, and the reset clears it.
   * - 3, 99
     - ``lb_ram.sv`` line 70, macro 0: ``access_last`` without reset
     - not observable
     - As for draw 2, mutant 10.
   * - 3, 106
     - ``frame_control.sv`` line 349: ``readout_start`` in every cycle of the drain
     - not observable
     - The readout starts up to 24 cycles early. Its reads use the cycles that votes never use (measured on three cases), and it reaches the last rows long after their last votes.
   * - 3, 108
     - ``reg_ring.sv`` line 227: ``core_settle`` without reset
     - not observable
     - ``rst_n`` also resets every sender of a toggle, so no event can differ in the four cycles that the settle would skip.
   * - 4, 4
     - ``line_buffer.sv`` line 66: macro 1 not written by the clear
     - not observable
     - After every core reset the first shot's row 1 overwrites macro 1 before any read of it reaches a centre that is neither masked nor cancelled.
   * - 4, 12
     - ``window.sv`` line 124: bit 0 of ``lag_next`` stuck at 0 in the cancellation
     - caught
     - ``early_end_cancellation``, frame 3. At threshold 0 the frame ends with a shot of pixel (0,0) alone, ended by the time-out. Its start tag reaches the centre with the last flush pixel, while ``lag`` is 1, and it must not vote. The mutant counts pixel (0,0) twice.
   * - 4, 17
     - ``reset_sync.sv`` line 11: ``stage2`` of the FIFO read side without reset
     - real, stays
     - The read side enters reset one core cycle after the write side. Only a pop in that cycle shows it, which needs a pixel waiting in the FIFO at the core edge where a hold begins.
   * - 4, 98
     - ``readout.sv`` line 49: ``~issue_wait`` inverted
     - not observable
     - Every readout read moves two cycles later, which only delays the start of the frame on the depth bus.
   * - 4, 99
     - ``cluster_scorer.sv`` line 161: ``~count_hits_valid[1]`` stuck at 0
     - not observable
     - An invalid hit matches nothing, so its count is 0 and ``a_above_b`` holds whenever the second hit is invalid.
   * - 4, 106
     - ``sync_bit.sv`` line 12: the snapshot toggle's first stage inverted
     - not observable
     - The inversion is taken up by the core's settle after each reset, and every later toggle is seen as a change.
   * - 5, 4
     - ``frame_control.sv`` line 288: ``quiet`` stuck at 1
     - not observable
     - The busy levels from the window to the lanes overlap without a gap, and the drains wait 24 and 28 cycles before they test them.
   * - 5, 19
     - ``binturong_core.sv`` line 38: CORE_HOLD acting in test mode
     - real, stays
     - As for draw 2, mutant 96.
   * - 5, 22
     - ``coincidence_array.sv`` line 187: ``match_row`` without reset
     - not observable
     - It is loaded with every centre before the scorer reads it.
   * - 5, 29
     - ``coincidence_array.sv`` line 130: bit 5 of the window stuck at 0 for t0 and t1
     - caught
     - ``settings_mid_shot_and_edges``, frame 3. A checkerboard of hits at 0 and 1022, in t0 and t1 in one shot and in t2 and t3 in the next, with WINDOW 1022 and THRESHOLD 48. Every neighbour hit lies on the window's edge or at the centre's own time, so a window narrower by any of bits 1 to 9, for either pair of hits, loses the vote.
   * - 5, 30
     - ``frame_control.sv`` line 415: ``cfg_load`` stuck at 1
     - not observable
     - The window's pending settings reload in every cycle, but the core's copy changes only at a shot start, where they are loaded anyway.
   * - 5, 91
     - ``reg_ring.sv`` line 227: bit 0 of ``sensor_settle`` inverted
     - real, stays
     - The ring settles for 2 instead of 4 ``ring_clk`` cycles after SENSOR_HOLD. Only an overrun in the third or fourth ring cycle after the release shows it, which needs an overrun placed within a ring cycle of the release.
   * - 5, 97
     - ``reg_ring.sv`` line 84: ``frame_active`` stuck at 1
     - not observable
     - It only keeps the clock gate of the ring's frame logic open.
   * - 5, 108
     - ``frame_control.sv`` line 378: ``entry_valid`` without reset
     - not observable
     - As for draw 2, mutant 10.

On revision 1's RTL a frame whose first shot has 131 pixels and is cut by the next shot start in the following slot lost the vote of pixel (0,0), because the start tag of that pixel reached the centre in the cycle after the early end and ``boundary_pending`` held the cancellation. Mutant 97 of draw 2 removed half of that mask. Revision 2 drops the mask, and frames 4 to 6 of ``early_end_cancellation`` now test the vote (section Function revisions).

The extended cases keep to twelve runs. Together they take 1,366,656 core cycles by the generator's estimate, against 1,144,045 before. Run one after another from one build of the bench, they take 11.0 s, against 9.3 s for the cases before, and the bench check, which runs them side by side, passes in 18 s. SENSOR_HOLD now also runs in ``ring_registers``, whose second shot has 201 pixels so that the FIFO's write pointer is not a multiple of 16. The runs on the synthesized and final netlists were not repeated for the extended cases.

Speed grade
-----------

This section describes the 133 MHz speed grade as built at commit ``ae12130``. Its flow is outside the build from release 1.3 on, and the generator refuses a core period of 7.5 ns until the pauses before revision 2's inputs are chosen for it. The grade (release 2.0, not released) runs release 1.2's cases from its own copy (``make src-133``), for which the generator is given a rated core period of 7.5 ns (``--core-ps 7500``). The first host word of every case then sets ``clk_core`` to 7.5 ns, and the generator's timing estimates use that period. The grade's function, the workload whose activity the power check reads and the throughput figure are therefore all taken at the grade's own clock (specification, section 133 MHz speed grade). Before this, every case set 8.695 ns with its first word, so the grade's bench left 7.5 ns after the power-up reset, and the bench check found periods of 8.693 to 9.151 ns. The 115 MHz part and release 1.2 keep the default of 8.695 ns, and their cases are unchanged byte for byte.

Three settings of the cases depend on the core period. The generator takes the first two from ``--core-ps`` and holds the pauses for both periods, and it refuses a period for which no pauses have been chosen on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Setting
     - 8.695 ns
     - 7.5 ns
     - Reason
   * - ``clk_core`` period set by each case, also after the stretched and locked cycles
     - 8,695 ps
     - 7,500 ps
     - The rated period of the part.
   * - ``ts_clk`` in ``capacity_ts_115mhz``
     - 8.695 ns
     - 7.5 ns
     - The sensor runs at the core's own pixel rate, one pixel per two core cycles, with no idle beat and no overrun allowed. The case keeps its name, but at 7.5 ns it drives ``ts_clk`` at 133.3 MHz, the grade's rate of 66.7 Mpixel/s.
   * - Idle ``ts_clk`` cycles before the two timed shot starts of ``early_end_cancellation``
     - 221, 222
     - 191, 190
     - The 128-slot time-out lasts 256 core cycles. Measured on the RTL at 7.5 ns, 191 puts the first start in the slot after the time-out (189 and 190 put it in the time-out's own slot), and 190 puts the second start in the time-out's own slot (191 lets the time-out end the frame first).

The other settings were checked at 7.5 ns and keep their values. OVERRUN is set while the core clock is stretched, so its delay of 52 idle ``ts_clk`` cycles passes with the same range of 47 to 56 at both periods, and 42 and 62 fail. Release 1.2's wait from a BIST START to the edge at which the ring sees BUSY fall runs with ``clk_core`` locked to ``ring_clk`` at 10 ns. Waits of 5,096 to 5,105 core cycles pass at both periods, against the 5,100 used, and 5,090 and 5,110 fail. The 60 us stretched cycle still brings the BIST START and the full FIFO to the core in the same cycle (PIXELS reads 0). The clear of 520 core cycles, the BIST wait of 7,000 and the time-out bounds of 160 and 600 count core cycles and do not change. On the grade's bench the 8.695 ns cases had put the two timed shot starts the other way round, because the power-up reset at 7.5 ns shifts the slot phase.

=============================================  =================================================  ==================================
Check                                          Result                                             Run
=============================================  =================================================  ==================================
cases of the 115 MHz part, model tests         unchanged, 18 of 18 tests pass                     ``make cases``
lock, design, bench and coverage, 115 MHz      pass, 17 of 17, 100% lines and 98.8% branches      ``--only lock,design,bench,coverage``
design and bench, release 1.2                  pass, 17 of 17, cases unchanged                    ``--only design,bench``
design and bench, speed grade                  pass, 17 of 17, every run at 7.5 ns                ``--only design,bench,coverage``
lines and branches covered, speed grade        100% and 98.8% (bar 90%)                           same
``core_cycles_per_pixel`` at 7.5 ns            2.000 (goal 2.0)                                   ``workload_room_scene``
mutants over all modules, speed grade          30 of 30 (bar 26), one more proved equivalent      ``--only mutants``, default draw
mutants in control logic, speed grade          20 of 20 (bar 14), one more proved equivalent      same
=============================================  =================================================  ==================================

The grade's cases take 1,539,836 core cycles by the generator's estimate, against 1,397,725 for release 1.2's at 8.695 ns. The two faults planted in release 1.2's DONE logic are caught with these cases, on the grade's copy and on release 1.2's (``signoff run --only faults`` of each configuration, 2 of 2). The runs on the synthesized and final netlists and the power check were not repeated with these cases.
