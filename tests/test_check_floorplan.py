import pathlib
import subprocess
import sys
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


if __name__ == "__main__":
    unittest.main()
