#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import tomllib

# TARGETS
OUTLINE_UM = (249.858, 201.960)
UTILISATION = 0.47
KEEPOUT_FRACTION = 0.2
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
CHANNEL_UM = 12.0
MACRO_ORIENTATIONS = {"N", "FN"}
MACROS_PER_COLUMN = 2
SIDE_LAYERS = {
    "west": {"M4", "M6"},
    "east": {"M4", "M6"},
    "north": {"M5", "M7"},
    "south": {"M5", "M7"},
}
NON_SCAN_UNITS = ("u_test_clocks.", "u_prst_sync.", "u_ring_rst_sync.")


def port_side(name):
    if name.startswith("vin_"):
        return "west"
    if name.startswith("dma_"):
        return "north"
    if name.startswith("wb_"):
        return "east"
    return "south"


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# READERS
def read_lef(paths):
    """Size, class and signal pin boxes (at R0) of each macro, and the size of each site."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        pin = None
        pin_use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:] == [site]:
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pin_use = "SIGNAL"
                elif words[0] == "USE" and pin:
                    pin_use = words[1]
                elif words[0] == "RECT" and pin and pin_use == "SIGNAL":
                    box = tuple(float(value) for value in words[1:5])
                    masters[name]["pins"].append(box)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def statements(text):
    """DEF statements of a section, each from '-' to ';'."""
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_values = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    layout = {"units": units, "die": tuple(die_values), "rows": [], "components": [], "pins": [], "special": [], "routes": []}

    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(match.group(index)) for index in (2, 3, 5, 6, 7, 8))
        layout["rows"].append((match.group(1), x / units, y / units, (x + across * step_x) / units, (y + max(up - 1, 0) * step_y) / units))

    for words in statements(section(text, "COMPONENTS")):
        component = {"name": words[0], "master": words[1], "status": None, "at": None, "orient": None, "halo": (0.0, 0.0, 0.0, 0.0)}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["at"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(value) / units for value in words[index + 1:index + 5])
        layout["components"].append(component)

    for words in statements(section(text, "PINS")):
        pin = {"name": words[0], "use": "SIGNAL", "layers": [], "at": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["at"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        layout["pins"].append(pin)

    vias = {}
    for words in statements(section(text, "VIAS")):
        layers = [word for word in words if layer_number(word) is not None]
        vias[words[0]] = layers
    layout["special"] = routed_shapes(section(text, "SPECIALNETS"), units, vias, special=True)
    layout["routes"] = routed_shapes(section(text, "NETS"), units, vias, special=False)
    return layout


def via_layers(name, vias):
    if name in vias and vias[name]:
        return vias[name]
    match = re.match(r"VIA(\d)(\d)", name, re.I)
    return ["M" + match.group(1), "M" + match.group(2)] if match else []


def routed_shapes(text, units, vias, special):
    """Boxes (layer, x0, y0, x1, y1) of the wires and vias of a net section."""
    shapes = []
    pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)(.*?)(?=(?:ROUTED|NEW|FIXED|COVER)\s+M\d+|;|$)", re.S)
    for match in pattern.finditer(text):
        layer, rest = match.group(1), match.group(2)
        width = 0.0
        if special:
            width_match = re.match(r"\s*(\d+)", rest)
            width = int(width_match.group(1)) / units if width_match else 0.0
        points = []
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            point = (
                previous[0] if x == "*" else int(x) / units,
                previous[1] if y == "*" else int(y) / units,
            )
            points.append(point)
            previous = point
        for first, second in zip(points, points[1:]):
            half = width / 2
            shapes.append((layer, min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                           max(first[0], second[0]) + half, max(first[1], second[1]) + half))
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", rest.strip())
        if via and points and layer_number(via.group(1)) is None:
            x, y = points[-1]
            for via_layer in via_layers(via.group(1), vias):
                shapes.append((via_layer, x, y, x, y))
    return shapes


VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def netlist_cells(path):
    """Master names of the instances in a structural netlist."""
    with open(path) as file:
        text = file.read()
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, re.M)
    return [name for name in found if name not in VERILOG_WORDS]


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def clip(box, limit):
    clipped = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_edges(component, masters):
    """Edges of the placed macro that hold its signal pins."""
    master = masters[component["master"]]
    width, height = master["size"]
    edges = set()
    for x0, y0, x1, y1 in master["pins"]:
        if x0 <= 0.001:
            edges.add("west")
        if x1 >= width - 0.001:
            edges.add("east")
        if y0 <= 0.001:
            edges.add("south")
        if y1 >= height - 0.001:
            edges.add("north")
    if component["orient"] == "FN":
        edges = {{"west": "east", "east": "west"}.get(edge, edge) for edge in edges}
    return edges


# CHECKS
def check_outline(layout, outline, report):
    die = layout["die"]
    size = (die[2] - die[0], die[3] - die[1])
    report("outline", all(abs(size[index] - outline[index]) < 0.0005 for index in (0, 1)),
           "die %.3f x %.3f um (%.0f um2); frozen %.3f x %.3f um"
           % (size[0], size[1], size[0] * size[1], outline[0], outline[1]))


def check_utilisation(layout, masters, netlist, report):
    core = row_box(layout)
    die = layout["die"]
    keepout = keepout_box(die)
    cells = netlist_cells(netlist)
    unknown = sorted({name for name in cells if name not in masters})
    if unknown:
        report("utilisation", False, "cells without a LEF size: %s" % ", ".join(unknown[:5]))
        return
    cell_area = sum(masters[name]["size"][0] * masters[name]["size"][1] for name in cells if masters[name]["class"] != "BLOCK")
    blocked = []
    for component in layout["components"]:
        if masters.get(component["master"], {}).get("class") == "BLOCK" and component["at"]:
            box = placed_box(component, masters)
            left, bottom, right, top = component["halo"]
            blocked.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    blocked.append(keepout)
    blocked = [box for box in (clip(box, core) for box in blocked) if box]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    share = cell_area / free
    report("utilisation", share <= UTILISATION,
           "%.1f%% (%.0f um2 of cells in %.0f um2 left by macros, halos and keep-out; at most %.0f%%)"
           % (100 * share, cell_area, free, 100 * UTILISATION))


def row_box(layout):
    """The core, as the box around every row."""
    rows = layout["rows"]
    sites = layout["sites"]
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[3] for row in rows), max(row[4] + sites[row[0]][1] for row in rows))


def keepout_box(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    return (die[2] - KEEPOUT_FRACTION * width, die[1], die[2], die[1] + KEEPOUT_FRACTION * height)


def check_keepout(layout, masters, report):
    keepout = keepout_box(layout["die"])
    cells = [component["name"] for component in layout["components"]
             if component["at"] and component["master"] in masters and overlaps(placed_box(component, masters), keepout)]
    report("keep-out cells", not cells, "%d cells inside%s" % (len(cells), (": " + ", ".join(cells[:5])) if cells else ""))

    metal = [shape for shape in layout["special"] + layout["routes"]
             if shape[0] in KEEPOUT_LAYERS and overlaps_or_inside(shape, keepout)]
    report("keep-out metal", not metal, "%d shapes on M1 to M4 inside%s"
           % (len(metal), (", first on %s at (%.3f, %.3f)" % metal[0][:3]) if metal else ""))


def overlaps_or_inside(shape, box):
    _, x0, y0, x1, y1 = shape
    if x0 == x1 or y0 == y1:
        return box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3] or (box[0] < x0 < box[2] and box[1] < y0 < box[3])
    return overlaps((x0, y0, x1, y1), box)


def check_pins(layout, report):
    die = layout["die"]
    keepout = keepout_box(die)
    wrong = []
    on_keepout = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = port_side(pin["name"])
        layers = set(pin["layers"])
        if side != wanted or not layers <= SIDE_LAYERS[wanted]:
            wrong.append("%s on the %s edge on %s (wanted %s on %s)"
                         % (pin["name"], side, "/".join(sorted(layers)), wanted, " or ".join(sorted(SIDE_LAYERS[wanted]))))
        if (side == "east" and y <= keepout[3]) or (side == "south" and x >= keepout[0]):
            on_keepout.append(pin["name"])
    report("pin sides and layers", not wrong, "%d pins misplaced%s" % (len(wrong), (": " + "; ".join(wrong[:5])) if wrong else ""))
    report("pins off the keep-out", not on_keepout, "%d pins on its edges%s"
           % (len(on_keepout), (": " + ", ".join(on_keepout[:5])) if on_keepout else ""))


def check_macros(layout, masters, report):
    core = row_box(layout)
    keepout = keepout_box(layout["die"])
    macros = [component for component in layout["components"]
              if masters.get(component["master"], {}).get("class") == "BLOCK"]
    faults = []
    boxes = {}
    for macro in macros:
        if macro["status"] not in ("FIXED", "COVER") and macro["status"] != "PLACED":
            faults.append("%s is not placed" % macro["name"])
            continue
        if macro["orient"] not in MACRO_ORIENTATIONS:
            faults.append("%s stands %s" % (macro["name"], macro["orient"]))
        boxes[macro["name"]] = placed_box(macro, masters)

    for macro in macros:
        name = macro["name"]
        if name not in boxes:
            continue
        box = boxes[name]
        left, bottom, right, top = macro["halo"]
        others = [(other["name"], boxes[other["name"]], other["halo"]) for other in macros
                  if other["name"] != name and other["name"] in boxes]
        for other, other_box, other_halo in others:
            reach = (other_box[0] - other_halo[0], other_box[1] - other_halo[1],
                     other_box[2] + other_halo[2], other_box[3] + other_halo[3])
            if overlaps(box, reach):
                faults.append("%s lies in the halo of %s" % (name, other))
        for edge in pin_edges(macro, masters):
            if edge == "west":
                channel = (box[0] - left - CHANNEL_UM, box[1], box[0] - left, box[3])
            elif edge == "east":
                channel = (box[2] + right, box[1], box[2] + right + CHANNEL_UM, box[3])
            elif edge == "south":
                channel = (box[0], box[1] - bottom - CHANNEL_UM, box[2], box[1] - bottom)
            else:
                channel = (box[0], box[3] + top, box[2], box[3] + top + CHANNEL_UM)
            inside = channel[0] >= core[0] - 1e-6 and channel[2] <= core[2] + 1e-6 and channel[1] >= core[1] - 1e-6 and channel[3] <= core[3] + 1e-6
            blocked = [other for other, other_box, other_halo in others
                       if overlaps(channel, (other_box[0] - other_halo[0], other_box[1] - other_halo[1],
                                             other_box[2] + other_halo[2], other_box[3] + other_halo[3]))]
            if not inside or blocked or overlaps(channel, keepout):
                faults.append("%s: the %s pin edge faces less than %.0f um of channel%s"
                              % (name, edge, CHANNEL_UM, (" (%s)" % ", ".join(blocked)) if blocked else ""))

    columns = sorted({value for box in boxes.values() for value in (box[0], box[2])})
    for left_x, right_x in zip(columns, columns[1:]):
        middle = (left_x + right_x) / 2
        stacked = [name for name, box in boxes.items() if box[0] < middle < box[2]]
        if len(stacked) > MACROS_PER_COLUMN:
            faults.append("%d macros in the column at x = %.1f um: %s" % (len(stacked), middle, ", ".join(stacked)))
    report("macros", not faults and bool(macros), "%d macros%s" % (len(macros), (": " + "; ".join(sorted(set(faults))[:5])) if faults else ""))


def check_scan(layout, report):
    flops = [component for component in layout["components"]
             if re.match(r"(DFF|SDF)", component["master"])]
    plain = [flop["name"] for flop in flops
             if flop["master"].startswith("DFF") and not flop["name"].startswith(NON_SCAN_UNITS)]
    scanned = [flop["name"] for flop in flops
               if flop["master"].startswith("SDF") and flop["name"].startswith(NON_SCAN_UNITS)]
    swapped = len(flops) - sum(1 for flop in flops if flop["master"].startswith("DFF"))
    report("scan flops", bool(flops) and not plain and not scanned,
           "%d of %d flops are scan flops; %d functional flops left plain%s; %d test clock or reset synchronizer flops swapped"
           % (swapped, len(flops), len(plain), (" (" + ", ".join(plain[:3]) + ")") if plain else "", len(scanned)))


def check_layers(layout, flow, limits, report):
    top = limits["routing"]["top_layer"]
    top_number = layer_number(top)
    with open(flow) as file:
        match = re.search(r"set signal_layers (M\d+)-(M\d+)", file.read())
    faults = []
    if not match:
        faults.append("%s sets no signal layers" % flow)
    elif layer_number(match.group(1)) < 1 or layer_number(match.group(2)) > top_number:
        faults.append("the flow routes signals on %s to %s" % match.groups())
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if layer_number(layer) > top_number:
                faults.append("pin %s on %s" % (pin["name"], layer))
    above = [shape for shape in layout["routes"] if layer_number(shape[0]) > top_number]
    if above:
        faults.append("%d signal wires above %s" % (len(above), top))
    report("signal layers", not faults, "M1 to %s%s" % (top, (": " + "; ".join(faults[:5])) if faults else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed layout and the flow's settings to the floorplan and scan targets. "
                    "The cell area at the floorplan comes from the synthesized netlist.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--flow", default="flow/setup.tcl", help="flow settings with the signal layers")
    parser.add_argument("--limits", default="signoff/peony_s3d.limits.toml", help="locked limits")
    parser.add_argument("--lef", action="append", help="LEF files (default: the ASAP7 platform's)")
    parser.add_argument("--outline", nargs=2, type=float, default=OUTLINE_UM, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die size in um")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")) + glob.glob(os.path.join(platform, "fakeram*.lef")))
    masters, sites = read_lef(lefs)
    layout = read_def(arguments.def_file)
    layout["sites"] = sites
    with open(arguments.limits, "rb") as file:
        limits = tomllib.load(file)

    failed = []

    def report(name, passed, detail):
        print("%-4s  %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            failed.append(name)

    check_outline(layout, arguments.outline, report)
    check_utilisation(layout, masters, arguments.netlist, report)
    check_keepout(layout, masters, report)
    check_pins(layout, report)
    check_macros(layout, masters, report)
    check_scan(layout, report)
    check_layers(layout, arguments.flow, limits, report)
    if failed:
        print("floorplan check failed: %s" % ", ".join(failed))
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
