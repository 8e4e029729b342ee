import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]


SETTINGS = ROOT / "flow" / "settings.tcl"
DERIVATIVE = ROOT / "flow" / "settings_htt8.tcl"
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACRO_SIZE = (685.49, 219.77)


def check(*words, settings=(SETTINGS,)):
    options = [word for path in settings for word in ("--settings", str(path))]
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), *options, *words],
        capture_output=True, text=True, check=False)


def floorplan_def(folder, width, height):
    """A floorplan DEF with no cells whose rows span a core of the given size."""
    path = pathlib.Path(folder) / "floorplan.def"
    top = round(height * 1000) - 3780
    path.write_text(
        "VERSION 5.8 ;\nDESIGN htt8 ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        f"DIEAREA ( 0 0 ) ( {round(width * 1000) + 20160} {round(height * 1000) + 22680} ) ;\n"
        f"ROW ROW_0 CoreSite 10080 11340 N DO {round(width * 1000) // 480} BY 1 STEP 480 0 ;\n"
        f"ROW ROW_1 CoreSite 10080 15120 FS DO {round(width * 1000) // 480} BY 1 STEP 480 0 ;\n"
        f"ROW ROW_2 CoreSite 10080 {11340 + top} N DO {round(width * 1000) // 480} BY 1 STEP 480 0 ;\n"
        "COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
    return path


def macro_columns(folder, west_channel):
    """The derivative's twelve macros in three columns of two facing pairs,
    with the given channel in the west column and 180 um in the others, and
    a LEF that gives the macro's size."""
    lef = pathlib.Path(folder) / "macro.lef"
    lef.write_text(f"MACRO {MACRO}\n  SIZE {MACRO_SIZE[0]} BY {MACRO_SIZE[1]} ;\nEND {MACRO}\n")
    lines = []
    for column, (x, channel) in enumerate(((190.64, west_channel), (1056.08, 180.0), (1921.52, 180.0))):
        for pair, bottom in enumerate((189.0, 982.8)):
            upper = bottom + MACRO_SIZE[1] + channel
            for half, (y, orient) in enumerate(((bottom, "FS"), (upper, "N"))):
                name = f"macro_{column}_{2 * pair + half}"
                lines.append(f"    - {name} {MACRO} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    placed = pathlib.Path(folder) / "place.def"
    placed.write_text(
        "VERSION 5.8 ;\nDESIGN htt8 ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 2673600 1791720 ) ;\n"
        f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")
    return placed, lef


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


class Derivative(unittest.TestCase):
    def test_release_outline_fails_the_derivative_settings(self):
        with tempfile.TemporaryDirectory() as folder:
            floorplan = floorplan_def(folder, 2704.80, 1803.06)
            alone = check("--rules", "utilization", "--floorplan", str(floorplan),
                          str(ROOT / "tests" / "cases" / "pin_wrong_side.def"))
            both = check("--rules", "utilization", "--floorplan", str(floorplan),
                         str(ROOT / "tests" / "cases" / "pin_wrong_side.def"), settings=(SETTINGS, DERIVATIVE))
        self.assertEqual(alone.returncode, 0, alone.stdout + alone.stderr)
        self.assertEqual(both.returncode, 1, both.stdout + both.stderr)
        self.assertIn("core 2704.80 x 1803.06 um, the frozen outline is 2653.44 x 1769.04 um", both.stdout)

    def test_unset_outline_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            floorplan = floorplan_def(folder, 2653.44, 1769.04)
            unset = pathlib.Path(folder) / "unset.tcl"
            unset.write_text("unset core_size\n")
            kept = check("--rules", "utilization", "--floorplan", str(floorplan),
                         str(ROOT / "tests" / "cases" / "pin_wrong_side.def"), settings=(SETTINGS, DERIVATIVE))
            dropped = check("--rules", "utilization", "--floorplan", str(floorplan),
                            str(ROOT / "tests" / "cases" / "pin_wrong_side.def"),
                            settings=(SETTINGS, DERIVATIVE, unset))
        self.assertEqual(kept.returncode, 0, kept.stdout + kept.stderr)
        self.assertEqual(dropped.returncode, 1, dropped.stdout + dropped.stderr)
        self.assertIn("utilization: could not run ('settings have no core_size')", dropped.stdout)

    def test_west_column_takes_the_ring_channel(self):
        with tempfile.TemporaryDirectory() as folder:
            placed, lef = macro_columns(folder, 120.0)
            good = check("--rules", "pairs", "--lef", str(lef), str(placed), settings=(SETTINGS, DERIVATIVE))
            placed, lef = macro_columns(folder, 180.0)
            bad = check("--rules", "pairs", "--lef", str(lef), str(placed), settings=(SETTINGS, DERIVATIVE))
        self.assertEqual(good.returncode, 0, good.stdout + good.stderr)
        self.assertEqual(bad.returncode, 1, bad.stdout + bad.stderr)
        self.assertIn("pairs: channel of 180.0 um between macro_0_0 and macro_0_1, 120 wanted", bad.stdout)
        self.assertEqual(bad.stdout.count("pairs: "), 2, bad.stdout)


if __name__ == "__main__":
    unittest.main()
