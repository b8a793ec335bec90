#!/usr/bin/env python3
"""Power at the workload and over the idle window, split as the sign-off
power breakdown splits it, the average in use, and the cost of a clock gate
and the saving per gated bit that follow from the same two windows."""

import argparse
import collections
import csv
import json
import os
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts"))
from power_breakdown import kind  # noqa: E402

NAME = "power_use"
WORKLOAD_SHARE = 0.54
IDLE_SHARE = 0.46
GROUPS = ("SRAMs", "clock network", "registers", "logic and buffers")


class CannotRun(Exception):
    pass


def read_table(path, column):
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise CannotRun("cannot read %s" % error)
    if not rows or column not in rows[0]:
        raise CannotRun("%s has no %s column" % (path, column))
    return rows


# BREAKDOWN
# The SRAMs' Liberty power is typical only and the sign-off configuration
# adds each macro's estimate remainder (power.macro_mw); it is added here
# the same way, in every window.
def breakdown(rows, macro_mw):
    groups = collections.Counter()
    for row in rows:
        group = kind(row["instance"], row["cell"])
        groups[group] += 1e3 * float(row["total_w"])
        if group == "SRAMs":
            if row["cell"] not in macro_mw:
                raise CannotRun("no power.macro_mw for %s" % row["cell"])
            groups[group] += macro_mw[row["cell"]]
    groups["all"] = sum(groups[group] for group in GROUPS)
    return groups


# GATE COST AND SAVING PER BIT
# A gated flop saves its clock pin's internal power and its share of the
# clock net, which the gate's output net gives per sink. A gate costs its
# own internal and leakage power with the output stopped, and one sink on
# the tree.
def gate_figures(rows, sequential, pin_share=None):
    power = {row["instance"]: row for row in rows}
    clock_density = max(float(row["clock_density"]) for row in sequential)
    gates = {row["output_net"]: row for row in sequential if row["cell"].startswith("ICG")}
    sinks = collections.Counter(row["clock_net"] for row in sequential if not row["cell"].startswith("ICG"))

    switched = 0.0
    clocked_sinks = 0.0
    closed_gate_power = []
    for net, gate in gates.items():
        duty = float(gate["output_density"]) / clock_density
        if sinks[net] and duty > 0.05:
            switched += float(power[gate["instance"]]["switching_w"])
            clocked_sinks += sinks[net] * duty
        if duty == 0.0 and float(gate["clock_density"]) > 0.5 * clock_density:
            closed_gate_power.append(float(power[gate["instance"]]["internal_w"]) + float(power[gate["instance"]]["leakage_w"]))
    # Every gate is closed in the idle window, so its sink share is the
    # workload's: a wire and pin charged once a cycle cost the same there.
    if clocked_sinks:
        pin_share = switched / clocked_sinks
    elif pin_share is None:
        raise CannotRun("no clock gate was open in the window")

    # Flops that held their value, clocked every cycle against stopped
    flops = [row for row in sequential if not row["cell"].startswith("ICG")]
    held = collections.defaultdict(list)
    stopped = collections.defaultdict(list)
    for flop in flops:
        register = float(power[flop["instance"]]["total_w"])
        if float(flop["output_density"]) == 0.0 and float(flop["clock_density"]) > 0.99 * clock_density and flop["clock_net"] not in gates:
            held[flop["cell"]].append(register)
        elif float(flop["clock_density"]) == 0.0 and flop["clock_net"] in gates:
            stopped[flop["cell"]].append(register)
    cells = [cell for cell in stopped if held[cell]]
    if not cells:
        raise CannotRun("no flop type is both held on the tree and stopped behind a gate in the window")
    weight = sum(len(stopped[cell]) for cell in cells)
    clock_internal = sum(len(stopped[cell]) * (sum(held[cell]) / len(held[cell]) - sum(stopped[cell]) / len(stopped[cell]))
                         for cell in cells) / weight
    # Tree buffers per sink on a running clock, gates included
    tree = sum(float(row["total_w"]) for row in rows
               if kind(row["instance"], row["cell"]) == "clock network" and not row["cell"].startswith("ICG"))
    tree_sinks = sum(1 for row in sequential if float(row["clock_density"]) > 0.99 * clock_density
                     and (row["cell"].startswith("ICG") or row["clock_net"] not in gates))
    if not closed_gate_power:
        raise CannotRun("no clock gate was closed over the whole window")
    gate_cost = sum(closed_gate_power) / len(closed_gate_power) + pin_share
    return {"pin_share_uw": 1e6 * pin_share, "clock_internal_uw": 1e6 * clock_internal,
            "bit_saving_uw": 1e6 * (pin_share + clock_internal), "gate_cost_uw": 1e6 * gate_cost,
            "tree_per_sink_uw": 1e6 * tree / max(tree_sinks, 1), "tree_sinks": tree_sinks,
            "gates_closed": len(closed_gate_power), "gates": len(gates),
            "flops_held": sum(len(held[cell]) for cell in cells), "flops_stopped": weight}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="instance power table of the workload window")
    parser.add_argument("--idle", required=True, help="instance power table of the idle window")
    parser.add_argument("--workload-sequential", required=True, help="register and gate densities of the workload window")
    parser.add_argument("--idle-sequential", required=True, help="register and gate densities of the idle window")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.macro_mw")
    parser.add_argument("--signoff", help="the sign-off's own instance power table, for comparison")
    parser.add_argument("--figures", help="JSON file to write the gate cost and per-bit savings to")
    arguments = parser.parse_args()
    try:
        try:
            with open(arguments.config, "rb") as file:
                macro_mw = tomllib.load(file)["power"]["macro_mw"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            raise CannotRun("power.macro_mw of %s: %s" % (arguments.config, error))
        windows = collections.OrderedDict()
        if arguments.signoff:
            windows["workload (sign-off)"] = breakdown(read_table(arguments.signoff, "total_w"), macro_mw)
        workload_rows = read_table(arguments.workload, "total_w")
        idle_rows = read_table(arguments.idle, "total_w")
        windows["workload"] = breakdown(workload_rows, macro_mw)
        windows["idle"] = breakdown(idle_rows, macro_mw)
        windows["average in use"] = collections.Counter({group: WORKLOAD_SHARE * windows["workload"][group]
                                                         + IDLE_SHARE * windows["idle"][group] for group in GROUPS + ("all",)})
        workload_gates = gate_figures(workload_rows, read_table(arguments.workload_sequential, "output_density"))
        idle_gates = gate_figures(idle_rows, read_table(arguments.idle_sequential, "output_density"),
                                  workload_gates["pin_share_uw"] / 1e6)
    except CannotRun as error:
        print("%s: cannot run, %s FAIL" % (NAME, error))
        return 2

    print("%-22s %9s %9s %9s %9s %9s" % ("power (mW)", "total", "clock", "registers", "logic", "SRAMs"))
    for window, groups in windows.items():
        print("%-22s %9.2f %9.2f %9.2f %9.2f %9.2f" % (window, groups["all"], groups["clock network"], groups["registers"],
                                                       groups["logic and buffers"], groups["SRAMs"]))
    print()
    print("%-34s %9s %9s" % ("per gate and per gated bit (uW)", "workload", "idle"))
    for key, label in (("gate_cost_uw", "gate or copy, output stopped"), ("clock_internal_uw", "flop clock pin, internal"),
                       ("pin_share_uw", "flop share of the gated net"), ("bit_saving_uw", "saving per gated bit at zero duty"),
                       ("tree_per_sink_uw", "clock tree buffers per sink")):
        print("%-34s %9.2f %9.2f" % (label, workload_gates[key], idle_gates[key]))
    print("%-34s %9.1f %9.1f" % ("break-even bits at zero duty", workload_gates["gate_cost_uw"] / workload_gates["bit_saving_uw"],
                                 idle_gates["gate_cost_uw"] / idle_gates["bit_saving_uw"]))
    print("%-34s %9s %9s" % ("closed gates, held and stopped flops", "%d/%d/%d" % (workload_gates["gates_closed"], workload_gates["flops_held"], workload_gates["flops_stopped"]),
                             "%d/%d/%d" % (idle_gates["gates_closed"], idle_gates["flops_held"], idle_gates["flops_stopped"])))
    figures = {"gate_cost_workload_uw": workload_gates["gate_cost_uw"], "gate_cost_idle_uw": idle_gates["gate_cost_uw"],
               "bit_saving_workload_uw": workload_gates["bit_saving_uw"], "bit_saving_idle_uw": idle_gates["bit_saving_uw"],
               "power_mw": {window: dict(groups) for window, groups in windows.items()}}
    if arguments.figures:
        with open(arguments.figures, "w") as file:
            json.dump(figures, file, indent=1)
    print("%s: average in use %.2f mW (0.54 x %.2f + 0.46 x %.2f) PASS" % (NAME, windows["average in use"]["all"],
                                                                         windows["workload"]["all"], windows["idle"]["all"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
