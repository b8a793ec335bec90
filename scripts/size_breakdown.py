#!/usr/bin/env python3
"""Where the cells of a netlist go: registers and what each costs, clock
gates, tree, hold and repair cells, and the logic of each unit. Taps and
fill are left out."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MACROS = ("fakeram",)
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LAYOUT_KINDS = (
    ("clock tree", re.compile(r"^(clkbuf_|clock_delay|clkload)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input\d|output\d|.*_port_buffer$|scan_(in|out)\d+_buffer$)")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|max_cap|max_length|wire|fanout|place)\d")),
)


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if name.startswith("u_") else None


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign") or FILL.match(master):
            continue
        cells.append((master, name.lstrip("\\"), dict(PIN.findall(pins))))
    if not cells:
        raise ValueError("no cells in %s" % path)
    return cells


def breakdown(cells):
    drivers = {}
    readers = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in ("Y", "QN", "GCLK", "CON", "SN", "H", "L") or master.startswith("fakeram") and pin.startswith("rd_out"):
                drivers[net] = index
            else:
                readers[net].append(index)

    kinds = {}
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith(MACROS):
            kinds[index] = "SRAM macros"
        elif master.startswith(("DFF", "SDF")):
            kinds[index] = "registers"
        elif master.startswith("ICG"):
            kinds[index] = "clock gates"
        else:
            for kind, pattern in LAYOUT_KINDS:
                if pattern.match(name):
                    kinds[index] = kind
                    break

    # Inverters of a register's QN, and the gate on D that reads the
    # register back (the hold arm of an enable).
    registers = [index for index, kind in kinds.items() if kind == "registers"]
    own = {}
    for index in registers:
        pins = cells[index][2]
        nets = {pins.get("QN")}
        for reader in readers.get(pins.get("QN"), []):
            master, name, reader_pins = cells[reader]
            if master.startswith("INV") and reader not in kinds:
                kinds[reader] = "QN inverters"
                nets.add(reader_pins.get("Y"))
        own[index] = nets
    for index in registers:
        driver = drivers.get(cells[index][2].get("D"))
        if driver is None or driver in kinds:
            continue
        if own[index] & set(cells[driver][2].values()):
            kinds[driver] = "enable hold gates"

    # Other logic goes to the unit of the first register whose input cone
    # reaches it.
    units = collections.Counter()
    queue = collections.deque()
    for index in registers + [i for i, kind in kinds.items() if kind in ("SRAM macros", "clock gates")]:
        unit = unit_of(cells[index][1]) or "top"
        for pin, net in cells[index][2].items():
            if net in drivers:
                queue.append((drivers[net], unit))
    seen = set()
    while queue:
        index, unit = queue.popleft()
        if index in seen or index in kinds and kinds[index] not in ("QN inverters", "enable hold gates", "hold buffers", "repair buffers"):
            continue
        seen.add(index)
        if index not in kinds:
            units[unit] += 1
        for pin, net in cells[index][2].items():
            if net in drivers and drivers[net] != index:
                queue.append((drivers[net], unit))
    left = sum(1 for index in range(len(cells)) if index not in kinds and index not in seen)
    counts = collections.Counter(kinds.values())
    return counts, units, left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        cells = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print("size_breakdown: cannot read the netlist: %s" % error)
        return 2
    counts, units, left = breakdown(cells)
    print("%-24s %8d" % ("all cells", len(cells)))
    for kind in ("SRAM macros", "registers", "QN inverters", "enable hold gates", "clock gates", "clock tree",
                 "hold buffers", "port buffers", "repair buffers"):
        print("%-24s %8d" % (kind, counts[kind]))
    print("%-24s %8d" % ("logic", sum(units.values()) + left))
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print("  %-22s %8d" % (unit, count))
    if left:
        print("  %-22s %8d" % ("(no register cone)", left))
    return 0


if __name__ == "__main__":
    sys.exit(main())
