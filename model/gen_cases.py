#!/usr/bin/env python3
"""Write the testbench cases to tests/cases/<test>/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ffd_model import (  # noqa: E402
    ABSENT, ASCII, CONSTANT, COPY, DEFAULT, DELTA, INCREMENT, INT32, INT64, NONE, NULL, PRESENT,
    UINT32, UINT64, ConfigWriter, Descriptor, Raw, Sized, Template, encode_message,
)
from ffd_model.casefile import Case  # noqa: E402
from ffd_model.codes import (  # noqa: E402
    ERR_EMPTY_PREVIOUS, ERR_UNKNOWN_TEMPLATE, MASK64, REG_CONFIG, REG_DESC_CMD, REG_DESC_ROW,
    REG_DESC_STAGE, REG_DICT_CMD, REG_DICT_DATA, REG_DICT_FLAGS, REG_DICT_SEL, REG_ERR_MASK,
    REG_ERR_STATUS, REG_ID, REG_TEMPLATE, ID_VALUE, CONFIG_VALUE, WINDOW_BYTES,
)
from ffd_model.wire import field_bytes, integer_bytes, pmap_bytes  # noqa: E402

GENERATOR = "model/gen_cases.py"
INT_TYPES = (UINT32, INT32, UINT64, INT64)
OPERATORS = (NONE, CONSTANT, DEFAULT, COPY, INCREMENT, DELTA)
PRINTABLE = bytes(range(0x20, 0x7F))


# values

def type_range(desc):
    if desc.op == DELTA:
        return (-(1 << 31), (1 << 31) - 1) if desc.ftype in (UINT32, INT32) else (-(1 << 63), (1 << 63) - 1)
    return {UINT32: (0, (1 << 32) - 1), INT32: (-(1 << 31), (1 << 31) - 1),
            UINT64: (0, (1 << 64) - 1), INT64: (-(1 << 63), (1 << 63) - 1)}[desc.ftype]


def encoded_length(desc, value):
    return len(field_bytes(desc, value))


def value_of_length(rng, desc, length):
    """A wire value that the field sends in exactly `length` bytes, padded when it is shorter."""
    low, high = type_range(desc)
    signed = low < 0
    for natural in range(length, 0, -1):
        if signed:
            top = 1 << (7 * natural - 1)
            bottom = 1 << (7 * (natural - 1) - 1) if natural > 1 else 0
            span = [(max(bottom, low), min(top - 2, high)), (max(-top, low), min(-bottom - 1, high))]
        else:
            bottom = 1 << (7 * (natural - 1)) if natural > 1 else 0
            span = [(max(bottom, low), min((1 << (7 * natural)) - 2, high))]
        span = [(a, b) for a, b in span if a <= b]
        if not span or (natural == length and rng.random() < 0.3 and length > 1):
            continue
        a, b = rng.choice(span)
        value = rng.randint(a, b)
        if encoded_length(desc, value) <= length:
            return value if encoded_length(desc, value) == length else Sized(value, length)
    return Sized(0, length)


def random_int(rng, desc, null_rate=0.15):
    """Wire value for an integer field, edges more often than not."""
    if desc.nullable and rng.random() < null_rate:
        return NULL
    low, high = type_range(desc)
    pick = rng.random()
    if pick < 0.25:
        return rng.choice([low, high, 0, 1, -1 if low < 0 else 2, low + 1, high - 1])
    if pick < 0.5:
        return rng.randint(max(low, -300), min(high, 300))
    bits = rng.randint(1, 64)
    value = rng.getrandbits(bits) - (rng.getrandbits(bits) if low < 0 else 0)
    return max(low, min(high, value))


def random_string(rng, length=None):
    length = rng.randint(0, 16) if length is None else length
    return bytes(rng.choice(PRINTABLE) for _ in range(length))


def random_value(rng, desc, present_rate=0.6, null_rate=0.15):
    if desc.uses_pbit and rng.random() > present_rate:
        return ABSENT
    if desc.op == CONSTANT:
        return PRESENT if desc.nullable else ABSENT
    if desc.is_string:
        if desc.nullable and rng.random() < null_rate:
            return NULL
        return random_string(rng)
    return random_int(rng, desc, null_rate)


def random_initial(rng, empty_rate=0.0, wide_rate=0.2):
    """Initial entries, mostly below 2^32 so that DICT_DATA1 seldom needs a write."""
    def initial(desc):
        empty = rng.random() < empty_rate
        if desc.is_string:
            return random_string(rng, rng.randint(0, 16)), empty
        if rng.random() < wide_rate:
            return random_int(rng, Descriptor(UINT64)) & MASK64, empty
        return rng.getrandbits(32), empty
    return initial


def sacrificial_message(template, rng):
    """A one-window message that would give records if the block failed to drop it."""
    values = []
    for desc in template.descriptors:
        if desc.uses_pbit:
            values.append(ABSENT)
        elif desc.op == CONSTANT:
            values.append(ABSENT)
        elif desc.is_string:
            values.append(b"X")
        else:
            values.append(rng.randint(0, 40))
    message = encode_message(template.descriptors, values, template_id=template.template_id)
    if len(message) > WINDOW_BYTES:
        cut = max(i + 1 for i in range(WINDOW_BYTES) if message[i] & 0x80)
        message = message[:cut]
    return message


def load(phase, templates, initial):
    writer = ConfigWriter(phase)
    for template in templates:
        writer.load_template(template)
    writer.load_keys(templates, initial)
    return writer


def status_check(phase):
    """Read ERR_STATUS, clear it with a W1C write and read it again as 0."""
    phase.read(REG_ERR_STATUS)
    phase.write(REG_ERR_STATUS, 0xFFFFFFFF, expect_ok=True)
    phase.read(REG_ERR_STATUS, expect=0)


def lengths_for_windows(rng, header, windows=8, per_window=8, low=2, high=6):
    """Field lengths such that exactly `per_window` stop bits fall in each window."""
    lengths = []
    end = header
    for number in range(windows):
        slack = rng.randint(0, 3) if number < windows - 1 else rng.randint(0, 2)
        target = WINDOW_BYTES * (number + 1) - slack
        total = target - end
        first_min = max(low, (WINDOW_BYTES * number - end) + 1)
        while True:
            chunk = [rng.randint(low, high) for _ in range(per_window)]
            chunk[0] = max(chunk[0], first_min)
            diff = total - sum(chunk)
            for _ in range(200):
                if diff == 0:
                    break
                i = rng.randrange(per_window)
                step = 1 if diff > 0 else -1
                floor = first_min if i == 0 else low
                if floor <= chunk[i] + step <= high:
                    chunk[i] += step
                    diff -= step
            if diff == 0:
                break
        lengths += chunk
        end = target
    return lengths


# workload

def gen_workload(rng):
    case = Case("workload", GENERATOR)
    types = (UINT32, INT32, UINT64, INT64)
    ops = (NONE, DELTA, DELTA, COPY, DELTA, NONE, DELTA, INCREMENT)
    descriptors = []
    for slot in range(64):
        op = ops[slot % 8]
        key = (slot % 16, slot // 16) if op != NONE else (0, 0)
        descriptors.append(Descriptor(types[slot % 4], op, False, *key))
    template = Template(0, 1, 0, descriptors)

    p0 = case.phase()
    load(p0, [template], lambda d: (rng.randint(0, 1 << 20), False))

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(template, rng))
    for number in range(100):
        send_id = number % 6 == 0
        bits = set(range(1, template.pbit_count() + 1)) | ({0} if send_id else set())
        header = len(pmap_bytes(bits)) + (len(integer_bytes(1, False)) if send_id else 0)
        lengths = lengths_for_windows(rng, header)
        values = [value_of_length(rng, d, n) for d, n in zip(descriptors, lengths)]
        message = encode_message(descriptors, values, template_id=1 if send_id else None)
        assert len(message) <= 8 * WINDOW_BYTES
        result = p1.send(message)
        assert not result.status
    assert all(word >> 24 == 8 for word in p1.wmap[1:])
    workload_streams(case, rng, template)
    return case


def workload_streams(case, rng, template):
    """Back-to-back 64-field streams with random bytes past the end of each last window."""
    ops = ((NONE, DELTA, COPY, INCREMENT), (DELTA, NONE, NONE, COPY), (INCREMENT, DELTA, NONE, DELTA))
    others = []
    for number, pattern in enumerate(ops):
        descriptors = [Descriptor(UINT64 if s % 3 else UINT32, pattern[s % 4], False, s % 16, 4 + number * 4 + s // 16)
                       for s in range(64)]
        others.append(Template(1 + number, 2 + number, 8 * (1 + number), descriptors))
    p2 = case.phase()
    load(p2, others, lambda d: (rng.randint(0, 1 << 20), False))

    def send(phase, chosen, lengths, send_id):
        values = [value_of_length(rng, d, n) for d, n in zip(chosen.descriptors, lengths)]
        message = encode_message(chosen.descriptors, values, template_id=chosen.template_id if send_id else None)
        result = phase.send(message, rng=rng, fill_noise=True)
        assert not result.status and not result.dropped

    # one template, two-byte fields, the ID in the first message only
    p3 = case.phase()
    for number in range(100):
        send(p3, template, [2] * 64, number == 0)

    # four templates in turn, every message with its ID, fields of 1 to 3 bytes
    p4 = case.phase()
    turn = [template] + others
    for number in range(100):
        send(p4, turn[number % 4], [rng.randint(1, 3) for _ in range(64)], True)

    # fields of 5 to 7 bytes, 13 windows of at most eight field ends each
    p5 = case.phase()
    sent = 0
    while sent < 40:
        lengths = [rng.randint(5, 7) for _ in range(64)]
        values = [value_of_length(rng, d, n) for d, n in zip(template.descriptors, lengths)]
        message = encode_message(template.descriptors, values, template_id=template.template_id if sent == 0 else None)
        stops = [sum(b >> 7 for b in message[i:i + WINDOW_BYTES]) for i in range(0, len(message), WINDOW_BYTES)]
        if len(stops) != 13 or max(stops) > 8:
            continue
        result = p5.send(message, rng=rng, fill_noise=True)
        assert not result.status and not result.dropped
        sent += 1
    workload_absent(case, rng)


def workload_absent(case, rng):
    """Streams of 64-field messages in which a third of the fields are absent and take no bytes."""
    def operator(s, absent, other):
        return absent if s % 3 == 2 else DELTA if s % 3 == 0 else other

    # The first two templates put every field on a key of its own, so no bypass and no bank
    # conflict. The third puts lane j of every group on key j/24, so each group reads the
    # keys that the group ahead of it writes.
    ftypes = [rng.choice(INT_TYPES) for _ in range(64)]
    increments = [Descriptor(ftypes[s], operator(s, INCREMENT, NONE), False, s % 16, 16 + s // 16) for s in range(64)]
    copies = [Descriptor(ftypes[s], operator(s, COPY, NONE), False, s % 16, 20 + s // 16) for s in range(64)]
    chained = [Descriptor(ftypes[s % 8], operator(s, INCREMENT, DELTA), False, s % 8, 24) for s in range(64)]
    templates = [Template(4 + number, 5 + number, 32 + 8 * number, descriptors)
                 for number, descriptors in enumerate((increments, copies, chained))]
    p6 = case.phase()
    load(p6, templates, lambda d: (rng.randint(0, 1 << 20), False))

    # 200 messages back to back, the ID in the first only, fields of 1 or 2 bytes
    for template in templates:
        phase = case.phase()
        for number in range(200):
            values = [ABSENT if d.uses_pbit else value_of_length(rng, d, rng.randint(1, 2))
                      for d in template.descriptors]
            message = encode_message(template.descriptors, values,
                                     template_id=template.template_id if number == 0 else None)
            result = phase.send(message, rng=rng, fill_noise=True)
            assert not result.status and not result.dropped
    workload_input_rate(case, rng)


def workload_input_rate(case, rng):
    """Messages that send their template ID, whose windows must enter at the input's own rate."""
    def long_template(number):
        return Template(7 + number, 8 + number, 56 + 8 * number, [
            Descriptor(rng.choice((UINT64, INT64)), rng.choice((DELTA, NONE)), False, (64 * number + s) % 16,
                       28 + (64 * number + s) // 16) for s in range(64)])

    longs = [long_template(number) for number in range(2)]
    shorts = [Template(9, 10, 72, [Descriptor(UINT64, NONE, False, s, 36) for s in range(6)]),
              Template(10, 11, 73, [Descriptor(UINT64, NONE, False, 8 + s, 36) for s in range(6)])]
    p10 = case.phase()
    load(p10, longs + shorts, lambda d: (rng.randint(0, 1 << 20), False))

    # p11: the two long templates in turn, each message with its ID, fields of 5 to 7 bytes
    p11 = case.phase()
    for number in range(150):
        template = longs[number % 2]
        values = [value_of_length(rng, d, rng.randint(5, 7)) for d in template.descriptors]
        message = encode_message(template.descriptors, values, template_id=template.template_id)
        assert max(sum(b >> 7 for b in message[i:i + WINDOW_BYTES]) for i in range(0, len(message), WINDOW_BYTES)) <= 8
        result = p11.send(message, rng=rng, fill_noise=True)
        assert not result.status and not result.dropped

    # p12: one-window messages of the two short templates in turn, each with its ID;
    # p13: one short template, its ID in the first message only
    for phase, turn in ((case.phase(), shorts), (case.phase(), shorts[:1])):
        for number in range(200):
            template = turn[number % len(turn)]
            send_id = len(turn) > 1 or number == 0
            message = encode_message(template.descriptors, [rng.randint(0, 126) for _ in range(6)],
                                     template_id=template.template_id if send_id else None)
            result = phase.send(message)
            assert not result.status and not result.dropped

    # p14: templates whose copies and increments make the presence map longer than a
    # byte, so the port finds the ID further into the window; p15 sends two
    # with maps of three bytes in turn, p16 four with maps of 2, 4, 6 and 8 bytes, and p17
    # four with maps of 5, 7, 9 and 10 bytes, each message with its ID and every field
    # present in 5 to 7 bytes.
    def mapped_template(number, used):
        return Template(11 + number, 12 + number, 74 + 8 * number, [
            Descriptor(rng.choice((UINT64, INT64)), (COPY, INCREMENT)[s % 2] if s < used else (DELTA, NONE)[s % 2],
                       False, s % 16, 37 + s // 16) for s in range(64)])

    # presence bits for a map of n bytes: 7 n - 1 of them with the template ID's
    mapped = [mapped_template(number, used) for number, used in
              enumerate((16, 17, 10, 24, 38, 52, 31, 45, 59, 64))]
    p14 = case.phase()
    load(p14, mapped, lambda d: (rng.randint(0, 1 << 20), False))
    for turn in (mapped[:2], mapped[2:6], mapped[6:]):
        phase = case.phase()
        sent = 0
        while sent < 100:
            template = turn[sent % len(turn)]
            values = [value_of_length(rng, d, rng.randint(5, 7)) for d in template.descriptors]
            message = encode_message(template.descriptors, values, template_id=template.template_id)
            if max(sum(b >> 7 for b in message[i:i + WINDOW_BYTES])
                   for i in range(0, len(message), WINDOW_BYTES)) > 8:
                continue
            result = phase.send(message, rng=rng, fill_noise=True)
            assert not result.status and not result.dropped
            sent += 1
    workload_id_streams(case, rng)


def workload_id_streams(case, rng):
    """ID-sending streams of more templates than the window queue keeps, of three-byte IDs and of two-byte maps."""
    def long_template(index, template_id, number, copies=False):
        descriptors = []
        for s in range(64):
            op = COPY if copies and s % 8 == 0 else rng.choice((DELTA, NONE))
            descriptors.append(Descriptor(rng.choice((UINT64, INT64)), op, False, (64 * number + s) % 16,
                                          48 + (64 * number + s) // 16))
        return Template(index, template_id, 154 + 8 * number, descriptors)

    def short_template(index, template_id, first_row, first_bank):
        return Template(index, template_id, first_row,
                        [Descriptor(UINT64, NONE, False, first_bank + s, 36) for s in range(6)])

    # Table entries 1 to 15 are loaded again. The IDs from 16,384 on take three bytes.
    rounds = [long_template(1 + number, 40 + number, number) for number in range(6)]
    wide_ids = [long_template(7 + number, 20000 + number, 6 + number) for number in range(4)]
    copies = [long_template(11 + number, 46 + number, 10 + number, copies=True) for number in range(2)]
    shorts = [short_template(13, 300, 250, 0), short_template(14, 20100, 251, 8), short_template(15, 20101, 252, 0)]
    loads = case.phase()
    load(loads, rounds + wide_ids + copies + shorts, lambda d: (rng.randint(0, 1 << 20), False))

    def send_long(phase, template, low, high, ends=None):
        while True:
            values = [value_of_length(rng, d, rng.randint(low, high)) for d in template.descriptors]
            message = encode_message(template.descriptors, values, template_id=template.template_id)
            if ends is None or max(sum(b >> 7 for b in message[i:i + WINDOW_BYTES])
                                   for i in range(0, len(message), WINDOW_BYTES)) <= ends:
                break
        result = phase.send(message, rng=rng, fill_noise=True)
        assert not result.status and not result.dropped
        return message

    # fields of 5 to 7 bytes: six templates in turn, two with three-byte IDs, two with two-byte maps
    for turn, count in ((rounds, 60), (wide_ids[:2], 40), (copies, 40)):
        phase = case.phase()
        for number in range(count):
            message = send_long(phase, turn[number % len(turn)], 5, 7, ends=8)
            map_length = next(i for i, b in enumerate(message) if b & 0x80) + 1
            assert map_length == (2 if turn is copies else 1)

    # one-window messages: IDs of two and three bytes, then both of three
    for turn in (shorts[:2], shorts[1:]):
        phase = case.phase()
        for number in range(200):
            template = turn[number % 2]
            message = encode_message(template.descriptors, [rng.randint(0, 126) for _ in range(6)],
                                     template_id=template.template_id)
            assert message[0] == 0xC0 and len(message) == 7 + len(integer_bytes(template.template_id, False))
            result = phase.send(message)
            assert not result.status and not result.dropped

    # the workload with IDs, fields of 1 to 3 bytes
    for turn in (rounds, wide_ids):
        phase = case.phase()
        for number in range(200):
            send_long(phase, turn[number % len(turn)], 1, 3)


# fields

def gen_fields(rng):
    case = Case("fields", GENERATOR)
    ops = (NONE, DELTA, COPY, NONE, INCREMENT, DELTA, NONE, DEFAULT)
    descriptors = [Descriptor(UINT32, ops[s % 8], False, s % 16, 20 + s // 16) for s in range(64)]
    first = Template(0, 10, 0, descriptors)
    second = Template(1, 11, 0, descriptors)

    probes = {count: Template(2 + number, 12 + number, 8, [Descriptor(UINT32)] * count)
              for number, count in enumerate((26, 27, 34, 35))}

    p0 = case.phase()
    writer = load(p0, [first], lambda d: (rng.randint(0, 5000), False))
    writer.template(second)
    writer.load_template(probes[35])
    for count in (26, 27, 34):
        writer.template(probes[count])

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(first, rng))

    def send(lengths, template_id, **options):
        values = [value_of_length(rng, d, n) for d, n in zip(descriptors, lengths)]
        return p1.send(encode_message(descriptors, values, template_id=template_id), **options)

    # 3-byte fields: 10, 10, 11, 11, 10, 11 and 1 fields a window
    for number in range(4):
        send([3] * 64, (10, None, 11, None)[number])
    # 2, 3, 4, 5 bytes
    for number in range(4):
        send([2, 3, 4, 5] * 16, 10 if number == 0 else None)
    # 4, 4, 4, 3 bytes
    for number in range(4):
        send([4, 4, 4, 3] * 16, 11 if number == 0 else None)
    # eight fields, 32 one-byte fields, then windows of eight
    for number in range(4):
        template_id = 10 if number % 2 == 0 else None
        bits = set(range(1, first.pbit_count() + 1)) | ({0} if template_id else set())
        header = len(pmap_bytes(bits)) + (1 if template_id else 0)
        head = [4] * 8
        while sum(head) > WINDOW_BYTES - header:
            head[head.index(max(head))] -= 1
        assert sum(head) == WINDOW_BYTES - header
        result = send(head + [1] * 32 + [4] * 24, template_id, empty_last=number == 3)
        assert result.length == 5 * WINDOW_BYTES

    # Admission probes. Every message starts on an empty block, so that only the stop bits
    # of its first two windows decide s_axis_tready. A first window of c stop bits leaves
    # room for 32 - c in the second (for c of 8 to 24), and the second has exactly that
    # many or one more. A last window of four fields follows, so that neither probed
    # window closes the message. The four templates share their descriptor rows. They
    # are each sent once here, so that their group rates are known in p2, and a probe
    # sends its template ID only when the template changes, since a first window that
    # sends one closes the port for a cycle. The last window has one field less then.
    for template in probes.values():
        values = [value_of_length(rng, d, 1) for d in template.descriptors]
        p1.send(encode_message(template.descriptors, values, template_id=template.template_id))

    p2 = case.phase(paced=True)

    def spread(fields, size):
        base, extra = divmod(size, fields)
        return [base + 1] * extra + [base] * (fields - extra)

    sent_id = [None]

    def probe(stops):
        template = probes[sum(stops) + 2]
        header = 1 if sent_id[0] == template.template_id else 2
        lengths = spread(stops[0] - header, WINDOW_BYTES - header)
        if len(stops) > 1:
            lengths += spread(stops[1], WINDOW_BYTES)
        tail = 2 + header
        lengths += [1] * tail
        values = [value_of_length(rng, d, n) for d, n in zip(template.descriptors, lengths)]
        template_id = None if header == 1 else template.template_id
        message = encode_message(template.descriptors, values, template_id=template_id)
        windows = [message[i:i + WINDOW_BYTES] for i in range(0, len(message), WINDOW_BYTES)]
        assert [sum(b >> 7 for b in w) for w in windows] == list(stops) + [tail]
        result = p2.send(message)
        assert not result.status and not result.dropped
        sent_id[0] = template.template_id

    for stops in (24, 25, 32):
        probe([stops])
        probe([stops])
    for extra in (0, 1):
        for first in (24, 23, 22, 20, 16, 12, 9, 8):
            probe([first, 32 + extra - first])
    strings = fields_strings(case, rng)
    wide = fields_constants(case, rng)
    fields_partial_groups(case, rng)
    mixes = fields_string_mixes(case, rng, wide, strings)
    fields_late_windows(case, rng, strings, mixes)
    fields_new_strings(case, rng)
    fields_short_strings(case, rng)
    return case


def fields_strings(case, rng):
    """Windows of eight 4-byte fields of which one or two are strings, which take two groups."""
    def field(s, text):
        if text:
            return Descriptor(ASCII, NONE, False, (s // 4) % 2, 9)
        return Descriptor(UINT64, NONE, False, s % 16, 3)

    # every fourth field a string, and no eight fields in a row on one bank or pair
    even = Template(6, 16, 12, [field(s, s % 4 == 0) for s in range(32)])
    # one or two strings a window, in turn
    mixed = Template(7, 17, 16, [field(s, s % 16 in (0, 4, 8)) for s in range(32)])
    p3 = case.phase()
    writer = ConfigWriter(p3)
    writer.load_template(even)
    writer.load_template(mixed)

    def send(phase, template, send_id):
        values = [random_string(rng, 4) if d.is_string else value_of_length(rng, d, 4)
                  for d in template.descriptors]
        message = encode_message(template.descriptors, values,
                                 template_id=template.template_id if send_id else None)
        result = phase.send(message)
        assert not result.status and not result.dropped

    p4 = case.phase()
    for number in range(20):
        send(p4, even, number == 0)
    p5 = case.phase()
    for number in range(20):
        send(p5, mixed, number == 0)
    return even, mixed


def fields_constants(case, rng):
    """A one-window message of 64 constants, eight groups from two stop bits, with a short one right behind."""
    constants = Template(8, 18, 20, [Descriptor(UINT64, CONSTANT, False, s % 16, 12) for s in range(64)])
    short = Template(9, 19, 28, [Descriptor(UINT64, NONE, False, s, 0) for s in range(6)])
    # six fields and four constants, two descriptors more than the stop bits with map and ID
    padded = Template(10, 20, 30, [Descriptor(UINT64, NONE, False, s, 0) for s in range(6)]
                      + [Descriptor(UINT64, CONSTANT, False, 8 + s, 12) for s in range(4)])
    wide = Template(11, 21, 32, [Descriptor(UINT64, NONE, False, s, 0) for s in range(16)])
    p6 = case.phase()
    load(p6, [constants, short, padded, wide], lambda d: (rng.getrandbits(64), False))

    # each pair from idle, in a phase of its own
    for _ in range(5):
        phase = case.phase()
        first = encode_message(constants.descriptors, [ABSENT] * 64, template_id=constants.template_id)
        second = encode_message(short.descriptors, [rng.randint(0, 126) for _ in range(6)],
                                template_id=short.template_id)
        assert len(first) == 2 and len(second) == 8
        for message in (first, second):
            result = phase.send(message)
            assert not result.status and not result.dropped

    # the constants with eight short messages right behind them
    phase = case.phase()
    for number in range(9):
        if number == 0:
            message = encode_message(constants.descriptors, [ABSENT] * 64, template_id=constants.template_id)
        else:
            message = encode_message(short.descriptors, [rng.randint(0, 126) for _ in range(6)],
                                     template_id=short.template_id)
        result = phase.send(message)
        assert not result.status and not result.dropped

    # Full groups of integers first, for a rate of LANES fields. Then the
    # constants, two padded messages and six short ones, where the short windows
    # taken after the header of the constants meet the limit exactly.
    phase = case.phase()
    result = phase.send(encode_message(wide.descriptors, [rng.randint(0, 126) for _ in range(16)],
                                       template_id=wide.template_id))
    assert not result.status and not result.dropped
    phase = case.phase()
    messages = [encode_message(constants.descriptors, [ABSENT] * 64, template_id=constants.template_id)]
    for _ in range(2):
        values = [rng.randint(0, 126) for _ in range(6)] + [ABSENT] * 4
        messages.append(encode_message(padded.descriptors, values, template_id=padded.template_id))
    for _ in range(6):
        messages.append(encode_message(short.descriptors, [rng.randint(0, 126) for _ in range(6)],
                                       template_id=short.template_id))
    for message in messages:
        result = phase.send(message)
        assert not result.status and not result.dropped
    return wide


def fields_partial_groups(case, rng):
    """Short messages of six integers and four constants, whose second group is partly filled."""
    layouts = ((6, 7, 8, 9), (0, 1, 2, 3), (1, 3, 6, 8))
    templates = []
    for number, constants in enumerate(layouts):
        descriptors = [Descriptor(UINT64, CONSTANT, False, s, 13) if s in constants
                       else Descriptor(UINT64, NONE, False, s, 0) for s in range(10)]
        templates.append(Template(12 + number, 22 + number, 34 + 2 * number, descriptors))
    loads = case.phase()
    load(loads, templates, lambda d: (rng.getrandbits(64), False))

    # 120 one-window messages back to back, the ID in the first only
    for template in templates:
        phase = case.phase()
        for number in range(120):
            values = [ABSENT if d.op == CONSTANT else rng.randint(0, 126) for d in template.descriptors]
            message = encode_message(template.descriptors, values,
                                     template_id=template.template_id if number == 0 else None)
            assert len(message) == (8 if number == 0 else 7)
            result = phase.send(message)
            assert not result.status and not result.dropped


def fields_string_mixes(case, rng, wide, strings):
    """String templates right behind full groups of integers, one or two strings a window."""
    def mix(number, positions):
        descriptors = []
        strings_before = 0
        for s in range(32):
            if s % 8 in positions:
                # the pairs alternate, so no eight fields in a row hold two strings of one pair
                descriptors.append(Descriptor(ASCII, NONE, False, strings_before % 2, 9))
                strings_before += 1
            else:
                descriptors.append(Descriptor(UINT64, NONE, False, s % 16, 3))
        return Template(15 + number, 25 + number, 40 + 4 * number, descriptors)

    # A window of eight strings is left out: two of its strings always share a pair in one group.
    mixes = [mix(number, positions)
             for number, positions in enumerate(((0,), (7,), (3, 7), (1, 5), (0, 7), (3, 4), (6, 7)))]
    loads = case.phase()
    writer = ConfigWriter(loads)
    for template in mixes:
        writer.load_template(template)

    # A message of 16 integers sets the rate to eight fields, and 20 messages of a string
    # template follow it in windows of up to eight 4-byte fields.
    for template in list(strings) + mixes:
        phase = case.phase()
        result = phase.send(encode_message(wide.descriptors, [rng.randint(0, 126) for _ in range(16)],
                                           template_id=wide.template_id))
        assert not result.status and not result.dropped
        for number in range(20):
            values = [random_string(rng, 4) if d.is_string else value_of_length(rng, d, 4)
                      for d in template.descriptors]
            message = encode_message(template.descriptors, values,
                                     template_id=template.template_id if number == 0 else None)
            result = phase.send(message)
            assert not result.status and not result.dropped
    return mixes


def fields_late_windows(case, rng, strings, mixes):
    """Windows behind a message's own descriptors without bytes, and string windows with bytes past the end."""
    # eight integers, 48 constants, eight integers: the second window waits behind six groups
    def split(number):
        descriptors = [Descriptor(UINT64, NONE, False, s, 14 + number) for s in range(8)]
        descriptors += [Descriptor(UINT64, CONSTANT, False, s % 16, 44) for s in range(48)]
        descriptors += [Descriptor(UINT64, NONE, False, 8 + s, 14 + number) for s in range(8)]
        return Template(22 + number, 32 + number, 68 + 8 * number, descriptors)

    # a third of the fields absent: increments without presence bits, deltas and plain fields
    ftypes = [rng.choice(INT_TYPES) for _ in range(64)]

    def absent(number):
        return Template(24 + number, 34 + number, 84 + 8 * number, [
            Descriptor(ftypes[s], INCREMENT if s % 3 == 2 else DELTA if s % 3 == 0 else NONE, False,
                       (64 * number + s) % 16, 45 + (64 * number + s) // 16) for s in range(64)])

    splits = [split(number) for number in range(2)]
    absents = [absent(number) for number in range(2)]
    loads = case.phase()
    load(loads, splits + absents, lambda d: (rng.getrandbits(64), False))

    def send_split(phase, template, send_id):
        head = [4] * 8
        while sum(head) > WINDOW_BYTES - (2 if send_id else 1):
            head[head.index(max(head))] -= 1
        values = [value_of_length(rng, d, n) for d, n in zip(template.descriptors[:8], head)]
        values += [ABSENT] * 48 + [rng.randint(0, 126) for _ in range(8)]
        message = encode_message(template.descriptors, values, template_id=template.template_id if send_id else None)
        assert len(message) == WINDOW_BYTES + 8
        result = phase.send(message)
        assert not result.status and not result.dropped

    # the two templates in turn, each message with its ID, then one template alone
    phase = case.phase()
    for number in range(60):
        send_split(phase, splits[number % 2], True)
    phase = case.phase()
    for number in range(60):
        send_split(phase, splits[0], number == 0)

    def send_absent(phase, template, send_id):
        values = [ABSENT if d.uses_pbit else value_of_length(rng, d, rng.randint(1, 2)) for d in template.descriptors]
        message = encode_message(template.descriptors, values, template_id=template.template_id if send_id else None)
        result = phase.send(message, rng=rng, fill_noise=True)
        assert not result.status and not result.dropped

    phase = case.phase()
    for number in range(150):
        send_absent(phase, absents[number % 2], True)
    phase = case.phase()
    for number in range(150):
        send_absent(phase, absents[0], number == 0)

    # String templates with random bytes past the end of each last window: one template, then
    # every string template in turn, each message with its ID.
    def send_strings(phase, template, send_id):
        values = [random_string(rng, 4) if d.is_string else value_of_length(rng, d, 4) for d in template.descriptors]
        message = encode_message(template.descriptors, values, template_id=template.template_id if send_id else None)
        result = phase.send(message, rng=rng, fill_noise=True)
        assert not result.status and not result.dropped

    phase = case.phase()
    for number in range(20):
        send_strings(phase, strings[0], number == 0)
    turn = list(strings) + list(mixes)
    phase = case.phase()
    for number in range(4 * len(turn)):
        send_strings(phase, turn[number % len(turn)], True)


def fields_new_strings(case, rng):
    """A string template loaded after all the others, its stream sent plain, with bytes past the end and with IDs."""
    def field(s):
        if s % 4 == 0:
            return Descriptor(ASCII, NONE, False, (s // 4) % 2, 9)
        return Descriptor(UINT64, NONE, False, s % 16, 3)

    template = Template(26, 36, 100, [field(s) for s in range(32)])
    loads = case.phase()
    ConfigWriter(loads).load_template(template)

    # one set of values for all three phases, windows of 7, 8, 8, 8 and 1 fields
    stream = [[random_string(rng, 4) if d.is_string else value_of_length(rng, d, 4) for d in template.descriptors]
              for _ in range(20)]
    for every_id, noise in ((False, False), (False, True), (True, False)):
        phase = case.phase()
        for number, values in enumerate(stream):
            send_id = every_id or number == 0
            message = encode_message(template.descriptors, values,
                                     template_id=template.template_id if send_id else None)
            result = phase.send(message, rng=rng, fill_noise=noise)
            assert not result.status and not result.dropped
        assert [word >> 24 for word in phase.wmap] == [7, 8, 8, 8, 1] * len(stream)


def fields_short_strings(case, rng):
    """The string template of p4 cut to 24 fields, so that a message starts every fourth window."""
    def field(s):
        if s % 4 == 0:
            return Descriptor(ASCII, NONE, False, (s // 4) % 2, 9)
        return Descriptor(UINT64, NONE, False, s % 16, 3)

    template = Template(27, 37, 104, [field(s) for s in range(24)])
    loads = case.phase()
    ConfigWriter(loads).load_template(template)

    # 20 messages back to back, the ID in the first only, windows of 7, 8, 8 and 1 fields
    phase = case.phase()
    for number in range(20):
        values = [random_string(rng, 4) if d.is_string else value_of_length(rng, d, 4) for d in template.descriptors]
        message = encode_message(template.descriptors, values,
                                 template_id=template.template_id if number == 0 else None)
        result = phase.send(message)
        assert not result.status and not result.dropped
    assert [word >> 24 for word in phase.wmap] == [7, 8, 8, 1] * 20


# header

def gen_header(rng):
    case = Case("header", GENERATOR)
    small = Template(0, 20, 0, [
        Descriptor(UINT32), Descriptor(INT32, COPY, False, 0, 1), Descriptor(UINT64, DEFAULT, True, 1, 1),
        Descriptor(INT64, DELTA, False, 2, 1), Descriptor(UINT32, INCREMENT, False, 3, 1),
        Descriptor(UINT32, CONSTANT, True, 4, 1)])
    other = Template(2, 300, 1, [
        Descriptor(INT64, COPY, True, 5, 1), Descriptor(UINT32, DELTA, False, 6, 1),
        Descriptor(ASCII, COPY, False, 0, 1), Descriptor(INT32, DEFAULT, False, 7, 1),
        Descriptor(UINT64)])
    wide_ops = (COPY, DEFAULT, INCREMENT, CONSTANT)
    wide = Template(4, 0xFFFF, 2, [
        Descriptor(INT_TYPES[s % 4], wide_ops[(s // 4) % 4], wide_ops[(s // 4) % 4] == CONSTANT or s % 3 == 0,
                   s % 16, 40 + (s // 16) % 2)
        for s in range(64)])
    # two valid templates with ID 25: the lower index is used
    duplicate_low = Template(6, 25, 10, [Descriptor(UINT32), Descriptor(INT32)])
    duplicate_high = Template(9, 25, 11, [Descriptor(UINT64, NONE, True)])
    # an invalid entry with ID 30 ahead of the valid one
    stale = Template(1, 30, 11, [Descriptor(UINT64, NONE, True)])
    valid30 = Template(8, 30, 10, [Descriptor(UINT32), Descriptor(INT32)])
    templates = [small, other, wide, duplicate_low, duplicate_high, valid30]
    assert wide.pbit_count() == 64

    p0 = case.phase()
    writer = load(p0, templates, random_initial(rng))
    writer.template(stale, valid=False)

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(small, rng))

    def values_for(template, present_rate=0.6):
        return [random_value(rng, d, present_rate) for d in template.descriptors]

    def send(template, send_id, **options):
        values = options.pop("values", None) or values_for(template)
        message = encode_message(template.descriptors, values,
                                 template_id=template.template_id if send_id else None, **options)
        result = p1.send(message)
        assert not result.dropped, result.dropped
        return result

    # runs of one template with the ID omitted
    send(small, True)
    for _ in range(5):
        send(small, False)
    send(small, True, id_length=3)
    send(small, False, pmap_length=4)

    # alternating one-window messages of two templates
    def short_value(desc):
        value = random_value(rng, desc, 0.6, 0.2)
        if isinstance(value, bytes):
            return value[:4]
        if isinstance(value, int):
            return rng.randint(-500, 500) if desc.op == DELTA or desc.ftype in (INT32, INT64) else rng.randint(0, 900)
        return value

    for number in range(8):
        template = small if number % 2 == 0 else other
        result = send(template, True, values=[short_value(d) for d in template.descriptors])
        assert result.length <= WINDOW_BYTES

    # 64 presence bits
    send(wide, True, values=values_for(wide, 1.0))
    send(wide, False, values=values_for(wide, 0.0))
    only_last = [ABSENT] * 63 + [random_value(rng, wide.descriptors[63], 1.0)]
    result = send(wide, False, values=only_last)
    assert result.length >= 10
    send(wide, False, values=values_for(wide, 0.5))
    send(wide, False, values=[ABSENT] * 64, pmap_length=10)

    # ID sent, then omitted, across templates
    for template in (other, small, wide, other, small):
        send(template, True)
        send(template, False)
        send(template, False)

    # presence bits past the template's own are ignored
    send(small, False, extra_pbits=(20, 40))

    # duplicate and invalid table entries
    for template in (duplicate_low, valid30, duplicate_low):
        send(template, True, values=[rng.randint(0, 1000), rng.randint(-1000, 1000)])
        send(template, False, values=[rng.randint(0, 1000), rng.randint(-1000, 1000)])
    return case


# operators

def gen_operators(rng):
    case = Case("operators", GENERATOR)
    descriptors = []
    for ftype in INT_TYPES:
        for op in OPERATORS:
            for nullable in (False, True):
                index = len(descriptors)
                descriptors.append(Descriptor(ftype, op, nullable, index % 16, 10 + index // 16))
    main = Template(0, 40, 0, descriptors)

    # mandatory fields on the keys of the nullable copy and increment fields
    def twin(op, ftype):
        source = next(d for d in descriptors if d.ftype == ftype and d.op == op and d.nullable)
        return source, Descriptor(ftype, op, False, source.bank, source.entry)

    pairs = [twin(op, ftype) for ftype in INT_TYPES for op in (COPY, INCREMENT)]
    shadow_descs = [m for _, m in pairs]
    # constant on the key of a nullable copy field reads the entry whatever its empty flag
    copy_u32 = pairs[0][0]
    shadow_descs.append(Descriptor(UINT32, CONSTANT, False, copy_u32.bank, copy_u32.entry))
    shadow = Template(1, 41, 8, shadow_descs)

    initial_rng = random.Random(rng.random())

    def initial(desc):
        return random_int(initial_rng, Descriptor(desc.ftype)) & MASK64, initial_rng.random() < 0.2

    p0 = case.phase()
    load(p0, [main, shadow], initial)

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(shadow, rng))

    def slot_of(ftype, op, nullable):
        return next(i for i, d in enumerate(descriptors) if (d.ftype, d.op, d.nullable) == (ftype, op, nullable))

    def send_main(phase, values, send_id=False):
        return phase.send(encode_message(descriptors, values, template_id=40 if send_id else None))

    # every operator, type and nullability, present and absent
    send_main(p1, [random_value(rng, d, 1.0, 0.0) for d in descriptors], True)
    send_main(p1, [random_value(rng, d, 0.0) for d in descriptors])
    for _ in range(10):
        send_main(p1, [random_value(rng, d, 0.5, 0.25) for d in descriptors])
    all_null = [NULL if d.nullable and d.op != CONSTANT else random_value(rng, d, 1.0, 0.0) for d in descriptors]
    send_main(p1, all_null)
    send_main(p1, [random_value(rng, d, 0.0) for d in descriptors])

    # null assigned by copy and increment, then the field absent
    values = [random_value(rng, d, 0.0) for d in descriptors]
    for nullable_desc, _ in pairs:
        values[descriptors.index(nullable_desc)] = NULL
    send_main(p1, values)
    send_main(p1, [ABSENT if d.uses_pbit else random_value(rng, d, 0.0, 0.0) for d in descriptors])
    p1.send(encode_message(shadow_descs, [ABSENT] * len(shadow_descs), template_id=41))

    # carries, wraps and deltas that need care
    p2 = case.phase()
    writer = ConfigWriter(p2)
    edges = {
        (UINT32, INCREMENT, False): 0xFFFF_FFFF, (UINT32, INCREMENT, True): 0xFFFF_FFFF,
        (UINT32, DELTA, False): 0xFFFF_FFFF, (UINT32, DELTA, True): 5,
        (INT32, INCREMENT, False): 0x7FFF_FFFF, (INT32, DELTA, False): (-(1 << 31)) & MASK64,
        (INT32, DELTA, True): 5,
        (UINT64, INCREMENT, False): MASK64, (UINT64, DELTA, False): MASK64 - 1,
        (INT64, INCREMENT, False): (1 << 63) - 1, (INT64, DELTA, False): 1 << 63,
        (INT64, DELTA, True): 0,
    }
    for (ftype, op, nullable), value in edges.items():
        writer.entry(descriptors[slot_of(ftype, op, nullable)], value)
    values = [random_value(rng, d, 0.0, 0.0) for d in descriptors]
    values[slot_of(UINT32, DELTA, False)] = 1
    values[slot_of(UINT32, DELTA, True)] = -3
    values[slot_of(INT32, DELTA, False)] = -1
    values[slot_of(INT32, DELTA, True)] = -3
    values[slot_of(UINT64, DELTA, False)] = 3
    values[slot_of(INT64, DELTA, False)] = -1
    values[slot_of(INT64, DELTA, True)] = -(1 << 63)
    send_main(p2, values, True)
    values = [random_value(rng, d, 0.0, 0.0) for d in descriptors]
    values[slot_of(UINT32, DELTA, False)] = Sized(-1, 10)
    values[slot_of(UINT32, DELTA, True)] = -3
    values[slot_of(INT32, DELTA, False)] = (1 << 32) + 5
    send_main(p2, values)

    # ten-byte integers, 32-bit packing and long encodings
    values = [random_value(rng, d, 1.0, 0.0) for d in descriptors]
    values[slot_of(UINT64, NONE, False)] = MASK64
    values[slot_of(UINT64, NONE, True)] = MASK64
    values[slot_of(INT64, NONE, False)] = -(1 << 63)
    values[slot_of(INT64, NONE, True)] = (1 << 63) - 1
    values[slot_of(UINT64, COPY, False)] = Sized(7, 10)
    values[slot_of(INT64, COPY, True)] = Sized(-2, 10)
    values[slot_of(UINT32, NONE, False)] = (1 << 32) + 7
    values[slot_of(INT32, NONE, False)] = 0xFFFF_FFFF
    values[slot_of(UINT32, NONE, True)] = Sized(NULL, 3)
    values[slot_of(INT64, DELTA, False)] = Sized(1, 10)
    values[slot_of(UINT64, DEFAULT, True)] = (1 << 64) - 2
    send_main(p2, values)
    send_main(p2, [random_value(rng, d, 0.0) for d in descriptors])

    # read back some entries, and the status
    p3 = case.phase()
    writer = ConfigWriter(p3)
    for desc in (descriptors[slot_of(UINT32, INCREMENT, False)], copy_u32,
                 descriptors[slot_of(INT64, DELTA, False)], descriptors[slot_of(UINT64, INCREMENT, True)]):
        writer.read_entry(False, desc.bank, desc.entry)
    status_check(p3)
    return case


# strings

def gen_strings(rng):
    case = Case("strings", GENERATOR)
    plain = Template(0, 50, 0, [Descriptor(ASCII, NONE, s % 2 == 1) for s in range(8)])
    ops = Template(1, 51, 1, [
        Descriptor(ASCII, COPY, False, 0, 1), Descriptor(ASCII, COPY, True, 1, 1),
        Descriptor(ASCII, DEFAULT, False, 0, 2), Descriptor(ASCII, DEFAULT, True, 1, 2),
        Descriptor(ASCII, CONSTANT, False, 0, 3), Descriptor(ASCII, CONSTANT, True, 1, 3),
        Descriptor(ASCII, COPY, False, 0, 4), Descriptor(ASCII, COPY, True, 1, 4)])
    last_lane = Template(2, 52, 2, [Descriptor(UINT32, DELTA, False, s, 1) for s in range(7)]
                         + [Descriptor(ASCII, COPY, False, 0, 5)]
                         + [Descriptor(INT32, NONE), Descriptor(ASCII, NONE, True),
                            Descriptor(UINT64, COPY, False, 9, 1), Descriptor(ASCII, DEFAULT, False, 1, 6),
                            Descriptor(INT64), Descriptor(INT64), Descriptor(INT64),
                            Descriptor(ASCII, COPY, True, 0, 6)])
    pairs = Template(3, 53, 4, [
        Descriptor(ASCII, COPY, False, 0, 7), Descriptor(ASCII, COPY, False, 1, 7),
        Descriptor(ASCII, COPY, False, 0, 8), Descriptor(ASCII, COPY, False, 0, 9),
        Descriptor(UINT32), Descriptor(ASCII, DEFAULT, True, 1, 8), Descriptor(ASCII, DEFAULT, True, 1, 9)])
    templates = [plain, ops, last_lane, pairs]

    def initial(desc):
        if desc.is_string:
            if (desc.bank, desc.entry) in ((0, 2), (1, 4), (1, 9)):
                return random_string(rng, 5), True
            return random_string(rng, rng.choice([0, 3, 8, 9, 16])), False
        return rng.randint(0, 1000), False

    p0 = case.phase()
    load(p0, templates, initial)

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(plain, rng))

    def send(template, values, send_id=False):
        return p1.send(encode_message(template.descriptors, values,
                                      template_id=template.template_id if send_id else None))

    # lengths 1 to 16, null and empty
    send(plain, [random_string(rng, n) for n in range(1, 9)], True)
    send(plain, [random_string(rng, n) for n in range(9, 17)])
    send(plain, [b"", NULL, b"", b"", random_string(rng, 16), NULL, b"A", NULL])
    send(plain, [random_string(rng, 16) for _ in range(8)])
    send(plain, [random_string(rng, rng.randint(0, 16)) for _ in range(8)])

    # operators on strings
    send(ops, [random_string(rng, 7), random_string(rng, 12), random_string(rng, 3), NULL,
               ABSENT, PRESENT, random_string(rng, 16), NULL], True)
    send(ops, [ABSENT] * 8)
    send(ops, [b"", b"", ABSENT, ABSENT, ABSENT, ABSENT, ABSENT, ABSENT])
    send(ops, [ABSENT, ABSENT, random_string(rng, 1), b"", ABSENT, PRESENT, b"", ABSENT])
    send(ops, [ABSENT] * 8)
    for _ in range(4):
        send(ops, [random_value(rng, d, 0.5, 0.3) for d in ops.descriptors])

    # a string that would start in the last lane
    for number in range(6):
        values = [random_value(rng, d, 0.7, 0.2) for d in last_lane.descriptors]
        send(last_lane, values, number == 0)

    # two strings of one message in both pairs and in one pair
    for number in range(6):
        values = [random_value(rng, d, 0.8, 0.2) for d in pairs.descriptors]
        send(pairs, values, number == 0)

    p2 = case.phase()
    writer = ConfigWriter(p2)
    writer.read_entry(True, 0, 1)
    writer.read_entry(True, 1, 1)
    status_check(p2)
    return case


# banks

def gen_banks(rng):
    case = Case("banks", GENERATOR)

    # groups of eight in banks 0 to 7: lane j of group g uses entry reuse[j][g]
    reuse = [
        [0, 0, 1, 2, 3],        # distance 1
        [0, 1, 0, 2, 3],        # distance 2
        [0, 1, 2, 0, 3],        # distance 3
        [0, 1, 2, 3, 0],        # distance 4
        [0, 0, 0, 0, 0],        # every group
        [0, 1, 2, 1, 3],        # distance 2 from group 1
        [0, 1, 2, 3, 1],        # distance 3 from group 1
        [0, 1, 0, 2, 0],        # distance 2, twice
    ]
    ops = (DELTA, INCREMENT, DELTA, COPY, DELTA, INCREMENT, COPY, DELTA)
    distance = []
    for group in range(5):
        for lane in range(8):
            op = ops[(lane + group) % 8]
            distance.append(Descriptor((UINT64, INT64, UINT32, INT32)[lane % 4], op, False,
                                       lane, 30 + reuse[lane][group]))
    distance_t = Template(0, 60, 0, distance)

    # several fields of a group on one bank, and one key twice in a group
    conflict = Template(1, 61, 5, [
        Descriptor(UINT64, DELTA, False, 3, 40), Descriptor(UINT64, DELTA, False, 3, 41),
        Descriptor(UINT64, DELTA, False, 3, 42), Descriptor(UINT64, DELTA, False, 4, 40),
        Descriptor(UINT64, DELTA, False, 4, 40), Descriptor(UINT64, INCREMENT, False, 4, 40),
        Descriptor(UINT64, DELTA, False, 5, 40), Descriptor(UINT64, COPY, False, 3, 40),
        Descriptor(INT64, DELTA, False, 3, 40), Descriptor(INT64, DELTA, False, 6, 40),
        Descriptor(INT64, DELTA, False, 6, 41), Descriptor(INT64, DELTA, False, 6, 40),
        Descriptor(INT32, INCREMENT, False, 7, 40), Descriptor(INT32, INCREMENT, False, 7, 40),
        Descriptor(INT32, INCREMENT, False, 7, 40), Descriptor(INT32, INCREMENT, False, 7, 40)])

    # the same keys in consecutive groups, all sixteen banks
    chain = Template(2, 62, 7, [Descriptor(UINT64, DELTA, False, s % 16, 50) for s in range(48)])
    templates = [distance_t, conflict, chain]

    p0 = case.phase()
    load(p0, templates, lambda d: (rng.getrandbits(32), False))

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(conflict, rng))

    def small(desc):
        if desc.uses_pbit and rng.random() < 0.5:
            return ABSENT
        return rng.randint(-60, 60) if desc.op == DELTA or desc.ftype in (INT32, INT64) else rng.randint(0, 120)

    def send(template, send_id, size=1):
        values = [small(d) if size == 1 else value_of_length(rng, d, size) for d in template.descriptors]
        return p1.send(encode_message(template.descriptors, values,
                                      template_id=template.template_id if send_id else None))

    for template in (distance_t, conflict, chain):
        send(template, True)
        for _ in range(3):
            send(template, False)
        send(template, False, 2)
    for number in range(8):
        send((distance_t, conflict, chain)[number % 3], True, 1 + number % 2)

    stalled_reads(case, rng)
    dict_write_race(case)
    stalled_row_reads(case, rng)
    return case


# A DICT_CMD write of key (2, 7) against messages with deltas on that key, in
# slots 0 and 16 and in slots 0, 8 and 16. The testbench replays the windows for
# each delay and judges those slots itself; the records here are those of
# messages that meet no write. A filler message without keys goes ahead of each
# when the sink stalls, so that the delta groups stall in the pipeline. A third
# message has deltas of 0 on entry 9 of every bank, so that the testbench can
# aim the write at any bank and lane.
RACE_BANK = 2
RACE_ENTRY = 7
RACE_BASE = 1000
WIDE_ENTRY = 9
WIDE_BASE = 5000


def dict_write_race(case):
    filler = Template(5, 63, 24, [Descriptor(UINT64, NONE, False, 3 + s % 8, 0) for s in range(24)])
    races = [Template(index, 58 + index, first_row, [
        Descriptor(UINT64, DELTA, False, RACE_BANK, RACE_ENTRY) if s in slots
        else Descriptor(UINT64, NONE, False, 3 + s % 8, 0) for s in range(24)])
        for index, first_row, slots in ((6, 27, (0, 16)), (7, 30, (0, 8, 16)))]
    wide = Template(8, 66, 33, [Descriptor(UINT64, DELTA, False, s % 16, WIDE_ENTRY) for s in range(24)])
    phase = case.phase()

    # The testbench's accesses in the phases before leave the dictionary
    # registers unknown to the model, so they are set first.
    phase.write(REG_DICT_SEL, 0, expect_ok=True)
    for number in range(4):
        phase.write(REG_DICT_DATA + 4 * number, 0, expect_ok=True)
    phase.write(REG_DICT_FLAGS, 0, expect_ok=True)
    load(phase, [filler] + races + [wide],
         lambda d: (WIDE_BASE + d.bank if d.entry == WIDE_ENTRY else RACE_BASE, False))
    for race in races + [wide]:
        phase.send(encode_message(filler.descriptors, [s + 1 for s in range(24)], template_id=filler.template_id))
        values = [0 if race is wide else 1 if d.op == DELTA else s + 1 for s, d in enumerate(race.descriptors)]
        phase.send(encode_message(race.descriptors, values, template_id=race.template_id))


# DESC_CMD reads while the sink is stalled. Three templates of 16, 32 and 64
# uint64 copies put field s on bank s mod 16 and entry base + s / 16, so that
# no two of their rows are alike. Each later phase sends 12 one-window
# messages of one template with every presence bit clear, and the testbench
# runs the phase's APB operations once these have stalled. They read the spare
# rows, whose descriptors match no template's, the first time in the stall and
# then with rec_ready raised for two cycles around each read. A spare row left
# in place of a fetched row would change the records. Each read lets up to two
# transfers leave, so the template of 16 copies has fewer reads.
ROW_READ_SPARE = (200, 201, 202, 203)
ROW_READ_TRIES = {16: 6, 32: 12, 64: 16}


def stalled_row_reads(case, rng):
    templates = [Template(index, template_id, first_row,
                          [Descriptor(UINT64, COPY, False, s % 16, entry + s // 16) for s in range(fields)])
                 for index, template_id, first_row, entry, fields in ((14, 90, 72, 110, 16), (15, 91, 74, 111, 32),
                                                                      (16, 92, 78, 113, 64))]
    load_phase = case.phase()

    # the race phase's accesses are unknown to the model
    load_phase.write(REG_DICT_SEL, 0, expect_ok=True)
    for number in range(4):
        load_phase.write(REG_DICT_DATA + 4 * number, 0, expect_ok=True)
    load_phase.write(REG_DICT_FLAGS, 0, expect_ok=True)
    writer = load(load_phase, templates, lambda d: (rng.getrandbits(64), False))
    for number, row in enumerate(ROW_READ_SPARE):
        writer.row(row, [Descriptor(INT_TYPES[(c + number) % 4], OPERATORS[(c + number) % 6], c % 2 == 1,
                                    (5 * c + number) % 16, 64 + 16 * number + c).word() for c in range(8)])

    for template in templates:
        phase = case.phase()
        writer = ConfigWriter(phase)
        for number in range(1 + ROW_READ_TRIES[len(template.descriptors)]):
            writer.read_row(ROW_READ_SPARE[number % len(ROW_READ_SPARE)])
        for _ in range(12):
            phase.send(encode_message(template.descriptors, [ABSENT] * len(template.descriptors),
                                      template_id=template.template_id))


# backpressure

def gen_backpressure(rng):
    case = Case("backpressure", GENERATOR)
    wide = Template(0, 70, 0, [Descriptor((UINT32, INT64)[s % 2], (DELTA, COPY, INCREMENT, NONE)[s % 4], False,
                                          s % 16, 60 + (s // 16) % 2) for s in range(64)])
    chain = Template(1, 71, 8, [Descriptor(UINT64, (DELTA, INCREMENT)[s % 2], False, s % 5, 70) for s in range(40)])
    strings = Template(2, 72, 13, [Descriptor(ASCII, COPY, False, s % 2, 10 + s // 2) if s % 3 == 0
                                   else Descriptor(UINT32, DELTA, False, 8 + s % 8, 61) for s in range(20)])
    templates = [wide, chain, strings]

    p0 = case.phase()
    load(p0, templates, lambda d: (random_string(rng, 8) if d.is_string else rng.randint(0, 1 << 30), False))

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(chain, rng))
    current = None
    for number in range(42):
        template = templates[number % 3] if number % 5 else templates[(number // 5) % 3]
        send_id = template.template_id != current or number % 7 == 0
        current = template.template_id
        if template is wide:
            lengths = [rng.choice((1, 2, 3, 3, 4)) for _ in range(64)]
            values = []
            for desc, length in zip(wide.descriptors, lengths):
                values.append(ABSENT if desc.uses_pbit and rng.random() < 0.2 else value_of_length(rng, desc, length))
        elif template is chain:
            values = [ABSENT if d.uses_pbit and rng.random() < 0.5
                      else rng.randint(-60, 60) if d.op == DELTA else rng.randint(0, 120) for d in chain.descriptors]
        else:
            values = [random_value(rng, d, 0.7) for d in strings.descriptors]
        p1.send(encode_message(template.descriptors, values, template_id=template.template_id if send_id else None))
    return case


# Copies with every presence bit clear, sent while the sink is stalled, so that
# the stalled groups hold bank reads when the testbench reads entry 100 of every
# integer bank and entry 60 of both string pairs, then entries 101 and 61, which
# are empty. The first phase loads everything and sends integer copies, the
# second string copies between integer ones. Lane j of group g of the integer
# copies reads bank j + 9g or j + 9g + 8 (mod 16), in turn by message, so each
# lane meets every bank, and every third key is empty, which gives null
# records. The testbench holds the values read (STALLED_INT with the entry and
# bank, and sixteen characters A or B, a to b for the empty entries).
# The second phase starts with four messages whose groups each hold one string
# at lanes k and k + 1 (k from 0 to 6) among six integer copies, so that every
# lane but 7 reads the low half of a pair and every lane but 0 the high half.
# Their string entries hold sixteen characters, because eight would leave the
# high lane reading zeros, and entry 41 of both pairs is empty.
STALLED_INT = 0xD1C7_0064_0000_0000
LANE_STRING_FULL = 40
LANE_STRING_EMPTY = 41


def lane_string_template(index, template_id, first_row, pair, entry):
    descriptors = []
    for start in range(7):
        for lane in range(8):
            if lane == start:
                descriptors.append(Descriptor(ASCII, COPY, True, pair, entry))
            elif lane != start + 1:
                descriptors.append(Descriptor(UINT64, COPY, True, (lane + 3 * start) % 16, 22))
    return Template(index, template_id, first_row, descriptors)


def stalled_reads(case, rng):
    copies = [Template(index, template_id, first_row, [
        Descriptor(UINT64, COPY, True, (s % 8 + 9 * (s // 8) + shift) % 16, entry + (s // 16) % 2) for s in range(64)])
        for index, template_id, first_row, shift, entry in ((3, 73, 13, 0, 20), (9, 75, 36, 8, 24))]
    string_copies = Template(4, 74, 21, [Descriptor(ASCII, COPY, True, (s // 4) % 2, 20 + (s // 8) % 2)
                                         if s % 4 == 0 else Descriptor(UINT64, COPY, True, s % 16, 22)
                                         for s in range(24)])
    lane_strings = [lane_string_template(10 + number, 76 + number, 44 + 7 * number, number % 2,
                                         (LANE_STRING_FULL, LANE_STRING_EMPTY)[number // 2])
                    for number in range(4)]

    def initial(desc):
        if desc.is_string and desc.entry in (LANE_STRING_FULL, LANE_STRING_EMPTY):
            return random_string(rng, 16), desc.entry == LANE_STRING_EMPTY
        return (random_string(rng, 8) if desc.is_string else rng.getrandbits(64),
                (desc.bank + desc.entry) % 3 == 0)

    first = case.phase()
    writer = load(first, copies + [string_copies] + lane_strings, initial)
    for empty in (False, True):
        for bank in range(16):
            writer.int_entry(bank, 100 + empty, STALLED_INT | (empty << 8) | bank, empty)
        for pair in range(2):
            writer.string_entry(pair, 60 + empty, bytes([0x41 + 0x20 * empty + pair] * 16), empty)
    second = case.phase()
    for number in range(12):
        template = copies[number % 2]
        first.send(encode_message(template.descriptors, [ABSENT] * 64, template_id=template.template_id))
    for template in lane_strings:
        second.send(encode_message(template.descriptors, [ABSENT] * len(template.descriptors),
                                   template_id=template.template_id))
    for _ in range(12):
        second.send(encode_message(string_copies.descriptors, [ABSENT] * len(string_copies.descriptors),
                                   template_id=string_copies.template_id))


# core reset

def core_reset_templates():
    traffic = Template(0, 80, 0, [Descriptor(INT_TYPES[s % 4], (DELTA, COPY, NONE, INCREMENT)[s % 4], s % 5 == 0,
                                             s % 16, 80) for s in range(20)])
    short = Template(3, 81, 3, [Descriptor(UINT32, COPY, False, 0, 81), Descriptor(ASCII, COPY, True, 1, 20),
                                Descriptor(INT64, DELTA, False, 1, 81)])
    return [traffic, short]


def gen_core_reset(rng):
    case = Case("core_reset", GENERATOR)
    templates = core_reset_templates()
    traffic, short = templates

    def initial(desc):
        return (random_string(rng, 6) if desc.is_string else rng.randint(0, 1 << 33)), False

    p0 = case.phase()
    writer = load(p0, templates, initial)
    writer.err_mask(0x0F)
    # An odd number of accesses leaves both handshake toggles at 1 when the core reset
    # falls, the case in which an access that starts at once must still be refused.
    if len(p0.apb) % 2 == 0:
        p0.read(REG_ID, expect=ID_VALUE)

    def traffic_messages(phase, count, current=None):
        for number in range(count):
            template = traffic if number % 3 else short
            values = [random_value(rng, d, 0.7, 0.1) for d in template.descriptors]
            send_id = template.template_id != current or number % 4 == 0
            phase.send(encode_message(template.descriptors, values,
                                      template_id=template.template_id if send_id else None))
            current = template.template_id
        return current

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(short, rng))
    traffic_messages(p1, 4)
    values = [random_value(rng, d, 0.7, 0.1) for d in short.descriptors]
    p1.send(encode_message(short.descriptors, values, template_id=81, surplus=[b"\x81", b"\x05\x85"]))
    traffic_messages(p1, 36, 81)

    # the testbench resets the core during p1
    case.core_reset()
    p2 = case.phase()
    p2.read(REG_ERR_STATUS, expect=0)
    p2.read(REG_ERR_MASK, expect=0)
    p2.read(REG_DESC_ROW, expect=0)
    p2.read(REG_DICT_SEL, expect=0)
    p2.read(REG_TEMPLATE + 4 * traffic.index)
    p2.read(REG_DESC_STAGE + 4 * 2)
    writer = ConfigWriter(p2)
    for template in templates:
        writer.template(template)
    writer.load_keys(templates, initial)
    p2.sacrifice(sacrificial_message(traffic, rng))
    traffic_messages(p2, 24)

    # The testbench resets the core twice more around APB writes, then sends p3 into a
    # stalled sink, raises scan_en for one cycle and resets the core again. The scan_en
    # pulse may lose or repeat a group, so the p3 message has copies and plain fields
    # only, each on a key of its own: a lost or repeated group then leaves every other
    # record as it was, and a repeated one gives the same values again.
    case.core_reset()
    p3 = case.phase()
    writer = ConfigWriter(p3)
    for template in templates:
        writer.template(template)
    once = Template(4, 82, 4, [Descriptor(INT_TYPES[s % 4], (COPY, NONE)[s % 2], s % 5 == 0, s % 16, 82 + s // 16)
                               for s in range(16)])
    writer.load_template(once)
    writer.load_keys([once], initial)
    p3.sacrifice(sacrificial_message(short, rng))
    values = [random_value(rng, d, 1.0, 0.0) for d in once.descriptors]
    p3.send(encode_message(once.descriptors, values, template_id=82))

    # the scan_en check ends in a core reset
    case.core_reset()
    core_reset_constants(case, rng)
    core_reset_cold(case, rng)
    return case


def core_reset_constants(case, rng):
    """Second windows behind 48 constants of their own message, before and after a core reset that keeps the rows."""
    def split(number):
        descriptors = [Descriptor(UINT64, NONE, False, s, 100 + number) for s in range(8)]
        descriptors += [Descriptor(UINT64, CONSTANT, False, s % 16, 110 + number) for s in range(8, 56)]
        descriptors += [Descriptor(UINT64, NONE, False, s - 48, 100 + number) for s in range(56, 64)]
        return Template(5 + number, 83 + number, 8 + 8 * number, descriptors)

    templates = [split(number) for number in range(6)]
    loads = case.phase()

    # The testbench's writes across the core resets leave these unknown to the model.
    for number in range(2):
        loads.write(REG_DICT_DATA + 4 * number, 0, expect_ok=True)
    loads.write(REG_DICT_FLAGS, 0, expect_ok=True)
    load(loads, templates, lambda d: (rng.getrandbits(64), False))

    # map 0xC0, the ID and eight fields in exactly one window, eight one-byte fields in the next
    def message(template):
        head = [4] * 8
        while sum(head) > WINDOW_BYTES - 2:
            head[head.index(max(head))] -= 1
        values = [value_of_length(rng, d, n) for d, n in zip(template.descriptors[:8], head)]
        values += [ABSENT] * 48 + [rng.randint(0, 126) for _ in range(8)]
        data = encode_message(template.descriptors, values, template_id=template.template_id)
        assert data[0] == 0xC0 and len(data) == WINDOW_BYTES + 8
        return data

    pairs = [message(templates[number % 2]) for number in range(20)]
    rounds = [message(templates[number % 6]) for number in range(60)]

    def send(stream, first):
        phase = case.phase()
        if first:
            phase.sacrifice(sacrificial_message(templates[0], rng))
        for data in stream:
            result = phase.send(data)
            assert not result.status and not result.dropped

    send(pairs, True)
    send(rounds, False)

    # The testbench resets the idle core. Only the table's valid bits are written
    # again, so the rows and their constants were written before the reset.
    case.core_reset()
    validate = case.phase()
    writer = ConfigWriter(validate)
    for template in templates:
        writer.template(template)
    send(pairs, True)
    send(rounds, False)


def core_reset_cold(case, rng):
    """First messages of templates without constants in rows that held constants before both resets."""
    # The testbench asserts both resets at once, as at power-up. The table entries
    # and rows of the constant templates are written again with 64 plain fields.
    case.core_reset()
    templates = [Template(5 + number, 83 + number, 8 + 8 * number, [Descriptor(UINT64)] * 64)
                 for number in range(6)]
    loads = case.phase()
    writer = ConfigWriter(loads)
    for template in templates:
        writer.load_template(template)

    # eight windows of eight field ends, every message with its ID
    stream = case.phase()
    stream.sacrifice(sacrificial_message(templates[0], rng))
    for template in templates:
        lengths = lengths_for_windows(rng, 2)
        values = [value_of_length(rng, d, n) for d, n in zip(template.descriptors, lengths)]
        result = stream.send(encode_message(template.descriptors, values, template_id=template.template_id))
        assert not result.status and not result.dropped
    assert len(stream.windows) == 1 + 8 * len(templates) and all(word >> 24 == 8 for word in stream.wmap[1:])


# APB reset

def gen_apb_reset(rng):
    case = Case("apb_reset", GENERATOR)
    template = Template(0, 90, 0, [Descriptor(ASCII, COPY, False, s % 2, 30 + s // 2) if s % 2 == 0
                                   else Descriptor(UINT64, DELTA, False, s, 90) for s in range(8)])
    empty_key = Template(1, 91, 1, [Descriptor(UINT32), Descriptor(INT64, COPY, False, 12, 91)])

    def initial(desc):
        if desc.is_string:
            return random_string(rng, 16), False
        return rng.randint(0, 1 << 30), desc.bank == 12

    p0 = case.phase()
    writer = load(p0, [template, empty_key], initial)
    writer.err_mask(0xFF)

    p1 = case.phase()
    p1.sacrifice(sacrificial_message(empty_key, rng))
    error_at = 84
    for number in range(90):
        if number == error_at:
            result = p1.send(encode_message(empty_key.descriptors, [7, ABSENT], template_id=91))
            assert result.status == 1 << ERR_EMPTY_PREVIOUS
            continue
        values = [random_string(rng, 16) if d.is_string else value_of_length(rng, d, 10)
                  for d in template.descriptors]
        p1.send(encode_message(template.descriptors, values,
                               template_id=90 if number in (0, error_at + 1) else None))

    p2 = case.phase()
    p2.read(REG_ERR_STATUS, expect=1 << ERR_EMPTY_PREVIOUS)
    p2.read(REG_ERR_MASK, expect=0xFF)
    p2.write(REG_ERR_STATUS, 1 << ERR_EMPTY_PREVIOUS, expect_ok=True)
    p2.read(REG_ERR_STATUS, expect=0)

    # A burst of one-window messages of an eight-row template keeps the descriptor
    # fetch reading in every cycle. Row 240 holds one set of words and the staging
    # words another, for a DESC_CMD write that the testbench starts in the burst
    # and that the APB reset must drop.
    rows = Template(2, 92, 2, [Descriptor(UINT32) for _ in range(16)]
                    + [Descriptor(UINT32, CONSTANT, False, s % 16, 40) for s in range(48)])
    kept = [Descriptor(UINT32, NONE, False, 0, c).word() for c in range(8)]
    staged = [Descriptor(INT32, NONE, False, 1, c).word() for c in range(8)]
    p3 = case.phase()
    writer = ConfigWriter(p3)
    writer.load_template(rows)
    writer.load_keys([rows], lambda d: (rng.getrandbits(32), False))
    writer.row(240, kept)
    for column, word in enumerate(staged):
        p3.write(REG_DESC_STAGE + 4 * column, word, expect_ok=True)
    for number in range(80):
        values = [rng.randrange(128) for _ in range(16)] + [ABSENT] * 48
        p3.send(encode_message(rows.descriptors, values, template_id=92 if number == 0 else None))

    p4 = case.phase()
    writer = ConfigWriter(p4)
    writer.read_row(240)
    for column in range(8):
        p4.read(REG_DESC_STAGE + 4 * column, expect=kept[column])
    p4.read(REG_ERR_STATUS, expect=0)
    return case


# APB register map

def gen_apb(rng):
    case = Case("apb", GENERATOR)
    p0 = case.phase()
    writer = ConfigWriter(p0)

    # identification
    p0.read(REG_ID, expect=ID_VALUE)
    p0.read(REG_CONFIG, expect=CONFIG_VALUE)
    p0.write(REG_ID, 0, expect_ok=False)
    p0.write(REG_CONFIG, 0x1234, expect_ok=False)
    p0.read(REG_ID, expect=ID_VALUE)
    p0.read(REG_CONFIG, expect=CONFIG_VALUE)

    # unmapped addresses
    for address in (0x018, 0x01C, 0x04C, 0x060, 0x0FC, 0x180, 0xFFC):
        p0.write(address, 0xFFFFFFFF, expect_ok=False)
        p0.read(address)

    # reserved bits and reset values
    p0.read(REG_ERR_STATUS, expect=0)
    p0.read(REG_ERR_MASK, expect=0)
    p0.read(REG_DESC_ROW, expect=0)
    p0.read(REG_DICT_SEL, expect=0)
    p0.write(REG_ERR_MASK, 0xFFFFFFFF, expect_ok=True)
    p0.read(REG_ERR_MASK, expect=0xFF)
    p0.write(REG_ERR_MASK, 0, expect_ok=True)
    p0.write(REG_DESC_ROW, 0xFFFFFF5A, expect_ok=True)
    p0.read(REG_DESC_ROW, expect=0x5A)
    p0.read(REG_DESC_CMD, expect=0)
    p0.read(REG_DICT_CMD, expect=0)
    p0.write(REG_DICT_FLAGS, 0xFFFFFFFF, expect_ok=True)
    p0.read(REG_DICT_FLAGS, expect=1)
    p0.write(REG_DICT_SEL, 0xFFFEE07F, expect_ok=True)
    p0.read(REG_DICT_SEL, expect=0x7F)

    # every template table entry, each with its own word, then left invalid
    for index in range(32):
        word = (0x9E37_79B9 * (index + 1)) & 0x3FFF_FFFF | (index % 2) << 31 | 1 << 30
        p0.write(REG_TEMPLATE + 4 * index, word, expect_ok=True)
    for index in range(32):
        p0.read(REG_TEMPLATE + 4 * index)
    for index in range(32):
        p0.write(REG_TEMPLATE + 4 * index, 0, expect_ok=True)

    # refused dictionary selects
    for value in (16 << 8, 31 << 8 | 5, 1 << 16 | 2 << 8, 1 << 16 | 64, 1 << 16 | 1 << 8 | 127):
        p0.write(REG_DICT_SEL, value, expect_ok=False)
        p0.read(REG_DICT_SEL, expect=0x7F)
    p0.write(REG_DICT_SEL, 1 << 16 | 1 << 8 | 63, expect_ok=True)
    p0.write(REG_DICT_SEL, 15 << 8 | 127, expect_ok=True)
    p0.read(REG_DICT_SEL, expect=15 << 8 | 127)

    # refused descriptors
    good = Descriptor(INT64, DELTA, True, 15, 127).word()
    p0.write(REG_DESC_STAGE + 4 * 3, good, expect_ok=True)
    refused = [5, 6, 7, DELTA << 3 | 6, 6 << 3, 7 << 3, Descriptor(UINT32, NONE, False, 16, 0).word(),
               Descriptor(INT32, COPY, False, 31, 3).word(), Descriptor(ASCII, INCREMENT).word(),
               Descriptor(ASCII, DELTA, True).word(), Descriptor(ASCII, COPY, False, 2, 0).word(),
               Descriptor(ASCII, NONE, False, 0, 64).word(), Descriptor(ASCII, DEFAULT, True, 1, 100).word()]
    for word in refused:
        p0.write(REG_DESC_STAGE + 4 * 3, word, expect_ok=False)
    p0.read(REG_DESC_STAGE + 4 * 3, expect=good)
    p0.write(REG_DESC_STAGE + 4 * 3, Descriptor(ASCII, CONSTANT, True, 1, 63).word(), expect_ok=True)
    p0.read(REG_DESC_STAGE + 4 * 3, expect=Descriptor(ASCII, CONSTANT, True, 1, 63).word())

    # descriptor row write and read-back
    row_words = [Descriptor(INT_TYPES[c % 4], OPERATORS[c % 6], c % 2 == 1, c, c + 100).word() for c in range(8)]
    row_words[5] = Descriptor(ASCII, COPY, True, 1, 33).word()
    writer.row(200, row_words)
    other_words = [Descriptor(UINT32, NONE, False, 0, c).word() for c in range(8)]
    writer.row(201, other_words)
    writer.read_row(200)
    p0.write(REG_DESC_CMD, 3, expect_ok=False)
    writer.read_row(201)
    p0.write(REG_DESC_ROW, 200, expect_ok=True)
    p0.write(REG_DESC_CMD, 3, expect_ok=False)
    for column in range(8):
        p0.read(REG_DESC_STAGE + 4 * column, expect=other_words[column])

    # dictionary write and read-back
    writer.int_entry(9, 77, 0x0123_4567_89AB_CDEF)
    writer.int_entry(15, 127, 0xFEDC_BA98_7654_3210, empty=True)
    writer.string_entry(1, 63, b"0123456789ABCDEF")
    writer.string_entry(0, 5, b"", empty=True)
    writer.int_entry(0, 0, 1)
    writer.read_entry(False, 9, 77)
    writer.read_entry(False, 15, 127)
    writer.read_entry(True, 1, 63)
    writer.read_entry(True, 0, 5)
    p0.write(REG_DICT_CMD, 3, expect_ok=False)
    for number in range(4):
        p0.read(REG_DICT_DATA + 4 * number)

    # the traffic of p1 and p2
    first = Template(0, 100, 0, [Descriptor(UINT64, DELTA, False, s % 16, 1) if s % 2 == 0
                                 else Descriptor(ASCII, COPY, True, s % 4 // 2, 2 + s // 4) for s in range(12)])
    second = Template(5, 0xABCD, 2, [Descriptor(INT32, INCREMENT, True, s % 16, 2) for s in range(10)])
    later = Template(6, 101, 4, [Descriptor(UINT64, DELTA, False, s % 16, 3) for s in range(9)]
                     + [Descriptor(ASCII, DEFAULT, False, 1, 40), Descriptor(INT64, COPY, False, 2, 5)])
    late_too = Template(7, 102, 6, [Descriptor(INT32, COPY, False, 3, 4), Descriptor(ASCII, NONE, True)])

    def initial(desc):
        if desc.is_string:
            return random_string(rng, rng.randint(0, 16)), desc.entry == 40
        return rng.randint(0, 1 << 40), False

    writer = load(p0, [first, second], initial)

    # template table read-back
    for template in (first, second):
        p0.read(REG_TEMPLATE + 4 * template.index, expect=template.table_word())
    p0.write(REG_TEMPLATE + 4 * 31, 0x7FFF_FFFF, expect_ok=True)
    p0.read(REG_TEMPLATE + 4 * 31, expect=0x3FFF_FFFF)

    # loads beside traffic, to rows, templates and entries that it does not use
    p1 = case.phase(concurrent=True)
    p1.sacrifice(sacrificial_message(first, rng))
    writer = ConfigWriter(p1)
    for template in (later, late_too):
        writer.load_template(template)
    writer.load_keys([later, late_too], initial)
    writer.read_row(later.first_row)
    writer.read_entry(False, 4, 3)
    writer.read_entry(True, 1, 40)
    p1.read(REG_TEMPLATE + 4 * later.index, expect=later.table_word())
    for number in range(16):
        template = (first, second)[number % 2]
        values = [random_value(rng, d, 0.7, 0.2) for d in template.descriptors]
        p1.send(encode_message(template.descriptors, values,
                               template_id=template.template_id))

    # traffic on what p1 loaded, with one error
    p2 = case.phase()
    for number in range(10):
        template = (later, late_too)[number % 2]
        values = [random_value(rng, d, 0.7, 0.2) for d in template.descriptors]
        if template is later:
            values[9] = ABSENT if number == 4 else random_string(rng)
        p2.send(encode_message(template.descriptors, values, template_id=template.template_id))

    # status and mask
    p3 = case.phase()
    status = p3.read(REG_ERR_STATUS)
    assert status == 1 << ERR_EMPTY_PREVIOUS
    p3.write(REG_ERR_MASK, 0x7F, expect_ok=True)
    p3.write(REG_ERR_MASK, 0x80, expect_ok=True)
    p3.read(REG_ERR_MASK, expect=0x80)
    p3.write(REG_ERR_STATUS, 0x7F, expect_ok=True)
    p3.read(REG_ERR_STATUS, expect=status)
    p3.write(REG_ERR_STATUS, 0x80, expect_ok=True)
    p3.read(REG_ERR_STATUS, expect=0)
    p3.write(REG_ERR_MASK, 0, expect_ok=True)

    # A clearing write is done once, so an error that follows it stays set. The two
    # clears are an odd number of accesses apart, so that they leave the handshake
    # toggles in both states.
    unknown = encode_message([Descriptor(UINT32)], [1], template_id=999)
    p4 = case.phase()
    p4.write(REG_ERR_STATUS, 0xFF, expect_ok=True)
    assert p4.send(unknown).dropped == "unknown template"
    p5 = case.phase()
    p5.read(REG_ERR_STATUS, expect=1 << ERR_UNKNOWN_TEMPLATE)
    p5.read(REG_ID, expect=ID_VALUE)
    p5.write(REG_ERR_STATUS, 0xFF, expect_ok=True)
    assert p5.send(unknown).dropped == "unknown template"
    p6 = case.phase()
    p6.read(REG_ERR_STATUS, expect=1 << ERR_UNKNOWN_TEMPLATE)
    p6.write(REG_ERR_STATUS, 0xFF, expect_ok=True)
    p6.read(REG_ERR_STATUS, expect=0)

    # An integer read fills DICT_DATA0 and 1 and leaves 2 and 3 as written.
    p7 = case.phase()
    writer = ConfigWriter(p7)
    writer.int_entry(3, 5, 0x0BAD_BEEF_0000_1111)
    p7.write(REG_DICT_SEL, 0x0000, expect_ok=True)
    p7.write(REG_DICT_DATA + 4 * 2, 0xCAFE_F00D, expect_ok=True)
    p7.write(REG_DICT_DATA + 4 * 3, 0x1234_5678, expect_ok=True)
    p7.write(REG_DICT_SEL, 0x0305, expect_ok=True)
    p7.write(REG_DICT_CMD, 2, expect_ok=True)
    p7.read(REG_DICT_DATA + 4 * 0, expect=0x0000_1111)
    p7.read(REG_DICT_DATA + 4 * 1, expect=0x0BAD_BEEF)
    p7.read(REG_DICT_DATA + 4 * 2, expect=0xCAFE_F00D)
    p7.read(REG_DICT_DATA + 4 * 3, expect=0x1234_5678)

    # The same after a string read has filled all four words.
    writer.read_entry(True, 1, 63)
    p7.write(REG_DICT_SEL, 0x0305, expect_ok=True)
    p7.write(REG_DICT_CMD, 2, expect_ok=True)
    p7.read(REG_DICT_DATA + 4 * 2, expect=0x4241_3938)
    p7.read(REG_DICT_DATA + 4 * 3, expect=0x4645_4443)
    return case


# errors

def gen_errors(rng):
    case = Case("errors", GENERATOR)
    main = Template(0, 5, 0, [
        Descriptor(UINT32), Descriptor(INT64, COPY, False, 1, 5), Descriptor(ASCII, NONE, True),
        Descriptor(UINT64, DELTA, False, 2, 5), Descriptor(INT32, INCREMENT, False, 3, 5),
        Descriptor(ASCII, COPY, False, 0, 5)])
    empties = Template(1, 6, 1, [
        Descriptor(INT64, COPY, False, 4, 6), Descriptor(UINT32, DELTA, False, 5, 6),
        Descriptor(ASCII, DEFAULT, False, 1, 6), Descriptor(UINT64, INCREMENT, True, 6, 6),
        Descriptor(INT32, DEFAULT, False, 7, 6), Descriptor(UINT32)])
    hidden = Template(2, 7, 2, [Descriptor(UINT32)])

    def initial(desc):
        if desc.key[1:] in ((4, 6), (5, 6), (1, 6), (6, 6)):
            return (b"old" if desc.is_string else 3), True
        return (random_string(rng, 4) if desc.is_string else rng.randint(0, 1000)), False

    p0 = case.phase()
    writer = load(p0, [main, empties], initial)
    writer.load_template(hidden)
    writer.template(hidden, valid=False)

    def good(phase, send_id=True):
        values = [random_value(rng, d, 0.8, 0.1) for d in main.descriptors]
        result = phase.send(encode_message(main.descriptors, values, template_id=5 if send_id else None))
        assert not result.status and not result.dropped
        return result

    def main_message(values=None, **options):
        values = values or [rng.randint(0, 100), 44, b"abc", 9, ABSENT, b"xyz"]
        return encode_message(main.descriptors, values, **options)

    first = [True]

    def next_phase():
        phase = case.phase()
        if first[0]:
            first[0] = False
        else:
            status_check(phase)
        return phase

    # no template ID since the core reset
    p = next_phase()
    p.sacrifice(sacrificial_message(main, rng))
    assert p.send(main_message()).dropped == "no template ID"
    good(p)

    # bytes after the last stop bit: after the last field, inside it, inside the header,
    # and over a window boundary
    p = next_phase()
    p.send(main_message(template_id=5, tail=b"\x01\x02"), rng=rng, fill_noise=True)
    good(p, False)
    p = next_phase()
    p.send(main_message(template_id=5)[:-2])
    good(p, False)
    p = next_phase()
    assert p.send(bytes([0x40, 0x00, 0x01])).dropped == "header cut short"
    assert p.send(bytes([0xC0, 0x00, 0x05])).dropped == "header cut short"
    good(p, False)
    p = next_phase()
    p.send(main_message(template_id=5, tail=bytes(40)))
    good(p, False)

    # fields after the last descriptor
    p = next_phase()
    p.send(main_message(template_id=5, surplus=[b"\x81", b"\x01\x02\x83"]))
    good(p, False)
    p = next_phase()
    p.send(main_message(template_id=5, surplus=[b"\x81"] * 70))
    good(p, False)

    # empty previous values: mandatory copy, delta and string default, then a nullable increment
    p = next_phase()
    p.send(encode_message(empties.descriptors, [ABSENT, 6, ABSENT, ABSENT, ABSENT, 7], template_id=6))
    good(p, True)

    # the message ends while descriptors need bytes; fields that need none still decode
    p = next_phase()
    message = encode_message(main.descriptors, [1, 2, b"q", 3, 4, b"r"], template_id=5)
    p.send(message[:message.index(ord("q") | 0x80) + 1])
    good(p, False)
    p = next_phase()
    message = encode_message(empties.descriptors, [5, 6, b"s", ABSENT, ABSENT, 7], template_id=6)
    p.send(message[:message.index(0x85) + 1])
    good(p, True)

    # unknown template: an unknown ID, the stored unknown ID, an ID above 0xFFFF whose low
    # half is a known one, and a template whose valid bit is clear
    p = next_phase()
    assert p.send(main_message(template_id=999)).dropped == "unknown template"
    assert p.send(main_message()).dropped == "unknown template"
    assert p.send(main_message(template_id=0x10005)).dropped == "unknown template"
    assert p.send(encode_message(hidden.descriptors, [1], template_id=7)).dropped == "unknown template"
    good(p, True)

    # presence map of more than ten bytes, in one window and over two
    p = next_phase()
    assert p.send(bytes(10) + b"\xC0\x85\x81").dropped == "presence map long"
    assert p.send(bytes([0x40]) + bytes(60) + b"\x80\x85").dropped == "presence map long"
    good(p, False)

    # long fields: two integers, then two strings
    p = next_phase()
    values = [Raw(bytes(10) + b"\x81"), 44, b"abc", Raw(bytes(12) + b"\x81"), ABSENT, b"xyz"]
    p.send(main_message(values, template_id=5))
    good(p, False)
    p = next_phase()
    values = [1, 44, Raw(b"ABCDEFGHIJKLMNOP\xD1"), 9, ABSENT, Raw(b"0123456789abcdef\xB0")]
    p.send(main_message(values, template_id=5))
    good(p, False)

    # header cut on a field boundary, and a message of no bytes, both UNFINISHED
    p = next_phase()
    assert p.send(bytes([0xC0])).dropped == "header cut short"
    assert p.send(b"").dropped == "header cut short"
    good(p, False)

    # a message of ten bytes and no stop bit is cut short, its map is not too long
    p = next_phase()
    assert p.send(bytes(10)).dropped == "header cut short"
    good(p, False)

    # bytes after the last stop bit of messages dropped for another reason
    p = next_phase()
    assert p.send(main_message(template_id=999, tail=b"\x01\x02")).dropped == "unknown template"
    assert p.send(bytes(10) + b"\xC0\x85\x01").dropped == "presence map long"
    good(p, True)

    # a template ID of eleven bytes is long, and the stored ID then matches nothing
    p = next_phase()
    assert p.send(main_message(template_id=5, id_length=11)).dropped == "template ID long"
    assert p.send(main_message()).dropped == "unknown template"
    good(p, True)

    # template IDs padded to six and ten bytes
    p = next_phase()
    for length in (6, 10):
        result = p.send(main_message(template_id=5, id_length=length))
        assert not result.dropped and not result.status
    good(p, False)

    last = case.phase()
    status_check(last)
    return case


# random

def random_template(rng, index, template_id, first_row):
    count = rng.choice([3, 5, 8, 11, 16, 23, 40])
    descriptors = []
    for _ in range(count):
        if rng.random() < 0.2:
            op = rng.choice((NONE, CONSTANT, DEFAULT, COPY))
            descriptors.append(Descriptor(ASCII, op, rng.random() < 0.5, rng.randrange(2), rng.randrange(4)))
        else:
            op = rng.choice(OPERATORS)
            descriptors.append(Descriptor(rng.choice(INT_TYPES), op, rng.random() < 0.4,
                                          rng.randrange(16), rng.randrange(3)))
    return Template(index, template_id, first_row, descriptors)


def gen_random(rng):
    case = Case("random", GENERATOR)
    templates = []
    row = 0
    for index in range(6):
        template = random_template(rng, index * 5, rng.randrange(0x10000), row)
        templates.append(template)
        row += (len(template.descriptors) + 7) // 8
    p0 = case.phase()
    load(p0, templates, random_initial(rng, 0.1))
    p1 = case.phase()
    p1.sacrifice(sacrificial_message(templates[0], rng))
    current = None
    for _ in range(54):
        template = rng.choice(templates)
        send_id = current != template.template_id or rng.random() < 0.3
        values = [random_value(rng, d, rng.random(), 0.2) for d in template.descriptors]
        message = encode_message(template.descriptors, values,
                                 template_id=template.template_id if send_id else None)
        p1.send(message, rng=rng, keep_noise=True, fill_noise=True, empty_last=rng.random() < 0.5)
        current = template.template_id
    p2 = case.phase()
    status_check(p2)
    return case


GENERATORS = {
    "workload": gen_workload, "fields": gen_fields, "header": gen_header, "operators": gen_operators,
    "strings": gen_strings, "banks": gen_banks, "errors": gen_errors, "backpressure": gen_backpressure,
    "core_reset": gen_core_reset, "apb_reset": gen_apb_reset, "apb": gen_apb, "random": gen_random,
}
SEEDS = {name: 0xFFD0 + number for number, name in enumerate(GENERATORS)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="tests to write (default every test)")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()
    for name, generate in GENERATORS.items():
        if args.only and name not in args.only:
            continue
        case = generate(random.Random(SEEDS[name]))
        case.write(args.out)
        for line in case.summary() if args.verbose else []:
            print(line)


if __name__ == "__main__":
    main()
