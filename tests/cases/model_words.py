#!/usr/bin/env python3
"""Writes the words that the reference model must make for the sequence of
tests/model_selftest.sv, worked out from the record layouts of the interface
document and not from the model.

    python3 tests/cases/model_words.py              model_words_<GROUPS>.txt and its bad copy
    python3 tests/cases/model_words.py --groups 32 --compare tests/cases/model_words_32.txt
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LANE_GROUPS = 128
WORD_BYTES = 64
SATURATED = 0xFFFFFFFF

# the deliberately wrong byte of the bad copy: the kind of the 0x02 marker
BAD_LANE, BAD_WORD, BAD_KIND = 0, 4, 0x01

LABELS = {
    (0, 0): "run 1, data (2,3), data (4,5), run 2, marker 0x01 straddling",
    (0, 1): "kind byte, forced window (10,11) with slot 0 on group 2",
    (0, 2): "end of forced window, flush with sample 12 held",
    (0, 3): "end of the single-sample record, pad",
    (0, 4): "marker 0x02, window (13,14) with sample 14 on the default selects",
    (0, 5): "end of that window, flush with a pending idle run",
    (0, 6): "apply with sample 17 held and no partner, single-sample record",
    (0, 7): "marker 0x01, forced window (18,19) with slot 1 on group 3",
    (0, 8): "saturated run sent at once, a new run of 1, flush",
    (1, 0): "disabled for steps 4 to 9, its tags still count every step",
}


def package_groups():
    text = open(os.path.join(ROOT, "rtl", "pcc_pkg.sv")).read()
    found = re.search(r"localparam\s+int\s+GROUPS\s*=\s*(\d+)\s*;", text)
    if not found:
        sys.exit("model_words.py: no GROUPS in rtl/pcc_pkg.sv")
    return int(found.group(1))


class Stream:
    """One lane's bytes, built record by record."""

    def __init__(self, groups):
        self.groups = groups
        self.map_bytes = (groups + 3) // 4
        self.data = bytearray()
        self.selects = list(range(groups))
        self.last = [0] * LANE_GROUPS
        self.first = None
        self.idle = 0
        self.marker_due = False
        self.second_selects = None
        self.kinds = []

    def le32(self, value):
        self.data += value.to_bytes(4, "little")

    def map(self, bits):
        value = sum(1 << bit for bit in bits)
        self.data += value.to_bytes(self.map_bytes, "little")

    def marker(self, kind):
        self.map([])
        self.le32(0)
        self.kinds.append((len(self.data), kind))
        self.data.append(kind)

    def send_run(self):
        if self.idle:
            self.map([])
            self.le32(self.idle)
            self.idle = 0

    def send_single(self):
        values, _, step, _ = self.first
        self.marker(0x03)
        self.map(range(self.groups))
        self.le32(step)
        self.data += bytes(values)
        self.first = None

    def sample(self, groups_now, step):
        forced = False
        if self.marker_due:
            self.marker(0x01)
            self.marker_due = False
            forced = True
        if self.second_selects is not None:
            self.marker(0x02)
            self.selects = self.second_selects
            self.second_selects = None
            forced = True
        values = [groups_now[group] for group in self.selects]
        toggles = [groups_now[group] != self.last[group] for group in self.selects]
        self.last = list(groups_now)
        if self.first is None:
            self.first = (values, toggles, step, forced)
            return
        first_values, first_toggles, first_step, first_forced = self.first
        self.first = None
        if forced or first_forced:
            bits = list(range(2 * self.groups))
        else:
            bits = [slot for slot in range(self.groups) if first_toggles[slot]]
            bits += [self.groups + slot for slot in range(self.groups) if toggles[slot]]
        if not bits:
            self.idle += 1
            if self.idle == SATURATED:
                self.send_run()
            return
        self.send_run()
        self.map(bits)
        self.le32(first_step)
        both = first_values + values
        self.data += bytes(both[bit] for bit in bits)

    def apply(self, selects, with_partner):
        self.send_run()
        if self.first is not None and with_partner:
            self.second_selects = list(selects)
            return
        if self.first is not None:
            self.send_single()
        self.selects = list(selects)
        self.marker_due = True

    def flush(self):
        self.send_run()
        if self.first is not None:
            self.send_single()
        if len(self.data) % WORD_BYTES:
            self.marker(0x00)
            self.data += bytes(-len(self.data) % WORD_BYTES)


def sequence(groups):
    """The steps of model_selftest.sv, in the same order."""
    lanes = [Stream(groups) for _ in range(2)]
    probe = [[0] * LANE_GROUPS for _ in range(2)]
    enabled = [True, True]
    step = 0

    def take(count=1):
        nonlocal step
        for _ in range(count):
            for lane, stream in enumerate(lanes):
                if enabled[lane]:
                    stream.sample(probe[lane], step)
            step += 1

    def selects_with(slot, group):
        selects = list(range(groups))
        selects[slot] = group
        return selects

    take(2)
    probe[0][0] = 0x5A
    probe[1][5] = 0xC3
    take(2)

    enabled[1] = False
    probe[0][1] = 0x33
    take()
    probe[0][1] = 0x34
    probe[0][groups - 1] = 0x80
    take(5)

    lanes[0].apply(selects_with(0, 2), False)
    enabled[1] = True
    probe[1][6] = 0x01
    take(2)
    enabled[1] = False
    lanes[1].flush()

    probe[0][2] = 0x11
    take()
    lanes[0].flush()

    take()
    lanes[0].apply(selects_with(0, 0), True)
    take(3)
    lanes[0].flush()

    take()
    lanes[0].apply(selects_with(1, 3), False)
    probe[0][3] = 0x77
    take(2)

    lanes[0].idle = SATURATED - 1
    take(4)
    lanes[0].flush()
    return lanes


def words(groups):
    result = {}
    lanes = sequence(groups)
    for lane, stream in enumerate(lanes):
        for number in range(len(stream.data) // WORD_BYTES):
            result[(lane, number)] = list(stream.data[WORD_BYTES * number:WORD_BYTES * (number + 1)])
    return result, lanes[BAD_LANE].kinds


def packed(values):
    tokens = []
    index = 0
    while index < len(values):
        end = index
        while end < len(values) and values[end] == values[index]:
            end += 1
        count = end - index
        tokens.append(f"{values[index]:02X}*{count}" if count > 2 else " ".join([f"{values[index]:02X}"] * count))
        index = end
    return " ".join(tokens)


def unpacked(tokens):
    values = []
    for token in tokens:
        value, _, count = token.partition("*")
        values += [int(value, 16)] * (int(count) if count else 1)
    return values


def write(path, groups, table, note):
    lines = [f"# Generated by tests/cases/model_words.py for GROUPS = {groups}; do not edit.",
             f"# {note}",
             "# Each line: lane, word number, then the word's 64 bytes first byte first.",
             "# HH*N stands for N bytes of HH.", ""]
    for (lane, number), values in sorted(table.items()):
        lines.append(f"# lane {lane}: {LABELS.get((lane, number), '')}")
        lines.append(f"{lane} {number}  {packed(values)}")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def compare(path, table):
    seen = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        seen[(int(fields[0]), int(fields[1]))] = unpacked(fields[2:])
    misses = 0
    for key in sorted(set(seen) | set(table)):
        if seen.get(key) != table.get(key):
            misses += 1
            print(f"lane {key[0]} word {key[1]}: {path} and this calculation differ")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--groups", type=int, default=None)
    parser.add_argument("--compare", help="a case file that must hold exactly these words")
    parser.add_argument("--out", default=HERE, help="folder for the case files")
    args = parser.parse_args()
    groups = args.groups or package_groups()
    table, kinds = words(groups)

    if args.compare:
        misses = compare(args.compare, table)
        print(f"{args.compare}: {len(table)} words, {misses} differ")
        return 1 if misses else 0

    write(os.path.join(args.out, f"model_words_{groups}.txt"), groups, table,
          "Words the reference model must make for the sequence in tests/model_selftest.sv.")
    bad = dict(table)
    second = [position for position, kind in kinds if kind == 0x02 and position // WORD_BYTES == BAD_WORD]
    if len(second) != 1:
        sys.exit(f"model_words.py: lane {BAD_LANE} word {BAD_WORD} holds {len(second)} kind bytes of 0x02")
    kind_at = second[0] % WORD_BYTES
    bad_word = list(bad[(BAD_LANE, BAD_WORD)])
    bad_word[kind_at] = BAD_KIND
    bad[(BAD_LANE, BAD_WORD)] = bad_word
    write(os.path.join(args.out, f"model_words_{groups}_bad.txt"), groups, bad,
          f"Deliberately wrong: the 0x02 marker of lane {BAD_LANE} word {BAD_WORD} reads "
          f"{BAD_KIND:02X} (byte {kind_at}). The self-test must fail on it.")
    print(f"lane {BAD_LANE} word {BAD_WORD} byte {kind_at}: wrong kind {BAD_KIND:02X} in the bad copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
