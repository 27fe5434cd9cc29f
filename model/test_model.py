#!/usr/bin/env python3
"""Self-test of the reference model: hand-worked encodings, operator cases, errors, registers."""

import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ffd_model import (  # noqa: E402
    ABSENT, ASCII, CONSTANT, COPY, DEFAULT, DELTA, INCREMENT, INT32, INT64, NONE, NULL, PRESENT,
    UINT32, UINT64, Descriptor, FieldDecoder, Raw, RegisterFile, Template, encode_message,
    split_windows,
)
from ffd_model.codes import (  # noqa: E402
    ERR_EMPTY_PREVIOUS, ERR_FIELD_LONG, ERR_MISSING, ERR_NO_TEMPLATE_ID, ERR_PMAP_LONG,
    ERR_SURPLUS, ERR_UNFINISHED, ERR_UNKNOWN_TEMPLATE, MASK64, REG_DESC_CMD, REG_DESC_STAGE,
    REG_DICT_SEL, REG_ERR_STATUS, REG_ID, REG_TEMPLATE, Record,
)
from ffd_model.decoder import Entry, integer_wire, pmap_bit, string_wire  # noqa: E402
from ffd_model.wire import field_bytes, integer_bytes, pmap_bytes  # noqa: E402


def block(templates, entries=()):
    """A decoder with templates placed directly and the given dictionary entries."""
    core = FieldDecoder()
    core.dropping = False
    for template in templates:
        for row, words in template.rows():
            core.rows[row] = words
        core.template_word[template.index] = template.table_word() & 0x3FFFFFFF
        core.template_valid[template.index] = True
    for (string, bank, entry), (value, empty) in dict(entries).items():
        table = core.string_dict if string else core.int_dict
        table[(bank, entry)] = Entry(value, empty)
    return core


def decode(core, template, values, **options):
    return core.decode(encode_message(template.descriptors, values, **options))


class Encoding(unittest.TestCase):
    # FAST 1.1 integer examples worked by hand
    INTEGERS = [
        (Descriptor(INT32), 942755, "3945a3"),
        (Descriptor(INT32), -942755, "463add"),
        (Descriptor(INT32), 8193, "004081"),
        (Descriptor(INT32), -8193, "7f3fff"),
        (Descriptor(UINT32), 942755, "3945a3"),
        (Descriptor(UINT32, NONE, True), 942755, "3945a4"),
        (Descriptor(INT32, NONE, True), -1, "ff"),
        (Descriptor(INT32, NONE, True), 0, "81"),
        (Descriptor(UINT64, NONE, True), MASK64, "02" + "00" * 8 + "80"),
        (Descriptor(UINT32, DELTA), -3, "fd"),
    ]

    def test_integer_bytes(self):
        for desc, value, wire in self.INTEGERS:
            with self.subTest(desc=str(desc), value=value):
                self.assertEqual(field_bytes(desc, value).hex(), wire)
                expected = value & MASK64
                if desc.ftype == UINT32 and desc.op != DELTA:
                    expected &= 0xFFFFFFFF
                self.assertEqual(integer_wire(desc, bytes.fromhex(wire)), expected)

    def test_null_and_padding(self):
        nullable = Descriptor(UINT32, NONE, True)
        self.assertEqual(field_bytes(nullable, NULL), b"\x80")
        self.assertIsNone(integer_wire(nullable, b"\x00\x00\x80"))
        self.assertEqual(integer_wire(Descriptor(INT64), integer_bytes(-2, True, 10)), MASK64 - 1)
        self.assertEqual(integer_wire(Descriptor(UINT32), integer_bytes((1 << 32) + 7, False)), 7)
        self.assertEqual(integer_wire(Descriptor(INT32), integer_bytes(0xFFFFFFFF, True)), MASK64)

    def test_presence_map(self):
        self.assertEqual(pmap_bytes({0}), b"\xC0")
        self.assertEqual(pmap_bytes({1}), b"\xA0")
        self.assertEqual(pmap_bytes({6}), b"\x81")
        self.assertEqual(pmap_bytes({7}), b"\x00\xC0")
        wide = pmap_bytes({0, 64})
        self.assertEqual(len(wide), 10)
        self.assertTrue(pmap_bit(wide, 64) and pmap_bit(wide, 0) and not pmap_bit(wide, 63))
        self.assertFalse(pmap_bit(b"\xC0", 12))

    def test_strings(self):
        mandatory = Descriptor(ASCII)
        nullable = Descriptor(ASCII, NONE, True)
        self.assertEqual(field_bytes(mandatory, ""), b"\x80")
        self.assertEqual(field_bytes(nullable, ""), b"\x00\x80")
        self.assertEqual(field_bytes(nullable, NULL), b"\x80")
        self.assertEqual(field_bytes(mandatory, "ABC"), b"AB\xC3")
        self.assertEqual(string_wire(mandatory, b"\x80"), bytes(16))
        self.assertIsNone(string_wire(nullable, b"\x80"))
        self.assertEqual(string_wire(nullable, b"\x00\x80"), bytes(16))
        self.assertEqual(string_wire(mandatory, b"AB\xC3"), b"ABC" + bytes(13))


class Operators(unittest.TestCase):
    def single(self, desc, entry=None):
        template = Template(0, 9, 0, [desc])
        entries = {} if entry is None else {(desc.is_string, desc.bank, desc.entry): entry}
        return template, block([template], entries)

    def test_round_trip(self):
        rng = random.Random(1)
        for _ in range(200):
            descs = [Descriptor(rng.choice((UINT32, INT32, UINT64, INT64)), NONE, rng.random() < 0.5)
                     for _ in range(rng.randint(1, 12))]
            template = Template(0, 77, 0, descs)
            values = []
            for desc in descs:
                if desc.nullable and rng.random() < 0.2:
                    values.append(NULL)
                else:
                    low = -(1 << 63) if desc.ftype in (INT32, INT64) else 0
                    values.append(rng.randint(low, (1 << 63) - 1))
            message = block([template]).decode(encode_message(descs, values, template_id=77))
            self.assertEqual(message.status, 0)
            for desc, value, record in zip(descs, values, message.records):
                if value is NULL:
                    self.assertTrue(record.null)
                    continue
                expected = value & MASK64
                if desc.ftype == UINT32:
                    expected &= 0xFFFFFFFF
                elif desc.ftype == INT32:
                    expected = (expected & 0xFFFFFFFF) - ((expected & 0x80000000) << 1)
                    expected &= MASK64
                self.assertEqual(record.value, expected)
            self.assertTrue(message.records[-1].last)

    def test_examples_from_operator_section(self):
        # 0xFFFF_FFFF + 1 of a uint32 increment carries into the upper word
        template, core = self.single(Descriptor(UINT32, INCREMENT, False, 3, 4), (0xFFFF_FFFF, False))
        record = decode(core, template, [ABSENT], template_id=9).records[0]
        self.assertEqual(record.value, 0x1_0000_0000)
        self.assertEqual(core.int_dict[(3, 4)].value, 0x1_0000_0000)
        # 5 with a delta of -3 gives 2
        template, core = self.single(Descriptor(UINT32, DELTA, False, 1, 1), (5, False))
        self.assertEqual(decode(core, template, [-3], template_id=9).records[0].value, 2)

    def test_table_rows(self):
        cases = [
            # descriptor, entry, wire value, record value or marker, entry after
            (Descriptor(INT64, CONSTANT), (7, True), ABSENT, 7, (7, True)),
            (Descriptor(INT64, CONSTANT, True), (7, False), ABSENT, "null", (7, False)),
            (Descriptor(INT64, CONSTANT, True), (7, False), PRESENT, 7, (7, False)),
            (Descriptor(UINT64, DEFAULT), (7, False), ABSENT, 7, (7, False)),
            (Descriptor(UINT64, DEFAULT), (7, False), 3, 3, (7, False)),
            (Descriptor(UINT64, DEFAULT), (7, True), ABSENT, "error", (7, True)),
            (Descriptor(UINT64, DEFAULT, True), (7, True), ABSENT, "null", (7, True)),
            (Descriptor(UINT64, COPY), (7, False), 3, 3, (3, False)),
            (Descriptor(UINT64, COPY), (7, False), ABSENT, 7, (7, False)),
            (Descriptor(UINT64, COPY, True), (7, False), NULL, "null", (0, True)),
            (Descriptor(UINT64, COPY), (7, True), ABSENT, "error", (7, True)),
            (Descriptor(INT32, INCREMENT), (7, False), ABSENT, 8, (8, False)),
            (Descriptor(INT32, INCREMENT, True), (7, False), NULL, "null", (0, True)),
            (Descriptor(INT32, INCREMENT, True), (7, True), ABSENT, "null", (7, True)),
            (Descriptor(INT64, DELTA), (7, False), -10, MASK64 - 2, (MASK64 - 2, False)),
            (Descriptor(INT64, DELTA, True), (7, False), NULL, "null", (7, False)),
            (Descriptor(INT64, DELTA, True), (7, True), 1, "error", (7, True)),
            (Descriptor(INT32, DELTA), (0x7FFF_FFFF, False), 1, 0x8000_0000, (0x8000_0000, False)),
        ]
        for desc, entry, value, record_value, after in cases:
            with self.subTest(desc=str(desc), value=value):
                template, core = self.single(desc, entry)
                message = decode(core, template, [value], template_id=9)
                record = message.records[0]
                if record_value == "null":
                    self.assertTrue(record.null and not record.error)
                elif record_value == "error":
                    self.assertTrue(record.error)
                    self.assertEqual(message.status, 1 << ERR_EMPTY_PREVIOUS)
                else:
                    self.assertEqual((record.value, record.null, record.error), (record_value, False, False))
                stored = core.int_dict[(desc.bank, desc.entry)]
                self.assertEqual((stored.value, stored.empty), after)

    def test_string_operators(self):
        template = Template(0, 9, 0, [Descriptor(ASCII, COPY, True, 1, 2), Descriptor(ASCII, CONSTANT, False, 1, 2)])
        core = block([template], {(True, 1, 2): (b"HELLO".ljust(16, b"\0"), False)})
        records = decode(core, template, ["0123456789abcdef", ABSENT], template_id=9).records
        self.assertEqual([r.value for r in records[:2]], [int.from_bytes(b"01234567", "little"),
                                                          int.from_bytes(b"89abcdef", "little")])
        self.assertEqual(records[2].value, records[0].value)
        self.assertTrue(all(r.string for r in records) and records[3].last and not records[1].last)
        records = decode(core, template, [NULL, ABSENT]).records
        self.assertTrue(records[0].null and records[1].null and not records[2].null)
        self.assertEqual(records[2].value, 0)

    def test_record_layout(self):
        record = Record(value=0x1122, template_id=0xABCD, slot=63, null=True, string=True, last=True, error=True)
        self.assertEqual(record.word(), 0x3FF_ABCD_0000_0000_0000_1122)
        self.assertEqual(Record.from_word(record.word()), record)


class Errors(unittest.TestCase):
    def setUp(self):
        self.template = Template(0, 5, 0, [Descriptor(UINT32), Descriptor(INT64, COPY, False, 1, 1),
                                           Descriptor(ASCII)])
        self.core = block([self.template], {(False, 1, 1): (4, False)})

    def message(self, **options):
        return encode_message(self.template.descriptors, [1, ABSENT, "ab"], template_id=5, **options)

    def check(self, data, bit, records, dropped=False):
        result = self.core.decode(data)
        self.assertEqual(result.status, 1 << bit if bit is not None else 0)
        self.assertEqual(len(result.records), records)
        self.assertEqual(bool(result.dropped), dropped)
        return result

    def test_each_error(self):
        self.check(self.message(tail=b"\x01"), ERR_UNFINISHED, 4)
        self.check(b"\x40\x01", ERR_UNFINISHED, 0, True)
        self.check(self.message(surplus=[b"\x81", b"\x82"]), ERR_SURPLUS, 4)
        result = self.check(self.message()[:-2], ERR_MISSING, 4)
        self.assertTrue(result.records[2].error and result.records[3].error and not result.records[1].error)
        self.check(encode_message(self.template.descriptors, [1, ABSENT, "ab"], template_id=6),
                   ERR_UNKNOWN_TEMPLATE, 0, True)
        self.check(encode_message(self.template.descriptors, [1, ABSENT, "ab"], template_id=0x10005),
                   ERR_UNKNOWN_TEMPLATE, 0, True)
        self.check(bytes(10) + b"\xC0\x85", ERR_PMAP_LONG, 0, True)
        result = self.check(encode_message(self.template.descriptors, [Raw(bytes(10) + b"\x81"), ABSENT, "ab"],
                                           template_id=5), ERR_FIELD_LONG, 4)
        self.assertTrue(result.records[0].error and result.records[2].value == int.from_bytes(b"ab", "little"))
        self.check(encode_message(self.template.descriptors, [1, ABSENT, "A" * 17], template_id=5),
                   ERR_FIELD_LONG, 4)
        self.core.int_dict[(1, 1)] = Entry(0, True)
        result = self.check(self.message(), ERR_EMPTY_PREVIOUS, 4)
        self.assertTrue(result.records[1].error)
        self.check(b"", ERR_UNFINISHED, 0, True)
        self.check(b"\xC0", ERR_UNFINISHED, 0, True)

    def test_header_lengths(self):
        for length in (6, 10):
            self.check(self.message(id_length=length), None, 4)
        self.check(self.message(id_length=11), ERR_FIELD_LONG, 0, True)
        self.check(encode_message(self.template.descriptors, [1, ABSENT, "ab"]), ERR_UNKNOWN_TEMPLATE, 0, True)
        self.check(bytes(10), ERR_UNFINISHED, 0, True)
        result = self.core.decode(bytes(10) + b"\xC0\x85\x01")
        self.assertEqual(result.status, 1 << ERR_PMAP_LONG | 1 << ERR_UNFINISHED)
        self.assertEqual(result.dropped, "presence map long")

    def test_stored_template_id(self):
        core = block([self.template], {(False, 1, 1): (4, False)})
        core.stored_id = None
        result = core.decode(encode_message(self.template.descriptors, [1, ABSENT, "ab"]))
        self.assertEqual(result.status, 1 << ERR_NO_TEMPLATE_ID)
        core.decode(self.message())
        self.assertEqual(core.decode(encode_message(self.template.descriptors, [1, ABSENT, "ab"])).status, 0)
        core.decode(encode_message(self.template.descriptors, [1, ABSENT, "ab"], template_id=99))
        result = core.decode(encode_message(self.template.descriptors, [1, ABSENT, "ab"]))
        self.assertEqual(result.status, 1 << ERR_UNKNOWN_TEMPLATE)


class Windows(unittest.TestCase):
    def test_drop_after_reset_and_tkeep(self):
        template = Template(0, 5, 0, [Descriptor(UINT32)] * 20)
        core = block([template])
        core.core_reset()
        self.assertFalse(core.template_valid[0])
        core.template_valid[0] = True
        message = encode_message(template.descriptors, list(range(1000, 1020)), template_id=5)
        windows = split_windows(message, rng=random.Random(3), keep_noise=True, fill_noise=True)
        self.assertGreater(len(windows), 1)
        results = [core.window(*w) for w in windows]
        self.assertEqual(results[-1].dropped, "core reset")
        self.assertIsNone(core.stored_id)
        results = [core.window(*w) for w in windows]
        self.assertEqual([r.value for r in results[-1].records], list(range(1000, 1020)))
        empty = split_windows(b"\xC0\x85" + b"\x81" * 30, empty_last=True)
        self.assertEqual((len(empty), empty[-1][1], empty[-1][2]), (2, 0, True))


class Registers(unittest.TestCase):
    def test_refusals_and_reads(self):
        regs = RegisterFile()
        regs.core.dropping = False
        self.assertEqual(regs.read(REG_ID), (True, 0x4646_4401))
        self.assertFalse(regs.write(REG_ID, 1))
        self.assertEqual(regs.read(0x018)[0], False)
        self.assertFalse(regs.write(REG_DICT_SEL, 16 << 8))
        self.assertFalse(regs.write(REG_DICT_SEL, 1 << 16 | 2 << 8))
        self.assertFalse(regs.write(REG_DICT_SEL, 1 << 16 | 64))
        self.assertTrue(regs.write(REG_DICT_SEL, 1 << 16 | 1 << 8 | 63))
        self.assertFalse(regs.write(REG_DESC_STAGE, Descriptor(ASCII, INCREMENT).word()))
        self.assertFalse(regs.write(REG_DESC_STAGE, 5))
        self.assertFalse(regs.write(REG_DESC_STAGE, 6 << 3))
        self.assertFalse(regs.write(REG_DESC_CMD, 3))
        self.assertEqual(regs.read(REG_DESC_CMD), (True, 0))
        self.assertTrue(regs.write(REG_TEMPLATE, 0xFFFF_FFFF))
        self.assertEqual(regs.read(REG_TEMPLATE), (True, 0xBFFF_FFFF))
        regs.core.status = 0x81
        self.assertTrue(regs.write(REG_ERR_STATUS, 0x01))
        self.assertEqual(regs.read(REG_ERR_STATUS), (True, 0x80))
        regs.core_reset()
        self.assertEqual(regs.read(REG_ERR_STATUS), (True, 0))
        self.assertEqual(regs.read(REG_TEMPLATE), (True, 0x3FFF_FFFF))


class Generator(unittest.TestCase):
    def test_deterministic(self):
        import gen_cases
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for folder in (first, second):
                for name, generate in gen_cases.GENERATORS.items():
                    generate(random.Random(gen_cases.SEEDS[name])).write(folder)
            for name in gen_cases.GENERATORS:
                for file_name in sorted(os.listdir(os.path.join(first, name))):
                    with open(os.path.join(first, name, file_name)) as a, \
                            open(os.path.join(second, name, file_name)) as b:
                        self.assertEqual(a.read(), b.read(), f"{name}/{file_name}")


if __name__ == "__main__":
    unittest.main()
