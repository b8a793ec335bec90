#!/usr/bin/env python3

import argparse
import json
import re
import sys

NAME = "check_chain_description"
CHAINS = 16
CHAINS_PER_GROUP = 4
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class CannotRun(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


# NETLIST
class Netlist:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise CannotRun("netlist %s: %s" % (path, error))
        if re.search(r"^\s*assign\b", text, re.M):
            raise CannotRun("netlist %s holds assign statements, which the trace does not follow" % path)
        header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if not header:
            raise CannotRun("netlist %s has no module header" % path)
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction

        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), plain(match.group(2))
            if master in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
            self.instances[name] = {"master": master, "pins": pins}
            for pin, net in pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                table.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise CannotRun("netlist %s holds no instances" % path)

    def master(self, name):
        return self.instances[name]["master"]

    def net(self, name, pin):
        return self.instances[name]["pins"].get(pin)


# SCAN PATH
# The stages that a net reaches through buffers and inverters alone: scan
# flop SI pins and scan_out ports, each with the inverters passed.
def next_stages(netlist, net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif is_repeater(master) and pin == "A":
                output = netlist.net(name, "Y")
                if output:
                    queue.append((output, inversions + is_inverter(master)))
    return found


def trace_chain(netlist, chain):
    port = "scan_in[%d]" % chain
    if netlist.ports.get(port) != "input":
        raise CannotRun("the netlist has no input %s" % port)
    cells = []
    net = port
    reached_inverted = 0
    while True:
        stages = next_stages(netlist, net)
        if len(stages) != 1:
            return None, cells, "%d next stages after net %s" % (len(stages), net)
        kind, target, inversions = stages[0]
        if cells:
            # QN inverts once more than the repeaters after it.
            cells[-1]["inverting"] = (inversions + 1) % 2 == 1
        else:
            reached_inverted = inversions % 2
        if kind == "port":
            return target, cells, "" if not reached_inverted else "%s reaches the first cell inverted" % port
        if any(cell["instance"] == target for cell in cells):
            return None, cells, "%s is reached twice" % target
        cells.append({"instance": target, "inverting": None})
        net = netlist.net(target, "QN")
        if not net:
            return None, cells, "%s has no QN net" % target


# CLOCK GROUPS
# A flop's group is that of the clock mux that its clock pin reaches back
# through buffers, inverters and clock gates. The ring mux feeds group 3.
def mux_group(name):
    match = re.fullmatch(r"u_test_clocks\.u_group_mux(\d)\.u_mux", name)
    if match:
        return int(match.group(1))
    if name == "u_test_clocks.u_ring_mux.u_mux":
        return 3
    return None


def clock_group(netlist, flop, cache):
    net = netlist.net(flop, "CLK")
    path = []
    group = None
    while net is not None:
        if net in cache:
            group = cache[net]
            break
        path.append(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        name, pin = drivers[0]
        master = netlist.master(name)
        group = mux_group(name)
        if group is not None:
            break
        if is_repeater(master) and pin == "Y":
            net = netlist.net(name, "A")
        elif master.startswith("ICG") and pin == "GCLK":
            net = netlist.net(name, "CLK")
        else:
            break
    for visited in path:
        cache[visited] = group
    return group


# CHAIN DESCRIPTION
def read_description(path):
    try:
        with open(path) as file:
            description = json.load(file)
    except (OSError, ValueError) as error:
        raise CannotRun("chain description %s: %s" % (path, error))
    chains = description.get("chains")
    if not isinstance(chains, list) or not isinstance(description.get("non_scan"), list):
        raise CannotRun("chain description %s has no chains or non_scan list" % path)
    for chain in chains:
        cells = chain.get("cells")
        if not isinstance(chain.get("chain"), int) or not isinstance(cells, list):
            raise CannotRun("chain description %s: an entry has no chain number or cell list" % path)
        for cell in cells:
            if not isinstance(cell, dict) or not isinstance(cell.get("instance"), str) or not isinstance(cell.get("inverting"), bool):
                raise CannotRun("chain %s: an entry has no instance name or inversion flag" % chain.get("chain"))
    return description


def compare_chain(netlist, entry, index, groups):
    misses = []
    expected_in = "scan_in[%d]" % index
    expected_out = "scan_out[%d]" % index
    if entry.get("scan_in") != expected_in:
        misses.append("chain %d: scan_in is %s, the netlist's chain starts at %s" % (index, entry.get("scan_in"), expected_in))

    end, traced, problem = trace_chain(netlist, index)
    if problem:
        misses.append("chain %d: the netlist's trace stops after %d cells, %s" % (index, len(traced), problem))
    elif end != expected_out or entry.get("scan_out") != end:
        misses.append("chain %d: scan_out is %s, the netlist's chain ends at %s" % (index, entry.get("scan_out"), end))

    listed = entry["cells"]
    if entry.get("length") != len(listed):
        misses.append("chain %d: length %s with %d cells listed" % (index, entry.get("length"), len(listed)))
    if not problem and len(traced) != len(listed):
        misses.append("chain %d: %d cells listed, %d in the netlist" % (index, len(listed), len(traced)))
    for position, (cell, found) in enumerate(zip(listed, traced)):
        if cell["instance"] != found["instance"]:
            misses.append("chain %d cell %d: %s listed, %s in the netlist" % (index, position, cell["instance"], found["instance"]))
        elif found["inverting"] is not None and cell["inverting"] != found["inverting"]:
            misses.append("chain %d cell %d: %s listed as %sinverting" % (index, position, cell["instance"], "" if cell["inverting"] else "non-"))

    group = index // CHAINS_PER_GROUP
    if entry.get("group") != group:
        misses.append("chain %d: group %s, chains %d to %d form group %d" % (index, entry.get("group"), group * CHAINS_PER_GROUP,
                                                                            group * CHAINS_PER_GROUP + CHAINS_PER_GROUP - 1, group))
    clocked = {}
    for cell in traced:
        clocked.setdefault(clock_group(netlist, cell["instance"], groups), []).append(cell["instance"])
    for other, names in sorted(clocked.items(), key=lambda item: str(item[0])):
        if other != entry.get("group"):
            misses.append("chain %d: %d cells on the clock of group %s, first %s" % (index, len(names), other, names[0]))
    return misses, traced


def main():
    parser = argparse.ArgumentParser(description="Chain description against the stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        description = read_description(arguments.chains)
    except CannotRun as error:
        print("%s: cannot run, %s FAIL" % (NAME, error))
        return 2

    misses = []
    entries = {}
    for entry in description["chains"]:
        if entry["chain"] in entries:
            misses.append("chain %d is listed twice" % entry["chain"])
        entries[entry["chain"]] = entry
    extra = sorted(set(entries) - set(range(CHAINS)))
    if extra:
        misses.append("chains %s are not in the netlist" % extra)

    on_chains = set()
    groups = {}
    for index in range(CHAINS):
        if index not in entries:
            misses.append("chain %d is missing" % index)
            continue
        chain_misses, traced = compare_chain(netlist, entries[index], index, groups)
        misses += chain_misses
        on_chains.update(cell["instance"] for cell in traced)

    scan_flops = {name for name, instance in netlist.instances.items() if is_scan_flop(instance["master"])}
    for name in sorted(scan_flops - on_chains)[:10]:
        misses.append("scan flop %s is on no traced chain" % name)
    plain_flops = {name for name, instance in netlist.instances.items() if instance["master"].startswith("DFF")}
    listed = set(description["non_scan"])
    for name in sorted(plain_flops - listed):
        misses.append("non-scan flop %s is not listed" % name)
    for name in sorted(listed - plain_flops):
        misses.append("non-scan entry %s is no plain flop of the netlist" % name)

    for miss in misses:
        print(miss)
    cells = sum(len(entry.get("cells", [])) for entry in entries.values())
    figure = "%d chains, %d cells, %d non-scan flops, %d differences" % (len(entries), cells, len(listed), len(misses))
    print("%s: %s %s" % (NAME, figure, "FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
