"""CRC-32C (Castagnoli) as the record builder computes it."""

POLY_REFLECTED = 0x82F63B78
MASK32 = 0xFFFFFFFF


def _slice_tables():
    base = []
    for index in range(256):
        crc = index
        for _ in range(8):
            crc = (crc >> 1) ^ (POLY_REFLECTED if crc & 1 else 0)
        base.append(crc)

    # table k advances a byte by k further byte positions
    tables = [base]
    for _ in range(3):
        previous = tables[-1]
        tables.append([(value >> 8) ^ base[value & 0xFF] for value in previous])
    return tuple(tuple(table) for table in tables)


TABLES = _slice_tables()


def crc32c_update_word(crc, word):
    """Advance a raw (uninverted) CRC state by one 32-bit word, bits 7:0 first.

    This is the slicing-by-4 step of "A Systematic Approach to Building High
    Performance, Software-Based, CRC Generators", section IV, with four
    256-entry tables, one word per step.
    """
    t0, t1, t2, t3 = TABLES
    crc ^= word & MASK32
    return (t3[crc & 0xFF] ^ t2[(crc >> 8) & 0xFF]
            ^ t1[(crc >> 16) & 0xFF] ^ t0[crc >> 24])


def crc32c(words):
    """CRC-32C of a sequence of 32-bit words, each entering as bits 7:0 first."""
    crc = MASK32
    for word in words:
        crc = crc32c_update_word(crc, int(word))
    return crc ^ MASK32


def crc32c_bytes(data):
    """CRC-32C of a byte string, four bytes a step and the tail byte by byte."""
    data = bytes(data)
    t0 = TABLES[0]
    crc = MASK32
    whole = len(data) - len(data) % 4
    for offset in range(0, whole, 4):
        crc = crc32c_update_word(crc, int.from_bytes(data[offset:offset + 4], "little"))
    for value in data[whole:]:
        crc = (crc >> 8) ^ t0[(crc ^ value) & 0xFF]
    return crc ^ MASK32


def crc32c_bitwise(data):
    """Bit-serial CRC-32C of a byte string, used to cross-check the tables."""
    crc = MASK32
    for value in bytes(data):
        crc ^= value
        for _ in range(8):
            crc = (crc >> 1) ^ (POLY_REFLECTED if crc & 1 else 0)
    return crc ^ MASK32


def words_to_bytes(words):
    """Byte string of 32-bit words in the order the CRC takes them."""
    return b"".join((int(word) & MASK32).to_bytes(4, "little") for word in words)
