#!/usr/bin/env python3
"""Give a release 1.1 netlist's gated array registers their release 1.0 names.

In release 1.0 the index ring slots, run entries, range bounds, colour and
DMA slots, beat counters, region bases, early-result flags and smoothed
depths were arrays written in one always block; in release 1.1 each entry
is a register of its own generate block, read through a wire array. The
netlists job of `make equivalence-previous` pairs the registers of the two
netlists by name, so this script renames, in a copy of the 1.1 netlist,
each such register instance to the name that release 1.0's netlist gives
the same bit. Names only guide the search: eqcheck's registers stay free
(not paired one to one), so a wrong name cannot make a difference pass.

Usage: previous_names.py NETLIST   (rewritten in place; prints the count
renamed by each rule, and fails if a new name is already taken)
"""
import re
import sys

SUFFIX = r"(\$[^ ]*)?"


def slice_bit(slice_index, bit):
    return 16 * int(slice_index) + int(bit)


RULES = [
    ("ring index", re.compile(r"^(.*\.u_ring)\.g_block\[(\d+)\]\.g_lane\[(\d+)\]\.index\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.slot_index[%s][%s][%s]" % m.group(1, 2, 3, 4)),
    ("ring shown", re.compile(r"^(.*\.u_ring)\.g_block\[(\d+)\]\.g_lane\[(\d+)\]\.shown" + SUFFIX + "$"),
     lambda m: "%s.slot_shown[%s][%s]" % m.group(1, 2, 3)),
    ("run entry", re.compile(r"^(.*\.u_runs)\.g_entry\[(\d+)\]\.held_(?:high|low)\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.entry[%s][%s]" % m.group(1, 2, 3)),
    ("range bound", re.compile(r"^(.*\.u_position)\.g_range\[(\d+)\]\.(low|high)\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.%s_half[%s][%s]" % (m.group(1), m.group(3), m.group(2), m.group(4))),
    ("range odd bit", re.compile(r"^(.*\.u_position)\.g_range\[(\d+)\]\.(low|high)_bit" + SUFFIX + "$"),
     lambda m: "%s.%s_odd[%s]" % (m.group(1), m.group(3), m.group(2))),
    ("colour slot", re.compile(r"^((?:.*\.)?u_palette)\.g_slot\[(\d+)\]\.g_slice\[(\d+)\]\.colour\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.slot_colour[%s][%d]" % (m.group(1), m.group(2), slice_bit(m.group(3), m.group(4)))),
    ("DMA slot", re.compile(r"^(.*\.u_dma)\.g_slot\[(\d+)\]\.g_slice\[(\d+)\]\.data\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.slot_data[%s][%d]" % (m.group(1), m.group(2), slice_bit(m.group(3), m.group(4)))),
    ("DMA beat", re.compile(r"^(.*\.u_dma)\.g_beat\[(\d+)\]\.position\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.beat[%s][%s]" % m.group(1, 2, 3)),
    ("region base", re.compile(r"^(.*\.u_steer)\.g_base\[(\d+)\]\.value\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.base[%s][%s]" % m.group(1, 2, 3)),
    ("early flags", re.compile(r"^(.*\.u_steer)\.g_early_valid\[(\d+)\]\.valid\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.early_valid[%s][%s]" % m.group(1, 2, 3)),
    ("smoothed depth", re.compile(r"^((?:.*\.)?u_depth_tracker)\.g_smooth\[(\d+)\]\.value\[(\d+)\]" + SUFFIX + "$"),
     lambda m: "%s.smooth[%s][%s]" % m.group(1, 2, 3)),
]

# An instance line of a flat netlist: cell type, then an escaped name.
INSTANCE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)\\(\S+)(\s+\(.*)$")
IDENTIFIER = re.compile(r"\\(\S+)")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    lines = open(path).read().split("\n")
    taken = set()
    for line in lines:
        taken.update(IDENTIFIER.findall(line))
    counts = {name: 0 for name, _, _ in RULES}
    new_names = set()
    out = []
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            name = match.group(2)
            for rule, pattern, rename in RULES:
                found = pattern.match(name)
                if found:
                    new = rename(found) + (found.groups()[-1] or "")
                    if new in taken or new in new_names:
                        sys.exit("previous_names: %s would take the name %s, which is in use" % (name, new))
                    new_names.add(new)
                    counts[rule] += 1
                    line = match.group(1) + "\\" + new + match.group(3)
                    break
        out.append(line)
    open(path, "w").write("\n".join(out))
    for rule, _, _ in RULES:
        print("previous_names: %-14s %6d registers renamed" % (rule, counts[rule]))


if __name__ == "__main__":
    main()
