"""Table of the gated flop's clock arrival and slack, per tool and variant."""
import pathlib
import re
import sys

ARRIVAL = re.compile(r"^arrival u_capture/CLK clocks=\{(.*?)\} arrival_max_rise=(\S+) arrival_max_fall=(\S+) "
                     r"arrival_min_rise=(\S+) arrival_min_fall=(\S+)$", re.M)
DISABLED = re.compile(r"^u_icg CLK GCLK (constant.*)$", re.M)


def section(text, title):
    start = text.find(f"== {title}\n")
    if start < 0:
        raise ValueError(f"no section {title}")
    end = text.find("\n== ", start + 1)
    return text[start:end if end > 0 else None]


def capture_check(text, title):
    body = section(text, title)
    if "No paths found" in body or "no timed path" in body:
        return "none", "-"
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", body, re.M)
    clock = re.findall(r"^\s*\S+\s+(\S+) (\^|v) u_capture/CLK", body, re.M)
    if not slack or not clock:
        raise ValueError(f"unread report {title}")
    return f"{clock[-1][0]} {clock[-1][1]}", slack.group(1)


def main(folder):
    rows = []
    for log in sorted(pathlib.Path(folder).glob("*.log")):
        tool, variant = log.stem.split(".", 1)
        text = log.read_text()
        if "Error:" in text or "[ERROR" in text:
            sys.exit(f"{log}: the run stopped on an error")
        arrival = ARRIVAL.search(text)
        if not arrival:
            sys.exit(f"{log}: no arrival line")
        clocks, max_rise, max_fall, min_rise, min_fall = arrival.groups()
        disabled = "; ".join(DISABLED.findall(text)) or "-"
        setup_clock, setup_slack = capture_check(text, "setup to the gated flop")
        hold_clock, hold_slack = capture_check(text, "hold to the gated flop")
        rows.append((variant, tool, clocks or "-", f"{float(max_rise):.1f}", f"{float(max_fall):.1f}",
                     setup_clock, setup_slack, hold_slack, disabled))
    header = ("variant", "tool", "clocks", "rise max", "fall max", "capture clock (setup)", "setup slack",
              "hold slack", "CLK->GCLK arcs disabled")
    print(" | ".join(header))
    for row in sorted(rows):
        print(" | ".join(row))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "logs")
