"""Own rows of signoff/pending, the figure that each states, and whether a
row covers a measured miss.

A row is a key, whitespace, then its reason. Keys with a colon belong to the
sign-off command and are left alone. An own row's reason starts with its
figure and a semicolon, then gives the cause:

    worst VALUE[ ps| um|%][ at COUNT endpoint[s][: NAME, NAME, ...]]; cause

VALUE without a unit is a count. A slack row names the failing endpoints as
the check prints them; where the check's input names fewer endpoints than
fail, it gives their count instead. A row covers a miss when the measured
figure, rounded to the row's decimals, is no worse than the row's, and for
slack when every failing endpoint is one that the row names, or, by count,
when no more endpoints fail than the row counts. A missing file, a row
without a reason or a figure that can't be read raises ValueError or
OSError, which fails the check.
"""

import re

FIGURE = re.compile(r"worst (?P<value>[-+]?\d+(?:\.(?P<decimals>\d+))?)(?P<unit> ps| um|%|)"
                    r"(?: at (?P<count>\d+) endpoints?(?:: (?P<names>[^;]*))?)?;(?P<text>.*)$")
UNITS = {"": "a count", "ps": "ps", "um": "um", "%": "%"}


class Figure:
    def __init__(self, value, decimals, unit, count, names):
        self.value = value
        self.decimals = decimals
        self.unit = unit
        self.count = count
        self.names = names


class Row:
    def __init__(self, key, reason, figure, where):
        self.key = key
        self.reason = reason
        self.figure = figure
        self.where = where


class Measure:
    """A measured figure. Slack is worse when lower and gives its failing
    endpoints: their count, and the names that the input lists."""

    def __init__(self, value, unit="", higher_is_worse=True, failing=None, names=None):
        self.value = value
        self.unit = unit
        self.higher_is_worse = higher_is_worse
        self.failing = failing
        self.names = names


def count(number):
    return Measure(number)


def slack(worst, failing, names):
    return Measure(worst, "ps", False, failing, list(dict.fromkeys(names)))


def parse_figure(reason, where):
    match = FIGURE.match(reason)
    if not match:
        raise ValueError(f"{where}: no figure at the start of the reason "
                         "('worst VALUE[ ps| um|%][ at COUNT endpoints[: NAMES]]; cause')")
    if not match.group("text").strip():
        raise ValueError(f"{where}: no cause after the figure")
    unit = match.group("unit").strip()
    decimals = len(match.group("decimals") or "")
    if unit == "" and decimals:
        raise ValueError(f"{where}: a count with decimals")
    number = match.group("count")
    names = None
    if match.group("names") is not None:
        names = [name.strip() for name in match.group("names").split(",")]
        if any(not name or len(name.split()) != 1 for name in names):
            raise ValueError(f"{where}: can't read the endpoint names (NAME, NAME, ...)")
        if len(set(names)) != len(names) or len(names) != int(number):
            raise ValueError(f"{where}: counts {number} endpoints but names {len(set(names))}")
    return Figure(float(match.group("value")), decimals, unit, int(number) if number else None, names)


def read_rows(path, prefix):
    """The rows whose key starts with prefix, each with its figure. A missing
    file, a row without a reason or a figure that can't be read raises."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, *rest = line.split(None, 1)
            if ":" in key or not key.startswith(prefix):
                continue
            where = f"{path}:{number}: {key}"
            if not rest or not rest[0].strip():
                raise ValueError(f"{where} has no reason")
            reason = rest[0].strip()
            rows.append(Row(key, reason, parse_figure(reason, where), where))
    keys = [row.key for row in rows]
    twice = sorted({key for key in keys if keys.count(key) > 1})
    if twice:
        raise ValueError(f"{path}: {twice[0]} stands in more than one row")
    return rows


def describe(figure):
    value = f"{figure.value:.{figure.decimals}f}"
    return f"{value}%" if figure.unit == "%" else f"{value} {figure.unit}".strip()


def judge(row, measure):
    """None if the row covers the measured miss, else why it does not."""
    figure = row.figure
    if measure is None:
        return "the item gives no figure that a row could state"
    if figure.unit != measure.unit:
        return f"the row gives {UNITS[figure.unit]}, the item is measured in {UNITS[measure.unit]}"
    if (figure.count is None) != (measure.failing is None):
        return ("the row gives no endpoints" if figure.count is None
                else "the row gives endpoints, the item has none")
    value = round(measure.value, figure.decimals)
    if value > figure.value if measure.higher_is_worse else value < figure.value:
        return f"measured {value:.{figure.decimals}f}, worse than the row's {describe(figure)}"
    if measure.failing is None:
        return None
    listed = measure.names
    complete = len(listed) >= measure.failing
    if figure.names is not None:
        if not complete:
            return (f"the input names {len(listed)} of the {measure.failing} failing endpoints, "
                    "so the row can't name them all; it gives their count instead")
        unnamed = [name for name in listed if name not in figure.names]
        if unnamed:
            return f"{len(unnamed)} failing endpoints that the row does not name, first {unnamed[0]}"
        return None
    if complete:
        return "the input names every failing endpoint, so the row must name them"
    if measure.failing > figure.count:
        return f"{measure.failing} failing endpoints, the row counts {figure.count}"
    return None


def judge_all(row, measures):
    """judge over the failing items under one key: counts add up, other
    figures are judged one by one."""
    if measures and all(m is not None and m.unit == "" and m.failing is None for m in measures):
        return judge(row, count(sum(m.value for m in measures)))
    for measure in measures:
        why = judge(row, measure)
        if why:
            return why
    return None
