# ==============================================================================
# test_model.py
# Hand-worked checks of the lane reference model
# ==============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fse_model as model


def sample(disparity, confidence):
    return (disparity << 4) | confidence


def zero_image():
    return model.new_cost_image()


def plain_viterbi(image, trans):
    """Forward pass on unnormalised costs, ties settled by sorting (cost, code) pairs."""
    previous = [0] * 64
    costs = []
    codes = []
    min_bins = []
    for column in range(64):
        data = model.data_costs(image[column])
        low = min(previous)
        current = []
        column_codes = []
        for b in range(64):
            band = b >> 4
            window = min((previous[b + o] + trans[6 * band + abs(o)], o + 4) for o in range(-4, 5) if 0 <= b + o < 64)
            best = window if window[0] <= low + trans[6 * band + 5] else (low + trans[6 * band + 5], 9)
            current.append(data[b] + best[0])
            column_codes.append(best[1])
        costs.append(current)
        codes.append(column_codes)
        min_bins.append(min((value, b) for b, value in enumerate(current))[1])
        previous = current
    return costs, codes, min_bins


# ------------------------------------------------------------------------------
# Scoring
# ------------------------------------------------------------------------------
class ScoringTest(unittest.TestCase):

    def setUp(self):
        self.regs = model.default_registers()

    def test_default_registers(self):
        regs = self.regs
        self.assertEqual(regs[5], 80)
        self.assertEqual(regs[16], 240)
        self.assertEqual(regs[47], 0)
        self.assertEqual(regs[48 + 6 * 2 + 3], 36)
        self.assertEqual(regs[48 + 6 * 3 + 5], 96)
        self.assertEqual(regs[72], 255)
        self.assertEqual(regs[73], 3)

    def test_nearer_than_road(self):
        # d = 400 (dq 100), g = 90, t = 1: s = 10, a = 5, ground 80, obstacle[21] 160, c + 1 = 8
        entry = model.profile_entry(90, 1)
        self.assertEqual(model.score_sample(sample(400, 7), entry, self.regs), (38, 40, 80))

    def test_farther_than_road(self):
        # d = 200 (dq 50), g = 90, t = 2: s = -40, a = 10, ground 160, obstacle[10] 240, c + 1 = 16
        entry = model.profile_entry(90, 2)
        self.assertEqual(model.score_sample(sample(200, 15), entry, self.regs), (51, 160, 240))

    def test_on_road_uses_low_obstacle_half(self):
        # s = 0 is not nearer than the road, so the index stays 0
        entry = model.profile_entry(100, 0)
        self.assertEqual(model.score_sample(sample(403, 1), entry, self.regs), (38, 0, 30))

    def test_index_saturates(self):
        # s = 1023 - 0, a = 1023, index 15, obstacle[31] = 0
        entry = model.profile_entry(0, 0)
        self.assertEqual(model.score_sample(sample(4095, 3), entry, self.regs), (0, 60, 0))

    def test_reserved_bits_ignored(self):
        entry = model.profile_entry(90, 1) | (7 << 3)
        self.assertEqual(model.score_sample(sample(400, 7), entry, self.regs), (38, 40, 80))

    def test_zero_confidence(self):
        entry = model.profile_entry(0, 0)
        self.assertEqual(model.score_sample(sample(4095, 0), entry, self.regs), (0, 0, 0))

    def test_bin_shift(self):
        regs = list(self.regs)
        regs[model.GEOM_INDEX] = model.geom_value(0, 2)
        entry = model.profile_entry(0, 0)
        self.assertEqual(model.score_sample(sample(1000, 15), entry, regs)[0], 63 - (1000 >> 6))
        self.assertEqual(model.row_bin(model.profile_entry(1000, 0), 2), 63 - (1000 >> 4))
        self.assertEqual(model.row_bin(model.profile_entry(300, 0), 0), 0)
        self.assertEqual(model.row_bin(model.profile_entry(3, 0), 0), 63)

    def test_cost_saturates(self):
        image = zero_image()
        model.accumulate(image, 3, 7, 200, 100)
        model.accumulate(image, 3, 7, 100, 100)
        self.assertEqual(image[3][7], (255, 200))

    def test_cost_words(self):
        image = zero_image()
        image[1][6] = (0x12, 0x34)
        words = model.cost_image_words(image)
        self.assertEqual(words[16 + 1], 0x3412 << 32)
        banks = model.cost_image_banks(image)
        self.assertEqual(banks[1][8], 0x3412 << 32)


# ------------------------------------------------------------------------------
# Forward pass and traceback
# ------------------------------------------------------------------------------
class ViterbiTest(unittest.TestCase):

    def setUp(self):
        self.trans = model.trans_cfg_from_registers(model.default_registers())
        self.image = zero_image()
        self.image[0][0] = (0, 100)
        self.image[1][1] = (48, 0)
        self.image[2][0] = (30, 30)
        self.image[2][1] = (0, 200)

    def test_data_costs(self):
        self.assertEqual(model.data_costs(self.image[2])[:4], [30, 230, 30, 30])

    def test_three_columns(self):
        path, codes, min_bins = model.forward_pass(self.image, self.trans)

        self.assertEqual(path[0][:3], [100, 0, 0])
        self.assertEqual(codes[0][:3], [4, 4, 4])

        self.assertEqual(path[1][:4], [4, 0, 48, 48])
        self.assertEqual(codes[1][:4], [5, 4, 4, 4])

        self.assertEqual(path[2][:8], [34, 230, 34, 38, 42, 46, 78, 78])
        self.assertEqual(codes[2][:8], [4, 4, 3, 2, 1, 0, 4, 4])

        # bins 0 and 2 tie at 34, the lower wins
        self.assertEqual(min_bins[:3], [1, 1, 0])

    def test_window_tie_takes_most_negative_offset(self):
        # bin 0 of column 2 sees 4 + 0 at offset 0 and 0 + 4 at offset +1
        _, codes, _ = model.forward_pass(self.image, self.trans)
        self.assertEqual(codes[2][0], 4)
        image = zero_image()
        image[0][10] = (0, 4)
        _, codes, _ = model.forward_pass(image, self.trans)
        # bin 10 of column 1: 4 + 0 at offset 0 ties 0 + 4 at offsets -1 and +1
        self.assertEqual(codes[1][10], 3)

    def test_jump_needs_strictly_lower(self):
        # bin 6 of column 2: window 48 equals jump 0 + 48, so the window is kept
        trans = list(self.trans)
        _, codes, _ = model.forward_pass(self.image, trans)
        self.assertEqual(codes[2][6], 4)
        trans[5] = 47
        path, codes, _ = model.forward_pass(self.image, trans)
        self.assertEqual(codes[2][6], 9)
        self.assertEqual(path[2][6], 30 + 47)

    def test_trans_forms_agree(self):
        rows = [self.trans[6 * band:6 * band + 6] for band in range(4)]
        word = model.trans_cfg_word(self.trans)
        first = model.forward_pass(self.image, self.trans)
        self.assertEqual(model.forward_pass(self.image, rows), first)
        self.assertEqual(model.forward_pass(self.image, word), first)

    def test_worst_case_width(self):
        image = [[(255, 255)] * 64 for _ in range(64)]
        trans = [255] * 24
        path, _, _ = model.forward_pass(image, trans)
        self.assertLessEqual(max(max(column) for column in path), 16575)
        self.assertEqual(path[0][63], 255 + 63 * 255 + 255)

    def test_random_images_against_plain_viterbi(self):
        # A Viterbi without the column-minimum offset must give the same codes and minimum bins,
        # path costs that differ by the running sum of minima, and a traced path of least cost.
        rng = random.Random(11)
        for trial in range(6):
            image = [[(rng.randint(0, 255) if rng.random() < 0.3 else 0, rng.randint(0, 255))
                      for _ in range(64)] for _ in range(64)]
            trans = [rng.randint(0, 255) for _ in range(24)] if trial % 2 else self.trans
            path, codes, min_bins = model.forward_pass(image, trans)
            plain, plain_codes, plain_min_bins = plain_viterbi(image, trans)
            self.assertEqual(codes, plain_codes)
            self.assertEqual(min_bins, plain_min_bins)
            offset = 0
            for column in range(64):
                self.assertEqual([value + offset for value in path[column]], plain[column])
                offset += min(path[column])

            bins = model.traceback(codes, min_bins)
            total = 0
            for column in range(64):
                b = bins[column]
                band = b >> 4
                if column == 0:
                    step = min([trans[6 * band + abs(o)] for o in range(-4, 5) if 0 <= b + o < 64]
                               + [trans[6 * band + 5]])
                elif codes[column][b] == 9:
                    self.assertEqual(bins[column - 1], min_bins[column - 1])
                    step = trans[6 * band + 5]
                else:
                    offset_used = bins[column - 1] - b
                    self.assertLessEqual(abs(offset_used), 4)
                    step = trans[6 * band + abs(offset_used)]
                total += model.data_costs(image[column])[b] + step
            self.assertEqual(total, min(plain[63]))

    def test_traceback(self):
        backpointers = [[4] * 64 for _ in range(64)]
        min_bins = [7] * 64
        min_bins[61] = 20
        backpointers[63][7] = 5
        backpointers[62][8] = 9
        backpointers[1][20] = 0
        bins = model.traceback(backpointers, min_bins)
        self.assertEqual(bins[63], 7)
        self.assertEqual(bins[62], 8)
        self.assertEqual(bins[61], 20)
        self.assertEqual(bins[2], 20)
        self.assertEqual(bins[1], 20)
        self.assertEqual(bins[0], 16)

    def test_backpointer_words(self):
        backpointers = [[(c + b) % 10 for b in range(64)] for c in range(64)]
        words = model.backpointer_words(backpointers)
        self.assertEqual(len(words), 256)
        self.assertEqual((words[4 * 2 + 1] >> (4 * 3)) & 0xF, backpointers[2][19])
        self.assertEqual(model.backpointers_from_words(words), backpointers)

    def test_records(self):
        self.assertEqual(model.lane_record(63, 5, 200, 1), (63 << 15) | (5 << 9) | (200 << 1) | 1)
        record = model.output_record(2, 17, 40, 9, 1, 511)
        self.assertEqual(record, (2 << 30) | (17 << 24) | (40 << 18) | (9 << 10) | (1 << 9) | 511)
        self.assertEqual(model.decode_output_record(record)["column"], 17)
        row_table = [0] * 64
        row_valid = [0] * 64
        row_table[3] = 12
        row_valid[3] = 1
        row_table[4] = 99
        lane = model.lane_records([3] * 32 + [4] * 32, row_table, row_valid)
        self.assertEqual(lane[0], model.lane_record(63, 4, 0, 0))
        self.assertEqual(lane[63], model.lane_record(0, 3, 12, 1))


# ------------------------------------------------------------------------------
# Frame rules
# ------------------------------------------------------------------------------
def frame(rows, length, disparity=600, tuser=True):
    entries = []
    for y in range(rows):
        for x in range(length):
            entries.append((sample(disparity + x + 7 * y, 1 + (x % 15)), int(x == length - 1), int(tuser and x == 0 and y == 0)))
    return entries


class FrameRuleTest(unittest.TestCase):

    def setUp(self):
        self.regs = model.default_registers()
        self.regs[model.ROWS_M1_INDEX] = 3
        self.regs[model.GEOM_INDEX] = 0
        self.profile = [model.profile_entry(40 + 16 * y, 1) for y in range(256)]

    def results(self, entries):
        return model.camera_results(entries, self.regs, self.profile)

    def test_one_frame(self):
        results = self.results(frame(4, 64))
        self.assertEqual(len(results), 1)
        records = model.camera_records(frame(4, 64), self.regs, self.profile, 1, 7)
        self.assertEqual(len(records), 64)
        fields = [model.decode_output_record(record) for record in records]
        self.assertEqual([field["column"] for field in fields], list(range(64)))
        self.assertTrue(all(field["camera"] == 1 and field["frame"] == 7 for field in fields))

    def test_frame_counter_wraps(self):
        records = model.camera_records(frame(4, 64) * 2, self.regs, self.profile, 0, 511)
        self.assertEqual([records[0] & 0x1FF, records[64] & 0x1FF], [511, 0])

    def test_samples_before_tuser_discarded(self):
        lead = frame(2, 64, disparity=100, tuser=False)
        self.assertEqual(self.results(lead + frame(4, 64))[0].cost_image, self.results(frame(4, 64))[0].cost_image)

    def test_columns_beyond_63_discarded(self):
        long_rows = self.results(frame(4, 90))[0]
        short_rows = self.results(frame(4, 64))[0]
        self.assertEqual(long_rows.cost_image, short_rows.cost_image)
        self.assertEqual(long_rows.bins, short_rows.bins)

    def test_column_shift(self):
        self.regs[model.GEOM_INDEX] = model.geom_value(2, 0)
        result = self.results(frame(4, 256))[0]
        self.assertNotEqual(result.cost_image[63], model.new_cost_image()[63])
        self.assertEqual(sum(sum(g + o for g, o in column) > 0 for column in result.cost_image), 64)

    def test_frame_ends_at_last_row(self):
        self.assertEqual(len(self.results(frame(3, 64))), 0)
        surplus = frame(2, 64, disparity=3000, tuser=False)
        with_surplus = self.results(frame(4, 64) + surplus)
        self.assertEqual(len(with_surplus), 1)
        self.assertEqual(with_surplus[0].cost_image, self.results(frame(4, 64))[0].cost_image)

    def test_tuser_cuts_frame(self):
        partial = frame(2, 64, disparity=2000)[:100]
        lane = model.LaneStream(self.regs, self.profile)
        results = [lane.feed(*entry) for entry in partial + frame(4, 64)]
        results = [result for result in results if result is not None]
        self.assertEqual(lane.cut_frames, 1)
        self.assertEqual(len(results), 1)
        self.assertEqual(results[0].cost_image, self.results(frame(4, 64))[0].cost_image)

    def test_zero_confidence_adds_nothing(self):
        entries = frame(4, 64)
        blank = [(tdata & ~0xF, tlast, tuser) for tdata, tlast, tuser in entries]
        result = self.results(blank)[0]
        self.assertEqual(result.cost_image, model.new_cost_image())
        self.assertEqual(result.bins, [0] * 64)

    def test_row_table_per_frame(self):
        profile = list(self.profile)
        profile[0] = model.profile_entry(20, 0)
        profile[1] = model.profile_entry(20, 0)
        result = self.results(frame(4, 64))[0]
        first_bin = model.row_bin(self.profile[0], 0)
        self.assertEqual((result.row_table[first_bin], result.row_valid[first_bin]), (0, 1))

        # two rows on one bin, the later row wins, and the old bin is gone
        second = model.camera_results(frame(4, 64), self.regs, profile)[0]
        shared_bin = model.row_bin(profile[0], 0)
        self.assertEqual((second.row_table[shared_bin], second.row_valid[shared_bin]), (1, 1))
        self.assertEqual(second.row_valid[first_bin], 0)
        self.assertEqual(sum(second.row_valid), 3)


if __name__ == "__main__":
    unittest.main()
