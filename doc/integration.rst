Integration notes
=================

Binturong-DPU replaces the processor of the short-range lidar board. It takes the timestamp bus of the 64 x 48 SPAD sensor die, talks to the host FPGA over the register ring and sends depth frames to the FPGA on the depth bus. Its 71 pads bond to the 72-lead QFN of the previous part, so the board keeps its footprint and pinout. The die is 3,762 x 1,812 um, fixed at RTL freeze (commit ``0d85375``).

The layout of these notes is release 1.3.1's, function revision 2 (ID 0xB1D2) laid out again with a diode at every memory input and at every gate that a memory drives, and with the core ring's TopMetal2 nets 5 um apart. The twentieth sign-off run built it with ``make signoff`` of commit ``d6b1eb6``, whose route repair and ``depth_clk`` tap stage ran again in the clone of its first build (commit ``f187558``), whose earlier stages have the same inputs. The flow places and routes it with its route repair (variant ``eco``) and runs the ``depth_clk`` tap of release 1.1.1 on it as a scripted stage (variant ``depth``), and ``signoff/binturong_depth.toml`` signs it off. Besides the tap, that stage places an antenna diode beside the divider's clock inverter, in a site of the top-row blockage that it opens, and four ``sg13g2_buf_4`` that bring eight memory pins within their slew limit (board timing sheet, section Depth bus). The sign-off and the release run pass on it (section Limitations), so release 1.3.1's layout is signed off. The supply currents, the power, the board margins, the scan chains and the views below were taken on release 1.3.1's layout. Figures that depend only on the RTL, the pad ring or the floorplan, and were not taken again, name the layout they come from: the fifth sign-off run's (a clean ``make signoff`` at commit ``e079f53``), the third route's (commit ``d7616cb``, the second sign-off run) or that of commit ``6598087`` (the first sign-off run). Every figure names the run that made it.

Supplies
--------

============  ==============================  ========  ==============
Supply        Pads                            Nominal   Range
============  ==============================  ========  ==============
VDD, VSS      six pairs, west, east, south    1.2 V     1.08 to 1.32 V
IOVDD, IOVSS  four pairs, north and south     3.3 V     3.0 to 3.6 V
============  ==============================  ========  ==============

The core range is that of the kit's SRAM datasheets and the I/O range that of the pad library's corners. The design sets no order between VDD and IOVDD, but ``rst_n`` must be held low until both are in range. The kit's I/O library states no supply sequence, and none was simulated.

The core supply pads carry the currents of the sign-off IR run, at the typical corner and the activity of the ``workload_room_scene`` case. The I/O supply pads carry the current of the output pads switching into the 10 pF board load at the same activity, together with the pad cells' own current from the kit's typical pad Liberty. Each pad cell's current is shared evenly by the IOVDD and IOVSS pads of its own edge. The limit of every supply pad is the technology LEF's DC limit on TopMetal2, 16 mA/um, over the 70 um of its pin at the bond edge, which gives 1,120 mA.

=======  ====  ========  ======================  ==============  ===============================================
Rail     Pads  Total     Largest pad             Share of limit  Run
=======  ====  ========  ======================  ==============  ===============================================
VDD      6     19.90 mA  4.46 mA, east 11        0.4%            pad current check, twentieth run, ``d6b1eb6``
VSS      6     19.90 mA  4.53 mA, east 12        0.4%            pad current check, twentieth run, ``d6b1eb6``
IOVDD    4     3.96 mA   1.98 mA, north 36, 38   0.2%            pad current check, twentieth run, ``d6b1eb6``
IOVSS    4     3.96 mA   1.98 mA, north 37, 39   0.2%            pad current check, twentieth run, ``d6b1eb6``
=======  ====  ========  ======================  ==============  ===============================================

Every core supply pad has a strap of its own to the core ring, so the six pairs share the core current. On release 1.3.1's layout each core pad carries 2.53 to 4.53 mA, and the south pads 3.13 to 3.74 mA (release 1.3: 2.53 to 4.52 mA and 3.12 to 3.74 mA). In release 1.0.1 (tenth run) the core pads carried 3.40 to 6.05 mA, and before the straps (seventh run) the south pads carried 0.02 to 0.06 mA and the east and west pads up to 8.74 mA.

The core current is that of 23.9 mW at 1.2 V (23.8 mW in releases 1.3 and 1.1.1, 23.7 mW in release 1.1 and 31.9 mW in release 1.0.1). Sign-off's power figure of 36.97 mW on the same layout adds 13.09 mW in the pad cells, which matches the I/O supply current in the table at 3.3 V. The I/O figures are averages over the workload at the typical corner and are estimates. ``depth_clk`` runs continuously and takes 2.76 mA of them, 1.90 mA into its board load at 57.5 MHz and 0.87 mA in its pad cell. While a frame is sent the two north pairs carry about 6.5 mA together (fifteenth run, not taken again). If all eight ``depth_data`` bits switched at every ``depth_clk`` cycle, the same figures per toggle give 13.8 mA, 6.9 mA per pad. The depth bus and ``depth_clk`` therefore load only the two north pairs (pads 36 to 39), and the board's IOVDD decoupling belongs at those pins.

Pads and clocks
---------------

The pad table gives each pad with its edge, position and cell. All signal pads switch at IOVDD levels. Inputs use ``sg13g2_IOPadIn``. The depth bus and ``depth_clk`` use ``sg13g2_IOPadOut30mA``, and ``ring_out`` and ``scan_out`` use ``sg13g2_IOPadOut16mA``. Every output is timed into 10 pF of board load and every input with edges of at most 1.0 ns.

=============  =========  =========  =========================================
Clock          Pad        Frequency  Source
=============  =========  =========  =========================================
``clk_core``   south 5    115 MHz    board oscillator
``ts_clk``     north 21   100 MHz    sensor, forwarded with the timestamp bus
``ring_clk``   east 3     10 MHz     host FPGA
``depth_clk``  north 33   57.5 MHz   the chip, forwarded with the depth bus
=============  =========  =========  =========================================

The three input clocks need no phase relation. ``depth_clk`` is ``clk_core`` divided by two and rises on its falling edge, so the depth bus depends on the duty cycle of ``clk_core``. The board timing sheet gives the duty cycle, jitter and budget of every port.

Power-up and reset
------------------

1. Hold ``rst_n`` low and bring up VDD and IOVDD.
2. Start ``clk_core`` and ``ring_clk``. Release ``rst_n`` once both supplies are in range and it has been low for at least 20 ``clk_core`` cycles (174 ns), the shortest reset that the testbench applies.
3. Hold ``ring_strobe`` low for the first two ``ring_clk`` edges after the release. The RTL samples the first frame bit at edge 3, and in silicon a synchronizer can take one more edge, so the first frame should begin at edge 4 or later. Read ID to check the ring. It reads 0xB1D2 on release 1.3 and 1.3.1 parts (four-state reset check of the twentieth run's final netlist), 0xB1D1 on release 1.2 parts and 0xB1D0 on parts up to release 1.1.1, and software that runs BIST should read ID[3:0], the function revision, as described below.
4. The core clears its memories after the release and takes its first shot start at about 4.5 us (``clk_core`` edge 520 and two ``ts_clk`` edges, as the interface specification, section Resets, gives).
5. Run the BIST if required, write the settings and start the laser.

``rst_n`` resets everything. CORE_HOLD and SENSOR_HOLD reset parts of the chip and keep the register ring, as the interface specification, section Resets, describes.

Host duties
-----------

The host must:

- Write WINDOW, THRESHOLD and SHOTS at any time. A new window or threshold applies from the next shot and a new SHOTS value from the next frame.
- Keep the laser idle from the end of a frame's last shot until the depth frame has been sent, about 110 us at 115 MHz. Shots in that time are lost and counted in DROPPED.
- Accept a frame only when it has 6,144 bytes and begins with ``depth_frame_start``. A core reset cuts a frame short.
- Read STATUS and clear it by writing ones. SHORT_SHOT means that a shot ended early and the votes of its last 130 pixels were cancelled. OVERRUN means that the sensor outran the core, and LINE_ERROR that a line flag was out of place.
- Measure the throughput by writing SNAPSHOT and reading SLOTS_LO, SLOTS_HI, PIXELS_LO and PIXELS_HI in later ring frames.
- Set SENSOR_HOLD whenever ``ts_clk`` is stopped. The core ends a refusal only after seeing the capture logic discard, which needs ``ts_clk`` or the sensor-side reset, so a stopped ``ts_clk`` would otherwise hold off the next frame and a BIST start.
- Set and clear SENSOR_HOLD to resynchronize with the sensor, or CORE_HOLD to restart the core with the configuration kept.

Memory BIST
-----------

The 11 SRAM macros are tested by the BIST in functional mode, on ``clk_core``, and not by scan. A BIST runs March C- on all macros in about 5,130 core cycles (45 us) and leaves every word zero. To run it, the host writes START to the BIST register, polls until DONE reads 1, and reads FAIL and BIST_FAIL. The START write clears DONE, so DONE reads 1 only once the test that the write asked for has ended, also when tests are run in a row. On parts whose ID[3:0] reads 0 (ID 0xB1D0), DONE stays 1 from the first test until a core reset, so the host must instead wait until BUSY reads 1 and then until it reads 0, and before the second of two tests in a row it can only wait the worst-case time (a readout of about 107 us, then the test). BIST_FAIL has one bit per macro, bits 0 to 4 for the line buffers and 5 to 10 for the vote macros. A BIST drops the frame in progress, and the next frame starts at shot count 0. A START written during a readout or a clear waits for it to end, so BUSY can read 0 for up to the length of a readout. To check the fail path, INJECT is set, and the next BIST must then fail all 11 macros. INJECT is written only while BUSY reads 0, and START only while BUSY reads 0, because a START written during a running test is held and DONE may then rise at the end of either test. A core reset stops a running BIST and clears BUSY, DONE, FAIL and BIST_FAIL.

Test mode and scan
------------------

On the board ``test_mode``, ``scan_en`` and ``scan_in`` are tied low, and ``scan_out`` is left open. For the scan test the tester sets ``test_mode`` and ``scan_en`` to 1, holds ``rst_n`` high and drives one 25 MHz clock on ``clk_core``, ``ts_clk`` and ``ring_clk``. With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` reaches the registers directly, and all clock gates are open. The tester changes ``test_mode`` and ``scan_en`` only while the clocks are stopped, holds the functional inputs and masks the functional outputs while it shifts.

Four chains run from ``scan_in[i]`` to ``scan_out[i]``. From release 1.1 each chain is ordered by clock gate, so that neighbours in a chain share a branch of the tree. In release 1.3.1's layout the chains hold 1,445, 1,445, 1,445 and 1,446 registers, with one lockup latch each in chains 0 and 3, and the scan shift simulation passes on all four (twentieth run). Release 1.2's chains held 1,443 to 1,444 registers. The shift budgets at the pads are in the board timing sheet, and all of them are met on that layout. The project makes no test patterns and has measured no fault coverage.

Hand-off views
--------------

``make views`` builds the views from the signed layout (the results of ``SIGNOFF_VARIANT``, by default variant ``depth``) into ``build/views``, and ``make signoff`` builds them after the sign-off run. Each input can be given on its own with the ``VIEWS_*`` variables. The target fails when a timing model differs from flat timing of its corner by more than 0.010 ns at any compared port figure. ``make pad-table`` writes the pad table from the same database and checks the pad order. The views below were built from release 1.3.1's layout in the twentieth run's clone (commit ``d6b1eb6``), by ``make views`` beside its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - View
     - File
     - Contents
     - Checked
   * - Layout
     - ``binturong_chip.gds``
     - copy of the sign-off GDS, with seal ring and fill
     - byte-identical to the GDS that sign-off read
   * - Abstract
     - ``binturong_chip.lef``
     - ``write_abstract_lef`` of the routed database. Signal pins lie on Metal5 in the database and are drawn on TopMetal2, where the bond lands
     - outline equal to the die, 3,762 x 1,812 um. Each of the 55 pins (51 signals and four supplies) has exactly the TopMetal2 rectangles of its bond pads, 71 in all
   * - Timing models
     - ``binturong_chip_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner per session, from the routed database with that corner's SPEF, through the pad cells. No OCV derate. ``depth_clk`` is an output with a delay from the falling edge of ``clk_core``
     - port figures within 0.010 ns of flat timing of the same corner, at all three corners
   * - Netlist
     - ``binturong_chip.v``
     - logic only, without fill, tap, antenna diode, pad filler, corner and bond pad cells
     - not simulated as a view
   * - Physical netlist
     - ``binturong_chip_physical.v``
     - every instance with its supply pins (128,194 instances)
     - not simulated
   * - Parasitics
     - ``binturong_chip_slow.spef``, ``_fast.spef``
     - the flow's extraction, capacitance scaled by 1.12 at slow and 0.88 at fast
     - copy, not compared with sign-off's extraction
   * - Constraints
     - ``binturong_func.sdc`` (``binturong_133_func.sdc`` for the 133 MHz grade), ``binturong_func_common.sdc``, ``binturong_shift.sdc``, ``binturong_common.sdc``
     - the constraints of both modes. The functional file sets the core period and reads the common file
     - copy

The timing models hold late clock-to-output arcs only. A board timer that reads them is therefore optimistic by 0.015 to 0.049 ns on the hold of the depth bus and ``ring_out`` and on the setup of the depth bus against ``depth_clk`` (views check of release 1.3.1's layout, twentieth run, commit ``d6b1eb6``). With no OCV in the models, its port margins are also larger than those of the board timing sheet, which govern. The typical model rests on the nominal extraction without a corner scale and is an estimate. The board timer must define ``depth_clk`` at the chip's pin, since the model gives it as a plain output.

Metal-only changes
------------------

The 133 MHz speed grade, whose flow runs at commit ``ae12130`` and is outside the build from release 1.3 on, carries spare cell groups so that a later change of function can be made in the metal layers alone. Release 1.3 and the releases before it have none. Each group ``spare_gNN`` holds two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1`` and ``sg13g2_buf_2``, and one reset scan flop ``sg13g2_sdfrbpq_1``. Every input is tied low through the group's four ``sg13g2_tielo`` (``spare_gNN_tie_0`` to ``_3``) and every output is open. The groups are fixed before global placement, so that every register lies within about 200 um of one, and they take no part in scan. ``scripts/check_spares.py`` checks the groups, their ties and fixed places and the register distances on a layout, and it fails on a layout whose spares have been used. The list of the groups and their places is not written yet, since it is taken from the grade's released layout.

A change is made on the grade's final database (flow variant ``eco`` of ``build/flow133``) in this way:

1. The spares nearest to the logic that changes are chosen. A spare's inputs are taken off its tie net and joined to the functional nets, and its output drives the new load, which is taken off its old driver. A spare flop takes its clock from a clock tree leaf beside it, ``RESET_B`` from the core reset and ``SCE`` from ``scan_en``, and keeps ``SCD`` on its tie, so that it stays out of the chains.
2. No instance is added, removed, resized or moved, and fill cells stay. Tie cells stay in place even where they drive nothing.
3. Only the touched nets are routed again, on Metal1 to Metal5 and their vias. Release 1.2's scratch route (``eco/hold_nets.py``, ``eco/hold_route.tcl`` and ``eco/wire_copy.tcl``) holds every other net as special wiring, so that the router changes no other wire. The result is finished as a new flow variant with the final report, extraction, seal ring, fill and GDS.
4. The change is signed off with a configuration like the grade's, whose ``[frozen]`` table starts from the grade's final database and keeps ``base_layers`` (the same cells in the same places, fill included) with ``ports``, ``placement``, ``pins``, ``pin_order`` and ``outline``, and ``clock_tree`` with the used spare flops excepted, each with its reason.

Tools and kit
-------------

Release 1.3.1's layout, release 1.3's, the fifth run's, the third route's and the layout of commit ``6598087`` were built and checked on the build machine with the tools installed there. The twentieth run ran on a newly installed machine, whose tools report the versions of the table (read with each tool's version option on that machine), and its ``signoff`` reports 1.6d.

======================================  ===========================================  ========================================
Tool or library                         Version                                      Use
======================================  ===========================================  ========================================
``signoff``                             1.6d                                         sign-off
OpenROAD                                26Q2 (no commit reported)                    flow, views, timing models
OpenSTA (``sta``)                       3.1.0                                        flat timing, model comparison
OpenROAD-flow-scripts                   not determined                               flow scripts and platform files
Yosys                                   0.69+post (git sha1 v0.69)                   synthesis
KLayout                                 0.30.8                                       DRC deck of the kit
Magic                                   8.3.629                                      LVS extraction in sign-off
Netgen                                  1.5.321                                      LVS comparison in sign-off
Verilator                               5.046 (2026-02-28)                           testbench, coverage, mutants
Icarus Verilog                          13.0 (stable)                                scan shift and reset simulations
IHP SG13G2 PDK                          not determined                               kit in ``$PDK_ROOT/ihp-sg13g2``
standard-cell Liberty, flow's copy      revision 0.1.3 (13 June 2025)                every timing and power check
I/O Liberty                             revision 0.0.1 (8 May 2024)                  pad timing and power
SRAM Liberty                            revision 1.0.4 (17 November 2023)            memory timing
======================================  ===========================================  ========================================

The flow's installation (``$FLOW_HOME``) is not a git checkout and carries no version file, so its release could not be determined. The PDK is not a git checkout either. Its ``versions.txt`` lists the tools that it was tested with (KLayout 0.30.3, against the 0.30.8 used here), and its changelog's latest entry is "Unreleased, 2024-10-14", so the kit's release or commit could not be determined. The kit's own standard-cell Liberty is revision 0.1.4 (4 November 2025). It is not used, because the layout was built with the flow's copy.

Limitations
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Item
     - Effect
     - State
   * - Sign-off verdict
     - The twentieth sign-off run, ``make signoff`` of commit ``d6b1eb6``, ended ``SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, record`` on release 1.3.1's layout, and the own checks and the views check passed on the same layout. Setup is met at every corner (+0.412 ns slow, +2.545 ns typical, +2.858 ns fast), hold is met (func +0.091 ns slow, +0.096 ns typical, +0.048 ns fast), the depth bus hold at the pads is +1.421 ns at slow, no pin is over its slew, capacitance or fanout limit, no net breaks an antenna rule, and clock slew (107.4 ps), DRC, LVS (26 of 26) and IR (0.14% on VDD, 0.13% on VSS) pass. The own checks find no antenna marker with each memory's own wire and no TM2.bR marker in the GDS. ``signoff run --release`` on the same layout ended ``SIGNOFF PASS binturong-depth: 32 passed; not applicable: rebuilt, levels``. Release 1.2 passed its sign-off in the sixteenth run (release notes).
     - signed off
   * - Antenna net at a memory input buffer
     - On the fifth run's layout one net broke the antenna rule: from the hold delay cell ``hold18637`` to the memory input buffer ``place12376`` (``sg13g2_buf_1``) at the BIST address of a line-buffer memory, 181 um of Metal2 at ratio 209.99 against 200. The diode rounds placed diodes beside the gate, but the router joined them above Metal2, where they do not count for that layer.
     - closed on release 1.1.1's layout (fifteenth run), where the flow sized the buffer to ``sg13g2_buf_2`` (ratio 178). On release 1.3.1's layout sign-off counts no antenna violation (twentieth run, ``d6b1eb6``)
   * - Antenna faults inside the memories' wire
     - Sign-off judges a memory pin by the memory's abstract. In release 1.3's GDS, counted with the memory's own wire and with a diffusion counted only from the metal that joins it, line-buffer bank 2's ``A_BIST_ADDR[0]`` had a ratio of 243 against 200 on Metal2.
     - closed on release 1.3.1's layout, whose memory inputs and memory-driven gates each have a diode; the own strict antenna check finds no marker (twentieth run, ``d6b1eb6``)
   * - Core ring spacing on TopMetal2
     - Release 1.3's core ring had its two TopMetal2 nets 4 um apart over its whole run, which breaks the kit's recommended rule TM2.bR (5 um beside lines wider than 5 um over more than 50 um). The kit's own deck, which sign-off runs, misses it because its check is shielded.
     - closed on release 1.3.1's layout, where the nets are 5 um apart; the own TM2.bR check finds no marker (twentieth run, ``d6b1eb6``)
   * - ``Pad.fR`` markers
     - The kit's deck marks its recommended 7 um exit length at each place where a bond pad abuts its I/O pad, 899 markers inside the kit's cells. A gap between bond pad and I/O pad would clear them.
     - not counted by sign-off. The pad ring is unchanged
   * - SRAM Liberty ``max_capacitance``
     - The SRAM Liberty in the flow's platform gives ``max_capacitance`` as 6.4e-14 under a pF unit, which stops every repair step. The kit's own file gives 0.064.
     - the flow reads run-time copies with 0.064 pF
   * - SRAM timing model
     - The kit's SRAM Liberty is an abstract model, so the memory read paths (+1.005 ns on the vote read and +1.856 ns on the line-buffer read at slow, flat timing of the third route's layout, commit ``d7616cb``) are estimates.
     - open
   * - Mutant on ``compare_last``
     - The mutant that removes the reset of ``compare_last`` in ``vote_ram`` cannot be seen at the pins, as the test plan (section Mutant survivors) shows. The mutant check of the fifth sign-off run proves it equivalent and does not count it.
     - accepted
   * - Timing model arcs
     - Late-only clock-to-output arcs and no OCV, as given under Hand-off views.
     - open
   * - ``clk_core`` duty cycle
     - The SDC times ``clk_core`` at 50%. On release 1.3.1's layout the depth bus hold is met up to a high phase of 66.3% of the period at slow and 67.3% at fast, and the divider's reset recovery from 22.7% up at slow, as the board timing sheet shows. The board's range is 23% to 66% (release 1.3: 24% to 66%), narrower than the 20% to 67% of releases 1.1.1 and 1.2, so a board built for release 1.2 must check its ``clk_core`` source against it. Release 1.1 met the hold up to 55.0% only, since its divider's clock passed the ungated branch's balancing delay, and the ``depth_clk`` tap takes that clock from ahead of the last balancing cell. The minimum pulse widths at the clock pins of ``clk_core`` were timed at 23% and 66% (and at 20% and 67%) at slow and fast and keep a positive margin at both ends (board timing sheet, section Duty cycle).
     - board requirement, not in the SDC
   * - I/O ring rails
     - The supply rails inside the pad cells are not checked by the IR run or the pad current check, which covers each supply pad's own pin only.
     - not checked
   * - I/O supply currents
     - Averages at the typical corner from the workload's toggle rates, estimates.
     - open
   * - Views not checked
     - The SPEF and SDC views are copies, and neither netlist is simulated. The logical netlist has no antenna diodes, so a timer that reads it with the SPEF misses their pin capacitance. The typical model is an estimate.
     - not checked
   * - Testbench outcomes
     - No case covers a shot start that meets the settings-busy level of a write, or a shot start in the beat right after an overrun (test plan, section Testbench).
     - open
   * - Test patterns
     - No test patterns and no fault coverage.
     - not made
   * - Kit and flow release
     - The PDK's and the flow installation's release could not be determined (see Tools and kit).
     - not determined
