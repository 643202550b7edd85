import unittest

import ir_straps


class MeshTest(unittest.TestCase):
    def test_strap_fed_at_both_ends(self):
        # 1 mA at the middle of a 100 um strap: half of it over 50 um
        drop = ir_straps.mesh_drop([(0.0, 0.0, 100.0, 0.544)], {0.0: [0.0, 100.0]}, [(0.0, 50.0, 1e-3)])
        expected = 0.5e-3 * 50.0 * ir_straps.M7_OHMS_PER_SQUARE / 0.544
        self.assertAlmostEqual(drop, expected, places=9)

    def test_strap_fed_at_one_end(self):
        drop = ir_straps.mesh_drop([(0.0, 0.0, 100.0, 0.544)], {0.0: [0.0]}, [(0.0, 50.0, 1e-3)])
        self.assertAlmostEqual(drop, 1e-3 * 50.0 * ir_straps.M7_OHMS_PER_SQUARE / 0.544, places=9)

    def test_m6_link_shares_the_load(self):
        straps = [(0.0, 0.0, 100.0, 0.544), (10.8, 0.0, 100.0, 0.544)]
        feeds = {0.0: [0.0, 100.0], 10.8: [0.0, 100.0]}
        alone = ir_straps.mesh_drop(straps, feeds, [(0.0, 50.0, 1e-3)])
        shared = ir_straps.mesh_drop(straps, feeds, [(0.0, 50.0, 1e-3), (10.8, 50.0, 0.0)])
        self.assertLess(shared, alone)

    def test_no_feed_fails(self):
        with self.assertRaises(ir_straps.InputError):
            ir_straps.mesh_drop([(0.0, 0.0, 100.0, 0.544)], {0.0: [200.0]}, [(0.0, 50.0, 1e-3)])


class InputTest(unittest.TestCase):
    def test_missing_run_fails(self):
        status = ir_straps.main([
            "--top-def", "tests/cases/no_such.def", "--top-feed", "signoff/qau_top_feed.toml",
            "--slice-feed", "signoff/qau_slice_feed.toml", "--top-run", "tests/cases/no_such_run",
            "--slice-power-run", "tests/cases/no_such_run", "--slice", "tests/cases/no_such_run",
            "--top-limits", "signoff/qau_top.limits.toml", "--slice-limits", "signoff/qau_slice.limits.toml"])
        self.assertEqual(status, 1)


if __name__ == "__main__":
    unittest.main()
