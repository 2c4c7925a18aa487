#!/usr/bin/env python3
"""Own sign-off checks on their cases, against the exit code and text that cases.txt expects."""

import argparse
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases")
    parser.add_argument("--lef", nargs="+", default=[])
    args = parser.parse_args()

    count = 0
    wrong = 0
    with open(args.cases) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for line in lines:
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4:
            print(f"cases: can't read: {line}")
            return 2
        name, code, pattern, command = fields
        words = []
        for word in shlex.split(command):
            words += args.lef if word == "LEFS" else [word]
        result = subprocess.run([sys.executable, *words], capture_output=True, text=True)
        problems = []
        if result.returncode != int(code):
            problems.append(f"exit {result.returncode}, expected {code}")
        if not re.search(pattern, result.stdout):
            problems.append(f"no line matches '{pattern}'")
        count += 1
        if problems:
            wrong += 1
            print(f"{name}: WRONG: {'; '.join(problems)}")
            print(result.stdout + result.stderr)
        else:
            print(f"{name}: as expected (exit {code})")
    print(f"{count - wrong} passed, {wrong} failed")
    return 1 if wrong or not count else 0


if __name__ == "__main__":
    sys.exit(main())
