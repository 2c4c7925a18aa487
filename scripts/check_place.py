#!/usr/bin/env python3
"""Placed slack of each clock against zero, with the misses that signoff/pending lists.

A clock whose worst placed slack is negative fails unless the pending row
'place-LEVEL-CLOCK' covers it: the worst slack no worse than the row's and
every failing endpoint among those that the row names, or, where the
summary names only the 20 worst, no more failing endpoints than the row
counts. A row whose clock meets timing fails as stale, as does a row that
names no clock. The summary, a pending row or its figure that can't be read
fails the check.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402


def read_summary(path):
    """Each clock's worst slack, failing endpoint count and named failing endpoints."""
    slack = {}
    counts = {}
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            match = re.fullmatch(r"(worst_slack_ps|failing_endpoints|failing_endpoint)\.(\w+)", words[0]) \
                if words else None
            if not match:
                continue
            kind, clock = match.groups()
            try:
                if kind == "worst_slack_ps" and len(words) == 2 and words[1] != "none":
                    slack[clock] = float(words[1])
                elif kind == "failing_endpoints" and len(words) == 2:
                    counts[clock] = int(words[1])
                elif kind == "failing_endpoint" and len(words) == 3:
                    float(words[1])
                    names.setdefault(clock, []).append(words[2])
                elif not (kind == "worst_slack_ps" and words[1:] == ["none"]):
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: can't read: {line.strip()}") from None
    if not slack:
        raise ValueError(f"{path}: no worst_slack_ps lines")
    measures = {}
    for clock, worst in slack.items():
        if clock not in counts:
            raise ValueError(f"{path}: no failing_endpoints.{clock} line")
        listed = names.get(clock, [])
        if len(set(listed)) > counts[clock] or (worst < 0 and not counts[clock]):
            raise ValueError(f"{path}: the failing endpoints of {clock} disagree with its count or worst slack")
        measures[clock] = pending.slack(worst, counts[clock], listed)
    return measures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        measures = read_summary(args.summary)
        prefix = f"place-{args.level}-"
        rows = {row.key: row for row in pending.read_rows(args.pending, prefix)}
    except (OSError, ValueError) as error:
        print(f"check_place: {error}")
        return 1

    failed = 0
    print(f"placed slack, {args.level}")
    for clock, measure in sorted(measures.items()):
        key = prefix + clock
        row = rows.get(key)
        notes = []
        if measure.failing:
            notes.append(f"{measure.failing} failing endpoints: {', '.join(measure.names)}"
                         + (f" (the {len(measure.names)} worst)" if len(measure.names) < measure.failing else ""))
        if measure.value < 0 and row:
            why = pending.judge(row, measure)
            status = "FAIL" if why else "OPEN"
            notes.append(f"pending row {key} does not cover it: {why}" if why else f"pending: {key}: {row.reason}")
        elif measure.value < 0:
            status = "FAIL"
        elif row:
            status = "FAIL"
            notes.append(f"stale pending row {key}")
        else:
            status = "PASS"
        failed += status == "FAIL"
        print(f"  {clock:<8} {measure.value:9.1f} ps  {status}")
        for note in notes:
            print(f"      {note}")
    for key in rows:
        if key[len(prefix):] not in measures:
            print(f"  pending row {key} names no clock")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
