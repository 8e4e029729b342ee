import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "timing_correlation.py")

SIGNOFF_SLOW = [
    ("max", "setup", "0", 0.6986, "u_vote_gen.hit_mask[7]$_DFF_P_/D"),
    ("max", "setup", "0", 0.9931, "g_bank[10].u_bank.read_word[3]$_DFF_P_/D"),
    ("max", "output setup", "1", 1.9143, "cand_data[40]"),
    ("min", "hold", "0", 0.2000, "u_vote_gen.hit_mask[7]$_DFF_P_/D"),
]
SIGNOFF_FAST = [
    ("min", "hold", "0", 0.0246, "g_bank[8].u_bank.g_sram_256.u_sram.u_macro/B_BIST_DIN[0]"),
    ("min", "hold", "0", 0.0351, "u_link_rx.queue[1][646]$_DFF_P_/SCD"),
    ("min", "output hold", "1", 0.5000, "cand_data[4]"),
]


def signoff_table(rows):
    lines = ["register\tu_x\tsg13g2_dfrbpq_1"]
    for side, check, port, slack, end in rows:
        lines.append(f"slack\t{side}\t{check}\t{port}\t{slack:.6f}\t{end}\tstart/Q")
    return "\n".join(lines) + "\n"


def flow_report(rows, shift=0.0, skip=()):
    lines = ["max_delay/setup group clk", "", "Endpoint  Required  Actual  Slack", "-" * 40]
    for side, check, port, slack, end in rows:
        if end in skip:
            continue
        cell = "output" if port == "1" else "sg13g2_sdfrbpq_1"
        value = slack + shift
        lines.append(f"{end} ({cell})    9.0000    8.0000    {value:.4f} ({'MET' if value >= 0 else 'VIOLATED'})")
    return "\n".join(lines) + "\n"


class TimingCorrelation(unittest.TestCase):
    def run_check(self, setup_report, hold_report, slow=None, fast=None):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("setup.rpt", setup_report), ("hold.rpt", hold_report),
                               ("slow.tsv", slow if slow is not None else signoff_table(SIGNOFF_SLOW)),
                               ("fast.tsv", fast if fast is not None else signoff_table(SIGNOFF_FAST))):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            return subprocess.run([sys.executable, SCRIPT, "--flow-setup", paths["setup.rpt"],
                                   "--flow-hold", paths["hold.rpt"], "--signoff-setup", paths["slow.tsv"],
                                   "--signoff-hold", paths["fast.tsv"], "--count", "2"],
                                  capture_output=True, text=True)

    def test_equal_readings_pass(self):
        setup = [row for row in SIGNOFF_SLOW if row[0] == "max"]
        result = self.run_check(flow_report(setup, 0.004), flow_report(SIGNOFF_FAST, -0.004))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("pass", result.stdout.splitlines()[-1])

    def test_optimistic_flow_fails(self):
        setup = [row for row in SIGNOFF_SLOW if row[0] == "max"]
        result = self.run_check(flow_report(setup, 0.23), flow_report(SIGNOFF_FAST))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("reads +0.9286 ns in the flow and +0.6986 ns at sign-off", result.stdout)

    def test_missing_endpoint_fails(self):
        setup = [row for row in SIGNOFF_SLOW if row[0] == "max"]
        result = self.run_check(flow_report(setup), flow_report(SIGNOFF_FAST, skip=("u_link_rx.queue[1][646]$_DFF_P_/SCD",)))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("not among the flow's reported endpoints", result.stdout)

    def test_empty_signoff_table_fails(self):
        setup = [row for row in SIGNOFF_SLOW if row[0] == "max"]
        result = self.run_check(flow_report(setup), flow_report(SIGNOFF_FAST), fast="register\tu_x\tcell\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no min slack lines", result.stdout)

    def test_unparsed_slack_line_fails(self):
        setup = [row for row in SIGNOFF_SLOW if row[0] == "max"]
        result = self.run_check(flow_report(setup), flow_report(SIGNOFF_FAST), slow="slack\tmax\tsetup\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("unparsed slack line", result.stdout)


if __name__ == "__main__":
    unittest.main()
