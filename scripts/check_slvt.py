#!/usr/bin/env python3
"""SLVT share of one level's cells, from a netlist or a DEF.

The specification allows SLVT on at most 35% of the cells of each level.
Taps, fillers and decaps carry no logic and are left out of the count, as
are macros and hardened blocks. Exits 1 on a miss, 2 if nothing is counted.
"""

import argparse
import re
import sys

LIMIT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|SRAM|L|R)$")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def masters_of_netlist(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[\w.\[\]$]+)\s*\(", line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                yield match.group(1)


def masters_of_def(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return
            elif inside and words[0] == "-":
                yield words[2]
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    other = 0
    try:
        masters = masters_of_def(args.design) if args.design.endswith(".def") else masters_of_netlist(args.design)
        for master in masters:
            match = CELL.match(master)
            if not match:
                other += 1
            elif PHYSICAL.match(master):
                physical += 1
            else:
                counts[FLAVOURS[match.group(2)]] += 1
    except (OSError, ValueError) as error:
        print(f"{args.level}: check could not run: {error}")
        return 2

    total = sum(counts.values())
    print(f"{args.level}: {args.design}")
    if total == 0:
        print("  no standard cells found")
        return 2
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"  {name:<5} {counts[name]:>8}  {100.0 * counts[name] / total:5.1f}%")
    print(f"  {'cells':<5} {total:>8}  (left out: {physical} taps, fillers and decaps, {other} macros and blocks)")
    share = 100.0 * counts["SLVT"] / total
    status = "PASS" if share <= LIMIT else "FAIL"
    print(f"  SLVT share {share:.1f}%, at most {LIMIT:.0f}%: {status}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
