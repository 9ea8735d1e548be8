# Binturong-DPU

Binturong-DPU is the depth processor of a short-range SPAD flash lidar, a standalone IHP SG13G2 chip. It takes the photon timestamps of a 64 x 48 SPAD sensor, compares every hit with the hits of its 5 x 5 neighbourhood, keeps the strongest coincident hit of each pixel and accumulates one vote per pixel and shot in a four-candidate histogram held in six SRAMs. After a programmed number of shots it sends each pixel's leading 1 ns bin and count on a forwarded-clock depth bus. The core runs at 115 MHz, the sensor interface at 100 MHz and a serial register ring at 10 MHz. The chip has about 31,600 cells, 11 SRAM macros and 71 pads.

![Wiring of release 1.1.1's depth_clk tap ECO, fifteenth sign-off run (commit 1907fc2), drawn by make depth-image: the new net from the ECO's buffer (bottom left, beside the ungated branch's balancing cells) up the channel between two line-buffer memories (green) to the divider's clock inverter in the top row under the pads, in yellow; the tap net in red; the depth output registers in the top row.](runs/signoff_fifteenth_depth.png)

![Clock network of the signed chip, thirteenth sign-off run (commit 1ef6820, release 1.1), drawn by make clock-image: clock nets and buffers in yellow over the vote memories (green), the line-buffer memories (orange) and the pad ring.](runs/signoff_thirteenth_clock.png)

The specification is in [doc/](doc/index.rst): the specification with floorplan and clocking, the interface, integration notes, the pad table, the board timing sheet, the design review and the test plan.

## Status

**The chip is signed off.** Release 1.1.1 is an ECO on release 1.1's layout that re-centres the forwarded `depth_clk` on its data. The fifteenth whole sign-off run, a clean `make signoff SIGNOFF_ARGS=--record` at commit `1907fc2` on a fresh clone with `build/` empty, at the command's own thread counts and with the locked files beside the clone, built release 1.1's layout and the ECO's and ended `SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` on release 1.1's layout and `SIGNOFF PASS binturong-depth: 30 passed; not applicable: rebuilt, levels, faults, record` on the ECO's; every own check passed on both ([run record](runs/signoff_fifteenth.rst)). `signoff run --release` on the ECO's layout, from the same clone, ended `SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, faults`. Release 1.1.1 is commit `7382e91` ([release notes](doc/release_notes.rst)); release 1.1 is commit `3bae78a`, release 1.0.1 commit `35c6356` and release 1.0 commit `9cc05b8`. `signoff/pending` holds one row of the project's own, the `clk_core` spread target of release 1.1, which sign-off does not judge.

Release 1.1.1 changes no RTL, constraint or flow stage of release 1.1, whose database `make` still builds exactly. In release 1.1 the `depth_clk` divider's clock inverter hung on a leaf of `clk_core`'s ungated branch, behind that branch's five balancing delay cells, while the depth output registers sit behind a clock gate of their own, so the depth bus hold at the pads was only +0.438 ns at slow. The ECO (`eco/depth_clk.tcl`, `make depth`, flow variant `depth`) adds one `sg13g2_buf_8`, `depth_clk_tap_buffer`, beside the last of those delay cells, on its input net `clock_balance_clk_core_45_46_net15878`, and hangs the inverter on it. Every cell of release 1.1 stays where it is, filler cells apart, which give way to the buffer and are placed again after the antenna round; the touched nets are routed again in a new detailed-route session, with one antenna round that added two diodes. Sign-off's `[frozen]` check of the ECO's configuration (`signoff/binturong_depth.toml`) against release 1.1's final database counts one cell added (the buffer; the check does not count the two diodes), none removed, resized or moved, and 537 nets rerouted, most of them neighbours that the router moved. On the ECO's layout the depth bus hold at the pads is +1.486 ns at slow and +1.524 ns at fast, and its setup +4.364 and +5.701 ns; the hold now runs out at a `clk_core` high phase of 67.1% at slow (55.0% before), and the board may run `clk_core` at 20% to 67% ([board timing sheet](doc/board_timing.rst)). The buffer's load on the balancing chain makes the 376 ungated registers 0.087 ns later at slow, which widens the `clk_core` rising spread from 0.453 to 0.526 ns and takes the worst hold at typical from +0.129 to +0.102 ns and in shift mode at slow from +0.191 to +0.162 ns; the worst setup and the functional hold at slow and fast do not move. The choice of tap and buffer, with a first build on an `sg13g2_buf_4`, is in the [ECO record](runs/eco_depth_clk.rst).

Release 1.1 takes back the area and power that release 1.0's clock tree and scan order cost. The tree buffers are sized for their loads (no `sg13g2_buf_16` is left), a buffer beside each clock gate drives its loads, whole branches are balanced below their gates and subtrees within them, and the scan chains are ordered by clock gate. Against release 1.0.1: hold cells 2,514 to 701, clock network cells 84,952 to 35,491 um2, clock power 15.63 to 7.64 mW, core power 31.87 to 23.74 mW (-25.5%), cell area 775,759 to 695,521 um2, setup at slow +0.113 to +0.206 ns. The `clk_core` rising-register spread at slow went from 0.870 to 0.453 ns, short of the 0.35 ns aimed for after three attempts. The depth bus hold at the pads fell from +1.784 to +0.438 ns at slow, which still met the board's duty-cycle range of 45% to 51%; release 1.1.1 brings it back to +1.486 ns. The twelfth run was stopped after its tree, since the routed trial of that tree showed clock slews over sign-off's limit ([run record](runs/signoff_twelfth_stopped.rst)); the eleventh, the first whole run of the sized tree, failed that limit ([run record](runs/signoff_eleventh.rst)).

Release 1.0.1 joined every core supply pad to the core ring with a strap of its own ([run record](runs/supply_pads.rst)).

Against the third run, the flow of release 1.0 gained a setup margin of 0.5 ns and tightened memory Liberty copies at placement and global route, the `depth_clk` register's own driver, a repair of slew, capacitance, setup and hold on extracted parasitics in the detailed router's session, and the sizing of an input that the antenna diode rounds leave in violation. Those closed its four misses: setup at slow (-0.059 ns, +0.113 ns in release 1.0), the depth bus hold at its pads (-0.139 ns, +1.784 ns in release 1.0), two memory input slews (now none over) and one antenna ratio (now none).

**RTL freeze** is at commit `0d85375`, where `rtl/` last changed. The die is fixed at 3,762 x 1,812 um (6.817 mm2), which the limits hold as a goal, its width set by the 39 north pads with two 1 um fillers for the pad-ring DRC; the core is 3,041.76 x 1,088.64 um (3.311 mm2, 288 rows) from 52% starting utilization.

The figures below are those of the released layout, release 1.1.1's (the ECO's), from the fifteenth run at commit `1907fc2`, unless the row says otherwise; release 1.1's layout, built and signed off in the same run, keeps the thirteenth run's figures ([run record](runs/signoff_fifteenth.rst)).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per pixel | 2.000 | bench workload run, `96d5899`; sign-off, fifteenth |
| no overrun at 57.5 Mpixel/s | none | none | bench capacity run, `96d5899` |
| bench on the RTL | every run passes | 17 of 17 items | sign-off, fifteenth (`1907fc2`, clean checkout) |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | sign-off, fifteenth |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (one more of each proved equivalent) | sign-off, fifteenth |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | sign-off, fifteenth |
| cells | about 30,000 (ceiling 60,000) | 31,559 without buffers and ties | sign-off, fifteenth |
| starting utilization | 52% | 51.8% planned, 53.0% placed without repair buffers | `check_utilization.py`, sign-off, fifteenth |
| die | width set by the north pads | 3,762 x 1,812 um (6.817 mm2), core 3,041.76 x 1,088.64 um | pad ring DRC, first (`949ac0a`) |
| setup at global route | met | +0.505 ns (flow's report, both corners loaded), no overflow | sign-off, fifteenth, its global route |
| detailed route | no violation, no antenna | 0 violations, 0 antenna nets, after the ECO's route too | sign-off, fifteenth |
| ECO, `[frozen]` against release 1.1 (release 1.1.1) | ports, logic, clock tree, placement, pins, pin order, outline kept | cells added 1 (`depth_clk_tap_buffer`; and the diodes `ANTENNA_137`, `ANTENNA_138`, which the check does not count), removed, resized and moved 0, 537 nets rerouted | sign-off, fifteenth |
| depth bus at the pads (release 1.1.1) | hold at least +1.2 ns and setup at least +4.0 ns at slow | hold +1.486 ns, setup +4.364 ns at slow; +1.524 and +5.701 ns at fast (release 1.1: +0.438 / +5.313, +1.113 / +6.072) | `board_margins.tcl`, sign-off, fifteenth |
| `clk_core` high phase where the depth bus hold runs out (release 1.1.1) | at least 62% at slow | 67.1% at slow, 67.5% at fast (release 1.1: 55.0%); the board's range is 20% to 67% | `board_margins.tcl`, sign-off, fifteenth |
| setup, routed, all corners | met | +0.206 ns slow, +2.512 ns typical, +2.830 ns fast (func) | sign-off, fifteenth |
| hold, routed, all corners | met | func +0.134, +0.102, +0.051 ns; shift +0.162, +0.102, +0.051 ns (slow, typical, fast) | sign-off, fifteenth |
| electrical (slew, capacitance, fanout) | within Liberty's limits | 0 pins over at every corner | sign-off, fifteenth |
| clock slew | at most 150 ps | 106.9 ps at typical | sign-off, fifteenth |
| DRC on the sealed, filled GDS | clean | 0 counted, with density; the recommended `Pad.fR` markers lie inside the kit's cells and are not counted | sign-off, fifteenth |
| LVS | clean | 26 of 26 | sign-off, fifteenth |
| equivalence and RTL comparison | pass against the RTL | pass, 6 of 6 items each | sign-off, fifteenth |
| static IR drop | 3% of 1.2 V per rail | 0.14% on VDD (1.66 mV), 0.13% on VSS (1.55 mV) | sign-off, fifteenth |
| power on the workload | estimate | 36.86 mW at typical, 13.09 mW of it in the pad cells, 7.67 mW in the clock network | sign-off, fifteenth |
| hold cells (release 1.1) | at most half of release 1.0.1's 2,514 | 701 | `clock_report.tcl`, sign-off, fifteenth |
| clock network cells (release 1.1) | at most half of release 1.0.1's 84,952 um2 | 35,515 um2 with the ECO's buffer (release 1.1: 35,491 um2), no `sg13g2_buf_16` | `clock_report.tcl`, sign-off, fifteenth |
| clock power (release 1.1) | at most two thirds of release 1.0.1's 15.62 mW | 7.67 mW (release 1.1: 7.64 mW) | sign-off, fifteenth |
| core power (release 1.1) | at least 15% below release 1.0.1's 31.87 mW | 23.77 mW (-25.4%; release 1.1: 23.74 mW) | sign-off, fifteenth |
| `clk_core` rising-register spread (release 1.1) | at most 0.35 ns at slow | 0.526 ns, **missed** (release 1.1: 0.453 ns; release 1.0.1: 0.870 ns) | `clock_report.tcl`, sign-off, fifteenth |
| supply pad current | within the LEF's DC limits, every supply pad | worst core pad 4.52 mA, every south pad above 3 mA, worst I/O supply pad 1.98 mA, against 1,120 mA | `check_pad_current.py`, sign-off, fifteenth |
| flat timing through the pads | met | slow setup +0.206 ns, hold +0.134 ns; fast setup +2.830 ns, hold +0.051 ns; every port group met, the depth bus hold +1.486 ns at slow | `flat_timing.tcl`, sign-off, fifteenth |
| scan shift through every chain | passes | passes on the routed netlist, chains of 1,443 to 1,444 | `scan_shift_sim.py`, sign-off, fifteenth |
| pad order | north exactly as specified | pass, database and pad table | `check_pad_order.py`, sign-off, fifteenth |

Run records are in [runs/](runs/runs.rst); `runs/signoff.csv` holds the main figures of both configurations of the fifteenth run (names `binturong` and `binturong-depth`), written by `make signoff SIGNOFF_ARGS=--record`. The board timing sheet, the integration notes and the specification's clocking section take their figures from the ECO's layout of the fifteenth run; the integration notes and the test plan name the older layout where a figure was not taken again.

## Open items

Nothing fails sign-off. Beyond it:

- The kit's DRC deck marks the recommended exit length (`Pad.fR`, 7 um) at each of the 71 places where a bond pad abuts its I/O pad. Sign-off does not count these markers, since they lie inside the kit's cells; clearing them needs a gap between the bond pads and the pad ring. With the deck's extra rules, `make padring-drc` also shows the recommended `Pad.d1R` and `Pad.kR` markers at the bond pads and 12 `metal1_pin_Offgrid` markers of the pad cells, with or without the supply straps.
- The `clk_core` rising-register spread target of release 1.1, 0.35 ns at slow, is missed: 0.453 ns on the thirteenth run's layout, and 0.526 ns on release 1.1.1's, where the ECO buffer's load makes the ungated branch 0.087 ns later. Three attempts missed it in release 1.1 (the eleventh run's branch balancing and leaf trim, 0.591 ns; trial H's gate buffers and subtree balancing, 0.476 ns; a leaf trim on the routed layout, stopped at 228 delay cells). What is left lies inside the large branches, whose subtrees keep long wires that the estimates before routing do not show ([trials](runs/clock_sized_trials.rst)). It stands in `signoff/pending` under a key of the project's own, `clk_core_spread_target`.
- The depth bus hold at the pads moves with the `clk_core` duty cycle (`depth_clk` is divided on the falling edge). On the ECO's layout it holds up to a high phase of 67.1% at slow, and at the low end the divider's reset recovery keeps +0.081 ns at 20%; the board timing sheet asks for 20% to 67%. The constraints time `clk_core` at 50% only, and pulse widths were not timed away from 50%.
- The platform's copy of the SRAM Liberty gives a `max_capacitance` of 6.4e-14 in pF units, which stops every repair step; the flow reads run-time copies with 0.064 pF. The kit's own file gives 0.064. The SRAM timing is an abstract model, so memory read paths are estimates.
- The supply rails inside the pad cells are not checked by the IR run or the pad current check. No test patterns are made and no fault coverage is measured.
- The repair on the routed layout holds the nets into the output pads, since the flow's mixed-corner view reads false hold misses on the forwarded `depth_clk`; sign-off, one corner at a time, finds those outputs met.

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/binturong.toml` (release 1.1's layout) and `signoff run signoff/binturong_depth.toml -D variant=depth` (the ECO's layout, release 1.1.1) signs the chip off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: the model's checks, lock, design, bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make place` | synthesis, floorplan and global placement under `build/flow` |
| `make own-checks` | the project's own sign-off scripts |
| `make signoff` | the whole chip from a clean checkout to release 1.1's GDS with seal ring and fill (the route repair's variant `eco`) and to the `depth_clk` tap ECO's (variant `depth`), then `signoff run signoff/binturong.toml` on the first and `signoff run signoff/binturong_depth.toml` on the second, side by side, the own checks on each, the clock report and the hand-off views of the ECO's layout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` for both) |
| `make views` | the hand-off views of the released layout, the ECO's (`SIGNOFF_VARIANT=depth`), in `build/views` |
| `make depth` | the `depth_clk` tap ECO on release 1.1's final database, finished to its GDS (variant `depth`) |
| `make depth-image` | a layout picture framed on the ECO's wiring |
| `make clock-report` | the clock network, branch arrivals, chains of balancing cells with their reasons and hold cells of the final layout, with sign-off's workload power of each cell (also run by `make signoff`) |
| `make clock-image` | a layout picture of the final layout's clock network in its own colour (`FINAL_ODB` names the database) |
| `make pad-table` | regenerate `doc/pad_table.rst` from the routed database |
| `make route`, `make gds`, `make eco` | the back-end stages alone, each restarted only when its inputs' content changes (`eco` is the route repair's variant, release 1.1's final layout) |

`CLOCK_PLAN` selects the clock tree and scan order. The default, `sized`, sizes the tree buffers for their loads, puts a buffer beside each clock gate, gives registers far from their tree buffer a buffer of their own, fixes the top row's clock buffers beside their registers, balances whole branches below their gates and the subtrees within them, clocks the vote memories ahead of their registers and orders the scan chains by clock gate ([trials](runs/clock_sized_trials.rst)). It is release 1.1's plan. `CLOCK_PLAN=flat` builds release 1.0.1's tree and scan order.

`make signoff` runs detailed routing, the route repair's ECO stage and the `depth_clk` tap ECO with 8 threads (`ROUTE_CORES`), the two `signoff run`s side by side with 7 jobs each (`SIGNOFF_PAIR_CORES`), the views with one thread and every other flow stage with 4. `make bench` and the other single `signoff run` targets use 8 jobs (`SIGNOFF_CORES`). A run repeats exactly at the same thread counts, and each run record gives the counts it used.

`build/` holds every result and is never committed.
