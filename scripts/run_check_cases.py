#!/usr/bin/env python3
"""Runs the layout checks on their cases in tests/cases and compares each
exit code and item status with tests/cases/expected.txt."""

import re
import subprocess
import sys

CASES = "tests/cases"
CHECKS = {"floorplan": "scripts/check_floorplan.py", "slvt": "scripts/check_slvt.py"}


def main():
    lefs = sys.argv[1:]
    failures = 0
    count = 0
    with open(f"{CASES}/expected.txt") as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for line in lines:
        command, expected = line.split("|")
        words = command.split()
        name, code, check, options = words[0], int(words[1]), words[2], words[3:]
        options = [f"{CASES}/{w}" if "/" in w else w for w in options]
        if check == "floorplan":
            options += ["--lef", *lefs, f"{CASES}/floorplan/lane.lef"]
        result = subprocess.run([sys.executable, CHECKS[check], *options], capture_output=True, text=True)
        rows = {}
        for row in result.stdout.splitlines():
            match = re.match(r"  (\S.*?)\s{2,}(PASS|FAIL|OPEN)\s", row + " ")
            if match:
                rows[match.group(1).replace(" ", "_")] = match.group(2)
        if check == "slvt":
            match = re.search(r"SLVT share .*: (PASS|FAIL)", result.stdout)
            rows = {"slvt_share": match.group(1)} if match else {}
        wanted = expected.split()
        problems = []
        if result.returncode != code:
            problems.append(f"exit {result.returncode}, expected {code}")
        if not rows:
            problems.append("no items printed")
        if len(wanted) == 1 and "=" not in wanted[0]:
            problems += [f"{item} {status}" for item, status in rows.items() if status != wanted[0]]
        else:
            for pair in wanted:
                item, status = pair.split("=")
                if rows.get(item) != status:
                    problems.append(f"{item} {rows.get(item, 'missing')}, expected {status}")
        count += 1
        if problems:
            failures += 1
            print(f"{name}: WRONG: {'; '.join(problems)}")
            print(result.stdout + result.stderr)
        else:
            print(f"{name}: as expected (exit {code}, {len(rows)} items)")
    print(f"{count - failures} of {count} cases as expected")
    return 1 if failures or not count else 0


if __name__ == "__main__":
    sys.exit(main())
