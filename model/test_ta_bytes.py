import unittest

import rcd_model as m
import numpy as np
from channel import Stream

TAPS = [1, 0, -1] if m.TA_STATES >= 16 else [1, -1]
SCALE = 16
SECTOR_BYTES = 64
GAP_LIMIT = 20
SHIFT = 30.0


def shifted(beats, start, length):
    offset = np.zeros(2 * beats)
    offset[2 * start:2 * (start + length)] = SHIFT
    return offset


def flagged_from_marks(result, sector):
    """Bytes of a sector with a marked beat, from the output marks and its start stamp."""
    start = result.starts[sector]
    count = len(result.sectors[sector])
    marks = result.output_marks
    return sum(1 for n in range(count) if any(marks[start + 4 * n:start + 4 * n + 4]))


class SectorEnds(unittest.TestCase):
    """TA_BYTES after each way a sector can end, with the FIFO always free."""

    def setUp(self):
        self.rng = np.random.default_rng(11)
        self.stream = Stream(TAPS, SCALE, self.rng, noise=3.0)
        self.cfg = m.Config(sector_bytes=SECTOR_BYTES, gap_limit=GAP_LIMIT, window=32,
                            t_on=40 * 32, t_off=20 * 32,
                            normal_target=m.target_from_taps(TAPS, m.NORMAL_STATES, SCALE),
                            ta_target=m.ta_target_from_taps(TAPS, m.TA_STATES, SCALE))

    def run_stream(self):
        self.stream.idle(2000)
        return m.simulate(self.cfg, self.stream.cycles())

    def check_last(self, result, nbytes):
        self.assertEqual(len(result.sectors[-1]), nbytes)
        flagged = flagged_from_marks(result, len(result.sectors) - 1)
        self.assertGreater(flagged, 0)
        self.assertLess(flagged, nbytes)
        self.assertEqual(result.ta_bytes, flagged)
        self.assertEqual(result.ta_bytes, sum(b[1] for b in result.sectors[-1]))

    def test_reset_value(self):
        self.stream.idle(10)
        self.assertEqual(m.simulate(self.cfg, self.stream.cycles()).ta_bytes, 0)
        self.assertEqual(m.fifo_policy([], [])[1]["ta_bytes"], 0)

    def test_normal_end(self):
        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 20, 40))
        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 150, 50))
        result = self.run_stream()
        self.assertEqual(len(result.sectors), 2)
        self.check_last(result, SECTOR_BYTES)

    def test_gap_close(self):
        self.stream.data(4 * SECTOR_BYTES, sync=True)
        self.stream.data(150, sync=True, offset=shifted(150, 50, 40))
        result = self.run_stream()
        self.assertTrue(result.status["gap_close"])
        self.check_last(result, 37)

    def test_disable_close(self):
        self.cfg.gap_limit = 0
        self.stream.data(150, sync=True, offset=shifted(150, 50, 40))
        self.stream.idle(3)
        self.stream.idle(1, enable=0)
        self.stream.idle(10)
        result = self.run_stream()
        self.assertTrue(result.status["gap_close"])
        self.check_last(result, 37)

    def test_sync_end(self):
        self.cfg.sector_bytes = 2 * SECTOR_BYTES
        self.stream.data(300, sync=True, offset=shifted(300, 200, 60))
        self.stream.data(8 * SECTOR_BYTES, sync=True)
        result = self.run_stream()
        self.assertTrue(result.status["early_sync"])
        self.assertEqual(len(result.sectors), 2)
        first = sum(b[1] for b in result.sectors[0])
        self.assertEqual(flagged_from_marks(result, 0), first)
        self.assertGreater(first, 0)

        # the sector that the sync started takes over
        self.assertEqual(result.ta_bytes, sum(b[1] for b in result.sectors[1]))
        self.assertNotEqual(result.ta_bytes, first)

        # and a sync that comes too early ends nothing
        self.setUp()
        self.stream.data(100, sync=True, offset=shifted(100, 20, 40))
        self.stream.data(156, sync=True)
        result = self.run_stream()
        self.assertTrue(result.status["sync_ignored"])
        self.check_last(result, SECTOR_BYTES)

    def test_no_complete_byte(self):
        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 100, 40))
        self.stream.idle(300)
        self.stream.data(3, sync=True, offset=SHIFT)
        result = self.run_stream()
        self.assertTrue(result.status["gap_close"])
        self.assertEqual(len(result.sectors), 1)
        self.check_last(result, SECTOR_BYTES)

        # the same, closed by clearing ENABLE
        self.setUp()
        self.cfg.gap_limit = 0
        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 100, 40))
        self.stream.idle(300)
        self.stream.data(2, sync=True, offset=SHIFT)
        self.stream.idle(1, enable=0)
        result = self.run_stream()
        self.assertEqual(len(result.sectors), 1)
        self.check_last(result, SECTOR_BYTES)


def entry(flags, first=False, last=False):
    """A FIFO entry row of bytes with the given TA flags, flagged junk in its unused bytes."""
    word = (len(flags) - 1) << 44
    for n in range(4):
        if n < len(flags):
            byte = (int(first and n == 0) << 10) | (int(last and n == len(flags) - 1) << 9) | (flags[n] << 8) | n
        else:
            byte = 0x1FF
        word |= byte << (11 * n)
    return (word, 0, int(first), int(last))


def sector(flags):
    """Entries of one sector of len(flags) bytes."""
    rows = []
    for n in range(0, len(flags), 4):
        rows.append(entry(flags[n:n + 4], first=n == 0, last=n + 4 >= len(flags)))
    return rows


class WriteSide(unittest.TestCase):
    """TA_BYTES under the overflow rules and the resets, on given entries."""

    def setUp(self):
        self.marked = sector([1, 1, 0, 1] + [0] * 8 + [1, 0, 1, 0])         # 5 of 16
        self.other = sector([0, 1, 1, 1] * 4 + [1, 1])                     # 14 of 18
        self.free = [m.FIFO_DEPTH] * 9

    def policy(self, rows, free=None, resets=None, value=0):
        return m.fifo_policy(rows, free or [m.FIFO_DEPTH] * len(rows), resets, value)[1]

    def test_normal_and_partial_entries(self):
        self.assertEqual(self.policy(self.marked)["ta_bytes"], 5)
        self.assertEqual(self.policy(self.marked + self.other)["ta_bytes"], 14)
        self.assertEqual(self.policy(self.other + self.marked)["ta_bytes"], 5)

    def test_dropped_whole(self):
        for free in (0, 1):
            status = self.policy(self.marked + self.other, [m.FIFO_DEPTH] * 4 + [free] * 5)
            self.assertEqual(status["drop_count"], 1)
            self.assertEqual(status["ta_bytes"], 5)

    def test_overflow_cut(self):
        # one free entry at the third entry of the second sector closes it there
        free = [m.FIFO_DEPTH] * 4 + [3, 2, 1, 1, 1]
        written, status = m.fifo_policy(self.marked + self.other, free)
        self.assertTrue(status["fifo_overflow"])
        self.assertEqual(len(written), 7)
        self.assertEqual(status["ta_bytes"], 3 * 3)

    def test_rrst_in_sector(self):
        status = self.policy(self.marked + self.other, resets={6: "rrst"}, value=9)
        self.assertEqual(status["ta_bytes"], 0)

        # 0 until the next sector is complete, which counts from its own first entry
        status = self.policy(self.marked + self.other[:3], resets={6: "rrst"})
        self.assertEqual(status["ta_bytes"], 0)
        status = self.policy(self.marked + self.other[:3] + self.marked, resets={6: "rrst"})
        self.assertEqual(status["ta_bytes"], 5)

    def test_crst_in_sector(self):
        status = self.policy(self.marked + self.other, resets={6: "crst"})
        self.assertEqual(status["ta_bytes"], 5)
        status = self.policy(self.marked + self.other + self.marked, resets={6: "crst"})
        self.assertEqual(status["ta_bytes"], 5)
        status = self.policy(self.other[:3] + self.marked, resets={2: "crst"})
        self.assertEqual(status["ta_bytes"], 5)

        # a sector whose closing entry is written before the reset counts
        status = self.policy(self.marked + self.other, resets={9: "crst"})
        self.assertEqual(status["ta_bytes"], 14)

    def test_largest_count(self):
        status = self.policy(sector([1] * m.SECTOR_MAX_BYTES))
        self.assertEqual(status["ta_bytes"], 4096)


if __name__ == "__main__":
    unittest.main()
