# Binturong-DPU

Binturong-DPU is the depth processor of a short-range SPAD flash lidar, a standalone IHP SG13G2 chip. It takes the photon timestamps of a 64 x 48 SPAD sensor, compares every hit with the hits of its 5 x 5 neighbourhood, keeps the strongest coincident hit of each pixel and accumulates one vote per pixel and shot in a four-candidate histogram held in six SRAMs. After a programmed number of shots it sends each pixel's leading 1 ns bin and count on a forwarded-clock depth bus. The core runs at 115 MHz, the sensor interface at 100 MHz and a serial register ring at 10 MHz. The chip has about 31,600 cells, 11 SRAM macros and 71 pads.

![Placed chip, first placement run](runs/place_first.png)

The specification is in [doc/](doc/index.rst): the specification with floorplan and clocking, the interface, integration notes, the pad table, the board timing sheet, the design review and the test plan.

## Status

The design is not signed off. The RTL, testbench, reference model, constraints and the flow through global placement are complete and run in continuous integration. The clock tree and global routing have run on the first placement; detailed routing, the GDS with seal ring and fill, and the whole sign-off run have not yet run to the end. The RTL is not frozen.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per pixel | 2.000 | bench workload run, `96d5899` |
| no overrun at 57.5 Mpixel/s | none | none | bench capacity run, `96d5899` |
| bench on the RTL | every run passes | 11 of 11 | bench, `96d5899` |
| bench on the synthesized netlist | every run passes | 11 of 11 | gatesim, `344a96d` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | mutants, `96d5899` |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | coverage, `96d5899` |
| cells | about 30,000 (ceiling 60,000) | 31,559 without buffers and ties | synthesis, first (`0d85375`) |
| starting utilization | 52% | 51.8% planned, 52.9% placed without repair buffers | placement, first (`949ac0a`) |
| die | width set by the north pads | 3,762 x 1,812 um (6.817 mm2), core 3,041.76 x 1,088.64 um | pad ring DRC and placement, first (`949ac0a`) |
| setup at slow, placed | within about 5% of 8.695 ns | +0.55 ns (ideal clocks) | placement, first (`949ac0a`) |
| setup and hold after the clock tree | met | setup +0.34 ns, hold +0.03 ns at slow, -0.04 ns at fast (one corner at a time, estimated parasitics) | clock tree, first (`949ac0a` database, scripts of `91a8a6b`) |
| setup at global route | met | +0.006 ns after repair, both corners, global-route parasitics | global route, lighter adjustments (same) |
| setup and hold, routed, both corners | met | not run yet | open |
| pad order | north exactly as specified | pass | `scripts/check_pad_order.py`, placement, first |
| static IR drop | 3% of 1.2 V per rail | not run yet | open |
| supply pad current | within the LEF's DC limits | not run yet | open |
| DRC, LVS, GDS with seal ring and fill | clean | not run yet | open |

Run records are in [runs/](runs/runs.rst).

## Open items

- Detailed routing, GDS with seal ring and fill, and the whole `signoff run` in both modes at both corners. `make signoff` is written but has not run to the end.
- The upper line-buffer row (L1) is a wall for vertical routing with one 40 um channel, and global placement puts array logic behind it. A placement blockage cures the detours but costs the depth outputs setup through their scan branches until the stitcher chains those registers together (run record `runs/floorplan_l1_trial.rst`).
- Static IR drop, supply pad current and flat timing through the pads from extracted parasitics (the scripts exist; their inputs come from the routed design).
- One mutant survives because it cannot be seen at the pins (the test plan gives the reason).
- The kit's SRAM Liberty gives a `max_capacitance` of 6.4e-14 in pF units, which stops every repair step; the flow reads run-time copies with 0.064 pF.

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/binturong.toml` signs the chip off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: the model's checks, lock, design, bench and mutants, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make place` | synthesis, floorplan and global placement under `build/flow` |
| `make own-checks` | the project's own sign-off scripts |
| `make signoff` | the whole chip from a clean checkout to the GDS with seal ring and fill, then `signoff run signoff/binturong.toml` and the own checks |

`build/` holds every result and is never committed.
