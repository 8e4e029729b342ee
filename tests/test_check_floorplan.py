import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]


def check(*words):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--settings", str(ROOT / "flow" / "settings.tcl"), *words],
        capture_output=True, text=True, check=False)


class PinSides(unittest.TestCase):
    def test_candidate_pin_on_the_west_edge_fails(self):
        result = check("--rules", "pins,layers", str(ROOT / "tests" / "cases" / "pin_wrong_side.def"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("pins: cand_valid is on the west edge, east wanted", result.stdout)
        self.assertIn("1 passed, 1 failed: pins", result.stdout)

    def test_unknown_rule_is_refused(self):
        result = check("--rules", "pins,colour", str(ROOT / "tests" / "cases" / "pin_wrong_side.def"))
        self.assertEqual(result.returncode, 2)

    def test_missing_floorplan_fails_utilization(self):
        result = check("--rules", "utilization", str(ROOT / "tests" / "cases" / "pin_wrong_side.def"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("utilization: no floorplan DEF given", result.stdout)


class FrozenOutline(unittest.TestCase):
    def test_core_other_than_the_frozen_outline_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            floorplan = pathlib.Path(folder) / "floorplan.def"
            floorplan.write_text(
                "VERSION 5.8 ;\nDESIGN htt ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                "DIEAREA ( 0 0 ) ( 2724960 1825740 ) ;\n"
                "ROW ROW_0 CoreSite 10080 11340 N DO 5000 BY 1 STEP 480 0 ;\n"
                "ROW ROW_1 CoreSite 10080 2000000 N DO 5000 BY 1 STEP 480 0 ;\n"
                "COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
            result = check("--rules", "utilization", "--floorplan", str(floorplan),
                           str(ROOT / "tests" / "cases" / "pin_wrong_side.def"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("the frozen outline is 2704.80 x 1803.06 um", result.stdout)


if __name__ == "__main__":
    unittest.main()
