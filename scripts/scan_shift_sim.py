#!/usr/bin/env python3
"""Trace the scan chains of a chip netlist and shift a random pattern through each with Icarus.

Exits non-zero on a broken, missing or unbalanced chain, or when a tool cannot run.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 4
BALANCE = 0.05
HALF_PERIOD_NS = 20
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


def directions(paths):
    """{cell: {pin: 'input' or 'output'}} from the module headers of the kit's Verilog."""
    found = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for way, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for pin in re.sub(r"\[[^\]]*\]", "", names).split(","):
                    pins[pin.strip()] = "input" if way == "input" else "output"
            found[name] = pins
    return found


def instances(netlist):
    """{instance: (cell, {pin: net})} of a flat netlist."""
    text = re.sub(r"//.*", "", netlist.read_text())
    body = text[text.index(";") + 1:]
    found = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\..*?)?)\s*\);", body, re.S | re.M):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        found[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\").strip()
                                            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)})
    return found


def trace(cells, pins_of):
    """Each chain from scan_out back to scan_in: its registers in order, latches and gates."""
    drivers, loads = {}, {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pins_of.get(cell, {}).get(pin) == "output":
                drivers[net] = (name, pin)
            elif net:
                loads.setdefault(net, []).append((name, pin))

    def pad_net(port, pin):
        for name, pad_pin in loads.get(port, []) + [drivers[port]] * (port in drivers):
            if cells[name][0].startswith("sg13g2_IOPad"):
                return cells[name][1].get(pin)
        raise SystemExit(f"FAIL no pad on {port}")

    # the enable may reach the output gates through repair buffers
    enables = {pad_net("scan_en", "p2c")}
    grown = True
    while grown:
        grown = False
        for name, (cell, pins) in cells.items():
            if BUFFERS.match(cell) and pins.get("A") in enables and pins.get("X") not in enables:
                enables.add(pins.get("X"))
                grown = True
    chains = []
    for chain in range(CHAINS):
        start, net = pad_net(f"scan_in[{chain}]", "p2c"), pad_net(f"scan_out[{chain}]", "c2p")
        registers, latches, inverted, gated = [], 0, False, False
        for _ in range(len(cells) + 2):
            if net == start:
                break
            if net not in drivers:
                raise SystemExit(f"FAIL chain {chain}: net {net} has no driver")
            name, pin = drivers[net]
            cell, pins = cells[name]
            if cell.startswith("sg13g2_sdf"):
                registers.append(name)
                inverted ^= pin == "Q_N"
                net = pins.get("SCD")
            elif cell.startswith("sg13g2_dllrq"):
                latches += 1
                net = pins.get("D")
            elif cell.startswith("sg13g2_and2") and not gated and enables & {pins.get("A"), pins.get("B")}:
                gated = True
                net = pins["B"] if pins.get("A") in enables else pins["A"]
            elif BUFFERS.match(cell) or INVERTERS.match(cell):
                inverted ^= bool(INVERTERS.match(cell))
                net = pins.get("A")
            else:
                raise SystemExit(f"FAIL chain {chain}: {name} ({cell}) drives {net}")
        else:
            raise SystemExit(f"FAIL chain {chain}: loop")
        if not gated:
            raise SystemExit(f"FAIL chain {chain}: scan_out is not gated by scan_en")
        chains.append((registers[::-1], latches, inverted))
    return chains


def check_structure(cells, chains):
    scan = {name for name, (cell, _) in cells.items() if cell.startswith("sg13g2_sdf")}
    seen = [name for registers, _, _ in chains for name in registers]
    if len(seen) != len(set(seen)):
        raise SystemExit("FAIL a register sits in two chains")
    if missing := scan - set(seen):
        raise SystemExit(f"FAIL {len(missing)} scan registers are in no chain, such as {sorted(missing)[0]}")
    lengths = [len(registers) for registers, _, _ in chains]
    if min(lengths) == 0 or (max(lengths) - min(lengths)) > BALANCE * max(lengths):
        raise SystemExit(f"FAIL chains are not balanced within {BALANCE:.0%}: {lengths}")
    for chain, (registers, latches, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(registers)} registers, {latches} lockup latches, {'inverting' if inverted else 'non-inverting'}")


def simulate(netlist, cells, chains, folder, seed):
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        raise SystemExit("FAIL iverilog or vvp not found")
    folder.mkdir(parents=True, exist_ok=True)

    # register and latch outputs get a small delay, so that a register behind a
    # longer zero-delay clock tree does not take its neighbour's new value
    library = (KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    library = re.sub(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", library)
    (folder / "cells.v").write_text(library)
    sources = [folder / "cells.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    macros = sorted({cell for cell, _ in cells.values() if cell.startswith("RM_IHPSG13_")})
    sources += [KIT / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in macros]
    if macros:
        sources.append(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    longest = max(len(registers) for registers, _, _ in chains)
    cycles = longest + 64
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    (folder / "patterns.mem").write_text("".join(
        "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))
    bench = folder / "scan_shift_tb.v"
    bench.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg rst_n = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = 0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] patterns [0:{cycles - 1}];
  integer cycle;

  binturong_chip dut (
    .clk_core(clock), .ts_clk(clock), .ring_clk(clock), .rst_n(rst_n),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .ts_data(20'd0), .ts_valid(1'b0), .ts_line_start(1'b0), .ts_shot_start(1'b0),
    .ring_in(1'b0), .ring_strobe(1'b0));

  always #{HALF_PERIOD_NS} clock = ~clock;

  initial begin
    $readmemb("{folder / 'patterns.mem'}", patterns);
    repeat (2) @(posedge clock);
    @(negedge clock) rst_n = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(posedge clock) #5 scan_in = patterns[cycle];
      #{2 * HALF_PERIOD_NS - 6} $display("SAMPLE %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
""")
    binary = folder / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(binary), str(bench), str(netlist), *map(str, sources)]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode:
        raise SystemExit(f"FAIL iverilog: {built.stderr.strip()[-2000:]}")
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=3600)
    samples = {int(cycle): bits for cycle, bits in re.findall(r"^SAMPLE (\d+) (\S+)$", run.stdout, re.M)}
    if run.returncode or len(samples) != cycles:
        raise SystemExit(f"FAIL vvp: {run.stdout[-1000:]}{run.stderr[-1000:]}")

    failed = False
    for chain, (registers, _, inverted) in enumerate(chains):
        length = len(registers)
        wrong = []
        for cycle in range(length, cycles):
            seen = samples[cycle][CHAINS - 1 - chain]
            wanted = str(patterns[chain][cycle - length] ^ inverted)
            if seen != wanted:
                wrong.append(f"cycle {cycle}: {seen} for {wanted}")
        verdict = "shifts" if not wrong else f"broken at {len(wrong)} of {cycles - length} cycles, first {wrong[0]}"

        # a lockup latch too many or too few shows as a chain a stage longer or shorter
        if wrong:
            stages = [other for other in range(length - 3, length + 4) if other != length and all(
                samples[cycle][CHAINS - 1 - chain] == str(patterns[chain][cycle - other] ^ inverted) for cycle in range(other, cycles))]
            verdict += f", shifts as {stages[0]} stages" if stages else ""
        print(f"chain {chain}: {length} cycles from scan_in to scan_out, {verdict}")
        failed |= bool(wrong)
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat netlist of binturong_chip with its chains")
    parser.add_argument("--folder", type=Path, default=Path("build/scan_shift"), help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--structure-only", action="store_true", help="trace and count the chains without simulating")
    arguments = parser.parse_args()

    kit = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    for path in [arguments.netlist, *kit]:
        if not path.is_file():
            raise SystemExit(f"FAIL {path} not found")
    cells = instances(arguments.netlist)
    chains = trace(cells, directions(kit))
    check_structure(cells, chains)
    if arguments.structure_only:
        print("PASS scan chain structure")
        return 0
    if not simulate(arguments.netlist.resolve(), cells, chains, arguments.folder.resolve(), arguments.seed):
        print("FAIL scan shift")
        return 1
    print("PASS scan shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
