#!/usr/bin/env python3
"""Writes the traces of tests/cases/model_case.v that the power window check
reads in its self-test: power_clock.vcd with every cell pin and a running
clock, and power_no_clock.vcd, the same pins with the clock stopped."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
PERIOD_PS = 909
CYCLES = 40

# Cell pins and the net on each, as model_case.v connects them
PINS = [("clock_buffer", "A", "clk"), ("clock_buffer", "Y", "clock_tree"),
        ("input_buffer", "A", "data_in"), ("input_buffer", "Y", "data_buffered"),
        ("capture_reg", "CLK", "clock_tree"), ("capture_reg", "D", "data_buffered"), ("capture_reg", "QN", "capture_qn"),
        ("middle_inverter", "A", "capture_qn"), ("middle_inverter", "Y", "launch_d"),
        ("launch_reg", "CLK", "clock_tree"), ("launch_reg", "D", "launch_d"), ("launch_reg", "QN", "launch_qn"),
        ("output_buffer", "A", "launch_qn"), ("output_buffer", "Y", "data_out")]
PORTS = ["clk", "data_in", "data_out"]


def write(path, clock_runs):
    nets = sorted({net for _, _, net in PINS})
    codes = {net: chr(33 + index) for index, net in enumerate(nets)}
    lines = ["$timescale 1ps $end", "$scope module TOP $end", "$scope module bench $end", "$scope module dut $end"]
    lines += ["$var wire 1 %s %s $end" % (codes[port], port) for port in PORTS]
    for instance in dict.fromkeys(instance for instance, _, _ in PINS):
        lines.append("$scope module %s $end" % instance)
        lines += ["$var wire 1 %s %s $end" % (codes[net], pin) for name, pin, net in PINS if name == instance]
        lines.append("$upscope $end")
    lines += ["$upscope $end"] * 3 + ["$enddefinitions $end"]

    values = {net: 0 for net in nets}
    values["capture_qn"] = 1
    values["launch_d"] = 0
    values["launch_qn"] = 1
    values["data_out"] = 1
    lines += ["#0", "$dumpvars"] + ["%d%s" % (values[net], codes[net]) for net in nets] + ["$end"]

    def change(time, updates):
        lines.append("#%d" % time)
        for net, value in updates.items():
            if values[net] != value:
                values[net] = value
                lines.append("%d%s" % (value, codes[net]))

    for cycle in range(CYCLES):
        start = cycle * PERIOD_PS
        if clock_runs:
            capture_qn = 1 - values["data_buffered"]
            launch_qn = 1 - values["launch_d"]
            change(start, {"clk": 1, "clock_tree": 1})
            change(start + 20, {"capture_qn": capture_qn, "launch_d": 1 - capture_qn, "launch_qn": launch_qn,
                                "data_out": launch_qn})
            change(start + PERIOD_PS // 2, {"clk": 0, "clock_tree": 0})
        if cycle % 3 == 0:
            data = 1 - values["data_in"]
            change(start + 600, {"data_in": data, "data_buffered": data})
    lines.append("#%d" % (CYCLES * PERIOD_PS))
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


write(os.path.join(HERE, "power_clock.vcd"), True)
write(os.path.join(HERE, "power_no_clock.vcd"), False)
