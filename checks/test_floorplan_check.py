"""The floorplan check passes the small good layouts and fails each bad one."""

import contextlib
import io
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import floorplan_check  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def run(level, case, **extra):
    args = [level, str(CASES / f"floorplan_{case}.def"),
            "--lef", str(CASES / "floorplan_cells.lef"),
            "--settings", str(extra.get("settings", CASES / f"floorplan_{level}.tcl"))]
    if level == "slice":
        args += ["--log", str(extra.get("log", CASES / "floorplan_slice.log"))]
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = floorplan_check.main(args)
    failed = [line.split()[1].rstrip(":") for line in output.getvalue().splitlines()
              if line.startswith("FAIL ")]
    return status, failed


class SliceTest(unittest.TestCase):
    def test_good_layout_passes(self):
        self.assertEqual(run("slice", "slice_good"), (0, []))

    def test_macro_turned_by_90_degrees_fails(self):
        self.assertEqual(run("slice", "slice_macro_r90"), (1, ["macros/orientation"]))

    def test_pin_on_wrong_side_fails(self):
        self.assertEqual(run("slice", "slice_pin_side"), (1, ["pins/sides"]))

    def test_flop_left_out_of_its_chain_fails(self):
        self.assertEqual(run("slice", "slice_unstitched"), (1, ["scan/chain2", "scan/coverage"]))

    def test_missing_log_fails(self):
        status, failed = run("slice", "slice_good", log=CASES / "floorplan_missing.log")
        self.assertEqual((status, failed), (1, ["read"]))

    def test_settings_over_the_layer_limit_fail(self):
        settings = CASES / "floorplan_top.tcl"
        status, failed = run("slice", "slice_good", settings=settings)
        self.assertEqual(status, 1)
        self.assertIn("layers/settings", failed)
        self.assertIn("scan/settings", failed)


class TopTest(unittest.TestCase):
    def test_good_layout_passes(self):
        self.assertEqual(run("top", "top_good"), (0, []))

    def test_wide_channels_fail(self):
        self.assertEqual(run("top", "top_channel"), (1, ["slices/channels"]))

    def test_tmg_chain_on_core_clock_fails(self):
        self.assertEqual(run("top", "top_tmg_chain"), (1, ["scan/clocks"]))


if __name__ == "__main__":
    unittest.main()
