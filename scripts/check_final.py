#!/usr/bin/env python3
"""Constraint and layout counts of a level's final database, with the misses that signoff/pending lists.

Every count in the reports of flow/signoff/final_checks.tcl must be zero. A
miss fails unless the pending row 'final-LEVEL-ITEM' covers it, its count
no more than the row's figure ('worst N; cause'); a row whose item passes
fails as stale, and a row that names no item fails. Items of one mode start
with its name (func-unbounded-endpoints), layout items don't
(unrouted-nets). A missing report or section, a report cut short, a line
that can't be read, endpoint sections that disagree with the timer's list
or a pending row that can't be read stop the check with exit code 2.
"""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402

HEADER = ("level", "mode", "database", "constraints", "macros", "supply_pins", "signal_nets")
SECTIONS = ("sdc_messages", "timer_checks", "unbounded_inputs", "unbounded_outputs",
            "unbounded_endpoints", "bounded_endpoints", "illegal_macros", "unconnected_supplies",
            "unrouted_nets")
LAYOUT = {"illegal_macros": "illegal-macros", "unconnected_supplies": "unconnected-supplies",
          "unrouted_nets": "unrouted-nets"}

# check_setup's warnings. Ports without delays and unconstrained endpoints
# are judged by the unbounded sections instead, since a path delay bound
# constrains them without a clock.
WITHOUT_DELAY = "ports-without-delay"
UNCONSTRAINED = "unconstrained-endpoints"
TIMER_KINDS = (
    (r"input ports? missing set_input_delay", WITHOUT_DELAY),
    (r"output ports? missing set_output_delay", WITHOUT_DELAY),
    (r"unconstrained endpoints?", UNCONSTRAINED),
    (r"unclocked register/latch pins?", "unclocked-pins"),
    (r"register/latch pins? with multiple clocks", "multiple-clocks"),
    (r"combinational loops? in the design", "loops"),
    (r"generated clocks? that (?:is|are) not connected to a clock source", "generated-clocks"),
)
TIMER_ITEMS = list(dict.fromkeys(item for _, item in TIMER_KINDS)) + ["timer-warnings"]
JUDGED_ELSEWHERE = (WITHOUT_DELAY, UNCONSTRAINED)
SHOWN = 5


def read_report(path):
    """Header values and the lines of each section."""
    header = {}
    sections = {}
    current = None
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended:
            raise ValueError(f"{where}: text after the end line")
        if current is not None:
            name, count, body = current
            if line == f"end {name}":
                if len(body) != count:
                    raise ValueError(f"{where}: section {name} holds {len(body)} lines, its count says {count}")
                sections[name] = body
                current = None
            elif line.startswith("  "):
                body.append(line[2:])
            else:
                raise ValueError(f"{where}: can't read '{line}' in section {name}")
            continue
        match = re.fullmatch(r"begin (\w+) (\d+)", line)
        if match:
            if match.group(1) not in SECTIONS or match.group(1) in sections:
                raise ValueError(f"{where}: unknown or repeated section {match.group(1)}")
            current = (match.group(1), int(match.group(2)), [])
            continue
        if line == "end":
            ended = True
            continue
        key, _, value = line.partition(" ")
        if key not in HEADER or not value or key in header:
            raise ValueError(f"{where}: can't read '{line}'")
        header[key] = value
    if current is not None or not ended:
        raise ValueError(f"{path}: cut short, no end line")
    for key in HEADER:
        if key not in header:
            raise ValueError(f"{path}: no {key} line")
    for name in SECTIONS:
        if name not in sections:
            raise ValueError(f"{path}: no section {name}")
    for key in ("macros", "supply_pins", "signal_nets"):
        if not header[key].isdigit():
            raise ValueError(f"{path}: {key} is no count: {header[key]}")
    if int(header["signal_nets"]) == 0 or int(header["supply_pins"]) == 0:
        raise ValueError(f"{path}: no signal nets or no supply pins were checked")
    return header, sections


def timer_offenders(path, lines):
    """Count and listed names of each kind of check_setup's warnings."""
    found = {item: (0, []) for item in TIMER_ITEMS}
    names = None
    for line in lines:
        match = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.", line)
        if match:
            for pattern, item in TIMER_KINDS:
                if re.fullmatch(pattern, match.group(2)):
                    break
            else:
                raise ValueError(f"{path}: unknown warning of the timer: '{line}'")
            count = int(match.group(1))
            names = []
            found[item] = (found[item][0] + count, found[item][1] + [names])
            continue
        # A generated clock that its master can't reach shows as a message of
        # its own, not as a count.
        if re.match(r"\[WARNING [A-Z]+-\d+\] ", line):
            count, listed = found["timer-warnings"]
            found["timer-warnings"] = (count + 1, listed + [[line]])
            names = None
            continue
        if line.startswith("  ") and names is not None:
            names.append(line.strip())
            continue
        raise ValueError(f"{path}: can't read the timer's line '{line}'")
    return {item: (count, [name for group in groups for name in group])
            for item, (count, groups) in found.items()}


def endpoint_offenders(path, listed, unbounded, bounded):
    """Endpoints without a bound, and the bounded ones with their required time and slack.

    Each endpoint that check_setup lists must stand in exactly one of the two
    sections. A bounded line whose required time is not finite counts as
    unbounded.
    """
    count, names = listed
    if len(names) != count:
        raise ValueError(f"{path}: check_setup counts {count} unconstrained endpoints but lists {len(names)}")
    offenders = list(unbounded)
    excused = []
    for line in bounded:
        match = re.fullmatch(r"(\S+) from (\S+) required (\S+) slack (\S+)", line)
        try:
            required, slack = float(match.group(3)), float(match.group(4))
        except (AttributeError, ValueError):
            raise ValueError(f"{path}: can't read the bounded endpoint '{line}'") from None
        if math.isfinite(required) and math.isfinite(slack):
            excused.append((match.group(1), match.group(2), required, slack))
        else:
            offenders.append(f"{match.group(1)} (required {match.group(3)})")
    both = list(unbounded) + [line.split()[0] for line in bounded]
    if len(set(both)) != len(both) or set(both) != set(names):
        raise ValueError(f"{path}: the endpoint sections don't match check_setup's "
                         f"{count} unconstrained endpoints")
    return offenders, excused


def collect(args):
    """Offenders of every item of the level, and notes on what was read."""
    items = {}
    notes = []
    modes = []
    for path in args.reports:
        header, sections = read_report(path)
        mode = header["mode"]
        if header["level"] != args.level:
            raise ValueError(f"{path}: level {header['level']}, expected {args.level}")
        if mode in modes:
            raise ValueError(f"{path}: a second report of mode {mode}")
        modes.append(mode)

        messages = sections["sdc_messages"]
        unmatched = [m for m in messages if "not found" in m]
        others = [m for m in messages if "not found" not in m]
        items[f"{mode}-unmatched-constraints"] = (len(unmatched), unmatched)
        items[f"{mode}-constraint-warnings"] = (len(others), others)
        timer = timer_offenders(path, sections["timer_checks"])
        for item, found in timer.items():
            if item not in JUDGED_ELSEWHERE:
                items[f"{mode}-{item}"] = found
        for section in ("unbounded_inputs", "unbounded_outputs"):
            lines = sections[section]
            items[f"{mode}-{section.replace('_', '-')}"] = (len(lines), lines)
        offenders, excused = endpoint_offenders(path, timer[UNCONSTRAINED], sections["unbounded_endpoints"],
                                                sections["bounded_endpoints"])
        items[f"{mode}-unbounded-endpoints"] = (len(offenders), offenders)
        notes.append(f"{mode}: {header['database']} under {header['constraints']}, "
                     f"{timer[WITHOUT_DELAY][0]} ports without delays, "
                     f"{len(excused)} endpoints bounded by a path delay alone")
        if excused:
            endpoint, start, required, slack = min(excused, key=lambda bound: bound[3])
            notes.append(f"{mode}: the least slack of those is {slack:.2f} at {endpoint} from {start}, "
                         f"required {required:.2f}")

        # Every mode reads the same database, so its layout counts must agree.
        for section, item in LAYOUT.items():
            found = (len(sections[section]), sections[section])
            if item in items and items[item] != found:
                raise ValueError(f"{path}: {section} differs from the other report's")
            items[item] = found
        notes.append(f"layout: {header['macros']} macros, {header['supply_pins']} supply pins, "
                     f"{header['signal_nets']} signal nets of two or more terminals")
    missing = [mode for mode in args.modes if mode not in modes]
    if missing:
        raise ValueError(f"no report of mode {', '.join(missing)}")
    return items, list(dict.fromkeys(notes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="one report of each mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        items, notes = collect(args)
        prefix = f"final-{args.level}-"
        rows = {row.key: row for row in pending.read_rows(args.pending, prefix)}
    except (OSError, ValueError) as error:
        print(f"check_final: {error}")
        return 2

    failed = 0
    print(f"final database, {args.level}")
    for note in notes:
        print(f"  {note}")
    for item, (count, offenders) in items.items():
        key = prefix + item
        row = rows.get(key)
        note = None
        if count and row:
            why = pending.judge(row, pending.count(count))
            status = "FAIL" if why else "OPEN"
            note = f"pending row {key} does not cover it: {why}" if why else None
        elif count:
            status = "FAIL"
        elif row:
            status = "FAIL"
            print(f"  stale pending row {key}")
        else:
            status = "PASS"
        failed += status == "FAIL"
        print(f"  {item:<30} {count:6d}  {status}")
        for offender in offenders[:SHOWN]:
            print(f"      {offender}")
        if count > SHOWN:
            print(f"      and {count - SHOWN} more")
        if note:
            print(f"      {note}")
    for key in rows:
        if key[len(prefix):] not in items:
            print(f"  pending row {key} names no item")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
