Binturong-DPU specification
===========================

Binturong-DPU turns the timestamp stream of a 64 x 48 SPAD sensor into a depth image. For each laser shot the sensor sends each pixel as four 10-bit photon timestamps. The chip compares each hit with the hits of the pixel's 5 x 5 neighbourhood, keeps the strongest coincident hit of each pixel and adds one vote per pixel and shot to a four-candidate histogram. After a programmed number of shots it sends each pixel's leading 1 ns bin with its count on the depth bus and clears the histogram.

The chip is one flat level in IHP SG13G2. The top module ``binturong_chip`` places 71 pads around the core ``binturong_core``, which holds 11 SRAM macros and, in the first synthesis (commit ``0d85375``), 31,559 standard cells without buffers and ties, against the plan's estimate of 30,000. Ports, registers, protocols and the rules that decide every output are given in the interface specification. This document describes how the design produces them and how it is laid out.

RTL freeze
----------

The RTL was frozen at commit ``0d85375``. Since then it has changed only for faults that a test found at the ports: release 1.2's function revision 1, first laid out as an ECO, and function revision 2 (interface specification, section Register ring). The die is fixed at 3,762 x 1,812 um (6.817 mm2). Its width is that of the 39 north pads with the two 1 um fillers that the pad-ring DRC needs, and the core's 3,041.76 x 1,088.64 um (3.311 mm2, 288 rows) follows from 52% starting utilization of the first synthesis. The floorplan keeps that die for every later synthesis. From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

Block diagram
-------------

Pixels enter at the north-west pads, pass through the core and leave at the north-east pads:

1. ``ts_capture`` registers the timestamp bus at its pads on ``ts_clk``, joins two beats into a pixel and writes ``pixel_fifo``.
2. ``frame_control`` pops at most one pixel per slot, keeps the input position and the shot and frame counts, and sequences the flush, readout, clear and BIST.
3. ``line_buffer`` writes the pixel into one of five 64x64 macros and reads the other four at the same column, which gives one five-row column of the neighbourhood.
4. ``window`` shifts that column into a 5 x 5 x 40-bit register and presents a centre pixel with its 24 neighbours.
5. ``coincidence_array`` compares two centre hits per cycle with the 96 neighbour hits.
6. ``cluster_scorer`` counts the matches of each hit, keeps the strongest hit and issues at most one vote.
7. ``depth_vote`` updates the pixel's vote word through the ``vote_lane`` at the 512x64 macro of its bank.
8. ``readout`` reads and clears the vote words at the end of a frame, and ``depth_out`` sends the leading candidates on the depth bus.

``reg_ring`` holds the register file on ``ring_clk``, and ``mbist`` tests all 11 macros through their BIST ports.

=====================  ========  ======================================================================
Unit                   Clock     Contents
=====================  ========  ======================================================================
``ts_capture``         ts_clk    24 pad registers, beat joiner, capture state, overrun and DROPPED count
``pixel_fifo``         both      8 entries of 42 bits in sensor-domain flops, Gray pointers
``frame_control``      clk_core  slot timing, position, shots and frames, sequencing, SLOTS and PIXELS
``line_buffer``        clk_core  five ``lb_ram`` macros in rotation, read registers at the macro pins
``window``             clk_core  1,000-bit window, centre position, masking, cancellation, active settings
``coincidence_array``  clk_core  192 comparators, replicated centre bounds
``cluster_scorer``     clk_core  match counts, hit selection, threshold, vote request
``depth_vote``         clk_core  six ``vote_lane`` units, each beside its ``vote_ram`` macro
``readout``            clk_core  raster read of the vote words, leading candidate, clear
``depth_out``          clk_core  output registers and the ``depth_clk`` divider
``reg_ring``           ring_clk  serial port, registers, crossing synchronizers
``mbist``              clk_core  March C- controller with one fail bit per macro
=====================  ========  ======================================================================

Memories, clock gates and synchronizers sit behind the wrappers ``lb_ram``, ``vote_ram``, ``clock_gate``, ``sync_bit`` and ``reset_sync``. Each status event leaves its domain as a toggle of an ``event_toggle``, which takes the ring's seen level back as its acknowledge and merges an event that comes before the acknowledge into the flip in flight.

Data path and pipeline
----------------------

A slot is two core cycles and runs freely. At each slot start in which the FIFO holds a pixel, ``frame_control`` pops it. The core thus takes up to 57.5 Mpixel/s against the sensor's 50 Mpixel/s, and about one slot in eight stays empty at the sensor's rate. The FIFO absorbs the phase between the two clocks, and no unit stalls the pixel stream.

Each accepted pixel, and each flush pixel at the end of a frame, is one ``pix_valid`` pulse carrying the pixel, its start tag and its column. Only ``line_buffer`` and ``window`` advance on these pulses. The centre of the window is the pixel input 130 pixels earlier, two rows and two columns back. The stages after the window (array, scorer, vote request pipe and lanes) carry valid bits and drain by themselves, so ``frame_control`` starts a readout or a BIST only when they are empty.

The line-buffer rotation index steps by one, modulo five, at each pixel in column 0. It is never restarted, because 48 rows are not a multiple of five. The pixel is written to macro[rotation] at the column address as {23'b0, start tag, pixel}, and the other four macros are read at the same address. Read data go straight into registers at the DOUT pins. The five words form rows r-4 to r of one column, where r is the input row.

The window cancels a centre by clearing its vote flag, so that the centre moves on without a vote. After an early end it cancels the next 130 centres, whose pixels were accepted before the end, and then every centre until one with a start tag arrives. It leaves reset with every centre cancelled, and ``frame_control`` pulses ``window_clear`` when it takes a BIST and when the drain at the end of each frame is over. The pulse fills the window with all ones and cancels every centre until the next start tag reaches the centre. The clear at the end of a frame comes after the votes of the flush centres, and it is needed because the flush writes only two columns of its last line-buffer row. The other 62 columns of that row still hold the row written five rows earlier, and the first centres of the next frame would read them.

For each centre the array takes two cycles, with hits t0 and t1 in the first and t2 and t3 in the second, each against the 96 hits of the 24 neighbours. The window holds its outputs for two cycles after each centre. The bounds of the two centre hits are registered in replicated copies, kept apart in synthesis, so that no copy drives more than a share of the 192 comparators. The first synthesis keeps 320 of these registers, 8 copies of each of the 40 bound bits, so each copy drives 12 of the 96 comparators of its hit. The scorer then counts, selects and compares with the threshold that travels with the centre, and forms the request {bank = row / 8, address = (row mod 8) x 64 + column, bin}. The request crosses the lower line-buffer row and the upper vote row in pipeline registers to the lane channel.

Each lane reads its macro on one edge, registers DOUT at the next, loads the write-data register one cycle later and writes on the following edge. Reads and writes alternate, so a bank takes one request every two cycles, the slot rate. The path from the registered read data to the write-data register is the one-cycle update fixed by the architecture: bin match on four candidates, weakest-candidate select, saturating increment or replacement, and the word merge. Two requests to one word are at least 130 pixels apart, so the lane has no bypass. A pixel without a vote causes no access. The lane's clock gate opens on a pending request and stays open until its write edge, so the last pixel of a bank, (8k+7, 63), keeps its write.

``readout`` takes 4 core cycles per pixel. It reads the word, selects the leading candidate, writes the word to zero and hands two bytes to ``depth_out``, one per ``depth_clk`` period. After a core reset ``frame_control`` clears the six vote banks in parallel and the five line buffers at the same time.

Clocks, resets and modes
------------------------

============  =====================  ========  ============================================
Clock         Source                 Period    Logic
============  =====================  ========  ============================================
clk_core      board, south pad       8.695 ns  the core, FIFO read side, memories, BIST
ts_clk        sensor, north pad      10 ns     pad registers, capture, FIFO write side
ring_clk      host, east pad         100 ns    register ring
depth_clk     ``depth_out``          17.39 ns  forwarded with the depth bus, not used inside
============  =====================  ========  ============================================

The three input clocks are mutually asynchronous. ``depth_clk`` is the output of a flop that toggles on every falling edge of ``clk_core`` while the core is out of reset. The depth output registers run on the rising edge of ``clk_core`` and load only in the high phase of ``depth_clk``, so the SDC times them with a multicycle against the generated ``depth_clk`` (setup 2, hold 1, from the start clock).

Each crossing uses one of the schemes below and is bounded in the SDC by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. No clock groups are used.

==========================================  ===========  ==========  ======================================  =========
Signal                                      From         To          Scheme                                  Bound
==========================================  ===========  ==========  ======================================  =========
FIFO write pointer, FIFO entries            ts_clk       clk_core    Gray pointer, entries read behind it    8.695 ns
FIFO read pointer, refuse level             clk_core     ts_clk      Gray pointer, two-flop level            8.695 ns
discarding level                            ts_clk       clk_core    two-flop level                          8.695 ns
settings busy, WINDOW, THRESHOLD, SHOTS     ring_clk     clk_core    level, data read only while it is low   8.695 ns
BIST start, snapshot, BIST inject           ring_clk     clk_core    toggles, inject static during a BIST    8.695 ns
BIST busy and results, counter snapshot     clk_core     ring_clk    level or toggle, data held behind it    100 ns
short-shot and line-error events            clk_core     ring_clk    toggles                                 100 ns
overrun event, DROPPED                      ts_clk       ring_clk    toggle, Gray count per bit              10 ns
SENSOR_HOLD, CORE_HOLD                      ring_clk     both        into the reset synchronizers            8.695 ns
==========================================  ===========  ==========  ======================================  =========

After a reset of one side alone, the receiving side of a toggle loads its last-seen copy from the synchronizer without raising an event. The core does so for 4 cycles after its reset ends, and the ring does so while the sending side is held and for 4 ``ring_clk`` cycles after.

Each domain has a ``reset_sync`` with asynchronous assertion and synchronous release, bypassed when ``test_mode`` is 1. The ring's reset is ``rst_n``. The core's is ``rst_n`` and not CORE_HOLD. The sensor side and the FIFO's read side share ``rst_n`` and not SENSOR_HOLD and not CORE_HOLD, so a core reset also empties the FIFO and resets capture. The core copies the settings from the ring on leaving reset and at every shot start, so a core reset loses no configuration.

The chip has two modes. In ``func`` (BIST included) ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, the tester drives one 25 MHz clock on all three clock pads, the reset synchronizers are bypassed and all clock gates are opened through their test enable. Four chains run from ``scan_in[i]`` to ``scan_out[i]`` and must be balanced within 5%. The SRAMs are tested by the BIST and not by scan. Clock gates (``sg13g2_slgcp_1``) stop the window and array registers between pixels, each vote lane outside its requests, the line-buffer macros, the BIST and the ring's frame logic when idle.

The flow replaces the registers by scan flops after synthesis and stitches the chains in placement order, one clock domain after another. Where a register also drives a pad (the depth outputs, ``depth_clk``'s divider and ``ring_out``), its scan branch starts from a buffer beside it, so that the net from the register to its pad stays short. A chain never ends on the first stage of a synchronizer. A lockup latch is placed only where a chain changes clock or goes from a rising-edge register to a falling-edge one. It is open while the clock of the register before it is low, so it holds that register's value through the launch edge. From a falling-edge register to a rising-edge one no latch is placed, because the rising edge comes half a period after the launch, and a latch there would add a stage. A falling-edge domain therefore follows the rising-edge registers of its own clock, and no chain starts on a falling-edge register, because the tester changes ``scan_in`` after the rising edge.

The first placement, stitched this way at commit ``4deee3a``, gives these chains:

=================================  =============================================
Item                               Result
=================================  =============================================
chains                             4, of 1,443 to 1,444 registers (5,774 in all)
balance                            within 0.1%
lockup latches                     only at a change of clock or from a rising to a falling edge
scan shift simulation              passes on the placed netlist, all four chains
=================================  =============================================

Memories
--------

==============  ===================================  =====  ===============  ===========  ===============================================
Use             Macro                                Count  Size (um)        clk to DOUT  Word
==============  ===================================  =====  ===============  ===========  ===============================================
line buffer     ``RM_IHPSG13_1P_64x64_c2_bm_bist``   5      784.48 x 64.36   5.22 ns      one pixel, 40 of 64 bits, start tag in bit 40
depth vote      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  6      784.48 x 191.34  6.48 ns      four candidates of one pixel, rows 8k to 8k+7
==============  ===================================  =====  ===============  ===========  ===============================================

Sizes and the clock-to-output delays (rising, at 1.08 V and 125 C) are those of the kit's SRAM datasheets. The macros total 1.153 mm2. Each macro has ``A_DLY`` tied to 1, ``A_BM`` at all ones, and ``A_CLK`` and ``A_BIST_CLK`` on the same gated core clock. Signal pins are on Metal2 along one long edge, and the macro blocks Metal1 to Metal4. No access is made on the clock edge before or after an edge of ``A_BIST_EN``, as the datasheets require, and each wrapper asserts this rule. The kit's SRAM Liberty gives hold times at the slow corner of up to 1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR`` for sharp edges, so the flow pads the hold of every macro input.

The router's antenna check judges a macro pin by the macro's abstract, while the GDS also holds the macro's own wire to its gates, and there a driver or diode counts only from the metal that joins it. Before global routing the flow therefore puts an ``sg13g2_antennanp`` in front of every macro input, beyond the 40 um halo, and beside every gate that a macro output drives (``flow/macro_diodes.tcl``). Each diode records the pin that it serves. The timing repair counts a diode against the fanout limit of 8, which sign-off sets aside, and so may split a memory net from its diodes. The repair on the routed layout moves such diodes back to their pins' nets, and every ECO stage that buffers a memory pin moves the pin's diode with it.

Floorplan and clocking
----------------------

The die width is set by the 39 north pads at the pad library's minimum pitch. The kit's I/O LEF gives 80 um for each pad cell and 180 um for the corner cell, and the flow adds a 70 um bond pad and a 70 um seal-ring offset on each side. Abutted, the north row gives 2 x 140 + 2 x 180 + 39 x 80 = 3,760 um, with no slack. Where a supply pad cannot abut its neighbour under the kit's rules, the narrowest filler that clears the rule goes between, and the die widens by its width. The first pad-ring DRC run (commit ``949ac0a``) found 82 ``Cnt.b`` markers on the abutted north row, because each of the two north IOVDD pads is followed by an IOVSS pad. A 1 um ``sg13g2_Filler200`` after each IOVDD clears them, so the die is 3,760 + 2 x 1 = 3,762 um wide. The pad table gives the positions.

Inside the pads, 40 um on each side hold the core ring. The core starts 360 um in from the west edge and is 3,762 - 2 x 360 = 3,042 um wide, 3,041.76 um on the 0.48 um site grid. Its height follows from the 52% starting utilization. The floorplan generator takes the macros' area (1.153 mm2) from their LEF and the cell area from synthesis. The plan's estimate of about 0.50 mm2 for 30,000 cells gave a core of 1,050 um. The first synthesis gives 0.564 mm2, so the core needs (1.153 + 0.564) / 0.52 = 3.302 mm2, which is 1,085.4 um over the core width, rounded up to 288 rows of 3.78 um. With 362.88 um below the core (360 um rounded up to the row grid) and 360 um above it, the die is 1,811.52 um high, rounded up to 1,812 um. The die is fixed from then on, so the floorplan generator fills the fixed height with rows (``DIE_HEIGHT``) for every later synthesis. Sized from its own area (0.562 mm2), the synthesis of function revision 2 would give 287 rows and a die 1,808 um high. The figures of the first placement (commit ``949ac0a``) are:

======================  ================================  ===========================================
Item                    Plan                              First placement
======================  ================================  ===========================================
core                    3,040 x 1,050 um                  3,041.76 x 1,088.64 um (3.311 mm2, 288 rows)
die                     3,760 x 1,770 um                  3,762 x 1,812 um (6.817 mm2)
starting utilization    51.8%                             51.8% planned, 52.9% placed without repair buffers
======================  ================================  ===========================================

With the flow's repair buffers the placed utilization is 54.2%. Release 1.3's placement is at 53.0% without repair buffers and 54.3% with them, on the same die (nineteenth sign-off run, ``make signoff`` of commit ``aaa24bd``, whose flow stages before the ``depth_clk`` tap ran at ``9d88476`` with the same inputs). Release 1.3.1's placement is at 53.0% too (twentieth run).

The core is stacked from south to north. The macro rows, the lane channel and the gap have fixed heights, and the rest of the core is shared between the array band and the north band in the ratio 260 to 80 on the row grid. The heights are those of the first placement:

=================================  ===========  ===================================================================
Band                               Height (um)  Contents
=================================  ===========  ===================================================================
lower vote row                     191.34       vote macros 3 to 5, mirrored so that their pins face north
lane channel                       160          the six vote lanes, between two 40 um halos
upper vote row                     191.34       vote macros 0 to 2, pins facing south
gap                                11.34        backs of the vote and line-buffer rows, three cell rows
line-buffer row L0                 64.36        line-buffer macros 0 to 2, mirrored to face north
array band                         309.96       window, coincidence array and scorer, with the halos of L0 and L1
line-buffer row L1                 64.36        line-buffer macros 3 and 4 facing south, placed toward the east
north band                         95.94        capture and FIFO under the timestamp pads, deeper to the west where L1 is absent; behind L1 only the depth output registers, under their pads
=================================  ===========  ===================================================================

No routing layer crosses a memory north to south, so logic behind L1 reaches the array band only through the one 40 um channel between the two L1 macros. The first placement put about 4,000 array cells there, and their nets detoured round L1. From the second placement (commit ``eb88563``) the band behind L1 is a hard placement blockage, except a 24 um slot under each depth pad in its top row, where that pad's register is fixed. A memory's NWell reaches its outline on every side, so the cell rows end 3 um short of each memory, which keeps the kit's 1.8 um between NWells of different nets (``NW.b1``).

The first placement put the timestamp capture and the FIFO in the array band, about 350 um from their pads, with 2.86 ns of slack on the timestamp inputs. Moving them into the north band is still open.

The vote block starts at the west edge of the core and is 2,433.28 um wide, three macros with two channels of about 40 um between them. The register ring and the BIST controller use the 608.48 um east of it, beside the ring pads. Macros keep halos of at least 40 um where their pins face logic. Narrow buses cross the macro rows through the channels between macros, each with pipeline registers: the vote request (about 20 bits) from the scorer to the lanes and the readout data (about 18 bits) from the lanes to the depth output stage. Wide buses (the line-buffer words and the window) stay inside the array band. Each net that reaches several memories (the BIST controller's address, data and enables, and the line buffer's shared write data) gets a buffer at each memory, beside its pins, after global placement.

The lane channel has 80 um of rows over the 2,433 um of the vote block, about 194,700 um2. The six lanes need about 125,000 um2 with their hold padding and clock-tree growth (about 1,000 flops, the plan's estimate), so the channel starts at 64% and each lane sits at its macro's pins. The 512x64 read is the tightest path on the die. At the slow corner it leaves 8.695 - 0.26 (uncertainty) - 1.05 x 6.48 (clock to DOUT with 5% derate) - 0.19 (setup of ``sg13g2_dfrbp_1``) - 0.05 (at most 100 um of wire) = 1.39 ns. The 64x64 read leaves 2.71 ns in the same way. Both figures rest on the kit's abstract SRAM model and are estimates until the sign-off timing settles them. The first placement measured the lanes and the 512x64 read as follows, with ideal clocks:

=======================================  =================  ==========================================
Item                                     Plan               First placement (commit ``949ac0a``)
=======================================  =================  ==========================================
lane cells                               about 1,000 flops  1,302 registers and clock gates
lane cells inside the channel            all                1,229 (94.4%), the farthest 38 um outside
512x64 read path at the slow corner      1.39 ns            +0.96 ns
read registers from their DOUT pins      up to 100 um       median 55 to 68 um
=======================================  =================  ==========================================

The whole placed design has +0.55 ns of setup slack at the slow corner with ideal clocks. Its worst hold slack, -0.63 ns, is on SRAM address and data inputs, whose hold padding comes after the clock tree. After the clock tree, routing and the repair on the routed layout, the thirteenth sign-off run (commit ``1ef6820``, release 1.1) gave +0.206 ns of setup and +0.135 ns of hold at the slow corner, with propagated clocks and sign-off's extraction, the nineteenth (commit ``aaa24bd``, release 1.3) gave +0.305 ns and +0.114 ns, and the twentieth (commit ``d6b1eb6``, release 1.3.1) gives +0.412 ns and +0.091 ns.

The clock tree is built for the strip by the flow's sized plan (``CLOCK_PLAN=sized``, the default from release 1.1). The tree builder picks ``sg13g2_buf_2``, ``sg13g2_buf_4`` or ``sg13g2_buf_8`` by load, with no repeater spacing and no dummy loads, and clusters the registers of each gate within 100 um. After the tree is built, a ``sg13g2_buf_8`` beside each clock gate drives all of the gate's loads, since the weak ``sg13g2_slgcp_1`` into a long wire was what the estimates before routing got most wrong; a leaf whose registers lie more than 400 um apart is copied on its parent's net, one copy for each set of nearby registers; registers more than 250 um from the tree buffer that drives them get a buffer of their own; and a buffer that clocks only registers fixed in the top row is fixed in that row beside them. Delay cells then go in below each gate, or below the pad for the ungated registers, ahead of the first buffer of the branch, until each branch's mean arrival is within 0.1 ns of the latest branch's (placement estimate, ``sg13g2_buf_2`` as the finest step), so that a gate nested in a branch keeps its place in it. Each tree buffer whose latest register is more than 0.1 ns early against the latest register under a sibling buffer is delayed in the same way, and the branches are balanced again. The six vote memories take their clock under the first buffer of their lane's tree, ahead of the lane's registers, which gives their inputs hold margin; the line-buffer memories keep a clock buffer of their own beside their pins. Release 1.0.1's tree, with the builder's ``sg13g2_buf_16`` throughout and each early leaf delayed on its own, is still built by ``CLOCK_PLAN=flat``.

On release 1.3.1's layout (twentieth sign-off run, commit ``d6b1eb6``, ``scripts/clock_report.tcl`` with the flow's extracted SPEF of each corner) the clock network has, as on release 1.3's, 1,678 cells and 35,972 um2, among them 78 delay cells and 192 ``sg13g2_buf_2``. The branch means of ``clk_core`` lie from 3.087 to 3.292 ns at slow, the latest being the 12 registers of clock gate ``_63491_``, and its rising registers lie from 3.031 to 3.437 ns at slow (0.406 ns) and from 1.162 to 1.466 ns at fast. On release 1.3's layout (nineteenth run) the branch means lay from 3.084 to 3.284 ns and the rising registers spread by 0.416 ns at slow. The spread of 0.35 ns at slow that release 1.1 aimed for is still not reached. Release 1.1 (thirteenth run, commit ``1ef6820``) had 1,609 cells and 35,491 um2, against 84,952 um2 in release 1.0.1, and a spread of 0.453 ns at slow, which lay inside the large branches (the ungated registers at the pad, the array's load and match branches), whose subtrees keep long wires that the estimates before routing do not show. The tap buffer of release 1.1.1 (fifteenth run, commit ``1907fc2``) made that spread 0.526 ns, and release 1.0.1's was 0.870 ns.

``clk_core`` enters at the south pad that is aligned with the channel between the middle and the east vote macros (die x about 1,988 um, near the centre of the core). Its tree rises through that channel into the lane channel and on to the array band and the north band. ``ts_clk`` (north pad 21) has a local tree under the timestamp pads for the 24 pad registers, capture and the FIFO's write side. ``ring_clk`` has a local tree in the ring block at the east end. The depth output registers and the ``depth_clk`` divider register are fixed in the top row under their pads. The output registers sit on the branch of their own clock gate, and the sized plan fixes the buffers that clock them in the top row beside them. The divider takes the falling edge of ``clk_core`` through an inverter fixed beside it, and since commit ``4affa2d`` it drives only the ``depth_clk`` pad, its other loads hanging on a buffer of their own beside it (the fourth route, without that buffer, missed the depth bus hold by 0.139 ns at slow). In release 1.1 the inverter hung on a leaf of the pad's ungated branch, so its edge passed the five delay cells that balance that branch (2.14 ns on the falling edge at slow), which the depth output registers' edge does not, and the depth bus hold at the pads fell to +0.438 ns at slow. The ``depth_clk`` tap (``eco/depth_clk.tcl``, flow variant ``depth``), an ECO of release 1.1.1 and a stage of the flow from release 1.3 on, takes the inverter's clock from the input of the last balancing cell, an ungated point, through a buffer of its own beside that cell (``depth_clk_tap_buffer``, ``sg13g2_buf_8``). On the layouts of releases 1.3 and 1.3.1 the ungated branch has four balancing cells, and the buffer hangs on net ``clock_balance_clk_core_45_46_net16010``. The stage also places an antenna diode on the tap's net beside the inverter (``depth_clk_tap_diode``), in one site of the top-row blockage that it opens next to the divider's slot, and one ``sg13g2_buf_4`` beside each driver of signal pins over their slew limit on the extraction of the layout without the tap, which drives those pins and their memory diodes. On release 1.3.1's layout these are ``A_REN`` of vote lane 0's memory, ``A_WEN`` and ``A_DIN[16]`` of line-buffer macro 4 and five ``A_BIST_DIN`` bits of vote lane 5's memory (``depth_slew_buffer_017588``, ``_117589``, ``_217590`` and ``_317591``). With the tap (twentieth sign-off run, commit ``d6b1eb6``; flat timing by ``board_margins.tcl``, counted from the ``clk_core`` edge at its pad) the divider's clock pin sees the falling edge 3.526 ns after it at slow and 1.913 ns at fast (4.664 and 2.373 ns without the tap), and the depth output registers' clock pins see the rising edge 3.182 to 3.423 ns after it at slow and 1.333 to 1.421 ns at fast. The depth bus hold at the pads is +1.421 ns at slow and +1.508 ns at fast, and its setup +4.509 and +5.736 ns (release 1.3: +1.413, +1.500, +4.299 and +5.685 ns). The board may run ``clk_core`` at a high phase of 23% to 66% (board timing sheet), where release 1.3 allowed 24% to 66% and releases 1.1.1 and 1.2 20% to 67%.

``depth_clk`` rises on a falling edge of ``clk_core``, and the depth outputs change on the next rising edge, half a core period (4.35 ns) later. At the pads this leaves the board 17.39 - 4.35 - 7.0 = 6.04 ns of setup margin and 4.35 - 1.5 = 2.85 ns of hold margin before pad, duty-cycle and skew differences. The board timing sheet takes these further.

133 MHz speed grade
-------------------

The speed grade (release 2.0, not released) is release 1.2's function, revision 1 with ID 0xB1D1, laid out anew for a faster core clock. Its flow (``flow/grade133.mk`` and the ``SPEED_GRADE`` switches of the flow) patches release 1.2's RTL, so it runs at commit ``ae12130`` and is outside the build and CI from release 1.3 on, whose RTL is function revision 2. ``clk_core`` runs at 7.5 ns (133.3 MHz) and ``depth_clk`` at 15.0 ns, so at two core cycles per pixel the chip takes 66.7 Mpixel/s. The sensor clock, the register ring, scan shift, the pinout, the north pad order, the package, the die and the board budgets are the 115 MHz part's. The functional constraints set the core period once, and the crossing bounds of one core period above follow it (7.5 ns). At the pads the depth bus then leaves the board 15.0 - 3.75 - 7.0 = 4.25 ns of setup margin and 3.75 - 1.5 = 2.25 ns of hold margin before pad, duty-cycle and skew differences.

The grade keeps the 115 MHz part's die height, so its core is the same 288 rows, and the macros stay where they are. Synthesis at 7.5 ns gives 38,408 cells and 0.563 mm2 of cell area, against 38,345 cells and 0.564 mm2 at 8.695 ns, so the floorplan's utilization is unchanged.

Two additions are made in placement, before the placer runs:

* The BIST controller's data register, whose output reaches all eleven memories, is copied once at each memory on the same data, clock and reset, and each copy drives only that memory's pins. On the grade's first trial (commit ``ab85d20``) the one register's net crossed the die through some 25 repeaters and missed setup at the vote memories by 0.55 ns at global route.
* Spare cell groups are fixed in the rows for later metal-only changes. Each group holds two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1`` and ``sg13g2_buf_2``, and one ``sg13g2_sdfrbpq_1``, with every input tied low through four ``sg13g2_tielo`` of the group and every output open. Groups are named ``spare_gNN`` and their cells ``spare_gNN_CELL``. They are placed from west to east until every row point lies within 190 um of a group, and the depth pad registers in the top row behind L1, whose nearest free rows lie beyond its halo, within 200.6 um. The first placement has 46 groups of 16 cells (736 cells, 1.9% of the standard cells). The spares take no part in scan, and every spare but the flop is ``dont_touch``, because the tree builder stops on a ``dont_touch`` flop.

Power grid
----------

Signals route on Metal1 to Metal5. The grid has a core ring of 10 um per net on TopMetal1 and TopMetal2, with 4 um between the nets on TopMetal1 and 5 um on TopMetal2, where the kit's rule TM2.bR asks 5 um beside lines wider than 5 um over runs longer than 50 um. It is fed by the six VDD and VSS pairs of the west, east and south edges. Each of those twelve pads has a strap of its own, 25 um wide on TopMetal1 or TopMetal2, from its inner pad rail across the gap to the ring, beside the straps by which the grid generator joins the ring to the pad rails on the east and west edges. Top metal wider than 30 um would need slits. TopMetal1 straps (vertical) and TopMetal2 straps (horizontal) of 6 um per net, 6 um apart, run at a 75.6 um pitch. Metal1 follow-pins on the cell rows connect to TopMetal1 by via stacks, and Metal5 straps cross the SRAMs' Metal4 supply pins. The GDS carries the seal ring and fill.

The power that the grid carries is estimated from the kit's SRAM datasheets (typical figures) and the plan's cell count. The first synthesis has 31,559 cells and 5,774 registers, against the 4,000 flops assumed here. The table keeps the plan's estimate, and the measured power follows it:

============  ========================================================  ===========
Part          Basis                                                     Power
============  ========================================================  ===========
line buffers  5 accesses per pixel at 50 Mpixel/s, 56.8 uW/MHz          14.2 mW
vote macros   2 accesses per voting pixel at 50 Mpixel/s, 91.4 uW/MHz   9.1 mW
cells         30,000 cells, about 4,000 flops, at 115 MHz               about 20 mW
total                                                                   about 43 mW
============  ========================================================  ===========

That is about 36 mA at 1.2 V, and the grid is sized for 80 mA. In the thirteenth sign-off run (commit ``1ef6820``, release 1.1) the ``workload_room_scene`` case takes 36.83 mW at the typical corner, 13.09 mW of it in the pad cells, which leaves about 23.7 mW (19.8 mA) for the core, 7.64 mW of it in the clock network. Release 1.0.1's clock tree took 15.63 mW, and the core 31.9 mW. This figure is an estimate too, since it rests on typical parasitics and leaves out glitch power. The chip is one level, so its static IR drop limit of 36 mV (3% of 1.2 V) per rail is shared out only between the parts of the grid:

=============================================  =======  ===================
Part                                           Budget   Estimate at 80 mA
=============================================  =======  ===================
core ring from the supply pads                 10 mV    1.3 mV
TopMetal1 and TopMetal2 straps                 18 mV    3 mV
via stacks, Metal1 rails, Metal5 SRAM straps   8 mV     1 mV
=============================================  =======  ===================

The strap estimate takes a uniform load fed from the ring on three sides, with 0.318 ohm per square for the TopMetal1 straps and 0.219 ohm per square for the TopMetal2 straps as seen through their pitch. The sign-off IR check at the power of the ``workload_room_scene`` case gives a static drop of 1.65 mV (0.14%) on VDD and 1.55 mV (0.13%) on VSS in the thirteenth sign-off run (commit ``1ef6820``, release 1.1), 2.12 mV and 2.21 mV in the tenth (release 1.0.1), and 3.36 mV and 2.95 mV in the fifth, before the supply pads had straps of their own. It reports the whole drop only and does not split it between the parts of the grid.

Each VDD pad carries about 13 mA at 80 mA. Its core-side pin is 70 um wide on Metal2 to TopMetal2, and the technology LEF's DC limit on TopMetal2 alone is 16 mA/um, 1,120 mA for the pin. The supply pads therefore stay far within their limits. The project's own check confirms this per pad from the currents of the IR run, and in the thirteenth sign-off run the largest core pad carries 4.52 mA (east 12), 6.05 mA in the tenth.
