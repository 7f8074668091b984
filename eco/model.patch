--- a/model/kookaburra_model.py
+++ b/model/kookaburra_model.py
@@ -29,7 +29,7 @@
 
 # ID: block code, base-layer issue, metal revision
 ISSUE = 0x03
-REVISION = 0x01
+REVISION = 0x02
 ID_VALUE = 0x4B42 << 16 | ISSUE << 8 | REVISION
 
 REGISTER_OFFSETS = {
@@ -356,11 +356,12 @@
 # Every partition of the build is run, so that the table and key sectors streamed to
 # partition p are what memory holds. Only partition p's requests are expected.
 class Build:
-    def __init__(self, desc, centroids, rng):
+    def __init__(self, desc, centroids, rng, tables=None, revision=REVISION):
         desc.validate()
         self.desc = desc
         self.rng = rng
         self.centroids = centroids
+        self.revision = revision
         self.passes = []
         self.arrays = []
 
@@ -370,6 +371,15 @@
             fill = (lambda: 0) if t == 1 else (lambda: rng.getrandbits(32))
             self.tables.append([[fill() for _ in range(BLOCKS)] for _ in range(desc.bins)])
 
+        # A build that the driver starts without zeroing table 1 finds the tables that the last
+        # build left. The draws above are made all the same, so the rest of a case does not move.
+        if tables is not None:
+            self.tables = [[list(row) for row in table] for table in tables]
+
+    def zeroes(self, pass_number):
+        last = self.desc.sort_passes
+        return pass_number < last or (pass_number == last and self.revision >= 2)
+
     def count(self, array, sort_pass):
         desc = self.desc
         counts = [[0] * desc.bins for _ in range(BLOCKS)]
@@ -379,11 +389,12 @@
 
     def settle_tables(self, pass_number, partials):
         desc = self.desc
+        if self.zeroes(pass_number):
+            cleared = self.tables[(pass_number + 2) % 3]
+            for c in range(desc.bins):
+                cleared[c] = [0] * BLOCKS
         if pass_number >= desc.sort_passes:
             return
-        cleared = self.tables[(pass_number + 2) % 3]
-        for c in range(desc.bins):
-            cleared[c] = [0] * BLOCKS
         target = self.tables[(pass_number + 1) % 3]
         for partial in partials:
             for (q, c), value in partial.items():
@@ -472,7 +483,7 @@
                 dut.sectors = [table_sector(table[c]) for c in range(desc.bins)]
                 for first in range(0, len(keys), 4):
                     dut.sectors.append(key_sector(keys[first:first + 4], self.rng))
-                if sort_pass < desc.sort_passes:
+                if self.zeroes(sort_pass):
                     zero_share(dut, desc, (sort_pass + 2) % 3)
                 out_base = desc.alt_base if sort_pass % 2 else desc.key_base
                 for index, key in placed:
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -103,16 +103,19 @@
     return [rng.randrange(1 << 16) * 4 + rng.randrange(4) for _ in range(model.TREE_LEVELS)]
 
 
-def full_build(writer, rng, desc, centroids, tree=False, box_size=1.0, notes=(), last_pass=None):
+def full_build(writer, rng, desc, centroids, tree=False, box_size=1.0, notes=(), last_pass=None, tables=None):
     counters = counter_values(rng) if tree else None
+    if tables is not None:
+        notes = list(notes) + [("table1", "kept")]
     writer.build(desc, desc.block(desc.p)[1], counters, notes)
-    build = model.Build(desc, centroids, rng)
+    build = model.Build(desc, centroids, rng, tables)
     for build_pass in build.run_sorts():
         if last_pass is None or build_pass.number <= last_pass:
             writer.add_pass(build_pass)
     if tree:
         primitives = [(box_around(rng, centroids[key & 0xFFFFFFFF], box_size), key) for key in build.sorted_block()]
         writer.add_pass(model.tree_pass(desc, primitives, counters)[0])
+    return build
 
 
 def tree_build(writer, rng, desc, codes, notes=(), boxes=None, ordered=True):
@@ -150,16 +153,19 @@
 
     # Both blocks are large enough that every drain visits the same words, so the drain is
     # fixed overhead and the difference between the builds is the keys' own cost.
+    # Table 1 is zeroed by the driver before the first build only. Every later build takes the
+    # tables that the build before it left.
+    tables = None
     for s in (2048, 4096):
         desc = descriptor(n=8 * s, s=s, p=3, partitions=8, minimum=minimum, scale=(5, 5, 5))
-        full_build(writer, rng, desc, uniform_scene(rng, desc.n, -10.0, 10.0))
+        tables = full_build(writer, rng, desc, uniform_scene(rng, desc.n, -10.0, 10.0), tables=tables).tables
 
     # power window build
     # Sort pass 3 of 6,144 keys streams keys for 1,536 cycles, room for the power window and its margins.
     # The build stops after that pass, because later passes add run time and nothing to the window.
     s = 6144
     desc = descriptor(n=8 * s, s=s, p=3, partitions=8, minimum=minimum, scale=(5, 5, 5))
-    full_build(writer, rng, desc, uniform_scene(rng, desc.n, -10.0, 10.0), last_pass=3)
+    full_build(writer, rng, desc, uniform_scene(rng, desc.n, -10.0, 10.0), last_pass=3, tables=tables)
     return writer
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -187,14 +187,15 @@
                 k = build_pass.number
                 zeros = [a for a, d in build_pass.stores.items()
                          if desc.table_base <= a < desc.table_base + 3 * 1024]
+                self.assertEqual(len(zeros), 4 * shares)
+                self.assertTrue(all(build_pass.stores[a] == 0 for a in zeros))
+                self.assertTrue(all((a - desc.table_base) // 1024 == (k + 2) % 3 for a in zeros))
+                self.assertEqual(sorted((a - desc.table_base) % 1024 // 32 for a in zeros),
+                                 sorted(4 * [c for c in range(desc.bins) if c % desc.partitions == desc.p]))
                 if k < desc.sort_passes:
-                    self.assertEqual(len(zeros), 4 * shares)
-                    self.assertTrue(all(build_pass.stores[a] == 0 for a in zeros))
-                    self.assertTrue(all((a - desc.table_base) // 1024 == (k + 2) % 3 for a in zeros))
                     self.assertEqual(sum(build_pass.adds.values()), length)
                     self.assertTrue(all((a - desc.table_base) // 1024 == (k + 1) % 3 for a in build_pass.adds))
                 else:
-                    self.assertEqual(zeros, [])
                     self.assertEqual(build_pass.adds, {})
                 self.assertEqual(len(build_pass.stores) - len(zeros), length)
                 sectors = (length + 1) // 2 if k == 0 else desc.bins + (length + 3) // 4
@@ -237,8 +238,48 @@
             build.sort(1)
 
     def test_id(self):
-        self.assertEqual(model.ID_VALUE, 0x4B420301)
-        self.assertEqual((model.ISSUE, model.REVISION), (0x03, 0x01))
+        self.assertEqual(model.ID_VALUE, 0x4B420302)
+        self.assertEqual((model.ISSUE, model.REVISION), (0x03, 0x02))
+
+    def test_complete_build_leaves_table_1_zero(self):
+        for revision in (0x01, 0x02):
+            for seed, layout in enumerate(layouts()):
+                rng = random.Random(seed)
+                desc = model.Descriptor(minimum=(fp32_bits(-1.0),) * 3, scale=(9, 9, 9), **layout)
+                build = model.Build(desc, scene(rng, desc.n), rng, revision=revision)
+                build.run_sorts()
+                zero = all(word == 0 for sector in build.tables[1] for word in sector)
+                # at 32 bins pass 5 zeroes table 1 after the last add into it
+                self.assertEqual(zero, revision >= 2 or desc.sort_passes % 3 == 0, (revision, layout))
+
+    def second_build(self, first, revision, seed):
+        desc = model.Descriptor(n=150, s=40, p=2, partitions=4, radix_bits=4, minimum=(fp32_bits(-1.0),) * 3,
+                                scale=(9, 9, 9))
+        centroids = scene(random.Random(seed), desc.n)
+        kept = model.Build(desc, centroids, random.Random(seed + 1), tables=first.tables, revision=revision)
+        zeroed = model.Build(desc, centroids, random.Random(seed + 1), revision=revision)
+        return kept, zeroed
+
+    def test_second_build_without_zeroing(self):
+        for seed, layout in enumerate(layouts()):
+            if layout["radix_bits"] != 4:
+                continue
+            rng = random.Random(seed)
+            desc = model.Descriptor(minimum=(fp32_bits(-1.0),) * 3, scale=(9, 9, 9), **layout)
+            first = model.Build(desc, scene(rng, desc.n), rng)
+            first.run_sorts()
+            kept, zeroed = self.second_build(first, 0x02, seed)
+            for one, other in zip(kept.run_sorts(), zeroed.run_sorts()):
+                self.assertEqual(one.sectors, other.sectors)
+                self.assertEqual(one.expected(), other.expected())
+
+            # revision 0x01 leaves pass 6's counts in table 1, and sort pass 1 then reads them
+            first = model.Build(desc, scene(random.Random(seed), desc.n), random.Random(seed), revision=0x01)
+            first.run_sorts()
+            kept, _ = self.second_build(first, 0x01, seed)
+            kept.encode()
+            with self.assertRaises(AssertionError):
+                kept.sort(1)
 
     def test_refused_descriptors(self):
         for values in (dict(n=10, s=6, p=0, partitions=2), dict(n=10, s=8, p=2, partitions=2),
