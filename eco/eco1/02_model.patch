diff -ruN a/model/ffd_model/decoder.py b/model/ffd_model/decoder.py
--- a/model/ffd_model/decoder.py
+++ b/model/ffd_model/decoder.py
@@ -79,12 +79,21 @@
             raw -= 1
     value = raw & MASK64
     if desc.op == DELTA:
-        if desc.ftype in (UINT32, INT32):
+        if desc.ftype == UINT32:
+            return value & MASK32
+        if desc.ftype == INT32:
             return sign_extend(value, 32) & MASK64
         return value
     return pack(desc.ftype, value)
 
 
+def add(desc, previous, addend):
+    """Increment or delta. A uint32 wraps in the low word, and the upper word of the entry stays."""
+    if desc.ftype == UINT32:
+        return (previous & (MASK64 ^ MASK32)) | ((previous + addend) & MASK32)
+    return (previous + addend) & MASK64
+
+
 def string_wire(desc, data):
     """Sixteen characters of a string field, or None for null."""
     if desc.nullable:
@@ -291,7 +300,7 @@
             if previous.empty:
                 return empty_case()
             if op == INCREMENT:
-                value = (previous.value + 1) & MASK64
+                value = add(desc, previous.value, 1)
                 self.store(desc, value, False)
                 return value, None
             return previous.value, None
@@ -300,7 +309,7 @@
                 return "null", None
             if previous.empty:
                 return None, ERR_EMPTY_PREVIOUS
-            value = (previous.value + wire) & MASK64
+            value = add(desc, previous.value, wire)
             self.store(desc, value, False)
             return value, None
         raise ValueError(f"operator {op}")
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -608,9 +608,88 @@
                  descriptors[slot_of(INT64, DELTA, False)], descriptors[slot_of(UINT64, INCREMENT, True)]):
         writer.read_entry(False, desc.bank, desc.entry)
     status_check(p3)
+
+    wrap_phases(case, rng)
     return case
 
 
+# Increments and deltas near the ends of each type, on keys that the next group
+# reads again (the bypass), or the second, third or fourth group after (the
+# forwarding and the bank). Lane j of a group uses bank j, and its type is the
+# same in every group, so each template is eight groups of eight.
+WRAP_TYPES = (UINT32, UINT32, UINT32, UINT32, INT32, UINT64, INT64, UINT32)
+
+
+def wrap_op(lane, group):
+    if lane == 0:
+        return INCREMENT
+    if lane in (1, 3):
+        return DELTA
+    return (INCREMENT, DELTA)[(lane + group) % 2]
+
+
+def wrap_template(index, distance):
+    descriptors = []
+    for group in range(8):
+        for lane in range(8):
+            entry = 64 + 8 * (distance - 1) + group % distance
+            descriptors.append(Descriptor(WRAP_TYPES[lane], wrap_op(lane, group), lane == 3, lane, entry))
+    return Template(index, 40 + index, 8 * (distance + 1), descriptors)
+
+
+def near_top(rng, ftype):
+    """A value a few steps below the point where the type wraps or carries."""
+    step = rng.randint(0, 5)
+    if ftype == UINT32:
+        return (rng.choice((0, 0, 3, 0xABCD)) << 32) | (0xFFFF_FFFF - step)
+    if ftype == INT32:
+        return rng.choice((0x7FFF_FFFF, 0xFFFF_FFFF, MASK64)) - step
+    if ftype == UINT64:
+        return rng.choice((0xFFFF_FFFF, MASK64)) - step
+    return rng.choice((0xFFFF_FFFF, (1 << 63) - 1, MASK64)) - step
+
+
+def wrap_value(rng, desc, first_use):
+    if desc.op == INCREMENT:
+        if not first_use or rng.random() < 0.4:
+            return ABSENT
+        low, high = type_range(desc)
+        return high - rng.randint(0, 5)
+    if desc.nullable and rng.random() < 0.15:
+        return NULL
+    low, high = type_range(desc)
+    pick = rng.random()
+    if pick < 0.4:
+        return rng.randint(high - (1 << 20), high)
+    if pick < 0.8:
+        return rng.randint(low, low + (1 << 20))
+    return rng.randint(-300, 300)
+
+
+def wrap_phases(case, rng):
+    templates = [wrap_template(index, distance) for index, distance in zip(range(2, 6), range(1, 5))]
+    p4 = case.phase()
+    writer = ConfigWriter(p4)
+    for template in templates:
+        writer.load_template(template)
+    writer.load_keys(templates, lambda desc: (near_top(rng, desc.ftype), False))
+    for number in range(12):
+        template = templates[number % 4]
+        values = []
+        seen = set()
+        for desc in template.descriptors:
+            values.append(wrap_value(rng, desc, desc.key not in seen))
+            seen.add(desc.key)
+        p4.send(encode_message(template.descriptors, values, template_id=template.template_id))
+
+    p5 = case.phase()
+    writer = ConfigWriter(p5)
+    for template in templates:
+        for lane in (0, 1, 2, 3, 7):
+            writer.read_entry(False, lane, template.descriptors[lane].entry)
+    status_check(p5)
+
+
 # strings
 
 def gen_strings(rng):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -62,7 +62,7 @@
             with self.subTest(desc=str(desc), value=value):
                 self.assertEqual(field_bytes(desc, value).hex(), wire)
                 expected = value & MASK64
-                if desc.ftype == UINT32 and desc.op != DELTA:
+                if desc.ftype == UINT32:
                     expected &= 0xFFFFFFFF
                 self.assertEqual(integer_wire(desc, bytes.fromhex(wire)), expected)
 
@@ -132,14 +132,35 @@
             self.assertTrue(message.records[-1].last)
 
     def test_examples_from_operator_section(self):
-        # 0xFFFF_FFFF + 1 of a uint32 increment carries into the upper word
+        # 0xFFFF_FFFF + 1 of a uint32 increment wraps to 0
         template, core = self.single(Descriptor(UINT32, INCREMENT, False, 3, 4), (0xFFFF_FFFF, False))
         record = decode(core, template, [ABSENT], template_id=9).records[0]
-        self.assertEqual(record.value, 0x1_0000_0000)
-        self.assertEqual(core.int_dict[(3, 4)].value, 0x1_0000_0000)
-        # 5 with a delta of -3 gives 2
+        self.assertEqual(record.value, 0)
+        self.assertEqual(core.int_dict[(3, 4)].value, 0)
+        # 5 with a delta of -3 gives 2, and 2 with another -3 wraps to 0xFFFF_FFFF
         template, core = self.single(Descriptor(UINT32, DELTA, False, 1, 1), (5, False))
         self.assertEqual(decode(core, template, [-3], template_id=9).records[0].value, 2)
+        self.assertEqual(decode(core, template, [-3], template_id=9).records[0].value, 0xFFFF_FFFF)
+        self.assertEqual(decode(core, template, [1], template_id=9).records[0].value, 0)
+
+    def test_uint32_wrap_keeps_upper_word(self):
+        template, core = self.single(Descriptor(UINT32, INCREMENT, False, 3, 4), (0x5_FFFF_FFFF, False))
+        self.assertEqual(decode(core, template, [ABSENT], template_id=9).records[0].value, 0x5_0000_0000)
+        template, core = self.single(Descriptor(UINT32, DELTA, True, 1, 1), (0x7_0000_0001, False))
+        self.assertEqual(decode(core, template, [-3], template_id=9).records[0].value, 0x7_FFFF_FFFE)
+
+    def test_other_types_carry(self):
+        cases = [
+            (Descriptor(INT32, INCREMENT, False, 3, 4), 0xFFFF_FFFF, ABSENT, 0x1_0000_0000),
+            (Descriptor(INT32, DELTA, False, 3, 4), 5, -3, 2),
+            (Descriptor(INT32, DELTA, False, 3, 4), 0xFFFF_FFFF, 1, 0x1_0000_0000),
+            (Descriptor(UINT64, INCREMENT, False, 3, 4), 0xFFFF_FFFF, ABSENT, 0x1_0000_0000),
+            (Descriptor(UINT64, DELTA, False, 3, 4), 5, -3, 2),
+            (Descriptor(INT64, DELTA, False, 3, 4), 0xFFFF_FFFF, 1, 0x1_0000_0000),
+        ]
+        for desc, previous, value, expected in cases:
+            template, core = self.single(desc, (previous, False))
+            self.assertEqual(decode(core, template, [value], template_id=9).records[0].value, expected, str(desc))
 
     def test_table_rows(self):
         cases = [
