#!/usr/bin/env python3
"""Routed figures of a level against their bars, with the misses that signoff/pending lists.

Setup and hold slack of each clock must not be negative, and the router's
DRC and antenna counts must be zero. A miss fails unless the pending row
'route-LEVEL-ITEM' (items setup-CLOCK, hold-CLOCK, drc, antenna) covers it:
for slack, the worst no worse than the row's and every failing endpoint
among those that the row names, or, where the summary names only the 20
worst, no more failing endpoints than the row counts; for a count, no more
than the row's. A row whose item passes fails as stale, as does a row that
names no item. The summary, a pending row or its figure that can't be read
fails the check.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402

COUNTS = {"drc_violations": "drc", "antenna_nets": "antenna"}


def read_summary(path):
    """The measure of each item: slack with its failing endpoints, or a count."""
    worst = {}
    counts = {}
    names = {}
    items = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            match = re.fullmatch(r"(setup|hold)_(wns_ps|failing_endpoints|failing_endpoint)\.(\w+)", words[0])
            try:
                if match:
                    kind, figure, clock = match.groups()
                    item = f"{kind}-{clock}"
                    if figure == "wns_ps" and len(words) == 2:
                        worst[item] = float(words[1])
                    elif figure == "failing_endpoints" and len(words) == 2:
                        counts[item] = int(words[1])
                    elif figure == "failing_endpoint" and len(words) == 3:
                        float(words[1])
                        names.setdefault(item, []).append(words[2])
                    else:
                        raise ValueError
                elif words[0] in COUNTS:
                    if len(words) != 2:
                        raise ValueError
                    items[COUNTS[words[0]]] = pending.count(int(words[1]))
            except ValueError:
                raise ValueError(f"{path}:{number}: can't read: {line.strip()}") from None
    for needed in COUNTS.values():
        if needed not in items:
            raise ValueError(f"{path}: no {needed} count")
    if not any(key.startswith("setup-") for key in worst) or not any(key.startswith("hold-") for key in worst):
        raise ValueError(f"{path}: no setup or hold slack lines")
    for item, value in worst.items():
        kind, clock = item.split("-", 1)
        if item not in counts:
            raise ValueError(f"{path}: no {kind}_failing_endpoints.{clock} line")
        listed = names.get(item, [])
        if len(set(listed)) > counts[item] or (value < 0 and not counts[item]):
            raise ValueError(f"{path}: the failing endpoints of {item} disagree with its count or worst slack")
        items[item] = pending.slack(value, counts[item], listed)
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        items = read_summary(args.summary)
        prefix = f"route-{args.level}-"
        rows = {row.key: row for row in pending.read_rows(args.pending, prefix)}
    except (OSError, ValueError) as error:
        print(f"check_route: {error}")
        return 1

    failed = 0
    print(f"routed figures, {args.level}")
    for item, measure in sorted(items.items()):
        key = prefix + item
        row = rows.get(key)
        missed = measure.value < 0 if measure.failing is not None else measure.value > 0
        notes = []
        if measure.failing:
            notes.append(f"{measure.failing} failing endpoints: {', '.join(measure.names)}"
                         + (f" (the {len(measure.names)} worst)" if len(measure.names) < measure.failing else ""))
        if missed and row:
            why = pending.judge(row, measure)
            status = "FAIL" if why else "OPEN"
            notes.append(f"pending row {key} does not cover it: {why}" if why else f"pending: {key}: {row.reason}")
        elif missed:
            status = "FAIL"
        elif row:
            status = "FAIL"
            notes.append(f"stale pending row {key}")
        else:
            status = "PASS"
        failed += status == "FAIL"
        figure = f"{measure.value:9.1f} ps" if measure.failing is not None else f"{measure.value:9d}   "
        print(f"  {item:<12} {figure}  {status}")
        for note in notes:
            print(f"      {note}")
    for key in rows:
        if key[len(prefix):] not in items:
            print(f"  pending row {key} names no item")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
