#!/usr/bin/env python3
"""Routed figures of a level against their bars, with the misses that signoff/pending lists.

Setup and hold slack of each clock must not be negative, and the router's
DRC and antenna counts must be zero. A miss fails unless a pending row
'route-LEVEL-ITEM' lists it (items setup-CLOCK, hold-CLOCK, drc, antenna);
a listed item that passes fails as stale.
"""
import argparse
import re
import sys


def read_summary(path):
    items = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(setup|hold)_wns_ps\.(\w+)\s+(-?[0-9.]+)\s*$", line)
            if match:
                items[f"{match.group(1)}-{match.group(2)}"] = float(match.group(3))
            match = re.match(r"(drc_violations|antenna_nets)\s+([0-9]+)\s*$", line)
            if match:
                name = "drc" if match.group(1) == "drc_violations" else "antenna"
                items[name] = -float(match.group(2))
    for needed in ("drc", "antenna"):
        if needed not in items:
            raise ValueError(f"{path}: no {needed} count")
    if not any(key.startswith("setup-") for key in items) or not any(key.startswith("hold-") for key in items):
        raise ValueError(f"{path}: no setup or hold slack lines")
    return items


def read_pending(path, prefix):
    rows = {}
    try:
        handle = open(path)
    except FileNotFoundError:
        return rows
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, *rest = line.split(None, 1)
            if not key.startswith(prefix):
                continue
            if not rest or not rest[0].strip():
                raise ValueError(f"{path}:{number}: {key} has no reason")
            rows[key] = rest[0].strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        slack = read_summary(args.summary)
        prefix = f"route-{args.level}-"
        rows = read_pending(args.pending, prefix)
    except (OSError, ValueError) as error:
        print(f"check_route: {error}")
        return 1

    failed = 0
    print(f"routed figures, {args.level} (counts shown negative)")
    for clock, value in sorted(slack.items()):
        key = prefix + clock
        if value < 0 and key in rows:
            status = "OPEN"
        elif value < 0:
            status = "FAIL"
            failed += 1
        elif key in rows:
            status = "FAIL"
            failed += 1
            print(f"  stale pending row {key}")
        else:
            status = "PASS"
        print(f"  {clock:<12} {value:9.1f}  {status}")
    for key in rows:
        if key[len(prefix):] not in slack:
            print(f"  pending row {key} names no item")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
