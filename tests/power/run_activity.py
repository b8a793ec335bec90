#!/usr/bin/env python3
"""Runs a bench case on the RTL or on a gate-level netlist in Verilator, with
a duty monitor bound into every clock gate and the idle finder bound into the
top, and writes the gates' duty table and VCD traces of chosen windows."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_simulation import CannotRun  # noqa: E402
from netlist import Netlist  # noqa: E402
from run_scan_shift import write_cell_models, write_physical_models  # noqa: E402

NAME = "run_activity"
TOP = "peony_s3d"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def window(text):
    start, end = (float(value) for value in text.split(":"))
    if end <= start:
        raise argparse.ArgumentTypeError("window %s ends before it starts" % text)
    return start, end


# SOURCES
def design_sources(work, netlist):
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    if not netlist:
        with open(os.path.join(ROOT, "design.json")) as file:
            design = json.load(file)
        rtl = [os.path.join(ROOT, path) for path in design["files"]]
        return rtl + macros + [os.path.join(ROOT, "tests", "bench", "kit_cells.v")], rtl
    models = write_cell_models(work)
    models.append(write_physical_models(Netlist(netlist), models + macros, work))
    return [os.path.abspath(netlist)] + models + macros, [os.path.abspath(netlist)] + models + macros


def clock_gate_modules(sources):
    modules = set()
    for path in sources:
        with open(path) as file:
            modules.update(name for name in MODULE.findall(file.read()) if name.startswith("ICG"))
    return sorted(modules)


def write_binds(work, gates):
    path = os.path.join(work, "binds.sv")
    with open(path, "w") as file:
        for gate in gates:
            file.write("bind %s s3d_duty_monitor duty_monitor (.clock(CLK), .enable(ENA));\n" % gate)
        file.write("bind %s s3d_idle_finder idle_finder (.pclk(pclk), .prst_n(prst_n), .vin_l_valid(vin_l_valid),\n"
                   "  .vin_r_valid(vin_r_valid), .dma_valid(dma_valid), .wb_l_valid(wb_l_valid), .wb_r_valid(wb_r_valid));\n" % TOP)
    return path


# The power tool reads a pin's activity from the cell's own port, so the
# cell models are traced with the design. The bench stays traced too, since
# Verilator drops the trace of every instance below a module that is not.
def write_trace_config(work, traced, sources):
    path = os.path.join(work, "trace.vlt")
    with open(path, "w") as file:
        file.write("`verilator_config\n")
        for source in sources:
            if source not in traced:
                file.write('tracing_off -file "%s"\n' % source)
    return path


# BUILD AND RUN
def build(arguments, work, sources, traced):
    bench = os.path.join(ROOT, "tb", "peony_s3d_tb.sv")
    monitors = [os.path.join(HERE, "s3d_duty_monitor.sv"), os.path.join(HERE, "s3d_idle_finder.sv")]
    gates = clock_gate_modules(sources)
    if not gates:
        raise CannotRun("no clock gate module in the sources")
    binds = write_binds(work, gates)
    files = sources + monitors + [binds, bench]
    traced = traced + [bench]
    # Verilator hashes longer names, among them the netlist's escaped
    # instance names of nested generate blocks, in %m and in the trace.
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(arguments.threads), "--timing",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique", "--prefix", "Vbench", "--top-module", "peony_s3d_tb",
               "--comp-limit-syms", "100000",
               "--Mdir", os.path.join(work, "obj"), "-o", "bench", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               os.path.join(HERE, "trace_main.cpp")]
    if arguments.trace:
        command += ["--trace", "--trace-underscore", write_trace_config(work, traced, files)]
    command += files
    log = os.path.join(work, "build.log")
    start = time.time()
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun("the build failed (exit %d), see %s" % (result.returncode, log))
    print("%s: built in %.0f s, %d clock gate cell types bound" % (NAME, time.time() - start, len(gates)))


def run(arguments, work):
    plusargs = ["+case=%s" % arguments.case, "+period_ns=0.909", "+verilator+seed+1", "+verilator+rand+reset+2",
                "+idle_shortest=%d" % arguments.idle_shortest]
    if arguments.idle_window:
        plusargs.append("+idle_window_ns=%.3f:%.3f" % arguments.idle_window)
    for name, (start, end) in arguments.trace:
        plusargs.append("+trace_window=%s@%.3f:%.3f" % (os.path.abspath(os.path.join(work, name + ".vcd")), start, end))
    log = os.path.join(work, "run.log")
    start = time.time()
    with open(log, "w") as file:
        try:
            subprocess.run([os.path.join(work, "obj", "bench")] + plusargs, cwd=ROOT, stdout=file,
                           stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun("the run took longer than %d s" % arguments.timeout)
    with open(log) as file:
        lines = file.read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CannotRun("the bench did not pass, see %s" % log)
    print("%s: ran %s in %.0f s" % (NAME, arguments.case, time.time() - start))
    return lines


# RESULTS
# The idle window must lie inside one idle interval of this run.
def check_idle_window(lines, idle_window):
    start, end = idle_window
    intervals = [tuple(float(field) for field in line.split("\t")[4:6]) for line in lines if line.startswith("IDLE\t")]
    if not any(first <= start and end <= last for first, last in intervals):
        raise CannotRun("the idle window %.3f:%.3f ns is not inside an idle interval of this run (%s)"
                        % (start, end, ", ".join("%.3f:%.3f" % interval for interval in intervals) or "none"))


def write_duty(lines, path, window_given):
    rows = []
    for line in lines:
        if line.startswith("DUTY\t"):
            _, scope, cycles, enabled, window_cycles, window_enabled = line.split("\t")
            gate = re.sub(r"^(TOP\.)?peony_s3d_tb\.dut\.", "", scope)
            gate = re.sub(r"\.duty_monitor$", "", gate)
            gate = gate.replace("\\", "")
            rows.append((gate, int(cycles), int(enabled), int(window_cycles), int(window_enabled)))
    if not rows:
        raise CannotRun("no duty monitor reported")
    if window_given and all(row[3] == 0 for row in rows):
        raise CannotRun("the idle window holds no clock edge of any gate")
    with open(path, "w") as file:
        file.write("gate\tcycles\tenabled\tidle_cycles\tidle_enabled\n")
        for row in sorted(rows):
            file.write("\t".join(str(value) for value in row) + "\n")
    print("%s: %d gates, duty table %s" % (NAME, len(rows), path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--duty", help="duty table to write (TSV)")
    parser.add_argument("--idle-window", type=window, help="START_NS:END_NS")
    parser.add_argument("--idle-shortest", type=int, default=1000, help="shortest idle run to report, in cycles")
    parser.add_argument("--trace", nargs=2, action="append", default=[], metavar=("NAME", "START_NS:END_NS"),
                        help="write NAME.vcd over this window")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the run")
    parser.add_argument("--no-build", action="store_true", help="run the bench built before")
    arguments = parser.parse_args()
    try:
        arguments.trace = [(name, window(text)) for name, text in arguments.trace]
    except (ValueError, argparse.ArgumentTypeError) as error:
        parser.error(str(error))

    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    try:
        if arguments.netlist and not os.path.exists(arguments.netlist):
            raise CannotRun("missing %s" % arguments.netlist)
        if shutil.which("verilator") is None:
            raise CannotRun("verilator is not on PATH")
        if not arguments.no_build:
            sources, traced = design_sources(arguments.work, arguments.netlist)
            build(arguments, arguments.work, sources, traced)
        lines = run(arguments, arguments.work)
        for line in lines:
            if line.startswith(("IDLE\t", "TRACE ", "FIGURE ")):
                print(line)
        if arguments.idle_window:
            check_idle_window(lines, arguments.idle_window)
        for name, _ in arguments.trace:
            if not any(line.startswith("TRACE ") and name + ".vcd " in line and "cut" not in line for line in lines):
                raise CannotRun("the trace %s was not written whole" % name)
        if arguments.duty:
            write_duty(lines, arguments.duty, arguments.idle_window is not None)
    except CannotRun as error:
        print("%s: cannot run, %s FAIL" % (NAME, error))
        return 2
    print("%s: PASS" % NAME)
    return 0


if __name__ == "__main__":
    sys.exit(main())
