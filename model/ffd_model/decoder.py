# Functional decoder: windows in, records and error status out

from dataclasses import dataclass, field

from .codes import (
    CONSTANT, COPY, DEFAULT, DELTA, INCREMENT, INT32, INT64, NONE, UINT32,
    DESC_ROWS, MASK32, MASK64, MAX_INT_BYTES, MAX_PMAP_BYTES, MAX_STRING_BYTES, ROW_WORDS,
    TEMPLATES, WINDOW_BYTES,
    ERR_EMPTY_PREVIOUS, ERR_FIELD_LONG, ERR_MISSING, ERR_NO_TEMPLATE_ID, ERR_PMAP_LONG,
    ERR_SURPLUS, ERR_UNFINISHED, ERR_UNKNOWN_TEMPLATE,
    Descriptor, Record, sign_extend,
)


class UndefinedState(Exception):
    """The message uses a template row or dictionary entry that firmware never loaded."""


# stored template ID after an ID field of more than ten bytes
NO_MATCH = -1


@dataclass
class Message:
    """What one message (or one dropped-at-ingress run of windows) gave."""
    length: int
    records: list = field(default_factory=list)
    status: int = 0
    field_ends: list = field(default_factory=list)   # (stop byte offset, index of last record)
    dropped: str = ""
    template_id: int = None


@dataclass
class Entry:
    value: object
    empty: bool


def split_fields(data):
    """Field spans (start, end) by stop bit, and the offset of the unfinished tail."""
    fields = []
    start = 0
    for offset, byte in enumerate(data):
        if byte & 0x80:
            fields.append((start, offset + 1))
            start = offset + 1
    return fields, start


def message_length(keep):
    length = 0
    while length < WINDOW_BYTES and (keep >> length) & 1:
        length += 1
    return length


def pack(ftype, value):
    if ftype == UINT32:
        return value & MASK32
    if ftype == INT32:
        return sign_extend(value, 32) & MASK64
    return value & MASK64


def integer_wire(desc, data):
    """Packed wire value of an integer field, or None for null."""
    signed = desc.op == DELTA or desc.ftype in (INT32, INT64)
    raw = 0
    for byte in data:
        raw = (raw << 7) | (byte & 0x7F)
    zero = raw == 0
    if signed and data[0] & 0x40:
        raw -= 1 << (7 * len(data))
    if desc.nullable:
        if zero:
            return None
        if raw > 0:
            raw -= 1
    value = raw & MASK64
    if desc.op == DELTA:
        if desc.ftype in (UINT32, INT32):
            return sign_extend(value, 32) & MASK64
        return value
    return pack(desc.ftype, value)


def string_wire(desc, data):
    """Sixteen characters of a string field, or None for null."""
    if desc.nullable:
        if data == b"\x80":
            return None
        if data == b"\x00\x80":
            return bytes(16)
    chars = bytes(byte & 0x7F for byte in data)
    return chars + bytes(16 - len(chars))


def pmap_bit(pmap, bit):
    index = bit // 7
    if index >= len(pmap):
        return False
    return bool((pmap[index] >> (6 - bit % 7)) & 1)


class FieldDecoder:
    """The core side of the block: template table, descriptor RAM, dictionary and decoder."""

    def __init__(self):
        self.template_valid = [False] * TEMPLATES
        self.template_word = [None] * TEMPLATES    # bits 29:0, None until written
        self.rows = [None] * DESC_ROWS
        self.int_dict = {}
        self.string_dict = {}
        self.status = 0
        self.stored_id = None
        self.dropping = True
        self.pending = bytearray()
        self.messages = []

    def core_reset(self):
        self.template_valid = [False] * TEMPLATES
        self.status = 0
        self.stored_id = None
        self.dropping = True
        self.pending = bytearray()

    # dictionary

    def entry(self, desc):
        table = self.string_dict if desc.is_string else self.int_dict
        key = (desc.bank, desc.entry)
        if key not in table:
            raise UndefinedState(f"dictionary entry {desc.key} used before it was loaded")
        return table[key]

    def store(self, desc, value, empty):
        table = self.string_dict if desc.is_string else self.int_dict
        if value is None:
            value = bytes(16) if desc.is_string else 0
        table[(desc.bank, desc.entry)] = Entry(value, empty)

    # template lookup

    def find_template(self, template_id):
        if template_id is None or template_id < 0 or template_id > 0xFFFF:
            return None
        for index in range(TEMPLATES):
            word = self.template_word[index]
            if self.template_valid[index] and word is not None and word & 0xFFFF == template_id:
                return index
        return None

    def descriptors(self, index):
        word = self.template_word[index]
        first = (word >> 16) & 0xFF
        count = ((word >> 24) & 0x3F) + 1
        result = []
        for slot in range(count):
            row = self.rows[(first + slot // ROW_WORDS) % DESC_ROWS]
            if row is None:
                raise UndefinedState(f"template {index} uses descriptor row that was never written")
            result.append(Descriptor.from_word(row[slot % ROW_WORDS]))
        return result

    # window stream

    def window(self, data, keep, last):
        """Take one window. Returns a Message at tlast, else None."""
        if self.dropping:
            if last:
                self.dropping = False
                message = Message(length=0, dropped="core reset")
                self.messages.append(message)
                return message
            return None
        if last:
            self.pending += data[:message_length(keep)]
            message = self.decode(bytes(self.pending))
            self.pending = bytearray()
            self.messages.append(message)
            return message
        self.pending += data[:WINDOW_BYTES]
        return None

    # message decode

    def decode(self, data):
        message = Message(length=len(data))
        fields, tail = split_fields(data)
        unfinished = tail < len(data)
        if unfinished:
            message.status |= 1 << ERR_UNFINISHED

        def drop(reason, bit=None):
            if bit is not None:
                message.status |= 1 << bit
            message.dropped = reason
            self.status |= message.status
            return message

        # presence map
        if len(data) > MAX_PMAP_BYTES and not any(b & 0x80 for b in data[:MAX_PMAP_BYTES]):
            return drop("presence map long", ERR_PMAP_LONG)
        if not fields:
            return drop("header cut short", ERR_UNFINISHED)
        pmap = data[fields[0][0]:fields[0][1]]
        next_field = 1

        # template ID
        if pmap_bit(pmap, 0):
            if len(fields) < 2:
                return drop("header cut short", ERR_UNFINISHED)
            start, end = fields[1]
            next_field = 2
            if end - start > MAX_INT_BYTES:
                self.stored_id = NO_MATCH
                return drop("template ID long", ERR_FIELD_LONG)
            value = 0
            for byte in data[start:end]:
                value = (value << 7) | (byte & 0x7F)
            self.stored_id = value & MASK64
        elif self.stored_id is None:
            return drop("no template ID", ERR_NO_TEMPLATE_ID)
        index = self.find_template(self.stored_id)
        if index is None:
            return drop("unknown template", ERR_UNKNOWN_TEMPLATE)
        template_id = self.stored_id
        message.template_id = template_id

        # descriptors
        pbit = 1
        records = message.records
        for slot, desc in enumerate(self.descriptors(index)):
            present = True
            if desc.uses_pbit:
                present = pmap_bit(pmap, pbit)
                pbit += 1
            takes_bytes = desc.op in (NONE, DELTA) or (desc.op != CONSTANT and present)
            wire = None
            failure = None
            stop = None
            if takes_bytes:
                if next_field >= len(fields):
                    failure = ERR_MISSING
                else:
                    start, end = fields[next_field]
                    next_field += 1
                    stop = end - 1
                    limit = MAX_STRING_BYTES if desc.is_string else MAX_INT_BYTES
                    if end - start > limit:
                        failure = ERR_FIELD_LONG
                    elif desc.is_string:
                        wire = string_wire(desc, data[start:end])
                    else:
                        wire = integer_wire(desc, data[start:end])
            if failure is None:
                result, failure = self.operate(desc, present, wire)
            if failure is not None:
                message.status |= 1 << failure
                result = "error"
            self.emit(records, desc, template_id, slot, result)
            if stop is not None:
                message.field_ends.append((stop, len(records) - 1))
        if next_field < len(fields):
            message.status |= 1 << ERR_SURPLUS
        if records:
            records[-1] = Record(**{**records[-1].__dict__, "last": True})
        self.status |= message.status
        return message

    def operate(self, desc, present, wire):
        """Apply the operator. Returns the record value ("null" for a null record) and a failing status bit or None."""
        op = desc.op
        if op == NONE:
            return ("null" if wire is None else wire), None
        previous = self.entry(desc)

        def empty_case():
            return ("null", None) if desc.nullable else (None, ERR_EMPTY_PREVIOUS)

        if op == CONSTANT:
            if desc.nullable and not present:
                return "null", None
            return previous.value, None
        if op in (DEFAULT, COPY, INCREMENT):
            if present:
                if op != DEFAULT:
                    self.store(desc, wire, wire is None)
                return ("null" if wire is None else wire), None
            if previous.empty:
                return empty_case()
            if op == INCREMENT:
                value = (previous.value + 1) & MASK64
                self.store(desc, value, False)
                return value, None
            return previous.value, None
        if op == DELTA:
            if wire is None:
                return "null", None
            if previous.empty:
                return None, ERR_EMPTY_PREVIOUS
            value = (previous.value + wire) & MASK64
            self.store(desc, value, False)
            return value, None
        raise ValueError(f"operator {op}")

    @staticmethod
    def emit(records, desc, template_id, slot, result):
        null = result == "null"
        error = result == "error"
        base = dict(template_id=template_id & 0xFFFF, slot=slot, null=null, error=error,
                    string=desc.is_string)
        if desc.is_string:
            chars = bytes(16) if null or error else result
            records.append(Record(value=int.from_bytes(chars[:8], "little"), **base))
            records.append(Record(value=int.from_bytes(chars[8:], "little"), **base))
        else:
            value = 0 if null or error else result
            records.append(Record(value=value, **base))
