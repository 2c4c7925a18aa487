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


def write_outline(path, design, macros):
    """Die, lanes, SRAM band and the gaps between them, in um."""
    dbu = design.dbu
    die = [value / dbu for value in design.die]
    blocks = {}
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is not None and macro.kind.startswith("BLOCK"):
            box = [value / dbu for value in layout_files.footprint(component, macro, dbu)]
            blocks.setdefault(component.master, []).append((box, component))
    lanes = sorted(blocks.get("pcc_lane", []), key=lambda entry: entry[0][0])
    srams = blocks.get("fakeregfile_128x64", [])
    if len(lanes) != 4 or not srams:
        raise ValueError(f"{len(lanes)} lanes and {len(srams)} SRAMs placed, expected 4 lanes and SRAMs")
    width, height = die[2] - die[0], die[3] - die[1]
    with open(path, "w") as handle:
        handle.write(f"# outline of {design.name} from its DEF, in um\n")
        handle.write(f"die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} ({width:.2f} x {height:.2f}, "
                     f"{width / height:.2f}:1)\n")
        for index, (box, component) in enumerate(lanes):
            handle.write(f"lane{index} {component.name} {layout_files.ORIENTS[component.orient]} "
                         f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
        band = [min(b[0][0] for b in srams), min(b[0][1] for b in srams),
                max(b[0][2] for b in srams), max(b[0][3] for b in srams)]
        handle.write(f"srams {len(srams)} within {band[0]:.3f} {band[1]:.3f} {band[2]:.3f} {band[3]:.3f}\n")
        handle.write(f"spine {lanes[1][0][2]:.3f} to {lanes[2][0][0]:.3f} ({lanes[2][0][0] - lanes[1][0][2]:.3f} wide)\n")
        handle.write(f"north strip {lanes[0][0][3]:.3f} to {die[3]:.3f} ({die[3] - lanes[0][0][3]:.3f} high)\n")
        handle.write(f"band {die[1]:.3f} to {lanes[0][0][1]:.3f} ({lanes[0][0][1] - die[1]:.3f} high, "
                     f"SRAM tops at {band[3]:.3f})\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="the level's pin-order file")
    parser.add_argument("--out", required=True, help="the table to write")
    parser.add_argument("--outline", help="also write the die, lanes and SRAM band to this file")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF of the blocks, for --outline")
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

    if args.outline:
        try:
            write_outline(args.outline, design, layout_files.read_lef(args.lef))
        except (OSError, ValueError) as error:
            print(f"pin table: can't write the outline: {error}")
            return 2

    rows, faults = build_table(design, groups)
    die = design.die
    placed = {row[1]: row for row in rows}
    with open(args.out, "w") as table:
        table.write(f"# pins of {design.name} from {args.def_file}, in the order of {args.pins}\n")
        table.write(f"# die {die[0] / design.dbu:.3f} {die[1] / design.dbu:.3f} "
                    f"{die[2] / design.dbu:.3f} {die[3] / design.dbu:.3f} um; x and y are the pin's centre\n")
        table.write("# lines of the pin-order file: edge, region, pins, layers, span along the edge in um\n")
        for edge, region, layers, names in groups:
            found = [placed[name] for name in names if name in placed]
            if not found:
                continue
            along = [row[5] if edge in ("north", "south") else row[6] for row in found]
            used = ",".join(sorted({row[4] for row in found}))
            table.write(f"#   {edge:<5} {region or '-':<6} {len(found):>5}  {used:<6} {min(along):9.3f} to {max(along):9.3f}"
                        f"  {found[0][1]} .. {found[-1][1]}\n")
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
