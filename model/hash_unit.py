# ============================================================================
# hash_unit.py  Seeded pair and source hashes of the hash units
# ============================================================================

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

SBOX = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD,
        0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)

PAIR_KEY_BITS   = 272
SOURCE_KEY_BITS = 128
PAIR_HASH_BITS   = 13
SOURCE_HASH_BITS = 16

SALT_STEP        = 0x85EBCA6B
PAIR_SEED_BASE   = 0x9E3779B97F4A7C15
SOURCE_SEED_BASE = 0xC2B2AE3D27D4EB4F


def rotate_left_64(value, amount):
    amount %= 64
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def column(bit, salt):
    z = (bit * 0x9E3779B1 + salt) & MASK32
    z ^= z >> 15
    z = (z * 0x2C1B3C6D) & MASK32
    z ^= z >> 12
    return z


def pair_salt(unit):
    return (SALT_STEP * (unit + 1)) & MASK32


def source_salt(unit):
    return (SALT_STEP * (unit + 9)) & MASK32


def pair_seed_reset(unit):
    return rotate_left_64(PAIR_SEED_BASE, 8 * unit)


def source_seed_reset(unit):
    return rotate_left_64(SOURCE_SEED_BASE, 8 * unit)


def pair_key(src, dst, dport):
    return (src << 144) | (dst << 16) | dport


def repeat_seed(seed, bits):
    value = 0
    for offset in range(0, bits, 64):
        value |= seed << offset
    return value & ((1 << bits) - 1)


# ============================================================================
# Literal form, one bit at a time
# ============================================================================
def hash_literal(key, seed, key_bits, out_bits, salt):
    mixed = [((key >> i) ^ (seed >> (i % 64))) & 1 for i in range(key_bits)]
    substituted = [0] * key_bits
    for j in range(key_bits // 4):
        value = mixed[4 * j] | mixed[4 * j + 1] << 1 | mixed[4 * j + 2] << 2 | mixed[4 * j + 3] << 3
        result = SBOX[value]
        for t in range(4):
            substituted[4 * j + t] = (result >> t) & 1
    out = 0
    for o in range(out_bits):
        parity = 0
        for i in range(key_bits):
            if (column(i, salt) >> o) & 1:
                parity ^= substituted[i]
        out |= parity << o
    return out


# ============================================================================
# Table form, one byte at a time
# ============================================================================
class HashUnit:
    def __init__(self, key_bits, out_bits, salt):
        self.key_bits = key_bits
        self.out_bits = out_bits
        mask = (1 << out_bits) - 1
        columns = [column(i, salt) & mask for i in range(key_bits)]
        nibble_tables = []
        for j in range(key_bits // 4):
            table = []
            for value in range(16):
                result = SBOX[value]
                folded = 0
                for t in range(4):
                    if (result >> t) & 1:
                        folded ^= columns[4 * j + t]
                table.append(folded)
            nibble_tables.append(table)
        self.byte_tables = []
        for j in range(key_bits // 8):
            low = nibble_tables[2 * j]
            high = nibble_tables[2 * j + 1]
            self.byte_tables.append([low[v & 15] ^ high[v >> 4] for v in range(256)])
        self.cache = {}

    def __call__(self, key, seed):
        cached = self.cache.get((key, seed))
        if cached is not None:
            return cached
        mixed = key ^ repeat_seed(seed, self.key_bits)
        out = 0
        for table in self.byte_tables:
            out ^= table[mixed & 0xFF]
            mixed >>= 8
        if len(self.cache) > 200000:
            self.cache.clear()
        self.cache[(key, seed)] = out
        return out


class HashBank:
    def __init__(self, depth):
        self.depth = depth
        self.pair = [HashUnit(PAIR_KEY_BITS, PAIR_HASH_BITS, pair_salt(u)) for u in range(depth)]
        self.source = [HashUnit(SOURCE_KEY_BITS, SOURCE_HASH_BITS, source_salt(u)) for u in range(depth)]

    def pair_hashes(self, src, dst, dport, seeds):
        key = pair_key(src, dst, dport)
        return [self.pair[u](key, seeds[u]) for u in range(self.depth)]

    def source_hashes(self, src, seeds):
        return [self.source[u](src, seeds[u]) for u in range(self.depth)]


def watch_slot(source_hash_0):
    return (source_hash_0 >> 10) & 0x3F
