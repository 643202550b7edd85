import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
GATE = os.path.join(HERE, "flow_gate.py")
CASES = os.path.join(HERE, "..", "tests", "cases")


def run(log, pending=None):
    with tempfile.TemporaryDirectory() as folder:
        pending_path = os.path.join(folder, "pending")
        with open(pending_path, "w") as handle:
            handle.write(pending or "")
        result = subprocess.run([sys.executable, GATE, "qau_top", os.path.join(CASES, log),
                                 "--pending", pending_path], capture_output=True, text=True)
    return result.returncode, result.stdout


class FlowGate(unittest.TestCase):

    def test_clean_route_passes(self):
        code, out = run("flow_gate_clean.log")
        self.assertEqual(code, 0, out)

    def test_negative_setup_fails(self):
        code, out = run("flow_gate_setup.log")
        self.assertEqual(code, 1)
        self.assertIn("qau_top.flow.setup", out)

    def test_listed_miss_passes(self):
        code, out = run("flow_gate_setup.log", "qau_top.flow.setup  -12 ps, strip read path\n")
        self.assertEqual(code, 0, out)

    def test_markers_fail(self):
        code, out = run("flow_gate_markers.log")
        self.assertEqual(code, 1)
        self.assertIn("qau_top.flow.drc", out)

    def test_unfinished_stage_fails(self):
        code, out = run("flow_gate_unfinished.log")
        self.assertEqual(code, 1)
        self.assertIn("no extracted fast hold", out)

    def test_negative_hold_fails(self):
        code, out = run("flow_gate_hold.log")
        self.assertEqual(code, 1)
        self.assertIn("qau_top.flow.hold -3.05 ps FAIL", out)

    def test_listed_markers_pass(self):
        code, out = run("flow_gate_markers.log", "qau_top.flow.drc  3 markers, short at a slice pin\n")
        self.assertEqual(code, 0, out)

    def test_missing_marker_count_fails(self):
        code, out = run("flow_gate_no_markers.log")
        self.assertEqual(code, 1)
        self.assertIn("no router marker count", out)

    def test_missing_log_fails(self):
        code, out = run("flow_gate_absent.log")
        self.assertEqual(code, 1)
        self.assertIn("FLOW GATE FAIL", out)

    def test_row_of_other_level_does_not_cover(self):
        code, out = run("flow_gate_setup.log", "qau_slice.flow.setup  -12 ps\n")
        self.assertEqual(code, 1)

    def test_commented_row_does_not_cover(self):
        code, out = run("flow_gate_setup.log", "# qau_top.flow.setup  -12 ps\n")
        self.assertEqual(code, 1)

    def test_row_over_met_figure_fails(self):
        code, out = run("flow_gate_clean.log", "qau_top.flow.setup  -12 ps, strip read path\n")
        self.assertEqual(code, 1)
        self.assertIn("must be removed", out)


if __name__ == "__main__":
    unittest.main()
