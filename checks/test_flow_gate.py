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


if __name__ == "__main__":
    unittest.main()
