"""Tests of the vectors check on small folders."""

import contextlib
import io
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vectors_check  # noqa: E402


def folder(root, name, files):
    path = Path(root) / name
    path.mkdir()
    for file_name, text in files.items():
        (path / file_name).write_text(text)
    return path


def run(*argv):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = vectors_check.main([str(word) for word in argv])
    return status, output.getvalue()


FILES = {"top_workload.stim": "901\n", "top_workload_833ps.stim": "3410901\n", "slice_smoke.expect": "0\n"}


class Compare(unittest.TestCase):

    def test_equal(self):
        with tempfile.TemporaryDirectory() as root:
            status, output = run("--cases", folder(root, "a", FILES), "--generated", folder(root, "b", FILES))
        self.assertEqual(status, 0)
        self.assertIn("3 vector files", output)

    def test_changed_set(self):
        changed = dict(FILES, **{"top_workload_833ps.stim": "901\n"})
        with tempfile.TemporaryDirectory() as root:
            status, output = run("--cases", folder(root, "a", changed), "--generated", folder(root, "b", FILES))
        self.assertEqual(status, 1)
        self.assertIn("top_workload_833ps.stim: differs", output)

    def test_missing_and_extra(self):
        committed = {name: text for name, text in FILES.items() if name != "top_workload_833ps.stim"}
        committed["top_old.sums"] = "0\n"
        with tempfile.TemporaryDirectory() as root:
            status, output = run("--cases", folder(root, "a", committed), "--generated", folder(root, "b", FILES))
        self.assertEqual(status, 1)
        self.assertIn("top_workload_833ps.stim: generated, not committed", output)
        self.assertIn("top_old.sums: committed, not generated", output)

    def test_nothing_generated(self):
        with tempfile.TemporaryDirectory() as root:
            status, output = run("--cases", folder(root, "a", FILES), "--generated", folder(root, "b", {}))
        self.assertEqual(status, 1)
        self.assertIn("wrote no vectors", output)

    def test_other_files_left_out(self):
        files = dict(FILES, **{"floorplan_top_good.def": "x\n"})
        with tempfile.TemporaryDirectory() as root:
            status, _ = run("--cases", folder(root, "a", files), "--generated", folder(root, "b", FILES))
        self.assertEqual(status, 0)


if __name__ == "__main__":
    unittest.main()
