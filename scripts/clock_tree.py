#!/usr/bin/env python3
"""Insertion delay and skew of the clock trees through both levels.

A figure over its limit fails unless the pending row tree-ITEM covers it,
the figure in ps no worse than the row's (for a FIFO write, the ps by which
the write clock leaves its window).
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402
from clock_report import Report, cannot_run, view_notes  # noqa: E402

NAME = "clock trees"
INSERTION_PCLK = 650.0
INSERTION_DIVIDED = 765.0
SKEW_LANE = 60.0
SKEW_CROSSING = 120.0
# The SRAMs' write clocks arrive 0 to 120 ps before the lanes' launch
# registers, never after, because the SRAM write hold leaves no room.
FIFO_WRITE = (0.0, 120.0)
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane/")


def is_family(clock):
    """pclk and the clocks divided from it, at the top and in the lanes."""
    return clock in ("pclk", "pclk2", "pclk4") or clock.startswith("pclk2_lane")


def side_of(pin):
    match = LANE.match(pin)
    return f"lane{match.group(1)}" if match else "top"


def read_clocks(path):
    sinks = {}
    arrival = {}
    pairs = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "register" and len(words) == 7:
                clock, role, _, pin = words[1:5]
                late = float(words[5])
                if role == "sink":
                    arrival[(pin, clock)] = late
                if role == "sink" and clock != "unclocked":
                    sinks.setdefault(clock, []).append((pin, late))
            elif words[0] == "crossing" and len(words) == 5:
                pairs.add(tuple(words[1:5]))
            else:
                raise ValueError(f"{path}:{number}: can't read: {line.strip()}")
    if not sinks:
        raise ValueError(f"{path}: no clocked register")
    return sinks, arrival, pairs


def spread(entries):
    low = min(entries, key=lambda e: e[1])
    high = max(entries, key=lambda e: e[1])
    return high[1] - low[1], low, high


def judge(report, label, judged, item, value, limit_ok, detail, key, figure=None):
    """figure: the ps that a pending row states, the value where not given."""
    if judged:
        measure = pending.Measure(value if figure is None else figure, "ps")
        report.add(f"{label} {item}", "PASS" if limit_ok(value) else "FAIL", detail, key=f"tree-{key}",
                   measure=measure)
    else:
        report.add(f"{label} {item}", "INFO", detail)


def check_session(report, label, path, judged):
    sinks, arrival, pairs = read_clocks(path)

    # insertion delay
    for clock in sorted(sinks):
        entries = sinks[clock]
        worst = max(entries, key=lambda e: e[1])
        mean = sum(e[1] for e in entries) / len(entries)
        if is_family(clock):
            limit = INSERTION_PCLK if clock == "pclk" else INSERTION_DIVIDED
            detail = (f"{worst[1]:.1f} ps at most (mean {mean:.1f}, {len(entries)} sinks), "
                      f"limit {limit:.0f}; latest {worst[0]}")
            judge(report, label, judged, f"insertion {clock}", worst[1], lambda v, l=limit: v <= l,
                  detail, f"insertion-{clock}")
        else:
            report.add(f"{label} insertion {clock}", "INFO",
                       f"{worst[1]:.1f} ps at most (mean {mean:.1f}, {len(entries)} sinks), no limit")

    # skew inside each lane, within a clock and across the pclk family
    lanes = sorted({side_of(pin) for entries in sinks.values() for pin, _ in entries} - {"top"})
    if not lanes:
        raise ValueError(f"{path}: no register inside a lane")
    for lane in lanes:
        groups = {}
        for clock, entries in sinks.items():
            inside = [e for e in entries if side_of(e[0]) == lane]
            if inside:
                groups[clock] = inside
        family = [e for clock, entries in groups.items() if is_family(clock) for e in entries]
        if family and len([c for c in groups if is_family(c)]) > 1:
            groups["pclk family"] = family
        for clock, entries in sorted(groups.items()):
            skew, low, high = spread(entries)
            detail = f"{skew:.1f} ps over {len(entries)} sinks, limit {SKEW_LANE:.0f}; {low[0]} to {high[0]}"
            judge(report, label, judged, f"skew {lane} {clock}", skew, lambda v: v <= SKEW_LANE, detail,
                  f"skew-{lane}-{clock.replace(' ', '-')}")

    # crossings between a lane and the top or another lane
    # A path into a clock gate's enable ends at the gate, not at a flop, and
    # is left out, as are the asynchronous crossings.
    found = {lane: {"crossing": [], "fifo write": []} for lane in lanes}
    for launch_clock, capture_clock, launch, capture in pairs:
        if launch_clock != capture_clock and not (is_family(launch_clock) and is_family(capture_clock)):
            continue
        if (launch, launch_clock) not in arrival or (capture, capture_clock) not in arrival:
            continue
        launch_time = arrival[(launch, launch_clock)]
        capture_time = arrival[(capture, capture_clock)]
        fifo_write = capture.endswith("/wclk") and side_of(launch) != "top"
        kind = "fifo write" if fifo_write else "crossing"
        for lane in {side_of(launch), side_of(capture)} - {"top"}:
            found[lane][kind].append((launch_time - capture_time, launch, capture))
    for lane in lanes:
        crossing = found[lane]["crossing"]
        if not crossing:
            report.add(f"{label} crossings {lane}", "FAIL", "no register pair found across the lane's pins")
        else:
            worst = max(crossing, key=lambda e: abs(e[0]))
            detail = (f"{abs(worst[0]):.1f} ps at most over {len(crossing)} pairs, limit {SKEW_CROSSING:.0f}; "
                      f"{worst[1]} -> {worst[2]}")
            judge(report, label, judged, f"crossings {lane}", abs(worst[0]), lambda v: v <= SKEW_CROSSING,
                  detail, f"crossing-{lane}")
        writes = found[lane]["fifo write"]
        if not writes:
            report.add(f"{label} fifo write {lane}", "FAIL", "no lane register found writing an SRAM")
            continue
        early = min(writes)
        late = max(writes)
        low, high = FIFO_WRITE
        outside = max(low - early[0], late[0] - high, 0.0)
        detail = (f"write clock {early[0]:.1f} to {late[0]:.1f} ps before the launch over {len(writes)} pairs, "
                  f"allowed {low:.0f} to {high:.0f}" + (f", {outside:.1f} ps outside" if outside else "")
                  + f"; least at {early[1]} -> {early[2]}")
        judge(report, label, judged, f"fifo write {lane}", (early[0], late[0]),
              lambda v: low <= v[0] and v[1] <= high, detail, f"fifo-write-{lane}", figure=outside)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of the flat timing sessions' files")
    parser.add_argument("--judge", default="func:slow", help="MODE:CORNER held to the limits")
    parser.add_argument("--show", nargs="*", default=["func:fast"], help="MODE:CORNER reported only")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(NAME, "tree-")
    try:
        summary = os.path.join(args.folder, args.judge.replace(":", "_") + ".summary")
        for text in view_notes(summary) if os.path.isfile(summary) else []:
            report.note(text)
        for session in [args.judge] + args.show:
            mode, corner = session.split(":")
            path = os.path.join(args.folder, f"{mode}_{corner}.clocks")
            check_session(report, f"{mode} {corner}", path, session == args.judge)
        report.apply_pending(args.pending)
    except (OSError, ValueError) as error:
        return cannot_run(NAME, error)
    return report.show(args.folder)


if __name__ == "__main__":
    sys.exit(main())
