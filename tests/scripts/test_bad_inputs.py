import json
import os
import re
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
WORK = os.path.abspath(os.environ.get("SELFTEST_DIR", os.path.join(ROOT, "build", "checks", "selftest")))
TIMEOUT = 1800


def run(command, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT,
                            env=dict(os.environ, **(environment or {})))
    return result.returncode, result.stdout + result.stderr


def result_line(output, name):
    lines = [line for line in output.splitlines() if line.startswith(name + ":")]
    return lines[-1] if lines else ""


def openroad(script, **settings):
    return run(["openroad", "-exit", "-no_splash", "-threads", "4", os.path.join(ROOT, "scripts", script)], settings)


class CellChecks(unittest.TestCase):

    def test_slvt_heavy_layout_fails_vt(self):
        status, output = run([sys.executable, "scripts/check_vt.py", "--def", os.path.join(CASES, "cells_slvt_heavy.def")])
        self.assertEqual(status, 1, output)
        self.assertIn("SLVT 40.0% (4 of 10 standard cells)", output)
        self.assertTrue(result_line(output, "check_vt").endswith(" FAIL"), output)

    def test_slvt_heavy_layout_passes_hold_buffers(self):
        status, output = run([sys.executable, "scripts/check_hold_buffers.py", "--def", os.path.join(CASES, "cells_slvt_heavy.def")])
        self.assertEqual(status, 0, output)

    def test_hold_heavy_layout_fails_hold_buffers(self):
        status, output = run([sys.executable, "scripts/check_hold_buffers.py", "--def", os.path.join(CASES, "cells_hold_heavy.def")])
        self.assertEqual(status, 1, output)
        self.assertIn("18.92% of cell area", output)
        self.assertIn("in 2 instances", output)
        self.assertTrue(result_line(output, "check_hold_buffers").endswith(" FAIL"), output)

    def test_hold_heavy_layout_passes_vt(self):
        status, output = run([sys.executable, "scripts/check_vt.py", "--def", os.path.join(CASES, "cells_hold_heavy.def")])
        self.assertEqual(status, 0, output)

    def test_unreadable_component_cannot_run(self):
        os.makedirs(WORK, exist_ok=True)
        with open(os.path.join(CASES, "cells_slvt_heavy.def")) as file:
            text = file.read()
        broken = os.path.join(WORK, "cells_unreadable.def")
        with open(broken, "w") as file:
            file.write(text.replace("    - _005_ INVx1_ASAP7_75t_L", "    _005_ INVx1_ASAP7_75t_L"))
        status, output = run([sys.executable, "scripts/check_vt.py", "--def", broken])
        self.assertEqual(status, 2, output)
        self.assertIn("cannot run", output)


class ShiftClockChecks(unittest.TestCase):

    settings = {"CHECK_NETLIST": os.path.join(CASES, "stagger_skewed.v"), "CHECK_TOP": "stagger_case",
                "CHECK_PARASITICS": "none", "CHECK_SDC": os.path.join(CASES, "stagger_shift.sdc"), "CHECK_DEF": ""}

    def test_skewed_group_fails_stagger(self):
        status, output = openroad("check_stagger.tcl", CHECK_CORNER="ss", **self.settings)
        self.assertEqual(status, 1, output)
        self.assertIn("group 1 spreads", output)
        self.assertRegex(output, r"group 1 to 2 \d+\.\d ps apart")
        self.assertTrue(result_line(output, "check_stagger_ss").endswith(" FAIL"), output)

    def balanced_netlist(self):
        os.makedirs(WORK, exist_ok=True)
        with open(self.settings["CHECK_NETLIST"]) as file:
            balanced = file.read().replace(".CLK(group1_late)", ".CLK(group_tree1)")
        netlist = os.path.join(WORK, "stagger_balanced.v")
        with open(netlist, "w") as file:
            file.write(balanced)
        return netlist

    def test_balanced_groups_pass_stagger(self):
        status, output = openroad("check_stagger.tcl", CHECK_CORNER="ff", **dict(self.settings, CHECK_NETLIST=self.balanced_netlist()))
        self.assertEqual(status, 0, output)
        self.assertTrue(result_line(output, "check_stagger_ff").endswith(" PASS"), output)

    def test_slew_limit_fails_clock_slew(self):
        settings = dict(self.settings, CHECK_NETLIST=self.balanced_netlist())
        status, output = openroad("check_clock_slew.tcl", CHECK_CORNER="ff", **settings)
        self.assertEqual(status, 0, output)
        self.assertIn("check_clock_slew_stagger_shift_ff: N/A", output)

        with open(self.settings["CHECK_SDC"]) as file:
            constraints = file.read()
        limited = os.path.join(WORK, "shift_slew.sdc")
        with open(limited, "w") as file:
            file.write(constraints + "\n# CLOCK SLEW\nset_max_transition 10 -clock_path [all_clocks]\n")
        status, output = openroad("check_clock_slew.tcl", CHECK_CORNER="ff", **dict(settings, CHECK_SDC=limited))
        self.assertEqual(status, 1, output)
        self.assertRegex(result_line(output, "check_clock_slew_shift_slew_ff"), r"limit 10\.0 ps, [1-9]\d* over, no wires FAIL$")

    def test_missing_layout_cannot_run(self):
        settings = dict(self.settings, CHECK_DEF=os.path.join(WORK, "missing.def"))
        status, output = openroad("check_stagger.tcl", CHECK_CORNER="ss", **settings)
        self.assertEqual(status, 2, output)
        self.assertIn("cannot run", result_line(output, "check_stagger_ss"))


class HoldBufferPaths(unittest.TestCase):

    settings = {"CHECK_NETLIST": os.path.join(CASES, "hold_paths_case.v"), "CHECK_TOP": "hold_paths_case",
                "CHECK_PARASITICS": "none", "CHECK_SDC": os.path.join(CASES, "hold_paths_case.sdc"), "CHECK_DEF": "",
                "CHECK_CORNER": "ff", "CHECK_SCENE": "func_fast"}

    def trace(self, netlist):
        os.makedirs(WORK, exist_ok=True)
        trace = os.path.join(WORK, "hold_paths_func_fast.tsv")
        status, output = openroad("hold_buffer_paths.tcl", **dict(self.settings, CHECK_NETLIST=netlist, HOLD_PATHS_OUT=trace))
        self.assertEqual(status, 0, output)
        return run([sys.executable, "scripts/hold_buffer_paths.py", "--def", os.path.join(CASES, "cells_hold_heavy.def"),
                    "--scene", "func_fast=%s" % trace])

    def test_case_buffers_are_classified(self):
        status, output = self.trace(self.settings["CHECK_NETLIST"])
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"scan_link +ungated_flop +other leaf +func_fast +1 ")
        self.assertRegex(output, r"functional +gated_flop +other leaf +func_fast +1 ")
        self.assertIn("hold_buffer_paths: 2 hold buffers", output)

    def test_buffer_without_end_cannot_run(self):
        with open(self.settings["CHECK_NETLIST"]) as file:
            text = file.read()
        self.assertIn(".D(data_delay)", text)
        netlist = os.path.join(WORK, "hold_paths_dangling.v")
        os.makedirs(WORK, exist_ok=True)
        with open(netlist, "w") as file:
            file.write(text.replace(".D(data_delay)", ".D(data_in)"))
        status, output = self.trace(netlist)
        self.assertEqual(status, 2, output)
        self.assertIn("hold2 drives no timing end", output)
        self.assertTrue(result_line(output, "hold_buffer_paths").endswith(" FAIL"), output)


class ShiftDropCheck(unittest.TestCase):

    def test_weak_grid_fails(self):
        os.makedirs(WORK, exist_ok=True)
        layout = os.path.join(WORK, "weak_grid.def")
        bumps = os.path.join(WORK, "weak_grid.bumps")
        settings = {"CHECK_NETLIST": os.path.join(CASES, "stagger_skewed.v"), "CHECK_TOP": "stagger_case",
                    "CHECK_SDC": os.path.join(CASES, "stagger_shift.sdc"), "CHECK_CORNER": "tt", "CHECK_DEF": ""}
        status, output = run(["openroad", "-exit", "-no_splash", "-threads", "4", "tests/scripts/weak_grid_case.tcl"],
                             dict(settings, CASE_DEF=layout, CASE_BUMPS=bumps))
        self.assertEqual(status, 0, output)
        settings.update(CHECK_DEF=layout, CHECK_BUMPS=bumps, CHECK_PARASITICS="placement", CHECK_WORK=os.path.join(WORK, "ir_shift"))
        status, output = openroad("check_ir_shift.tcl", **settings)
        self.assertEqual(status, 1, output)
        line = result_line(output, "check_ir_shift")
        drops = [float(value) for value in re.findall(r"(?:VDD|VSS) (\d+\.\d+)%", line)]
        self.assertEqual(len(drops), 2, line)
        self.assertGreater(max(drops), 3.0, line)
        self.assertTrue(line.endswith(" FAIL"), line)


class HandOffViewChecks(unittest.TestCase):

    def lef_check(self, lef):
        return run([sys.executable, "scripts/check_lef_abstract.py", "--lef", lef,
                    "--def", os.path.join(CASES, "abstract_layout.def"), "--top", "abstract_case"])

    def restored_lef(self, extra=""):
        os.makedirs(WORK, exist_ok=True)
        with open(os.path.join(CASES, "abstract_moved_pin.lef")) as file:
            text = file.read()
        moved = "RECT  45.0 79.916 45.024 80 ;"
        self.assertIn(moved, text)
        text = text.replace(moved, "RECT  0 40.008 0.084 40.032 ;")
        if extra:
            text = text.replace("    LAYER M3 ;\n", "    LAYER M3 ;\n" + extra, 1)
        path = os.path.join(WORK, "abstract_%s.lef" % ("keepout" if extra else "restored"))
        with open(path, "w") as file:
            file.write(text)
        return path

    def test_moved_pin_fails_lef_abstract(self):
        status, output = self.lef_check(os.path.join(CASES, "abstract_moved_pin.lef"))
        self.assertEqual(status, 1, output)
        self.assertIn("pin data_in: side north in the abstract, west in the layout", output)
        self.assertIn("pin data_in: 1 shapes in the abstract (M4 45.000 79.916 45.024 80.000)", output)
        self.assertTrue(result_line(output, "check_lef_abstract").endswith("2 differences FAIL"), output)

    def test_restored_pin_passes_lef_abstract(self):
        status, output = self.lef_check(self.restored_lef())
        self.assertEqual(status, 0, output)
        self.assertTrue(result_line(output, "check_lef_abstract").endswith("0 differences PASS"), output)

    def test_obstruction_in_keepout_fails_lef_abstract(self):
        status, output = self.lef_check(self.restored_lef("     RECT  85 4 95 12 ;\n"))
        self.assertEqual(status, 1, output)
        self.assertIn("obstruction M3 85.000 4.000 95.000 12.000 lies in the keep-out", output)
        self.assertTrue(result_line(output, "check_lef_abstract").endswith(" FAIL"), output)

    def test_missing_abstract_cannot_run(self):
        status, output = self.lef_check(os.path.join(WORK, "missing.lef"))
        self.assertEqual(status, 2, output)
        self.assertIn("cannot run", result_line(output, "check_lef_abstract"))

    def chain_check(self, description):
        return run([sys.executable, "scripts/check_chain_description.py", "--netlist", os.path.join(CASES, "chains_stitched.v"),
                    "--chains", description])

    def test_swapped_flops_fail_chain_description(self):
        status, output = self.chain_check(os.path.join(CASES, "chains_swapped.json"))
        self.assertEqual(status, 1, output)
        self.assertIn("chain 9 cell 0: u_core.chain9_reg[1]$_DFF_P_ listed, u_core.chain9_reg[0]$_DFF_P_ in the netlist", output)
        self.assertNotRegex(output, r"chain (?!9 )\d+ cell")
        self.assertTrue(result_line(output, "check_chain_description").endswith("2 differences FAIL"), output)

    def test_ordered_chains_pass_chain_description(self):
        with open(os.path.join(CASES, "chains_swapped.json")) as file:
            description = json.load(file)
        description["chains"][9]["cells"].reverse()
        os.makedirs(WORK, exist_ok=True)
        path = os.path.join(WORK, "chains_ordered.json")
        with open(path, "w") as file:
            json.dump(description, file)
        status, output = self.chain_check(path)
        self.assertEqual(status, 0, output)
        self.assertTrue(result_line(output, "check_chain_description").endswith("0 differences PASS"), output)

    def test_wrong_group_fails_chain_description(self):
        with open(os.path.join(CASES, "chains_swapped.json")) as file:
            description = json.load(file)
        description["chains"][9]["cells"].reverse()
        description["chains"][6]["group"] = 2
        os.makedirs(WORK, exist_ok=True)
        path = os.path.join(WORK, "chains_wrong_group.json")
        with open(path, "w") as file:
            json.dump(description, file)
        status, output = self.chain_check(path)
        self.assertEqual(status, 1, output)
        self.assertIn("chain 6: group 2, chains 4 to 7 form group 1", output)
        self.assertIn("chain 6: 2 cells on the clock of group 1", output)

    model_settings = {"CHECK_DEF": "", "CHECK_NETLIST": os.path.join(CASES, "model_case.v"), "CHECK_TOP": "model_case",
                      "CHECK_PARASITICS": "none", "CHECK_CORNER": "ss", "CHECK_SDC": os.path.join(CASES, "model_case.sdc"),
                      "CHECK_TOLERANCE": "5", "CHECK_WORK": os.path.join(WORK, "timing_models")}

    def test_shifted_setup_fails_timing_models(self):
        status, output = openroad("check_timing_models.tcl", CHECK_MODEL=os.path.join(CASES, "model_case_setup_shifted.lib"),
                                  **self.model_settings)
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"data_in setup rise constraint from clk: model 49\.9 ps, flat 9\.9 ps, difference \+40\.0 ps")
        self.assertNotIn("data_out", output)
        self.assertTrue(result_line(output, "check_timing_models_model_case_ss").endswith("1 misses FAIL"), output)

    def test_restored_setup_passes_timing_models(self):
        with open(os.path.join(CASES, "model_case_setup_shifted.lib")) as file:
            text = file.read()
        self.assertIn('"49.90, 61.90"', text)
        os.makedirs(WORK, exist_ok=True)
        model = os.path.join(WORK, "model_case_restored.lib")
        with open(model, "w") as file:
            file.write(text.replace('"49.90, 61.90"', '"9.90, 21.90"').replace('"57.90, 69.90"', '"17.90, 29.90"'))
        status, output = openroad("check_timing_models.tcl", CHECK_MODEL=model, **self.model_settings)
        self.assertEqual(status, 0, output)
        self.assertTrue(result_line(output, "check_timing_models_model_case_ss").endswith("0 misses PASS"), output)

    def test_missing_model_cannot_run(self):
        status, output = openroad("check_timing_models.tcl", CHECK_MODEL=os.path.join(WORK, "missing.lib"), **self.model_settings)
        self.assertEqual(status, 2, output)
        self.assertIn("cannot run", result_line(output, "check_timing_models_model_case_ss"))


class Simulations(unittest.TestCase):

    simulator = os.environ.get("FOUR_STATE_SIMULATOR", "")

    def setUp(self):
        if not self.simulator:
            self.fail("FOUR_STATE_SIMULATOR is not set")

    def test_broken_chain_fails_scan_shift(self):
        netlist = os.environ.get("SELFTEST_NETLIST", os.path.join(ROOT, "build", "flow", "final", "peony_s3d.v"))
        chains = os.environ.get("SELFTEST_CHAINS", os.path.join(ROOT, "build", "flow", "final", "peony_s3d.chains.json"))
        broken = os.path.join(WORK, "broken_chain.v")
        os.makedirs(WORK, exist_ok=True)
        status, output = run([sys.executable, "tests/scripts/break_chain.py", "--netlist", netlist, "--chains", chains,
                              "--chain", "5", "--cell", "100", "--out", broken])
        self.assertEqual(status, 0, output)
        status, output = run([sys.executable, "tests/scan/run_scan_shift.py", "--simulator", self.simulator,
                              "--netlist", broken, "--chains", chains, "--work", os.path.join(WORK, "scan_shift")])
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"load: chain 5 after shift \d+ shows")
        self.assertNotRegex(output, r"load: chain (?!5 )\d+ after")
        self.assertTrue(result_line(output, "check_scan_shift").endswith(" FAIL"), output)

    def test_reset_left_unconnected_fails_reset_check(self):
        source = os.path.join(ROOT, "rtl", "s3d_reset_sync.sv")
        with open(source) as file:
            text = file.read()
        original = "assign rst_n_out = test_mode ? rst_n_in : stage1;"
        self.assertIn(original, text)
        mutant = os.path.join(WORK, "s3d_reset_sync.sv")
        os.makedirs(WORK, exist_ok=True)
        with open(mutant, "w") as file:
            file.write(text.replace(original, "assign rst_n_out = 1'b1;"))
        status, output = run([sys.executable, "tests/xcheck/run_reset_x.py", "--simulator", self.simulator,
                              "--replace", "rtl/s3d_reset_sync.sv=%s" % mutant, "--work", os.path.join(WORK, "reset_x")])
        self.assertEqual(status, 1, output)
        self.assertIn("unknown: vin_l_ready", output)
        self.assertTrue(result_line(output, "check_reset_x").endswith(" FAIL"), output)


if __name__ == "__main__":
    unittest.main()
