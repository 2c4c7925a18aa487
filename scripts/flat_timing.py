#!/usr/bin/env python3
"""Setup and hold of the flat timing sessions, by mode, corner and clock.

A class with negative slack fails unless the pending row
flat-MODE-CORNER-KIND-CLOCK covers it: its worst slack no worse than the
row's, and every failing endpoint one that the row names. The failing
endpoints are named from the session's worst paths (20 a path group); where
those name fewer than the summary counts, the row gives their count instead,
and no more may fail.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402
from clock_report import Report, cannot_run, view_notes  # noqa: E402

NAME = "flat timing"
SESSIONS = ["func:slow", "func:fast", "shift:slow", "shift:fast"]
TEXT_KEYS = ("mode", "corner", "sdc", "top_netlist", "lane_netlist", "top_parasitics", "lane_parasitics")
COUNT_KEYS = ("instances", "clock_drivers_without_parasitics", "register_clock_pins", "clocked_register_pins",
              "crossing_paths")


def read_summary(path):
    session = {"clocks": {}, "slack": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if ended:
                raise ValueError(f"{path}:{number}: text after the end line")
            if key in TEXT_KEYS and len(words) == 2:
                session[key] = words[1]
            elif key in COUNT_KEYS and len(words) == 2:
                session[key] = int(words[1])
            elif key == "clock" and len(words) == 4:
                session["clocks"][words[1]] = (float(words[2]), words[3] == "1")
            elif key in ("setup", "hold") and len(words) == 5:
                session["slack"][(key, words[1])] = (float(words[2]), float(words[3]), int(words[4]))
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: can't read: {line.strip()}")
    if not ended:
        raise ValueError(f"{path}: no end line, the session stopped early")
    missing = [k for k in TEXT_KEYS + COUNT_KEYS if k not in session]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return session


def read_worst(path):
    paths = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[0] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: can't read: {line.strip()}")
            paths.append((words[0], words[1], float(words[2]), words[3], words[4]))
    return paths


def read_annotation(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not match or not partial:
        raise ValueError(f"{path}: no count of unannotated drivers")
    return int(match.group(1)), int(partial.group(1))


def read_check(path):
    """The timer's warnings on the constraints, one line each."""
    with open(path) as handle:
        return [line.strip()[len("Warning: "):] for line in handle if line.startswith("Warning: ")]


def check(args, report):
    """Rows of every session; returns the worst paths as (session, path)."""
    wanted = [tuple(s.split(":")) for s in args.sessions]
    worst_paths = []
    for mode, corner in wanted:
        prefix = os.path.join(args.folder, f"{mode}_{corner}")
        session = read_summary(prefix + ".summary")
        if (session["mode"], session["corner"]) != (mode, corner):
            raise ValueError(f"{prefix}.summary holds {session['mode']} {session['corner']}")
        worst = read_worst(prefix + ".worst")
        unannotated, partial = read_annotation(prefix + ".annotation")
        warnings = read_check(prefix + ".check")
        label = f"{mode} {corner}"

        if not worst_paths:
            report.note(f"top {session['top_netlist']} with parasitics {session['top_parasitics']}")
            report.note(f"lanes {session['lane_netlist']} with parasitics {session['lane_parasitics']}")
            for text in view_notes(prefix + ".summary"):
                report.note(text)
        bare = session["clock_drivers_without_parasitics"]
        report.add(f"{label} parasitics", "FAIL" if bare else "PASS",
                   f"{bare} clock drivers without parasitics; {unannotated} drivers in all, {partial} in part, "
                   f"of {session['instances']} instances")

        report.add(f"{label} constraints", "INFO", " ".join(warnings) if warnings else "no warning from the timer")

        pins, clocked = session["register_clock_pins"], session["clocked_register_pins"]
        report.add(f"{label} clocks", "PASS" if pins and clocked >= pins else "FAIL",
                   f"{len(session['clocks'])} clocks ({', '.join(session['clocks'])}), "
                   f"{clocked} of {pins} register clock pins clocked")

        if not session["slack"]:
            report.add(f"{label} slack", "FAIL", "no timed paths")
        for kind in ("setup", "hold"):
            for (side, clock), (slack, total, failing) in sorted(session["slack"].items()):
                if side != kind:
                    continue
                # endpoints of the worst paths with negative slack, as printed
                names = [p[4] for p in worst if p[0] == kind and p[1] == clock and p[2] < 0]
                if len(set(names)) > failing:
                    raise ValueError(f"{prefix}.worst: more failing {kind} endpoints of {clock} "
                                     f"than the summary's {failing}")
                detail = f"WNS {slack:.1f} ps, TNS {total:.1f} ps, {failing} endpoints failing"
                report.add(f"{label} {kind} {clock}", "PASS" if slack >= 0 else "FAIL", detail,
                           key=f"flat-{mode}-{corner}-{kind}-{clock}", measure=pending.slack(slack, failing, names))
        worst_paths += [(label, path) for path in worst]
    return worst_paths


def show_worst(worst_paths, count):
    print("worst paths")
    for label in dict.fromkeys(label for label, _ in worst_paths):
        for kind in ("setup", "hold"):
            paths = [p for l, p in worst_paths if l == label and p[0] == kind][:count]
            for _, clock, slack, start, end in paths:
                print(f"  {label:<11} {kind:<5} {clock:<12} {slack:9.1f}  {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of the sessions' files")
    parser.add_argument("--sessions", nargs="+", default=SESSIONS, help="MODE:CORNER of each session")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--worst", type=int, default=5, help="paths shown per session and kind")
    args = parser.parse_args()

    report = Report(NAME, "flat-")
    try:
        worst_paths = check(args, report)
        report.apply_pending(args.pending)
    except (OSError, ValueError) as error:
        return cannot_run(NAME, error)
    show_worst(worst_paths, args.worst)
    return report.show(args.folder)


if __name__ == "__main__":
    sys.exit(main())
