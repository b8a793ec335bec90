"""Supply feed points under the bumps, on the M9 straps of a routed DEF, as sign-off's power sources."""

import argparse
import re
import sys

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINTS_PER_PAD = 5
NOTE = "# Feed points on M9 under each bump, written by make bump-points from the routed layout."


def straps(text, net):
    """Centre lines (x in um) of the net's vertical M9 straps, and their span in y."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    body = re.search(r"^\s+- %s\b(.*?);\s*$" % net, special, re.S | re.M)
    if body is None:
        sys.exit(f"no special net {net}")
    found = {}
    for x, low, high in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)", body.group(1)):
        found[int(x) / units] = (int(low) / units, int(high) / units)
    if not found:
        sys.exit(f"{net} has no vertical M9 strap")
    return found


def points(text):
    """Bumps on a 50 um pitch over the die, VDD and VSS alternating in a checkerboard.

    The array is centred on the die, with as many columns and rows as the
    outline holds at that pitch, so that the outer bumps stand about half a
    pitch in from the edges. Each 16 um pad joins every M9 strap of its
    net that it covers, at points spread over the pad's height, since M9 is
    thin enough that a single point would overstate the drop.
    """
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    columns = max(1, round(width / BUMP_PITCH_UM))
    rows = max(1, round(height / BUMP_PITCH_UM))
    left = die[0] + (width - (columns - 1) * BUMP_PITCH_UM) / 2
    bottom = die[1] + (height - (rows - 1) * BUMP_PITCH_UM) / 2
    straps_of = {"VDD": straps(text, "VDD"), "VSS": straps(text, "VSS")}
    feeds = {"VDD": [], "VSS": []}
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x, y = left + column * BUMP_PITCH_UM, bottom + row * BUMP_PITCH_UM
            under = sorted(strap for strap in straps_of[net] if abs(strap - x) <= PAD_UM / 2)
            if not under:
                sys.exit(f"bump points: no {net} strap on M9 under the bump at ({x:.1f}, {y:.1f}) um")
            for strap in under:
                low, high = straps_of[net][strap]
                for step in range(POINTS_PER_PAD):
                    point = y - PAD_UM / 2 + step * PAD_UM / (POINTS_PER_PAD - 1)
                    if not low <= point <= high:
                        sys.exit(f"bump points: the bump at ({x:.1f}, {y:.1f}) um reaches past the {net} strap at x = {strap:.3f}")
                    feeds[net].append((strap, point))
    return feeds, columns * rows


def toml_lines(feeds):
    lines = []
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in feeds[net])
        lines.append(f"sources.{net} = [{entries}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the sign-off configuration whose [power] sources are held to the layout")
    parser.add_argument("--points", help="also write the feed points as lines of net, x and y, for the shift IR check")
    parser.add_argument("--write", action="store_true", help="rewrite the sources lines instead of comparing them")
    args = parser.parse_args()

    with open(args.def_file) as file:
        feeds, bumps = points(file.read())
    wanted = toml_lines(feeds)
    if args.points:
        with open(args.points, "w") as file:
            file.write("# Supply feed points (net, x and y in um) under the bumps, written by flow/bump_points.py.\n")
            for net in ("VDD", "VSS"):
                file.writelines(f"{net} {x:.3f} {y:.3f}\n" for x, y in feeds[net])
    with open(args.config) as file:
        config = file.read().splitlines()
    present = [line for line in config if line.startswith("sources.")]

    if args.write:
        config = [line for line in config if not line.startswith("sources.") and line != NOTE]
        at = config.index("[power]") + 1
        config[at:at] = [NOTE] + wanted
        with open(args.config, "w") as file:
            file.write("\n".join(config) + "\n")
        print(f"bump points: {args.config} rewritten")
    elif present != wanted:
        sys.exit(f"bump points: {args.config} [power] sources differ from the layout's; run make bump-points")
    print(f"bump points: {bumps} bumps, {len(feeds['VDD'])} VDD and {len(feeds['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
