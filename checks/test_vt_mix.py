"""Tests of the Vt mix check on small netlists in tests/cases."""

import contextlib
import io
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vt_mix  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def run(*argv):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = vt_mix.main([str(word) for word in argv])
    return status, output.getvalue()


class Flavours(unittest.TestCase):

    def test_names(self):
        self.assertEqual(vt_mix.classify("INVx1_ASAP7_75t_SL"), ("SLVT", None))
        self.assertEqual(vt_mix.classify("SDFHx4_ASAP7_75t_L"), ("LVT", None))
        self.assertEqual(vt_mix.classify("AO332x1_ASAP7_75t_R"), ("RVT", None))

    def test_left_out(self):
        self.assertEqual(vt_mix.classify("TAPCELL_ASAP7_75t_L"), (None, "tap"))
        self.assertEqual(vt_mix.classify("FILLERxp5_ASAP7_75t_SL"), (None, "fill"))
        self.assertEqual(vt_mix.classify("DECAPx10_ASAP7_75t_R"), (None, "decap"))
        self.assertEqual(vt_mix.classify("fakeregfile_128x64"), (None, "macro"))
        self.assertEqual(vt_mix.classify("qau_slice"), (None, "macro"))


class Netlists(unittest.TestCase):

    def test_thirty_percent_fails(self):
        status, output = run(CASES / "vt_slvt30.v")
        self.assertEqual(status, 1)
        self.assertIn("FIGURE slvt_percent 30.00", output)
        self.assertIn("macro 1, tap 2, fill 1, decap 1", output)

    def test_limit_itself_passes(self):
        status, output = run(CASES / "vt_slvt28.v")
        self.assertEqual(status, 0)
        self.assertIn("FIGURE slvt_percent 28.00", output)

    def test_hierarchy_is_counted(self):
        masters = vt_mix.read_masters(CASES / "vt_slvt28.v")
        self.assertEqual(masters["INVx1_ASAP7_75t_SL"], 5)
        self.assertEqual(sum(masters.values()), 26)

    def test_lower_limit(self):
        status, _ = run(CASES / "vt_slvt28.v", "--limit", "27.9")
        self.assertEqual(status, 1)

    def test_top_named(self):
        status, output = run(CASES / "vt_slvt28.v", "--top", "vt_slvt28_leaf")
        self.assertEqual(status, 1)
        self.assertIn("FIGURE slvt_percent 33.33", output)


class Layouts(unittest.TestCase):

    def test_good_def_passes(self):
        status, output = run(CASES / "vt_good.def")
        self.assertEqual(status, 0)
        self.assertIn("FIGURE slvt_percent 20.00", output)
        self.assertIn("macro 2, tap 1, fill 1, decap 0", output)

    # Counted as cells, the LVT taps would bring SLVT down to 15%.
    def test_taps_do_not_dilute(self):
        status, output = run(CASES / "vt_taps.def")
        self.assertEqual(status, 1)
        self.assertIn("tap 10, fill 2, decap 2", output)


class Unreadable(unittest.TestCase):

    def check_fails(self, text, suffix):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / f"case{suffix}"
            path.write_text(text)
            status, output = run(path)
        self.assertEqual(status, 1)
        self.assertIn("VT MIX FAIL", output)

    def test_missing_file(self):
        status, output = run(CASES / "vt_absent.def")
        self.assertEqual(status, 1)
        self.assertIn("VT MIX FAIL", output)

    def test_no_cells(self):
        self.check_fails("module empty (input a);\n  fakeram_256x128 u_ram (.clk(a));\nendmodule\n", ".v")

    def test_short_components(self):
        self.check_fails("COMPONENTS 3 ;\n - u_inv0 INVx1_ASAP7_75t_L ;\nEND COMPONENTS\n", ".def")

    def test_neither_format(self):
        self.check_fails("hello\n", ".txt")


if __name__ == "__main__":
    unittest.main()
