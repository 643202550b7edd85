"""Tests of the IR sum on report excerpts in tests/cases."""

import contextlib
import io
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ir_sum  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LIMITS = ["--top-limits", ROOT / "signoff" / "qau_top.limits.toml",
          "--slice-limits", ROOT / "signoff" / "qau_slice.limits.toml"]

# The slice's layout as the excerpts' runs read it, whose digest they record
LAYOUT = "DESIGN qau_slice ;\n"


def setUpModule():
    global BUILT, built_folder
    built_folder = tempfile.TemporaryDirectory()
    BUILT = Path(built_folder.name)
    (BUILT / "build" / "qau_slice").mkdir(parents=True)
    (BUILT / "build" / "qau_slice" / "final.def").write_text(LAYOUT)


def tearDownModule():
    built_folder.cleanup()


def run(top, *slices, limits=LIMITS):
    argv = ["--top", CASES / top]
    for name in slices:
        argv += ["--slice", CASES / name]
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = ir_sum.main([str(word) for word in argv + limits + ["--root", BUILT]])
    return status, output.getvalue()


class Sums(unittest.TestCase):

    def test_both_workloads_pass(self):
        status, output = run("ir_top.json", "ir_slice_workload.json", "ir_slice_bank_hot.json")
        self.assertEqual(status, 0, output)
        self.assertIn("FIGURE ir_sum_pct 2.0200", output)
        self.assertTrue(output.endswith("IR SUM PASS\n"))

    def test_slice_over_its_share_and_the_sum(self):
        status, output = run("ir_top.json", "ir_slice_workload.json", "ir_slice_over.json")
        self.assertEqual(status, 1)
        self.assertIn("FAIL VDD: slice drop 1.750% over its share of 1.5%", output)
        self.assertIn("FAIL VDD: slice and top 2.560% over 2.5%", output)
        self.assertNotIn("FAIL VSS", output)

    def test_top_over_its_share(self):
        status, output = run("ir_top_over.json", "ir_slice_workload.json")
        self.assertEqual(status, 1)
        self.assertIn("FAIL VDD: top drop 1.180% over its share of 1.0%", output)


class Inputs(unittest.TestCase):

    def test_missing_rail(self):
        status, output = run("ir_top_no_vss.json", "ir_slice_workload.json")
        self.assertEqual(status, 1)
        self.assertIn("FAIL VSS: no drop in", output)

    def test_unparsed_item(self):
        status, output = run("ir_top.json", "ir_slice_unparsed.json")
        self.assertEqual(status, 1)
        self.assertIn("drop/VDD not understood", output)

    def test_check_that_did_not_run(self):
        status, output = run("ir_top_error.json", "ir_slice_workload.json")
        self.assertEqual(status, 1)
        self.assertIn("the ir check ended as 'error'", output)

    def test_levels_swapped(self):
        status, output = run("ir_slice_workload.json", "ir_top.json")
        self.assertEqual(status, 1)
        self.assertIn("expected qau_top", output)

    def test_missing_report(self):
        status, output = run("ir_top.json", "ir_slice_none.json")
        self.assertEqual(status, 1)
        self.assertIn("No such file", output)

    def test_another_layout(self):
        status, output = run("ir_top.json", "ir_slice_workload.json", "ir_slice_other_layout.json")
        self.assertEqual(status, 1)
        self.assertIn("build/qau_slice/final.gds differs", output)

    def test_rebuilt_layout(self):
        status, output = run("ir_top.json", "ir_slice_rebuilt.json")
        self.assertEqual(status, 1)
        self.assertIn("ir_slice_rebuilt.json read an older build/qau_slice/final.def", output)

    def test_limits_without_share(self):
        limits = ["--top-limits", CASES / "ir_limits_without_share.toml", "--slice-limits", LIMITS[3]]
        status, output = run("ir_top.json", "ir_slice_workload.json", limits=limits)
        self.assertEqual(status, 1)
        self.assertIn("no [limits] ir_drop_pct", output)


if __name__ == "__main__":
    unittest.main()
