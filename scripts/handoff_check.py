#!/usr/bin/env python3
"""Checks that every hand-off view is present and whole, and writes the manifest.

A view fails when it is missing or empty, or when its format's closing
record is not where it should be, which is how a file cut short by a
failed session shows. Exit 1 on any failing view.
"""

import argparse
import hashlib
import os
import sys

GDS_HEADER = bytes.fromhex("00060002")
# ENDLIB, whose own last byte is zero like the padding after it
GDS_END = bytes.fromhex("000404")


def tail_lines(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        length = handle.tell()
        handle.seek(max(0, length - size))
        text = handle.read().decode("utf-8", "replace")
    return [line.strip() for line in text.splitlines() if line.strip()]


def head_text(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("utf-8", "replace")


def check_gds(path):
    with open(path, "rb") as handle:
        start = handle.read(4)
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 4096))
        end = handle.read().rstrip(b"\0")
    if start != GDS_HEADER:
        return "no GDS header record"
    if not end.endswith(GDS_END):
        return "no ENDLIB record at the end"
    return None


def check_last(path, wanted, label):
    lines = tail_lines(path)
    if not lines or not lines[-1].startswith(wanted):
        return f"does not end with {label}"
    return None


def check_lib(path):
    body = [line.strip() for line in head_text(path).splitlines()
            if line.strip() and not line.strip().startswith("/*")]
    if not body or not body[0].startswith("library"):
        return "no library group at the start"
    return check_last(path, "}", "the library's closing brace")


def check_spef(path):
    if not head_text(path).startswith("*SPEF"):
        return "no *SPEF header"
    return check_last(path, "*END", "*END")


def check_summary(path):
    with open(path) as handle:
        kinds = {line.split()[0] for line in handle if line.split()}
    missing = [kind for kind in ("setup", "hold") if kind not in kinds]
    if missing:
        return f"no {' or '.join(missing)} line"
    return None


def check_view(path):
    if not os.path.isfile(path):
        return "missing"
    if os.path.getsize(path) == 0:
        return "empty"
    name = os.path.basename(path)
    if name.endswith(".gds"):
        return check_gds(path)
    if name.endswith(".lef"):
        return check_last(path, "END LIBRARY", "END LIBRARY")
    if name.endswith(".lib"):
        return check_lib(path)
    if name.endswith(".v"):
        return check_last(path, "endmodule", "endmodule")
    if name.endswith(".spef"):
        return check_spef(path)
    if name.endswith(".summary") and "/flat/" not in path:
        return check_summary(path)
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--manifest", help="the manifest to write when every view passes")
    parser.add_argument("views", nargs="+", help="views, named from the hand-off folder")
    args = parser.parse_args()

    rows = []
    faults = []
    for view in args.views:
        path = os.path.join(args.dir, view)
        try:
            fault = check_view(path)
        except (OSError, UnicodeDecodeError) as error:
            fault = f"can't be read: {error}"
        if fault:
            faults.append(f"{view}: {fault}")
        else:
            rows.append((view, os.path.getsize(path)))

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"handoff views: FAIL, {len(faults)} of {len(args.views)} views missing or incomplete")
        return 1

    if args.manifest:
        with open(args.manifest, "w") as manifest:
            manifest.write(f"# hand-off views in {args.dir}: bytes, sha256, view\n")
            for view, size in rows:
                manifest.write(f"{size:>12} {digest(os.path.join(args.dir, view))} {view}\n")
    total = sum(size for _, size in rows)
    print(f"handoff views: PASS, {len(rows)} views, {total / 1e6:.1f} MB"
          + (f", manifest {args.manifest}" if args.manifest else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
