#!/usr/bin/env python3
"""Compares the signal pins of a block's LEF with those of its previous release.

The new LEF must have the same bounding rectangle and the same signal pins, each on the
same layer with the same size. A pin on a side of the bounding rectangle keeps its shape.
The pins that touch no side are those on the notch's horizontal edge: they may move, all
by the same distance in y and none in x, so that they keep their order along the edge.
Supply pins (the mesh straps) are listed when they differ, not judged: the grid follows
the outline.

Prints every moved pin with its old and new rectangle, and with --rst writes them as a
table for the integration notes. Fails on any other difference and on a LEF it cannot read.
Usage: lef_pins.py PREVIOUS.lef NEW.lef [--rst TABLE.rst]
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_check import Unreadable, read_lef  # noqa: E402


def on_side(rect, size):
    left, bottom, right, top = rect
    return left == 0 or bottom == 0 or right == size[0] or top == size[1]


def fmt(rect):
    return " ".join(f"{float(value):g}" for value in rect)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("previous")
    parser.add_argument("new")
    parser.add_argument("--rst")
    args = parser.parse_args()
    try:
        old, new = read_lef(args.previous), read_lef(args.new)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"lef_pins FAIL: cannot read: {error}")
        return 1
    faults = []
    if old["size"] != new["size"]:
        faults.append(f"SIZE {fmt(old['size'])} became {fmt(new['size'])}")
    signal = lambda macro: {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    old_pins, new_pins = signal(old), signal(new)
    for name in sorted(set(old_pins) ^ set(new_pins)):
        faults.append(f"pin {name} is {'gone' if name in old_pins else 'new'}")
    moved, kept, shifts = [], 0, set()
    for name in sorted(set(old_pins) & set(new_pins)):
        before, after = old_pins[name], new_pins[name]
        if before["direction"] != after["direction"]:
            faults.append(f"pin {name}: direction {before['direction']} became {after['direction']}")
        if len(before["shapes"]) != 1 or len(after["shapes"]) != 1:
            faults.append(f"pin {name}: {len(before['shapes'])} and {len(after['shapes'])} shapes, one expected")
            continue
        (layer_a, *rect_a), (layer_b, *rect_b) = before["shapes"][0], after["shapes"][0]
        if rect_a == rect_b and layer_a == layer_b:
            kept += 1
            continue
        if layer_a != layer_b:
            faults.append(f"pin {name}: layer {layer_a} became {layer_b}")
        if on_side(rect_a, old["size"]):
            faults.append(f"pin {name} on a side of the rectangle moved: {fmt(rect_a)} to {fmt(rect_b)}")
            continue
        if rect_a[0] != rect_b[0] or rect_a[2] != rect_b[2]:
            faults.append(f"pin {name} moved in x: {fmt(rect_a)} to {fmt(rect_b)}")
        if rect_b[3] - rect_b[1] != rect_a[3] - rect_a[1]:
            faults.append(f"pin {name} changed its length: {fmt(rect_a)} to {fmt(rect_b)}")
        shifts.add(rect_b[1] - rect_a[1])
        moved.append((name, layer_a, rect_a, rect_b))
    if len(shifts) > 1:
        faults.append(f"the notch-edge pins moved by {len(shifts)} distances: {sorted(float(s) for s in shifts)}")
    unmoved_edge = [name for name in set(old_pins) & set(new_pins)
                    if not on_side(old_pins[name]["shapes"][0][1:], old["size"])
                    and name not in {entry[0] for entry in moved}]
    if moved and unmoved_edge:
        faults.append(f"{len(unmoved_edge)} notch-edge pins stayed while the others moved, such as {sorted(unmoved_edge)[:3]}")
    supply = [name for name in set(old["pins"]) | set(new["pins"]) if name not in old_pins and name not in new_pins]
    supply_changed = sorted(name for name in supply if old["pins"].get(name, {}).get("shapes") != new["pins"].get(name, {}).get("shapes"))

    order = sorted(moved, key=lambda entry: entry[2][0])
    print(f"lef_pins: {len(old_pins)} signal pins, {kept} unchanged, {len(moved)} moved on the notch edge"
          + (f" by {float(next(iter(shifts))):+g} um in y" if len(shifts) == 1 else ""))
    for name, layer, rect_a, rect_b in order:
        print(f"  {name:16s} {layer}  ({fmt(rect_a)})  ->  ({fmt(rect_b)})")
    for name in supply_changed:
        shapes = lambda macro: "; ".join(f"{shape[0]} {fmt(shape[1:])}" for shape in macro["pins"].get(name, {}).get("shapes", []))
        print(f"  supply {name}: {len(old['pins'].get(name, {}).get('shapes', []))} shapes became "
              f"{len(new['pins'].get(name, {}).get('shapes', []))}; not judged")
    if args.rst and not faults:
        rows = [("Pin", "Layer", "x (um)", "y before (um)", "y after (um)")]
        rows += [(f"``{name}``", layer, f"{float(rect_a[0]):g} to {float(rect_a[2]):g}",
                  f"{float(rect_a[1]):g} to {float(rect_a[3]):g}", f"{float(rect_b[1]):g} to {float(rect_b[3]):g}")
                 for name, layer, rect_a, rect_b in order]
        widths = [max(len(row[column]) for row in rows) for column in range(5)]
        rule = "  ".join("=" * width for width in widths)
        line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
        lines = [f".. Generated by scripts/lef_pins.py from {args.previous} and {args.new}; do not edit.",
                 "", rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule]
        Path(args.rst).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"lef_pins FAIL: {fault}")
    print(f"lef_pins {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
