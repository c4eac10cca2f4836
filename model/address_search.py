# ============================================================================
# address_search.py  Hosts and hash collisions for the bench scenarios
# ============================================================================

from hash_unit import HashBank, pair_seed_reset, source_seed_reset, watch_slot, pair_key
from davos_ssd_model import DEPTH

HASHES       = HashBank(DEPTH)
PAIR_SEEDS   = [pair_seed_reset(u) for u in range(DEPTH)]
SOURCE_SEEDS = [source_seed_reset(u) for u in range(DEPTH)]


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
    def __init__(self, start=1, maker=host6):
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
