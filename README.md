# Binturong-DPU

Binturong-DPU is the depth processor of a short-range SPAD flash lidar, a standalone IHP SG13G2 chip. It takes the photon timestamps of a 64 x 48 SPAD sensor, compares every hit with the hits of its 5 x 5 neighbourhood, keeps the strongest coincident hit of each pixel and accumulates one vote per pixel and shot in a four-candidate histogram held in six SRAMs. After a programmed number of shots it sends each pixel's leading 1 ns bin and count on a forwarded-clock depth bus. The core runs at 115 MHz, the sensor interface at 100 MHz and a serial register ring at 10 MHz. The chip has about 31,600 cells, 11 SRAM macros and 71 pads.

![Floorplan view of the signed chip, seventh sign-off run (commit 20e5476): vote memories (green), line-buffer memories (orange), cell bands and the routed clock nets. The tenth run's picture is the same file byte for byte, since the view hides the supply wiring where the two layouts differ.](runs/signoff_seventh.png)

The specification is in [doc/](doc/index.rst): the specification with floorplan and clocking, the interface, integration notes, the pad table, the board timing sheet, the design review and the test plan.

## Status

**The chip is signed off.** The tenth whole sign-off run, a clean `make signoff SIGNOFF_ARGS=--record` at commit `74d9db2` on a fresh clone with `build/` empty, at the command's own thread counts and with the locked files beside the clone, ended `SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every own check passed ([run record](runs/signoff_tenth.rst)). `signoff run --release` on the same layout, from the same clone, ended `SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Release 1.0.1 is commit `35c6356` ([release notes](doc/release_notes.rst)); release 1.0 is commit `9cc05b8`. `signoff/pending` is empty.

Release 1.0.1 joins every core supply pad to the core ring with a strap of its own. The south pads carried 0.02 to 0.06 mA before and now carry a share like the east and west pads ([run record](runs/supply_pads.rst)). The eighth run, with straps up to 60 um wide, failed DRC on the kit's slit rule for top metal wider than 30 um ([run record](runs/signoff_eighth.rst)), and the straps are now 25 um wide. The ninth run, the same command on the same commit as the tenth, passed with the same figures, but its layout and the log of the release run on it were lost with its machine ([run record](runs/signoff_ninth.rst)). The testbench is locked with the limits, and `lock` compares both.

Against the third run, the flow of release 1.0 gained a setup margin of 0.5 ns and tightened memory Liberty copies at placement and global route, the `depth_clk` register's own driver, a repair of slew, capacitance, setup and hold on extracted parasitics in the detailed router's session, and the sizing of an input that the antenna diode rounds leave in violation. Those closed its four misses: setup at slow (-0.059 ns, now +0.113 ns), the depth bus hold at its pads (-0.139 ns, now +1.784 ns), two memory input slews (now none over) and one antenna ratio (now none).

**RTL freeze** is at commit `0d85375`, where `rtl/` last changed. The die is fixed at 3,762 x 1,812 um (6.817 mm2), which the limits hold as a goal, its width set by the 39 north pads with two 1 um fillers for the pad-ring DRC; the core is 3,041.76 x 1,088.64 um (3.311 mm2, 288 rows) from 52% starting utilization.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per pixel | 2.000 | bench workload run, `96d5899`; sign-off, tenth |
| no overrun at 57.5 Mpixel/s | none | none | bench capacity run, `96d5899` |
| bench on the RTL | every run passes | 17 of 17 items | sign-off, tenth (`74d9db2`, clean checkout) |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | sign-off, tenth |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (one more of each proved equivalent) | sign-off, tenth |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | sign-off, tenth |
| cells | about 30,000 (ceiling 60,000) | 31,559 without buffers and ties | sign-off, tenth |
| starting utilization | 52% | 51.8% planned, 53.0% placed without repair buffers | `check_utilization.py`, sign-off, tenth |
| die | width set by the north pads | 3,762 x 1,812 um (6.817 mm2), core 3,041.76 x 1,088.64 um | pad ring DRC, first (`949ac0a`) |
| setup at global route | met | +0.166 ns (flow's report, both corners loaded), no overflow | sign-off, tenth, its global route |
| detailed route | no violation, no antenna | 0 violations, 0 antenna nets (one `buf_1` sized to `buf_2`) | sign-off, tenth |
| setup, routed, all corners | met | +0.113 ns slow, +2.746 ns typical, +3.013 ns fast (func) | sign-off, tenth |
| hold, routed, all corners | met | func +0.121, +0.218, +0.093 ns; shift +0.357, +0.218, +0.093 ns (slow, typical, fast); depth bus at its pads +1.784 ns at slow | sign-off, tenth |
| electrical (slew, capacitance, fanout) | within Liberty's limits | 0 pins over at every corner | sign-off, tenth |
| clock slew | at most 150 ps | 120.5 ps at typical | sign-off, tenth |
| DRC on the sealed, filled GDS | clean | 0 counted, with density; the recommended `Pad.fR` markers lie inside the kit's cells and are not counted | sign-off, tenth |
| LVS | clean | 26 of 26 | sign-off, tenth |
| static IR drop | 3% of 1.2 V per rail | 0.18% on VDD (2.12 mV), 0.18% on VSS (2.21 mV) | sign-off, tenth |
| power on the workload | estimate | 44.96 mW at typical, 13.09 mW of it in the pad cells | sign-off, tenth |
| supply pad current | within the LEF's DC limits, every supply pad | worst core pad 6.05 mA, every south pad above 4 mA, worst I/O supply pad 1.98 mA, against 1,120 mA | `check_pad_current.py`, sign-off, tenth |
| flat timing through the pads | met | slow setup +0.113 ns, hold +0.121 ns; fast setup +3.013 ns, hold +0.093 ns; every port group met | `flat_timing.tcl`, sign-off, tenth |
| scan shift through every chain | passes | passes on the routed netlist, chains of 1,443 to 1,444 | `scan_shift_sim.py`, sign-off, tenth |
| pad order | north exactly as specified | pass, database and pad table | `check_pad_order.py`, sign-off, tenth |

Run records are in [runs/](runs/runs.rst); `runs/signoff.csv` holds the main figures of the tenth run, written by `make signoff SIGNOFF_ARGS=--record`. The tenth run repeated the seventh run's placement, tree, routes and repairs, and sign-off's figures of the two are the same apart from the supply pad currents and the IR drop. The board timing sheet and the integration notes take their figures from the fifth run's layout (`e079f53`), which differs from the tenth's by that one buffer and the supply pad straps; `board_margins.tcl` on the tenth run's final netlist and SPEF gives every margin of the sheet unchanged.

## Open items

Nothing fails sign-off. Beyond it:

- The kit's DRC deck marks the recommended exit length (`Pad.fR`, 7 um) at each of the 71 places where a bond pad abuts its I/O pad. Sign-off does not count these markers, since they lie inside the kit's cells; clearing them needs a gap between the bond pads and the pad ring. With the deck's extra rules, `make padring-drc` also shows the recommended `Pad.d1R` and `Pad.kR` markers at the bond pads and 12 `metal1_pin_Offgrid` markers of the pad cells, with or without the supply straps.
- The depth bus hold at the pads moves with the `clk_core` duty cycle (`depth_clk` is divided on the falling edge). On the fifth run's layout it holds up to a high phase of 70.5% at slow; the board timing sheet asks for 45% to 51%. The constraints time `clk_core` at 50% only.
- The platform's copy of the SRAM Liberty gives a `max_capacitance` of 6.4e-14 in pF units, which stops every repair step; the flow reads run-time copies with 0.064 pF. The kit's own file gives 0.064. The SRAM timing is an abstract model, so memory read paths are estimates.
- The supply rails inside the pad cells are not checked by the IR run or the pad current check. No test patterns are made and no fault coverage is measured.
- The repair on the routed layout holds the nets into the output pads, since the flow's mixed-corner view reads false hold misses on the forwarded `depth_clk`; sign-off, one corner at a time, finds those outputs met.

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/binturong.toml` signs the chip off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: the model's checks, lock, design, bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make place` | synthesis, floorplan and global placement under `build/flow` |
| `make own-checks` | the project's own sign-off scripts |
| `make signoff` | the whole chip from a clean checkout to the GDS with seal ring and fill and its ECO, then `signoff run signoff/binturong.toml` on that layout, the own checks and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views of the signed layout in `build/views` |
| `make clock-report` | the clock network, branch arrivals and hold cells of the final layout, with sign-off's workload power of each cell (also run by `make signoff`) |
| `make clock-image` | a layout picture of the final layout's clock network in its own colour (`FINAL_ODB` names the database; the signed layout is the ECO variant's) |
| `make pad-table` | regenerate `doc/pad_table.rst` from the routed database |
| `make route`, `make gds`, `make eco` | the back-end stages alone, each restarted only when its inputs' content changes |

`CLOCK_PLAN` selects the clock tree and scan order. The default, `sized`, sizes the tree buffers for their loads, puts a buffer beside each clock gate, balances whole branches below their gates and the subtrees within them, clocks the vote memories ahead of their registers and orders the scan chains by clock gate ([trials](runs/clock_sized_trials.rst)). `CLOCK_PLAN=flat` builds release 1.0.1's tree and scan order.

`make signoff` runs detailed routing and the ECO stage with 8 threads (`ROUTE_CORES`), `signoff run` with 8 jobs (`SIGNOFF_CORES`), the views with one thread and every other flow stage with 4. A run repeats exactly at the same thread counts, and each run record gives the counts it used.

`build/` holds every result and is never committed.
