# Stop-bit encoding of fields, messages and windows

from dataclasses import dataclass

from .codes import ASCII, CONSTANT, DELTA, INT32, INT64, NONE, WINDOW_BYTES


class _Marker:
    def __init__(self, name):
        self.name = name

    def __repr__(self):
        return self.name


# field value markers
ABSENT = _Marker("ABSENT")    # presence bit clear
NULL = _Marker("NULL")        # nullable field sent as null
PRESENT = _Marker("PRESENT")  # presence bit set on a nullable constant


@dataclass(frozen=True)
class Sized:
    """A value encoded with exactly `length` bytes (leading zero or sign groups)."""
    value: object
    length: int


@dataclass(frozen=True)
class Raw:
    """Field bytes sent as given, for broken fields."""
    data: bytes


def group_count(value, signed):
    count = 1
    if signed:
        while not -(1 << (7 * count - 1)) <= value < (1 << (7 * count - 1)):
            count += 1
    else:
        assert value >= 0
        while value >> (7 * count):
            count += 1
    return count


def integer_bytes(value, signed, length=None):
    """Stop-bit bytes of an integer, padded to `length` bytes when given."""
    count = group_count(value, signed)
    if length is not None:
        assert length >= count, f"{value} needs {count} bytes, not {length}"
        count = length
    raw = value & ((1 << (7 * count)) - 1)
    data = bytearray((raw >> (7 * (count - 1 - i))) & 0x7F for i in range(count))
    data[-1] |= 0x80
    return bytes(data)


def nullable_adjust(value):
    """Wire value of a non-null value of a nullable integer."""
    return value + 1 if value >= 0 else value


def string_bytes(chars, nullable, length=None):
    chars = chars.encode("ascii") if isinstance(chars, str) else bytes(chars)
    assert all(c < 0x80 for c in chars)
    if not chars:
        data = bytearray([0x00, 0x80] if nullable else [0x80])
    else:
        assert not (nullable and chars[0] == 0), "a nullable string may not start with NUL"
        data = bytearray(chars)
        data[-1] |= 0x80
    if length is not None:
        assert length == len(data), "strings are sent at their own length"
    return bytes(data)


def field_bytes(desc, value):
    """Bytes of one field that carries bytes, for the wire value `value`."""
    if isinstance(value, Raw):
        return value.data
    length = None
    if isinstance(value, Sized):
        value, length = value.value, value.length
    if value is NULL:
        assert desc.nullable, f"null sent on mandatory field {desc}"
        if desc.ftype == ASCII:
            assert length in (None, 1)
            return b"\x80"
        return b"\x80" if length is None else b"\x00" * (length - 1) + b"\x80"
    if desc.ftype == ASCII:
        return string_bytes(value, desc.nullable, length)
    signed = desc.op == DELTA or desc.ftype in (INT32, INT64)
    if desc.nullable:
        value = nullable_adjust(value) if signed else value + 1
    return integer_bytes(value, signed, length)


def pmap_bytes(bits, length=None):
    """Presence map bytes for the set bit numbers in `bits`."""
    top = max(bits, default=-1)
    count = max(1, top // 7 + 1)
    if length is not None:
        assert length >= count
        count = length
    data = bytearray(count)
    for bit in bits:
        data[bit // 7] |= 1 << (6 - bit % 7)
    data[-1] |= 0x80
    return bytes(data)


def needs_bytes(desc, value):
    if desc.op in (NONE, DELTA):
        return True
    if desc.op == CONSTANT:
        return False
    return value is not ABSENT


def encode_message(descriptors, values, template_id=None, pmap_length=None, extra_pbits=(),
                   id_length=None, surplus=(), tail=b""):
    """Encode one message.

    `values` has one entry per descriptor: ABSENT, NULL, PRESENT, an integer, a string,
    Sized or Raw. `template_id` None leaves presence bit 0 clear. `surplus` adds raw
    fields after the last descriptor and `tail` adds bytes without a stop bit.
    """
    assert len(values) == len(descriptors)
    bits = set(extra_pbits)
    if template_id is not None:
        bits.add(0)
    pbit = 1
    body = bytearray()
    for desc, value in zip(descriptors, values):
        if desc.uses_pbit:
            if value is not ABSENT:
                bits.add(pbit)
            pbit += 1
        elif value is ABSENT:
            assert desc.op == CONSTANT, f"{desc} has no presence bit"
        if needs_bytes(desc, value):
            body += field_bytes(desc, value)
    message = bytearray(pmap_bytes(bits, pmap_length))
    if template_id is not None:
        message += integer_bytes(template_id, False, id_length)
    message += body
    for data in surplus:
        message += data
    message += tail
    return bytes(message)


def split_windows(message, rng=None, keep_noise=False, fill_noise=False, empty_last=False):
    """Cut a message into windows (tdata bytes, tkeep, tlast).

    With `keep_noise` the tkeep of windows before the last, and the bits of the last
    window's tkeep above its first clear bit, are random. With `fill_noise` the bytes
    past the end of the message are random. `empty_last` adds a last window of no
    bytes when the message fills its windows exactly.
    """
    windows = []
    count = max(1, (len(message) + WINDOW_BYTES - 1) // WINDOW_BYTES)
    if empty_last and len(message) % WINDOW_BYTES == 0:
        count += 1
    for number in range(count):
        chunk = message[number * WINDOW_BYTES:(number + 1) * WINDOW_BYTES]
        last = number == count - 1
        fill = WINDOW_BYTES - len(chunk)
        if fill_noise and rng is not None:
            chunk += bytes(rng.randrange(256) for _ in range(fill))
        else:
            chunk += bytes(fill)
        if last:
            used = len(message) - number * WINDOW_BYTES
            keep = (1 << used) - 1
            if keep_noise and rng is not None and used < WINDOW_BYTES - 1:
                keep |= rng.getrandbits(WINDOW_BYTES) & ~((1 << (used + 1)) - 1)
        else:
            keep = (1 << WINDOW_BYTES) - 1
            if keep_noise and rng is not None:
                keep = rng.getrandbits(WINDOW_BYTES)
        windows.append((bytes(chunk), keep & 0xFFFFFFFF, last))
    return windows


def window_word(window):
    data, keep, last = window
    return int.from_bytes(data, "little") | (keep << 256) | (int(last) << 288)

