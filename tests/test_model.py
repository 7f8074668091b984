#!/usr/bin/env python3

import math
import os
import random
import struct
import subprocess
import sys
import unittest
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import kookaburra_model as model  # noqa: E402
from kookaburra_model import RD, RNE, RU, fp32_bits, fp32_float  # noqa: E402


def exact(bits):
    decoded = model.fp32_decode(bits)
    assert decoded[0] == "num"
    return decoded[2]


def random_normal(rng, low=-40, high=40):
    return rng.getrandbits(1) << 31 | (127 + rng.randrange(low, high)) << 23 | rng.getrandbits(23)


def next_up(bits):
    if bits == 0x80000000 or bits == 0:
        return 0x00800000
    return bits - 1 if bits >> 31 else bits + 1


class Fp32Subtract(unittest.TestCase):
    def test_round_to_nearest_even_matches_float(self):
        # double rounding through binary64 is exact for one fp32 subtraction
        rng = random.Random(1)
        for _ in range(20000):
            a = random_normal(rng)
            b = random_normal(rng) if rng.random() < 0.7 else a ^ rng.getrandbits(3)
            expected = fp32_bits(fp32_float(a) - fp32_float(b))
            if expected & 0x7F800000 == 0:
                continue
            self.assertEqual(model.fp32_sub(a, b, RNE), expected, "%08x - %08x" % (a, b))

    def test_directed_rounding_brackets_exact_difference(self):
        rng = random.Random(2)
        for _ in range(5000):
            a = random_normal(rng)
            b = random_normal(rng)
            difference = exact(a) - exact(b)
            down = model.fp32_sub(a, b, RD)
            up = model.fp32_sub(a, b, RU)
            if difference == 0 or abs(difference) < Fraction(1, 1 << 126):
                continue
            self.assertLessEqual(exact(down), difference)
            self.assertGreaterEqual(exact(up), difference)
            if exact(down) == difference:
                self.assertEqual(down, up)
            else:
                self.assertEqual(exact(next_up(down)), exact(up))

    def test_ties(self):
        # 512 - 2^-16 lies halfway between 512 - 2^-15 and 512
        self.assertEqual(model.fp32_sub(0x43FFFFFF, fp32_bits(-(2.0 ** -16)), RNE), fp32_bits(512.0))
        self.assertEqual(model.fp32_sub(0x43FFFFFE, fp32_bits(-(2.0 ** -16)), RNE), 0x43FFFFFE)
        self.assertEqual(model.fp32_sub(fp32_bits(2.0 ** 24), fp32_bits(-1.0), RNE), fp32_bits(2.0 ** 24))
        self.assertEqual(model.fp32_sub(fp32_bits(2.0 ** 24 + 2), fp32_bits(-1.0), RNE), fp32_bits(2.0 ** 24 + 4))

    def test_specials(self):
        inf = model.POSITIVE_INF
        self.assertEqual(model.fp32_sub(inf, inf), model.CANONICAL_NAN)
        self.assertEqual(model.fp32_sub(inf, model.NEGATIVE_INF), inf)
        self.assertEqual(model.fp32_sub(fp32_bits(1.0), inf), model.NEGATIVE_INF)
        self.assertEqual(model.fp32_sub(model.MAX_FINITE, model.MAX_FINITE | 1 << 31, RNE), inf)
        self.assertEqual(model.fp32_sub(model.MAX_FINITE, model.MAX_FINITE | 1 << 31, RD), model.MAX_FINITE)
        self.assertEqual(model.fp32_sub(fp32_bits(1.0), fp32_bits(1.0), RNE), 0)
        self.assertEqual(model.fp32_sub(fp32_bits(1.0), fp32_bits(1.0), RD), 0x80000000)
        self.assertEqual(model.fp32_sub(0x80000000, 0, RNE), 0x80000000)

    def test_flush_to_zero(self):
        # subnormal result and subnormal input both become zero of their sign
        self.assertEqual(model.fp32_sub(0x00C00000, 0x00800000), 0)
        self.assertEqual(model.fp32_sub(0x00800000, 0x00C00000), 0x80000000)
        self.assertEqual(model.fp32_sub(0x00400000, 0x80800000), 0x00800000)
        self.assertEqual(model.fp32_sub(0x80000001, 0), 0x80000000)


class Encode(unittest.TestCase):
    def test_special_inputs_and_limits(self):
        cases = [
            (model.CANONICAL_NAN, 0, 0, 0),
            (0xFFC00000, 0, 0, 0),
            (model.POSITIVE_INF, 0, 0, 1023),
            (model.POSITIVE_INF, 0, -128, 1023),
            (model.NEGATIVE_INF, 0, 0, 0),
            (0x80000000, 0, 127, 0),
            (fp32_bits(-5.0), 0, 0, 0),
            (fp32_bits(1023.0), 0, 0, 1023),
            (0x447FFFFF, 0, 0, 1023),
            (fp32_bits(1024.0), 0, 0, 1023),
            (fp32_bits(1.0), 0, 0, 1),
            (0x3F7FFFFF, 0, 0, 0),
            (fp32_bits(1.0), 0, 10, 1023),
            (0x3F7FFFFF, 0, 10, 1023),
            (fp32_bits(1.0), 0, 9, 512),
            (fp32_bits(2.0), 0, -1, 1),
            (fp32_bits(1.0), 0, -1, 0),
            (model.MAX_FINITE, 0, -128, 0),
            (0x00C00000, 0x00800000, 127, 0),
            (0x01000000, 0x00800000, 127, 2),
            (0x00400000, 0x80000000, 127, 0),
            (0x00FFFFFF, 0x80000000, 127, 3),
            (0x43FFFFFF, fp32_bits(-(2.0 ** -16)), 0, 512),
        ]
        for centroid, minimum, scale, expected in cases:
            self.assertEqual(model.encode_axis(centroid, minimum, scale), expected,
                             "%08x - %08x at 2^%d" % (centroid, minimum, scale))

    def test_against_floor(self):
        rng = random.Random(3)
        for _ in range(5000):
            centroid = random_normal(rng, -12, 12)
            minimum = random_normal(rng, -12, 12)
            scale = rng.randrange(-20, 30)
            difference = model.fp32_sub(centroid, minimum)
            value = fp32_float(difference)
            expected = 0 if value <= 0 else min(1023, math.floor(Fraction(value) * model.pow2(scale)))
            self.assertEqual(model.encode_axis(centroid, minimum, scale), expected)

    def test_morton(self):
        self.assertEqual(model.morton(1, 0, 0), 4)
        self.assertEqual(model.morton(0, 1, 0), 2)
        self.assertEqual(model.morton(0, 0, 1), 1)
        self.assertEqual(model.morton(512, 0, 0), 1 << 29)
        self.assertEqual(model.morton(0, 0, 512), 1 << 27)
        self.assertEqual(model.morton(1023, 1023, 1023), (1 << 30) - 1)
        rng = random.Random(4)
        for _ in range(1000):
            axes = tuple(rng.randrange(1024) for _ in range(3))
            self.assertEqual(model.demorton(model.morton(*axes)), axes)


def scene(rng, count):
    return [tuple(fp32_bits(rng.uniform(-1.0, 1.0)) for _ in range(3)) for _ in range(count)]


def layouts():
    yield dict(n=300, s=40, p=3, partitions=8, radix_bits=5)
    yield dict(n=97, s=52, p=1, partitions=2, radix_bits=5)
    yield dict(n=35, s=36, p=0, partitions=1, radix_bits=5)
    yield dict(n=30, s=4, p=7, partitions=8, radix_bits=5)
    yield dict(n=37, s=8, p=5, partitions=6, radix_bits=5)
    yield dict(n=210, s=56, p=2, partitions=4, radix_bits=4)


class Sort(unittest.TestCase):
    def run_layout(self, layout, seed):
        rng = random.Random(seed)
        desc = model.Descriptor(minimum=(fp32_bits(-1.0),) * 3, scale=(9, 9, 9), **layout)
        centroids = scene(rng, desc.n)
        for i in range(0, desc.n, 7):
            centroids[i] = centroids[i // 2]
        build = model.Build(desc, centroids, rng)
        passes = build.run_sorts()
        return desc, build, passes

    def test_sorted_by_code_and_stable(self):
        for seed, layout in enumerate(layouts()):
            desc, build, passes = self.run_layout(layout, seed)
            keys = build.arrays[0]
            self.assertEqual(build.arrays[-1], sorted(keys, key=model.key_code))
            for sort_pass in range(1, desc.sort_passes + 1):
                previous = build.arrays[sort_pass - 1]
                self.assertEqual(build.arrays[sort_pass],
                                 sorted(previous, key=lambda key: desc.digit(model.key_code(key), sort_pass)))

    def test_requests_of_each_pass(self):
        for seed, layout in enumerate(layouts()):
            desc, build, passes = self.run_layout(layout, seed)
            start, length = desc.block(desc.p)
            shares = sum(1 for c in range(desc.bins) if c % desc.partitions == desc.p)
            self.assertEqual(len(passes), desc.sort_passes + 1)
            for build_pass in passes:
                k = build_pass.number
                zeros = [a for a, d in build_pass.stores.items()
                         if desc.table_base <= a < desc.table_base + 3 * 1024]
                if k < desc.sort_passes:
                    self.assertEqual(len(zeros), 4 * shares)
                    self.assertTrue(all(build_pass.stores[a] == 0 for a in zeros))
                    self.assertTrue(all((a - desc.table_base) // 1024 == (k + 2) % 3 for a in zeros))
                    self.assertEqual(sum(build_pass.adds.values()), length)
                    self.assertTrue(all((a - desc.table_base) // 1024 == (k + 1) % 3 for a in build_pass.adds))
                else:
                    self.assertEqual(zeros, [])
                    self.assertEqual(build_pass.adds, {})
                self.assertEqual(len(build_pass.stores) - len(zeros), length)
                sectors = (length + 1) // 2 if k == 0 else desc.bins + (length + 3) // 4
                self.assertEqual(len(build_pass.sectors), sectors)

            # every key store agrees with the whole array after its pass
            for build_pass in passes:
                k = build_pass.number
                out_base = desc.alt_base if k % 2 else desc.key_base
                for address, data in build_pass.stores.items():
                    if not desc.table_base <= address < desc.table_base + 3 * 1024:
                        self.assertEqual(data, build.arrays[k][(address - out_base) // 8])

    def test_all_partitions_add_up(self):
        for seed, layout in enumerate(layouts()):
            desc, _, _ = self.run_layout(layout, seed)
            totals = {}
            for p in range(desc.partitions):
                other = dict(layout, p=p)
                _, _, passes = self.run_layout(other, seed)
                for build_pass in passes:
                    for address, value in build_pass.adds.items():
                        slot = (build_pass.number, address)
                        totals[slot] = totals.get(slot, 0) + value
            for (number, address), value in totals.items():
                self.assertGreater(value, 0)
            per_pass = {}
            for (number, address), value in totals.items():
                per_pass[number] = per_pass.get(number, 0) + value
            for number in range(desc.sort_passes):
                self.assertEqual(per_pass.get(number, 0), desc.n)

    def test_bad_table_is_caught(self):
        rng = random.Random(9)
        desc = model.Descriptor(n=40, s=20, p=0, partitions=2)
        build = model.Build(desc, scene(rng, 40), rng)
        build.encode()
        build.tables[1][0][0] += 1
        with self.assertRaises(AssertionError):
            build.sort(1)

    def test_id(self):
        self.assertEqual(model.ID_VALUE, 0x4B420301)
        self.assertEqual((model.ISSUE, model.REVISION), (0x03, 0x01))

    def test_refused_descriptors(self):
        for values in (dict(n=10, s=6, p=0, partitions=2), dict(n=10, s=8, p=2, partitions=2),
                       dict(n=17, s=8, p=0, partitions=2), dict(n=4, s=4, p=0, partitions=9)):
            with self.assertRaises(ValueError):
                model.Descriptor(**values).validate()


def decode_node(image):
    origin = struct.unpack_from("<3I", image, 0)
    exponents = tuple(struct.unpack_from("<3b", image, 12))
    count = image[15]
    quantized = [tuple(image[16 + 6 * i:22 + 6 * i]) for i in range(count)]
    refs = [struct.unpack_from("<Q", image, 64 + 8 * i)[0] for i in range(count)]
    return origin, exponents, count, quantized, refs


def tree_for(codes, seed, chunk_nodes=4):
    rng = random.Random(seed)
    codes = sorted(codes)
    desc = model.Descriptor(n=len(codes), s=4 * ((len(codes) + 3) // 4), p=0, partitions=1, chunk_nodes=chunk_nodes)
    counters = [rng.randrange(1 << 20) for _ in range(model.TREE_LEVELS)]
    primitives = []
    for index, code in enumerate(codes):
        point = [axis * 0.25 - 100.0 for axis in model.demorton(code)]
        low = [fp32_bits(v - rng.uniform(0, 3.0)) for v in point]
        high = [fp32_bits(v + rng.uniform(0, 3.0)) for v in point]
        primitives.append((tuple(low + high), model.make_key(code, index * 3 + 1)))
    build_pass, tree = model.tree_pass(desc, primitives, counters)
    return desc, counters, primitives, build_pass, tree


def tree_code_sets():
    rng = random.Random(5)
    yield [rng.getrandbits(30) for _ in range(300)]
    yield [8 * i for i in range(70)]
    yield [7] * 200 + [rng.getrandbits(30) for _ in range(50)]
    yield [(rng.getrandbits(30) & ~0x3F) | rng.getrandbits(2) for _ in range(200)]
    yield [5]
    yield [3, 3]
    yield [0, 1 << 29]


class TreeChecks:
    def check_tree(self, desc, counters, primitives, build_pass, tree, ordered=True):
        if not primitives:
            self.assertIsNone(build_pass.root)
            return
        nodes = {node.address: node for node in tree.nodes}
        boxes = {key & 0xFFFFFFFF: box for box, key in primitives}
        codes_by_index = {key & 0xFFFFFFFF: model.key_code(key) for box, key in primitives}
        if ordered:
            self.assertEqual([model.key_code(key) for box, key in primitives],
                             sorted(model.key_code(key) for box, key in primitives))

        # every primitive exactly once under the root
        leaves = []
        pending = [tree.root.ref]
        while pending:
            ref = pending.pop()
            if ref >> 63:
                leaves.append(ref & 0xFFFFFFFF)
            else:
                pending += [child.ref for child in nodes[ref].children]
        self.assertEqual(sorted(leaves), sorted(boxes))
        self.assertEqual(len(leaves), len(primitives))

        root_box = model.box_bounds(list(boxes.values()))
        self.assertEqual(build_pass.root, (tree.root.ref, root_box))
        self.assertEqual(len(build_pass.stores), 16 * len(tree.nodes))
        self.assertEqual(set(build_pass.fadds),
                         {desc.counter_base + 8 * level for level in tree.opened})

        for level in range(model.TREE_LEVELS):
            mine = [node for node in tree.nodes if node.level == level]
            self.assertEqual([node.address for node in mine],
                             [desc.node_base + 128 * (counters[level] + i) for i in range(len(mine))])
        for node in tree.nodes:
            self.check_node(node, nodes, codes_by_index, build_pass)

    def check_node(self, node, nodes, codes_by_index, build_pass):
        self.assertTrue(2 <= len(node.children) <= 8)
        image = b"".join(struct.pack("<Q", build_pass.stores[node.address + 8 * m]) for m in range(16))
        origin, exponents, count, quantized, refs = decode_node(image)
        self.assertEqual(origin, node.origin)
        self.assertEqual(count, len(node.children))
        self.assertEqual(refs, [child.ref for child in node.children])
        self.assertEqual(image[16 + 6 * count:64], bytes(48 - 6 * count))
        self.assertEqual(image[64 + 8 * count:], bytes(64 - 8 * count))

        # children share the level's prefix
        under = []
        pending = [child.ref for child in node.children]
        while pending:
            ref = pending.pop()
            if ref >> 63:
                under.append(codes_by_index[ref & 0xFFFFFFFF])
            else:
                pending += [child.ref for child in nodes[ref].children]
        self.assertEqual(len({code >> (3 * (node.level + 1)) for code in under}), 1)

        # each axis scale spans the node and each quantized box holds its child
        for a in range(3):
            step = model.pow2(exponents[a])
            low = exact(node.origin[a])
            high = max(exact(child.box[a + 3]) for child in node.children)
            self.assertGreaterEqual(255 * step, high - low)

            # an extent that rounds up to infinity takes the largest exponent, however loose
            if exponents[a] > -128 and exponents[a] != 127:
                self.assertLess(255 * step / 2, high - low)
        for child, box in zip(node.children, quantized):
            for a in range(3):
                step = model.pow2(exponents[a])
                self.assertLessEqual(exact(node.origin[a]) + box[a] * step, exact(child.box[a]))
                self.assertGreaterEqual(exact(node.origin[a]) + box[a + 3] * step, exact(child.box[a + 3]))



class TreeBuild(TreeChecks, unittest.TestCase):
    def test_structure(self):
        for seed, codes in enumerate(tree_code_sets()):
            self.check_tree(*tree_for(codes, seed))

    def test_axis_exponent(self):
        rng = random.Random(6)
        for _ in range(3000):
            extent = random_normal(rng, -120, 120) & 0x7FFFFFFF
            e = -200
            while 255 * model.pow2(e) < exact(extent):
                e += 1
            self.assertEqual(model.axis_exponent(extent), max(-128, min(127, e)), "%08x" % extent)
        self.assertEqual(model.axis_exponent(0), -128)
        self.assertEqual(model.axis_exponent(model.POSITIVE_INF), 127)
        self.assertEqual(model.axis_exponent(model.CANONICAL_NAN), 127)

    def test_sparse_codes_write_no_level0_node(self):
        _, _, _, _, tree = tree_for([8 * i for i in range(64)], 7)
        self.assertEqual({node.level for node in tree.nodes}, {1, 2})

    def test_top_change_closes_every_level(self):
        codes = []
        prefix = 0
        for level in range(8, -1, -1):
            codes += [prefix, prefix | 1 << (3 * level)]
            prefix |= 1 << (3 * level + 1)
        tree = model.Tree(model.Descriptor(n=64, s=64, p=0, partitions=1), [0] * model.TREE_LEVELS)
        box = (fp32_bits(0.0),) * 3 + (fp32_bits(1.0),) * 3
        for index, code in enumerate(codes):
            tree.add_primitive(box, model.make_key(code, index))
        self.assertEqual(sum(1 for level in tree.levels[:9] if level), 9)
        before = len(tree.nodes)
        tree.add_primitive(box, model.make_key(1 << 29, 99))
        self.assertEqual(len(tree.nodes) - before, 9)
        self.assertEqual(sum(1 for level in tree.levels[:9] if level), 1)

    def test_empty_block(self):
        desc = model.Descriptor(n=8, s=8, p=1, partitions=2)
        build_pass, tree = model.tree_pass(desc, [], [0] * model.TREE_LEVELS)
        self.assertIsNone(build_pass.root)
        self.assertEqual(build_pass.stores, {})
        self.assertEqual(build_pass.fadds, {})


MINUS_TINY = 0x80400000
PLUS_TINY = 0x00400000


def unflushed(bits):
    return Fraction(fp32_float(bits))


def tiny_plane(rng):
    exponent = rng.choice((0, 0, 1, 2, 3))
    fraction = rng.getrandbits(23) if rng.random() < 0.9 else 0
    return rng.getrandbits(1) << 31 | exponent << 23 | fraction


def tiny_box(rng):
    axes = [sorted((tiny_plane(rng), tiny_plane(rng)), key=model.order_key) for _ in range(3)]
    return tuple(low for low, _ in axes) + tuple(high for _, high in axes)


class TreeSubnormals(unittest.TestCase):
    def test_tree_subtraction(self):
        cases = [
            # subnormal plane, lowered for a minimum and raised for a maximum
            (PLUS_TINY, 0, RD, 0x80000000),
            (PLUS_TINY, 0, RU, 0x00800000),
            (MINUS_TINY, 0, RD, 0x80800000),
            (MINUS_TINY, 0, RU, 0x80000000),
            # subnormal origin, raised for a minimum and lowered for a maximum
            (0, PLUS_TINY, RD, 0x80800000),
            (0, PLUS_TINY, RU, 0x00000000),
            (0, MINUS_TINY, RD, 0x00000000),
            (0, MINUS_TINY, RU, 0x00800000),
            # nonzero difference below 2^-126
            (0x00C00000, 0x00800000, RD, 0x00000000),
            (0x00C00000, 0x00800000, RU, 0x00800000),
            (0x00800000, 0x00C00000, RD, 0x80800000),
            (0x00800000, 0x00C00000, RU, 0x80000000),
            # exact zero takes the sign of the rounding mode
            (0x00800000, 0x00800000, RD, 0x80000000),
            # both subnormal
            (PLUS_TINY, PLUS_TINY, RU, 0x00800000),
            (PLUS_TINY, PLUS_TINY, RD, 0x80800000),
            # the other operand normal or special
            (fp32_bits(-1.0), MINUS_TINY, RD, 0xBF800000),
            (fp32_bits(-1.0), MINUS_TINY, RU, 0xBF7FFFFF),
            (model.POSITIVE_INF, PLUS_TINY, RD, model.POSITIVE_INF),
            (PLUS_TINY, model.CANONICAL_NAN, RU, model.CANONICAL_NAN),
        ]
        for value, origin, mode, expected in cases:
            self.assertEqual(model.tree_sub(value, origin, mode), expected,
                             "%08x - %08x mode %d" % (value, origin, mode))

    def test_tree_subtraction_brackets_exact_difference(self):
        rng = random.Random(10)
        for _ in range(5000):
            value = tiny_plane(rng)
            origin = tiny_plane(rng) if rng.random() < 0.8 else random_normal(rng, -126, -100)
            difference = unflushed(value) - unflushed(origin)
            self.assertLessEqual(unflushed(model.tree_sub(value, origin, RD)), difference)
            self.assertGreaterEqual(unflushed(model.tree_sub(value, origin, RU)), difference)

    def node(self, first, second):
        desc = model.Descriptor(n=2, s=4, p=0, partitions=1, chunk_nodes=4)
        primitives = [(first, model.make_key(0x12345, 0)), (second, model.make_key(0x12345, 1))]
        build_pass, tree = model.tree_pass(desc, primitives, [0] * model.TREE_LEVELS)
        self.assertEqual(len(tree.nodes), 1)
        address = tree.nodes[0].address
        image = b"".join(struct.pack("<Q", build_pass.stores[address + 8 * m]) for m in range(16))
        origin, exponents, count, quantized, _ = decode_node(image)
        self.assertEqual(count, 2)

        # every decoded box holds its child's box
        for box, child in zip((first, second), quantized):
            for a in range(3):
                step = model.pow2(exponents[a])
                low = unflushed(origin[a]) + child[a] * step
                high = unflushed(origin[a]) + child[a + 3] * step
                where = "axis %d of %s in %s" % (a, " ".join("%08x" % plane for plane in box), quantized)
                self.assertLessEqual(low, unflushed(box[a]), where)
                self.assertGreaterEqual(high, unflushed(box[a + 3]), where)
        return exponents, quantized

    def test_planes_either_side_of_zero(self):
        exponents, quantized = self.node((MINUS_TINY,) * 6, (PLUS_TINY,) * 6)
        self.assertEqual(exponents, (-128,) * 3)
        self.assertEqual(quantized, [(0,) * 3 + (4,) * 3, (0,) * 3 + (8,) * 3])

    def test_subnormal_child_of_normal_origin(self):
        exponents, quantized = self.node((fp32_bits(-1.0),) * 6, (MINUS_TINY,) * 6)
        self.assertEqual(exponents, (-7,) * 3)
        self.assertEqual(quantized, [(0,) * 6, (127,) * 3 + (128,) * 3])

    def test_extent_above_subnormal_origin(self):
        # the maximum lies 257 * 2^-128 above the origin, and only 255 * 2^-128 above the origin flushed
        exponents, quantized = self.node((MINUS_TINY,) * 6, (fp32_bits(255 * 2.0 ** -128),) * 6)
        self.assertEqual(exponents, (-127,) * 3)
        self.assertEqual(quantized, [(0,) * 3 + (2,) * 3, (127,) * 3 + (130,) * 3])

    def test_random_planes_near_zero(self):
        rng = random.Random(11)
        for _ in range(300):
            self.node(tiny_box(rng), tiny_box(rng))


class CaseTrees(TreeChecks, unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        import gen_cases
        captured = []
        original = model.tree_pass

        def capture(desc, primitives, counters):
            build_pass, tree = original(desc, primitives, counters)
            captured.append((desc, counters, primitives, build_pass, tree))
            return build_pass, tree

        model.tree_pass = capture
        try:
            cls.trees = {}
            for name in ("build", "build_p1", "blocks", "tree_sparse", "tree_deep"):
                captured.clear()
                gen_cases.CASES[name]()
                cls.trees[name] = list(captured)
        finally:
            model.tree_pass = original

    def test_structure(self):
        unsorted = {("tree_deep", 2), ("tree_deep", 3)}
        for name, trees in self.trees.items():
            for index, item in enumerate(trees):
                with self.subTest(case=name, keys=len(item[2])):
                    self.check_tree(*item, ordered=(name, index) not in unsorted)

    def test_shapes(self):
        sparse, cascade, _, huge = self.trees["tree_sparse"]
        self.assertNotIn(0, {node.level for node in sparse[4].nodes})

        desc, counters, primitives, _, _ = cascade
        tree = model.Tree(desc, counters)
        for box, key in primitives:
            if model.key_code(key) >> 29:
                self.assertEqual(sum(1 for level in tree.levels[:9] if level), 9)
                break
            tree.add_primitive(box, key)
        else:
            self.fail("no code with bit 29 set in the cascade")

        self.assertIn(127, {e for node in huge[4].nodes for e in node.exponents})

        deep, fill, spare, second = self.trees["tree_deep"]
        self.assertGreaterEqual(max(node.level for node in deep[4].nodes), 4)
        self.assertTrue(any(len(node.children) == 8 for node in deep[4].nodes + fill[4].nodes))
        self.assertEqual((deep[0].chunk_nodes, fill[0].chunk_nodes), (1, 2))

        # the first unsorted tree leaves a level-10 chunk unused, the second needs two of its own
        self.assertEqual((spare[0].chunk_nodes, second[0].chunk_nodes), (2, 1))
        self.assertEqual(sum(1 for node in spare[4].nodes if node.level == 10), 1)
        self.assertGreaterEqual(sum(1 for node in second[4].nodes if node.level == 10), 2)
        self.assertIn(None, [item[3].root for item in self.trees["blocks"]])


class CaseFiles(unittest.TestCase):
    def test_generator_reproduces_committed_cases(self):
        result = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_pass_shapes(self):
        import gen_cases

        # other checks keep their own inputs in the same folder
        for name in sorted(name + ".txt" for name in gen_cases.CASES):
            with open(os.path.join(HERE, "cases", name)) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[0], "# generated by tests/gen_cases.py from the reference model; do not edit")
            keys = None
            sectors = None
            for line in lines[1:]:
                fields = line.split()
                if fields[0] == "N" and fields[1] == "keys":
                    keys = int(fields[2])
                elif fields[0] == "P":
                    number = int(fields[1])
                    sectors = 0
                elif fields[0] == "S":
                    self.assertEqual(len(fields[1]), 64)
                    sectors += 1
                elif fields[0] == "E":
                    self.assertIn(fields[1], "123")
                    self.assertEqual((len(fields[2]), len(fields[3])), (11, 16))
                elif fields[0] == "W":
                    bins = 1 << gen_cases.RADIX_BITS
                    tree = -(-model.CODE_BITS // gen_cases.RADIX_BITS) + 1
                    expected = {0: (keys + 1) // 2, tree: keys}.get(number, bins + (keys + 3) // 4)
                    self.assertEqual(sectors, expected, "%s pass %d" % (name, number))


if __name__ == "__main__":
    unittest.main()
