#!/usr/bin/env python3
"""Generated clocks of every divider flop that the netlists hold, in every SDC.

A fault fails unless the pending row divider-... of its item covers it: the
faults under the key, counted, no more than the row's figure.
"""

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402
from clock_report import Report, cannot_run  # noqa: E402

NAME = "divider clocks"
MASTER = "pclk"
LANE_MODULE = "pcc_lane"

# The plan's dividers: the level whose netlist holds the flop, a pattern on
# its name, and the division of pclk. A divider is found by structure, as a
# flip-flop whose output reaches a clock pin through gates, clock selects and
# clock gates, so one that the plan doesn't list fails too.
DIVIDERS = [
    ("pcc_lane", re.compile(r"^u_clk\.divided_clock"), "pclk2", 2),
    ("pcc", re.compile(r"^u_clk\.divider\w*\[0\]"), "pclk2", 2),
    ("pcc", re.compile(r"^u_clk\.divider\w*\[1\]"), "pclk4", 4),
]

# Clock pins of macros whose LEF does not mark them
MACRO_CLOCK_PINS = {"fakeregfile_128x64": {"rclk", "wclk"}}


class Master:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], Master())
                    name = words[1]
                    for clock in MACRO_CLOCK_PINS.get(name, ()):
                        macro.clocks.add(clock)
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    (macro.inputs if words[1] == "INPUT" else macro.outputs if words[1] == "OUTPUT" else set()).add(pin)
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    macro.clocks.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def read_netlist(path):
    """Instances (name -> (master, {pin: net})) and assigned net pairs."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("/*", "//"))]
    instances = {}
    aliases = []
    index = 0
    count = len(tokens)

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(start):
        """Tokens up to the closing parenthesis of a connection."""
        depth = 0
        end = start
        while end < count:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        return tokens[start:end], end

    while index < count:
        token = tokens[index]
        if token in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            while index < count and tokens[index] != ";":
                index += 1
            index += 1
        elif token == "endmodule":
            index += 1
        elif token == "assign":
            semicolon = tokens.index(";", index)
            statement = tokens[index + 1:semicolon]
            if "=" in statement:
                split = statement.index("=")
                left, right = statement[:split], statement[split + 1:]
                if "{" not in left and "{" not in right:
                    aliases.append(("".join(name(t) for t in left), "".join(name(t) for t in right)))
            index = semicolon + 1
        elif index + 2 < count and tokens[index + 2] == "(":
            master, instance = token, name(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise ValueError(f"{path}: can't read the connections of {instance} at {tokens[index]}")
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise ValueError(f"{path}: can't read pin {pin} of {instance}")
                body, end = expression(index + 3)
                if body and "{" not in body:
                    pins[pin] = "".join(name(t) for t in body)
                index = end + 1
            if tokens[index + 1] != ";":
                raise ValueError(f"{path}: no semicolon after {instance}")
            index += 2
            instances[instance] = (master, pins)
        else:
            raise ValueError(f"{path}: can't read the statement at {token} {' '.join(tokens[index + 1:index + 4])}")
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances, aliases


def find_dividers(path, masters):
    """Flops of one netlist whose output reaches a clock pin: {name: output pin}."""
    instances, aliases = read_netlist(path)
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    # Every clock pin is traced back through gates, clock selects and clock
    # gates (their clock input only) to the flops that drive it. Each net is
    # visited once, so a deep clock tree costs no more than a shallow one.
    driver_of = {}
    clock_nets = []
    inputs_of = {}
    lanes = []
    for instance, (master_name, pins) in instances.items():
        if master_name == LANE_MODULE:
            lanes.append(instance)
            continue
        master = masters.get(master_name)
        if master is None:
            raise ValueError(f"{path}: {instance} is a {master_name}, which no LEF describes")
        gate = master_name.startswith("ICG")
        for pin, net in pins.items():
            net = root(net)
            if pin in master.outputs:
                driver_of[net] = (instance, pin)
            elif pin in master.clocks:
                if gate:
                    inputs_of.setdefault(instance, []).append(net)
                clock_nets.append(net)
            elif pin in master.inputs and not master.clocks:
                inputs_of.setdefault(instance, []).append(net)

    dividers = {}
    seen = set()
    while clock_nets:
        net = clock_nets.pop()
        if net in seen or net not in driver_of:
            continue
        seen.add(net)
        instance, pin = driver_of[net]
        master_name = instances[instance][0]
        master = masters[master_name]
        if master.clocks and not master_name.startswith("ICG"):
            if master_name not in MACRO_CLOCK_PINS:
                dividers[instance] = pin
            continue
        clock_nets += inputs_of.get(instance, [])
    return dividers, lanes


def tcl_words(text):
    """Words of one Tcl command, with braces and brackets kept whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        opening = text[index]
        if opening in "{[":
            closing = "}" if opening == "{" else "]"
            depth = 0
            end = index
            while end < len(text):
                if text[end] == "\\":
                    end += 2
                    continue
                if text[end] in "{[":
                    depth += 1
                elif text[end] in "}]":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if depth != 0 or text[end] != closing:
                raise ValueError(f"unbalanced {opening} in: {text}")
            words.append(text[index:end + 1])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def object_names(word):
    """[get_pins {a b}] or [get_ports x] -> (kind, [names])."""
    match = re.fullmatch(r"\[(get_pins|get_ports|get_clocks)\s+(.*)\]", word.strip(), re.S)
    if not match:
        raise ValueError(f"can't read the object {word}")
    body = match.group(2).strip()
    if body.startswith("{") and body.endswith("}"):
        body = body[1:-1]
    return match.group(1), body.split()


def read_written_sdc(path):
    """Clocks made by create_clock and create_generated_clock."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = {}
    generated = []
    for number, line in enumerate(text.splitlines(), 1):
        words = tcl_words(line.strip()) if line.strip() and not line.lstrip().startswith("#") else []
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        options = {}
        targets = []
        position = 1
        while position < len(words):
            word = words[position]
            if word in ("-add", "-invert", "-combinational", "-preinvert"):
                options[word] = True
                position += 1
            elif word.startswith("-"):
                if position + 1 >= len(words):
                    raise ValueError(f"{path}:{number}: {word} without a value")
                options[word] = words[position + 1]
                position += 2
            else:
                targets.append(word)
                position += 1
        if "-name" not in options or len(targets) != 1:
            raise ValueError(f"{path}:{number}: can't read: {line.strip()}")
        kind, names = object_names(targets[0])
        entry = {"name": options["-name"], "kind": kind, "targets": names, "options": options, "line": number}
        if words[0] == "create_clock":
            clocks[entry["name"]] = entry
        else:
            generated.append(entry)
    return clocks, generated


def division_of(options):
    """The division of the master's period, or None if the clock is not a plain division."""
    plain = not any(k in options for k in ("-invert", "-combinational", "-multiply_by", "-duty_cycle",
                                             "-edge_shift", "-preinvert"))
    if not plain:
        return None
    if "-divide_by" in options and "-edges" not in options:
        return int(options["-divide_by"])
    if "-edges" in options and "-divide_by" not in options:
        edges = [int(e) for e in options["-edges"].strip("{}").split()]
        if len(edges) == 3 and edges[0] == 1 and edges[2] - edges[1] == edges[1] - edges[0]:
            return (edges[1] - edges[0])
    return None


def expected_dividers(level, lane_dividers, top_dividers, lanes):
    """(flop name, output pin, clock name, division) of a level's netlists."""
    found = []

    def plan(level_name, flop):
        for where, pattern, clock, division in DIVIDERS:
            if where == level_name and pattern.search(flop):
                return clock, division
        return None, None

    if level in ("pcc_lane",):
        found += [(flop, pin, *plan("pcc_lane", flop)) for flop, pin in lane_dividers.items()]
    if level in ("pcc", "flat"):
        found += [(flop, pin, *plan("pcc", flop)) for flop, pin in top_dividers.items()]
    if level == "flat":
        for lane in lanes:
            found += [(f"{lane}/{flop}", pin, *plan("pcc_lane", flop)) for flop, pin in lane_dividers.items()]
    return found


# Where a mode defines pclk, each divider needs exactly one generated clock
# on its clock output, with pclk's port as source and the plan's division,
# and no generated clock may sit anywhere else. A mode that stops pclk must
# define none.
def check(args, report):
    masters = read_lef_pins(args.lef)
    lane_dividers, _ = find_dividers(args.lane_netlist, masters)
    top_dividers, lanes = find_dividers(args.top_netlist, masters)
    if len(lanes) != 4:
        raise ValueError(f"{args.top_netlist}: {len(lanes)} lane instances, expected 4")
    for level, dividers in (("pcc_lane", lane_dividers), ("pcc", top_dividers)):
        planned = [(clock, pattern.pattern) for where, pattern, clock, _ in DIVIDERS if where == level]
        report.add(f"{level} netlist", "INFO", f"{len(dividers)} dividers: "
                   + ", ".join(f"{flop}/{pin}" for flop, pin in sorted(dividers.items())))
        for clock, pattern in planned:
            matches = [flop for flop in dividers if re.search(pattern, flop)]
            report.add(f"{level} divider {clock}", "PASS" if len(matches) == 1 else "FAIL",
                       f"{len(matches)} divider flops match {pattern}, expected 1",
                       key=f"divider-{level}-{clock}", measure=pending.count(abs(len(matches) - 1)))

    for entry in args.sdc:
        level, mode, path = entry.split(":", 2)
        if level not in ("pcc_lane", "pcc", "flat"):
            raise ValueError(f"unknown level {level} in {entry}")
        clocks, generated = read_written_sdc(path)
        label = f"{level} {mode}"
        expected = expected_dividers(level, lane_dividers, top_dividers, lanes)
        master_on = MASTER in clocks
        on_pin = {}
        for clock in generated:
            if clock["kind"] != "get_pins":
                report.add(f"{label} {clock['name']}", "FAIL", f"defined on {clock['kind']}, not on a divider's pin",
                           key=f"divider-{level}-{mode}-{clock['name']}", measure=pending.count(1))
                continue
            for target in clock["targets"]:
                on_pin.setdefault(target, []).append(clock)

        matched = set()
        for flop, pin, planned_clock, division in expected:
            item = f"{label} {flop}"
            key = f"divider-{level}-{mode}-{planned_clock or 'unplanned'}"
            target = f"{flop}/{pin}"
            found = on_pin.get(target, [])
            matched.add(target)
            if planned_clock is None:
                report.add(item, "FAIL", f"a divider that the plan does not list (output {pin})", key=key,
                           measure=pending.count(1))
                continue
            if not master_on:
                status = "PASS" if not found else "FAIL"
                report.add(item, status, f"{MASTER} is stopped in this mode; "
                           + ("no generated clock" if not found else f"extra clock {found[0]['name']}"), key=key,
                           measure=pending.count(len(found)))
                continue
            if len(found) != 1:
                report.add(item, "FAIL", f"{len(found)} generated clocks on {pin}, expected one ({planned_clock})",
                           key=key, measure=pending.count(abs(len(found) - 1)))
                continue
            clock = found[0]
            options = clock["options"]
            faults = []
            source_kind, sources = object_names(options.get("-source", "[get_ports {}]"))
            master_port = clocks[MASTER]["targets"]
            if source_kind != clocks[MASTER]["kind"] or sources != master_port:
                faults.append(f"source {options.get('-source')}, expected the {MASTER} port")
            master = options.get("-master_clock", MASTER)
            if master.startswith("["):
                master = " ".join(object_names(master)[1])
            if master != MASTER:
                faults.append(f"master {master}, expected {MASTER}")
            found_division = division_of(options)
            if found_division != division:
                faults.append(f"division {found_division or 'not plain'}, expected {division}")
            detail = (f"{clock['name']} on {pin}, source {MASTER}, divided by {found_division}"
                      if not faults else f"{clock['name']}: " + "; ".join(faults))
            report.add(item, "FAIL" if faults else "PASS", detail, key=key, measure=pending.count(len(faults)))

        for target, found in sorted(on_pin.items()):
            if target not in matched:
                for clock in found:
                    report.add(f"{label} {clock['name']}", "FAIL", f"on {target}, which is no divider's clock output",
                               key=f"divider-{level}-{mode}-{clock['name']}", measure=pending.count(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="LEVEL:MODE:FILE, LEVEL pcc_lane, pcc or flat")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(NAME, "divider-")
    try:
        check(args, report)
        report.apply_pending(args.pending)
    except (OSError, ValueError) as error:
        return cannot_run(NAME, error)
    return report.show(f"{args.lane_netlist}, {args.top_netlist}")


if __name__ == "__main__":
    sys.exit(main())
