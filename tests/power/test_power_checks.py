import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
WORK = os.path.abspath(os.environ.get("SELFTEST_DIR", os.path.join(ROOT, "build", "power", "selftest")))
TIMEOUT = 1800


def run(command, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT,
                            env=dict(os.environ, **(environment or {})))
    return result.returncode, result.stdout + result.stderr


def result_line(output, name):
    lines = [line for line in output.splitlines() if line.startswith(name + ":")]
    return lines[-1] if lines else ""


class GateDuty(unittest.TestCase):

    def gate_duty(self, duty):
        os.makedirs(WORK, exist_ok=True)
        return run([sys.executable, "tests/power/gate_duty.py", "--netlist", os.path.join(CASES, "power_gates.v"),
                    "--duty", os.path.join(CASES, duty), "--figures", os.path.join(CASES, "power_figures.json"),
                    "--out", os.path.join(WORK, "gates.tsv")])

    def test_every_gate_reported_passes(self):
        status, output = self.gate_duty("power_duty_good.tsv")
        self.assertEqual(status, 0, output)
        self.assertIn("2 gates over 3 bits", output)
        with open(os.path.join(WORK, "gates.tsv")) as file:
            rows = file.read().splitlines()
        self.assertIn("clockgate$_1\tICGx2_ASAP7_75t_R\t2\t0\t\t0.9000\t0.0000\t0.4860\t0.89\t6.70\tno\tu_unit.count(2)", rows)

    def test_gate_without_monitor_row_fails(self):
        status, output = self.gate_duty("power_duty_missing_gate.tsv")
        self.assertEqual(status, 2, output)
        self.assertEqual(result_line(output, "gate_duty"),
                         "gate_duty: cannot run, 1 gates have no monitor row, first clockgate$_2 FAIL")


class PowerWindow(unittest.TestCase):

    def power_window(self, trace):
        os.makedirs(WORK, exist_ok=True)
        settings = {"CHECK_DEF": "", "CHECK_NETLIST": os.path.join(CASES, "model_case.v"), "CHECK_TOP": "model_case",
                    "CHECK_PARASITICS": "none", "POWER_VCD": os.path.join(CASES, trace), "POWER_SCOPE": "TOP/bench/dut",
                    "POWER_CLOCK": "clk", "POWER_TABLE": os.path.join(WORK, "instances.tsv"),
                    "POWER_SEQUENTIAL": os.path.join(WORK, "sequential.tsv"), "POWER_UNANNOTATED_PERCENT": "1"}
        return run(["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(ROOT, "scripts", "power_window.tcl")], settings)

    def test_trace_with_clock_passes(self):
        status, output = self.power_window("power_clock.vcd")
        self.assertEqual(status, 0, output)
        self.assertEqual(result_line(output, "power_window_power_clock"),
                         "power_window_power_clock: clk 1.100 GHz in the trace, 0 of 14 pins (0.00%) without trace activity, no wires PASS")

    def test_trace_without_clock_edges_fails(self):
        status, output = self.power_window("power_no_clock.vcd")
        self.assertEqual(status, 2, output)
        self.assertTrue(result_line(output, "power_window_power_no_clock").startswith(
            "power_window_power_no_clock: cannot run, clk has no edges in power_no_clock.vcd"), output)


class IdleWindow(unittest.TestCase):

    # A window inside frame 2 of the workload is not idle.
    def test_busy_window_fails(self):
        status, output = run([sys.executable, "tests/power/run_activity.py", "--work", os.path.join(WORK, "rtl"),
                              "--idle-window", "90900.255:94536.255", "--threads", "2"])
        self.assertEqual(status, 2, output)
        self.assertIn("the idle window 90900.255:94536.255 ns is not inside an idle interval of this run",
                      result_line(output, "run_activity"))


if __name__ == "__main__":
    unittest.main()
