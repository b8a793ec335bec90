#!/usr/bin/env python3
"""Joins the clock gates' duty table with the banks that they clock in a
netlist, and with the gate cost and per-bit saving (when given) says whether
each gate pays over the block's use."""

import argparse
import collections
import csv
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scan"))
from netlist import Netlist  # noqa: E402

NAME = "gate_duty"
WORKLOAD_SHARE = 0.54
IDLE_SHARE = 0.46


class CannotRun(Exception):
    pass


# BANKS
# A bank is the set of flops whose clock pin is on a gate's output net.
def register_name(instance):
    name = re.sub(r"\[\d+\]$", "", instance)
    return re.sub(r"_reg$", "", name)


def gate_banks(netlist):
    by_net = collections.defaultdict(list)
    for name, instance in netlist.instances.items():
        clock = instance["pins"].get("CLK", instance["pins"].get("clk"))
        if clock is not None:
            by_net[clock.strip()].append(name)
    banks = {}
    for name, instance in netlist.instances.items():
        if not instance["master"].startswith("ICG"):
            continue
        output = instance["pins"].get("GCLK")
        if output is None:
            raise CannotRun("clock gate %s has no GCLK connection" % name)
        flops, macros, gates = [], [], []
        for load in by_net.get(output.strip(), []):
            master = netlist.instances[load]["master"]
            if master.startswith(("DFF", "SDF")):
                flops.append(load)
            elif master.startswith("fakeram"):
                macros.append(load)
            elif master.startswith("ICG"):
                gates.append(load)
        registers = collections.Counter(register_name(flop) for flop in flops)
        banks[name] = {"cell": instance["master"], "bits": len(flops), "macros": len(macros), "gates": len(gates),
                       "registers": ",".join("%s(%d)" % item for item in sorted(registers.items()))}
    if not banks:
        raise CannotRun("the netlist has no clock gate")
    return banks


def read_duty(path):
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise CannotRun("cannot read %s" % error)
    if not rows or "idle_enabled" not in rows[0]:
        raise CannotRun("%s is not a duty table" % path)
    return {row["gate"]: row for row in rows}


def read_figures(path):
    keys = ("gate_cost_workload_uw", "gate_cost_idle_uw", "bit_saving_workload_uw", "bit_saving_idle_uw")
    try:
        with open(path) as file:
            figures = json.load(file)
        return {key: float(figures[key]) for key in keys}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun("figures %s: %s" % (path, error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist whose gates were monitored")
    parser.add_argument("--duty", required=True, help="duty table of run_activity.py")
    parser.add_argument("--out", required=True, help="table to write (TSV)")
    parser.add_argument("--figures", help="gate cost and per-bit savings (JSON) of power_use.py")
    parser.add_argument("--copies", help="duty table of the layout, whose gates named GATE_copyN count as copies of GATE")
    arguments = parser.parse_args()
    try:
        if not os.path.exists(arguments.netlist):
            raise CannotRun("missing %s" % arguments.netlist)
        banks = gate_banks(Netlist(arguments.netlist))
        duty = read_duty(arguments.duty)
        missing = sorted(set(banks) - set(duty))
        if missing:
            raise CannotRun("%d gates have no monitor row, first %s" % (len(missing), missing[0]))
        unknown = sorted(set(duty) - set(banks))
        if unknown:
            raise CannotRun("%d monitor rows name no gate of the netlist, first %s" % (len(unknown), unknown[0]))
        copies = collections.Counter()
        if arguments.copies:
            for gate in read_duty(arguments.copies):
                copies[re.sub(r"_copy\d+$", "", gate)] += 1
        figures = read_figures(arguments.figures) if arguments.figures else None

        rows = []
        for gate, bank in sorted(banks.items()):
            row = duty[gate]
            cycles, idle_cycles = int(row["cycles"]), int(row["idle_cycles"])
            # The shift clock gates see no edge in a functional run.
            if cycles == 0:
                rows.append({"gate": gate, "cell": bank["cell"], "bits": bank["bits"], "macros": bank["macros"],
                             "registers": bank["registers"], "pays": "no clock in this run"})
                continue
            workload = int(row["enabled"]) / cycles
            idle = int(row["idle_enabled"]) / idle_cycles if idle_cycles else float("nan")
            weighted = WORKLOAD_SHARE * workload + IDLE_SHARE * idle
            result = {"gate": gate, "cell": bank["cell"], "bits": bank["bits"], "macros": bank["macros"],
                      "layout_gates": copies.get(gate, 1) if arguments.copies else "",
                      "workload_duty": "%.4f" % workload, "idle_duty": "%.4f" % idle, "weighted_duty": "%.4f" % weighted,
                      "registers": bank["registers"]}
            if figures:
                saving = bank["bits"] * (WORKLOAD_SHARE * figures["bit_saving_workload_uw"] * (1 - workload)
                                         + IDLE_SHARE * figures["bit_saving_idle_uw"] * (1 - idle))
                cost = ((WORKLOAD_SHARE * figures["gate_cost_workload_uw"] + IDLE_SHARE * figures["gate_cost_idle_uw"])
                        * (copies.get(gate, 1) if arguments.copies else 1))
                result.update({"saving_uw": "%.2f" % saving, "cost_uw": "%.2f" % cost,
                               "pays": "macro" if bank["macros"] else "yes" if saving > cost else "no"})
            rows.append(result)
        columns = ["gate", "cell", "bits", "macros", "layout_gates", "workload_duty", "idle_duty", "weighted_duty"]
        columns += ["saving_uw", "cost_uw", "pays"] if figures else ["pays"]
        columns.append("registers")
        with open(arguments.out, "w") as file:
            writer = csv.DictWriter(file, columns, delimiter="\t", lineterminator="\n", restval="")
            writer.writeheader()
            writer.writerows(rows)
    except CannotRun as error:
        print("%s: cannot run, %s FAIL" % (NAME, error))
        return 2

    unclocked = [row["gate"] for row in rows if row.get("pays") == "no clock in this run"]
    if unclocked:
        print("%s: %d gates saw no clock edge in this run: %s" % (NAME, len(unclocked), " ".join(unclocked)))
    gated = [row for row in rows if row["bits"] and row["gate"] not in unclocked]
    print("%s: %d gates over %d bits and %d macros, table %s" % (NAME, len(rows), sum(row["bits"] for row in rows),
                                                               sum(row["macros"] for row in rows), arguments.out))
    if figures:
        gated = [row for row in gated if row["pays"] != "macro"]
        paying = [row for row in gated if row["pays"] == "yes"]
        print("%s: %d of %d register gates pay (%d bits), %d do not (%d bits); weighted saving %.2f mW, cost %.2f mW"
              % (NAME, len(paying), len(gated), sum(row["bits"] for row in paying), len(gated) - len(paying),
                 sum(row["bits"] for row in gated) - sum(row["bits"] for row in paying),
                 sum(float(row["saving_uw"]) for row in gated) / 1e3, sum(float(row["cost_uw"]) for row in gated) / 1e3))
    print("%s: PASS" % NAME)
    return 0


if __name__ == "__main__":
    sys.exit(main())
