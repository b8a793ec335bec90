#!/usr/bin/env python3

import argparse
import csv
import sys

from layout_cells import Unreadable, kind, platform_lefs, read_components, read_masters

NAME = "hold_buffer_paths"
START_KINDS = {"gated_flop", "ungated_flop", "input_port", "sram"}
END_KINDS = {"scan_link", "functional", "sram", "clock_gate", "output_port"}


def read_scene(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))
    if not rows:
        raise Unreadable("%s holds no buffer" % path)
    return rows


def cell_area(def_file):
    masters = read_masters(platform_lefs())
    total = 0.0
    for _, master in read_components(def_file):
        if kind(master, masters) == "cell":
            total += masters[master]["width"] * masters[master]["height"]
    if total == 0.0:
        raise Unreadable("no standard cells in %s" % def_file)
    return total


def classify(scenes):
    """The end with the least hold slack over every scene, per buffer."""
    buffers = {}
    names = None
    for scene, rows in scenes.items():
        scene_names = set()
        for row in rows:
            buffer = row["buffer"]
            scene_names.add(buffer)
            entry = buffers.setdefault(buffer, {"master": row["master"], "area": float(row["area"]), "ends": set()})
            if row["end_kind"] == "blocked":
                continue
            if row["end_kind"] == "none":
                raise Unreadable("%s drives no timing end" % buffer)
            if row["end_kind"] not in END_KINDS:
                raise Unreadable("%s reaches %s, an end of unknown kind" % (buffer, row["end"]))
            entry["ends"].add(row["end"])
            if row["slack"] == "-":
                continue
            if row["start_kind"] not in START_KINDS:
                raise Unreadable("%s: the path to %s starts at %s, of unknown kind" % (buffer, row["end"], row["start"]))
            slack = float(row["slack"])
            if "worst" not in entry or slack < entry["worst"][0]:
                entry["worst"] = (slack, scene, row)
        if names is not None and scene_names != names:
            raise Unreadable("scene %s traces %d buffers, another %d" % (scene, len(scene_names), len(names)))
        names = scene_names
    for buffer, entry in buffers.items():
        if "worst" not in entry:
            raise Unreadable("no scene times a hold path through %s" % buffer)
    return buffers


def relation(row):
    if row["start_leaf"] == "-" or row["end_leaf"] == "-":
        return "port"
    return "same leaf" if row["start_leaf"] == row["end_leaf"] else "other leaf"


def main():
    parser = argparse.ArgumentParser(
        description="Hold buffers of a layout by the kind of path they delay: the end with the least hold slack "
                    "over every scene, its start, whether both ends share a clock net, and that scene.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scene", action="append", required=True, metavar="NAME=FILE",
                        help="a scene's trace, written by hold_buffer_paths.tcl")
    parser.add_argument("--out", help="one line per buffer")
    arguments = parser.parse_args()

    try:
        scenes = {}
        for item in arguments.scene:
            scene, _, path = item.partition("=")
            scenes[scene] = read_scene(path)
        buffers = classify(scenes)
        total_area = cell_area(arguments.def_file)
    except (Unreadable, KeyError, ValueError) as error:
        print("%s: cannot run, %s FAIL" % (NAME, error))
        return 2

    # TABLE
    table = {}
    for buffer, entry in buffers.items():
        slack, scene, row = entry["worst"]
        key = (row["end_kind"], row["start_kind"], relation(row), scene)
        count, area = table.get(key, (0, 0.0))
        table[key] = (count + 1, area + entry["area"])
    hold_area = sum(entry["area"] for entry in buffers.values())
    print("%-12s %-13s %-11s %-13s %6s %9s %7s" % ("end", "start", "clock nets", "scene", "count", "area um2", "% cells"))
    for key in sorted(table, key=lambda key: -table[key][1]):
        count, area = table[key]
        print("%-12s %-13s %-11s %-13s %6d %9.2f %7.3f" % (key + (count, area, 100.0 * area / total_area)))
    print("%-51s %6d %9.2f %7.3f" % ("all", len(buffers), hold_area, 100.0 * hold_area / total_area))

    # BY KIND
    print()
    summary = {}
    for entry in buffers.values():
        row = entry["worst"][2]
        gated = row["start_gated"] == "1" or row["end_gated"] == "1"
        key = (row["end_kind"], relation(row), "gated" if gated else "ungated")
        count, area = summary.get(key, (0, 0.0))
        summary[key] = (count + 1, area + entry["area"])
    print("%-12s %-11s %-24s %6s %7s" % ("end", "clock nets", "gate at either end", "count", "% cells"))
    for key in sorted(summary, key=lambda key: -summary[key][1]):
        count, area = summary[key]
        print("%-12s %-11s %-24s %6d %7.3f" % (key + (count, 100.0 * area / total_area)))

    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("buffer\tmaster\tarea\tends\tend\tend_kind\tstart\tstart_kind\tclock_nets\tstart_leaf\tend_leaf\tscene\tslack\n")
            for buffer in sorted(buffers):
                entry = buffers[buffer]
                slack, scene, row = entry["worst"]
                file.write("\t".join(str(item) for item in (
                    buffer, entry["master"], entry["area"], len(entry["ends"]), row["end"], row["end_kind"], row["start"],
                    row["start_kind"], relation(row), row["start_leaf"], row["end_leaf"], scene, slack)) + "\n")

    print("%s: %d hold buffers, %.2f%% of cell area, traced over %d scenes" % (NAME, len(buffers), 100.0 * hold_area / total_area,
                                                                             len(scenes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
