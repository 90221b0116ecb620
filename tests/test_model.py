import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import olomao_model as model


def crc_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


def owned_table(owner, neighbor_mask=0):
    return [model.table_entry(1, owner, 16, 200, neighbor_mask)] * model.TABLE_DEPTH


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc_bytes(b"123456789"), 0x29B1)

    def test_words_most_significant_bit_first(self):
        words = [0x5E00_1234_5678_9ABC, 0, 0x5EFF_FFFF_FFFF_FFFF, 0, 0, 0, 0, 0, 0x5E01_0203_0405_0607]
        data = b"".join(word.to_bytes(8, "big") for word in words)
        self.assertEqual(model.crc16(words), crc_bytes(data))

    def test_empty_slots_step_the_register(self):
        self.assertNotEqual(model.crc16([0] * 9), model.crc16([0] * 3))


class FrameCheckTest(unittest.TestCase):
    def setUp(self):
        segments = [model.segment_field(3, 100, 9, -2, 7)] + [None] * 8
        self.words = model.build_frame(200, segments)

    def test_good_frame(self):
        ok, segments = model.check_frame(self.words, 200)
        self.assertTrue(ok)
        self.assertEqual(sum(segment is not None for segment in segments), 1)

    def test_crc_error(self):
        self.words[5] ^= 1 << 40
        self.assertFalse(model.check_frame(self.words, 200)[0])

    def test_bunch_error(self):
        self.assertFalse(model.check_frame(self.words, 201)[0])

    def test_format_error_is_empty(self):
        self.words[2] = 0x1100_0000_0000_0001
        self.words[0] = model.header_word(200, self.words[1:])
        ok, segments = model.check_frame(self.words, 200)
        self.assertFalse(ok)
        self.assertIsNone(segments[1])


class AssignTest(unittest.TestCase):
    def test_rank(self):
        self.assertEqual(model.rank(model.segment_field(0, 0, 9, -20, 0)), 0x90)
        self.assertEqual(model.rank(model.segment_field(0, 0, 9, 3, 0)), 0x9C)

    def test_owner_and_overlap(self):
        table = owned_table(2, 0b001010)
        self.assertEqual(model.assign(table, model.segment_field(1, 100, 0, 0, 0)), (0b000100, 0))
        self.assertEqual(model.assign(table, model.segment_field(1, 201, 0, 0, 0)), (0b001110, 1))

    def test_unowned(self):
        self.assertEqual(model.assign(owned_table(6, 0b1), model.segment_field(1, 100, 0, 0, 0)), (0, 0))
        self.assertEqual(model.assign(owned_table(0), model.segment_field(40, 100, 0, 0, 0)), (0, 0))
        self.assertEqual(model.assign([0] * 32, model.segment_field(1, 100, 0, 0, 0)), (0, 0))


class DestinationTest(unittest.TestCase):
    def frames(self, per_lane):
        return [[model.build_frame(50, per_lane.get(lane, [None] * 9)) for lane in range(model.LANES)]]

    def test_equal_ranks_go_to_lower_lane_then_lower_index(self):
        segment = model.segment_field(0, 100, 7, 0, 0)
        per_lane = {6: [segment] * 9, 1: [None, segment] + [None] * 7}
        outputs = model.run([owned_table(0)] * 8, self.frames(per_lane), first_bunch=50)
        kept = outputs[0][0].kept
        self.assertEqual([(copy.lane, copy.seg_index) for copy in kept],
                         [(1, 1)] + [(6, index) for index in range(7)])

    def test_failed_lane_removed_after_displacing(self):
        low = model.segment_field(0, 100, 1, 4, 0)
        high = model.segment_field(0, 100, 3, 4, 0)
        frames = self.frames({0: [low] * 8 + [None], 1: [low] * 8 + [None], 3: [high] * 8 + [None]})
        frames[0][3][0] ^= 1
        frame = model.run([owned_table(0)] * 8, frames, first_bunch=50)[0][0]
        self.assertEqual(frame.kept, [])
        self.assertEqual(frame.words(), [model.trailer_word(50, 0, 0, 1, 0b1000, 0, 0, 8)])

    def test_missing_and_disabled_lanes(self):
        segment = model.segment_field(0, 100, 7, 0, 0)
        frames = self.frames({2: [segment] + [None] * 8, 4: [segment] + [None] * 8})
        frames[0][4] = None
        frames[0][5] = None
        frame = model.run([owned_table(1)] * 8, frames, lane_enable=0xDF, first_bunch=50)[1][0]
        self.assertEqual([copy.lane for copy in frame.kept], [2])
        self.assertEqual((frame.trailer >> 48) & 0xFF, 0b10000)

    def test_slot_limit(self):
        segment = model.segment_field(0, 250, 7, 0, 0)
        frames = self.frames({lane: [segment] * 9 for lane in range(4)})
        frame = model.run([owned_table(0, 0b10)] * 8, frames, first_bunch=50)[1][0]
        self.assertEqual(frame.dropped, 4)
        self.assertEqual((frame.trailer >> 16) & 0xFFF, 4)
        self.assertEqual(len(frame.kept), 8)

    def test_output_word(self):
        copy = model.Copy(5, 8, 1, 0, 1, 0x12_3456_789A_BCDE)
        self.assertEqual(copy.output_word(), 0xB112_3456_789A_BCDE)


class CasesTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"), folder],
                           check=True, capture_output=True)
            for name in ("model_tables.hex", "model_frames.hex", "model_expected.hex"):
                with open(os.path.join(folder, name)) as fresh, open(os.path.join(ROOT, "tests", "cases", name)) as kept:
                    self.assertEqual(fresh.read(), kept.read(), name)


if __name__ == "__main__":
    unittest.main()
