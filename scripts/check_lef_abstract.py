#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

NAME = "check_lef_abstract"
KEEPOUT_FRACTION = 0.2
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE", "MACRO", "FOREIGN",
                "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT",
                "OBS", "END", "PROPERTY"}


class CannotRun(Exception):
    pass


# LEF ABSTRACT
# Every statement is read, and one that the check does not know stops it,
# so a shape written as a polygon or a via is never passed over.
def read_lef(path):
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise CannotRun("abstract %s: %s" % (path, error))
    macros = {}
    macro = None
    pin = None
    shapes = None
    layer = None
    origin = (0.0, 0.0)
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword not in LEF_KEYWORDS and not keyword.startswith("ANTENNA"):
            raise CannotRun("abstract line %d not understood: %s" % (number, line.strip()))
        try:
            if keyword == "MACRO":
                macro = {"size": None, "pins": {}, "obstructions": []}
                macros[words[1]] = macro
                origin = (0.0, 0.0)
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "PORT":
                shapes = pin["shapes"]
                layer = None
            elif keyword == "OBS":
                shapes = macro["obstructions"]
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if shapes is None or layer is None:
                    raise ValueError("rectangle outside a port or obstruction")
                values = [float(word) for word in words[-4:]]
                shapes.append((layer, min(values[0], values[2]) + origin[0], min(values[1], values[3]) + origin[1],
                               max(values[0], values[2]) + origin[0], max(values[1], values[3]) + origin[1]))
            elif keyword == "END":
                if len(words) == 1:
                    shapes = None
                elif pin is not None and words[1] in macro["pins"] and macro["pins"][words[1]] is pin:
                    pin = None
                    shapes = None
                elif words[1] in macros:
                    macro = None
                    shapes = None
        except (IndexError, ValueError, TypeError) as error:
            raise CannotRun("abstract line %d not understood (%s): %s" % (number, error, line.strip()))
    return macros


# ROUTED LAYOUT
def def_statements(text):
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def def_section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise CannotRun("the layout has no %s section" % name)
    return match.group(1)


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    if orient not in turned:
        raise CannotRun("pin orientation %s not understood" % orient)
    return turned[orient]


def read_def(path):
    try:
        with open(path) as file:
            head = []
            for line in file:
                head.append(line)
                if line.startswith("END PINS"):
                    break
    except OSError as error:
        raise CannotRun("layout %s: %s" % (path, error))
    text = "".join(head)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CannotRun("the layout has no units or die area")
    units = float(units.group(1))
    die = tuple(int(value) / units for value in die.groups())
    routing = sorted(set(re.findall(r"^TRACKS [XY] .* LAYER (M\d+)", text, re.M)), key=lambda layer: int(layer[1:]))

    pins = {}
    for words in def_statements(def_section(text, "PINS")):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        index = 1
        try:
            while index < len(words):
                word = words[index]
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "PORT":
                    pending = []
                elif word == "LAYER":
                    at = index + 2
                    if words[at] == "MASK":
                        at += 2
                    if words[at] == "SPACING" or words[at] == "DESIGNRULEWIDTH":
                        at += 2
                    values = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                    pending.append((words[index + 1], values))
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    for layer, values in pending:
                        box = orient_box(values, orient)
                        pin["shapes"].append((layer, (x + min(box[0], box[2])) / units, (y + min(box[1], box[3])) / units,
                                              (x + max(box[0], box[2])) / units, (y + max(box[1], box[3])) / units))
                    pending = []
                elif word in ("POLYGON", "VIA"):
                    raise CannotRun("pin %s has a %s shape, which the check does not read" % (words[0], word.lower()))
                index += 1
        except (IndexError, ValueError) as error:
            raise CannotRun("pin %s not understood (%s)" % (words[0], error))
        if pending:
            raise CannotRun("pin %s has shapes without a placement" % words[0])
        pins[words[0]] = pin
    return {"units": units, "die": die, "routing": routing, "pins": pins}


# GEOMETRY
def sides(box, die, tolerance):
    _, x0, y0, x1, y1 = box
    touched = []
    if abs(x0 - die[0]) <= tolerance:
        touched.append("west")
    if abs(x1 - die[2]) <= tolerance:
        touched.append("east")
    if abs(y0 - die[1]) <= tolerance:
        touched.append("south")
    if abs(y1 - die[3]) <= tolerance:
        touched.append("north")
    return "+".join(touched) or "inside"


def overlaps(box, region, tolerance):
    _, x0, y0, x1, y1 = box
    return x0 < region[2] - tolerance and x1 > region[0] + tolerance and y0 < region[3] - tolerance and y1 > region[1] + tolerance


def touches(box, region, tolerance):
    _, x0, y0, x1, y1 = box
    return x0 <= region[2] + tolerance and x1 >= region[0] - tolerance and y0 <= region[3] + tolerance and y1 >= region[1] - tolerance


def rounded(shapes, grid):
    return Counter((layer,) + tuple(round(value * grid) for value in box) for layer, *box in shapes)


def describe(box):
    return "%s %.3f %.3f %.3f %.3f" % box


def main():
    parser = argparse.ArgumentParser(description="LEF abstract against the routed layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", default="peony_s3d")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.layout)
        macros = read_lef(arguments.lef)
        if arguments.top not in macros:
            raise CannotRun("the abstract has no macro %s" % arguments.top)
        macro = macros[arguments.top]
        if macro["size"] is None:
            raise CannotRun("macro %s has no size" % arguments.top)
    except CannotRun as error:
        print("%s: cannot run, %s FAIL" % (NAME, error))
        return 2

    grid = layout["units"]
    tolerance = 0.5 / grid
    die = layout["die"]
    # The abstract's origin is the die's lower left corner.
    shift_x, shift_y = die[0], die[1]
    die = (0.0, 0.0, die[2] - shift_x, die[3] - shift_y)
    misses = []

    # SIZE
    if abs(macro["size"][0] - die[2]) > tolerance or abs(macro["size"][1] - die[3]) > tolerance:
        misses.append("size %.3f x %.3f um, die %.3f x %.3f um" % (macro["size"] + die[2:]))

    # PINS
    for name, pin in sorted(layout["pins"].items()):
        shapes = [(layer, x0 - shift_x, y0 - shift_y, x1 - shift_x, y1 - shift_y) for layer, x0, y0, x1, y1 in pin["shapes"]]
        abstract = macro["pins"].get(name)
        if abstract is None:
            misses.append("pin %s is missing" % name)
            continue
        if abstract["direction"] != pin["direction"] or abstract["use"] != pin["use"]:
            misses.append("pin %s: %s %s in the abstract, %s %s in the layout" % (name, abstract["direction"], abstract["use"],
                                                                               pin["direction"], pin["use"]))
        if sorted({box[0] for box in abstract["shapes"]}) != sorted({box[0] for box in shapes}):
            misses.append("pin %s: layers %s in the abstract, %s in the layout" % (
                name, ",".join(sorted({box[0] for box in abstract["shapes"]})), ",".join(sorted({box[0] for box in shapes}))))
        abstract_sides = sorted({sides(box, die, tolerance) for box in abstract["shapes"]})
        layout_sides = sorted({sides(box, die, tolerance) for box in shapes})
        if abstract_sides != layout_sides:
            misses.append("pin %s: side %s in the abstract, %s in the layout" % (name, ",".join(abstract_sides), ",".join(layout_sides)))
        if rounded(abstract["shapes"], grid) != rounded(shapes, grid):
            first = sorted(abstract["shapes"])[:1]
            expected = sorted(shapes)[:1]
            misses.append("pin %s: %d shapes in the abstract (%s), %d in the layout (%s)" % (
                name, len(abstract["shapes"]), ", ".join(map(describe, first)), len(shapes), ", ".join(map(describe, expected))))
    for name in sorted(set(macro["pins"]) - set(layout["pins"])):
        misses.append("pin %s is not in the layout" % name)

    # OBSTRUCTIONS
    obstructed = {box[0] for box in macro["obstructions"]}
    bare = [layer for layer in layout["routing"] if layer not in obstructed]
    if not layout["routing"]:
        misses.append("the layout names no routing layers")
    for layer in bare:
        misses.append("no obstruction on routing layer %s" % layer)

    # KEEP-OUT
    # The southeast fifth of each side holds no metal of the block on M1 to
    # M4, so the SoC can place and wire its sensors there. The abstract
    # must leave those layers open, and no pin may lie on the keep-out's
    # edges.
    keepout = (die[2] * (1 - KEEPOUT_FRACTION), 0.0, die[2], die[3] * KEEPOUT_FRACTION)
    low_shapes = [box for box in macro["obstructions"] if box[0] in KEEPOUT_LAYERS]
    for box in low_shapes:
        if overlaps(box, keepout, tolerance):
            misses.append("obstruction %s lies in the keep-out" % describe(box))
    for name, pin in sorted(macro["pins"].items()):
        for box in pin["shapes"]:
            if box[0] in KEEPOUT_LAYERS and overlaps(box, keepout, tolerance):
                misses.append("pin %s shape %s lies in the keep-out" % (name, describe(box)))
            elif pin["use"] == "SIGNAL" and touches(box, keepout, tolerance):
                misses.append("pin %s shape %s lies on the keep-out's edge" % (name, describe(box)))

    for miss in misses[:50]:
        print(miss)
    if len(misses) > 50:
        print("... and %d more" % (len(misses) - 50))
    figure = "%d pins, %.3f x %.3f um, obstructions on %d of %d routing layers, keep-out %.3f-%.3f x %.3f-%.3f um open on M1-M4, %d differences" % (
        len(macro["pins"]), macro["size"][0], macro["size"][1], len(layout["routing"]) - len(bare), len(layout["routing"]),
        keepout[0], keepout[2], keepout[1], keepout[3], len(misses))
    print("%s: %s %s" % (NAME, figure, "FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
