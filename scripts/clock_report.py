"""Rows, pending rows and the verdict of the own sign-off checks."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402


class Report:
    def __init__(self, name, prefix):
        self.name = name
        self.prefix = prefix
        self.rows = []
        self.notes = []
        self.used = []

    def add(self, item, status, detail, key=None, measure=None):
        """A row; a FAIL with a key can be turned OPEN by the pending row of
        that key if the row covers its measure (see pending.py)."""
        self.rows.append([item, status, detail, key, measure])

    def note(self, text):
        self.notes.append(text)

    # The failing items under a row's key are OPEN if the row covers their
    # measures, and stay FAIL with the reason if not. A row of this check
    # whose key names no item, or whose items pass, is stale and fails, so
    # the list shrinks as misses are mended.
    def apply_pending(self, path):
        for row in pending.read_rows(path, self.prefix):
            items = [r for r in self.rows if r[3] == row.key]
            failing = [r for r in items if r[1] == "FAIL"]
            if not failing:
                detail = "its items pass" if items else "matches no item"
                self.add(f"pending row {row.key}", "FAIL", f"stale: {detail}")
                continue
            why = pending.judge_all(row, [r[4] for r in failing])
            for item in failing:
                if why:
                    item[2] += f"; pending row {row.key} does not cover it: {why}"
                else:
                    item[1] = "OPEN"
            if not why:
                self.used.append(f"{row.key}: {row.reason}")

    def show(self, title):
        print(f"{self.name}: {title}")
        for text in self.notes:
            print(f"  note: {text}")
        width = max([len(r[0]) for r in self.rows] + [4])
        for item, status, detail, _, measure in self.rows:
            print(f"  {item:<{width}}  {status:<5}  {detail}")
            if status != "PASS" and measure is not None and measure.failing:
                shown = "" if len(measure.names) >= measure.failing else f" ({len(measure.names)} named)"
                print(f"      failing endpoints{shown}: {', '.join(measure.names)}")
        counts = {status: sum(1 for r in self.rows if r[1] == status) for status in ("PASS", "FAIL", "OPEN", "INFO")}
        print(f"  {counts['PASS']} pass, {counts['FAIL']} fail, {counts['OPEN']} open, {counts['INFO']} reported only")
        for text in self.used:
            print(f"  pending: {text}")
        if not any(r[1] in ("PASS", "FAIL", "OPEN") for r in self.rows):
            print(f"{self.name}: FAIL (nothing judged)")
            return 1
        verdict = "FAIL" if counts["FAIL"] else "OPEN" if counts["OPEN"] else "PASS"
        print(f"{self.name}: {verdict}")
        return 1 if verdict == "FAIL" else 0


def view_notes(summary):
    """Where each level's views came from, for views that the stand-in target wrote."""
    notes = []
    with open(summary) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("top_netlist", "lane_netlist"):
                origin = os.path.join(os.path.dirname(words[1]), "final.origin")
                if os.path.isfile(origin):
                    with open(origin) as source:
                        text = ", ".join(" ".join(l.split()) for l in source if l.strip())
                    notes.append(f"{words[0].split('_')[0]} views are a stand-in, {text}")
    return notes


def cannot_run(name, error):
    """A check that can't run fails, with exit code 2."""
    print(f"{name}: could not run: {type(error).__name__}: {error}")
    print(f"{name}: FAIL")
    return 2
