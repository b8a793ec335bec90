import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

# The small case's core (rows from 2.16 to 57.834 um by 2.16 to 47.84 um)
# less the SRAM with its halo (12.2 by 45.68 um inside the core) and the
# keep-out (9.834 by 7.84 um inside the core) leaves 1908.79 um2. At 47%
# that is 2461 SDFHx1 cells of 0.3645 um2.
CELLS = 2461


class CheckFloorplan(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.netlist = os.path.join(cls.folder.name, "cells.v")
        with open(cls.netlist, "w") as netlist:
            netlist.write("module peony_s3d ();\n")
            for index in range(CELLS):
                netlist.write("  SDFHx1_ASAP7_75t_R cell_%d ();\n" % index)
            netlist.write("endmodule\n")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def run_check(self, case):
        return subprocess.run(
            [sys.executable, CHECK, "--def", os.path.join(CASES, case), "--netlist", self.netlist,
             "--flow", os.path.join(ROOT, "flow", "setup.tcl"),
             "--limits", os.path.join(ROOT, "signoff", "peony_s3d.limits.toml"), "--outline", "60", "50"],
            capture_output=True, text=True, cwd=ROOT)

    def test_good_floorplan_passes(self):
        result = self.run_check("floorplan_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("floorplan check passed", result.stdout)

    def test_pin_on_wrong_side_fails(self):
        result = self.run_check("floorplan_pin_wrong_side.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  pin sides and layers", result.stdout)
        self.assertIn("wb_l_valid on the west edge", result.stdout)
        self.assertIn("PASS  utilisation", result.stdout)

    def test_other_outline_fails(self):
        result = subprocess.run(
            [sys.executable, CHECK, "--def", os.path.join(CASES, "floorplan_good.def"), "--netlist", self.netlist,
             "--flow", os.path.join(ROOT, "flow", "setup.tcl"),
             "--limits", os.path.join(ROOT, "signoff", "peony_s3d.limits.toml")],
            capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  outline", result.stdout)


if __name__ == "__main__":
    unittest.main()
