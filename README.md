# Binturong-DPU

Binturong-DPU is the depth processor of a short-range SPAD flash lidar, a standalone IHP SG13G2 chip. It takes the photon timestamps of a 64 x 48 SPAD sensor, compares every hit with the hits of its 5 x 5 neighbourhood, keeps the strongest coincident hit of each pixel and accumulates one vote per pixel and shot in a four-candidate histogram held in six SRAMs. After a programmed number of shots it sends each pixel's leading 1 ns bin and count on a forwarded-clock depth bus. The core runs at 115 MHz, the sensor interface at 100 MHz and a serial register ring at 10 MHz. The chip has about 31,600 cells, 11 SRAM macros and 71 pads.

![Floorplan view of the signed chip, seventh sign-off run (commit 20e5476): vote memories (green), line-buffer memories (orange), cell bands and the routed clock nets](runs/signoff_seventh.png)

The specification is in [doc/](doc/index.rst): the specification with floorplan and clocking, the interface, integration notes, the pad table, the board timing sheet, the design review and the test plan.

## Status

**The chip is signed off.** The seventh whole sign-off run, a clean `make signoff` at commit `20e5476` on a fresh clone with `build/` empty and an empty pending list, ended `SIGNOFF PASS binturong: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`, and every own check passed ([run record](runs/signoff_seventh.rst)). `signoff run --release` on the same layout, from the working checkout at `bac10bc` (design files equal to `20e5476`) with its locked files beside it, ended `SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with `lock` and `record` passing ([release notes](doc/release_notes.rst)). Release 1.0 is the commit tagged `v1.0`; its design files equal those of `20e5476`, and the later commits change only documents and run records. `signoff/pending` is empty.

Against the third run, the flow gained a setup margin of 0.5 ns and tightened memory Liberty copies at placement and global route, the `depth_clk` register's own driver, a repair of slew, capacitance, setup and hold on extracted parasitics in the detailed router's session, and the sizing of an input that the antenna diode rounds leave in violation. Those closed its four misses: setup at slow (-0.059 ns, now +0.113 ns), the depth bus hold at its pads (-0.139 ns, now +1.784 ns), two memory input slews (now none over) and one antenna ratio (now none).

**RTL freeze** is at commit `0d85375`, where `rtl/` last changed. The die is fixed at 3,762 x 1,812 um (6.817 mm2), which the limits hold as a goal, its width set by the 39 north pads with two 1 um fillers for the pad-ring DRC; the core is 3,041.76 x 1,088.64 um (3.311 mm2, 288 rows) from 52% starting utilization.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per pixel | 2.000 | bench workload run, `96d5899`; sign-off, seventh |
| no overrun at 57.5 Mpixel/s | none | none | bench capacity run, `96d5899` |
| bench on the RTL | every run passes | 17 of 17 items | sign-off, seventh (`20e5476`, clean checkout) |
| bench on the synthesized and final netlists | every run passes | 24 of 24 | sign-off, seventh |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (one more of each proved equivalent) | sign-off, seventh |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | sign-off, seventh |
| cells | about 30,000 (ceiling 60,000) | 31,559 without buffers and ties | sign-off, seventh |
| starting utilization | 52% | 51.8% planned, 53.0% placed without repair buffers | `check_utilization.py`, sign-off, seventh |
| die | width set by the north pads | 3,762 x 1,812 um (6.817 mm2), core 3,041.76 x 1,088.64 um | pad ring DRC, first (`949ac0a`) |
| setup at global route | met | +0.166 ns (flow's report, both corners loaded), no overflow | sign-off, seventh, its global route |
| detailed route | no violation, no antenna | 0 violations, 0 antenna nets (one `buf_1` sized to `buf_2`) | sign-off, seventh |
| setup, routed, all corners | met | +0.113 ns slow, +2.746 ns typical, +3.013 ns fast (func) | sign-off, seventh |
| hold, routed, all corners | met | func +0.121, +0.218, +0.093 ns; shift +0.357, +0.218, +0.093 ns (slow, typical, fast); depth bus at its pads +1.784 ns at slow | sign-off, seventh |
| electrical (slew, capacitance, fanout) | within Liberty's limits | 0 pins over at every corner | sign-off, seventh |
| clock slew | at most 150 ps | 120.5 ps at typical | sign-off, seventh |
| DRC on the sealed, filled GDS | clean | 0 counted, with density; the recommended `Pad.fR` markers lie inside the kit's cells and are not counted | sign-off, seventh |
| LVS | clean | 26 of 26 | sign-off, seventh |
| static IR drop | 3% of 1.2 V per rail | 0.28% on VDD (3.36 mV), 0.25% on VSS (2.95 mV) | sign-off, seventh |
| power on the workload | estimate | 44.96 mW at typical, 13.09 mW of it in the pad cells | sign-off, seventh |
| supply pad current | within the LEF's DC limits, every supply pad | worst core pad 8.74 mA, worst I/O supply pad 1.98 mA, against 1,120 mA | `check_pad_current.py`, sign-off, seventh |
| flat timing through the pads | met | slow setup +0.113 ns, hold +0.121 ns; fast setup +3.013 ns, hold +0.093 ns; every port group met | `flat_timing.tcl`, sign-off, seventh |
| scan shift through every chain | passes | passes on the routed netlist, chains of 1,443 to 1,444 | `scan_shift_sim.py`, sign-off, seventh |
| pad order | north exactly as specified | pass, database and pad table | `check_pad_order.py`, sign-off, seventh |

Run records are in [runs/](runs/runs.rst); `runs/signoff.csv` holds the main figures of the seventh run, written by `make signoff SIGNOFF_ARGS=--record`. The board timing sheet and the integration notes take their figures from the fifth run's layout (`e079f53`), which differs from the seventh's only by that one buffer; the board margins and sign-off's figures are the same on both, apart from power in the fourth decimal.

## Open items

Nothing fails sign-off. Beyond it:

- The kit's DRC deck marks the recommended exit length (`Pad.fR`, 7 um) at each of the 71 places where a bond pad abuts its I/O pad. Sign-off does not count these markers, since they lie inside the kit's cells; clearing them needs a gap between the bond pads and the pad ring.
- The south core supply pads carry 0.02 to 0.06 mA in the IR run, against 5.6 to 8.7 mA at the east and west pads, because the core ring joins the pad ring only on the east and west sides ([run record](runs/supply_pads.rst)). Straps from the ring's south and north edges would need a new floorplan and DRC, and were not made.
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
| `make pad-table` | regenerate `doc/pad_table.rst` from the routed database |
| `make route`, `make gds`, `make eco` | the back-end stages alone, each restarted only when its inputs' content changes |

`build/` holds every result and is never committed.
