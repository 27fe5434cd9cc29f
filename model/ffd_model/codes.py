# Codes, formats and register map, as in the package ffd_pkg and the interface document

from dataclasses import dataclass, field

LANES = 8
INT_BANKS = 2 * LANES
STRING_PAIRS = 2
STRING_ENTRIES = 64
TEMPLATES = 32
DESC_ROWS = 256
ROW_WORDS = 8
MAX_FIELDS = 64
MAX_INT_BYTES = 10
MAX_STRING_BYTES = 16
MAX_PMAP_BYTES = 10
WINDOW_BYTES = 32

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# field types
UINT32 = 0
INT32 = 1
UINT64 = 2
INT64 = 3
ASCII = 4
TYPE_NAMES = {UINT32: "uint32", INT32: "int32", UINT64: "uint64", INT64: "int64", ASCII: "ascii"}

# operators
NONE = 0
CONSTANT = 1
DEFAULT = 2
COPY = 3
INCREMENT = 4
DELTA = 5
OP_NAMES = {NONE: "none", CONSTANT: "constant", DEFAULT: "default", COPY: "copy",
            INCREMENT: "increment", DELTA: "delta"}

# descriptor word
DESC_TYPE_LSB = 0
DESC_OP_LSB = 3
DESC_NULLABLE_BIT = 6
DESC_BANK_LSB = 8
DESC_ENTRY_LSB = 13
DESC_USED_BITS = 0x000FFF7F

# record
REC_TEMPLATE_LSB = 64
REC_SLOT_LSB = 80
REC_NULL_BIT = 86
REC_STRING_BIT = 87
REC_LAST_BIT = 88
REC_ERROR_BIT = 89

# sticky error status bits
ERR_UNFINISHED = 0
ERR_SURPLUS = 1
ERR_MISSING = 2
ERR_UNKNOWN_TEMPLATE = 3
ERR_NO_TEMPLATE_ID = 4
ERR_PMAP_LONG = 5
ERR_FIELD_LONG = 6
ERR_EMPTY_PREVIOUS = 7
ERR_BITS = 8

# register offsets
REG_ID = 0x000
REG_CONFIG = 0x004
REG_ERR_STATUS = 0x008
REG_ERR_MASK = 0x00C
REG_DESC_ROW = 0x010
REG_DESC_CMD = 0x014
REG_DESC_STAGE = 0x020
REG_DICT_SEL = 0x040
REG_DICT_CMD = 0x044
REG_DICT_FLAGS = 0x048
REG_DICT_DATA = 0x050
REG_TEMPLATE = 0x100

ID_VALUE = 0x4646_4401
CONFIG_VALUE = LANES | (INT_BANKS << 4)

CMD_WRITE = 1
CMD_READ = 2

DICT_SEL_STRING_BIT = 16


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass(frozen=True)
class Descriptor:
    ftype: int
    op: int = NONE
    nullable: bool = False
    bank: int = 0
    entry: int = 0

    @property
    def is_string(self):
        return self.ftype == ASCII

    @property
    def uses_pbit(self):
        if self.op in (DEFAULT, COPY, INCREMENT):
            return True
        return self.op == CONSTANT and self.nullable

    @property
    def key(self):
        return ("string" if self.is_string else "int", self.bank, self.entry)

    @property
    def uses_key(self):
        return self.op != NONE

    def word(self):
        return ((self.ftype << DESC_TYPE_LSB) | (self.op << DESC_OP_LSB)
                | (int(self.nullable) << DESC_NULLABLE_BIT)
                | (self.bank << DESC_BANK_LSB) | (self.entry << DESC_ENTRY_LSB))

    @classmethod
    def from_word(cls, word):
        return cls(ftype=(word >> DESC_TYPE_LSB) & 7, op=(word >> DESC_OP_LSB) & 7,
                   nullable=bool((word >> DESC_NULLABLE_BIT) & 1),
                   bank=(word >> DESC_BANK_LSB) & 0x1F, entry=(word >> DESC_ENTRY_LSB) & 0x7F)

    def __str__(self):
        null = " nullable" if self.nullable else ""
        return f"{TYPE_NAMES.get(self.ftype, self.ftype)} {OP_NAMES.get(self.op, self.op)}{null} " \
               f"key {self.bank}.{self.entry}"


def descriptor_refused(word):
    """True when a DESC_STAGE write of this word must complete with pslverr."""
    desc = Descriptor.from_word(word)
    if desc.ftype > ASCII or desc.op > DELTA:
        return True
    if desc.is_string:
        return desc.op in (INCREMENT, DELTA) or desc.bank >= STRING_PAIRS or desc.entry >= STRING_ENTRIES
    return desc.bank >= INT_BANKS


@dataclass
class Template:
    """A template as firmware places it: table slot, ID, first descriptor row and descriptors."""
    index: int
    template_id: int
    first_row: int
    descriptors: list = field(default_factory=list)

    def table_word(self, valid=True):
        assert 1 <= len(self.descriptors) <= MAX_FIELDS
        return ((self.template_id & 0xFFFF) | ((self.first_row & 0xFF) << 16)
                | ((len(self.descriptors) - 1) << 24) | (int(valid) << 31))

    def rows(self):
        """Descriptor rows as (row, eight words), unused columns zero."""
        result = []
        for number in range((len(self.descriptors) + ROW_WORDS - 1) // ROW_WORDS):
            words = [d.word() for d in self.descriptors[number * ROW_WORDS:(number + 1) * ROW_WORDS]]
            words += [0] * (ROW_WORDS - len(words))
            result.append(((self.first_row + number) % DESC_ROWS, words))
        return result

    def pbit_count(self):
        return sum(1 for d in self.descriptors if d.uses_pbit)


@dataclass(frozen=True)
class Record:
    value: int = 0
    template_id: int = 0
    slot: int = 0
    null: bool = False
    string: bool = False
    last: bool = False
    error: bool = False

    def word(self):
        return ((self.value & MASK64) | ((self.template_id & 0xFFFF) << REC_TEMPLATE_LSB)
                | ((self.slot & 0x3F) << REC_SLOT_LSB) | (int(self.null) << REC_NULL_BIT)
                | (int(self.string) << REC_STRING_BIT) | (int(self.last) << REC_LAST_BIT)
                | (int(self.error) << REC_ERROR_BIT))

    @classmethod
    def from_word(cls, word):
        return cls(value=word & MASK64, template_id=(word >> REC_TEMPLATE_LSB) & 0xFFFF,
                   slot=(word >> REC_SLOT_LSB) & 0x3F, null=bool((word >> REC_NULL_BIT) & 1),
                   string=bool((word >> REC_STRING_BIT) & 1), last=bool((word >> REC_LAST_BIT) & 1),
                   error=bool((word >> REC_ERROR_BIT) & 1))

    def __str__(self):
        flags = "".join(name for name, on in (("N", self.null), ("S", self.string), ("L", self.last),
                                              ("E", self.error)) if on)
        return f"t{self.template_id} s{self.slot} {self.value:#x} {flags}"
