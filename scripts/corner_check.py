#!/usr/bin/env python3
"""Holds a block's views to the corner that the chip gives the MAC controller's memories.

The specification's outline is a 1.5:1 rectangle less its top-right corner, at least 40% of
the width by 45% of the height; no shape of the block may lie in that corner. Each view
given is checked against the corner of its own bounding rectangle:

  --lef   every pin and obstruction rectangle, and SIZE for the rectangle
  --def   the die outline: its notch must hold the whole corner (cells, rows, pins and
          wires in the notch are the floorplan and layout checks')
  --gds   every polygon, box, path and text of the top cell and all that it holds,
          on every layer, against the cell's bounding box

A shape that only touches the corner's edges is outside it. The check fails on any shape
inside, on an outline that cuts the corner, and on a view that it cannot read.
Usage: corner_check.py [--lef LEF] [--def DEF] [--gds GDS]   (GDS needs KLayout's module)
"""

import argparse
import re
import sys
from fractions import Fraction

WIDTH_SHARE = Fraction(40, 100)
HEIGHT_SHARE = Fraction(45, 100)


class Unreadable(Exception):
    pass


def corner_of(width, height):
    """The corner as (left, bottom, right, top) in the view's own coordinates."""
    return (width * (1 - WIDTH_SHARE), height * (1 - HEIGHT_SHARE), width, height)


def overlaps(rect, corner):
    left, bottom, right, top = rect
    return min(right, corner[2]) > max(left, corner[0]) and min(top, corner[3]) > max(bottom, corner[1])


def fmt(values):
    return "(" + " ".join(f"{float(value):g}" for value in values) + ")"


def check_lef(path):
    text = open(path).read()
    words = [word for line in text.splitlines() for word in line.split("#", 1)[0].replace(";", " ; ").split()]
    size = None
    origin = (Fraction(0), Fraction(0))
    shapes = []
    owner = None
    layer = None
    at = 0
    while at < len(words):
        word = words[at]
        if word == "SIZE":
            if at + 3 >= len(words) or words[at + 2] != "BY":
                raise Unreadable(f"{path}: SIZE {' '.join(words[at:at + 4])}")
            size = (Fraction(words[at + 1]), Fraction(words[at + 3]))
            at += 4
        elif word == "ORIGIN":
            origin = (Fraction(words[at + 1]), Fraction(words[at + 2]))
            at += 3
        elif word == "PIN":
            owner = f"pin {words[at + 1]}"
            at += 2
        elif word == "OBS":
            owner = "obstruction"
            at += 1
        elif word == "LAYER":
            layer = words[at + 1]
            at += 2
        elif word == "RECT":
            values = words[at + 1:at + 5]
            if owner is None or layer is None or len(values) != 4:
                raise Unreadable(f"{path}: RECT {' '.join(values)} outside a pin or obstruction")
            x1, y1, x2, y2 = (Fraction(value) for value in values)
            shapes.append((owner, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            at += 5
        elif word in ("POLYGON", "VIA") and owner is not None:
            raise Unreadable(f"{path}: {owner} has a {word}, which this check does not read")
        else:
            at += 1
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    if not shapes:
        raise Unreadable(f"{path}: no pin or obstruction rectangles")
    corner = corner_of(*size)
    corner = (corner[0] - origin[0], corner[1] - origin[1], corner[2] - origin[0], corner[3] - origin[1])
    faults = [f"LEF: {owner} on {layer} {fmt(rect)} lies in the corner {fmt(corner)}"
              for owner, layer, rect in shapes if overlaps(rect, corner)]
    return faults, f"LEF {path}: {len(shapes)} rectangles against the corner {fmt(corner)}"


def check_def(path):
    dbu = None
    points = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = re.findall(r"-?\d+", line)
                points = [(int(values[i]), int(values[i + 1])) for i in range(0, len(values) - 1, 2)]
                break
    if dbu is None or not points:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    width, height = Fraction(right - left, dbu), Fraction(top - bottom, dbu)
    corner = corner_of(width, height)
    inner = [(x, y) for x, y in points if x not in (left, right) and y not in (bottom, top)]
    label = f"DEF {path}: die {float(width):g} x {float(height):g} um"
    if not inner:
        return [f"DEF: the die is a rectangle, with no notch at the corner {fmt(corner)}"], label
    if len(inner) != 1 or len(points) != 6:
        return [f"DEF: the die has {len(points)} points and {len(inner)} inner corners, not an L"], label
    nx, ny = (Fraction(value - origin, dbu) for value, origin in zip(inner[0], (left, bottom)))
    if (right, top) in points:
        return [f"DEF: the die keeps its top-right corner; the notch is elsewhere"], label
    faults = []
    if nx > corner[0]:
        faults.append(f"DEF: the notch starts at x {float(nx):g} um, {float(width - nx):g} um wide, "
                      f"less than {float(width * WIDTH_SHARE):g} ({float(WIDTH_SHARE) * 100:g}%)")
    if ny > corner[1]:
        faults.append(f"DEF: the notch starts at y {float(ny):g} um, {float(height - ny):g} um high, "
                      f"less than {float(height * HEIGHT_SHARE):g} ({float(HEIGHT_SHARE) * 100:g}%)")
    share = f"notch {float(width - nx):g} x {float(height - ny):g} um " \
            f"({float((width - nx) / width) * 100:.2f}% x {float((height - ny) / height) * 100:.2f}%)"
    return faults, f"{label}, {share}"


def check_gds(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Unreadable(f"KLayout's Python module is missing ({error})")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    top = tops[0]
    box = top.bbox()
    if box.empty():
        raise Unreadable(f"{path}: the top cell is empty")
    dbu = Fraction(layout.dbu).limit_denominator(10**9)
    # The corner in database units of the top cell's own bounding box
    width, height = box.width(), box.height()
    cx = box.left + width * (1 - WIDTH_SHARE)
    cy = box.bottom + height * (1 - HEIGHT_SHARE)
    corner = kdb.Box(int(-(-cx.numerator // cx.denominator)), int(-(-cy.numerator // cy.denominator)),
                     box.right, box.top)
    faults = []
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).empty():
            continue
        layers += 1
        # Only what overlaps the corner is read, at every level of the hierarchy
        shapes = top.begin_shapes_rec_overlapping(index, corner)
        inside = kdb.Region(shapes) & kdb.Region(corner)
        if not inside.is_empty():
            first = next(iter(inside.each()))
            faults.append(f"GDS: {inside.count()} shapes on layer {info.layer}/{info.datatype} lie in the corner, "
                          f"such as {first.bbox().to_dtype(layout.dbu)}")
        texts = top.begin_shapes_rec_overlapping(index, corner)
        while not texts.at_end():
            shape = texts.shape()
            if shape.is_text():
                point = texts.trans() * shape.text.trans.disp.to_p()
                if corner.left < point.x < corner.right and corner.bottom < point.y < corner.top:
                    faults.append(f"GDS: text '{shape.text.string}' on layer {info.layer}/{info.datatype} "
                                  f"lies in the corner")
            texts.next()
    if not layers:
        raise Unreadable(f"{path}: no shapes")
    label = (f"GDS {path}: {layers} layers, bounding box {float(width * dbu):g} x {float(height * dbu):g} um, "
             f"corner from ({float(corner.left * dbu):g}, {float(corner.bottom * dbu):g})")
    return faults, label


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    args = parser.parse_args()
    checks = [(check_lef, args.lef), (check_def, args.def_file), (check_gds, args.gds)]
    checks = [(check, path) for check, path in checks if path]
    if not checks:
        print("corner check: FAIL, no view given")
        return 1
    faults = []
    for check, path in checks:
        try:
            found, label = check(path)
        except (Unreadable, OSError, RuntimeError) as error:
            print(f"corner check: FAIL, cannot read: {error}")
            return 1
        print(f"{label}: {len(found)} faults")
        faults += found
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... and {len(faults) - 20} more")
    print(f"corner check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults in {len(checks)} views")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
