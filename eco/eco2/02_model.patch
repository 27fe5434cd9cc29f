diff -ruN a/model/ffd_model/casefile.py b/model/ffd_model/casefile.py
--- a/model/ffd_model/casefile.py
+++ b/model/ffd_model/casefile.py
@@ -11,6 +11,7 @@
 APB_READ = 0x03
 APB_READ_REFUSED = 0x04
 APB_READ_ANY = 0x05
+APB_IRQ = 0x06
 
 FLAG_CONCURRENT = 1
 FLAG_SACRIFICIAL = 2
@@ -60,6 +61,15 @@
         self.apb.append((kind, address, value))
         return value
 
+    def irq(self, expect=None):
+        """irq_error as the testbench must see it once the status has settled."""
+        assert self.concurrent or not self.windows, "APB operations go before the windows"
+        level = bool(self.device.core.status & self.device.err_mask)
+        if expect is not None:
+            assert level == expect, f"irq_error: model gives {level}, expected {expect}"
+        self.apb.append((APB_IRQ, 0, int(level)))
+        return level
+
     # windows
 
     def sacrifice(self, message):
diff -ruN a/model/ffd_model/codes.py b/model/ffd_model/codes.py
--- a/model/ffd_model/codes.py
+++ b/model/ffd_model/codes.py
@@ -61,7 +61,8 @@
 ERR_PMAP_LONG = 5
 ERR_FIELD_LONG = 6
 ERR_EMPTY_PREVIOUS = 7
-ERR_BITS = 8
+ERR_PMAP_EXCESS = 8
+ERR_BITS = 9
 
 # register offsets
 REG_ID = 0x000
diff -ruN a/model/ffd_model/decoder.py b/model/ffd_model/decoder.py
--- a/model/ffd_model/decoder.py
+++ b/model/ffd_model/decoder.py
@@ -6,8 +6,8 @@
     CONSTANT, COPY, DEFAULT, DELTA, INCREMENT, INT32, INT64, NONE, UINT32,
     DESC_ROWS, MASK32, MASK64, MAX_INT_BYTES, MAX_PMAP_BYTES, MAX_STRING_BYTES, ROW_WORDS,
     TEMPLATES, WINDOW_BYTES,
-    ERR_EMPTY_PREVIOUS, ERR_FIELD_LONG, ERR_MISSING, ERR_NO_TEMPLATE_ID, ERR_PMAP_LONG,
-    ERR_SURPLUS, ERR_UNFINISHED, ERR_UNKNOWN_TEMPLATE,
+    ERR_EMPTY_PREVIOUS, ERR_FIELD_LONG, ERR_MISSING, ERR_NO_TEMPLATE_ID, ERR_PMAP_EXCESS,
+    ERR_PMAP_LONG, ERR_SURPLUS, ERR_UNFINISHED, ERR_UNKNOWN_TEMPLATE,
     Descriptor, Record, sign_extend,
 )
 
@@ -112,6 +112,13 @@
     return bool((pmap[index] >> (6 - bit % 7)) & 1)
 
 
+def pmap_excess(pmap, used):
+    """A map longer than `used` bits need, in whole bytes, or with a set bit past them."""
+    if len(pmap) > (used + 6) // 7:
+        return True
+    return any(pmap_bit(pmap, bit) for bit in range(used, 7 * len(pmap)))
+
+
 class FieldDecoder:
     """The core side of the block: template table, descriptor RAM, dictionary and decoder."""
 
@@ -271,6 +278,8 @@
             self.emit(records, desc, template_id, slot, result)
             if stop is not None:
                 message.field_ends.append((stop, len(records) - 1))
+        if pmap_excess(pmap, pbit):
+            message.status |= 1 << ERR_PMAP_EXCESS
         if next_field < len(fields):
             message.status |= 1 << ERR_SURPLUS
         if records:
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,7 +14,8 @@
 )
 from ffd_model.casefile import Case  # noqa: E402
 from ffd_model.codes import (  # noqa: E402
-    ERR_EMPTY_PREVIOUS, ERR_UNKNOWN_TEMPLATE, MASK64, REG_CONFIG, REG_DESC_CMD, REG_DESC_ROW,
+    ERR_EMPTY_PREVIOUS, ERR_PMAP_EXCESS, ERR_SURPLUS, ERR_UNKNOWN_TEMPLATE, MASK64, REG_CONFIG,
+    REG_DESC_CMD, REG_DESC_ROW,
     REG_DESC_STAGE, REG_DICT_CMD, REG_DICT_DATA, REG_DICT_FLAGS, REG_DICT_SEL, REG_ERR_MASK,
     REG_ERR_STATUS, REG_ID, REG_TEMPLATE, ID_VALUE, CONFIG_VALUE, WINDOW_BYTES,
 )
@@ -1103,7 +1104,7 @@
     p0.read(REG_DESC_ROW, expect=0)
     p0.read(REG_DICT_SEL, expect=0)
     p0.write(REG_ERR_MASK, 0xFFFFFFFF, expect_ok=True)
-    p0.read(REG_ERR_MASK, expect=0xFF)
+    p0.read(REG_ERR_MASK, expect=0x1FF)
     p0.write(REG_ERR_MASK, 0, expect_ok=True)
     p0.write(REG_DESC_ROW, 0xFFFFFF5A, expect_ok=True)
     p0.read(REG_DESC_ROW, expect=0x5A)
@@ -1463,10 +1464,167 @@
     return case
 
 
+# presence maps longer than the template needs
+
+def gen_eco2_presence(rng):
+    case = Case("eco2_presence", GENERATOR)
+    excess = 1 << ERR_PMAP_EXCESS
+
+    # used bits, template ID bit included: 4, 7, 8, 1, 14, 9, 4 and 65
+    four = Template(0, 200, 0, [Descriptor(UINT32, COPY, False, 0, 100), Descriptor(INT64, DEFAULT, False, 1, 100),
+                                Descriptor(UINT32, INCREMENT, False, 2, 100), Descriptor(UINT64)])
+    seven = Template(1, 201, 1, [Descriptor(INT_TYPES[s % 4], COPY, False, s, 101) for s in range(6)])
+    eight = Template(2, 202, 2, [Descriptor(INT_TYPES[s % 4], DEFAULT, False, s, 102) for s in range(7)])
+    id_only = Template(3, 203, 3, [Descriptor(UINT32), Descriptor(INT64, DELTA, False, 3, 103)])
+    rows = Template(4, 204, 4, [Descriptor(INT_TYPES[s % 4], NONE if s % 3 == 1 else COPY, False, s % 16, 104)
+                                for s in range(20)])
+    long_row = Template(5, 205, 8, [Descriptor(UINT32, COPY, False, s, 105) for s in range(8)])
+    # the first three descriptors of long_row's row: the five after them use
+    # presence bits, but are outside the message
+    cut = Template(6, 206, 8, long_row.descriptors[:3])
+    wide = Template(7, 207, 9, [Descriptor(INT_TYPES[s % 4], COPY, False, s % 16, 106 + s // 16) for s in range(64)])
+    templates = [four, seven, eight, id_only, rows, long_row, wide]
+    used = {t.template_id: t.pbit_count() + 1 for t in templates + [cut]}
+    assert [used[t.template_id] for t in (four, seven, eight, id_only, rows, long_row, cut, wide)] \
+        == [4, 7, 8, 1, 14, 9, 4, 65]
+
+    p0 = case.phase()
+    writer = load(p0, templates, lambda d: (rng.randint(0, 1000), False))
+    writer.template(cut)
+
+    def message(template, present=None, **options):
+        values = []
+        pbit = 0
+        for desc in template.descriptors:
+            if desc.uses_pbit:
+                pbit += 1
+                if present is not None and pbit not in present:
+                    values.append(ABSENT)
+                    continue
+            values.append(rng.randint(0, 90))
+        options.setdefault("template_id", template.template_id)
+        return encode_message(template.descriptors, values, **options)
+
+    def exact(template):
+        return (used[template.template_id] + 6) // 7
+
+    def send(phase, data, status):
+        result = phase.send(data)
+        assert not result.dropped and result.status == status, (result.dropped, result.status)
+
+    def check(expect, clear=True):
+        phase = case.phase()
+        phase.read(REG_ERR_STATUS, expect=expect)
+        if clear:
+            phase.write(REG_ERR_STATUS, expect, expect_ok=True)
+            phase.read(REG_ERR_STATUS, expect=0)
+        return phase
+
+    # maps of the used length or shorter raise nothing
+    p1 = case.phase()
+    p1.sacrifice(sacrificial_message(four, rng))
+    send(p1, message(four), 0)
+    send(p1, message(four, set(), template_id=None), 0)
+    send(p1, message(four, {3}, pmap_length=1), 0)
+    send(p1, message(seven), 0)
+    send(p1, message(eight), 0)
+    send(p1, message(eight, {1}, pmap_length=exact(eight)), 0)
+    send(p1, message(id_only), 0)
+    send(p1, message(id_only, template_id=None), 0)
+    send(p1, message(rows, pmap_length=exact(rows)), 0)
+    send(p1, message(rows, {2}, pmap_length=exact(rows)), 0)
+    send(p1, message(rows, {1}), 0)
+    send(p1, message(long_row), 0)
+    send(p1, message(cut), 0)
+    send(p1, message(cut, set(), pmap_length=1), 0)
+    send(p1, message(wide), 0)
+    send(p1, message(wide, set(), template_id=None, pmap_length=exact(wide)), 0)
+
+    # one padding byte too many, and a set bit past the used ones
+    p2 = check(0, clear=False)
+    p2.irq(expect=False)
+    send(p2, message(four, pmap_length=2), excess)
+    p3 = check(excess)
+    send(p3, message(four, set(), extra_pbits=(4,)), excess)
+
+    # the template ID bit alone
+    p4 = check(excess)
+    send(p4, message(id_only, pmap_length=2), excess)
+    p5 = check(excess)
+    send(p5, message(id_only, extra_pbits=(1,)), excess)
+    p6 = check(excess)
+    send(p6, message(id_only, template_id=None, extra_pbits=(6,)), excess)
+
+    # seven used bits fill one byte, eight need two
+    p7 = check(excess)
+    send(p7, message(seven, pmap_length=2), excess)
+    p8 = check(excess)
+    send(p8, message(eight, {7}, pmap_length=3), excess)
+
+    # a map counted over several descriptor rows, and a row cut by the field count
+    p9 = check(excess)
+    send(p9, message(rows, pmap_length=exact(rows) + 1), excess)
+    p10 = check(excess)
+    send(p10, message(rows, extra_pbits=(used[rows.template_id],)), excess)
+    p11 = check(excess)
+    send(p11, message(cut, set(), extra_pbits=(4,)), excess)
+    p12 = check(excess)
+    send(p12, message(wide, extra_pbits=(65,)), excess)
+
+    # the interrupt, raised and masked
+    p13 = check(excess)
+    p13.irq(expect=False)
+    p13.write(REG_ERR_MASK, excess, expect_ok=True)
+    p13.irq(expect=False)
+    send(p13, message(four, pmap_length=3), excess)
+    p14 = case.phase()
+    p14.irq(expect=True)
+    p14.read(REG_ERR_STATUS, expect=excess)
+    p14.write(REG_ERR_STATUS, excess, expect_ok=True)
+    p14.irq(expect=False)
+    p14.write(REG_ERR_MASK, 0xFF, expect_ok=True)
+    send(p14, message(seven, extra_pbits=(9,)), excess)
+    p15 = case.phase()
+    p15.irq(expect=False)
+    p15.read(REG_ERR_STATUS, expect=excess)
+    p15.write(REG_ERR_MASK, 0x1FF, expect_ok=True)
+    p15.irq(expect=True)
+    p15.write(REG_ERR_STATUS, 0xFF, expect_ok=True)
+    p15.irq(expect=True)
+    p15.write(REG_ERR_STATUS, excess, expect_ok=True)
+    p15.irq(expect=False)
+    p15.write(REG_ERR_MASK, 0, expect_ok=True)
+
+    # with another error in the same message
+    send(p15, message(four, pmap_length=2, surplus=[b"\x81"]), excess | 1 << ERR_SURPLUS)
+    check(excess | 1 << ERR_SURPLUS)
+
+    # random maps, each message checked alone
+    phase = case.phase()
+    for number in range(16):
+        template = rng.choice(templates + [cut])
+        bits = used[template.template_id]
+        options = {}
+        pick = rng.randrange(4)
+        if pick == 1:
+            options["pmap_length"] = min(10, exact(template) + rng.randint(1, 2))
+        elif pick == 2 and bits < 70:
+            options["extra_pbits"] = (rng.randrange(bits, 70),)
+        elif pick == 3:
+            options["pmap_length"] = exact(template)
+        present = {bit for bit in range(1, bits) if rng.random() < 0.5}
+        phase.send(message(template, present, **options))
+        phase = case.phase()
+        phase.read(REG_ERR_STATUS)
+        phase.write(REG_ERR_STATUS, 0x1FF, expect_ok=True)
+    return case
+
+
 GENERATORS = {
     "workload": gen_workload, "fields": gen_fields, "header": gen_header, "operators": gen_operators,
     "strings": gen_strings, "banks": gen_banks, "errors": gen_errors, "backpressure": gen_backpressure,
     "core_reset": gen_core_reset, "apb_reset": gen_apb_reset, "apb": gen_apb, "random": gen_random,
+    "eco2_presence": gen_eco2_presence,
 }
 SEEDS = {name: 0xFFD0 + number for number, name in enumerate(GENERATORS)}
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,7 +15,7 @@
     split_windows,
 )
 from ffd_model.codes import (  # noqa: E402
-    ERR_EMPTY_PREVIOUS, ERR_FIELD_LONG, ERR_MISSING, ERR_NO_TEMPLATE_ID, ERR_PMAP_LONG,
+    ERR_EMPTY_PREVIOUS, ERR_FIELD_LONG, ERR_MISSING, ERR_NO_TEMPLATE_ID, ERR_PMAP_EXCESS, ERR_PMAP_LONG,
     ERR_SURPLUS, ERR_UNFINISHED, ERR_UNKNOWN_TEMPLATE, MASK64, REG_DESC_CMD, REG_DESC_STAGE,
     REG_DICT_SEL, REG_ERR_STATUS, REG_ID, REG_TEMPLATE, Record,
 )
@@ -265,6 +265,33 @@
         self.assertEqual(result.status, 1 << ERR_PMAP_LONG | 1 << ERR_UNFINISHED)
         self.assertEqual(result.dropped, "presence map long")
 
+    def test_presence_map_excess(self):
+        # four used bits, template ID bit included, fit one byte
+        template = Template(0, 5, 0, [Descriptor(UINT32, COPY, False, 1, 1), Descriptor(UINT32, COPY, False, 1, 2),
+                                      Descriptor(UINT32, COPY, False, 1, 3)])
+        core = block([template], {(False, 1, entry): (4, False) for entry in (1, 2, 3)})
+        cases = [
+            ({}, 0),
+            ({"pmap_length": 1}, 0),
+            ({"pmap_length": 2}, 1 << ERR_PMAP_EXCESS),
+            ({"extra_pbits": (4,)}, 1 << ERR_PMAP_EXCESS),
+            ({"extra_pbits": (13,)}, 1 << ERR_PMAP_EXCESS),
+        ]
+        for options, status in cases:
+            result = decode(core, template, [1, ABSENT, 3], template_id=5, **options)
+            self.assertEqual(result.status, status, str(options))
+            self.assertEqual(len(result.records), 3)
+        # the template ID bit alone, and seven used bits in one byte
+        alone = Template(1, 6, 1, [Descriptor(UINT32)])
+        core = block([alone])
+        self.assertEqual(decode(core, alone, [1], template_id=6).status, 0)
+        self.assertEqual(decode(core, alone, [1], template_id=6, pmap_length=2).status, 1 << ERR_PMAP_EXCESS)
+        self.assertEqual(decode(core, alone, [1], template_id=6, extra_pbits=(1,)).status, 1 << ERR_PMAP_EXCESS)
+        six = Template(2, 7, 2, [Descriptor(UINT32, COPY, False, 1, n) for n in range(6)])
+        core = block([six], {(False, 1, n): (4, False) for n in range(6)})
+        self.assertEqual(decode(core, six, [ABSENT] * 6, template_id=7, pmap_length=1).status, 0)
+        self.assertEqual(decode(core, six, [ABSENT] * 6, template_id=7, pmap_length=2).status, 1 << ERR_PMAP_EXCESS)
+
     def test_stored_template_id(self):
         core = block([self.template], {(False, 1, 1): (4, False)})
         core.stored_id = None
