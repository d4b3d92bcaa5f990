import io
import os
import sys
import tempfile
import unittest
from contextlib import redirect_stderr, redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spmv_model as m  # noqa: E402

NO_WORK = 0b10


def data_beat(lanes):
    """Data beat from a {lane: group word} map, other lanes no work."""
    return m.beat_of_groups([lanes.get(lane, NO_WORK) for lane in range(m.LANES)])


def xload(quad, mantissas):
    return m.encode_xload_beat(quad, mantissas)


def row_groups(row, nonzeros, first=1, last=1):
    """Group words of one row in one block, four nonzeros a group."""
    if not nonzeros:
        return [m.encode_group(row, [], row_end=1, first=first, last=last)]
    words = []
    for start in range(0, len(nonzeros), 4):
        end = start + 4 >= len(nonzeros)
        words.append(m.encode_group(row, nonzeros[start:start + 4], row_end=int(end),
                                    first=first if end else 0, last=last if end else 0))
    return words


def lane_beats(row, words):
    return [data_beat({row & 3: word}) for word in words]


def run(beats, **options):
    model = m.SpmvModel(**options)
    model.run(beats)
    return model


class ResidueTest(unittest.TestCase):

    def test_canonical_residue_of_negative_values(self):
        self.assertEqual(m.residue(-1), 14)
        self.assertEqual(m.residue(-15), 0)
        self.assertEqual(m.residue(-16), 14)
        self.assertEqual(m.residue(-32768), 7)
        self.assertEqual(m.residue(32767), 7)

    def test_digit_sum_of_patterns(self):
        # 0x8000: digit 8, less the sign bit
        self.assertEqual(m.pattern_residue(0x8000, 16), 7)
        # 0xfff1 is -15, whose digit sum 45 must come out as 0, not 15
        self.assertEqual(m.pattern_residue(0xFFF1, 16), 0)
        self.assertEqual(m.pattern_residue(0xFFFF, 16), 14)
        self.assertEqual(m.pattern_residue(m.SUM_MASK, 48), 14)
        for value in list(range(-40000, -32000, 7)) + list(range(-300, 300)) + [-(1 << 47), (1 << 47) - 1]:
            self.assertEqual(m.pattern_residue(value & m.SUM_MASK, 48), value % 15)
        for value in range(-32768, 32768, 13):
            self.assertEqual(m.pattern_residue(value & 0xFFFF, 16), value % 15)

    def test_xload_word_residues(self):
        word = m.xload_word(5, [-32768, -1, 0, 32767])
        quad, entries = m.decode_xload_word(word)
        self.assertEqual(quad, 5)
        self.assertEqual(entries, [(-32768, 7), (-1, 14), (0, 0), (32767, 7)])
        self.assertEqual(word >> 96, 0)
        self.assertEqual((word >> 11) & 0x1F, 0)
        self.assertEqual(word & 3, m.KIND_XLOAD)
        # entry 1 of the word: mantissa 0xffff at [51:36], residue 14 at [55:52]
        self.assertEqual((word >> 36) & 0xFFFFF, 0xEFFFF)

    def test_bank_map(self):
        self.assertEqual([m.bank_of(c) for c in (0, 9, 18, 27, 36, 45, 54, 63)], [0] * 8)
        self.assertEqual([m.bank_of(c) for c in (64, 65, 66, 67)], [0, 1, 2, 3])
        self.assertEqual(len({m.bank_of(c) for c in range(100, 104)}), 4)


class CodingTest(unittest.TestCase):

    def test_group_fields(self):
        word = m.encode_group(0x5A3, [(2047, -32768), (0, 32767), (1024, -1)], row_end=1, first=1, last=0)
        self.assertEqual(word & 3, 0)
        self.assertEqual((word >> 2) & 0x7FF, 0x5A3)
        self.assertEqual((word >> 13) & 7, 0b011)
        self.assertEqual((word >> 16) & 0xF, 0b0111)
        self.assertEqual((word >> 20) & 0x7FF, 2047)
        self.assertEqual((word >> 31) & 0xFFFF, 0x8000)
        self.assertEqual((word >> 47) & 0x7FF, 0)
        self.assertEqual((word >> 58) & 0xFFFF, 0x7FFF)
        group = m.decode_group(word)
        self.assertEqual(group.nonzeros(), [(2047, -32768), (0, 32767), (1024, -1)])
        self.assertEqual((group.row, group.row_end, group.first, group.last), (0x5A3, 1, 1, 0))
        self.assertLess(word, 1 << 128)

    def test_xload_beat_fields(self):
        beat = m.encode_xload_beat(511, [1, -2, 3, -32768])
        self.assertTrue(m.is_xload_beat(beat))
        self.assertEqual((beat >> 2) & 0x1FF, 511)
        self.assertEqual((beat >> 64) & 0xFFFF, 0x8000)
        self.assertEqual(m.decode_xload_beat(beat), (511, [1, -2, 3, -32768]))

    def test_no_work_groups(self):
        self.assertTrue(m.decode_group(0b10 | 0xFFFF << 20).no_work())
        self.assertTrue(m.decode_group(0b11).no_work())
        self.assertTrue(m.decode_group(m.encode_group(7, [], row_end=0, mask=0)).no_work())
        self.assertFalse(m.decode_group(m.encode_group(7, [], row_end=1, mask=0)).no_work())


class HandComputedTest(unittest.TestCase):

    def test_single_block_rows(self):
        beats = [xload(0, [3, -2, 32767, -32768])]
        beats += lane_beats(4, row_groups(4, [(0, 5), (1, -7), (3, -32768)]))
        beats += lane_beats(5, row_groups(5, [(2, -1)]))
        model = run(beats)
        # row 4: 15 + 14 + 2^30
        self.assertEqual(model.slots[0], m.SLOT_VALID | 4 << 48 | 1073741853)
        # row 5: -32767, 48-bit pattern 0xffffffff8001
        self.assertEqual(model.slots[1], m.SLOT_VALID | 5 << 48 | 0xFFFFFFFF8001)
        lane1 = model.partition_results[1][0]
        self.assertEqual(lane1 & m.SUM_MASK, 0xFFFFFFFF8001)
        # residue of -32767 is 8, which the prediction 14 * 7 = 98 also gives
        self.assertEqual((lane1 >> 48) & 0xF, 8)
        self.assertEqual((lane1 >> 52) & 0x7FF, 5)
        self.assertEqual(lane1 >> 63, 0b11)

    def test_zero_mask_rows_open_and_close_blocks(self):
        beats = [xload(0, [3, -2, 5, 7])]
        beats += lane_beats(8, row_groups(8, [(0, 2)], first=1, last=0))
        beats += lane_beats(9, row_groups(9, [], first=1, last=0))
        beats += lane_beats(10, row_groups(10, [], first=1, last=1))
        beats += [xload(0, [-100, 11, 0, 0])]
        beats += lane_beats(8, row_groups(8, [], first=0, last=1))
        beats += lane_beats(9, row_groups(9, [(1, -3)], first=0, last=1))
        model = run(beats)
        self.assertEqual(model.slots, [
            m.SLOT_VALID | 10 << 48,
            m.SLOT_VALID | 8 << 48 | 6,
            m.SLOT_VALID | 9 << 48 | (-33 & m.SUM_MASK),
        ])
        # the closing group of row 8 carries a partial sum of 0 and residue 0
        closing = model.partition_results[0][1]
        self.assertEqual(closing & ((1 << 63) - 1), 8 << 52)
        self.assertEqual(closing >> 63, 0b10)

    def test_negative_sum_across_blocks(self):
        beats = [xload(1, [-32768, 32767, 0, 0])]
        beats += lane_beats(12, row_groups(12, [(4, -32768), (5, -32768)], first=1, last=0))
        beats += [xload(1, [32767, 0, 0, 0])]
        beats += lane_beats(12, row_groups(12, [(4, -32768)] * 8, first=0, last=1))
        model = run(beats)
        total = 32768 * 32768 - 32768 * 32767 - 8 * 32768 * 32767
        self.assertLess(total, 0)
        self.assertEqual(model.slots, [m.SLOT_VALID | 12 << 48 | (total & m.SUM_MASK)])
        residues = [(word >> 48) & 0xF for word in model.partition_results[0]]
        self.assertEqual(residues, [(32768 * 32768 - 32768 * 32767) % 15, (-8 * 32768 * 32767) % 15])

    def test_later_x_load_replaces_entries(self):
        beats = [xload(0, [1, 1, 1, 1])]
        beats += lane_beats(0, row_groups(0, [(0, 1), (1, 1), (2, 1), (3, 1)]))
        beats += [xload(0, [2, 2, 2, 2])]
        beats += lane_beats(0, row_groups(0, [(0, 1), (1, 1), (2, 1), (3, 1)]))
        model = run(beats)
        self.assertEqual([word & m.SUM_MASK for word in model.slots], [4, 8])
        self.assertEqual(model.block, 1)

    def test_no_work_groups_are_dropped(self):
        beats = [xload(0, [1, 2, 3, 4])]
        words = row_groups(1, [(0, 1)] * 6)
        beats += [data_beat({1: words[0], 0: 0b11, 2: m.encode_group(6, [], mask=0)})]
        beats += [data_beat({1: 0b10 | 0x1234 << 40})]
        beats += [data_beat({1: words[1]})]
        model = run(beats)
        self.assertEqual(model.slots, [m.SLOT_VALID | 1 << 48 | 6])


class InjectionTest(unittest.TestCase):

    def stream(self):
        beats = [xload(0, [1, 2, 3, 4])]
        for row in (0, 4, 8):
            beats += lane_beats(row, row_groups(row, [(0, row + 1), (1, 1)]))
        beats += lane_beats(1, row_groups(1, [(2, 1)]))
        return beats

    def test_one_attempt_replays_once(self):
        model = run(self.stream(), lane_injections=[(0, 1, 1)])
        flags = [bool(word & m.SLOT_REPLAYED) for word in model.slots]
        self.assertEqual(flags, [False, True, False, False])
        self.assertEqual(model.replays, 1)
        self.assertEqual(model.slots[1] & m.SUM_MASK, 5 * 1 + 1 * 2)
        self.assertEqual((model.partition_results[0][1] >> 65) & 1, 1)

    def test_two_attempts_replay_one_row_twice(self):
        model = run(self.stream(), lane_injections=[(0, 0, 2)])
        flags = [bool(word & m.SLOT_REPLAYED) for word in model.slots]
        self.assertEqual(flags, [True, False, False, False])
        self.assertEqual(model.counters()["REPLAYS"], 2)

    def test_later_load_replaces_count(self):
        # 3 attempts from check 0, replaced by 1 at check 2: checks 0, 1, 2 fail and
        # check 3 (row 0's fourth attempt) passes
        model = run(self.stream(), lane_injections=[(0, 0, 3), (0, 2, 1)])
        self.assertEqual(model.replays, 3)
        self.assertEqual(model.lane_counts[0].checks, 3 + 3)

    def test_accumulator_error(self):
        model = run(self.stream(), acc_injections=[(2, 1)])
        flags = [bool(word & m.SLOT_ACC_ERROR) for word in model.slots]
        self.assertEqual(flags, [False, False, True, False])
        self.assertEqual(model.slots[2] & m.SUM_MASK, 9 + 2)
        self.assertEqual(model.counters()["ACC_ERRORS"], 1)


class UncorrectableRowTest(unittest.TestCase):

    def stream(self):
        return InjectionTest.stream(self)

    def flags(self, model):
        return [(bool(word & m.SLOT_REPLAYED), bool(word & m.SLOT_UNCORRECTABLE))
                for word in model.slots]

    def test_frozen_release_replays_again(self):
        for model in (run(self.stream(), lane_injections=[(0, 0, 2)]),
                      run(self.stream(), lane_injections=[(0, 0, 2)], uncorrectable_rows=False)):
            self.assertEqual(self.flags(model), [(True, False), (False, False), (False, False), (False, False)])
            self.assertEqual(model.counters()["REPLAYS"], 2)
            self.assertEqual(model.counters()["UNCORRECTABLE"], 0)
            self.assertEqual(model.lane_counts[0].checks, 3 + 2)

    def test_second_failure_sends_the_row(self):
        model = run(self.stream(), lane_injections=[(0, 0, 2)], uncorrectable_rows=True)
        self.assertEqual(self.flags(model), [(True, True), (False, False), (False, False), (False, False)])
        self.assertEqual(model.slots[0] & m.SUM_MASK, 1 * 1 + 1 * 2)
        self.assertEqual(model.counters()["REPLAYS"], 1)
        self.assertEqual(model.counters()["UNCORRECTABLE"], 1)
        self.assertEqual(model.counters()["ROWS"], 4)
        self.assertEqual(model.lane_counts[0].checks, 2 + 2)
        result = model.partition_results[0][0]
        self.assertEqual((result >> 65) & 3, 3)
        self.assertEqual([(word >> 65) & 3 for word in model.partition_results[0][1:]], [0, 0])

    def test_odd_count_replays_the_next_row(self):
        frozen = run(self.stream(), lane_injections=[(0, 0, 3)])
        self.assertEqual(self.flags(frozen), [(True, False), (False, False), (False, False), (False, False)])
        self.assertEqual(frozen.replays, 3)

        changed = run(self.stream(), lane_injections=[(0, 0, 3)], uncorrectable_rows=True)
        self.assertEqual(self.flags(changed), [(True, True), (True, False), (False, False), (False, False)])
        self.assertEqual(changed.replays, 2)
        self.assertEqual(changed.slots[1] & m.SUM_MASK, 5 * 1 + 1 * 2)

    def test_one_failure_is_the_same_in_both(self):
        frozen = run(self.stream(), lane_injections=[(0, 1, 1)])
        changed = run(self.stream(), lane_injections=[(0, 1, 1)], uncorrectable_rows=True)
        self.assertEqual(frozen.slots, changed.slots)
        self.assertEqual(frozen.replays, changed.replays)

    def test_status_is_the_or_over_blocks(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 3)], first=1, last=0))
        beats += [xload(0, [10, 20, 30, 40])]
        beats += lane_beats(4, row_groups(4, [(1, 1)], first=0, last=1))
        for options in ({"lane_injections": [(0, 0, 2)]}, {"lane_injections": [(0, 1, 2)]}):
            model = run(beats, uncorrectable_rows=True, **options)
            self.assertEqual(self.flags(model), [(True, True)])
            self.assertEqual(model.slots[0] & m.SUM_MASK, 3 * 1 + 1 * 20)
            self.assertEqual(model.counters()["UNCORRECTABLE"], 1)
            self.assertFalse(model.slots[0] & m.SLOT_ACC_ERROR)

    def test_command_line_switch(self):
        beats = [xload(0, [3, -2, 32767, -32768])]
        beats += lane_beats(5, row_groups(5, [(2, -1)]))
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "stream.hex")
            with open(path, "w") as handle:
                handle.write("".join(m.hex_line(beat, 512) + "\n" for beat in beats))
            for options, expected in ((["--inject", "1:0:2"], "8805ffffffff8001\n"),
                                      (["--inject", "1:0:2", "--uncorrectable-rows"], "9805ffffffff8001\n")):
                out = io.StringIO()
                with redirect_stdout(out), redirect_stderr(io.StringIO()):
                    self.assertEqual(m.main([path] + options), 0)
                self.assertEqual(out.getvalue(), expected)


class StreamRuleTest(unittest.TestCase):

    def assertRejected(self, rule, beats):
        with self.assertRaises(m.StreamRuleError) as caught:
            run(beats)
        self.assertEqual(caught.exception.rule, rule, str(caught.exception))
        if rule is not None:
            self.assertIn("stream rule %d" % rule, str(caught.exception))
        return caught.exception

    def test_row_outside_its_lane(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += [data_beat({0: row_groups(5, [(0, 1)])[0]})]
        self.assertRejected(1, beats)

    def test_row_interrupted_in_its_lane(self):
        beats = [xload(0, [1, 2, 3, 4])]
        first, second = row_groups(4, [(0, 1)] * 5)
        beats += lane_beats(4, [first])
        beats += lane_beats(8, row_groups(8, [(1, 1)]))
        beats += lane_beats(4, [second])
        self.assertRejected(2, beats)

    def test_row_again_after_its_row_end(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)], first=1, last=0))
        beats += lane_beats(4, row_groups(4, [(1, 1)], first=0, last=1))
        self.assertRejected(2, beats)

    def test_row_without_row_end_in_its_block(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)] * 5)[:1])
        beats += [xload(0, [1, 2, 3, 4])]
        self.assertRejected(2, beats)
        self.assertRejected(2, beats[:-1])

    def test_kind_01_in_a_data_beat(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += [data_beat({0: row_groups(0, [(0, 1)])[0], 2: m.KIND_XLOAD})]
        self.assertRejected(None, beats)

    def test_group_limit(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)] * 512))
        self.assertEqual(run(beats).slots, [m.SLOT_VALID | 4 << 48 | 512])
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)] * 513))
        self.assertRejected(3, beats)

    def test_group_limit_counts_partial_groups(self):
        words = [m.encode_group(4, [(0, 1)]) for _ in range(128)]
        words.append(m.encode_group(4, [], row_end=1, first=1, last=1))
        self.assertRejected(3, [xload(0, [1, 2, 3, 4])] + lane_beats(4, words))

    def test_later_block_without_the_row_opened(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)]))
        beats += [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)], first=0, last=1))
        self.assertRejected(5, beats)

    def test_row_opened_twice(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)], first=1, last=0))
        beats += [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)], first=1, last=1))
        self.assertRejected(5, beats)

    def test_row_never_closed(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)], first=1, last=0))
        self.assertRejected(5, beats)

    def test_column_not_loaded(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(3, 1), (4, 1)]))
        self.assertRejected(4, beats)

    def test_column_loaded_only_in_an_earlier_block(self):
        beats = [xload(0, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)], first=1, last=0))
        beats += [xload(1, [1, 2, 3, 4])]
        beats += lane_beats(4, row_groups(4, [(0, 1)], first=0, last=1))
        self.assertRejected(4, beats)

    def full_blocks(self, blocks, x_value, last_products=512):
        """Row 0 with 512 products of -32768 * x_value in each block."""
        beats = []
        for block in range(blocks):
            products = last_products if block == blocks - 1 else 512
            beats.append(xload(0, [x_value, 0, 0, 0]))
            beats += lane_beats(0, row_groups(0, [(0, -32768)] * products,
                                              first=int(block == 0), last=int(block == blocks - 1)))
        return beats

    def test_sum_magnitude(self):
        # 255 blocks of 2^39 and one of 2^39 - 2^30 stay just under 2^47
        model = run(self.full_blocks(256, -32768, last_products=511))
        self.assertEqual(model.slots, [m.SLOT_VALID | (1 << 47) - (1 << 30)])
        # one more product reaches 2^47 exactly
        self.assertRejected(6, self.full_blocks(256, -32768))

    def test_negative_sum_magnitude(self):
        # each block adds -512 * 32768 * 32767, so 257 blocks pass -2^47
        self.assertRejected(6, self.full_blocks(257, 32767))


class CommandLineTest(unittest.TestCase):

    def test_prints_slots_and_rejects(self):
        beats = [xload(0, [3, -2, 32767, -32768])]
        beats += lane_beats(5, row_groups(5, [(2, -1)]))
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "stream.hex")
            with open(path, "w") as handle:
                handle.write("".join(m.hex_line(beat, 512) + "\n" for beat in beats))
            out = io.StringIO()
            with redirect_stdout(out), redirect_stderr(io.StringIO()):
                self.assertEqual(m.main([path]), 0)
            self.assertEqual(out.getvalue(), "8005ffffffff8001\n")

            with open(path, "a") as handle:
                handle.write(m.hex_line(data_beat({0: row_groups(1, [(2, -1)])[0]}), 512) + "\n")
            error = io.StringIO()
            with redirect_stdout(io.StringIO()), redirect_stderr(error):
                self.assertEqual(m.main([path]), 1)
            self.assertIn("stream rule 1", error.getvalue())


if __name__ == "__main__":
    unittest.main()
