#!/usr/bin/env python3

import argparse
import struct
import sys
from dataclasses import dataclass, field
from fractions import Fraction

CODE_BITS = 30
BLOCKS = 8
TREE_LEVELS = 16
TREE_FANOUT = 8
ADDR_MASK = (1 << 44) - 1

OP_STORE64 = 1
OP_ADD32 = 2
OP_FADD64 = 3

RNE = 0
RD = 1
RU = 2

CANONICAL_NAN = 0x7FC00000
POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
LEAF_FLAG = 1 << 63

# ID: block code, base-layer issue, metal revision
ISSUE = 0x03
REVISION = 0x01
ID_VALUE = 0x4B42 << 16 | ISSUE << 8 | REVISION

REGISTER_OFFSETS = {
    "N": 0x040,
    "S": 0x044,
    "PART": 0x048,
    "CHUNK": 0x04C,
    "KEY_BASE_LO": 0x050,
    "KEY_BASE_HI": 0x054,
    "ALT_BASE_LO": 0x058,
    "ALT_BASE_HI": 0x05C,
    "TABLE_BASE_LO": 0x060,
    "TABLE_BASE_HI": 0x064,
    "NODE_BASE_LO": 0x068,
    "NODE_BASE_HI": 0x06C,
    "COUNTER_BASE_LO": 0x070,
    "COUNTER_BASE_HI": 0x074,
    "MIN_X": 0x080,
    "MIN_Y": 0x084,
    "MIN_Z": 0x088,
    "SCALE": 0x08C,
}


# fp32 arithmetic

def pow2(n):
    return Fraction(1 << n) if n >= 0 else Fraction(1, 1 << -n)


def fp32_fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def fp32_decode(bits):
    """Returns ("nan",), ("inf", sign) or ("num", sign, exact value), with subnormals flushed."""
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 255:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        return ("num", sign, Fraction(0))
    magnitude = Fraction((1 << 23) | fraction) * pow2(exponent - 150)
    return ("num", sign, -magnitude if sign else magnitude)


def fp32_round(value, mode):
    """Rounds a nonzero exact value to fp32; results below 2^-126 become zero of their sign."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < pow2(exponent):
        exponent -= 1
    if exponent < -126:
        return sign << 31

    scaled = magnitude * pow2(23 - exponent)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if mode == RNE:
        up = remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1)
    elif mode == RD:
        up = sign == 1 and remainder > 0
    else:
        up = sign == 0 and remainder > 0
    if up:
        mantissa += 1
        if mantissa == 1 << 24:
            mantissa = 1 << 23
            exponent += 1

    if exponent > 127:
        if mode == RNE:
            return NEGATIVE_INF if sign else POSITIVE_INF
        if mode == RD:
            return NEGATIVE_INF if sign else MAX_FINITE
        return (MAX_FINITE | 1 << 31) if sign else POSITIVE_INF
    return sign << 31 | (exponent + 127) << 23 | (mantissa - (1 << 23))


def fp32_sub(a, b, mode=RNE):
    """a - b on fp32 bit patterns, flush-to-zero on inputs and result, as in the encode pass."""
    left = fp32_decode(a)
    right = fp32_decode(b)
    if left[0] == "nan" or right[0] == "nan":
        return CANONICAL_NAN
    if left[0] == "inf" and right[0] == "inf":
        return CANONICAL_NAN if left[1] == right[1] else (NEGATIVE_INF if left[1] else POSITIVE_INF)
    if left[0] == "inf":
        return NEGATIVE_INF if left[1] else POSITIVE_INF
    if right[0] == "inf":
        return POSITIVE_INF if right[1] else NEGATIVE_INF

    difference = left[2] - right[2]
    if difference != 0:
        return fp32_round(difference, mode)

    # exact zero takes the IEEE sign of a + (-b)
    addend_sign = 1 - right[1]
    if left[1] == addend_sign:
        return left[1] << 31
    return (1 << 31) if mode == RD else 0


def directed_flush(sign, mode):
    """Zero or 2^-126 of the sign, whichever lies on the mode's side of a nonzero value below 2^-126."""
    away = (sign == 1) == (mode == RD)
    return sign << 31 | (MIN_NORMAL if away else 0)


def is_subnormal(bits):
    return (bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF != 0


def tree_sub(value, origin, mode):
    """value - origin for the tree, rounded down (RD) or up (RU) and still a bound in that direction.

    A subnormal value, a subnormal origin and a nonzero difference below 2^-126 each become 0 or
    2^-126 of their sign, the value and the difference on the mode's side, the origin on the other.
    """
    if is_subnormal(value):
        value = directed_flush(value >> 31, mode)
    if is_subnormal(origin):
        origin = directed_flush(origin >> 31, RU if mode == RD else RD)

    left = fp32_decode(value)
    right = fp32_decode(origin)
    if left[0] == "num" and right[0] == "num":
        difference = left[2] - right[2]
        if difference != 0 and abs(difference) < pow2(-126):
            return directed_flush(1 if difference < 0 else 0, mode)
    return fp32_sub(value, origin, mode)


def order_key(bits):
    return (~bits & 0xFFFFFFFF) if bits >> 31 else bits | 0x80000000


# encode

def encode_axis(centroid, minimum, scale):
    difference = fp32_sub(centroid, minimum, RNE)
    sign, exponent, fraction = fp32_fields(difference)
    if exponent == 255:
        return 0 if (fraction or sign) else 1023
    if sign or exponent == 0:
        return 0
    shift = exponent - 127 + scale
    if shift >= 10:
        return 1023
    if shift < 0:
        return 0
    return ((1 << 23) | fraction) >> (23 - shift)


def morton(x, y, z):
    code = 0
    for i in range(10):
        code |= ((x >> i) & 1) << (3 * i + 2)
        code |= ((y >> i) & 1) << (3 * i + 1)
        code |= ((z >> i) & 1) << (3 * i)
    return code


def demorton(code):
    axes = [0, 0, 0]
    for i in range(10):
        axes[0] |= ((code >> (3 * i + 2)) & 1) << i
        axes[1] |= ((code >> (3 * i + 1)) & 1) << i
        axes[2] |= ((code >> (3 * i)) & 1) << i
    return tuple(axes)


def encode_centroid(centroid, minimum, scale):
    return morton(*(encode_axis(centroid[a], minimum[a], scale[a]) for a in range(3)))


def make_key(code, index):
    return code << 32 | (index & 0xFFFFFFFF)


def key_code(key):
    return (key >> 32) & ((1 << CODE_BITS) - 1)


# descriptor

@dataclass
class Descriptor:
    n: int
    s: int
    p: int
    partitions: int
    chunk_nodes: int = 8
    key_base: int = 0x0000_4000_0000
    alt_base: int = 0x0000_8000_0000
    table_base: int = 0x0000_C000_0000
    node_base: int = 0x0001_0000_0000
    counter_base: int = 0x0000_F000_0000
    minimum: tuple = (0, 0, 0)
    scale: tuple = (0, 0, 0)
    radix_bits: int = 5

    @property
    def bins(self):
        return 1 << self.radix_bits

    @property
    def sort_passes(self):
        return -(-CODE_BITS // self.radix_bits)

    @property
    def tree_pass(self):
        return self.sort_passes + 1

    def block(self, q):
        start = q * self.s
        return start, min(self.s, max(0, self.n - start))

    def validate(self):
        if self.s % 4 or not 1 <= self.partitions <= BLOCKS or self.p >= self.partitions:
            raise ValueError("descriptor refused")
        if self.n > self.partitions * self.s:
            raise ValueError("descriptor refused: N > P*S")

    def digit(self, code, sort_pass):
        return (code >> (self.radix_bits * (sort_pass - 1))) & (self.bins - 1)

    def register_writes(self):
        scale = 0
        for a in range(3):
            scale |= (self.scale[a] & 0xFF) << (8 * a)
        values = {
            "N": self.n,
            "S": self.s,
            "PART": self.p | self.partitions << 8,
            "CHUNK": self.chunk_nodes,
            "MIN_X": self.minimum[0],
            "MIN_Y": self.minimum[1],
            "MIN_Z": self.minimum[2],
            "SCALE": scale,
        }
        for name in ("KEY", "ALT", "TABLE", "NODE", "COUNTER"):
            address = getattr(self, name.lower() + "_base")
            values[name + "_BASE_LO"] = address & 0xFFFFFFFF
            values[name + "_BASE_HI"] = address >> 32
        return [(REGISTER_OFFSETS[name], values[name]) for name in REGISTER_OFFSETS]


@dataclass
class Pass:
    number: int
    sectors: list = field(default_factory=list)
    stores: dict = field(default_factory=dict)
    adds: dict = field(default_factory=dict)
    fadds: dict = field(default_factory=dict)
    kind: str = "sort"
    root: object = None
    keys: int = 0

    def store(self, address, data):
        if address in self.stores:
            raise AssertionError("two stores to %011x in pass %d" % (address, self.number))
        self.stores[address] = data

    def add(self, address, value):
        self.adds[address] = self.adds.get(address, 0) + value

    def expected(self):
        records = [(OP_STORE64, a, d) for a, d in self.stores.items()]
        records += [(OP_ADD32, a, d) for a, d in sorted(self.adds.items()) if d]
        records += [(OP_FADD64, a, d) for a, d in sorted(self.fadds.items())]
        return records


# sectors

def pack_words(words, width):
    value = 0
    for i, word in enumerate(words):
        value |= word << (width * i)
    return value


def centroid_sector(first, second, rng):
    words = [first[0], first[1], first[2], rng.getrandbits(32)]
    if second is None:
        words += [rng.getrandbits(32) for _ in range(4)]
    else:
        words += [second[0], second[1], second[2], rng.getrandbits(32)]
    return pack_words(words, 32)


def key_sector(keys, rng):
    slots = list(keys) + [rng.getrandbits(64) for _ in range(4 - len(keys))]
    return pack_words(slots, 64)


def table_sector(counts):
    return pack_words(counts, 32)


def primitive_sector(box, key):
    return pack_words(list(box) + [key & 0xFFFFFFFF, key >> 32], 32)


def zero_share(build_pass, desc, table):
    base = desc.table_base + 1024 * table
    for c in range(desc.bins):
        if c % desc.partitions == desc.p:
            for m in range(4):
                build_pass.store(base + 32 * c + 8 * m, 0)


# build: encode and sort passes

# Every partition of the build is run, so that the table and key sectors streamed to
# partition p are what memory holds. Only partition p's requests are expected.
class Build:
    def __init__(self, desc, centroids, rng):
        desc.validate()
        self.desc = desc
        self.rng = rng
        self.centroids = centroids
        self.passes = []
        self.arrays = []

        # tables 0 and 2 start with whatever memory held, the driver clears table 1
        self.tables = []
        for t in range(3):
            fill = (lambda: 0) if t == 1 else (lambda: rng.getrandbits(32))
            self.tables.append([[fill() for _ in range(BLOCKS)] for _ in range(desc.bins)])

    def count(self, array, sort_pass):
        desc = self.desc
        counts = [[0] * desc.bins for _ in range(BLOCKS)]
        for index, key in enumerate(array):
            counts[min(BLOCKS - 1, index // desc.s)][desc.digit(key_code(key), sort_pass)] += 1
        return counts

    def settle_tables(self, pass_number, partials):
        desc = self.desc
        if pass_number >= desc.sort_passes:
            return
        cleared = self.tables[(pass_number + 2) % 3]
        for c in range(desc.bins):
            cleared[c] = [0] * BLOCKS
        target = self.tables[(pass_number + 1) % 3]
        for partial in partials:
            for (q, c), value in partial.items():
                target[c][q] = (target[c][q] + value) & 0xFFFFFFFF

    def encode(self):
        desc = self.desc
        array = []
        for i in range(desc.n):
            array.append(make_key(encode_centroid(self.centroids[i], desc.minimum, desc.scale), i))

        partials = []
        for q in range(desc.partitions):
            start, length = desc.block(q)
            partial = {}
            for key in array[start:start + length]:
                bin_index = (q, desc.digit(key_code(key), 1))
                partial[bin_index] = partial.get(bin_index, 0) + 1
            partials.append(partial)

        start, length = desc.block(desc.p)
        dut = Pass(0, kind="encode", keys=length)
        for j in range(0, length, 2):
            second = self.centroids[start + j + 1] if j + 1 < length else None
            dut.sectors.append(centroid_sector(self.centroids[start + j], second, self.rng))
        zero_share(dut, desc, 2)
        for j in range(length):
            dut.store(desc.key_base + 8 * (start + j), array[start + j])
        for (q, c), value in partials[desc.p].items():
            dut.add(desc.table_base + 1024 + 32 * c + 4 * q, value)

        self.settle_tables(0, partials)
        self.arrays.append(array)
        self.passes.append(dut)
        return dut

    def scatter(self, sort_pass, source, table, q):
        desc = self.desc
        pointers = []
        lower_bins = 0
        for c in range(desc.bins):
            pointers.append((lower_bins + sum(table[c][:q])) & 0xFFFFFFFF)
            lower_bins += sum(table[c])

        start, length = desc.block(q)
        keys = source[start:start + length]
        placed = []
        counts = {}
        for first in range(0, length, 4):
            group = keys[first:first + 4]
            digits = [desc.digit(key_code(key), sort_pass) for key in group]
            for slot, key in enumerate(group):
                rank = digits[:slot].count(digits[slot])
                index = pointers[digits[slot]] + rank
                placed.append((index, key))
                if sort_pass < desc.sort_passes:
                    bin_index = (min(BLOCKS - 1, index // desc.s), desc.digit(key_code(key), sort_pass + 1))
                    counts[bin_index] = counts.get(bin_index, 0) + 1
            for digit in digits:
                pointers[digit] += 1
        return keys, placed, counts

    def sort(self, sort_pass):
        desc = self.desc
        source = self.arrays[-1]
        table = [list(row) for row in self.tables[sort_pass % 3]]
        expected = self.count(source, sort_pass)
        for c in range(desc.bins):
            for q in range(BLOCKS):
                if table[c][q] != expected[q][c]:
                    raise AssertionError("table %d sector %d word %d holds %d, keys give %d"
                                         % (sort_pass % 3, c, q, table[c][q], expected[q][c]))

        result = [None] * desc.n
        partials = []
        dut = None
        for q in range(desc.partitions):
            keys, placed, counts = self.scatter(sort_pass, source, table, q)
            for index, key in placed:
                if not 0 <= index < desc.n or result[index] is not None:
                    raise AssertionError("pass %d puts a key on element %d twice or outside" % (sort_pass, index))
                result[index] = key
            partials.append(counts)
            if q == desc.p:
                dut = Pass(sort_pass, keys=len(keys))
                dut.sectors = [table_sector(table[c]) for c in range(desc.bins)]
                for first in range(0, len(keys), 4):
                    dut.sectors.append(key_sector(keys[first:first + 4], self.rng))
                if sort_pass < desc.sort_passes:
                    zero_share(dut, desc, (sort_pass + 2) % 3)
                out_base = desc.alt_base if sort_pass % 2 else desc.key_base
                for index, key in placed:
                    dut.store(out_base + 8 * index, key)
                for (block, c), value in counts.items():
                    dut.add(desc.table_base + 1024 * ((sort_pass + 1) % 3) + 32 * c + 4 * block, value)

        self.settle_tables(sort_pass, partials)
        self.arrays.append(result)
        self.passes.append(dut)
        return dut

    def run_sorts(self):
        self.encode()
        for sort_pass in range(1, self.desc.sort_passes + 1):
            self.sort(sort_pass)
        return self.passes

    def sorted_block(self):
        start, length = self.desc.block(self.desc.p)
        return self.arrays[-1][start:start + length]


# tree pass

class TreeTooDeep(Exception):
    pass


@dataclass
class Record:
    box: tuple
    ref: int
    code: int


@dataclass
class Node:
    level: int
    address: int
    origin: tuple
    exponents: tuple
    children: list
    quantized: list
    image: bytes


def axis_exponent(extent):
    sign, exponent, fraction = fp32_fields(extent)
    if exponent == 255:
        return 127
    if exponent == 0 or sign:
        return -128
    x = exponent - 127
    e = x - 7 if fraction <= 0x7F0000 else x - 6
    return max(-128, min(127, e))


def quantize_min(value, origin, e):
    difference = fp32_decode(tree_sub(value, origin, RD))
    if difference[0] == "nan":
        return 0
    if difference[0] == "inf":
        return 0 if difference[1] else 255
    if difference[2] <= 0:
        return 0
    scaled = difference[2] * pow2(-e)
    return min(255, scaled.numerator // scaled.denominator)


def quantize_max(value, origin, e):
    difference = fp32_decode(tree_sub(value, origin, RU))
    if difference[0] == "nan":
        return 255
    if difference[0] == "inf":
        return 0 if difference[1] else 255
    if difference[2] <= 0:
        return 0
    scaled = difference[2] * pow2(-e)
    return min(255, -(-scaled.numerator // scaled.denominator))


def box_bounds(boxes):
    low = [min((box[a] for box in boxes), key=order_key) for a in range(3)]
    high = [max((box[a + 3] for box in boxes), key=order_key) for a in range(3)]
    return tuple(low + high)


def node_image(origin, exponents, children, quantized):
    image = bytearray(128)
    struct.pack_into("<3I", image, 0, *origin)
    for a in range(3):
        image[12 + a] = exponents[a] & 0xFF
    image[15] = len(children)
    for i, child in enumerate(children):
        image[16 + 6 * i:22 + 6 * i] = bytes(quantized[i])
        struct.pack_into("<Q", image, 64 + 8 * i, child.ref)
    return bytes(image)


class Tree:
    def __init__(self, desc, counter_init):
        self.desc = desc
        self.counter_init = counter_init
        self.levels = [[] for _ in range(TREE_LEVELS)]
        self.prefixes = [0] * TREE_LEVELS
        self.written = [0] * TREE_LEVELS
        self.opened = set()
        self.nodes = []
        self.root = None

    def close(self, level):
        children = self.levels[level]
        self.levels[level] = []
        if len(children) == 1:
            return children[0]

        bounds = box_bounds([child.box for child in children])
        origin = bounds[:3]
        exponents = tuple(axis_exponent(tree_sub(bounds[a + 3], bounds[a], RU)) for a in range(3))
        quantized = []
        for child in children:
            low = [quantize_min(child.box[a], origin[a], exponents[a]) for a in range(3)]
            high = [quantize_max(child.box[a + 3], origin[a], exponents[a]) for a in range(3)]
            quantized.append(tuple(low + high))
        index = self.counter_init[level] + self.written[level]
        self.written[level] += 1
        address = (self.desc.node_base + 128 * index) & ADDR_MASK
        image = node_image(origin, exponents, children, quantized)
        self.nodes.append(Node(level, address, origin, exponents, list(children), quantized, image))
        return Record(bounds, address, children[0].code)

    def close_up(self, level):
        # the top level's node is not written when its parent would be level 16
        if level + 1 == TREE_LEVELS:
            raise TreeTooDeep()
        self.append(level + 1, self.close(level))

    def append(self, level, record):
        if not self.levels[level]:
            self.prefixes[level] = record.code >> (3 * (level + 1))
        self.levels[level].append(record)
        self.opened.add(level)
        if len(self.levels[level]) == TREE_FANOUT:
            self.close_up(level)

    def add_primitive(self, box, key):
        code = key_code(key)
        # empty levels are passed over, so a level under a full close that emptied it cannot hide a prefix change above
        for level in range(TREE_LEVELS):
            if self.levels[level] and self.prefixes[level] != code >> (3 * (level + 1)):
                self.close_up(level)
        self.append(0, Record(tuple(box), LEAF_FLAG | (key & 0xFFFFFFFF), code))

    def finish(self):
        for level in range(TREE_LEVELS):
            if not self.levels[level]:
                continue
            if not any(self.levels[level + 1:]):
                self.root = self.close(level)
                return self.root
            self.close_up(level)
        return None


def tree_pass(desc, primitives, counter_init):
    """primitives: (box, key) in Morton order, box as six fp32 patterns."""
    tree = Tree(desc, counter_init)
    dut = Pass(desc.tree_pass, kind="tree", keys=len(primitives))
    for box, key in primitives:
        dut.sectors.append(primitive_sector(box, key))
        tree.add_primitive(box, key)
    tree.finish()

    for node in tree.nodes:
        for m in range(16):
            dut.store(node.address + 8 * m, struct.unpack_from("<Q", node.image, 8 * m)[0])
    for level in sorted(tree.opened):
        dut.fadds[desc.counter_base + 8 * level] = desc.chunk_nodes
    if tree.root is not None:
        dut.root = (tree.root.ref, tree.root.box)
    return dut, tree


# case file summary

def summarize(path):
    passes = []
    notes = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            kind = words[0]
            if kind == "N":
                notes.append(" ".join(words[1:]))
            elif kind == "P":
                current = {"pass": int(words[1]), "S": 0, "E1": 0, "E2": 0, "E3": 0, "R": "-", "notes": notes}
                notes = []
            elif kind == "S":
                current["S"] += 1
            elif kind == "E":
                current["E" + words[1]] += 1
            elif kind == "R":
                current["R"] = words[1]
            elif kind == "W":
                passes.append(current)
                current = None

    print("%-5s %-6s %7s %8s %6s %6s %7s  %s" % ("pass", "kind", "sectors", "STORE64", "ADD32", "FADD", "cycles",
                                                 "root / notes"))
    totals = [0, 0, 0, 0, 0]
    for item in passes:
        kind = "encode" if item["pass"] == 0 else ("sort" if item["R"] == "-" else "tree")
        # rough: one sector a cycle, one drain word a cycle, four cycles a node, eight to fill and empty
        if kind == "tree":
            cycles = max(item["S"], item["E1"] // 4) + 8
        else:
            cycles = item["S"] + item["E2"] + 8
        extra = item["R"] if kind == "tree" else ""
        if item["notes"]:
            extra = (extra + " " + ", ".join(item["notes"])).strip()
        row = [item["S"], item["E1"], item["E2"], item["E3"], cycles]
        print("%-5d %-6s %7d %8d %6d %6d %7d  %s" % tuple([item["pass"], kind] + row + [extra]))
        totals = [total + value for total, value in zip(totals, row)]
    print("%-12s %7d %8d %6d %6d %7d  (%d passes)" % tuple(["total"] + totals + [len(passes)]))
    return passes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kookaburra-BVH reference model.")
    commands = parser.add_subparsers(dest="command", required=True)

    summary = commands.add_parser("summary", help="list the passes of case files with their sectors, requests "
                                    "and a rough cycle count at full rate")
    summary.add_argument("case", nargs="+")

    encode = commands.add_parser("encode", help="encode one centroid and print its Morton code")
    encode.add_argument("--min", nargs=3, default=["0", "0", "0"], metavar=("X", "Y", "Z"),
                        help="scene minimum, decimal or 0x fp32 pattern")
    encode.add_argument("--scale", nargs=3, type=int, default=[0, 0, 0], metavar=("SX", "SY", "SZ"))
    encode.add_argument("centroid", nargs=3, metavar="C", help="decimal or 0x fp32 pattern")

    args = parser.parse_args(argv)
    if args.command == "summary":
        for path in args.case:
            print(path)
            summarize(path)
        return 0

    def pattern(text):
        return int(text, 16) if text.lower().startswith("0x") else fp32_bits(float(text))

    centroid = [pattern(text) for text in args.centroid]
    minimum = [pattern(text) for text in getattr(args, "min")]
    axes = [encode_axis(centroid[a], minimum[a], args.scale[a]) for a in range(3)]
    print("x %d y %d z %d code %08x" % (axes[0], axes[1], axes[2], morton(*axes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
