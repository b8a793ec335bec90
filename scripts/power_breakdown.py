#!/usr/bin/env python3
"""Power of a sign-off run's instances by kind: SRAMs, the clock network
(tree cells, gates, muxes and the shift clock generator), registers and the
rest."""

import argparse
import collections
import csv
import re
import sys

CLOCK_NAMES = re.compile(r"^(clkbuf_|clock_delay|clkload|u_test_clocks\.|pclk_port_buffer|ring_clk_port_buffer|scan_clk_port_buffer)")


def kind(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG") or CLOCK_NAMES.match(name):
        return "clock network"
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    return "logic and buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()
    totals = collections.Counter()
    parts = collections.defaultdict(collections.Counter)
    try:
        with open(arguments.instances) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        print("power_breakdown: cannot read %s" % error)
        return 2
    if not rows or "total_w" not in rows[0]:
        print("power_breakdown: no power column in %s" % arguments.instances)
        return 2
    for row in rows:
        group = kind(row["instance"], row["cell"])
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            parts[group][column] += float(row[column])
        totals[group] += float(row["total_w"])
    print("%-20s %10s %10s %10s %10s" % ("kind", "total mW", "internal", "switching", "leakage"))
    for group in ("SRAMs", "clock network", "registers", "logic and buffers"):
        values = parts[group]
        print("%-20s %10.2f %10.2f %10.2f %10.3f" % (group, 1e3 * values["total_w"], 1e3 * values["internal_w"],
                                                   1e3 * values["switching_w"], 1e3 * values["leakage_w"]))
    print("%-20s %10.2f" % ("all", 1e3 * sum(totals.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
