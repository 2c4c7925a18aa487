#!/usr/bin/env python3
"""Clock-path slew limits in our SDC files, each of which we would have to measure."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402
from clock_report import Report, cannot_run  # noqa: E402

NAME = "clock-path slew"
RELATIVE_SOURCE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


def commands(path):
    """(line number, command) of a Tcl file, continuation lines joined."""
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text and not text.startswith("#"):
            yield number, text


def read_sdc(path, root, read, outside, limits):
    path = os.path.normpath(path)
    if path in read:
        return
    read.append(path)
    for number, text in commands(path):
        if re.match(r"source\s", text):
            argument = text.split(None, 1)[1].strip()
            match = RELATIVE_SOURCE.match(argument)
            if match:
                target = os.path.join(os.path.dirname(path), match.group(1))
            elif not argument.startswith("["):
                target = argument
            else:
                raise ValueError(f"{path}:{number}: can't follow: {text}")
            inside = os.path.abspath(target).startswith(os.path.abspath(root) + os.sep)
            if not inside:
                if not os.path.isfile(target):
                    raise ValueError(f"{path}:{number}: {target} does not exist")
                outside.append(target)
                continue
            read_sdc(target, root, read, outside, limits)
        elif re.match(r"set_max_transition\s", text):
            clock_path = "-clock_path" in text.split() or re.search(r"\[(get_clocks|all_clocks)\b", text)
            if clock_path:
                limits.append(f"{path}:{number}: {text}")


# The specification has us measure the slew at every pin of the clock trees,
# at each corner and mode on the final layout, wherever our SDC limits slew on
# clock paths (-clock_path, or a limit on clocks). No SDC does today, so a
# limit fails until that measurement is written; the pending row
# slew-clock-path covers no more limits than its count.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", nargs="+", help="SDC files of every level and mode")
    parser.add_argument("--root", default=".", help="the project's root; sources outside it are not scanned")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(NAME, "slew-")
    read = []
    outside = []
    limits = []
    try:
        for path in args.sdc:
            read_sdc(path, args.root, read, outside, limits)
        for path in read:
            report.add(path, "INFO", "read")
        for path in sorted(set(outside)):
            report.add(path, "INFO", "sourced, outside the project, not scanned")
        if limits:
            report.add("clock-path limit", "FAIL", f"{len(limits)} limits, first {limits[0]}; "
                       "no measurement of clock-path slew is written", key="slew-clock-path",
                       measure=pending.count(len(limits)))
        else:
            report.add("clock-path limit", "PASS",
                       f"none of the {len(read)} files limits slew on clock paths, so there is nothing to measure")
        report.apply_pending(args.pending)
    except (OSError, ValueError) as error:
        return cannot_run(NAME, error)
    return report.show(", ".join(args.sdc))


if __name__ == "__main__":
    sys.exit(main())
