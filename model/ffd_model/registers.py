# Register map of the APB slave, as the core side answers it

from .codes import (
    CMD_READ, CMD_WRITE, CONFIG_VALUE, DICT_SEL_STRING_BIT, ERR_BITS, ID_VALUE, INT_BANKS,
    DESC_USED_BITS, MASK64, ROW_WORDS, STRING_ENTRIES, STRING_PAIRS, TEMPLATES,
    REG_CONFIG, REG_DESC_CMD, REG_DESC_ROW, REG_DESC_STAGE, REG_DICT_CMD, REG_DICT_DATA,
    REG_DICT_FLAGS, REG_DICT_SEL, REG_ERR_MASK, REG_ERR_STATUS, REG_ID, REG_TEMPLATE,
    descriptor_refused,
)
from .decoder import Entry, FieldDecoder

ERR_FIELD = (1 << ERR_BITS) - 1
TEMPLATE_USED_BITS = 0x3FFFFFFF


class RegisterFile:
    """Register-level view of the block. None marks a register that is undefined after power-up."""

    def __init__(self, decoder=None):
        self.core = decoder or FieldDecoder()
        self.err_mask = 0
        self.desc_row = 0
        self.stage = [None] * ROW_WORDS
        self.dict_sel = 0
        self.dict_flags = None
        self.dict_data = [None] * 4

    def core_reset(self):
        self.core.core_reset()
        self.err_mask = 0
        self.desc_row = 0
        self.dict_sel = 0

    # dictionary select

    @staticmethod
    def dict_sel_refused(value):
        slot = (value >> 8) & 0x1F
        entry = value & 0x7F
        if (value >> DICT_SEL_STRING_BIT) & 1:
            return slot >= STRING_PAIRS or entry >= STRING_ENTRIES
        return slot >= INT_BANKS

    def selected(self):
        return bool((self.dict_sel >> DICT_SEL_STRING_BIT) & 1), (self.dict_sel >> 8) & 0x1F, \
            self.dict_sel & 0x7F

    # accesses

    def read(self, address):
        """Returns (ok, data). data is None where the register is undefined."""
        address &= 0xFFC
        if address == REG_ID:
            return True, ID_VALUE
        if address == REG_CONFIG:
            return True, CONFIG_VALUE
        if address == REG_ERR_STATUS:
            return True, self.core.status
        if address == REG_ERR_MASK:
            return True, self.err_mask
        if address == REG_DESC_ROW:
            return True, self.desc_row
        if address in (REG_DESC_CMD, REG_DICT_CMD):
            return True, 0
        if REG_DESC_STAGE <= address < REG_DESC_STAGE + 4 * ROW_WORDS:
            return True, self.stage[(address - REG_DESC_STAGE) // 4]
        if address == REG_DICT_SEL:
            return True, self.dict_sel
        if address == REG_DICT_FLAGS:
            return True, self.dict_flags
        if REG_DICT_DATA <= address < REG_DICT_DATA + 16:
            return True, self.dict_data[(address - REG_DICT_DATA) // 4]
        if REG_TEMPLATE <= address < REG_TEMPLATE + 4 * TEMPLATES:
            index = (address - REG_TEMPLATE) // 4
            word = self.core.template_word[index]
            if word is None:
                return True, None
            return True, word | (int(self.core.template_valid[index]) << 31)
        return False, 0

    def write(self, address, data):
        """Returns True when the write completes without pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_ERR_STATUS:
            self.core.status &= ~data & ERR_FIELD
            return True
        if address == REG_ERR_MASK:
            self.err_mask = data & ERR_FIELD
            return True
        if address == REG_DESC_ROW:
            self.desc_row = data & 0xFF
            return True
        if address == REG_DESC_CMD:
            return self.desc_command(data)
        if REG_DESC_STAGE <= address < REG_DESC_STAGE + 4 * ROW_WORDS:
            if descriptor_refused(data):
                return False
            self.stage[(address - REG_DESC_STAGE) // 4] = data & DESC_USED_BITS
            return True
        if address == REG_DICT_SEL:
            if self.dict_sel_refused(data):
                return False
            self.dict_sel = data & 0x11F7F
            return True
        if address == REG_DICT_CMD:
            return self.dict_command(data)
        if address == REG_DICT_FLAGS:
            self.dict_flags = data & 1
            return True
        if REG_DICT_DATA <= address < REG_DICT_DATA + 16:
            self.dict_data[(address - REG_DICT_DATA) // 4] = data
            return True
        if REG_TEMPLATE <= address < REG_TEMPLATE + 4 * TEMPLATES:
            index = (address - REG_TEMPLATE) // 4
            self.core.template_word[index] = data & TEMPLATE_USED_BITS
            self.core.template_valid[index] = bool(data >> 31)
            return True
        return False

    def desc_command(self, data):
        command = data & (CMD_WRITE | CMD_READ)
        if command == CMD_WRITE | CMD_READ:
            return False
        if command == CMD_WRITE:
            if None in self.stage:
                raise ValueError("descriptor row written from undefined staging words")
            self.core.rows[self.desc_row] = list(self.stage)
        elif command == CMD_READ:
            row = self.core.rows[self.desc_row]
            self.stage = list(row) if row is not None else [None] * ROW_WORDS
        return True

    def dict_command(self, data):
        command = data & (CMD_WRITE | CMD_READ)
        if command == CMD_WRITE | CMD_READ:
            return False
        string, slot, entry = self.selected()
        table = self.core.string_dict if string else self.core.int_dict
        words = 4 if string else 2
        if command == CMD_WRITE:
            if None in self.dict_data[:words] or self.dict_flags is None:
                raise ValueError("dictionary entry written from undefined data registers")
            value = 0
            for number in range(words):
                value |= self.dict_data[number] << (32 * number)
            if string:
                value = value.to_bytes(16, "little")
            table[(slot, entry)] = Entry(value, bool(self.dict_flags))
        elif command == CMD_READ:
            stored = table.get((slot, entry))
            if stored is None:
                self.dict_data[:words] = [None] * words
                self.dict_flags = None
            else:
                value = int.from_bytes(stored.value, "little") if string else stored.value & MASK64
                for number in range(words):
                    self.dict_data[number] = (value >> (32 * number)) & 0xFFFFFFFF
                self.dict_flags = int(stored.empty)
        return True
