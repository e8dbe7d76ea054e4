#!/usr/bin/env python3
"""Reference model of the range scan engine: formats, descent and scan rules."""

import argparse
import sys
from dataclasses import dataclass, field

PAGE_BYTES = 4096
PAGES = 1024
WORD_BYTES = 32
WORDS_PER_PAGE = PAGE_BYTES // WORD_BYTES
MEMORY_WORDS = PAGES * WORDS_PER_PAGE

KEY_BYTES = 24
KEY_BITS = 8 * KEY_BYTES
NODE_BYTES = 192
NODE_BEATS = NODE_BYTES // WORD_BYTES
MAX_SEPARATORS = 15
MAX_LEVEL = 15
LEAF_HEADER_BYTES = 64
MAX_USED = PAGE_BYTES - LEAF_HEADER_BYTES
ENTRY_FIXED_BYTES = 20
ENTRY_MAX_BYTES = ENTRY_FIXED_BYTES + KEY_BYTES
FETCH_ATTEMPTS = 4

VERSION_ALL_ONES = (1 << 48) - 1
SEPARATOR_ALL_ONES = (1 << 64) - 1
PAGE_ALL_ONES = (1 << 32) - 1
INFINITY = 1 << KEY_BITS

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

# Error codes
OK = 0x00
NODE_PAGE = 0x01
NODE_LEVEL = 0x02
NODE_RESP = 0x03
NODE_UNSTABLE = 0x04
NODE_FORMAT = 0x05
LEAF_PAGE = 0x10
LEAF_LEVEL = 0x11
LEAF_RESP = 0x12
LEAF_FORMAT = 0x13
ENTRY_FORMAT = 0x14
SIBLING_ORDER = 0x15

ERROR_NAMES = {
    OK: "OK",
    NODE_PAGE: "NODE_PAGE",
    NODE_LEVEL: "NODE_LEVEL",
    NODE_RESP: "NODE_RESP",
    NODE_UNSTABLE: "NODE_UNSTABLE",
    NODE_FORMAT: "NODE_FORMAT",
    LEAF_PAGE: "LEAF_PAGE",
    LEAF_LEVEL: "LEAF_LEVEL",
    LEAF_RESP: "LEAF_RESP",
    LEAF_FORMAT: "LEAF_FORMAT",
    ENTRY_FORMAT: "ENTRY_FORMAT",
    SIBLING_ORDER: "SIBLING_ORDER",
}

TUSER_STATUS = 1
TUSER_ERROR = 2


# Keys

def key_value(key):
    """192-bit value of a key given as up to 24 bytes in key order."""
    if len(key) > KEY_BYTES:
        raise ValueError("key longer than 24 bytes")
    return int.from_bytes(bytes(key).ljust(KEY_BYTES, b"\0"), "big")


def key_bytes(value):
    return value.to_bytes(KEY_BYTES, "big")


def key_prefix(value):
    return value >> (KEY_BITS - 64)


def select_child(separators, count, prefix):
    """Smallest j below count whose separator is at or above prefix, else count."""
    for index in range(count):
        if separators[index] >= prefix:
            return index
    return count


# Memory

class Memory:
    """Byte image of the 1024 pages, with the words that answer SLVERR."""

    def __init__(self):
        self.data = bytearray(PAGES * PAGE_BYTES)
        self.error_words = set()

    def copy(self):
        other = Memory()
        other.data[:] = self.data
        other.error_words = set(self.error_words)
        return other

    def write_page(self, page, payload, offset=0):
        if not 0 <= page < PAGES or offset + len(payload) > PAGE_BYTES:
            raise ValueError("write outside memory: page %d" % page)
        start = page * PAGE_BYTES + offset
        self.data[start:start + len(payload)] = payload

    def read_page(self, page, offset, length):
        start = page * PAGE_BYTES + offset
        return bytes(self.data[start:start + length])

    def response(self, page, beat):
        """Response of one 32-byte beat of a page."""
        if page >= PAGES:
            return RESP_DECERR
        if page * WORDS_PER_PAGE + beat in self.error_words:
            return RESP_SLVERR
        return RESP_OKAY

    def beats_fail(self, page, first_byte, last_byte):
        """True when any beat holding bytes first_byte..last_byte answers an error."""
        for beat in range(first_byte // WORD_BYTES, last_byte // WORD_BYTES + 1):
            if self.response(page, beat) >= RESP_SLVERR:
                return True
        return False

    def word(self, index):
        start = index * WORD_BYTES
        return int.from_bytes(self.data[start:start + WORD_BYTES], "little")

    def nonzero_words(self):
        zero = bytes(WORD_BYTES)
        for index in range(MEMORY_WORDS):
            start = index * WORD_BYTES
            if self.data[start:start + WORD_BYTES] != zero:
                yield index, self.word(index)


# Inner node format

@dataclass
class Node:
    page: int
    level: int
    separators: list
    children: list
    version: int = 0

    @property
    def count(self):
        return len(self.separators)


def encode_node(node, count=None):
    """192 bytes of an inner node. Unused separators and pointers are all ones."""
    raw = bytearray(NODE_BYTES)
    raw[0:4] = node.page.to_bytes(4, "little")
    raw[4] = node.level & 0xFF
    raw[5] = (node.count if count is None else count) & 0xFF
    raw[6:8] = node.version.to_bytes(2, "little")
    for index in range(MAX_SEPARATORS):
        value = node.separators[index] if index < node.count else SEPARATOR_ALL_ONES
        raw[8 + 8 * index:16 + 8 * index] = value.to_bytes(8, "big")
    for index in range(MAX_SEPARATORS + 1):
        value = node.children[index] if index < len(node.children) else PAGE_ALL_ONES
        raw[128 + 4 * index:132 + 4 * index] = value.to_bytes(4, "little")
    return bytes(raw)


def decode_node(raw):
    count = raw[5]
    separators = [int.from_bytes(raw[8 + 8 * i:16 + 8 * i], "big") for i in range(MAX_SEPARATORS)]
    children = [int.from_bytes(raw[128 + 4 * i:132 + 4 * i], "little") for i in range(MAX_SEPARATORS + 1)]
    return {
        "page": int.from_bytes(raw[0:4], "little"),
        "level": raw[4],
        "count": count,
        "version": int.from_bytes(raw[6:8], "little"),
        "separators": separators,
        "children": children,
    }


# Leaf format

@dataclass
class Entry:
    key: bytes
    begin: int
    end: int = VERSION_ALL_ONES
    locator: int = 0
    shared: int = None

    @property
    def value(self):
        return key_value(self.key)


@dataclass
class Leaf:
    page: int
    entries: list = field(default_factory=list)
    high_key: bytes = None
    sibling: int = None
    split_version: int = 0
    level: int = 0
    count: int = None
    used: int = None


def shared_length(previous, key):
    """Longest usable shared prefix of key with the padded previous key."""
    padded_previous = bytes(previous).ljust(KEY_BYTES, b"\0")
    length = 0
    while length < len(key) and padded_previous[length] == key[length]:
        length += 1
    return length


def encode_entry(previous, entry, first):
    if first:
        shared = 0
    elif entry.shared is None:
        shared = shared_length(previous, entry.key)
    else:
        shared = entry.shared
    suffix = bytes(entry.key[shared:])
    raw = bytearray()
    raw.append(ENTRY_FIXED_BYTES + len(suffix))
    raw.append(shared)
    raw += entry.begin.to_bytes(6, "little")
    raw += entry.end.to_bytes(6, "little")
    raw += entry.locator.to_bytes(6, "little")
    raw += suffix
    return bytes(raw)


def encode_entries(entries):
    area = bytearray()
    previous = b""
    for index, entry in enumerate(entries):
        area += encode_entry(previous, entry, index == 0)
        previous = entry.key
    return bytes(area)


def encode_leaf(leaf, area=None):
    """Whole 4 KiB page of a leaf. area replaces the encoded entries when given."""
    if area is None:
        area = encode_entries(leaf.entries)
    count = len(leaf.entries) if leaf.count is None else leaf.count
    used = len(area) if leaf.used is None else leaf.used
    raw = bytearray(PAGE_BYTES)
    raw[0:4] = leaf.page.to_bytes(4, "little")
    raw[4] = leaf.level
    raw[5] = 1 if leaf.sibling is not None else 0
    raw[6:8] = count.to_bytes(2, "little")
    raw[8:10] = used.to_bytes(2, "little")
    raw[10:16] = leaf.split_version.to_bytes(6, "little")
    raw[16:20] = (leaf.sibling if leaf.sibling is not None else PAGE_ALL_ONES).to_bytes(4, "little")
    if leaf.high_key is not None:
        raw[24:48] = bytes(leaf.high_key).ljust(KEY_BYTES, b"\0")
    if len(area) > PAGE_BYTES - LEAF_HEADER_BYTES:
        raise ValueError("entry area of page %d is %d bytes" % (leaf.page, len(area)))
    raw[64:64 + len(area)] = area
    return bytes(raw)


# Commands and beats

@dataclass
class Command:
    start: int
    end: int
    snapshot: int
    tag: int
    tree: int

    def encode(self):
        return (self.start
                | self.end << 192
                | self.snapshot << 384
                | self.tag << 432
                | self.tree << 448)

    @classmethod
    def decode(cls, value):
        return cls(start=value & (INFINITY - 1),
                   end=(value >> 192) & (INFINITY - 1),
                   snapshot=(value >> 384) & VERSION_ALL_ONES,
                   tag=(value >> 432) & 0xFFFF,
                   tree=(value >> 448) & 3)


@dataclass
class Result:
    records: list
    error: int
    leaves: int
    first_leaf: int = None


def record_beat(key, locator, tag):
    return 0, key | locator << 192 | tag << 240


def status_beat(count, error, tag):
    tuser = TUSER_STATUS | (TUSER_ERROR if error else 0)
    return tuser, count | error << 32 | tag << 240


def beats(command, result):
    lines = [record_beat(key, locator, command.tag) for key, locator in result.records]
    lines.append(status_beat(len(result.records), result.error, command.tag))
    return lines


# Descent

def descend(memory, root_page, root_level, prefix, unstable=frozenset()):
    """First leaf page for a start-key prefix, or an error code."""
    if root_level == 0:
        return root_page, OK

    page = root_page
    level = root_level
    while True:
        if any(memory.response(page, beat) >= RESP_SLVERR for beat in range(NODE_BEATS)):
            return None, NODE_RESP

        # A static image gives the same version in the fetch and the re-read,
        # so the version test is decided by the image or by the caller's list.
        node = decode_node(memory.read_page(page, 0, NODE_BYTES))
        if page in unstable or node["version"] % 2:
            return None, NODE_UNSTABLE

        if node["page"] != page:
            return None, NODE_PAGE
        if node["level"] == 0 or node["level"] > MAX_LEVEL or node["count"] > MAX_SEPARATORS:
            return None, NODE_FORMAT
        if node["level"] != level:
            return None, NODE_LEVEL

        child = node["children"][select_child(node["separators"], node["count"], prefix)]
        if level == 1:
            return child, OK
        page = child
        level -= 1


# Lane

def scan_leaves(memory, first_leaf, start, end, snapshot):
    """Records and error of one scan from its first leaf, with the leaves checked."""
    records = []
    leaves = 0
    page = first_leaf
    previous_high = None

    while True:
        leaves += 1

        # Rule 1, header checks
        if memory.beats_fail(page, 0, LEAF_HEADER_BYTES - 1):
            return Result(records, LEAF_RESP, leaves)
        header = memory.read_page(page, 0, LEAF_HEADER_BYTES)
        if int.from_bytes(header[0:4], "little") != page:
            return Result(records, LEAF_PAGE, leaves)
        if header[4] != 0:
            return Result(records, LEAF_LEVEL, leaves)
        count = int.from_bytes(header[6:8], "little")
        used = int.from_bytes(header[8:10], "little")
        if used > MAX_USED:
            return Result(records, LEAF_FORMAT, leaves)
        has_sibling = bool(header[5] & 1)
        split_version = int.from_bytes(header[10:16], "little")
        sibling = int.from_bytes(header[16:20], "little")
        high = int.from_bytes(header[24:48], "big") if has_sibling else INFINITY
        if previous_high is not None and has_sibling and high <= previous_high:
            return Result(records, SIBLING_ORDER, leaves)

        # Rule 2, skip
        if has_sibling and split_version <= snapshot and start >= high:
            previous_high = high
            page = sibling
            continue

        # Rule 3, entries
        limit = LEAF_HEADER_BYTES + used
        offset = LEAF_HEADER_BYTES
        previous_key = bytes(KEY_BYTES)
        parsed = 0
        while offset < limit:
            # A response error wins over the checks that use its beat: the
            # length byte, then the shared length, then the rest of the entry.
            if memory.beats_fail(page, offset, offset):
                return Result(records, LEAF_RESP, leaves)
            length = memory.read_page(page, offset, 1)[0]
            if length < ENTRY_FIXED_BYTES or length > ENTRY_MAX_BYTES or offset + length > limit:
                return Result(records, ENTRY_FORMAT, leaves)
            if memory.beats_fail(page, offset + 1, offset + 1):
                return Result(records, LEAF_RESP, leaves)
            shared = memory.read_page(page, offset + 1, 1)[0]
            suffix_length = length - ENTRY_FIXED_BYTES
            if shared + suffix_length > KEY_BYTES or (parsed == 0 and shared != 0):
                return Result(records, ENTRY_FORMAT, leaves)
            if memory.beats_fail(page, offset, offset + length - 1):
                return Result(records, LEAF_RESP, leaves)

            raw = memory.read_page(page, offset, length)
            begin = int.from_bytes(raw[2:8], "little")
            end_version = int.from_bytes(raw[8:14], "little")
            locator = int.from_bytes(raw[14:20], "little")
            key = (previous_key[:shared] + raw[20:]).ljust(KEY_BYTES, b"\0")
            previous_key = key
            value = int.from_bytes(key, "big")
            parsed += 1
            offset += length

            if has_sibling and split_version <= snapshot and value >= high:
                continue
            if value > end:
                return Result(records, OK, leaves)
            if value >= start and begin <= snapshot < end_version:
                records.append((value, locator))

        if parsed != count:
            return Result(records, LEAF_FORMAT, leaves)

        # Rule 4, right sibling
        if has_sibling and end >= high:
            previous_high = high
            page = sibling
            continue
        return Result(records, OK, leaves)


def run_scan(memory, roots, command, unstable=frozenset()):
    """Result of one command. roots holds (page, level) for trees 0 to 3."""
    root_page, root_level = roots[command.tree]
    leaf, error = descend(memory, root_page, root_level, key_prefix(command.start), unstable)
    if error:
        return Result([], error, 0)
    result = scan_leaves(memory, leaf, command.start, command.end, command.snapshot)
    result.first_leaf = leaf
    return result


# Case files

def read_hex_lines(path):
    """Values of a $readmemh file without address lines, in order."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.extend(int(item, 16) for item in text.split())
    return values


def read_memory(path):
    memory = Memory()
    address = 0
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            for item in text.split():
                if item.startswith("@"):
                    address = int(item[1:], 16)
                    continue
                start = address * WORD_BYTES
                memory.data[start:start + WORD_BYTES] = int(item, 16).to_bytes(WORD_BYTES, "little")
                address += 1
    return memory


def read_case(folder, image="memory.hex"):
    memory = read_memory("%s/%s" % (folder, image))
    try:
        errors = read_hex_lines("%s/errors.hex" % folder)
    except FileNotFoundError:
        errors = []
    memory.error_words = set(errors)
    roots = [(value & PAGE_ALL_ONES, value >> 32) for value in read_hex_lines("%s/roots.hex" % folder)]
    commands = [Command.decode(value) for value in read_hex_lines("%s/scans.hex" % folder)]
    return memory, roots, commands


def expected_lines(memory, roots, commands, unstable=frozenset()):
    lines = []
    for command in commands:
        for tuser, tdata in beats(command, run_scan(memory, roots, command, unstable)):
            lines.append(tuser << 256 | tdata)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Run the scans of a case folder through the model.")
    parser.add_argument("case", help="case folder, for example tests/cases/basic")
    parser.add_argument("--image", default="memory.hex")
    parser.add_argument("--expect", default="expect.hex")
    parser.add_argument("--unstable", type=lambda text: int(text, 0), action="append", default=[],
                        help="page that fails the update version test")
    parser.add_argument("--show", action="store_true", help="print one line per scan")
    arguments = parser.parse_args()

    memory, roots, commands = read_case(arguments.case, arguments.image)
    unstable = frozenset(arguments.unstable)

    if arguments.show:
        for index, command in enumerate(commands):
            result = run_scan(memory, roots, command, unstable)
            print("scan %d tag %04x tree %d records %d leaves %d %s" % (
                index, command.tag, command.tree, len(result.records), result.leaves,
                ERROR_NAMES.get(result.error, "0x%02x" % result.error)))

    lines = expected_lines(memory, roots, commands, unstable)
    stored = read_hex_lines("%s/%s" % (arguments.case, arguments.expect))
    if lines != stored:
        for index, (mine, theirs) in enumerate(zip(lines, stored)):
            if mine != theirs:
                print("line %d differs: model %065x file %065x" % (index, mine, theirs))
                break
        print("MISMATCH %s: model %d lines, file %d lines" % (arguments.expect, len(lines), len(stored)))
        return 1
    print("match %s/%s: %d scans, %d lines" % (arguments.case, arguments.expect, len(commands), len(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
