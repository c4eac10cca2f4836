# ============================================================================
# test_hash.py  Spot checks of the hash units against the literal definition
# ============================================================================

import random
import unittest

from hash_unit import (HashUnit, hash_literal, column, pair_salt, source_salt,
                       pair_seed_reset, source_seed_reset, repeat_seed, SBOX,
                       PAIR_KEY_BITS, SOURCE_KEY_BITS, PAIR_HASH_BITS, SOURCE_HASH_BITS)


class HashTest(unittest.TestCase):

    # ------------------------------------------------------------------------
    # Constants worked by hand
    # ------------------------------------------------------------------------
    def test_salts_and_seeds(self):
        self.assertEqual(pair_salt(0), 0x85EBCA6B)
        self.assertEqual(pair_salt(1), 0x0BD794D6)
        self.assertEqual(source_salt(0), 0xB54A1DC3)
        self.assertEqual(pair_seed_reset(0), 0x9E3779B97F4A7C15)
        self.assertEqual(pair_seed_reset(1), 0x3779B97F4A7C159E)
        self.assertEqual(source_seed_reset(3), 0x3D27D4EB4FC2B2AE)

    def test_first_column(self):
        # z = 0x85EBCA6B, z ^ (z >> 15) = 0x85EAC1BC, then the multiply and the last shift
        z = 0x85EAC1BC * 0x2C1B3C6D & 0xFFFFFFFF
        self.assertEqual(z, 0xC9308D0C)
        self.assertEqual(column(0, pair_salt(0)), 0xC9308D0C ^ (0xC9308D0C >> 12))
        self.assertEqual(column(0, pair_salt(0)), 0xC93C1E04)

    # ------------------------------------------------------------------------
    # Identities of the S-box layer
    # ------------------------------------------------------------------------
    def test_key_equal_to_seed(self):
        # every mixed nibble is 0 and SBOX[0] = 0xC sets bits 2 and 3 of each nibble
        seed = 0x0123456789ABCDEF
        unit = HashUnit(SOURCE_KEY_BITS, SOURCE_HASH_BITS, source_salt(2))
        expected = 0
        for j in range(SOURCE_KEY_BITS // 4):
            expected ^= column(4 * j + 2, source_salt(2)) ^ column(4 * j + 3, source_salt(2))
        self.assertEqual(unit(repeat_seed(seed, SOURCE_KEY_BITS), seed), expected & 0xFFFF)

    def test_key_complement_of_seed(self):
        # every mixed nibble is 15 and SBOX[15] = 0x2 sets bit 1 of each nibble
        seed = 0xFEDCBA9876543210
        unit = HashUnit(PAIR_KEY_BITS, PAIR_HASH_BITS, pair_salt(3))
        key = repeat_seed(seed, PAIR_KEY_BITS) ^ ((1 << PAIR_KEY_BITS) - 1)
        expected = 0
        for j in range(PAIR_KEY_BITS // 4):
            expected ^= column(4 * j + 1, pair_salt(3))
        self.assertEqual(unit(key, seed), expected & 0x1FFF)

    def test_sbox_is_a_permutation(self):
        self.assertEqual(sorted(SBOX), list(range(16)))

    # ------------------------------------------------------------------------
    # Table form against the literal form
    # ------------------------------------------------------------------------
    def test_random_keys(self):
        generator = random.Random(7)
        for u in range(4):
            pair = HashUnit(PAIR_KEY_BITS, PAIR_HASH_BITS, pair_salt(u))
            source = HashUnit(SOURCE_KEY_BITS, SOURCE_HASH_BITS, source_salt(u))
            for _ in range(6):
                seed = generator.getrandbits(64)
                key = generator.getrandbits(PAIR_KEY_BITS)
                self.assertEqual(pair(key, seed),
                                 hash_literal(key, seed, PAIR_KEY_BITS, PAIR_HASH_BITS, pair_salt(u)))
                key = generator.getrandbits(SOURCE_KEY_BITS)
                self.assertEqual(source(key, seed),
                                 hash_literal(key, seed, SOURCE_KEY_BITS, SOURCE_HASH_BITS,
                                              source_salt(u)))


if __name__ == '__main__':
    unittest.main()
