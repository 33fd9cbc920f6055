#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py    Unit tests of the reference model
# ----------------------------------------------------------------------------

import random
import unittest
from unittest import mock

import acl_model as model
import acl_throughput
import gen_cases


def table(lists):
    """Tables with label 1 of each field holding the given codes."""
    tables = model.Tables()
    for field, codes in enumerate(lists):
        for offset, word in enumerate(codes):
            tables.write_code(field, offset, word)
        tables.write_descriptor(field, 1, model.descriptor_word(0, len(codes)))
    for rule in range(model.RULES):
        tables.actions[rule] = rule
    return tables


KEY = model.key_word((1, 1, 1, 1), 0x1234)
FILL_ALL = model.fill_code(0, 63)


class EncoderTest(unittest.TestCase):

    def test_random_bitmaps_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            bitmap = 0
            for group in range(64):
                draw = rng.random()
                if draw < 0.1:
                    bitmap |= 0xFFFFFFFF << (32 * group)
                elif draw < 0.3:
                    bitmap |= 1 << (32 * group + rng.randrange(32))
                elif draw < 0.4:
                    bitmap |= rng.getrandbits(32) << (32 * group)
            model.check_encoding(model.encode_bitmap(bitmap), bitmap)

    def test_trailing_bit_joins_next_sparse(self):
        bitmap = sum(1 << bit for bit in [96, 97, 98, 99, 100, 101, 116, 129, 167])
        codes = [model.decode_code(word) for word in model.encode_bitmap(bitmap)]
        self.assertEqual([(code.kind, code.low, code.high) for code in codes],
                         [(model.LITERAL, 96, 101), (model.SPARSE, 116, 167)])

    def test_too_many_codes_fail(self):
        lists = [[model.sparse_code([index])] for index in range(513)]
        with self.assertRaises(ValueError):
            model.place_codes(model.Tables(), 0, lists)


class LookupTest(unittest.TestCase):

    def check(self, lists, hit, rule, steps):
        result = model.checked_lookup(table(lists), KEY)
        self.assertEqual((result.hit, result.rule, result.steps), (hit, rule, steps))

    def test_first_review_sparse_spanning_groups(self):
        self.check([[model.sparse_code([40, 100])], [model.literal_code(3, 1 << 4)],
                    [FILL_ALL], [FILL_ALL]], True, 100, 1)

    def test_first_review_split_group(self):
        self.check([[model.sparse_code([10, 40, 70, 100]), model.sparse_code([101])],
                    [model.literal_code(3, 1 << 5)], [FILL_ALL], [FILL_ALL]], True, 101, 2)

    def test_second_review_literal_range(self):
        group5 = [model.literal_code(5, 1 << 15)]
        self.check([[model.literal_code(5, 1), model.sparse_code([175])], group5, group5, group5],
                   True, 175, 2)

    def test_count_zero_and_malformed(self):
        self.check([[], [FILL_ALL], [FILL_ALL], [FILL_ALL]], False, 0, 1)
        for word in (model.reserved_code(), model.fill_code(3, 2), model.literal_code(4, 0),
                     model.sparse_code([5], 0), model.sparse_code([5, 6, 7, 8], 6)):
            self.check([[FILL_ALL], [word], [FILL_ALL], [FILL_ALL]], False, 0, 1)

    def test_malformed_code_after_the_hit(self):
        self.check([[model.fill_code(0, 0), model.reserved_code()], [FILL_ALL], [FILL_ALL],
                    [FILL_ALL]], True, 0, 1)
        self.check([[model.fill_code(0, 0), model.reserved_code()], [model.sparse_code([40])],
                    [FILL_ALL], [FILL_ALL]], False, 0, 2)

    def test_unwritten_code_is_refused(self):
        tables = table([[FILL_ALL], [FILL_ALL], [FILL_ALL], [FILL_ALL]])
        tables.write_code(2, 0, model.fill_code(0, 0))
        tables.write_descriptor(2, 1, model.descriptor_word(0, 2))
        tables.write_descriptor(0, 1, model.descriptor_word(0, 1))
        tables.write_code(0, 0, model.sparse_code([2000]))
        with self.assertRaises(model.UnwrittenRead):
            model.lookup(tables, KEY)

    def test_ignored_sparse_indices(self):
        self.check([[model.sparse_code([100, 200, 8, 9], 2)], [FILL_ALL], [FILL_ALL], [FILL_ALL]],
                   True, 100, 1)

    def test_whole_group_literal_range_is_caught(self):
        # A literal taken as its whole group misses rule 175 in the second
        # review's case, and the brute-force check must say so.
        group5 = [model.literal_code(5, 1 << 15)]
        tables = table([[model.literal_code(5, 1), model.sparse_code([175])], group5, group5, group5])
        original = model.decode_code

        def whole_group(word):
            code = original(word)
            if code.kind == model.LITERAL and not code.malformed:
                group = (word & 63) * 32
                return code._replace(low=group, high=group + 31)
            return code

        def broken_lookup(tables, key):
            with mock.patch.object(model, "decode_code", whole_group):
                return model.lookup(tables, key)

        self.assertFalse(broken_lookup(tables, KEY).hit)
        with self.assertRaisesRegex(AssertionError, "merge gives"):
            model.checked_lookup(tables, KEY, broken_lookup)


class ThroughputTest(unittest.TestCase):

    def test_one_step_keys(self):
        rate, latencies = acl_throughput.simulate([1] * 400, 4, (100, 300))
        self.assertEqual(rate, 1.0)
        self.assertEqual(latencies[0], 13)

    def test_two_contexts_bound(self):
        rate, _ = acl_throughput.simulate([3] * 400, 2, (100, 300))
        self.assertAlmostEqual(rate, 2 / 3, places=2)

    def test_long_lookups_fill_the_reorder_buffer(self):
        steps = [33 if index % 8 == 0 else 1 for index in range(400)]
        rate, _ = acl_throughput.simulate(steps, 4, (100, 300))
        self.assertLess(rate, 0.6)


class ConfigTest(unittest.TestCase):

    def test_overlapping_phase_is_refused(self):
        case = gen_cases.case_config()
        writes, keys, results = case.phases[2]
        descriptor = (model.WRITE_DESCRIPTOR, model.key_labels(case.phases[1][1][0])[0], 0)
        case.phases[2] = (writes + [descriptor], keys, results)
        with self.assertRaises(AssertionError):
            gen_cases.check_config(case)


# The leaving-key test was seen to fail on a scratch model that dropped a key
# arriving as one leaves.
class KeyPortTest(unittest.TestCase):

    def full_port(self):
        port = model.KeyPort()
        for _ in range(model.INGRESS_ENTRIES):
            self.assertEqual(port.edge(True, False), model.ACCEPTED)
        return port

    def test_full_fifo_drops_and_counts(self):
        port = self.full_port()
        for _ in range(5):
            self.assertEqual(port.edge(True, False), model.DROPPED)
        self.assertEqual(port.read_status(model.KEYS), 16)
        self.assertEqual(port.read_status(model.KEY_DROPS), 5)

    def test_key_takes_a_leaving_place(self):
        port = self.full_port()
        self.assertEqual(port.edge(True, True), model.ACCEPTED)
        self.assertEqual(port.edge(True, False), model.DROPPED)
        self.assertEqual(port.read_status(model.KEYS), 17)
        self.assertEqual(port.read_status(model.KEY_DROPS), 1)

    def test_keys_in_reset_are_not_counted(self):
        port = self.full_port()
        port.edge(True, False)
        port.core_reset()
        self.assertEqual(port.edge(True, False, in_reset=True), model.IGNORED)
        self.assertEqual(port.edge(True, False), model.ACCEPTED)
        self.assertEqual([port.read_status(counter) for counter in (model.KEYS, model.KEY_DROPS)], [1, 0])

    def test_drops_wrap_and_counter_7_reads_0(self):
        port = self.full_port()
        port.counters[model.KEY_DROPS] = model.COUNTER_MASK
        port.edge(True, False)
        self.assertEqual(port.read_status(model.KEY_DROPS), 0)
        self.assertEqual(port.read_status(model.KEY_DROPS + 1), 0)

    def test_leaving_an_empty_fifo_fails(self):
        with self.assertRaises(ValueError):
            model.KeyPort().edge(False, True)


if __name__ == "__main__":
    unittest.main()
