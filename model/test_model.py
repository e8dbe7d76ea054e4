"""Self-test of the reference model, run with python3 -m unittest from model/."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rse_model as model
from rse_model import Command, Entry, Leaf, Node, Memory, key_value, INFINITY

KEY_MAX = INFINITY - 1


def k(text):
    return key_value(text.encode())


def leaf_memory(*leaves, area=None):
    memory = Memory()
    for leaf in leaves:
        memory.write_page(leaf.page, model.encode_leaf(leaf, area))
    return memory


def scan(memory, page, start, end, snapshot=10):
    return model.scan_leaves(memory, page, start, end, snapshot)


def keys_of(result):
    return [model.key_bytes(key).rstrip(b"\0").decode() for key, _ in result.records]


class ChildSelect(unittest.TestCase):

    def test_equal_prefix_goes_left(self):
        separators = [10, 20, 30]
        self.assertEqual(model.select_child(separators, 3, 20), 1)
        self.assertEqual(model.select_child(separators, 3, 21), 2)
        self.assertEqual(model.select_child(separators, 3, 0), 0)

    def test_above_every_separator_takes_last_child(self):
        self.assertEqual(model.select_child([10, 20, 30], 3, 31), 3)
        self.assertEqual(model.select_child([], 0, 5), 0)

    def test_separators_beyond_count_are_not_read(self):
        self.assertEqual(model.select_child([10, 20, 5], 2, 21), 2)

    def test_descent_lands_left_and_lane_walks_right(self):
        # Both leaves start with the same 8 bytes, so the separator equals the
        # start key's prefix and the descent takes the left leaf.
        memory = Memory()
        left = Leaf(1, [Entry(b"samepref-a", 1)], b"samepref-m", 2)
        right = Leaf(2, [Entry(b"samepref-m", 1), Entry(b"samepref-z", 1)])
        root = Node(3, 1, [model.key_prefix(k("samepref-m"))], [1, 2])
        for leaf in (left, right):
            memory.write_page(leaf.page, model.encode_leaf(leaf))
        memory.write_page(3, model.encode_node(root))
        command = Command(k("samepref-n"), KEY_MAX, 10, 7, 0)
        result = model.run_scan(memory, [(3, 1)] * 4, command)
        self.assertEqual(result.first_leaf, 1)
        self.assertEqual(result.leaves, 2)
        self.assertEqual(keys_of(result), ["samepref-z"])


class ScanRules(unittest.TestCase):

    def split_pair(self, split_version):
        # Leaf 1 was split at version 20: "m" was copied to leaf 2 with begin 20
        # and the copy left behind ends at 20.
        left = Leaf(1, [Entry(b"a", 5), Entry(b"m", 5, 20, locator=1)], b"m", 2, split_version)
        right = Leaf(2, [Entry(b"m", 20, locator=2), Entry(b"q", 25, locator=3)])
        return leaf_memory(left, right)

    def test_entry_at_high_key_ignored_at_or_below_snapshot(self):
        # "m" is live in the left leaf, so only the split rule can drop it.
        left = Leaf(1, [Entry(b"a", 5), Entry(b"m", 5, locator=1)], b"m", 2, 20)
        memory = leaf_memory(left, Leaf(2, []))
        self.assertEqual(keys_of(scan(memory, 1, 0, KEY_MAX, 20)), ["a"])
        self.assertEqual(keys_of(scan(memory, 1, 0, KEY_MAX, 21)), ["a"])
        self.assertEqual(keys_of(scan(memory, 1, 0, KEY_MAX, 19)), ["a", "m"])

    def test_split_pair_has_no_duplicates(self):
        memory = self.split_pair(20)
        for snapshot, locator in ((19, 1), (20, 2), (30, 2)):
            result = scan(memory, 1, k("a"), KEY_MAX, snapshot)
            self.assertEqual([found for key, found in result.records if key == k("m")], [locator])

    def test_entry_at_high_key_kept_above_snapshot(self):
        memory = self.split_pair(20)
        result = scan(memory, 1, k("a"), KEY_MAX, 19)
        self.assertEqual(keys_of(result), ["a", "m"])
        self.assertEqual(result.records[1][1], 1)
        self.assertEqual(result.leaves, 2)

    def test_ignored_entry_does_not_end_scan(self):
        # "m" is above the end key but ignored by the split rule, so the scan
        # goes on to the sibling instead of ending on it.
        memory = self.split_pair(20)
        result = scan(memory, 1, k("a"), k("m"), 25)
        self.assertEqual(keys_of(result), ["a", "m"])
        self.assertEqual(result.leaves, 2)

    def test_start_at_high_key_skips_leaf(self):
        memory = self.split_pair(20)
        result = scan(memory, 1, k("m"), KEY_MAX, 30)
        self.assertEqual(keys_of(result), ["m", "q"])
        result = scan(memory, 1, k("m") - 1, k("m") - 1, 30)
        self.assertEqual(result.leaves, 1)

    def test_skipped_leaf_entries_are_not_parsed(self):
        entries = [Entry(b"a", 1), Entry(b"b", 1)]
        area = bytearray(model.encode_entries(entries))
        area[0] = 19
        memory = leaf_memory(Leaf(1, entries, b"m", 2), area=bytes(area))
        memory.write_page(2, model.encode_leaf(Leaf(2, [Entry(b"m", 1)])))
        self.assertEqual(keys_of(scan(memory, 1, k("m"), KEY_MAX)), ["m"])
        self.assertEqual(scan(memory, 1, k("m") - 1, KEY_MAX).error, model.ENTRY_FORMAT)

    def test_end_at_high_key_visits_sibling(self):
        memory = self.split_pair(20)
        self.assertEqual(scan(memory, 1, 0, k("m"), 30).leaves, 2)
        self.assertEqual(scan(memory, 1, 0, k("m") - 1, 30).leaves, 1)

    def test_visibility_bounds(self):
        memory = leaf_memory(Leaf(1, [Entry(b"k", 10, 20)]))
        self.assertEqual(len(scan(memory, 1, 0, KEY_MAX, 9).records), 0)
        self.assertEqual(len(scan(memory, 1, 0, KEY_MAX, 10).records), 1)
        self.assertEqual(len(scan(memory, 1, 0, KEY_MAX, 19).records), 1)
        self.assertEqual(len(scan(memory, 1, 0, KEY_MAX, 20).records), 0)

    def test_range_is_inclusive_and_start_above_end_is_empty(self):
        memory = leaf_memory(Leaf(1, [Entry(b"b", 1), Entry(b"c", 1), Entry(b"d", 1)]))
        self.assertEqual(keys_of(scan(memory, 1, k("b"), k("c"))), ["b", "c"])
        self.assertEqual(keys_of(scan(memory, 1, k("d"), k("b"))), [])
        self.assertEqual(scan(memory, 1, k("d"), k("b")).error, model.OK)

    def test_key_rebuilt_from_shared_prefix(self):
        entries = [Entry(b"apple", 1), Entry(b"apply", 1), Entry(b"apricot", 1), Entry(b"b", 1)]
        area = model.encode_entries(entries)
        self.assertEqual(area[1], 0)
        self.assertEqual(area[25 + 1], 4)
        memory = leaf_memory(Leaf(1, entries))
        self.assertEqual(keys_of(scan(memory, 1, 0, KEY_MAX)), ["apple", "apply", "apricot", "b"])

    def test_stop_hides_later_malformed_entry(self):
        entries = [Entry(b"a", 1), Entry(b"z", 1), Entry(b"zz", 1)]
        area = bytearray(model.encode_entries(entries))
        area[21 + 21] = 19
        memory = leaf_memory(Leaf(1, entries), area=bytes(area))
        self.assertEqual(scan(memory, 1, 0, k("b")).error, model.OK)
        result = scan(memory, 1, 0, KEY_MAX)
        self.assertEqual((result.error, keys_of(result)), (model.ENTRY_FORMAT, ["a", "z"]))


class Errors(unittest.TestCase):

    def test_sibling_loop(self):
        first = Leaf(1, [Entry(b"a", 1)], b"m", 2)
        second = Leaf(2, [Entry(b"n", 1)], b"t", 1)
        result = scan(leaf_memory(first, second), 1, 0, KEY_MAX)
        self.assertEqual(result.error, model.SIBLING_ORDER)
        self.assertEqual((keys_of(result), result.leaves), (["a", "n"], 3))

    def test_equal_high_keys(self):
        chain = [Leaf(1, [Entry(b"a", 1)], b"m", 2), Leaf(2, [], b"m", 3), Leaf(3, [Entry(b"z", 1)])]
        result = scan(leaf_memory(*chain), 1, 0, KEY_MAX)
        self.assertEqual((result.error, result.leaves), (model.SIBLING_ORDER, 2))

    def test_sibling_to_itself(self):
        result = scan(leaf_memory(Leaf(1, [Entry(b"a", 1)], b"m", 1)), 1, 0, KEY_MAX)
        self.assertEqual((result.error, len(result.records)), (model.SIBLING_ORDER, 1))

    def test_last_leaf_high_key_not_read(self):
        last = Leaf(2, [Entry(b"n", 1)], b"a")
        raw = bytearray(model.encode_leaf(last))
        raw[24] = ord("a")
        memory = leaf_memory(Leaf(1, [Entry(b"a", 1)], b"m", 2))
        memory.write_page(2, bytes(raw))
        result = scan(memory, 1, 0, KEY_MAX)
        self.assertEqual((result.error, keys_of(result)), (model.OK, ["a", "n"]))

    def test_leaf_header_checks_in_order(self):
        memory = leaf_memory(Leaf(1, [], level=1, used=5000))
        raw = bytearray(memory.read_page(1, 0, 64))
        raw[0] = 9
        memory.write_page(1, bytes(raw))
        self.assertEqual(scan(memory, 1, 0, KEY_MAX).error, model.LEAF_PAGE)
        memory = leaf_memory(Leaf(1, [], level=1, used=5000))
        self.assertEqual(scan(memory, 1, 0, KEY_MAX).error, model.LEAF_LEVEL)
        memory = leaf_memory(Leaf(1, [], used=4033))
        self.assertEqual(scan(memory, 1, 0, KEY_MAX).error, model.LEAF_FORMAT)
        memory = leaf_memory(Leaf(1, [], used=4032))
        self.assertEqual(scan(memory, 1, 0, KEY_MAX).error, model.ENTRY_FORMAT)

    def test_entry_count_checked_after_all_entries(self):
        entries = [Entry(b"a", 1), Entry(b"b", 1), Entry(b"c", 1)]
        memory = leaf_memory(Leaf(1, entries, count=4))
        result = scan(memory, 1, 0, KEY_MAX)
        self.assertEqual((result.error, len(result.records)), (model.LEAF_FORMAT, 3))
        self.assertEqual(scan(memory, 1, 0, k("b")).error, model.OK)

    def test_malformed_entries(self):
        entries = [Entry(b"aaaa", 1), Entry(b"aaab", 1)] + [Entry(bytes([0x62 + i]) * 20, 1) for i in range(3)]
        good = model.encode_entries(entries)
        self.assertEqual(scan(leaf_memory(Leaf(1, entries)), 1, 0, KEY_MAX).error, model.OK)
        cases = {
            "length 19": (24, 0, 19),
            "length 45": (24, 0, 45),
            "shared too long": (24, 1, 24),
            "first shared": (0, 1, 1),
        }
        for name, (offset, byte, value) in cases.items():
            area = bytearray(good)
            area[offset + byte] = value
            memory = leaf_memory(Leaf(1, entries), area=bytes(area))
            self.assertEqual(scan(memory, 1, 0, KEY_MAX).error, model.ENTRY_FORMAT, name)
        memory = leaf_memory(Leaf(1, entries, used=len(good) - 1))
        self.assertEqual(scan(memory, 1, 0, KEY_MAX).error, model.ENTRY_FORMAT)

    def test_response_error_wins_only_where_read(self):
        entries = [Entry(bytes([0x41 + i]) * 20, 1) for i in range(8)]
        memory = leaf_memory(Leaf(1, entries))
        memory.error_words.add(1 * model.WORDS_PER_PAGE + 6)
        result = scan(memory, 1, 0, KEY_MAX)
        self.assertEqual((result.error, len(result.records)), (model.LEAF_RESP, 3))
        self.assertEqual(scan(memory, 1, 0, key_value(entries[1].key)).error, model.OK)
        memory.error_words = {1 * model.WORDS_PER_PAGE + 1}
        self.assertEqual(scan(memory, 1, 0, KEY_MAX).error, model.LEAF_RESP)
        self.assertEqual(scan(memory, 2000, 0, KEY_MAX).error, model.LEAF_RESP)

    def node_memory(self, **change):
        memory = Memory()
        node = Node(5, 2, [], [6])
        child = Node(6, 1, [], [7])
        for name, value in change.items():
            setattr(child, name, value)
        memory.write_page(5, model.encode_node(node))
        memory.write_page(6, model.encode_node(child))
        memory.write_page(7, model.encode_leaf(Leaf(7, [Entry(b"x", 1)])))
        return memory

    def descend(self, memory, unstable=frozenset(), level=2):
        return model.descend(memory, 5, level, 0, unstable)

    def test_node_checks(self):
        self.assertEqual(self.descend(self.node_memory()), (7, model.OK))
        self.assertEqual(self.descend(self.node_memory(page=8))[1], model.NODE_PAGE)
        self.assertEqual(self.descend(self.node_memory(level=0))[1], model.NODE_FORMAT)
        self.assertEqual(self.descend(self.node_memory(level=16))[1], model.NODE_FORMAT)
        self.assertEqual(self.descend(self.node_memory(level=3))[1], model.NODE_LEVEL)
        self.assertEqual(self.descend(self.node_memory(), level=3)[1], model.NODE_LEVEL)
        self.assertEqual(self.descend(self.node_memory(version=3))[1], model.NODE_UNSTABLE)
        self.assertEqual(self.descend(self.node_memory(), unstable={6})[1], model.NODE_UNSTABLE)

    def test_node_check_priority(self):
        # page before format before level, and a response error before all
        self.assertEqual(self.descend(self.node_memory(page=8, level=0))[1], model.NODE_PAGE)
        memory = self.node_memory(level=3)
        raw = bytearray(memory.read_page(6, 0, 192))
        raw[5] = 16
        memory.write_page(6, bytes(raw))
        self.assertEqual(self.descend(memory)[1], model.NODE_FORMAT)
        memory = self.node_memory(page=8)
        memory.error_words.add(6 * model.WORDS_PER_PAGE + 5)
        self.assertEqual(self.descend(memory)[1], model.NODE_RESP)
        memory = self.node_memory()
        memory.write_page(5, model.encode_node(Node(5, 2, [], [1024])))
        self.assertEqual(self.descend(memory)[1], model.NODE_RESP)

    def test_root_leaf(self):
        memory = leaf_memory(Leaf(7, [Entry(b"x", 1)]))
        result = model.run_scan(memory, [(7, 0)] * 4, Command(0, KEY_MAX, 10, 1, 2))
        self.assertEqual((result.first_leaf, len(result.records)), (7, 1))


class Formats(unittest.TestCase):

    def test_command_fields(self):
        command = Command(k("start"), k("end"), 0x123456789ABC, 0xBEEF, 3)
        value = command.encode()
        self.assertEqual(value >> 432 & 0xFFFF, 0xBEEF)
        self.assertEqual(value >> 448, 3)
        self.assertEqual(value >> 384 & (1 << 48) - 1, 0x123456789ABC)
        self.assertEqual(value >> 184 & 0xFF, ord("s"))
        self.assertEqual(Command.decode(value), command)

    def test_beats(self):
        command = Command(0, KEY_MAX, 10, 0xBEEF, 0)
        lines = model.beats(command, model.Result([(k("x"), 0xABCDEF)], model.OK, 1))
        self.assertEqual(lines[0], (0, k("x") | 0xABCDEF << 192 | 0xBEEF << 240))
        self.assertEqual(lines[1], (1, 1 | 0xBEEF << 240))
        tuser, tdata = model.beats(command, model.Result([], model.SIBLING_ORDER, 2))[0]
        self.assertEqual((tuser, tdata >> 32 & 0xFF, tdata & 0xFFFFFFFF), (3, 0x15, 0))

    def test_leaf_layout(self):
        raw = model.encode_leaf(Leaf(0x1234, [Entry(b"ab", 2, 3, 4)], b"hk", 9, 0x55))
        self.assertEqual(raw[0:8], bytes([0x34, 0x12, 0, 0, 0, 1, 1, 0]))
        self.assertEqual(raw[8:10], (22).to_bytes(2, "little"))
        self.assertEqual(raw[10], 0x55)
        self.assertEqual(raw[16], 9)
        self.assertEqual(raw[24:26], b"hk")
        self.assertEqual(raw[64:66], bytes([22, 0]))
        self.assertEqual(raw[84:86], b"ab")

    def test_node_layout(self):
        raw = model.encode_node(Node(0x77, 3, [0x0102030405060708], [5, 6], 2))
        self.assertEqual(raw[4:8], bytes([3, 1, 2, 0]))
        self.assertEqual(raw[8:16], bytes(range(1, 9)))
        self.assertEqual(raw[16:24], b"\xff" * 8)
        self.assertEqual(raw[132:136], (6).to_bytes(4, "little"))
        self.assertEqual(raw[136:140], b"\xff" * 4)


class LogicalAnswer(unittest.TestCase):
    """Trees from the case generator against a plain filter of their entries."""

    def test_random_trees(self):
        import gen_cases
        for seed in range(6):
            case = gen_cases.Case("check", seed)
            rng = case.random
            versions = gen_cases.Versions(rng, 30)
            chain = gen_cases.random_chain(case, rng, 300, gen_cases.random_heads(rng, 5), versions, (2, 12))
            split_versions = gen_cases.random_splits(case, chain, rng, versions, 10)
            root = gen_cases.build_levels(case, chain.parent_items(), 2, rng, (2, 16))
            gen_cases.put_chain(case, chain)
            history = {}
            for leaf in chain.leaves:
                for entry in leaf.entries:
                    history.setdefault((entry.value, entry.locator), []).append((entry.begin, entry.end))
            points = gen_cases.scan_points(chain)
            newest = max(split_versions + [0])
            for _ in range(150):
                start, end = sorted(rng.sample(points, 2))
                snapshot = rng.randint(newest, newest + 40)
                result = model.run_scan(case.memory, [(root, 2)] * 4, Command(start, end, snapshot, 0, 0))
                wanted = sorted((key, locator) for (key, locator), spans in history.items()
                                if start <= key <= end
                                and any(begin <= snapshot < stop for begin, stop in spans))
                self.assertEqual(result.error, model.OK)
                self.assertEqual(result.records, wanted, "seed %d" % seed)


if __name__ == "__main__":
    unittest.main()
