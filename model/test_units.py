import unittest

import rcd_model as m
import numpy as np


def entry(nbytes, first, last):
    word = (nbytes - 1) << 44
    if first:
        word |= 1 << 10
    if last:
        word |= 1 << (11 * (nbytes - 1) + 9)
    return (word, 0, first, last)


class CompareSelect(unittest.TestCase):

    def test_ties_go_to_lower_index(self):
        cand = np.array([[5, 5, 5, 5], [6, 5, 5, 7], [6, 6, 5, 5], [9, 8, 7, 6], [7, 7, 6, 6]])
        self.assertEqual(m.select(cand).tolist(), [0, 1, 2, 3, 2])

    def test_wrapped_metrics(self):
        # 16380 and 16383 stand for -4 and -1 once the 14-bit metrics have wrapped
        cand = np.array([[16380, 2, 16383, 5], [2, 16383, 5, 16384 + 1], [100, 100 + 8191, 99 + 8192, 101]])
        self.assertEqual(m.select(cand).tolist(), [0, 1, 0])


    def test_acs_fallback_on_wide_spread(self):
        # metrics far beyond the design bound take the six-compare path
        rng = np.random.default_rng(4)
        bm = rng.integers(0, 12000, (64, 16, 4))
        trellis = m._Trellis(16)
        fast, fast_pm = m._acs(bm, trellis)
        exact, exact_pm = m._acs(bm, trellis, exact=True)
        self.assertTrue(np.array_equal(fast, exact))
        self.assertTrue(np.array_equal(fast_pm, exact_pm))


class BranchMetric(unittest.TestCase):

    def test_saturation(self):
        target = [-256] * 16 + [255] * 16
        bm = m.branch_metrics([(127, -128)], [0], target, 16, False)
        self.assertEqual(int(bm.max()), 2 * 31 * 31)
        self.assertEqual(int(bm.min()), 2 * 31 * 31)
        exact = m.branch_metrics([(3, -5)], [0], [0] * 32, 16, False)
        self.assertEqual(set(exact.ravel().tolist()), {9 + 25})

    def test_erasure_and_ta_extra_beat(self):
        target = [40] * 32
        samples = [(0, 0), (0, 0), (0, 0), (0, 0)]
        erase = [0, 1, 0, 0]
        normal = m.branch_metrics(samples, erase, target, 16, False)
        ta = m.branch_metrics(samples, erase, target, 16, True)
        self.assertEqual([int(b.max()) for b in normal], [1922, 0, 1922, 1922])
        self.assertEqual([int(b.max()) for b in ta], [1922, 0, 0, 1922])


class Targets(unittest.TestCase):

    def test_index_convention(self):
        # index {b[n], b[n-1], ..., b[n-M]}: b[n] is the top bit
        table = m.target_from_taps([1, 2, 2, 1], 16, 16)
        self.assertEqual(table[0], -96)
        self.assertEqual(table[31], 96)
        self.assertEqual(table[0b10000], 16 * (1 - 2 - 2 - 1))
        self.assertEqual(table[0b01000], 16 * (-1 + 2 - 2 - 1))
        self.assertEqual(table[0b00001], -96)

    def test_ta_target_and_clamp(self):
        self.assertEqual(m.ta_target_from_taps([1, 1], 8, 16), m.target_from_taps([1, 1, -1, -1], 8, 16))
        self.assertEqual(max(m.target_from_taps([9, 9], 8, 16)), 255)
        self.assertEqual(min(m.target_from_taps([9, 9], 8, 16)), -256)
        with self.assertRaises(ValueError):
            m.ta_target_from_taps([1, 2, 2, 1], 16, 16)


class Registers(unittest.TestCase):

    def test_clamps(self):
        cfg = m.Config(sector_bytes=10, window=100, pre=2000, post=5000, t_on=40000,
                       gap_limit=70000, normal_target=[300] + [0] * 31)
        c = cfg.clamped()
        self.assertEqual((c.sector_bytes, c.window, c.pre), (64, 64, 954))
        self.assertEqual(c.post, 5000 & 1023)
        self.assertEqual(c.t_on, 40000 & 0x7FFF)
        self.assertEqual(c.gap_limit, 70000 & 0xFFFF)
        self.assertEqual(c.normal_target[0], 300 - 512)
        self.assertEqual(m.Config().delay(), 32 + 16 + 2)
        self.assertEqual(len(m.Config().ta_target), 2 * m.TA_STATES)


class FifoPolicy(unittest.TestCase):

    def test_overflow_and_drop(self):
        entries = [entry(4, 1, 0), entry(4, 0, 0), entry(4, 0, 0), entry(2, 0, 1),
                   entry(4, 1, 0), entry(1, 0, 1), entry(3, 1, 1)]
        free = [5, 2, 1, 1, 1, 0, 2]
        written, status = m.fifo_policy(entries, free)

        # first sector cut at its third entry, second dropped whole, third taken
        self.assertEqual(len(written), 4)
        self.assertTrue(written[2][3])
        self.assertEqual((written[2][0] >> (11 * 3 + 9)) & 1, 1)
        self.assertEqual(written[3], entries[6])
        self.assertEqual(status, {"fifo_overflow": True, "sector_dropped": True, "drop_count": 1, "ta_bytes": 0})


class Runs(unittest.TestCase):

    def test_empty_and_short(self):
        self.assertEqual(m.simulate(m.Config(), []).bytes, [])
        short = m.simulate(m.Config(), [(1, 1, 0, 0)] + [(1, 0, 0, 0)] * 20)
        self.assertEqual(short.input_beats, 21 + m.Config().delay() + m.DRAIN_EXTRA)
        self.assertEqual(len(short.sectors), 1)
        self.assertEqual(len(short.sectors[0]), 5)


if __name__ == "__main__":
    unittest.main()
