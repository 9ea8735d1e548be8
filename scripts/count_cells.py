#!/usr/bin/env python3
"""Count the cells of a synthesized netlist without buffers and ties, and the replicated centre-bound registers."""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

REPLICATED = ["u_core.u_coincidence_array.bound_low_a*", "u_core.u_coincidence_array.bound_high_a*",
              "u_core.u_coincidence_array.bound_low_b*", "u_core.u_coincidence_array.bound_high_b*"]
KINDS = [
    ("pads", r"sg13g2_IOPad|bondpad"),
    ("macros", r"RM_IHPSG13_"),
    ("buffers", r"sg13g2_(buf|dlygate)"),
    ("ties", r"sg13g2_tie"),
    ("physical", r"sg13g2_(fill|decap|antenna)"),
    ("clock gates", r"sg13g2_s?lgcp"),
    ("registers", r"sg13g2_(s?df|dl[hl])"),
    ("logic", r"sg13g2_"),
]


def cells(netlist):
    """[(cell, instance, {pin: net})] of a flat netlist."""
    text = re.sub(r"//.*", "", netlist.read_text())
    text = text[text.index(";") + 1:]
    found = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\..*?)?)\s*\);", text, re.S | re.M):
        found.append((cell, name.lstrip("\\"), dict(re.findall(r"\.(\w+)\s*\(\s*\\?([^()\s]*)\s*\)", pins))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--replicated", nargs="*", default=REPLICATED, help="register name patterns of the copies")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        print(f"FAIL {arguments.netlist} not found")
        return 1

    found = cells(arguments.netlist)
    counts = collections.Counter()
    unknown = collections.Counter()
    for cell, _, _ in found:
        kind = next((kind for kind, pattern in KINDS if re.match(pattern, cell)), None)
        counts[kind] += 1
        if kind is None:
            unknown[cell] += 1
    if unknown:
        print(f"FAIL unknown cells: {dict(unknown)}")
        return 1

    without = len(found) - counts["buffers"] - counts["ties"]
    standard = without - counts["pads"] - counts["macros"] - counts["physical"]
    print(f"{'cells':<40}{len(found):>8}")
    for kind, _ in KINDS:
        print(f"  {kind:<38}{counts[kind]:>8}")
    print(f"{'cells without buffers and ties':<40}{without:>8}")
    print(f"{'standard cells without buffers and ties':<40}{standard:>8}")

    # replicated registers, grouped by the net that they all load
    copies = collections.defaultdict(list)
    for cell, name, pins in found:
        base = name.split("$")[0]
        if re.match(r"sg13g2_s?df", cell) and any(fnmatch.fnmatchcase(base, pattern) for pattern in arguments.replicated):
            copies[pins.get("D")].append(base)
    registers = sum(map(len, copies.values()))
    print(f"{'replicated centre-bound registers':<40}{registers:>8}")
    if not registers:
        print("FAIL no register matches " + " ".join(arguments.replicated))
        return 1
    sizes = sorted(map(len, copies.values()))
    print(f"  {'distinct inputs':<38}{len(copies):>8}")
    print(f"  {'copies of each input':<38}{sizes[0]:>4} to {sizes[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
