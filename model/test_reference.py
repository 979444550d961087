"""Tests of the sequential reference model."""

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sch_reference as ref


def normal(kind, pseudo_channel, bank, row, column, transaction, length=1):
    return ((kind << 62) | (pseudo_channel << 59) | (bank << 55) | (row << 40)
            | (column << 34) | ((length - 1) << 31) | (transaction << 18))


def read(*args, **kwargs):
    return normal(ref.KIND_READ, *args, **kwargs)


def write(*args, **kwargs):
    return normal(ref.KIND_WRITE, *args, **kwargs)


def descriptor(channel, pwr, row, column, count=1):
    return ((ref.KIND_DESCRIPTOR << 62) | (channel << 60) | (int(pwr) << 58)
            | (row << 43) | (column << 37) | ((count - 1) << 33))


def result(pseudo_channel, transaction, column, value):
    return ref.result_word(pseudo_channel, transaction, column, value)


class ValueEncoding(unittest.TestCase):
    def test_write_value(self):
        self.assertEqual(ref.write_value(0x1ABC, 5), 0x8006AF05)

    def test_pim_value_wraps_set_number(self):
        self.assertEqual(ref.pim_value(8192 + 3, 63), 0xC00000FF)

    def test_result_fields(self):
        word = result(7, 0x1FFF, 63, 0x80000000)
        self.assertEqual(word, 0xFFFF3F0080000000)


class NormalRequests(unittest.TestCase):
    def test_unwritten_reads_zero(self):
        self.assertEqual(ref.Reference().run([read(0, 0, 5, 9, 1)]), [result(0, 1, 9, 0)])

    def test_read_after_write(self):
        results = ref.Reference().run([write(3, 2, 7, 4, 10), read(3, 2, 7, 4, 11)])
        self.assertEqual(results, [result(3, 11, 4, ref.write_value(10, 4))])

    def test_read_before_write_sees_old_value(self):
        results = ref.Reference().run([read(0, 0, 7, 4, 11), write(0, 0, 7, 4, 10)])
        self.assertEqual(results, [result(0, 11, 4, 0)])

    def test_burst_wraps_to_column_zero(self):
        words = [write(1, 1, 1, 62, 20, length=4), read(1, 1, 1, 63, 21, length=3)]
        self.assertEqual(ref.Reference().run(words), [
            result(1, 21, 63, ref.write_value(20, 63)),
            result(1, 21, 0, ref.write_value(20, 0)),
            result(1, 21, 1, ref.write_value(20, 1)),
        ])

    def test_locations_are_separate(self):
        words = [write(0, 0, 7, 4, 10), read(1, 0, 7, 4, 11), read(0, 1, 7, 4, 12),
                 read(0, 0, 8, 4, 13), read(0, 0, 7, 5, 14)]
        self.assertEqual([w & 0xFFFFFFFF for w in ref.Reference().run(words)], [0, 0, 0, 0])

    def test_reserved_kind_is_dropped(self):
        model = ref.Reference()
        words = [(3 << 62) | (0x3FFF << 18), write(0, 0, 0, 0, 1) | (3 << 62), read(0, 0, 0, 0, 2)]
        self.assertEqual(model.run(words), [result(0, 2, 0, 0)])
        self.assertEqual(model.reserved, 2)

    def test_idle_bits_are_ignored(self):
        words = [write(2, 3, 4, 5, 6) | 0xFFFF, read(2, 3, 4, 5, 7) | 0x0003]
        self.assertEqual(ref.Reference().run(words), [result(2, 7, 5, ref.write_value(6, 5))])


class DescriptorSets(unittest.TestCase):
    def whole_set(self, row, column, count=1, pwr=True):
        return [descriptor(c, pwr, row, column, count) for c in range(4)]

    def test_pwr_writes_every_bank_of_its_channel(self):
        words = self.whole_set(0x100, 3) + [read(0, 0, 0x100, 3, 1), read(1, 15, 0x100, 3, 2),
                                            read(7, 9, 0x100, 3, 3), read(0, 0, 0x100, 4, 4)]
        value = ref.pim_value(0, 3)
        self.assertEqual(ref.Reference().run(words), [
            result(0, 1, 3, value), result(1, 2, 3, value), result(7, 3, 3, value), result(0, 4, 4, 0)])

    def test_set_placed_at_last_descriptor(self):
        parts = self.whole_set(0x100, 3)
        words = parts[:3] + [read(0, 0, 0x100, 3, 1), write(0, 0, 0x100, 3, 2)] + parts[3:]
        words.append(read(0, 0, 0x100, 3, 3))
        self.assertEqual(ref.Reference().run(words), [
            result(0, 1, 3, 0), result(0, 3, 3, ref.pim_value(0, 3))])

    def test_channel_order_does_not_matter(self):
        parts = self.whole_set(0x100, 3)
        words = [parts[2], parts[0], parts[3], read(2, 0, 0x100, 3, 1), parts[1],
                 read(2, 0, 0x100, 3, 2)]
        self.assertEqual(ref.Reference().run(words), [
            result(2, 1, 3, 0), result(2, 2, 3, ref.pim_value(0, 3))])

    def test_sets_are_numbered_in_order(self):
        words = self.whole_set(0x100, 0) + self.whole_set(0x100, 0) + [read(5, 1, 0x100, 0, 9)]
        self.assertEqual(ref.Reference().run(words), [result(5, 9, 0, ref.pim_value(1, 0))])

    def test_mac_changes_nothing(self):
        words = [write(0, 0, 0x100, 0, 4)] + self.whole_set(0x100, 0, pwr=False)
        words.append(read(0, 0, 0x100, 0, 5))
        self.assertEqual(ref.Reference().run(words), [result(0, 5, 0, ref.write_value(4, 0))])

    def test_incomplete_set_never_runs(self):
        words = self.whole_set(0x100, 0)[:3] + [read(0, 0, 0x100, 0, 1)]
        self.assertEqual(ref.Reference().run(words), [result(0, 1, 0, 0)])

    def test_pwr_count_wraps(self):
        words = self.whole_set(0x100, 62, count=3) + [read(6, 2, 0x100, 62, 1, length=4)]
        self.assertEqual([w & 0xFFFFFFFF for w in ref.Reference().run(words)], [
            ref.pim_value(0, 62), ref.pim_value(0, 63), ref.pim_value(0, 0), 0])


class HexFiles(unittest.TestCase):
    def test_round_trip_with_comments(self):
        words = [write(0, 0, 0, 0, 1), read(0, 0, 0, 0, 2)]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "case.req.hex")
            with open(path, "w") as handle:
                handle.write(ref.format_hex(words, ["generated by a test"]))
            self.assertEqual(ref.read_hex(path), words)

    def test_wrong_count_is_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "case.req.hex")
            with open(path, "w") as handle:
                handle.write("0000000000000002\n0000000000000000\n")
            with self.assertRaises(ValueError):
                ref.read_hex(path)


if __name__ == "__main__":
    unittest.main()
