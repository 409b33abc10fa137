#!/usr/bin/env python3
"""Compares a block's LEF abstract with the DEF of its layout."""

import argparse
import sys
from fractions import Fraction

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def number(text):
    return Fraction(text)


def read_lef(path):
    macro = {"pins": {}, "obs": [], "name": None, "size": None, "origin": (0, 0)}
    with open(path) as lef_file:
        words = [word for line in lef_file for word in line.split("#", 1)[0].replace(";", " ; ").split()]
    at = 0

    def statement():
        nonlocal at
        end = words.index(";", at)
        found = words[at:end]
        at = end + 1
        return found

    while at < len(words):
        word = words[at]
        if word == "MACRO":
            if macro["name"] is not None:
                raise Unreadable("more than one MACRO")
            macro["name"] = words[at + 1]
            at += 2
        elif word == "SIZE" and macro["name"]:
            found = statement()
            if len(found) != 4 or found[2] != "BY":
                raise Unreadable(f"SIZE {' '.join(found)}")
            macro["size"] = (number(found[1]), number(found[3]))
        elif word == "ORIGIN" and macro["name"]:
            found = statement()
            macro["origin"] = (number(found[1]), number(found[2]))
        elif word == "PIN":
            name = words[at + 1]
            at += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
            while not (words[at] == "END" and words[at + 1] == name):
                if words[at] in ("DIRECTION", "USE"):
                    found = statement()
                    pin[found[0].lower()] = found[1]
                elif words[at] == "LAYER":
                    layer = statement()[1]
                elif words[at] == "RECT":
                    found = statement()
                    if layer is None or len(found) != 5:
                        raise Unreadable(f"pin {name}: RECT {' '.join(found)}")
                    pin["shapes"].append((layer, *sorted_rect(found[1:])))
                elif words[at] in ("POLYGON", "VIA"):
                    raise Unreadable(f"pin {name}: {words[at]} shapes are not read")
                elif words[at] in ("PORT", "END"):
                    at += 1
                else:
                    statement()
            at += 2
            if name in macro["pins"]:
                raise Unreadable(f"pin {name} twice")
            macro["pins"][name] = pin
        elif word == "OBS":
            at += 1
            layer = None
            while words[at] != "END":
                if words[at] == "LAYER":
                    layer = statement()[1]
                elif words[at] == "RECT":
                    found = statement()
                    if layer is None or len(found) != 5:
                        raise Unreadable(f"OBS RECT {' '.join(found)}")
                    macro["obs"].append((layer, *sorted_rect(found[1:])))
                elif words[at] in ("POLYGON", "VIA"):
                    raise Unreadable(f"OBS {words[at]} shapes are not read")
                else:
                    statement()
            at += 1
        else:
            at += 1
    if macro["name"] is None or macro["size"] is None:
        raise Unreadable("no MACRO with a SIZE")
    return macro


def sorted_rect(values):
    x1, y1, x2, y2 = (number(value) for value in values)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_def(path):
    layout = {"pins": {}, "die": None, "design": None}
    dbu = None
    declared = None
    sections = {"PINS": [], "VIAS": [], "SPECIALNETS": []}
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", section]:
                    section = None
                else:
                    sections[section].extend(words)
            elif words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                values = [word for word in words[1:] if word not in "();"]
                points = [(int(values[i]), int(values[i + 1])) for i in range(0, len(values), 2)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                layout["die"] = points
            elif words[0] in sections:
                section = words[0]
                if section == "PINS":
                    declared = int(words[1])
    if dbu is None or layout["die"] is None or declared is None:
        raise Unreadable("DEF has no UNITS, DIEAREA or PINS")
    scale = Fraction(1, dbu)
    text = sections["PINS"]
    layout["die"] = [(x * scale, y * scale) for x, y in layout["die"]]

    for entry in " ".join(text).split(" ;"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"PINS entry {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        at = 2
        while at < len(words):
            if words[at] != "+":
                at += 1
                continue
            key = words[at + 1]
            if key == "DIRECTION":
                pin["direction"] = words[at + 2]
            elif key == "USE":
                pin["use"] = words[at + 2]
            elif key == "PORT":
                ports.append({"shapes": [], "place": None})
            elif key == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = words[at + 2]
                rest = words[at + 3:]
                if rest[:1] == ["MASK"] or rest[:1] == ["SPACING"] or rest[:1] == ["DESIGNRULEWIDTH"]:
                    rest = rest[2:]
                values = [int(word) for word in rest[:8] if word not in "()"][:4]
                ports[-1]["shapes"].append((layer, values))
            elif key == "POLYGON":
                raise Unreadable(f"pin {name}: POLYGON shapes are not read")
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[at + 3]), int(words[at + 4]), words[at + 6]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"pin {name}: orientation {orientation}")
                ports[-1]["place"] = (x, y, orientation)
            at += 2
        for port in ports:
            if port["place"] is None:
                raise Unreadable(f"pin {name} has an unplaced port")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                pin["shapes"].append((layer, min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale))
        layout["pins"][name] = pin
    if len(layout["pins"]) != declared:
        raise Unreadable(f"PINS declares {declared} and lists {len(layout['pins'])}")
    if not sections["SPECIALNETS"]:
        raise Unreadable("DEF has no SPECIALNETS")
    vias = read_vias(sections["VIAS"])
    layout["supply"] = [(net, layer, *(value * scale for value in rect))
                        for net, layer, rect in special_shapes(sections["SPECIALNETS"], vias)
                        if layer in SUPPLY_LAYERS]
    return layout


def read_vias(words):
    """Each via of the DEF as its metal rectangles around its origin, by layer."""
    vias = {}
    for entry in " ".join(words).split(" ;"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"VIAS entry {' '.join(words[:6])}")
        name, fields, rects = words[1], {}, []
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise Unreadable(f"via {name}: {words[at]}")
            key = words[at + 1]
            if key == "RECT":
                layer = words[at + 2]
                at += 3
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                values = [int(word) for word in words[at:at + 8] if word not in "()"]
                rects.append((layer, normal_rect(values)))
                at += 8
            elif key == "POLYGON":
                raise Unreadable(f"via {name}: POLYGON shapes are not read")
            else:
                end = at + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                fields[key] = words[at + 2:end]
                at = end
        if "VIARULE" in fields:
            rects = generated_via(name, fields)
        vias[name] = rects
    return vias


def normal_rect(values):
    x1, y1, x2, y2 = values
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def generated_via(name, fields):
    try:
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        bottom, _, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        enclosure = [int(value) for value in fields["ENCLOSURE"]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise Unreadable(f"via {name}: {error}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    rects = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        half_x, half_y = Fraction(width, 2) + enclose_x, Fraction(height, 2) + enclose_y
        x, y = origin[0] + shift_x, origin[1] + shift_y
        rects.append((layer, (x - half_x, y - half_y, x + half_x, y + half_y)))
    return rects


def special_shapes(words, vias):
    """Every wire, rectangle and via shape of the special nets, in DEF units."""
    shapes = []
    for entry in " ".join(words).split(" ;"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"SPECIALNETS entry {' '.join(words[:6])}")
        net = words[1]
        layer, width, last = None, 0, None
        at = words.index("+") if "+" in words else len(words)
        while at < len(words):
            word = words[at]
            if word == "+" or word == "NEW":
                key = words[at + 1] if word == "+" else "NEW"
                at += 1 if word == "NEW" else 2
                if key == "SHIELD":
                    at += 1
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                    layer, width, last = words[at], int(words[at + 1]), None
                    at += 2
                elif key in ("RECT", "POLYGON"):
                    if key == "POLYGON" and words[at] in SUPPLY_LAYERS:
                        raise Unreadable(f"net {net}: POLYGON on {words[at]} is not read")
                    rect_layer = words[at]
                    at += 1
                    if words[at:at + 2] == ["+", "MASK"]:
                        at += 3
                    if key == "RECT":
                        values = [int(value) for value in words[at:at + 8] if value not in "()"]
                        shapes.append((net, rect_layer, normal_rect(values)))
                        at += 8
                    else:
                        while at < len(words) and (words[at] in ("(", ")", "*") or is_number(words[at])):
                            at += 1
                elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN"):
                    at += 1
                elif key == "VIA":
                    raise Unreadable(f"net {net}: + VIA statements are not read")
                else:
                    raise Unreadable(f"net {net}: + {key}")
            elif word == "(":
                end = words.index(")", at)
                values = words[at + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if last is not None and width:
                    shapes.append((net, layer, segment(last, (x, y), width, extension)))
                last = (x, y)
                at = end + 1
            elif last is not None and word in vias:
                orientation = "N"
                at += 1
                if at < len(words) and words[at] in ORIENTATIONS:
                    orientation = words[at]
                    at += 1
                repeat, step = (1, 1), (0, 0)
                if at < len(words) and words[at] == "DO":
                    repeat = (int(words[at + 1]), int(words[at + 3]))
                    step = (int(words[at + 5]), int(words[at + 6]))
                    at += 7
                turn = ORIENTATIONS[orientation]
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        x, y = last[0] + column * step[0], last[1] + row * step[1]
                        for via_layer, (x1, y1, x2, y2) in vias[word]:
                            corners = [turn(x1, y1), turn(x2, y2)]
                            shapes.append((net, via_layer, normal_rect(
                                [x + corners[0][0], y + corners[0][1], x + corners[1][0], y + corners[1][1]])))
            elif last is not None and layer in ("M7", "M8", "M9") and not is_number(word) and word != "*":
                raise Unreadable(f"net {net}: via {word} on {layer} is not in the DEF's VIAS")
            else:
                at += 1
    return shapes


def is_number(word):
    return word.lstrip("-").isdigit()


def segment(start, end, width, extension):
    """A special wire's rectangle: flush with its end points unless an extension is given."""
    (x1, y1), (x2, y2) = start, end
    half = Fraction(width, 2)
    if x1 == x2:
        return x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension
    if y1 == y2:
        return min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half
    raise Unreadable(f"diagonal wire from {start} to {end}")


def polygon_area(points):
    total = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    return abs(total) / 2


def inside(points, x, y):
    """Point strictly inside a rectilinear polygon, by crossings of its vertical edges."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and min(y1, y2) < y < max(y1, y2) and x1 > x:
            crossings += 1
    return crossings % 2 == 1


def cells(rects, points):
    """The grid of every rectangle's and corner's coordinates: each cell's centre, area and covering."""
    xs = sorted({x for r in rects for x in (r[0], r[2])} | {x for x, _ in points})
    ys = sorted({y for r in rects for y in (r[1], r[3])} | {y for _, y in points})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            covered = any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects)
            yield cx, cy, (x2 - x1) * (y2 - y1), covered


def on_edge(points, rect):
    x1, y1, x2, y2 = rect
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and x1 <= ax <= x2 and max(y1, min(ay, by)) < min(y2, max(ay, by)):
            return True
        if ay == by and y1 <= ay <= y2 and max(x1, min(ax, bx)) < min(x2, max(ax, bx)):
            return True
    return False


def compare(macro, layout):
    faults = []
    die = layout["die"]
    left = min(x for x, _ in die)
    bottom = min(y for _, y in die)
    width = max(x for x, _ in die) - left
    height = max(y for _, y in die) - bottom
    shift = (left - macro["origin"][0], bottom - macro["origin"][1])
    outline = [(x - shift[0], y - shift[1]) for x, y in die]

    if macro["name"] != layout["design"]:
        faults.append(f"macro {macro['name']} is not the layout's design {layout['design']}")
    if macro["size"] != (width, height):
        faults.append(f"SIZE {float(macro['size'][0]):g} BY {float(macro['size'][1]):g}, "
                      f"die {float(width):g} BY {float(height):g}")

    # Outline and notch
    for layer in SIGNAL_LAYERS:
        rects = [shape[1:] for shape in macro["obs"] if shape[0] == layer]
        if not rects:
            faults.append(f"no obstruction on {layer}")
            continue
        open_area = sum(area for cx, cy, area, covered in cells(rects, outline) if inside(outline, cx, cy) and not covered)
        if open_area:
            faults.append(f"{layer}: {float(open_area):.3f} um2 of the outline not blocked")
    for layer, *rect in macro["obs"]:
        if layer not in SIGNAL_LAYERS and layer not in SUPPLY_LAYERS:
            faults.append(f"obstruction on {layer}, outside M1 to M9: {fmt(rect)}")
        outside = sum(area for cx, cy, area, covered in cells([rect], outline) if covered and not inside(outline, cx, cy))
        if outside:
            faults.append(f"obstruction on {layer} {fmt(rect)} lies {float(outside):.3f} um2 outside the outline (over the notch)")

    # Pins
    for name in sorted(set(layout["pins"]) - set(macro["pins"])):
        faults.append(f"pin {name} of the layout is missing")
    for name in sorted(set(macro["pins"]) - set(layout["pins"])):
        faults.append(f"pin {name} is not in the layout")
    for name in sorted(set(macro["pins"]) & set(layout["pins"])):
        lef_pin, def_pin = macro["pins"][name], layout["pins"][name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                faults.append(f"pin {name}: {key} {lef_pin[key]}, layout {def_pin[key]}")
        lef_shapes = sorted((layer, *(value + offset for value, offset in zip(rect, shift * 2)))
                            for layer, *rect in lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if lef_shapes != def_shapes:
            extra = [shape for shape in lef_shapes if shape not in def_shapes]
            missing = [shape for shape in def_shapes if shape not in lef_shapes]
            faults.append(f"pin {name}: shapes differ, LEF has {describe(extra)}, layout has {describe(missing)}")
        if def_pin["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in lef_pin["shapes"]}
            if not layers or not layers <= SUPPLY_LAYERS:
                faults.append(f"supply pin {name} on {sorted(layers)}, not on M8 and M9")
        elif not any(on_edge(outline, shape[1:]) for shape in lef_pin["shapes"]):
            faults.append(f"pin {name} does not touch the outline")
    if not any(pin["use"] == "POWER" for pin in macro["pins"].values()) or \
            not any(pin["use"] == "GROUND" for pin in macro["pins"].values()):
        faults.append("no power or no ground pin")

    # Supply metal on M8 and M9: every shape under a pin or an obstruction, and no
    # obstruction off the metal, so that the open area is where the chip may route
    summary = []
    for layer in sorted(SUPPLY_LAYERS):
        pins = [tuple(rect) for pin in macro["pins"].values() for shape_layer, *rect in pin["shapes"] if shape_layer == layer]
        obstructions = [tuple(rect) for obs_layer, *rect in macro["obs"] if obs_layer == layer]
        metal = [(net, tuple(value - offset for value, offset in zip(rect, shift * 2)))
                 for net, shape_layer, *rect in layout["supply"] if shape_layer == layer]
        if not metal:
            faults.append(f"{layer}: the layout has no supply metal")
            continue
        bare = [(net, rect) for net, rect in metal if uncovered_area(rect, pins + obstructions)]
        if bare:
            faults.append(f"{layer}: {len(bare)} of {len(metal)} supply shapes of the layout not covered by a pin or an "
                          f"obstruction, {float(union_area([rect for _, rect in bare])):.3f} um2: "
                          + ", ".join(f"{net} {fmt(rect)}" for net, rect in bare[:4]) + (" ..." if len(bare) > 4 else ""))
        shapes = [rect for _, rect in metal]
        for rect in obstructions:
            extra = uncovered_area(rect, shapes)
            if extra:
                faults.append(f"obstruction on {layer} {fmt(rect)} blocks {float(extra):.3f} um2 where the layout has no metal")
        blocked = union_area([clip for rect in pins + obstructions for clip in clipped_to(rect, outline)])
        summary.append(f"{layer} {len(metal)} supply shapes, {len(obstructions)} obstructions, "
                       f"{float(1 - blocked / polygon_area(outline)):.1%} of the L open")
    return faults, outline, summary


def union_area(rects):
    """Area of a union of rectangles, slab by slab in x."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def uncovered_area(rect, covers):
    """The part of a rectangle that no cover overlaps."""
    x1, y1, x2, y2 = rect
    parts = [(max(x1, a1), max(y1, b1), min(x2, a2), min(y2, b2)) for a1, b1, a2, b2 in covers
             if a1 < x2 and a2 > x1 and b1 < y2 and b2 > y1]
    return (x2 - x1) * (y2 - y1) - union_area(parts)


def clipped_to(rect, outline):
    """A rectangle cut to the outline's slabs, for areas inside the L."""
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if inside(outline, (xa + xb) / 2, (ya + yb) / 2):
                part = (max(rect[0], xa), max(rect[1], ya), min(rect[2], xb), min(rect[3], yb))
                if part[0] < part[2] and part[1] < part[3]:
                    yield part


def fmt(rect):
    return "(" + " ".join(f"{float(value):g}" for value in rect) + ")"


def describe(shapes):
    if not shapes:
        return "nothing else"
    return ", ".join(f"{shape[0]} {fmt(shape[1:])}" for shape in shapes[:3]) + (" ..." if len(shapes) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        macro = read_lef(args.lef)
        layout = read_def(args.def_file)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"lef_check FAIL: cannot read: {error}")
        return 1
    faults, outline, summary = compare(macro, layout)
    for fault in faults:
        print(f"lef_check FAIL: {fault}")
    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in macro["pins"].values())
    print(f"lef_check: {macro['name']} {float(macro['size'][0]):g} x {float(macro['size'][1]):g} um, outline "
          f"{' '.join(fmt(point) for point in outline)}, area {float(polygon_area(outline)):.1f} um2, "
          f"{signals} signal pins, {len(macro['pins']) - signals} supply pins, {len(macro['obs'])} obstructions")
    for line in summary:
        print(f"lef_check: {line}")
    if faults:
        print(f"lef_check FAIL: {len(faults)} faults")
        return 1
    print("lef_check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
