# Binturong-DPU

Binturong-DPU is the depth processor of a short-range SPAD flash lidar, a standalone IHP SG13G2 chip. It takes the photon timestamps of a 64 x 48 SPAD sensor, compares every hit with the hits of its 5 x 5 neighbourhood, keeps the strongest coincident hit of each pixel and accumulates one vote per pixel and shot in a four-candidate histogram held in six SRAMs. After a programmed number of shots it sends each pixel's leading 1 ns bin and count on a forwarded-clock depth bus. The core runs at 115 MHz, the sensor interface at 100 MHz and a serial register ring at 10 MHz. The chip has about 31,600 cells, 11 SRAM macros and 71 pads.

![Floorplan view of the routed chip of the third sign-off run (commit a7bb8fc): vote memories (green), line-buffer memories (orange), cell bands and the routed clock nets](runs/route_fourth.png)

The specification is in [doc/](doc/index.rst): the specification with floorplan and clocking, the interface, integration notes, the pad table, the board timing sheet, the design review and the test plan.

## Status

The design is not signed off. The third whole sign-off run was a clean `make signoff` at commit `a7bb8fc`, on a fresh clone with `build/` empty, and ended `SIGNOFF FAIL binturong (not signed off): 24 passed; failed: antenna, slack, clocks; open: electrical` ([run record](runs/signoff_third.rst)). The three misses of the second run are closed on that layout: the shift-mode hold at fast (now +0.086 ns), the clock slew (124.0 ps against 150) and ten of the twelve memory input slews. Their stale rows in the old pending list failed `slack` and `clocks`. Four misses are left, each in [signoff/pending](signoff/pending) with its figure and cause; with that list, `slack`, `electrical` and `antenna` read OPEN and `clocks` passes on the same layout, and DRC and LVS passed in the whole run:

- setup at slow, -0.059 ns on one endpoint (vote lane 1, `update_bin[1]` to `write_data[2]`);
- hold of the depth bus at its pads at slow, -0.139 ns (`depth_data[4]`, 2 of 11 outputs), since the `depth_clk` register's output net also runs to logic 200 um away;
- slew on 2 memory input pins at slow, 0.613 and 0.600 ns against 0.595 ns;
- one antenna ratio, 322 against 200, at the `depth_clk` register's reset pin.

The flow has changed since that run (commit `4affa2d`): the `depth_clk` register drives only its pad, and each top-row register has three free sites beside it for a diode. At global route this moved the depth bus hold on that path from +0.157 to +1.765 ns (estimates); it has not been routed, so a clean `make signoff` now builds a layout different from the one measured. Release 1.0 has not been made, since closure has not ended.

**RTL freeze** is at commit `0d85375`, where `rtl/` last changed. The die is fixed at 3,762 x 1,812 um (6.817 mm2), which the limits now hold as a goal, its width set by the 39 north pads with two 1 um fillers for the pad-ring DRC; the core is 3,041.76 x 1,088.64 um (3.311 mm2, 288 rows) from 52% starting utilization. From here an RTL change needs a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per pixel | 2.000 | bench workload run, `96d5899` |
| no overrun at 57.5 Mpixel/s | none | none | bench capacity run, `96d5899` |
| bench on the RTL | every run passes | 12 of 12 | sign-off, third (`a7bb8fc`, clean checkout) |
| bench on the synthesized and final netlists | every run passes | 24 of 24, on both netlists | sign-off, third |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, third |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | sign-off, third |
| cells | about 30,000 (ceiling 60,000) | 31,559 without buffers and ties | synthesis, first (`0d85375`) |
| starting utilization | 52% | 51.8% planned, 53.1% placed without repair buffers | `check_utilization.py`, sign-off, third |
| die | width set by the north pads | 3,762 x 1,812 um (6.817 mm2), core 3,041.76 x 1,088.64 um | pad ring DRC, first (`949ac0a`) |
| setup and hold after the clock tree | met | setup +0.345 ns, hold +0.150 ns at slow, +0.116 ns at fast (one corner at a time, estimated parasitics) | sign-off, third, its tree stage |
| setup at global route | met | +0.330 ns slow, hold +0.157 ns slow and +0.150 ns fast, no overflow (one corner at a time) | sign-off, third, its global route |
| detailed route | no violation, no antenna | 0 violations; 1 antenna net left after three rounds | sign-off, third (first pass 2,854 s at 12 threads) |
| setup, routed, all corners | met | -0.059 ns at slow on 1 of 13,131 endpoints (func), +2.385 ns typical, +2.792 ns fast | sign-off, third |
| hold, routed, all corners | met | func: depth bus outputs -0.139 ns at slow (2 of 11), +0.218 ns typical, +0.086 ns fast; shift +0.337, +0.218 and +0.086 ns | sign-off, third |
| electrical (slew, capacitance, fanout) | within Liberty's limits | slew: 2 memory input pins over at slow (worst 0.613 ns against 0.595), none at typical and fast; capacitance and fanout met | sign-off, third |
| clock slew | at most 150 ps | 124.0 ps at typical | sign-off, third |
| DRC on the sealed, filled GDS | clean | 0 counted, with density; the deck's 899 markers of the recommended `Pad.fR` rule where each bond pad meets its I/O cell lie inside the kit's black boxes and are not counted | sign-off, third |
| LVS | clean | 26 of 26 | sign-off, third |
| static IR drop | 3% of 1.2 V per rail | 0.28% on VDD (3.37 mV), 0.23% on VSS (2.80 mV) | sign-off, third |
| power on the workload | estimate | 45.06 mW at typical, 13.12 mW of it in the pad cells | sign-off, third |
| supply pad current | within the LEF's DC limits, every supply pad | worst core pad 8.76 mA, worst I/O supply pad 1.98 mA, against 1,120 mA (26.61 mA per core rail, 3.96 mA per I/O rail) | `check_pad_current.py`, sign-off, third |
| flat timing through the pads | met | slow setup -0.059 ns, hold -0.139 ns (depth bus); fast setup +2.792 ns, hold +0.086 ns; every other port group met | `flat_timing.tcl`, sign-off, third |
| scan shift through every chain | passes | passes on the routed netlist, chains of 1,443 to 1,444 | `scan_shift_sim.py`, sign-off, third |
| pad order | north exactly as specified | pass, database and pad table | `check_pad_order.py`, sign-off, third |

Run records are in [runs/](runs/runs.rst); `runs/signoff.csv` holds the main figures of the third run, written by `make signoff SIGNOFF_ARGS=--record`.

## Open items

Every item that `signoff run` fails stands in `signoff/pending` with its figure and cause. Beyond those:

- Timing repair on the routed layout is not part of the flow. The detailed router could not read back the routed database after filler cells and the ECO stage's fixes (DRT-1010 on its own pin stubs, then 480,821 violations after those nets were cleared; `runs/eco_repair_trial.rst`). A plain re-read of the database before filler cells raised no DRT-1010 but counted 376 spacing violations on untouched routes, which were not analysed. All four misses of the third run are small enough for such a round.
- The flow at `4affa2d` (the `depth_clk` register's own driver, free sites for diodes beside the top-row registers) was judged at global route only. The setup path in vote lane 1 and the two memory input slews have no fix yet; the global-route estimate read +0.33 ns of setup and no memory pin over, so the margins of the flow's repair do not cover the drift on those nets.
- The depth bus hold at the pads moves with the `clk_core` duty cycle (`depth_clk` is divided on the falling edge). The board timing sheet asks for a high phase of 45% to 51%; on the third run's layout no high phase above 48.4% meets the hold at slow. The constraints time `clk_core` at 50% only.
- The kit's DRC deck marks the recommended exit length (`Pad.fR`, 7 um) at each of the 71 places where a bond pad abuts its I/O pad. Sign-off does not count these markers, since they lie inside the kit's cells; clearing them needs a gap between the bond pads and the pad ring.
- One mutant survives because it cannot be seen at the pins (the test plan gives the reason).
- The platform's copy of the SRAM Liberty gives a `max_capacitance` of 6.4e-14 in pF units, which stops every repair step; the flow reads run-time copies with 0.064 pF. The kit's own file gives 0.064.
- The south core supply pads carry 0.02 to 0.06 mA in the IR run, against 5.6 to 8.8 mA at the east and west pads; this was not analysed.
- Release 1.0 (`signoff run --release`, release notes, tag) waits for the end of closure.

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
