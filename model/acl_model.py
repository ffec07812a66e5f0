"""Reference model of the Tannate-ACL tables, SEC-DED code and lookup."""

from collections import namedtuple

FIELD_WIDTHS = (32, 32, 16, 24)
FIELD_LSBS = (72, 40, 24, 0)
FIELDS = 4
SLICES = 4
WORDS = 2
RULE_BITS = 120
RULES = SLICES * WORDS * RULE_BITS
INTERVALS = 256
BOUNDARY_REGISTERS = 15
SEARCH_WORDS = 64

# memory kinds and command opcodes, as in CMD
BITMAP, LEVEL3, LEVEL4, BOUNDARY = range(4)
WRITE, WRITE_RAW, READ, CLEAR = 1, 2, 3, 4

# read status, as in RSTATUS
CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2

Result = namedtuple("Result", "hit index error")
Command = namedtuple("Command", "kind field slice word address data")


def hamming_positions(count):
    positions = []
    candidate = 3
    while len(positions) < count:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


class SecDed:
    """Extended Hamming code with the codeword {parity, check, data}."""

    def __init__(self, data_bits):
        hamming_bits = 1
        while (1 << hamming_bits) < data_bits + hamming_bits + 1:
            hamming_bits += 1
        self.data_bits = data_bits
        self.hamming_bits = hamming_bits
        self.code_bits = data_bits + hamming_bits + 1
        self.data_mask = (1 << data_bits) - 1
        positions = hamming_positions(data_bits)
        self.check_masks = [sum(1 << j for j, q in enumerate(positions) if q >> i & 1)
                            for i in range(hamming_bits)]
        self.data_bit_at = {q: j for j, q in enumerate(positions)}

    def check(self, data):
        return sum(((data & mask).bit_count() & 1) << i for i, mask in enumerate(self.check_masks))

    def encode(self, data):
        data &= self.data_mask
        word = data | self.check(data) << self.data_bits
        return word | (word.bit_count() & 1) << (self.code_bits - 1)

    def decode(self, code):
        """Return the corrected codeword and its status."""
        stored_check = code >> self.data_bits & ((1 << self.hamming_bits) - 1)
        syndrome = stored_check ^ self.check(code & self.data_mask)
        if not code.bit_count() & 1:
            return code, CLEAN if syndrome == 0 else UNCORRECTABLE
        if syndrome == 0:
            flip = self.code_bits - 1
        elif syndrome & (syndrome - 1) == 0:
            flip = self.data_bits + syndrome.bit_length() - 1
        elif syndrome in self.data_bit_at:
            flip = self.data_bit_at[syndrome]
        else:
            return code, UNCORRECTABLE
        return code ^ (1 << flip), CORRECTED


BITMAP_CODE = SecDed(RULE_BITS)
LEVEL3_CODE = SecDed(96)
LEVEL4_CODE = SecDed(128)
BOUNDARY_CODES = tuple(SecDed(width) for width in FIELD_WIDTHS)


def split_key(key):
    return tuple(key >> lsb & ((1 << width) - 1) for lsb, width in zip(FIELD_LSBS, FIELD_WIDTHS))


def join_key(values):
    return sum(value << lsb for value, lsb in zip(values, FIELD_LSBS))


def command_word(op, kind=0, field=0, slice=0, word=0, address=0, clear=0):
    return op | kind << 4 | field << 6 | slice << 8 | word << 10 | address << 12 | clear << 20


def wdata_words(data):
    return [data >> 32 * i & 0xFFFFFFFF for i in range(5)]


def children(boundaries, value):
    return sum(boundary <= value for boundary in boundaries)


class AclModel:
    """Stored state of one Tannate-ACL and its lookups."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.boundary = [[0] * BOUNDARY_REGISTERS for _ in range(FIELDS)]
        self.level3 = [[0] * SEARCH_WORDS for _ in range(FIELDS)]
        self.level4 = [[0] * SEARCH_WORDS for _ in range(FIELDS)]
        self.bitmap = [[[[0] * INTERVALS for _ in range(WORDS)] for _ in range(FIELDS)]
                       for _ in range(SLICES)]

    def memory(self, kind, field, slice=0, word=0):
        if not 0 <= field < FIELDS or not 0 <= slice < SLICES or not 0 <= word < WORDS:
            raise ValueError(f"no memory at field {field}, slice {slice}, word {word}")
        if kind == BITMAP:
            return self.bitmap[slice][field][word], BITMAP_CODE
        if kind == LEVEL3:
            return self.level3[field], LEVEL3_CODE
        if kind == LEVEL4:
            return self.level4[field], LEVEL4_CODE
        if kind == BOUNDARY:
            return self.boundary[field], BOUNDARY_CODES[field]
        raise ValueError(f"no memory kind {kind}")

    def _locate(self, kind, field, slice, word, address):
        words, code = self.memory(kind, field, slice, word)
        if not 0 <= address < len(words):
            raise ValueError(f"no address {address} in memory kind {kind}")
        return words, code

    def write(self, kind, field, slice, word, address, data):
        words, code = self._locate(kind, field, slice, word, address)
        words[address] = code.encode(data)

    def write_raw(self, kind, field, slice, word, address, data):
        words, code = self._locate(kind, field, slice, word, address)
        words[address] = data & ((1 << code.code_bits) - 1)

    def read(self, kind, field, slice, word, address):
        words, code = self._locate(kind, field, slice, word, address)
        return words[address], code.decode(words[address])[1]

    def check_boundary(self, field, index):
        """Visit of the boundary checker, which writes a single error back corrected."""
        fixed, status = BOUNDARY_CODES[field].decode(self.boundary[field][index])
        if status == CORRECTED:
            self.boundary[field][index] = fixed
        return status

    def boundary_error(self):
        return any(BOUNDARY_CODES[f].decode(code)[1] != CLEAN
                   for f in range(FIELDS) for code in self.boundary[f])

    def search(self, field, value):
        """Return the field's interval, its summary byte and whether a search word was uncorrectable."""
        mask = (1 << FIELD_WIDTHS[field]) - 1
        # flop boundaries are compared as stored, without correction
        registers = [code & mask for code in self.boundary[field]]
        c1 = children(registers[0:3], value)
        c2 = children(registers[3 + 3 * c1:6 + 3 * c1], value)

        word3, status3 = LEVEL3_CODE.decode(self.level3[field][4 * c1 + c2])
        c3 = children([word3 >> 32 * k & mask for k in range(3)], value)

        word4, status4 = LEVEL4_CODE.decode(self.level4[field][16 * c1 + 4 * c2 + c3])
        c4 = children([word4 >> 32 * k & mask for k in range(3)], value)

        interval = 64 * c1 + 16 * c2 + 4 * c3 + c4
        summary = word4 >> (96 + 8 * c4) & 0xFF
        return interval, summary, UNCORRECTABLE in (status3, status4)

    def lookup(self, values):
        error = self.boundary_error()
        intervals = []
        enables = 0xFF
        for field, value in enumerate(values):
            interval, summary, uncorrectable = self.search(field, value)
            intervals.append(interval)
            enables &= summary
            error |= uncorrectable

        matches = 0
        for slice in range(SLICES):
            for word in range(WORDS):
                if not enables >> (2 * slice + word) & 1:
                    continue
                bits = BITMAP_CODE.data_mask
                for field in range(FIELDS):
                    code, status = BITMAP_CODE.decode(self.bitmap[slice][field][word][intervals[field]])
                    bits &= code
                    error |= status == UNCORRECTABLE
                matches |= bits << (RULE_BITS * (WORDS * slice + word))

        if matches == 0:
            return Result(False, 0, error)
        return Result(True, (matches & -matches).bit_length() - 1, error)
