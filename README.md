# Binturong-DPU

![Layout of the whole chip, release 1.3.1, twentieth sign-off run](runs/signoff_twentieth.png)

*Release 1.3.1's layout as the final stage of the twentieth sign-off run (commit `d6b1eb6`) drew it: the pad ring, the vote memories (green), the line-buffer memories (orange) and the routed clock nets, with signal and supply wiring hidden.*

Binturong-DPU is the depth processor of a short-range SPAD flash lidar, built as a standalone IHP SG13G2 chip. It takes the photon timestamps of a 64 x 48 SPAD sensor, compares every hit with the hits of its 5 x 5 neighbourhood and keeps the strongest coincident hit of each pixel. One vote per pixel and shot is accumulated in a four-candidate histogram held in six SRAMs. After a programmed number of shots, the leading 1 ns bin and count of each pixel are sent on a forwarded-clock depth bus. The core runs at 115 MHz, the sensor interface at 100 MHz and a serial register ring at 10 MHz. The chip has about 31,600 cells, 11 SRAM macros and 71 pads on a die of 3,762 x 1,812 um.

## Status

Release 1.3.1 is the released part: release 1.3's function, revision 2 (ID 0xB1D2), laid out again on the same die with a diode at every memory input and at every gate that a memory drives, and with the core ring's TopMetal2 nets 5 um apart. Release 1.3's GDS broke the kit's antenna rule at one memory input, counted with the memory's own wire, and its TopMetal2 spacing rule TM2.bR along the ring, and sign-off showed neither ([release notes](doc/release_notes.rst)). Its layout is the flow's route repair (variant `eco`) with the `depth_clk` tap of release 1.1.1 as a scripted stage on it (variant `depth`). The twentieth sign-off run built it with `make signoff SIGNOFF_ARGS=--record` and ended `SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, record`, the own checks passed on it, and `signoff run --release` on the same layout ended `SIGNOFF PASS binturong-depth: 32 passed; not applicable: rebuilt, levels` ([run record](runs/signoff_twentieth.rst)). The layout figures below, the board timing sheet, the integration notes and the specification's clocking section are release 1.3.1's.

Release 1.3 (commit `a44919c`, nineteenth run) had the same function and RTL.

Release 1.2 (commit `b16f8fd`, function revision 1, ID 0xB1D1) was a functional ECO on release 1.1.1's layout, signed off in the sixteenth and seventeenth runs. The patches and scripts of that ECO (`eco/rev1.mk`, `eco/rev1/`, `eco/rev1_*`, `eco/hold_nets.py`, `eco/hold_route.tcl`, `eco/wire_copy.tcl`, `signoff/binturong_rev1.toml`) and the 133 MHz speed grade's flow (`flow/grade133.mk`, `signoff/binturong_133.toml` and the `SPEED_GRADE` switches of the flow) stay in the tree, outside the build and CI. Both patch release 1.2's RTL, so they run at commit `ae12130`, where `make signoff` builds releases 1.1 to 1.2 and the grade's trials are recorded ([trials](runs/grade133_trials.rst)). Each release is built at its own commit ([release notes](doc/release_notes.rst)).

## Targets

The layout figures are those of release 1.3.1's layout from the twentieth run (`d6b1eb6`), and the function figures those of the RTL, function revision 2. Rows marked with a release give a target that that release set, measured again on release 1.3.1.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per pixel | 2.000 | bench workload run, `96d5899`; sign-off, twentieth |
| no overrun at 57.5 Mpixel/s | none | none | bench capacity run, `96d5899` |
| bench on the RTL | every run passes | 12 of 12 runs (17 of 17 items) on function revision 2 | sign-off, twentieth |
| function revision 2 | the vote of a 131-pixel shot cut in the next slot, close STATUS events, ID 0xB1D2 | passes; each of the five inputs fails on revision 1's RTL; five faults in the new logic caught | sign-off, twentieth, `faults`; test plan, section Function revisions |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | sign-off, twentieth |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (one more of each proved equivalent) | sign-off, twentieth |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | sign-off, twentieth |
| cells | about 30,000 (ceiling 60,000) | 31,573 without buffers and ties | sign-off, twentieth |
| starting utilization | 52% | 51.8% planned, 53.0% placed without repair buffers | `check_utilization.py`, twentieth |
| die | width set by the north pads, fixed at RTL freeze | 3,762 x 1,812 um (6.817 mm2), core 3,041.76 x 1,088.64 um | pad ring DRC, first (`949ac0a`); `check_pad_order.py` and sign-off, twentieth |
| setup at global route | met | +0.359 ns (flow's report, both corners loaded), no overflow | twentieth, its global route |
| detailed route | no violation, no antenna | 0 violations, 0 antenna nets, after the tap stage's route too | sign-off, twentieth |
| antenna in the GDS, with each memory's own wire and a diffusion counted from the metal that joins it | no gate over the kit's ratio of 200 (up to 220 may stand with this deck) | 0 markers; 3,802 memory diodes | `check_antenna_strict.py`, twentieth |
| TopMetal2 wide-line spacing (kit rule TM2.bR) | 5 um beside lines wider than 5 um over runs longer than 50 um | 0 markers; core ring nets 5 um apart | `check_topmetal2_space.py`, twentieth |
| tap stage, `[frozen]` against the route repair's layout | ports, logic, clock tree, placement, pins, pin order, outline kept | cells added 5 (`depth_clk_tap_buffer` and four slew buffers; the diodes are not counted), removed, resized and moved 0, 640 nets rerouted | sign-off, twentieth |
| depth bus at the pads (release 1.1.1) | hold at least +1.2 ns and setup at least +4.0 ns at slow | hold +1.421 ns, setup +4.509 ns at slow; +1.508 and +5.736 ns at fast | `flat_timing.tcl`, twentieth |
| `clk_core` high phase where the depth bus hold runs out (release 1.1.1) | at least 62% at slow | 66.3% at slow, 67.3% at fast; the board's range is 23% to 66% | `board_margins.tcl`, twentieth |
| setup, routed, all corners | met | +0.412 ns slow, +2.545 ns typical, +2.858 ns fast (func) | sign-off, twentieth |
| hold, routed, all corners | met | func +0.091, +0.096, +0.048 ns; shift +0.091, +0.096, +0.048 ns (slow, typical, fast) | sign-off, twentieth |
| electrical (slew, capacitance, fanout) | within Liberty's limits | 0 pins over at every corner | sign-off, twentieth |
| clock slew | at most 150 ps | 107.4 ps at typical | sign-off, twentieth |
| DRC on the sealed, filled GDS | clean | 0 counted, with density; the recommended `Pad.fR` markers lie inside the kit's cells and are not counted | sign-off, twentieth |
| LVS | clean | 26 of 26 | sign-off, twentieth |
| equivalence and RTL comparison | pass against the RTL | pass, 6 of 6 items each | sign-off, twentieth |
| static IR drop | 3% of 1.2 V per rail | 0.14% on VDD (1.71 mV), 0.13% on VSS (1.61 mV) | sign-off, twentieth |
| power on the workload | estimate | 36.97 mW at typical, 13.09 mW of it in the pad cells, 7.74 mW in the clock network | sign-off, twentieth |
| hold cells (release 1.1) | at most half of release 1.0.1's 2,514 | 737 | `clock_report.tcl`, twentieth |
| clock network cells (release 1.1) | at most half of release 1.0.1's 84,952 um2 | 35,972 um2, no `sg13g2_buf_16` | `clock_report.tcl`, twentieth |
| clock power (release 1.1) | at most two thirds of release 1.0.1's 15.62 mW | 7.74 mW | `clock_report.tcl`, twentieth |
| core power (release 1.1) | at least 15% below release 1.0.1's 31.87 mW | 23.88 mW (-25.1%) | sign-off, twentieth |
| `clk_core` rising-register spread (release 1.1) | at most 0.35 ns at slow | 0.406 ns, **missed** (release 1.3: 0.416 ns; release 1.0.1: 0.870 ns) | `clock_report.tcl`, twentieth |
| supply pad current | within the LEF's DC limits, every supply pad | worst core pad 4.53 mA, every south pad above 3 mA, worst I/O supply pad 1.98 mA, against 1,120 mA | `check_pad_current.py`, twentieth |
| flat timing through the pads | met | slow setup +0.412 ns, hold +0.091 ns; fast setup +2.858 ns, hold +0.048 ns; every port group met, the `ring_in` hold +0.100 ns at fast | `flat_timing.tcl`, twentieth |
| scan shift through every chain | passes, chains balanced within 5% | passes on the final netlist, chains of 1,445 to 1,446 | `scan_shift_sim.py`, twentieth |
| four-state reset check | no control output unknown after reset | passes on the final netlist, ID reads 0xB1D2 | `check_reset_x.py`, twentieth |
| pad order | north exactly as specified | pass, database and pad table | `check_pad_order.py`, twentieth |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: the model's checks, lock, design, bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make place` | synthesis, floorplan and global placement under `build/flow` |
| `make own-checks` | the project's own sign-off scripts |
| `make layout-check-cases` | the two own layout checks on small generated layouts, each bad one of which must fail |
| `make signoff` | the whole chip from a clean checkout: the route repair's layout (variant `eco`), the `depth_clk` tap on it (variant `depth`, the released layout), its sign-off, the own checks, the clock report and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views of the released layout (`SIGNOFF_VARIANT=depth`) in `build/views` |
| `make depth` | the flow to the released layout: the route repair's final database and the `depth_clk` tap stage on it, which also buffers the pins over their slew limit and puts a diode at the divider's clock inverter, finished to its GDS |
| `make depth-image` | a layout picture framed on the `depth_clk` tap's cells and wiring |
| `make clock-report` | the clock network, branch arrivals, balancing chains and hold cells of the final layout, with their workload power |
| `make clock-image` | a layout picture of the final layout's clock network (`FINAL_ODB` names the database) |
| `make pad-table` | regenerate `doc/pad_table.rst` from the routed database |
| `make route`, `make gds`, `make eco` | the back-end stages alone, each restarted only when its inputs' content changes (`eco` is the route repair's variant, on which the `depth_clk` tap runs) |

`CLOCK_PLAN` selects the clock tree and scan order. The default, `sized`, is release 1.1's plan ([trials](runs/clock_sized_trials.rst)), and `CLOCK_PLAN=flat` builds release 1.0.1's.

`make signoff` runs detailed routing and the two ECO stages with 8 threads (`ROUTE_CORES`), the `signoff run` alone with 14 jobs (`SIGNOFF_CORES_ALONE`), the views with one thread and every other flow stage with 4. `make bench` and the other single `signoff run` targets use 8 jobs (`SIGNOFF_CORES`). A run repeats exactly at the same thread counts, and each run record gives the counts it used. `build/` holds every result and is never committed.

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. The layout that `make signoff` builds is signed off only by `SIGNOFF PASS` from `signoff run signoff/binturong_depth.toml -D variant=depth`. Release 1.2 was signed off by `signoff/binturong_rev1.toml -D variant=rev1` at its own commit. `signoff/binturong.toml` is the same configuration without the `[frozen]` table and the faults, which CI runs on the RTL and the placed database.

Sign-off does not show two kinds of fault of the kit's rules in the GDS, so two own checks stand in for them on the released layout. `scripts/check_antenna_strict.py` runs the kit's antenna deck with a diffusion counted only from the metal that joins it, which also counts each memory's own wire. `scripts/check_topmetal2_space.py` runs the kit's TM2.bR without the shielding with which the kit's deck misses two wide lines side by side ([test plan](doc/test_plan.rst), section Own scripts).

## Open items

- The `clk_core` rising-register spread target of release 1.1 is missed: 0.406 ns at slow on release 1.3.1's layout. Three attempts in release 1.1 left the spread inside the large branches, whose subtrees keep long wires that the estimates before routing do not show ([trials](runs/clock_sized_trials.rst)). The target stands in `signoff/pending` under the project's own key `clk_core_spread_target`, which sign-off does not judge.
- The depth bus hold at the pads moves with the `clk_core` duty cycle, because `depth_clk` is divided on the falling edge. The board must keep the high phase within the range of the board timing sheet. The constraints time `clk_core` at 50% only. The minimum pulse widths were timed at both ends of that range by `scripts/pulse_width.tcl`.
- A START written during a running BIST is held, and DONE may then rise at the end of either test, since the ring can see BUSY fall in the few core cycles between them. Software writes START only while BUSY reads 0. The bench sees only one of the two outcomes.
- The kit's DRC deck marks the recommended exit length (`Pad.fR`, 7 um) at each of the 71 bond pads. Sign-off does not count these markers, since they lie inside the kit's cells, and clearing them needs a gap between the bond pads and the pad ring. With the deck's extra rules, `make padring-drc` also shows `Pad.d1R` and `Pad.kR` markers at the bond pads and 12 `metal1_pin_Offgrid` markers of the pad cells, with or without the supply straps.
- The platform's copy of the SRAM Liberty gives a `max_capacitance` of 6.4e-14 in pF units, which stops every repair step, so the flow reads run-time copies with the kit's 0.064 pF. The SRAM timing is an abstract model, and memory read paths are estimates.
- The supply rails inside the pad cells are not checked by the IR run or the pad current check. No test patterns are made and no fault coverage is measured.
- The repair on the routed layout holds the nets into the output pads, since the flow's mixed-corner view reads false hold misses on the forwarded `depth_clk`. Sign-off, one corner at a time, finds those outputs met.
- The locked testbench's check that `depth_clk` divides `clk_core` by two cannot fire, because the block that checks the idle depth bus in core reset clears that check's variables at every `clk_core` edge outside reset. A scratch RTL whose `depth_clk` skips one toggle at about 26 us passed `ring_registers`, a case without frames. The check that `depth_clk` starts within 3 core cycles of a core reset works.
- Of the mutant draws other than the default, seed 2 catches 13 of 20 in control logic against the bar of 14. Its one real control survivor acts only in test mode, which the locked testbench never drives, and the other six change no output (test plan, section Other mutant draws).
- The board's `clk_core` high-phase range is 23% to 66% on release 1.3.1 (release 1.3: 24% to 66%; releases 1.1.1 and 1.2: 20% to 67%). The divider clock comes earlier against the reset synchronizer's clock than on release 1.2's layout, so the divider's reset recovery, which has the high phase, runs out at 22.7% at slow, and the depth bus hold runs out at 66.3% at slow (board timing sheet, section Duty cycle). A board built for release 1.2 must check its clock source against the new range.
- The route repair judges slews on its own extraction before its last reroute, and it puts the memory diodes back on their pins' nets after its repair, so no repair sees their load. On release 1.3.1's route eight memory pins were over the flow's slew limit after it, and the tap stage buffered them from four drivers on the route's final extraction. The route repair's own miss is not mended.
- The flow's repair counts each memory diode against the fanout limit of 8, which sign-off sets aside, so the global route's repair splits memory nets from their diodes (176 on release 1.3.1), and the route repair moves them back. Two diodes stay behind as the last loads of nets of their own, each driven by a repair buffer that drives nothing else (`net17132`, `net17217`), and their pins have new diodes.
- Sign-off shows neither the antenna faults that a memory's own wire causes nor TM2.bR beside two wide lines, so two own checks stand in for them. The strict antenna deck lets a ratio up to 220 stand against the kit's 200, and the TM2.bR check runs the kit's derivation without shielding, which the kit's own deck uses.
- The divider's clock inverter sits in the full slot of the top row behind L1, so the antenna rounds cannot place a diode near it. The tap stage opens one site of the row blockage beside the slot for its diode.

Function revisions 0 and 1 (releases up to 1.2) lose the vote of pixel (0,0) of a 131-pixel shot that the next shot start cuts in the following slot, or score it with the next shot's settings, and two events of one STATUS bit less than a `ring_clk` period apart can leave the bit at 0. Function revision 2 mends both, and frames 4 to 6 of `early_end_cancellation` and the end of `status_clear_and_reset_edges` test them (test plan, section Function revisions).

## Documents

The specification with floorplan and clocking, the interface, the integration notes, the pad table, the board timing sheet, the design review, the test plan and the release notes are in [doc/](doc/index.rst). The board timing sheet, the integration notes and the specification's clocking section take their figures from release 1.3.1's layout of the twentieth run, and name the older layout where a figure was not taken again. Run records, with the pictures of each run, are in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the main figures of the three configurations (`binturong`, `binturong-depth` and `binturong-rev1`).
