#!/usr/bin/env python3
"""Pin table of a placed level from its DEF, checked against the pin-order file.

The table lists every signal pin in the order of the pin-order file, so
probe_data runs in the array's column order and egress_data in the
controller's bit order. The check fails when a pin is missing, unplanned,
on another edge or layer than planned, or out of order along its edge.
Exit 1 on a difference, 2 if the inputs can't be read.
"""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import layout_files  # noqa: E402


def edge_of(box, die):
    if box[3] == die[3]:
        return "north"
    if box[1] == die[1]:
        return "south"
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    return "inside"


def build_table(design, groups):
    """Rows in pin-order file order, and the differences found."""
    dbu = design.dbu
    die = design.die
    rows = []
    faults = []
    seen = set()
    # North lines run west to east one after another; west lines run south
    # to north as one sequence, as the pin placement takes them.
    last_along = {}
    for edge, region, layers, names in groups:
        for name in names:
            if name in seen:
                faults.append(f"{name} listed twice")
                continue
            seen.add(name)
            pin = design.pins.get(name)
            if pin is None:
                faults.append(f"{name} is no pin of {design.name}")
                continue
            if pin.rect is None or pin.x is None:
                faults.append(f"{name} is not placed")
                continue
            box = pin.box()
            x = (box[0] + box[2]) / 2 / dbu
            y = (box[1] + box[3]) / 2 / dbu
            placed_edge = edge_of(box, die)
            along = x if placed_edge in ("north", "south") else y
            rows.append((len(rows) + 1, name, placed_edge, region or "-", pin.layer, x, y, pin.direction))
            if placed_edge != edge:
                faults.append(f"{name} on the {placed_edge} edge, planned {edge}")
            elif pin.layer not in layers:
                faults.append(f"{name} on {pin.layer}, planned {'/'.join(layers)}")
            elif edge in last_along and along <= last_along[edge][1]:
                faults.append(f"{name} at {along:.3f} um is not past {last_along[edge][0]} "
                              f"at {last_along[edge][1]:.3f} um along the {edge} edge")
            last_along[edge] = (name, along)
    for name in sorted(set(design.pins) - seen):
        faults.append(f"{name} is a pin but not in the pin-order file")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="the level's pin-order file")
    parser.add_argument("--out", required=True, help="the table to write")
    args = parser.parse_args()

    try:
        design = layout_files.read_def(args.def_file)
        groups = layout_files.read_pin_order(args.pins, list(design.pins))
    except (OSError, ValueError, IndexError) as error:
        print(f"pin table: can't read the inputs: {error}")
        return 2
    if not design.pins:
        print(f"pin table: {args.def_file} has no signal pins")
        return 2

    rows, faults = build_table(design, groups)
    die = design.die
    with open(args.out, "w") as table:
        table.write(f"# pins of {design.name} from {args.def_file}, in the order of {args.pins}\n")
        table.write(f"# die {die[0] / design.dbu:.3f} {die[1] / design.dbu:.3f} "
                    f"{die[2] / design.dbu:.3f} {die[3] / design.dbu:.3f} um; x and y are the pin's centre\n")
        table.write(f"{'index':>5}  {'pin':<18} {'dir':<6} {'edge':<5} {'region':<6} {'layer':<5} "
                    f"{'x_um':>9} {'y_um':>9}\n")
        for index, name, edge, region, layer, x, y, direction in rows:
            table.write(f"{index:>5}  {name:<18} {direction.lower():<6} {edge:<5} {region:<6} {layer:<5} "
                        f"{x:>9.3f} {y:>9.3f}\n")

    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    sides = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    print(f"pin table: {len(rows)} pins of {design.name} ({sides}) written to {args.out}")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        print(f"pin order: FAIL, {len(faults)} difference{'s' if len(faults) != 1 else ''} from {args.pins}")
        return 1
    print(f"pin order: PASS, every pin on its planned edge and layer, in the order of {args.pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
