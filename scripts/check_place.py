#!/usr/bin/env python3
"""Placed slack of each clock against zero, with the misses that signoff/pending lists.

A clock whose worst placed slack is negative fails unless a pending row
'place-LEVEL-CLOCK' lists it; a listed clock that meets timing fails as stale.
"""
import argparse
import re
import sys


def read_summary(path):
    slack = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"worst_slack_ps\.(\w+)\s+(-?[0-9.]+)\s*$", line)
            if match:
                slack[match.group(1)] = float(match.group(2))
    if not slack:
        raise ValueError(f"{path}: no worst_slack_ps lines")
    return slack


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
        prefix = f"place-{args.level}-"
        rows = read_pending(args.pending, prefix)
    except (OSError, ValueError) as error:
        print(f"check_place: {error}")
        return 1

    failed = 0
    print(f"placed slack, {args.level}")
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
        print(f"  {clock:<8} {value:9.1f} ps  {status}")
    for key in rows:
        if key[len(prefix):] not in slack:
            print(f"  pending row {key} names no clock")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
