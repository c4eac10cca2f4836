# ============================================================================
# address_search.py  Hosts and hash collisions for the bench scenarios
# ============================================================================

from hash_unit import HashBank, pair_seed_reset, source_seed_reset, watch_slot, pair_key, MASK64
from davos_ssd_model import DEPTH

HASHES       = HashBank(DEPTH)
PAIR_SEEDS   = [pair_seed_reset(u) for u in range(DEPTH)]
SOURCE_SEEDS = [source_seed_reset(u) for u in range(DEPTH)]


def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def random_host(number):
    return (mix64(2 * number) << 64) | mix64(2 * number + 1)


def host6(number, prefix=0x20010DB8):
    return (prefix << 96) | ((number * 0x9E3779B97F4A7C15) & ((1 << 64) - 1)) << 16 | (number & 0xFFFF)


def host4(number, first=10):
    return (0xFFFF << 32) | (first << 24) | (number & 0xFFFFFF)


def slot_of(src, seeds=SOURCE_SEEDS):
    return watch_slot(HASHES.source[0](src, seeds[0]))


def sketch_position(src, row, seeds=SOURCE_SEEDS):
    value = HASHES.source[row](src, seeds[row])
    return (value >> 2) & 0x7F, value & 3


def filter_position(src, dst, dport, bank, seeds=PAIR_SEEDS):
    value = HASHES.pair[bank](pair_key(src, dst, dport), seeds[bank])
    return value >> 6, value & 63


class HostPool:
    # Hands out hosts that no earlier request has taken, so that scenarios
    # never meet by accident on one source.
    def __init__(self, start=1, maker=random_host):
        self.number = start
        self.maker = maker
        self.taken = set()

    def fresh(self):
        while True:
            self.number += 1
            host = self.maker(self.number)
            if host not in self.taken:
                self.taken.add(host)
                return host

    def take(self, host):
        self.taken.add(host)
        return host

    def with_slot(self, slot):
        while True:
            host = self.fresh()
            if slot_of(host) == slot:
                return host

    def distinct_slots(self, count, avoid_slots=()):
        hosts = []
        used = set(avoid_slots)
        while len(hosts) < count:
            host = self.fresh()
            slot = slot_of(host)
            if slot not in used:
                used.add(slot)
                hosts.append(host)
        return hosts

    def sharing_sketch_word(self, row, same_counter):
        seen = {}
        while True:
            host = self.fresh()
            word, lane = sketch_position(host, row)
            for other, other_lane in seen.get(word, []):
                if (other_lane == lane) == same_counter:
                    return other, host
            seen.setdefault(word, []).append((host, lane))

    def sharing_slot(self, count, avoid_slots=()):
        seen = {}
        while True:
            host = self.fresh()
            slot = slot_of(host)
            if slot in avoid_slots:
                continue
            group = seen.setdefault(slot, [])
            group.append(host)
            if len(group) == count:
                return group


def destinations_sharing_filter_word(src, dport, bank, count, start=1):
    groups = {}
    number = start
    while True:
        dst = host6(number, prefix=0x20010DB9)
        number += 1
        word, bit = filter_position(src, dst, dport, bank)
        group = groups.setdefault(word, {})
        if bit not in group:
            group[bit] = dst
            if len(group) == count:
                return list(group.values())


def destinations_sharing_filter_bit(src, dport, bank, start=1):
    seen = {}
    number = start
    while True:
        dst = host6(number, prefix=0x20010DBA)
        number += 1
        position = filter_position(src, dst, dport, bank)
        if position in seen:
            return seen[position], dst
        seen[position] = dst


# ============================================================================
# Collision constructions
# ============================================================================
class SourceIndex:
    # Random sources by the sketch counter (bits 8:0 of each source hash)
    # that every row gives them, for sources that meet in chosen rows only.
    def __init__(self, first, count, seeds=SOURCE_SEEDS):
        self.seeds = seeds
        self.positions = {}
        self.rows = [dict() for _ in range(DEPTH)]
        self.slots = {}
        for number in range(first, first + count):
            src = random_host(number)
            hashes = [HASHES.source[r](src, seeds[r]) for r in range(DEPTH)]
            positions = tuple(value & 0x1FF for value in hashes)
            self.positions[src] = positions
            self.slots[src] = watch_slot(hashes[0])
            for r, position in enumerate(positions):
                self.rows[r].setdefault(position, []).append(src)
        self.order = list(self.positions)
        self.taken = set()
        self.new_epoch()

    def new_epoch(self):
        self.used = [set() for _ in range(DEPTH)]
        self.used_slots = set()

    def counters(self, src):
        return [HASHES.source[r](src, self.seeds[r]) & 0x1FF for r in range(DEPTH)]

    def reserve(self, src):
        for r, position in enumerate(self.counters(src)):
            self.used[r].add(position)

    def counters_free(self, src):
        return all(position not in self.used[r] for r, position in enumerate(self.counters(src)))

    def free(self, src, skip_row=None):
        positions = self.positions[src]
        return all(positions[r] not in self.used[r] for r in range(DEPTH) if r != skip_row)

    def claim(self, src):
        self.taken.add(src)
        for r, position in enumerate(self.positions[src]):
            self.used[r].add(position)

    def partner(self, target, row, avoid=()):
        position = self.positions[target][row]
        for src in self.rows[row][position]:
            if src == target or src in self.taken or src in avoid:
                continue
            if self.slots[src] == self.slots[target]:
                continue
            if self.free(src, skip_row=row):
                return src
        return None

    # A target whose counter in row r has lane lanes[r], where given, and a
    # partner for each row in partner_rows that meets it in that row alone.
    def target(self, lanes=None, partner_rows=range(DEPTH), avoid_slots=()):
        lanes = lanes or {}
        for src in self.order:
            if src in self.taken or not self.free(src):
                continue
            slot = self.slots[src]
            if slot in self.used_slots or slot in avoid_slots:
                continue
            positions = self.positions[src]
            if any(positions[r] & 3 != lane for r, lane in lanes.items()):
                continue
            self.claim(src)
            partners = {}
            for r in partner_rows:
                found = self.partner(src, r, avoid=partners.values())
                if found is None:
                    break
                partners[r] = found
            if len(partners) < len(partner_rows):
                self.taken.discard(src)
                for r, position in enumerate(positions):
                    self.used[r].discard(position)
                continue
            for found in partners.values():
                self.claim(found)
            self.used_slots.add(slot)
            return src, partners
        raise AssertionError('no source fits the sketch construction')

    # A target as above with lane lane in row row, and one source in each
    # other lane of that word, free in every row and out of the targets'
    # slots. No claimed source has touched the word yet, so its first write
    # in the epoch is a sharer's.
    def target_sharing_word(self, row, lane):
        for src in self.order:
            if src in self.taken or not self.free(src):
                continue
            position = self.positions[src][row]
            slot = self.slots[src]
            if position & 3 != lane or slot in self.used_slots:
                continue
            word = position & ~3
            if any(word | other in self.used[row] for other in range(4)):
                continue
            used = [set(positions) for positions in self.used]
            taken = set(self.taken)
            slots = self.used_slots | {slot}
            self.claim(src)
            sharers = []
            for other in range(4):
                if other == lane:
                    continue
                for candidate in self.rows[row].get(word | other, []):
                    if (candidate not in self.taken and self.free(candidate)
                            and self.slots[candidate] not in slots):
                        self.claim(candidate)
                        sharers.append(candidate)
                        break
            partners = {}
            if len(sharers) == 3:
                for r in range(DEPTH):
                    found = self.partner(src, r, avoid=partners.values())
                    if found is None:
                        break
                    self.claim(found)
                    partners[r] = found
            if len(partners) < DEPTH:
                self.used = used
                self.taken = taken
                continue
            self.used_slots.add(slot)
            return src, partners, sharers
        raise AssertionError('no source fits the shared word construction')


# The macro model returns ~word ^ SCRAMBLE for a read at the edge of a write
# to the same word, so it inverts the bits that are clear here.
SCRAMBLE = 0x5A5A5A5AA5A5A5A5


def inverted_by_scramble(bit):
    return not (SCRAMBLE >> bit) & 1


class PairIndex:
    # Random pairs (source, destination and port) by the filter bit (pair
    # hash) that every bank gives them, for pairs that meet in chosen banks.
    # Every key bit varies, so that a hash error in any of them shows.
    def __init__(self, first, count, seeds=PAIR_SEEDS):
        self.seeds = seeds
        self.positions = {}
        self.banks = [dict() for _ in range(DEPTH)]
        for number in range(first, first + count):
            pair = (random_host(3 * number), random_host(3 * number + 1), mix64(6 * number + 4) & 0xFFFF)
            positions = tuple(HASHES.pair[b](pair_key(*pair), seeds[b]) for b in range(DEPTH))
            self.positions[pair] = positions
            for b, position in enumerate(positions):
                self.banks[b].setdefault(position, []).append(pair)
        self.order = list(self.positions)
        self.taken = set()
        self.new_epoch()

    def new_epoch(self):
        self.used = [set() for _ in range(DEPTH)]

    def free(self, pair, skip_bank=None):
        positions = self.positions[pair]
        return all(positions[b] not in self.used[b] for b in range(DEPTH) if b != skip_bank)

    def claim(self, pair):
        self.taken.add(pair)
        for b, position in enumerate(self.positions[pair]):
            self.used[b].add(position)

    def fresh(self):
        for pair in self.order:
            if pair not in self.taken and self.free(pair):
                self.claim(pair)
                return pair
        raise AssertionError('no free pair left')

    def position_of(self, pair, bank):
        return HASHES.pair[bank](pair_key(*pair), self.seeds[bank])

    # A pair whose filter bit in every bank is also the bit of one partner,
    # which meets it in that bank alone, so that it tests as seen. With match
    # given, the pair takes that bit in that bank and gets no partner there.
    # source_free, where given, vets the source of every pair.
    def false_positive(self, banks=range(DEPTH), match=None, scrambled_bank=None, source_free=None):
        candidates = self.order if match is None else self.banks[match[0]].get(match[1], [])
        for pair in candidates:
            if pair in self.taken or not self.free(pair):
                continue
            if source_free is not None and not source_free(pair[0]):
                continue
            positions = self.positions[pair]
            if scrambled_bank is not None and not inverted_by_scramble(positions[scrambled_bank] & 63):
                continue
            partners = {}
            for b in banks:
                for other in self.banks[b][positions[b]]:
                    if (other != pair and other not in self.taken and other not in partners.values()
                            and self.free(other, skip_bank=b)
                            and (source_free is None or source_free(other[0]))
                            and all(self.positions[other][c] != positions[c]
                                    for c in range(DEPTH) if c != b)):
                        partners[b] = other
                        break
                else:
                    break
            if len(partners) < len(banks):
                continue
            self.claim(pair)
            for other in partners.values():
                self.claim(other)
            return pair, partners
        raise AssertionError('no pair fits the filter construction')

    # A pair at bit bit of its word in bank bank, with a partner in every
    # other bank as above, and a pair ahead of it that sets another bit of
    # that word and meets it in no other bank.
    def behind_in_word(self, bank, bit):
        others = [b for b in range(DEPTH) if b != bank]
        for word in range(128):
            if not self.banks[bank].get((word << 6) | bit):
                continue
            try:
                pair, partners = self.false_positive(banks=others, match=(bank, (word << 6) | bit))
            except AssertionError:
                continue
            for other_bit in range(64):
                if other_bit == bit:
                    continue
                for ahead in self.banks[bank].get((word << 6) | other_bit, []):
                    if ahead not in self.taken and self.free(ahead):
                        self.claim(ahead)
                        return pair, partners, ahead
        raise AssertionError('no pair fits the forwarded word construction')
