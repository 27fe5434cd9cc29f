# Firmware-style loading of templates, descriptor rows and dictionary entries over APB

from .codes import (
    CMD_READ, CMD_WRITE, DICT_SEL_STRING_BIT, MASK64, REG_DESC_CMD, REG_DESC_ROW,
    REG_DESC_STAGE, REG_DICT_CMD, REG_DICT_DATA, REG_DICT_FLAGS, REG_DICT_SEL, REG_ERR_MASK,
    REG_TEMPLATE, ROW_WORDS,
)


class ConfigWriter:
    """Emits APB operations into a phase. A register is written only when the model's copy
    differs, so the operation count stays small."""

    def __init__(self, phase):
        self.phase = phase
        self.regs = phase.device

    def write(self, address, data):
        self.phase.write(address, data, expect_ok=True)

    # descriptor rows

    def row(self, row, words):
        assert len(words) == ROW_WORDS
        for column, word in enumerate(words):
            if self.regs.stage[column] != word:
                self.write(REG_DESC_STAGE + 4 * column, word)
        if self.regs.desc_row != row:
            self.write(REG_DESC_ROW, row)
        self.write(REG_DESC_CMD, CMD_WRITE)

    def read_row(self, row, compare=True):
        if self.regs.desc_row != row:
            self.write(REG_DESC_ROW, row)
        self.write(REG_DESC_CMD, CMD_READ)
        for column in range(ROW_WORDS):
            self.phase.read(REG_DESC_STAGE + 4 * column, compare=compare)

    # template table

    def template(self, template, valid=True):
        self.write(REG_TEMPLATE + 4 * template.index, template.table_word(valid))

    def load_template(self, template):
        """Rows first, then the table word with its valid bit."""
        for row, words in template.rows():
            self.row(row, words)
        self.template(template)

    # dictionary

    def select(self, string, slot, entry):
        value = (int(string) << DICT_SEL_STRING_BIT) | (slot << 8) | entry
        if self.regs.dict_sel != value:
            self.write(REG_DICT_SEL, value)

    def data_words(self, words, empty):
        for number, word in enumerate(words):
            if self.regs.dict_data[number] != word:
                self.write(REG_DICT_DATA + 4 * number, word)
        if self.regs.dict_flags != int(empty):
            self.write(REG_DICT_FLAGS, int(empty))
        self.write(REG_DICT_CMD, CMD_WRITE)

    def int_entry(self, bank, entry, value, empty=False):
        value &= MASK64
        self.select(False, bank, entry)
        self.data_words([value & 0xFFFFFFFF, value >> 32], empty)

    def string_entry(self, pair, entry, chars, empty=False):
        chars = chars.encode("ascii") if isinstance(chars, str) else bytes(chars)
        value = int.from_bytes(chars + bytes(16 - len(chars)), "little")
        self.select(True, pair, entry)
        self.data_words([(value >> (32 * n)) & 0xFFFFFFFF for n in range(4)], empty)

    def entry(self, desc, value, empty=False):
        if desc.is_string:
            self.string_entry(desc.bank, desc.entry, value, empty)
        else:
            self.int_entry(desc.bank, desc.entry, value, empty)

    def read_entry(self, string, slot, entry, compare=True):
        self.select(string, slot, entry)
        self.write(REG_DICT_CMD, CMD_READ)
        for number in range(4 if string else 2):
            self.phase.read(REG_DICT_DATA + 4 * number, compare=compare)
        self.phase.read(REG_DICT_FLAGS, compare=compare)

    def load_keys(self, templates, initial):
        """Load every key that the templates use. `initial(desc)` gives (value, empty)."""
        done = set()
        for template in templates:
            for desc in template.descriptors:
                if desc.uses_key and desc.key not in done:
                    done.add(desc.key)
                    value, empty = initial(desc)
                    self.entry(desc, value, empty)
        return done

    def err_mask(self, mask):
        self.write(REG_ERR_MASK, mask)
