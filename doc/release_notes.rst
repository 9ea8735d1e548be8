Release notes
=============

Release 1.3.1
-------------

Release 1.3.1 of Binturong-DPU is release 1.3's function, revision 2 (ID 0xB1D2), laid out again to mend two faults of the kit's rules in release 1.3's GDS that sign-off does not show. Its design files are those of commit ``d6b1eb6``, and the commit after it changes documents, run records, ``runs/signoff.csv`` and the wording of ``signoff/pending``. The RTL, the constraints and the floorplan's die and macros are release 1.3's, and the placement and clock tree stages have release 1.3's inputs apart from the ring. The clock network has release 1.3's 1,678 cells and 35,972 um2, and the two placements were not compared cell by cell. The flow changes in three places:

- The core ring's TopMetal2 nets are 5 um apart, against 4 um before. The kit's recommended rule TM2.bR asks 5 um beside lines wider than 5 um over runs longer than 50 um, and release 1.3's ring broke it along both of its TopMetal2 sides.
- Every memory input gets an ``sg13g2_antennanp`` in front of its pin, beyond the 40 um halo, and every gate that a memory output drives gets one beside it, before global routing (``flow/macro_diodes.tcl``). The router's antenna check judges a memory pin by the memory's abstract, while the GDS holds the memory's own wire, and there a driver or diode counts only from the metal that joins it. On release 1.3's layout one memory input broke the rule so (line-buffer bank 2's ``A_BIST_ADDR[0]``, 243 against 200 on Metal2). The route repair keeps each diode on its pin's net, and the ``depth_clk`` tap stage moves a memory pin's diode with the pin and gives each slow driver one buffer for all its slow pins.
- Two own checks run on the released GDS: the kit's antenna deck with a diffusion counted only from the metal that joins it (``scripts/check_antenna_strict.py``), and TM2.bR without the shielding with which the kit's deck misses two wide lines side by side (``scripts/check_topmetal2_space.py``). ``make layout-check-cases``, which CI runs, shows each failing on small generated layouts.

The twentieth whole sign-off run built the layout in three goes in one clone (``runs/signoff_twentieth.rst``). The first, ``make signoff SIGNOFF_ARGS=--record`` of ``f187558`` with ``build/`` empty, stopped in the tap stage, where three slew buffers beside one hold delay cell found no site. The second, at ``8d89388``, stopped at the route repair's first command, because the diodes had been moved before it. At ``d6b1eb6`` the route repair and the tap stage ran again on the same global route, whose inputs had not changed, and ``make signoff SIGNOFF_ARGS=--record`` ended ``SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, record``. The own checks passed on that layout, the strict antenna check and the TM2.bR check with no marker. ``signoff run --release`` on that layout ended ``SIGNOFF PASS binturong-depth: 32 passed; not applicable: rebuilt, levels``.

=====================================  ==================================  ==================================
figure                                 release 1.3 (nineteenth run)        release 1.3.1 (twentieth run)
=====================================  ==================================  ==================================
setup WNS, slow / typical / fast       +0.305 / +2.553 / +2.860 ns         +0.412 / +2.545 / +2.858 ns
hold WNS func, slow / typical / fast   +0.114 / +0.113 / +0.053 ns         +0.091 / +0.096 / +0.048 ns
depth bus hold / setup at the pads     +1.413 / +4.299 ns slow             +1.421 / +4.509 ns slow
``ring_in`` hold at the pads           +0.427 ns slow, +0.089 ns fast      +0.456 ns slow, +0.100 ns fast
board's ``clk_core`` duty cycle        24% to 66%                          23% to 66%
``clk_core`` rising spread, slow       0.416 ns                            0.406 ns
memory diodes                          none                                3,802
cell area                              696,314 um2                         722,759 um2
hold cells                             742                                 737
power on the workload (estimate)       36.93 mW                            36.97 mW
static IR drop                         0.15% on VDD, 0.13% on VSS          0.14% on VDD, 0.13% on VSS
strict antenna and TM2.bR markers      1 net, 2 markers                    none
DRC / LVS                              0 counted / 26 of 26                0 counted / 26 of 26
=====================================  ==================================  ==================================

The diodes take 3.8% more cell area and 2.1% more wire. The board's ``clk_core`` high-phase range widens to 23% to 66% (board timing sheet, section Duty cycle). The clock spread target of release 1.1 is still missed and stays in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 of Binturong-DPU is a new layout of function revision 2 (ID 0xB1D2). Its design files are those of commit ``aaa24bd``, and the commits after it change documents and run records. Against release 1.2 it changes the function in three places (interface specification, section Register ring):

- A 131-pixel shot cut by the next shot start in the following slot keeps the vote of its pixel (0,0), scored with its own shot's settings. The window no longer holds the cancellation for a start tag that reaches the centre during an early end's two-cycle delay, and it loads the next shot's settings copy one cycle after ``cfg_load``.
- Two events of one STATUS bit less than a ``ring_clk`` period apart set that bit. SHORT_SHOT, LINE_ERROR and OVERRUN each cross to the ring through an ``event_toggle``, which takes the ring's seen level back as its acknowledge and merges an event that comes before the acknowledge into the flip in flight. Before, two flips between ``ring_clk`` samples cancelled out.
- ID reads 0xB1D2. Every other behaviour at the ports is release 1.2's, whose function ECO is now part of ``rtl/``.

The layout is placed and routed anew from the RTL on the die fixed at RTL freeze, which the floorplan now holds (``DIE_HEIGHT``), by the flow of release 1.1 with its route repair (variant ``eco``). The ``depth_clk`` tap of release 1.1.1 runs as a scripted stage on it (``eco/depth_clk.tcl``, variant ``depth``), and that stage now also mends the route's last electrical misses: a ``sg13g2_buf_4`` beside the driver of each signal pin over its slew limit on the start's extraction (three memory inputs on this layout), and a diode beside the divider's clock inverter in one site of the top-row blockage that it opens. ``make signoff`` builds and signs off this one layout under ``signoff/binturong_depth.toml``, whose ``[frozen]`` table starts from the route repair's layout and whose five faults are planted in the new logic. The clock tree stage lets a memory's clock buffer join a parent at the fanout limit when no other has room, which the fixed-die placement needed.

The patches and scripts of release 1.2's function ECO (``eco/rev1.mk``, ``eco/rev1/``, ``eco/rev1_*``, ``eco/hold_nets.py``, ``eco/hold_route.tcl``, ``eco/wire_copy.tcl`` and ``signoff/binturong_rev1.toml``) and the 133 MHz grade's flow (``flow/grade133.mk`` with the ``SPEED_GRADE`` switches) stay in the tree, outside the build and CI, and run at commit ``ae12130``. Releases 1.1 to 1.2 are built at their own commits.

The cases gain the five inputs of the fault report, as frames 4 to 6 of ``early_end_cancellation`` and as steps at the end of ``status_clear_and_reset_edges``, since the bench allows twelve runs, and two more steps on the new crossing. Each of the five inputs fails on release 1.2's RTL (test plan, section Function revisions).

The nineteenth whole sign-off run, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``9d88476`` with ``build/`` empty, built the layout, and its sign-off failed on the tap net's antenna ratio at the divider's clock inverter (282 against 200) and on one memory pin's slew (0.6215 against 0.5952 ns at slow). The tap stage was mended at ``aaa24bd`` and run again in the same clone, on the same route repair, whose inputs ``aaa24bd`` does not change. ``make signoff SIGNOFF_ARGS=--record`` then ended ``SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, record``, and the project's own checks passed. ``signoff run --release`` on that layout ended ``SIGNOFF PASS binturong-depth: 32 passed; not applicable: rebuilt, levels`` (``runs/signoff_nineteenth.rst``).

=====================================  ==================================  ==================================
figure                                 release 1.2 (sixteenth run)         release 1.3 (nineteenth run)
=====================================  ==================================  ==================================
setup WNS, slow / typical / fast       +0.206 / +2.512 / +2.830 ns         +0.305 / +2.553 / +2.860 ns
hold WNS func, slow / typical / fast   +0.134 / +0.102 / +0.051 ns         +0.114 / +0.113 / +0.053 ns
depth bus hold / setup at the pads     +1.486 / +4.364 ns slow             +1.413 / +4.299 ns slow
``ring_in`` hold at the pads           +0.949 ns slow, +0.330 ns fast      +0.427 ns slow, +0.089 ns fast
board's ``clk_core`` duty cycle        20% to 67%                          24% to 66%
``clk_core`` rising spread, slow       0.526 ns                            0.416 ns
clock network cells                    35,515 um2                          35,972 um2
hold cells                             701                                 742
power on the workload (estimate)       36.86 mW                            36.93 mW
static IR drop                         0.14% on VDD, 0.13% on VSS          0.15% on VDD, 0.13% on VSS
scan chains                            1,443 to 1,444                      1,445 to 1,446
DRC / LVS                              0 counted / 26 of 26                0 counted / 26 of 26
=====================================  ==================================  ==================================

The board's ``clk_core`` high-phase range narrows to 24% to 66%, because the new layout's divider clock comes earlier against the reset synchronizer's clock and its depth bus hold at slow is 0.073 ns smaller (board timing sheet, section Duty cycle). The ``ring_in`` hold at the fast corner, +0.089 ns, is the smallest port margin of the chip. The clock spread target of release 1.1 is still missed and stays in ``signoff/pending``.

Release 1.2
-----------

Release 1.2 of Binturong-DPU is commit ``b16f8fd``. Its design files equal those of commit ``5e47b8a``, from which the sixteenth sign-off run built the chip, apart from ``signoff/pending``, which gains a row under a project key that sign-off does not judge, and the order of the sign-off runs in ``flow/signoff.mk``; the commits after ``5e47b8a`` change documents and run records. It changes the function of the register ring, as a functional ECO on release 1.1.1's layout (function revision 1, ID 0xB1D1):

- A START write clears DONE at the ``ring_clk`` edge that executes it, so software that runs tests in a row polls DONE after each START. FAIL and BIST_FAIL keep the last result until the next test ends. A START write at the edge at which the ring sees BUSY fall leaves DONE at 0. ID reads 0xB1D1, and ID[3:0] is the function revision (interface specification, section Register ring).
- rtl/, tb/, model/, tests/, constraints/ and every flow stage of releases 1.1 and 1.1.1 are unchanged, so ``make`` still builds both databases. The RTL, model, case and bench changes are patches in ``eco/rev1/`` that ``make rev1-src`` applies to a copy under ``build/rev1``, and the patched RTL is synthesised again as the flow variant ``rev1_synth``.
- ``make rev1-diff`` runs sign-off's equivalence check of release 1.1.1's netlist against that synthesis, which names exactly ``u_core.u_reg_ring.done`` and ``read_shift[0]``. ``eco/rev1_eco.tcl`` (``make rev1``, flow variant ``rev1``) adds four cells beside those registers, ``rev1_done_hold`` (``sg13g2_mux2_1``), ``rev1_done_clear`` (``sg13g2_and2_1``), ``rev1_id_select`` (``sg13g2_nor3_1``) and ``rev1_id_load`` (``sg13g2_or2_1``), and moves DONE from the clock gate that it shared with FAIL to the ungated ``ring_clk`` leaf of ``busy_seen``. Every net that it connects to is found by its function. The touched nets are routed in a scratch database in which every other net is held as special wiring, so only 19 nets are rerouted (14 touched, 5 that gave way beside the new cells' pins), against 537 in release 1.1.1, and no diode is added.
- ``signoff/binturong_rev1.toml`` (name ``binturong-rev1``) takes the same locked limits through ``signoff/binturong_chip.toml``, the part of the chip's configuration that ``signoff/binturong.toml`` now includes. Its design is the patched copy and its ``files.synth`` the patched RTL's synthesis. ``[frozen]`` starts from release 1.1.1's final database and keeps ports, clock tree (DONE excepted, with its reason), placement, pins, pin order and outline. Two faults in the new DONE logic are listed, and the bench catches both.
- ``make signoff`` builds the three layouts and signs each off, releases 1.1 and 1.1.1 side by side at 7 jobs each and then release 1.2 alone at 14, with the own checks on each. The four-state reset check runs on release 1.2's final netlist with the patched bench, and the hand-off views and the clock report are those of release 1.2's layout.
- The board timing sheet's duty-cycle section times the minimum pulse widths at every clock pin of ``clk_core`` at 20% and 67% high phase (``scripts/pulse_width.tcl``). The README is a short page, and ``eco/depth_clk.tcl`` keeps only the hazard and the reason at its top.

The copy's bench changes these expected values of the locked testbench's cases (host words of release 1.1.1): ``ring_registers`` w2 and w27 (ID, 0xB1D0 to 0xB1D1), ``reset_pin_mid_shot`` w15 (ID after ``rst_n``), and in ``bist_mid_shot_and_after_shot_start`` w22 (0x000B to 0x0009), w29 (0x0007 to 0x0005), w39 (0x000A to 0x0008), w42 (0x000B to 0x0009) and w55 (0x0007 to 0x0005), which read DONE after a START. w45, a BIST read between back-to-back tests, no longer compares DONE (mask 0xFFFB to 0xFFF9), so it checks less than before. The four-state bench expects 0xB1D1, the model's own test of a core reset during a BIST no longer expects DONE, and the bench reads the copy's cases. Every other item is unchanged, and the new items are listed in the test plan.

The sixteenth whole sign-off run, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``5e47b8a``, built the three layouts and ended ``SIGNOFF PASS binturong-rev1: 31 passed; not applicable: rebuilt, levels, record`` on release 1.2's and ``SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` on release 1.1's, and the own checks passed on all three layouts. The sign-off of release 1.1.1's layout, the third of three run side by side, was killed when the machine ran out of memory during DRC, so ``make`` ended with an error. That configuration was run again alone on the same build and ended ``SIGNOFF PASS binturong-depth: 30 passed; not applicable: rebuilt, levels, faults, record``, and ``flow/signoff.mk`` now runs release 1.2's sign-off after the other two; that schedule has not run in a clean ``make signoff`` yet. ``signoff run --release`` on release 1.2's layout ended ``SIGNOFF PASS binturong-rev1: 32 passed; not applicable: rebuilt, levels`` (``runs/signoff_sixteenth.rst``). Release 1.1's and 1.1.1's layouts are byte-identical to the fifteenth run's.

A START written during a running test is held and runs after it, and DONE may then rise at the end of either test, since the ring can see BUSY fall in the few core cycles between them. Exact behaviour there would need a register that remembers the held start, or the core holding BUSY across it, and both lie outside this ECO's change (interface specification, section Meeting requests). The shift-mode setup and the register ring's port budgets get worse by 0.001 to 0.004 ns, from DONE's move (``runs/eco_rev1.rst``), and stand in ``signoff/pending``.

Release 1.1.1
-------------

Release 1.1.1 of Binturong-DPU is commit ``7382e91``. Its design files (RTL, testbench, constraints, flow, ECO, sign-off configurations and scripts) equal those of commit ``1907fc2``, from which the fifteenth sign-off run built the chip; the commits after ``1907fc2`` change documents, run records and the wording of the reason in ``signoff/pending``. It is an ECO on release 1.1's layout and changes no RTL, constraint or flow stage of release 1.1, whose database ``make`` still builds exactly:

- ``eco/depth_clk.tcl`` (``make depth``, flow variant ``depth``) starts from release 1.1's final database. It adds one ``sg13g2_buf_8``, ``depth_clk_tap_buffer``, beside the last balancing delay cell of ``clk_core``'s ungated branch, on that cell's input net ``clock_balance_clk_core_45_46_net15878``, and moves the ``depth_clk`` divider's clock inverter (``_46240__15762``, beside the divider in the top row) from the branch's leaf ``clknet_4_15_0_clk_core_p2c_regs`` to the new buffer's net ``depth_clk_tap``. Every other cell is locked in place. Filler cells give way to the buffer in a window beside it, and all of them are lifted for the antenna round and placed again after it. The three touched nets are routed again by incremental global routing and a detailed route in a new session, whose antenna round added two diodes (``ANTENNA_137``, ``ANTENNA_138``). The result is finished like release 1.1's route repair variant: final report, extraction, netlist, seal ring, fill and GDS.
- ``signoff/binturong_depth.toml`` signs the ECO's layout off with the same configuration and locked limits, and a ``[frozen]`` table that starts from release 1.1's final database and keeps ports, logic, the clock tree (the inverter and the new buffer excepted, with a written reason), placement, pins, pin order and outline. Most of the 537 nets that it counts as rerouted are neighbours that the detailed router moved.
- ``make signoff`` builds both layouts, runs both configurations side by side and the own checks on each, and builds the hand-off views and the clock report from the ECO's layout.
- ``scripts/board_margins.tcl`` also gives the forwarded clock's edges and the whole chip's worst setup and hold, for the duty-cycle table; the clock report follows a balancing chain past a side load; ``make depth-image`` draws the ECO's wiring.
- ``signoff/pending``: the spread target's row has the key ``clk_core_spread_target``, without a colon, since ``NAME:CHECK`` keys are sign-off's.

The fifteenth whole sign-off run built the chip with ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``1907fc2``, with ``build/`` empty, at the command's own thread counts and with the locked files beside the checkout. It ended ``SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` on release 1.1's layout and ``SIGNOFF PASS binturong-depth: 30 passed; not applicable: rebuilt, levels, faults, record`` on the ECO's, and the project's own checks passed on both. ``signoff run --release`` on the ECO's layout ended ``SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, faults``. A first build of the ECO with an ``sg13g2_buf_4`` met the targets with less margin and a slower edge; the fourteenth run, of that build, was stopped before its ECO stage (``runs/eco_depth_clk.rst``).

=====================================  ==================================  ==================================  ===============================
figure                                 release 1.1 (thirteenth run)        release 1.1.1 (fifteenth run)       release 1.1.1 target
=====================================  ==================================  ==================================  ===============================
depth bus hold at the pads, slow       +0.438 ns                           +1.486 ns                           at least +1.2, met
depth bus setup at the pads, slow      +5.313 ns                           +4.364 ns                           at least +4.0, met
depth bus hold / setup, fast           +1.113 / +6.072 ns                  +1.524 / +5.701 ns                  met
high phase where the hold runs out     55.0% slow, 62.8% fast              67.1% slow, 67.5% fast              at least 62% at slow, met
board's ``clk_core`` duty cycle        45% to 51%                          20% to 67%                          widest both ends carry
divider clock pin after the fall       4.526 ns slow, 2.299 ns fast        3.459 ns slow, 1.879 ns fast
divider toggle setup / hold, slow      +6.837 / +1.233 ns                  +6.821 / +1.250 ns                  no worse but the moved clock
[frozen] against release 1.1           -                                   1 cell added, 0 removed, resized    removed, resized, moved 0, met
                                                                           or moved, 537 nets rerouted
setup WNS, slow / typical / fast       +0.206 / +1.947 / +2.464 ns         +0.206 / +2.512 / +2.830 ns         no worse, met
hold WNS func, slow / typical / fast   +0.135 / +0.129 / +0.051 ns         +0.134 / +0.102 / +0.051 ns         moved load, named
hold WNS shift, slow / typical / fast  +0.191 / +0.129 / +0.051 ns         +0.162 / +0.102 / +0.051 ns         moved load, named
``clk_core`` rising spread, slow       0.453 ns                            0.526 ns                            moved load, named
clock slew                             106.9 ps at typical                 106.9 ps at typical                 at most 150
clock network cells                    35,491 um2                          35,515 um2
power on the workload (estimate)       36.83 mW, 13.09 mW in the pads      36.86 mW, 13.09 mW in the pads
static IR drop                         0.14% on VDD, 0.13% on VSS          0.14% on VDD, 0.13% on VSS
DRC / LVS                              0 counted / 26 of 26                0 counted / 26 of 26
=====================================  ==================================  ==================================  ===============================

Moved by the ECO's load: the new buffer's input sits on the output of a weak delay cell that also feeds the ungated branch, whose 376 registers come 0.087 ns later on their mean at slow. The ``clk_core`` rising spread widens from 0.453 to 0.526 ns, and the hold of paths into that branch falls by up to 0.029 ns (shift mode at slow, +0.162 ns) and 0.027 ns at typical; the functional worst hold at slow and fast does not move. The ``scan_in`` hold at the pads falls from 0.399 to 0.361 ns at fast and every other port margin moves by less than 0.10 ns. A first build with an ``sg13g2_buf_4`` moved the branch by less (spread 0.477 ns) but met the depth bus hold by 0.065 ns only and drove the 1.2 mm wire with a 0.5 ns edge at slow (``runs/eco_depth_clk.rst``). The board timing sheet, the integration notes, the specification's clocking section and the views were taken again from the ECO's layout.

Release 1.1
-----------

Release 1.1 of Binturong-DPU is commit ``3bae78a``. Its design files (RTL, testbench, constraints, flow, sign-off configuration and scripts) equal those of commit ``1ef6820``, from which the thirteenth sign-off run built the chip, apart from the clock report's table of balancing chains, which reads the layout and does not build it; the commits after ``1ef6820`` change documents, run records, that report and ``signoff/pending``. Against release 1.0.1 it changes the flow's clock tree and scan order and no RTL:

- ``CLOCK_PLAN=sized`` is the default. The tree builder picks ``sg13g2_buf_2``, ``_4`` or ``_8`` by load, with no repeater spacing and no dummy loads, in place of ``sg13g2_buf_16`` throughout. A ``sg13g2_buf_8`` beside each clock gate drives its loads. Delay cells go in below each gate or pad, ahead of the branch's first buffer, so that whole branches meet the latest branch's mean, and ahead of subtree buffers that are early against a sibling. Leaves spread over more than 400 um are copied on their parent's net, registers more than 250 um from their tree buffer get a buffer of their own, and buffers that clock only the top row's fixed registers are fixed in that row. The vote memories are clocked under their lane's first tree buffer. ``CLOCK_PLAN=flat`` still builds release 1.0.1's tree, whose database written as DEF was checked byte for byte against release 1.0.1's.
- The scan chains are ordered by clock gate, so that chain neighbours share a branch: the hold cells on scan links fell from 1,241 to 7.
- The hold margin before routing is 0.10 ns (0.15 ns before), and the repair on the routed layout aims at +0.15 ns of setup (0.03 ns before).
- ``make clock-report`` measures the clock network, branch arrivals, balancing chains, hold cells and their power on the final layout; ``make clock-image`` draws the clock network.

The thirteenth whole sign-off run built the chip with ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``1ef6820``, with ``build/`` empty, at the command's own thread counts and with the locked files beside the checkout. It ended ``SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and the project's own checks passed in the same run. ``signoff run --release`` on that layout ended ``SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The eleventh run, the first whole run of the sized tree, failed the clock slew limit at five registers, and the twelfth was stopped after its tree, since the routed trial of that tree showed clock slews over the same limit; each run has its record in ``runs/``.

=====================================  ==================================  ==================================  ===============================
figure                                 release 1.0.1 (tenth run)           release 1.1 (thirteenth run)        release 1.1 target
=====================================  ==================================  ==================================  ===============================
hold cells                             2,514                               701                                 at most 1,257, met
clock network cells                    84,952 um2                          35,491 um2                          at most 42,476, met
clock delay cells                      274                                 75, and 120 ``buf_2`` steps         named, all needed, met
``clk_core`` rising spread, slow       0.870 ns                            0.453 ns                            at most 0.35, missed
clock power on the workload            15.63 mW                            7.64 mW                             at most 10.42, met
core power on the workload             31.87 mW                            23.74 mW (-25.5%)                   15% lower, met
power on the workload (estimate)       44.96 mW, 13.09 mW in the pads      36.83 mW, 13.09 mW in the pads
cell area                              775,759 um2                         695,521 um2                         lower, met
setup WNS, slow / typical / fast       +0.113 / +2.746 / +3.013 ns         +0.206 / +1.947 / +2.464 ns         at least +0.113 at slow, met
hold WNS func, slow / typical / fast   +0.121 / +0.218 / +0.093 ns         +0.135 / +0.129 / +0.051 ns         met
hold WNS shift, slow / typical / fast  +0.357 / +0.218 / +0.093 ns         +0.191 / +0.129 / +0.051 ns         met
slew, capacitance, fanout              0 pins over at every corner         0 pins over at every corner
clock slew                             120.5 ps at typical (at most 150)   106.9 ps at typical (at most 150)
antenna                                0 nets                              0 nets
DRC / LVS                              0 counted / 26 of 26                0 counted / 26 of 26
static IR drop                         0.18% on VDD, 0.18% on VSS          0.14% on VDD, 0.13% on VSS
largest core supply pad current        6.05 mA                             4.52 mA
depth bus hold at the pads, slow       +1.784 ns                           +0.438 ns
=====================================  ==================================  ==================================  ===============================

Sign-off's split of the workload power (mW), 1.0.1 to 1.1: clock network 15.63 to 7.64, registers 9.92 to 9.95, combinational logic 3.29 to 3.12, memories 3.03 to 3.03, pad cells 13.09 to 13.09. The clock report names each of the 101 chains of balancing cells with its branch, the step that made it and its delay; every one of the 101 chains is still needed on the routed layout's extraction at slow, by the measure that the thirteenth run's record gives.

Not met: the ``clk_core`` rising-register spread of 0.35 ns at slow, 0.453 ns after three attempts (the eleventh run's branch balancing and leaf trim, trial H's gate buffers and subtree balancing, a leaf trim on the routed layout). It is listed in the README and in ``signoff/pending``. Moved for the board: the forwarded ``depth_clk`` now passes the ungated branch's balancing delay, so the depth bus hold at the pads fell from +1.784 to +0.438 ns at slow and its setup rose from +4.165 to +5.313 ns. The hold is met up to a ``clk_core`` high phase of 55.0% at slow, against 70.5% before, which still covers the board's range of 45% to 51%. The board timing sheet and the integration notes were taken again from the thirteenth run's layout.

The views were built again from the thirteenth run's layout in ``build/views``; each timing model is within 0.010 ns of flat timing at its corner. What sign-off does not cover is listed in the integration notes (section Limitations), as for release 1.0.1.

Release 1.0.1
-------------

Release 1.0.1 of Binturong-DPU is commit ``35c6356``. Its design files (RTL, testbench, constraints, flow, sign-off configuration and scripts) equal those of commit ``74d9db2``, from which the tenth sign-off run built the chip, and the commits after it change only documents and run records. Against release 1.0 it changes the flow and no RTL:

- Every core supply pad is joined to the core ring by a strap of its own, 25 um wide on TopMetal1 or TopMetal2, which the floorplan stage draws after the grid by query of the supply pad cells. The south pads carried 0.02 to 0.06 mA before and now carry 4.17 to 5.00 mA, against 3.40 to 6.05 mA at the east and west pads. The static drop falls from 0.28% to 0.18% on VDD and from 0.25% to 0.18% on VSS.
- The route repair legalizes its new and resized cells in one procedure, shared with the antenna gate sizing, and names every cell that moves more than 20 um. The 82.3 um move of release 1.0 is ``wire18803``, a long-wire buffer in the full lane channel, and its paths keep setup margins above 6.3 ns and hold margins above 0.29 ns at every corner.
- ``make padring-drc`` checks the supply straps at the pad ring with the deck's extra rules.
- The testbench is locked with the limits, and the ``lock`` check compares both.

The tenth whole sign-off run built the chip with ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``74d9db2``, with ``build/`` empty, at the command's own thread counts (detailed route and ECO at 8 threads, ``signoff run`` with 8 jobs, the views at one thread, other stages at 4) and with the locked files beside the checkout. It ended ``SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and the project's own checks passed in the same run. ``signoff run --release`` on that layout ended ``SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The ninth run, the same command on the same commit, had passed with the same figures, and its layout was lost with its machine. The eighth run, with the first, wider straps, had failed DRC on the kit's slit rule for top metal wider than 30 um. Each run has its record in ``runs/``.

=====================================  ==================================  ==================================
figure                                 release 1.0 (seventh run)           release 1.0.1 (tenth run)
=====================================  ==================================  ==================================
setup WNS, slow / typical / fast       +0.113 / +2.746 / +3.013 ns         +0.113 / +2.746 / +3.013 ns
hold WNS func, slow / typical / fast   +0.121 / +0.218 / +0.093 ns         +0.121 / +0.218 / +0.093 ns
hold WNS shift, slow / typical / fast  +0.357 / +0.218 / +0.093 ns         +0.357 / +0.218 / +0.093 ns
slew, capacitance, fanout              0 pins over at every corner         0 pins over at every corner
clock slew                             120.5 ps at typical (at most 150)   120.5 ps at typical (at most 150)
antenna                                0 nets                              0 nets
DRC / LVS                              0 counted / 26 of 26                0 counted / 26 of 26
static IR drop                         0.28% on VDD, 0.25% on VSS          0.18% on VDD, 0.18% on VSS
largest core supply pad current        8.74 mA                             6.05 mA
power on the workload (estimate)       44.96 mW, 13.09 mW in the pads      44.96 mW, 13.09 mW in the pads
=====================================  ==================================  ==================================

The views are those of release 1.0, built again from the tenth run's layout in ``build/views``. What sign-off does not cover is listed in the integration notes (section Limitations): the recommended ``Pad.fR`` markers at the bond pads are not counted, the pad cells' own rails are outside the IR run, the SRAM timing is an abstract model, the ``clk_core`` duty cycle is a board requirement that the constraints do not time, and no test patterns or fault coverage have been made.

Release 1.0
-----------

Release 1.0 of Binturong-DPU is commit ``9cc05b8``. Its design files (RTL, constraints, flow, sign-off configuration and scripts) equal those of commit ``20e5476``, and the commits after it change only documents and run records.

Against the third whole sign-off run, which failed, the flow of release 1.0 adds:

- a setup margin of 0.5 ns, and tightened copies of the memory Liberty at placement and global route,
- a driver of its own for the loads of the ``depth_clk`` divider register other than its pad,
- a repair of slew, capacitance, setup and hold on extracted parasitics in the detailed router's session,
- the sizing of an input that the antenna diode rounds leave in violation.

These close the third run's four misses:

=====================================  ==================================  ==================================
miss                                   third run (``a7bb8fc``)             release 1.0 (seventh run)
=====================================  ==================================  ==================================
setup WNS, slow                        -0.059 ns                           +0.113 ns
depth bus hold at the pads, slow       -0.139 ns                           +1.784 ns
memory input slew                      2 pins over                         none over
antenna                                1 net                               none
=====================================  ==================================  ==================================

The seventh whole sign-off run built the chip with ``make signoff`` from a clean checkout of ``20e5476``, with ``build/`` empty, and ended ``SIGNOFF PASS binturong: 28 passed``. The project's own checks passed in the same run: flat timing through the pads at slow and fast, the scan shift simulation through all four chains, the four-state reset check, the pad order, the utilization and the supply pad currents. ``signoff run --release`` on that layout, from a checkout whose design files are the same and with the locked limits beside it, ended ``SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the lock and the record check passing. The record check compared the run with the fifth run's recorded figures, which the seventh run's match to within 1 um2 of cell area and 0.0001 mW of power.

=====================================  ========================================================
figure (seventh run)                   value
=====================================  ========================================================
setup WNS, slow / typical / fast       +0.113 / +2.746 / +3.013 ns
hold WNS func, slow / typical / fast   +0.121 / +0.218 / +0.093 ns
hold WNS shift, slow / typical / fast  +0.357 / +0.218 / +0.093 ns
slew, capacitance, fanout              0 pins over at every corner
clock slew                             120.5 ps at typical (at most 150)
antenna                                0 nets
DRC / LVS                              0 counted / 26 of 26
static IR drop                         0.28% on VDD, 0.25% on VSS
power on the workload (estimate)       44.96 mW at typical, 13.09 mW of it in the pad cells
=====================================  ========================================================

``make signoff`` built the hand-off views of the signed layout in ``build/views``: the GDS with seal ring and fill that sign-off read, the LEF abstract, Liberty timing models at slow, typical and fast (each within 0.010 ns of flat timing at its corner), the logical and the physical netlist, SPEF at slow and fast, and the SDC of both modes. The integration notes (section Hand-off views) describe them. None of them is committed.

The integration notes (section Limitations) listed what sign-off did not cover. In short: the recommended ``Pad.fR`` markers at the bond pads are not counted, the pad cells' own rails are outside the IR run, the south core supply pads carry almost no current because the core ring joins the pad ring only on the east and west, the SRAM timing is an abstract model, the ``clk_core`` duty cycle is a board requirement that the constraints do not time, and no test patterns or fault coverage have been made. The board timing sheet and the integration notes take their figures from the fifth run's layout (commit ``e079f53``), which differs from the released layout by one buffer size. The board margins were taken again on the released layout and are unchanged.
