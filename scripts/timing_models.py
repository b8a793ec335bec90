#!/usr/bin/env python3

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)
CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}


class CannotRun(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CannotRun("Liberty text not understood at offset %d" % position)
            return
        position = match.end()
        if match.group(1) or match.group(3):
            continue
        yield match.group(2) if match.group(2) else (match.group(4) or match.group(5))


def parse_liberty(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun("model %s: %s" % (path, error))
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(stream):
            token = stream[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            name = token
            if stream[index + 1] == ":":
                end = stream.index(";", index + 2)
                stack[-1].attributes[name] = " ".join(word.strip('"') for word in stream[index + 2:end])
                index = end + 1
            elif stream[index + 1] == "(":
                end = stream.index(")", index + 2)
                arguments = [word.strip('"') for word in stream[index + 2:end] if word != ","]
                if stream[end + 1] == "{":
                    group = Group(name, arguments)
                    stack[-1].children.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attributes.setdefault(name, arguments)
                    index = end + 2 if stream[end + 1] == ";" else end + 1
            else:
                raise CannotRun("model %s: unexpected '%s' after '%s'" % (path, stream[index + 1], name))
    except (IndexError, ValueError):
        raise CannotRun("model %s ends inside a group" % path)
    if len(stack) != 1:
        raise CannotRun("model %s has unbalanced braces" % path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CannotRun("model %s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", ",").split(",") if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar", {})
        variables = [template.get("variable_%d" % axis) for axis in (1, 2)]
        indices = [numbers(group.attributes.get("index_%d" % axis, template.get("index_%d" % axis, []))) for axis in (1, 2)]
        values = numbers(group.attributes.get("values", []))
        self.axes = [(variable, index) for variable, index in zip(variables, indices) if variable and index]
        rows = len(self.axes[0][1]) if self.axes else 1
        columns = len(self.axes[1][1]) if len(self.axes) > 1 else 1
        if len(values) != rows * columns:
            raise CannotRun("table %s holds %d values for %d x %d" % (group.kind, len(values), rows, columns))
        self.values = [values[row * columns:(row + 1) * columns] for row in range(rows)]

    def lookup(self, point):
        """Value at point ({variable: value}), linear between and beyond the index values."""
        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            fraction = (value - index[at]) / (index[at + 1] - index[at])
            return [(at, 1.0 - fraction), (at + 1, fraction)]
        for variable, _ in self.axes:
            if variable not in point:
                raise CannotRun("a table is indexed by %s, which the comparison does not set" % variable)
        axes = [weights(index, point[variable]) for variable, index in self.axes] + [[(0, 1.0)]] * (2 - len(self.axes))
        return sum(self.values[row][column] * row_weight * column_weight
                   for row, row_weight in axes[0] for column, column_weight in axes[1])


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    for group in library.find("lu_table_template"):
        templates[group.arguments[0]] = {key: value for key, value in group.attributes.items()}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CannotRun("model %s holds %d cells" % (path, len(cells)))
    pins = {}
    pin_groups = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pin_groups:
        arcs = []
        for timing in pin.find("timing"):
            tables = {child.kind: Table(child, templates) for child in timing.children
                      if child.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            arcs.append({"related": timing.attributes.get("related_pin", ""), "type": timing.attributes.get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing.attributes, "tables": tables})
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        for name in pin.arguments:
            pins[name] = {"direction": pin.attributes.get("direction"), "capacitance": capacitance, "arcs": arcs}
    return pins


# FLAT TIMING
# Lines written by check_timing_models.tcl:
#   port NAME DIRECTION
#   load NAME FF
#   input NAME CLOCK_PORT CLOCK setup|hold rise|fall PS
#   output NAME CLOCK_PORT CLOCK max|min rise|fall PS
#   through INPUT OUTPUT max|min rise|fall PS
def read_flat(path):
    ports = {}
    loads = {}
    values = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CannotRun("flat timing %s: %s" % (path, error))
    if not lines or lines[-1] != "end":
        raise CannotRun("flat timing %s is incomplete" % path)
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if words[0] == "port" and len(words) == 3:
                ports[words[1]] = words[2]
            elif words[0] == "load" and len(words) == 3:
                loads[words[1]] = float(words[2])
            elif words[0] in ("input", "output") and len(words) == 7:
                key = (words[0], words[1], words[2], words[4], words[5])
                value = float(words[6])
                worst = max if words[4] in ("setup", "hold", "max") else min
                values[key] = worst(values.get(key, value), value)
            elif words[0] == "through" and len(words) == 6:
                key = ("through", words[2], words[1], words[3], words[4])
                value = float(words[5])
                values[key] = (max if words[3] == "max" else min)(values.get(key, value), value)
            else:
                raise ValueError("unknown line")
        except (IndexError, ValueError):
            raise CannotRun("flat timing %s line %d not understood: %s" % (path, number, line))
    return ports, loads, values


# CONVENTIONS OF THE MODEL
# The output load axis counts the block's own wire to the port, which the
# model gives as the pin's capacitance, so the flat run's external load is
# looked up above it. The delay arcs carry no OCV derate, because the SoC's
# cell derate applies to them as to any cell, while the setup and hold
# values are checks, which a cell derate leaves alone, and carry it. The
# delays are scaled here by the mode's own cell derates.
def cell_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    try:
        with open(path) as file:
            text = file.read().replace("\\\n", " ")
    except OSError as error:
        raise CannotRun("constraints %s: %s" % (path, error))
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_timing_derate" or any(word.startswith("[") for word in words):
            continue
        if "-cell_delay" not in words and ("-net_delay" in words or "-cell_check" in words):
            continue
        numbers = [word for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?", word)]
        if len(numbers) != 1:
            raise CannotRun("constraints %s: derate not understood: %s" % (path, line.strip()))
        for side in ("early", "late"):
            if "-" + side in words or ("-early" not in words and "-late" not in words):
                derates[side] = float(numbers[0])
    return derates


def model_value(pins, side, port, kind, clock_port, edge, load, derates):
    arcs = [arc for arc in pins.get(port, {}).get("arcs", []) if arc["related"] == clock_port]
    load += pins.get(port, {}).get("capacitance", 0.0)
    scale = derates["early"] if kind == "min" else derates["late"]
    if side == "through":
        chosen = [arc for arc in arcs if arc["type"] == "combinational" and arc["early"] == (kind == "min")]
        table = "cell_%s" % edge
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    elif kind in ("setup", "hold"):
        chosen = [arc for arc in arcs if CONSTRAINTS.get(arc["type"]) == kind]
        scale = 1.0
        table = "%s_constraint" % edge
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    else:
        chosen = [arc for arc in arcs if arc["type"] == "rising_edge" and arc["early"] == (kind == "min")]
        table = "cell_%s" % edge
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    found = [arc["tables"][table].lookup(point) * scale for arc in chosen if table in arc["tables"]]
    if not found:
        return None
    return max(found) if kind != "min" else min(found)


def compare(arguments):
    pins = read_model(arguments.model)
    ports, loads, flat = read_flat(arguments.flat)
    derates = cell_derates(arguments.sdc)
    if not ports:
        raise CannotRun("flat timing %s lists no ports" % arguments.flat)

    misses = []
    for port, direction in sorted(ports.items()):
        if port not in pins:
            misses.append("port %s is missing in the model" % port)
        elif pins[port]["direction"] != direction:
            misses.append("port %s is %s in the model, %s in the netlist" % (port, pins[port]["direction"], direction))
    for pin in sorted(set(pins) - set(ports)):
        misses.append("model pin %s is no port of the netlist" % pin)

    rows = []
    largest = (0.0, "")
    for key, value in sorted(flat.items()):
        side, port, clock_port, kind, edge = key
        if port not in pins:
            continue
        modelled = model_value(pins, side, port, kind, clock_port, edge, loads.get(port, 0.0), derates)
        label = "%s %s %s %s from %s" % (port, kind, edge, "constraint" if side == "input" else "delay", clock_port)
        if modelled is None:
            misses.append("%s: no arc in the model, flat %.1f ps" % (label, value))
            rows.append("%-60s %9.1f %9s %8s" % (label, value, "-", "-"))
            continue
        difference = modelled - value
        rows.append("%-60s %9.1f %9.1f %8.1f" % (label, value, modelled, difference))
        if abs(difference) > abs(largest[0]):
            largest = (difference, label)
        if abs(difference) > arguments.tolerance:
            misses.append("%s: model %.1f ps, flat %.1f ps, difference %+.1f ps" % (label, modelled, value, difference))

    # Arcs of the model that flat timing has no path for, such as a hold
    # arc through a false path, add pessimism only and are listed.
    unmatched = []
    for port, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            if arc["type"] in CONSTRAINTS:
                side, kind = "input", CONSTRAINTS[arc["type"]]
            elif arc["type"] in ("rising_edge", "combinational"):
                side = "output" if arc["type"] == "rising_edge" else "through"
                kind = "min" if arc["early"] else "max"
            else:
                continue
            for table in arc["tables"]:
                edge = table.replace("_constraint", "").replace("cell_", "")
                if (side, port, arc["related"], kind, edge) not in flat:
                    unmatched.append("%s %s %s from %s" % (port, kind, edge, arc["related"]))

    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("%-60s %9s %9s %8s\n" % ("arc", "flat ps", "model ps", "diff ps"))
            file.write("\n".join(rows) + "\n")
    for miss in misses[:40]:
        print(miss)
    if len(misses) > 40:
        print("... and %d more" % (len(misses) - 40))
    for arc in unmatched[:20]:
        print("no flat path for the model's %s" % arc)
    if len(unmatched) > 20:
        print("... and %d more model arcs without a flat path" % (len(unmatched) - 20))
    figure = "%d ports, %d arcs, largest difference %+.1f ps (%s), tolerance %.0f ps, %d model arcs without a flat path, %s, %d misses" % (
        len(ports), len(rows), largest[0], largest[1] or "none", arguments.tolerance, len(unmatched), arguments.wires or "wires as given", len(misses))
    print("%s: %s %s" % (arguments.name, figure, "FAIL" if misses else "PASS"))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Timing model against the flat timing of the routed block.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--sdc", required=True, help="the constraints of the flat run")
    parser.add_argument("--wires", default="", help="words on the parasitics for the result line")
    parser.add_argument("--report", help="table of every comparison")
    arguments = parser.parse_args()

    try:
        return compare(arguments)
    except CannotRun as error:
        print("%s: cannot run, %s FAIL" % (arguments.name, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
