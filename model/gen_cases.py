#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Stimulus and expected outputs of every bench run
# ============================================================================

import copy
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bench_run import Run, header, ipv4_mapped
from address_search import (HostPool, host4, host6, random_host, slot_of, SourceIndex, PairIndex,
                            destinations_sharing_filter_word, destinations_sharing_filter_bit)
from hash_unit import MASK64
from davos_ssd_model import (
    REG_ID, REG_CONTROL, REG_THRESHOLD, REG_EPOCH_LENGTH, REG_EPOCH, REG_STATUS,
    REG_SEED_PAIR, REG_SEED_SOURCE, REG_DESC_COUNT, REG_NEW_PAIR_COUNT, REG_PROMOTE_COUNT,
    REG_REFUSED_COUNT, REG_DROP_COUNT, REG_WATCH_ADDR, REG_WATCH_CMD, REG_WATCH_TAG_HI,
    REG_WATCH_TAG_LO, REG_WATCH_STATE, TYPE_READ, TYPE_WRITE, TYPE_REPORT, DEPTH)

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(ROOT, 'tests', 'cases')
CYCLE_CAP  = 85000
MASK128    = (1 << 128) - 1

COUNTERS = (REG_DESC_COUNT, REG_NEW_PAIR_COUNT, REG_PROMOTE_COUNT, REG_REFUSED_COUNT,
            REG_DROP_COUNT)

REGISTERS = ((REG_ID, REG_CONTROL, REG_THRESHOLD, REG_EPOCH_LENGTH, REG_EPOCH, REG_STATUS)
             + tuple(REG_SEED_PAIR + u for u in range(DEPTH))
             + tuple(REG_SEED_SOURCE + u for u in range(DEPTH))
             + COUNTERS
             + (REG_WATCH_ADDR, REG_WATCH_CMD, REG_WATCH_TAG_HI, REG_WATCH_TAG_LO, REG_WATCH_STATE))

UNKNOWN = (0x0006, 0x000F, 0x0014, 0x0017, 0x001C, 0x001F, 0x0025, 0x002F, 0x0035, 0x0040,
           0x0101, 0x1002, 0x8020, 0x8034, 0xFFFF)


# ============================================================================
# Ring master helpers
# ============================================================================
def read_counters(run):
    for address in COUNTERS:
        run.read(address)
    run.read(REG_EPOCH)
    run.read(REG_STATUS)


def read_table_data(run):
    run.read(REG_WATCH_TAG_HI)
    run.read(REG_WATCH_TAG_LO)
    run.read(REG_WATCH_STATE)


def table_read(run, slot):
    run.write(REG_WATCH_ADDR, slot)
    run.write(REG_WATCH_CMD, 1)
    wait_for_table(run)
    read_table_data(run)


def wait_for_table(run):
    # The command takes effect two edges after its data flit, so WATCH_BUSY
    # is looked at only from then on.
    run.drain_ring()
    run.advance(2)
    run.until(lambda: not run.model.watch_busy)


def table_write(run, slot, tag, state, command=True):
    run.write(REG_WATCH_ADDR, slot)
    run.write(REG_WATCH_TAG_HI, tag >> 64)
    run.write(REG_WATCH_TAG_LO, tag & MASK64)
    run.write(REG_WATCH_STATE, state)
    if command:
        run.write(REG_WATCH_CMD, 2)


def records_left(model):
    return (model.head is not None or model.held or model.staging or model.loader is not None
            or model.inflight)


def drain_reports(run, hop=3):
    run.drain_ring()
    while records_left(run.model):
        run.report_blank(hop)
        run.drain_ring()
    run.advance(4)


def set_epoch_length(run, length, control=3):
    # No tick may fall between the EPOCH_LENGTH write and the NEW_EPOCH write
    # that restarts the count, or the count could pass the new length.
    while any(run.ring_start() + k in run.ticks for k in (3, 4, 5)):
        run.ring_idle()
    run.write(REG_EPOCH_LENGTH, length)
    run.write(REG_CONTROL, control | 4)


def next_epoch_change(run, earliest):
    # Counts the predicted ticks forward from the timer state of the model.
    count = run.model.timer_count
    length = run.model.epoch_length
    edge = run.now + 1
    while True:
        if edge in run.ticks:
            if length <= 1 or count + 1 >= length:
                if edge >= earliest:
                    return edge
                count = 0
            else:
                count += 1
        edge += 1


def expect_slot_events(run, slot, since, wanted):
    # Table events in one slot from edge since on, as (edges after the first
    # of them, event), against the timing that a case is built for
    events = [(edge, text.rsplit(' slot', 1)[0]) for edge, text in run.model.events
              if edge >= since and text.endswith(' slot %d' % slot)]
    first = events[0][0] if events else 0
    seen = [(edge - first, text) for edge, text in events]
    if seen != wanted:
        raise AssertionError('%s: slot %d events %s, not %s' % (run.name, slot, seen, wanted))


def align_ring_and_descriptors(run):
    run.drain_ring()
    run.drain_descriptors()
    run.advance(3)


# ============================================================================
# Watch table read-back
# ============================================================================
def read_watch_table(run):
    run.drain()
    for slot in range(64):
        table_read(run, slot)
    run.drain()


def clear_slot(run, slot):
    table_write(run, slot, 0, 0)
    wait_for_table(run)


def entry_count(model, slot, src):
    tag, state = model.watch.macro[slot] if model.watch.macro[slot] is not None else (None, 0)
    if not model.watch.valid[slot] or tag != src:
        return None
    return (state >> 32) & 0xFFFF


# ============================================================================
# Collision constructions
# ============================================================================
def verdict_of(run, start, tag):
    for _, out in run.expected[start:]:
        if out.verdict_valid and out.verdict_data & 0xFFFF == tag:
            return out.verdict_data
    raise AssertionError('%s: no verdict with tag %04x after cycle %d' % (run.name, tag, start))


def check_new(run, start, tags, new):
    run.drain()
    for tag in tags:
        if (verdict_of(run, start, tag) >> 23) != new:
            raise AssertionError('%s: pair with tag %04x does not test as %s'
                                 % (run.name, tag, 'new' if new else 'seen'))


def false_positives(run, pairs, banks, gaps):
    # Every bit of the pair is set by a partner that meets it in one bank
    # alone. The partner of the bank under test goes last, gap cycles ahead.
    # Its bit in that bank is one that a scrambled read would invert.
    start = run.now
    tags = []
    sent = []
    for bank in banks:
        for gap in gaps:
            pair, partners = pairs.false_positive(scrambled_bank=bank)
            for b in range(DEPTH):
                if b != bank:
                    run.send(*partners[b])
                    sent.append(partners[b])
            run.send(*partners[bank])
            run.gap(gap)
            tags.append(run.next_tag())
            run.send(*pair, tag=tags[-1])
            run.gap(2)
            sent += [partners[bank], pair]
    check_new(run, start, tags, 0)

    # every pair again, to show any filter word that a write corrupted
    start = run.now
    tags = []
    for k, pair in enumerate(reversed(sent)):
        tags.append(run.next_tag())
        run.send(*pair, tag=tags[-1])
        run.gap(k % 2)
    check_new(run, start, tags, 0)


def forwarded_words(run, pairs, bits):
    # In each bank, a pair right behind one that writes another bit of its
    # word, so that it takes the word from the forwarding. Its bits in the
    # other banks are set by partners, so it tests new only while the
    # forwarded word keeps its bit clear.
    start = run.now
    tags = []
    for bank in range(DEPTH):
        for bit in bits:
            pair, partners, ahead = pairs.behind_in_word(bank, bit)
            for partner in partners.values():
                run.send(*partner)
            run.gap(2)
            run.send(*ahead)
            tags.append(run.next_tag())
            run.send(*pair, tag=tags[-1])
            run.gap(2)
    check_new(run, start, tags, 1)


def send_until_promoted(run, src, slot, dport, gaps, tag=None, limit=20000, base=None):
    # An entry left in the slot by another source could refuse the
    # promotion, so it is cleared first.
    if run.model.watch.valid[slot]:
        clear_slot(run, slot)

    # One pair at a time, so that the burst stops a few pairs after the
    # promotion. Destinations count up to keep the case files short.
    if base is None:
        base = random_host(src & 0xFFFFFFFF) & ~0xFFFFFFFF
    for k in range(limit):
        if entry_count(run.model, slot, src) is not None:
            return k
        run.send(src, base + run.now, dport, tag)
        if gaps[k % len(gaps)]:
            run.gap(gaps[k % len(gaps)])
        run.drain_descriptors()
    raise AssertionError('%s: source not promoted after %d pairs' % (run.name, limit))


def inflate(run, partners, row, pool, dport):
    # The partner in the row under test adds 1 to the target's counter there,
    # the others 2, so that the minimum comes from that row.
    for r in range(DEPTH):
        for _ in range(1 if r == row else 2):
            run.send(partners[r], pool.fresh(), dport)


def check_row_minimum(run, src, row):
    counters = [entry for entry in run.model.promotions if entry[2] == src][-1][3]
    others = [counters[r] for r in range(DEPTH) if r != row]
    if counters[row] >= min(others):
        raise AssertionError('%s: minimum %s not from row %d alone' % (run.name, counters, row))
    return counters[row]


def row_minimum(run, sources, row, lane, threshold, gaps, pool, dport, follow_ups=2, lanes=None,
                tag=None):
    lanes = dict(lanes or {})
    lanes[row] = lane
    target, partners = sources.target(lanes)
    slot = sources.slots[target]
    run.write(REG_THRESHOLD, threshold)
    run.drain_ring()
    inflate(run, partners, row, pool, dport)
    run.drain_descriptors()
    send_until_promoted(run, target, slot, dport, gaps, tag)
    run.drain()
    counts = [check_row_minimum(run, target, row)]
    if counts[0] != max(threshold, 2):
        raise AssertionError('%s: row %d target promoted at %s, not %d'
                             % (run.name, row, counts[0], max(threshold, 2)))

    # Clearing the entry lets the next new pair promote again, which shows
    # the counter at later values too.
    for _ in range(follow_ups):
        clear_slot(run, slot)
        send_until_promoted(run, target, slot, dport, gaps, tag)
        run.drain()
        counts.append(check_row_minimum(run, target, row))
    drain_reports(run)
    return counts


def shared_word_minimum(run, sources, row, lane, threshold, gaps, pool, dport):
    # The target's counter is the row minimum while sharers write the other
    # lanes of its word, the first write of the word being a sharer's. Each
    # sharer is read gaps[0] cycles behind the target's last write and the
    # target gaps[1] cycles behind the sharer, so the target's lane passes
    # through every word source of the sharer's update. A lane that such an
    # update does not keep exactly moves the promotion.
    target, partners, sharers = sources.target_sharing_word(row, lane)
    slot = sources.slots[target]
    if run.model.watch.valid[slot]:
        clear_slot(run, slot)
    run.write(REG_THRESHOLD, threshold)
    run.drain_ring()
    run.send(sharers[0], pool.fresh(), dport)
    inflate(run, partners, row, pool, dport)
    run.drain_descriptors()
    for k in range(4 * threshold):
        if entry_count(run.model, slot, target) is not None:
            break
        run.gap(gaps[0][k % len(gaps[0])])
        run.send(sharers[k % 3], pool.fresh(), dport)
        run.gap(gaps[1][k % len(gaps[1])])
        run.send(target, pool.fresh(), dport)
        run.drain_descriptors()
    else:
        raise AssertionError('%s: shared word target not promoted' % run.name)
    run.drain()
    count = check_row_minimum(run, target, row)
    if count != threshold:
        raise AssertionError('%s: row %d lane %d target promoted at %d, not %d'
                             % (run.name, row, lane, count, threshold))


def epoch_crossing(run, pairs, sources, pool, last_row, threshold, dport, late=0):
    # Old epoch: each sketch target counts a little and the partner of each
    # filter bank sets its bit. The last old pair is both the last sketch
    # write of row last_row and the old partner in bank last_row. It lands
    # well ahead of the mark, or with late at 1 or 2 it is accepted that many
    # edges ahead of the mark, so that its writes must be dropped. A bank or
    # row that fails to clear at the change, or keeps such a write, then
    # shows in the new epoch. The sources of the filter pairs stay off the
    # counters of the sketch targets.
    pairs.new_epoch()
    sources.new_epoch()
    filler = pairs.fresh()
    sources.reserve(filler[0])
    targets = []
    for row in range(DEPTH):
        target, partners = sources.target()
        targets.append((row, target, partners))
    last_target = targets[last_row][1]
    for _ in range(40):
        last_pair = (last_target, pool.fresh(), dport)
        position = pairs.position_of(last_pair, last_row)
        try:
            last_filter = pairs.false_positive(banks=[b for b in range(DEPTH) if b != last_row],
                                               match=(last_row, position),
                                               source_free=sources.counters_free)
            break
        except AssertionError:
            continue
    else:
        raise AssertionError('%s: no pair meets the last old pair' % run.name)
    filters = []
    for bank in range(DEPTH):
        if bank == last_row:
            filters.append((bank,) + last_filter)
        else:
            filters.append((bank,) + pairs.false_positive(source_free=sources.counters_free))

    run.write(REG_THRESHOLD, threshold)
    run.drain_ring()
    for row, target, _ in targets:
        for _ in range(threshold - 3 if row != last_row else threshold - 4):
            run.send(target, pool.fresh(), dport)
    for bank, pair, partners in filters:
        if bank != last_row:
            run.send(*partners[bank])
    if not late:
        run.send(*last_pair)
        run.drain()

    # New epoch: the other partners, then the pairs and the sketch targets.
    # A NEW_EPOCH write whose header arrives in cycle h changes the epoch at
    # edge h + 3, and the descriptor accepted at h + 4 carries the mark.
    pairs.new_epoch()
    align_ring_and_descriptors(run)
    while run.ring_start() + 3 in run.ticks:
        run.ring_idle()
    marked_edge = run.ring_start() + 4
    run.new_epoch()
    if late:
        run.gap(marked_edge - 1 - late - run.now)
        run.send(*last_pair)
        if late == 2:
            run.send(*pairs.fresh())
    else:
        run.gap(marked_edge - 1 - run.now)
    start = run.now
    run.model.trace = True
    run.send(*filler)
    tags = []
    for gap, (bank, pair, partners) in enumerate(filters):
        for b in range(DEPTH):
            if b != bank:
                run.send(*partners[b])
        run.gap(gap)
        tags.append(run.next_tag())
        run.send(*pair, tag=tags[-1])
    check_new(run, start, tags, 1)
    run.model.trace = False
    if (marked_edge, 'marked descriptor') not in run.model.events:
        raise AssertionError('%s: mark not at edge %d' % (run.name, marked_edge))
    for row, target, partners in targets:
        inflate(run, partners, row, pool, dport)
        run.drain_descriptors()
        slot = sources.slots[target]
        send_until_promoted(run, target, slot, dport, (0, 1, 2))
        run.drain()
        if check_row_minimum(run, target, row) != threshold:
            raise AssertionError('%s: row %d target promoted at %s after the change'
                                 % (run.name, row, entry_count(run.model, slot, target)))
    drain_reports(run)


# ============================================================================
# workload
# ============================================================================
def workload(run):
    run.power_up()
    run.read(REG_ID)
    run.write(REG_THRESHOLD, 32)
    run.write(REG_CONTROL, 3)
    run.read(REG_THRESHOLD)
    run.read(REG_STATUS)
    run.drain()

    rng = run.random
    servers = [host4(0x100000 + i, first=172) for i in range(48)]
    servers += [host6(0x300000 + i, prefix=0x20010DB8) for i in range(16)]
    ports = (443, 443, 443, 80, 80, 53, 22, 123, 8080, 993)
    clients = []
    for i in range(420):
        source = host4(0x20000 + i * 7) if i % 3 else host6(0x40000 + i)
        flows = [(rng.choice(servers), rng.choice(ports)) for _ in range(rng.randint(1, 4))]
        weight = rng.choice((1, 1, 1, 2, 3, 8))
        clients.append((source, flows, weight))
    weights = [weight for _, _, weight in clients]

    # host scans of 10.i.0.0/16 on one port, port scans of one server
    scanners = []
    for i in range(7):
        scanners.append(('hosts', random_host(0x500000 + i), [i, 0]))
    for i in range(3):
        scanners.append(('ports', random_host(0x700000 + i), [servers[i], 0]))

    def scan_target(kind, state):
        state[1] += 1
        if kind == 'hosts':
            return ipv4_mapped(10, state[0], (state[1] >> 8) & 255, state[1] & 255), 445
        return state[0], state[1]

    length = 6000
    start = run.now
    for _ in range(length):
        if rng.random() < 0.22:
            kind, source, state = rng.choice(scanners)
            dst, dport = scan_target(kind, state)
            run.send(source, dst, dport)
        else:
            source, flows, _ = rng.choices(clients, weights)[0]
            dst, dport = rng.choice(flows)
            run.send(source, dst, dport)

    for t in range(0, length - 80, 40):
        if t % 1480 == 720:
            read_counters(run)
        else:
            run.report_blank(hop=2)
        run.ring_idle(t + 40 - len(run.flits))
    run.drain_descriptors()
    run.window = (start, start + length - 1)
    for n in range(start, start + length):
        if not run.expected[n][1].desc_ready:
            raise AssertionError('workload: desc_ready low in the throughput window')

    run.drain()
    drain_reports(run)
    read_counters(run)
    read_watch_table(run)


# ============================================================================
# hazards
# ============================================================================
def hazards(run):
    run.power_up()
    run.write(REG_THRESHOLD, 4)
    run.drain()
    pool = HostPool(5000)

    # one pair, gaps of 0 to 3
    for gap in range(4):
        src = pool.fresh()
        dst = pool.fresh()
        for _ in range(4):
            run.send(src, dst, 443)
            run.gap(gap)
    run.gap(4)

    # one source crossing the threshold, then the descriptors behind its
    # promotion, for a source and its complement so that every tag bit is set
    for gap in range(4):
        src = pool.fresh()
        for source in (src, ~src & MASK128):
            for _ in range(8):
                run.send(source, pool.fresh(), 80)
                run.gap(gap)
    run.gap(4)

    # sources sharing a sketch word, with and without sharing the counter
    for row in range(DEPTH):
        for same_counter in (False, True):
            for gap in range(4):
                first, second = pool.sharing_sketch_word(row, same_counter)
                for _ in range(3):
                    run.send(first, pool.fresh(), 80)
                    run.gap(gap)
                    run.send(second, pool.fresh(), 80)
                    run.gap(gap)
    run.gap(4)

    # sources sharing a watch slot
    for gap in range(4):
        first, second, third = pool.sharing_slot(3)
        for _ in range(3):
            run.send(first, pool.fresh(), 22)
            run.send(second, pool.fresh(), 22)
        run.gap(2)
        run.send(first, pool.fresh(), 22)
        run.gap(gap)
        run.send(second, pool.fresh(), 22)
        run.gap(gap)
        run.send(first, pool.fresh(), 22)
        run.gap(gap)
        run.send(second, pool.fresh(), 22)
        run.gap(gap)
        for _ in range(5):
            run.send(third, pool.fresh(), 22)
            run.gap(gap)
        run.gap(3)

    # a source in the slot of a promotion, right behind it
    for gap in range(4):
        first, second = pool.sharing_slot(2)
        for _ in range(3):
            run.send(second, pool.fresh(), 25)
        for _ in range(4):
            run.send(first, pool.fresh(), 25)
        run.gap(gap)
        run.send(second, pool.fresh(), 25)
        run.send(first, pool.fresh(), 25)
        run.gap(4)

    # pairs sharing a filter word, and pairs sharing a filter bit
    for bank in range(DEPTH):
        for gap in range(4):
            src = pool.fresh()
            sharing = destinations_sharing_filter_word(src, 53, bank, 4, start=100 * bank + 1000 * gap)
            for dst in sharing:
                run.send(src, dst, 53)
                run.gap(gap)

            # The word still holds every bit after idle cycles. The re-sent
            # pairs, one cycle apart, read the word at the edge at which the
            # one ahead would write it, were it to write a word it left as is.
            run.gap(5)
            for dst in sharing:
                run.send(src, dst, 53)
                run.gap(1)

            one, other = destinations_sharing_filter_bit(src, 53, bank, start=7000 + 100 * gap)
            run.send(src, one, 53)
            run.gap(gap)
            run.send(src, other, 53)
            run.gap(gap)
            run.send(src, one, 53)
            run.gap(3)

    run.drain()
    read_counters(run)
    for slot in (slot_of(first), slot_of(second)):
        table_read(run, slot)
    drain_reports(run)
    read_counters(run)

    # Bloom false positives in every bank, and the sketch minimum from every
    # row, under the reset seeds
    run.new_epoch()
    run.drain()
    pairs = PairIndex(1 << 40, 24576)
    false_positives(run, pairs, range(DEPTH), (0, 1, 2, 3, 2))
    run.new_epoch()
    run.drain()
    sources = SourceIndex(1 << 41, 8192)
    for row in range(DEPTH):
        row_minimum(run, sources, row, (row + 1) % 4, 4 + row, (0, 1, 2), pool, 5354, follow_ups=1)

    # the other lanes of the minimum's word written around it, every row and lane
    run.new_epoch()
    run.drain()
    sources = SourceIndex(1 << 42, 16384)
    gaps = (((0, 1, 2, 3), (0, 1, 2)), ((2, 0, 1), (1, 3, 0, 2)))
    for row in range(DEPTH):
        for lane in range(4):
            shared_word_minimum(run, sources, row, lane, 4 + (row + lane) % 4, gaps[lane % 2],
                                pool, 5400 + 4 * row + lane)
    drain_reports(run)
    read_counters(run)
    read_watch_table(run)


# ============================================================================
# epoch
# ============================================================================
def epoch(run):
    run.power_up()
    run.write(REG_THRESHOLD, 3)
    set_epoch_length(run, 100000)
    run.drain()
    pool = HostPool(9000)

    # idle gap over several epoch changes, then the same pair and source
    source = pool.fresh()
    destinations = [pool.fresh() for _ in range(4)]
    run.send(source, destinations[0], 80)
    run.send(source, destinations[1], 80)
    run.drain()
    run.read(REG_EPOCH)
    set_epoch_length(run, 2)
    run.drain_ring()
    run.advance(45)
    set_epoch_length(run, 100000)
    run.read(REG_EPOCH)
    run.drain()
    run.send(source, destinations[0], 80)
    run.send(source, destinations[2], 80)
    run.send(source, destinations[3], 80)
    run.drain()
    run.read(REG_EPOCH)
    read_counters(run)
    drain_reports(run)

    # bursts of one source across tick-driven epoch changes, marked at index k
    run.write(REG_THRESHOLD, 6)
    set_epoch_length(run, 3)
    run.drain()
    filler_source = pool.fresh()
    filler_destination = pool.fresh()
    for case, mark_index in enumerate((4, 3, 2, 5, 1, 0, 4, 3)):
        change = next_epoch_change(run, run.now + mark_index + 2)
        while run.now < change - mark_index:
            run.send(filler_source, filler_destination, 443)
            run.cycle()
        src = pool.fresh()
        destinations = destinations_sharing_filter_word(src, 443, case % DEPTH, 12, start=500 * case)
        if case == 6:
            destinations = [destinations[0]] * 12
        for dst in destinations:
            run.send(src, dst, 443)
        if case == 7:
            run.send(src, destinations[0], 443)
            run.send(src, destinations[6], 443)
        run.drain()
    run.read(REG_EPOCH)
    read_counters(run)
    drain_reports(run)

    # bursts across NEW_EPOCH writes, one and two close together
    set_epoch_length(run, 100000)
    run.drain()
    run.send(filler_source, filler_destination, 443)
    for spacing, same_pair in ((None, False), (0, False), (1, False), (None, True)):
        src = pool.fresh()
        destinations = destinations_sharing_filter_word(src, 443, 1, 14, start=9000)
        if same_pair:
            destinations = [destinations[0]] * 14
        align_ring_and_descriptors(run)
        run.ring_idle(1)
        run.new_epoch()
        if spacing is not None:
            run.ring_idle(spacing)
            run.new_epoch()
        for dst in destinations:
            run.send(src, dst, 443)
        run.drain()
        run.read(REG_EPOCH)
        drain_reports(run)

    # idle gap with the pending mark and a source waiting in mid-count
    source = pool.fresh()
    for _ in range(2):
        run.send(source, pool.fresh(), 8080)
    run.drain()
    run.new_epoch()
    run.new_epoch()
    run.drain()
    run.advance(20)
    run.send(source, pool.fresh(), 8080)
    run.send(source, pool.fresh(), 8080)
    run.send(source, pool.fresh(), 8080)
    run.drain()
    run.read(REG_EPOCH)
    read_counters(run)
    drain_reports(run)

    # collisions across epoch changes, each row and bank in turn last
    pairs = PairIndex(1 << 40, 24576)
    sources = SourceIndex(1 << 41, 8192)
    for last_row in range(DEPTH):
        epoch_crossing(run, pairs, sources, pool, last_row, 6, 6364, late=(0, 2, 1, 0)[last_row])
    read_counters(run)
    read_watch_table(run)


# ============================================================================
# seeds
# ============================================================================
NEW_PAIR_SEEDS   = (0x0123456789ABCDEF, 0xF0E1D2C3B4A59687, 0x5555AAAA3333CCCC, 0x0F1E2D3C4B5A6978)
NEW_SOURCE_SEEDS = (0x8BADF00DDEADBEEF, 0x1357924680ACE0BD, 0xA5A5A5A55A5A5A5A, 0x7FFFFFFF00000001)

# hexadecimal digits of pi
LOADED_PAIR_SEEDS   = (0x243F6A8885A308D3, 0x13198A2E03707344, 0xA4093822299F31D0, 0x082EFA98EC4E6C89)
LOADED_SOURCE_SEEDS = (0x452821E638D01377, 0xBE5466CF34E90C6C, 0xC0AC29B7C97C50DD, 0x3F84D5B5B5470917)

# every bit opposite to the loaded seeds
COMPLEMENT_PAIR_SEEDS   = tuple(~seed & MASK64 for seed in LOADED_PAIR_SEEDS)
COMPLEMENT_SOURCE_SEEDS = tuple(~seed & MASK64 for seed in LOADED_SOURCE_SEEDS)


def write_seeds(run, pair_seeds, source_seeds):
    for unit in range(DEPTH):
        run.write(REG_SEED_PAIR + unit, pair_seeds[unit])
        run.write(REG_SEED_SOURCE + unit, source_seeds[unit])


def load_seeds(run, pool, pair_seeds, source_seeds, name):
    write_seeds(run, pair_seeds, source_seeds)
    run.new_epoch()
    align_ring_and_descriptors(run)
    run.send(pool.fresh(), pool.fresh(), 3389)
    run.drain()
    if run.model.seed_active != list(pair_seeds + source_seeds):
        raise AssertionError('seeds: %s seeds not active' % name)


def seeds(run):
    run.power_up()
    run.write(REG_THRESHOLD, 3)
    run.drain()
    pool = HostPool(12000)

    # promote S under the reset seeds
    source = pool.fresh()
    old_slot = slot_of(source)
    new_slot = slot_of(source, NEW_SOURCE_SEEDS)
    if old_slot == new_slot:
        raise AssertionError('seeds: source keeps its slot under the new seeds')
    first_pairs = [(source, pool.fresh(), 3389) for _ in range(3)]
    for pair in first_pairs:
        run.send(*pair)
    run.drain()
    drain_reports(run)
    table_read(run, old_slot)

    # New seeds stay in the shadows until a mark, so the pairs seen before
    # still test as seen.
    write_seeds(run, NEW_PAIR_SEEDS, NEW_SOURCE_SEEDS)
    run.read(REG_STATUS)
    run.read(REG_SEED_SOURCE)
    run.read(REG_SEED_PAIR + 3)
    run.drain()
    start = run.now
    tags = []
    for pair in first_pairs:
        tags.append(run.next_tag())
        run.send(*pair, tag=tags[-1])
    check_new(run, start, tags, 0)
    run.send(source, pool.fresh(), 3389)
    run.drain()

    # cross an epoch: seed load and table flush
    run.new_epoch()
    align_ring_and_descriptors(run)
    run.send(source, pool.fresh(), 3389)
    run.drain()
    run.read(REG_STATUS)
    table_read(run, old_slot)
    table_read(run, new_slot)

    # S counts again under the new seeds and is reported once
    for _ in range(5):
        run.send(source, pool.fresh(), 3389)
    run.drain()
    read_counters(run)
    drain_reports(run)
    table_read(run, new_slot)

    # promotions at the two edges dropped by a flush still count and report
    first, second = pool.distinct_slots(2, avoid_slots=(new_slot,))
    marked = pool.fresh()
    for src in (first, second):
        for _ in range(2):
            run.send(src, pool.fresh(), 3389)
    run.drain()
    write_seeds(run, NEW_PAIR_SEEDS[::-1], NEW_SOURCE_SEEDS[::-1])
    align_ring_and_descriptors(run)
    while run.ring_start() + 3 in run.ticks:
        run.ring_idle()
        run.gap(1)
    run.new_epoch()
    run.gap(1)
    run.send(first, pool.fresh(), 3389)
    run.send(second, pool.fresh(), 3389)
    run.send(marked, pool.fresh(), 3389)
    run.drain()
    read_counters(run)
    for src in (first, second):
        table_read(run, slot_of(src, NEW_SOURCE_SEEDS))
        table_read(run, slot_of(src, NEW_SOURCE_SEEDS[::-1]))
    drain_reports(run)

    # a ring table write at the flushing edge is dropped
    target = 17
    write_seeds(run, NEW_PAIR_SEEDS, NEW_SOURCE_SEEDS)
    table_write(run, target, (0xFEED << 112) | 0xBEEF, (1 << 63) | 0x1234, command=False)
    run.new_epoch()
    align_ring_and_descriptors(run)
    run.send(pool.fresh(), pool.fresh(), 3389)
    run.ring_idle(3)
    run.write(REG_WATCH_CMD, 2)
    run.drain()
    table_read(run, target)
    run.write(REG_WATCH_CMD, 2)
    run.drain()
    table_read(run, target)

    # a seed written at the edge of a load stays pending
    probe = pool.fresh()
    first_seed = 0x0000111122223333
    second_seed = 0x4444555566667777
    run.write(REG_SEED_SOURCE, first_seed)
    run.new_epoch()
    align_ring_and_descriptors(run)
    run.write(REG_SEED_SOURCE, second_seed)
    run.gap(2)
    run.send(probe, pool.fresh(), 3389)
    run.drain()
    run.read(REG_STATUS)
    run.read(REG_SEED_SOURCE)
    run.send(probe, pool.fresh(), 3389)
    run.drain()
    run.new_epoch()
    align_ring_and_descriptors(run)
    run.send(probe, pool.fresh(), 3389)
    run.drain()
    run.read(REG_STATUS)
    read_counters(run)
    drain_reports(run)

    # collisions under loaded seeds, within an epoch and across a change
    load_seeds(run, pool, LOADED_PAIR_SEEDS, LOADED_SOURCE_SEEDS, 'loaded')
    pairs = PairIndex(1 << 40, 24576, seeds=LOADED_PAIR_SEEDS)
    sources = SourceIndex(1 << 41, 8192, seeds=LOADED_SOURCE_SEEDS)
    false_positives(run, pairs, range(DEPTH), (0, 2))
    run.new_epoch()
    run.drain()
    for row in range(DEPTH):
        row_minimum(run, sources, row, (row + 2) % 4, 3 + row, (0, 1), pool, 7374, follow_ups=1)
    epoch_crossing(run, pairs, sources, pool, 1, 6, 7374)
    epoch_crossing(run, pairs, sources, pool, 2, 5, 7374, late=2)
    read_counters(run)
    read_watch_table(run)

    # The same under the complement of the loaded seeds, so that every bit
    # of every active seed has stood at 0 and at 1 under a collision in its
    # bank or row. The crossings, with the last old pair one edge ahead of
    # the mark, take the banks and rows that no other crossing takes there.
    load_seeds(run, pool, COMPLEMENT_PAIR_SEEDS, COMPLEMENT_SOURCE_SEEDS, 'complement')
    pairs = PairIndex(1 << 43, 24576, seeds=COMPLEMENT_PAIR_SEEDS)
    sources = SourceIndex(1 << 44, 8192, seeds=COMPLEMENT_SOURCE_SEEDS)
    false_positives(run, pairs, range(DEPTH), (0,))
    forwarded_words(run, pairs, (17, 46))
    run.new_epoch()
    run.drain()
    for row in range(DEPTH):
        row_minimum(run, sources, row, (row + 3) % 4, 3 + row, (0, 1), pool, 7375, follow_ups=0)
    for last_row in (0, 1, 3):
        epoch_crossing(run, pairs, sources, pool, last_row, 5, 7375, late=1)
    read_counters(run)


# ============================================================================
# ring
# ============================================================================
def unknown_packet(run, kind, length, hop):
    flits = [(0 if length > 1 else 1, header(kind, 0x0002, hop, reserved=run.next_serial()))]
    for k in range(1, length):
        flits.append((1 if k == length - 1 else 0, 0x1111111111111111 * k))
    run.packet(flits)


def ring(run):
    run.power_up()
    run.write(REG_THRESHOLD, 2)
    run.drain()
    pool = HostPool(20000)

    # records waiting in the head and the FIFO
    for src in pool.distinct_slots(4):
        run.send(src, pool.fresh(), 80)
        run.send(src, pool.fresh(), 80)
    run.drain()

    # one stream with no gaps: this block, other blocks, done packets, other types, fills
    run.read(REG_ID)
    run.read(REG_THRESHOLD, hop=3)
    run.write(REG_THRESHOLD, 9)
    run.read(REG_THRESHOLD)
    run.report_blank(hop=5)
    run.report_blank(hop=5)
    for hop in range(1, 16):
        if hop % 2:
            run.read(REG_DESC_COUNT, hop=hop)
        else:
            run.write(REG_THRESHOLD, 0x100 + hop, hop=hop)
    run.read(REG_THRESHOLD)
    run.packet([(0, header(TYPE_READ, REG_ID, 0, done=1, reserved=run.next_serial())), (1, 0xABCD)])
    run.packet([(0, header(TYPE_WRITE, REG_THRESHOLD, 0, done=1, reserved=run.next_serial())),
                (1, 0x77)])
    run.packet([(0, header(TYPE_REPORT, 0, 4, done=1, reserved=run.next_serial())),
                (0, 1), (0, 2), (1, 3)])
    for kind, length in ((0, 1), (4, 2), (5, 3), (7, 5), (8, 2), (15, 1), (12, 4)):
        unknown_packet(run, kind, length, hop=0)
    run.report_blank(hop=0)
    run.read(REG_STATUS)
    run.report_blank(hop=15)
    run.write(REG_CONTROL, 3)
    run.read(REG_CONTROL)
    run.report_blank(hop=1)
    run.report_blank(hop=1)
    run.read(REG_THRESHOLD)
    run.drain()
    drain_reports(run)
    read_counters(run)
    run.drain()

    # a table entry in slot 5, then read it back with busy and retry
    run.write(REG_THRESHOLD, 3)
    tag = host6(0x5555)
    table_write(run, 5, tag, (1 << 63) | (7 << 32) | 0)
    run.drain()
    run.write(REG_WATCH_ADDR, 5)
    run.write(REG_WATCH_CMD, 1)
    run.read(REG_WATCH_STATE)
    run.read(REG_WATCH_STATE)
    run.read(REG_WATCH_STATE)
    run.read(REG_WATCH_TAG_HI)
    run.read(REG_WATCH_TAG_LO)
    run.drain()
    slot_five = pool.with_slot(5)
    for _ in range(4):
        run.send(slot_five, pool.fresh(), 445)
    run.drain()
    table_read(run, 5)

    # table reads under full load: one slot each, counted by DESC_COUNT
    sources = [pool.fresh() for _ in range(24)]
    run.read(REG_DESC_COUNT)
    run.drain_ring()
    start = run.now
    for k in range(420):
        run.send(sources[k % len(sources)], pool.fresh() if k % 3 else sources[0], 8443)
    for k, slot in enumerate((5, slot_of(sources[1]), 40, slot_of(sources[2]))):
        run.ring_idle(24)
        run.write(REG_WATCH_ADDR, slot)
        run.write(REG_WATCH_CMD, 1)
        run.read(REG_WATCH_STATE)
        run.read(REG_WATCH_CMD)
        if k == 1:
            run.write(REG_WATCH_CMD, 2)
            run.write(REG_WATCH_CMD, 1)
            run.read(REG_WATCH_TAG_HI)
            run.write(REG_WATCH_ADDR, 6)
            run.read(REG_WATCH_ADDR)
            run.read(REG_STATUS)
        if k == 2:
            # headers that carry the last flag get done and no retry, busy or not
            for kind, address in ((TYPE_WRITE, REG_WATCH_CMD), (TYPE_READ, REG_WATCH_STATE),
                                  (TYPE_READ, REG_WATCH_TAG_HI), (TYPE_READ, REG_WATCH_TAG_LO)):
                run.packet([(1, header(kind, address, 0, reserved=run.next_serial()))])
        run.ring_idle(26)
        read_table_data(run)
    run.until(lambda: run.now >= start + 300)
    run.read(REG_DESC_COUNT)
    run.drain()
    run.read(REG_DESC_COUNT)
    read_counters(run)
    drain_reports(run)

    # ring write to the slot that a promotion takes in the same cycles
    for replaced in (1, 0):
        src = pool.fresh()
        intruder = pool.fresh()
        slot = slot_of(src)
        state = (1 << 63) | (replaced << 48) | (3 << 32) | run.model.epoch_count
        table_write(run, slot, intruder, state, command=False)
        align_ring_and_descriptors(run)
        origin = run.now
        for _ in range(8):
            run.send(src, pool.fresh(), 1433)
        # the third descriptor promotes at edge origin + 11; the command lands at origin + 10
        run.ring_idle(7)
        run.write(REG_WATCH_CMD, 2)
        run.drain()
        table_read(run, slot)
        read_counters(run)
        drain_reports(run)

    # ring write with the valid bit clear, then the evicted source again
    evicted = pool.fresh()
    for _ in range(3):
        run.send(evicted, pool.fresh(), 1434)
    run.drain()
    table_write(run, slot_of(evicted), evicted, 0x0000000400000000, command=False)
    align_ring_and_descriptors(run)
    for _ in range(4):
        run.send(evicted, pool.fresh(), 1434)
    run.ring_idle(4)
    run.write(REG_WATCH_CMD, 2)
    run.drain()
    table_read(run, slot_of(evicted))
    drain_reports(run)

    # Ring reads served at the edge of a promotion into their slot and one
    # edge ahead of it, for a source and its complement, so that every tag
    # bit passes through both forwarding entries.
    run.model.trace = True
    seen = set()
    src = pool.fresh()
    for idle in (3, 4, 5):
        for target in (src, ~src & MASK128):
            for _ in range(2):
                run.send(target, pool.fresh(), 1435)
            run.drain()
            clear_slot(run, slot_of(target))
            run.write(REG_WATCH_ADDR, slot_of(target))
            align_ring_and_descriptors(run)
            run.send(target, pool.fresh(), 1435)
            run.ring_idle(idle)
            run.write(REG_WATCH_CMD, 1)
            wait_for_table(run)
            read_table_data(run)
            drain_reports(run)
            served = [edge for edge, text in run.model.events if text.startswith('ring table read')][-1]
            promoted = [edge for edge, text in run.model.events if text.startswith('promote')][-1]
            seen.add(promoted - served)
            run.new_epoch()
            run.drain()
    run.model.trace = False
    if not {0, 1} <= seen:
        raise AssertionError('ring: table reads not served at and ahead of a promotion: %s' % seen)

    # A ring write of a source into another slot gives that source no hit,
    # also while the write is forwarded to its descriptors.
    run.write(REG_THRESHOLD, 0xFFFF)
    src = pool.fresh()
    table_write(run, (slot_of(src) + 1) % 64, src, (1 << 63) | (5 << 32), command=False)
    align_ring_and_descriptors(run)
    for _ in range(16):
        run.send(src, pool.fresh(), 1436)
    run.ring_idle(4)
    run.write(REG_WATCH_CMD, 2)
    run.drain()
    run.write(REG_THRESHOLD, 3)
    drain_reports(run)

    # A descriptor two edges behind a promotion and one behind a ring write,
    # both into its slot, takes the entry of the ring write: a valid entry
    # never replaced after a promotion that replaced, so it promotes, and an
    # invalid entry after a promotion into an empty slot, so it promotes
    # without the replaced bit. Then a ring write that invalidates the entry
    # of a source two edges ahead of its next pair, which misses and
    # promotes again.
    run.write(REG_THRESHOLD, 3)
    epoch_now = run.model.epoch_count
    used = set()
    for replaced in (1, 0):
        first, second, holder = pool.sharing_slot(3, avoid_slots=used)
        slot = slot_of(first)
        used.add(slot)
        if replaced:
            table_write(run, slot, holder, (1 << 63) | (2 << 32) | epoch_now)
            wait_for_table(run)
        for _ in range(2):
            for src in (first, second):
                run.send(src, pool.fresh(), 1437)
                run.gap(3)
        run.drain()
        table_write(run, slot, pool.fresh(), (replaced << 63) | (5 << 32) | epoch_now, command=False)
        align_ring_and_descriptors(run)
        since = run.now
        run.model.trace = True
        run.send(first, pool.fresh(), 1437)
        run.gap(1)
        run.send(second, pool.fresh(), 1437)
        run.ring_idle(6)
        run.write(REG_WATCH_CMD, 2)
        run.drain()
        run.model.trace = False
        expect_slot_events(run, slot, since, [(0, 'promote'), (1, 'ring table write'), (2, 'promote')])
        table_read(run, slot)

    taken = used | set(s for s in range(64) if run.model.watch.valid[s])
    source = pool.distinct_slots(1, avoid_slots=taken)[0]
    slot = slot_of(source)
    for _ in range(3):
        run.send(source, pool.fresh(), 1438)
        run.gap(3)
    run.drain()
    table_write(run, slot, source, (7 << 32) | epoch_now, command=False)
    align_ring_and_descriptors(run)
    since = run.now
    run.model.trace = True
    run.ring_idle(3)
    run.write(REG_WATCH_CMD, 2)
    run.send(source, pool.fresh(), 1438)
    run.drain()
    run.model.trace = False
    expect_slot_events(run, slot, since, [(0, 'ring table write'), (2, 'promote')])
    table_read(run, slot)
    read_counters(run)
    drain_reports(run)

    # Under a threshold that no source meets, a ring write of a source into
    # its own slot is a hit for its descriptor one edge behind, which takes
    # the write from the forwarding. A source that another has since
    # replaced gets no hit from that ring write, with its one new pair under
    # a threshold of 3.
    run.write(REG_THRESHOLD, 0xFFFF)
    taken |= set(s for s in range(64) if run.model.watch.valid[s])
    source = pool.distinct_slots(1, avoid_slots=taken)[0]
    slot = slot_of(source)
    taken.add(slot)
    table_write(run, slot, source, (1 << 63) | (4 << 32) | epoch_now, command=False)
    align_ring_and_descriptors(run)
    since = run.now
    run.model.trace = True
    run.ring_idle(4)
    run.write(REG_WATCH_CMD, 2)
    tag = run.next_tag()
    run.send(source, pool.fresh(), 1439, tag=tag)
    run.drain()
    run.model.trace = False
    # The descriptor is accepted at edge since + 1 and decides at since + 9
    written = [edge - since for edge, text in run.model.events
               if edge >= since and text == 'ring table write slot %d' % slot]
    if written != [8] or not (verdict_of(run, since, tag) >> 22) & 1:
        raise AssertionError('ring: no hit from the forwarded ring write')

    holder, rival = pool.sharing_slot(2, avoid_slots=taken)
    slot = slot_of(holder)
    table_write(run, slot, holder, (1 << 63) | (4 << 32) | epoch_now)
    wait_for_table(run)
    run.write(REG_THRESHOLD, 3)
    for _ in range(3):
        run.send(rival, pool.fresh(), 1439)
        run.gap(3)
    run.drain()
    if entry_count(run.model, slot, rival) is None:
        raise AssertionError('ring: rival not promoted over the written entry')
    start = run.now
    tag = run.next_tag()
    run.send(holder, pool.fresh(), 1439, tag=tag)
    run.drain()
    if (verdict_of(run, start, tag) >> 22) & 1:
        raise AssertionError('ring: replaced source still watched')
    table_read(run, slot)
    read_counters(run)
    drain_reports(run)

    # A table write waits behind eight promotions at consecutive edges, and
    # a WATCH_STATE write lands meanwhile. The table takes the state latched
    # by the command.
    run.write(REG_THRESHOLD, 1)
    taken |= set(s for s in range(64) if run.model.watch.valid[s])
    burst = pool.distinct_slots(9, avoid_slots=taken)
    slot = slot_of(burst.pop())
    latched = (1 << 63) | (6 << 32) | epoch_now
    table_write(run, slot, pool.fresh(), latched, command=False)
    align_ring_and_descriptors(run)
    since = run.now
    run.model.trace = True
    for src in burst:
        run.send(src, pool.fresh(), 1440)
    run.ring_idle(6)
    run.write(REG_WATCH_CMD, 2)
    run.write(REG_WATCH_STATE, (1 << 63) | (7 << 32) | epoch_now)
    run.drain()
    run.model.trace = False
    written = [edge - since for edge, text in run.model.events
               if edge >= since and text == 'ring table write slot %d' % slot]
    if written != [17] or run.model.watch.macro[slot][1] != latched & ((1 << 63) - 1):
        raise AssertionError('ring: table write at %s, not after the burst with the latched state'
                             % written)
    table_read(run, slot)
    read_counters(run)
    drain_reports(run)

    run.write(REG_THRESHOLD, 5)
    run.packet([(1, header(TYPE_READ, REG_THRESHOLD, 0, reserved=run.next_serial()))])
    run.packet([(1, header(TYPE_WRITE, REG_THRESHOLD, 0, reserved=run.next_serial()))])
    run.packet([(0, header(TYPE_WRITE, REG_THRESHOLD, 0, reserved=run.next_serial())), (0, 11), (1, 12)])
    run.read(REG_THRESHOLD)
    run.packet([(0, header(TYPE_WRITE, REG_THRESHOLD, 0, reserved=run.next_serial()))])
    run.ring_idle()
    run.packet([(0, header(TYPE_WRITE, REG_THRESHOLD, 0, reserved=run.next_serial())), (0, 13)])
    run.ring_idle()
    run.packet([(0, header(TYPE_READ, REG_THRESHOLD, 0, reserved=run.next_serial()))])
    run.ring_idle()
    run.read(REG_THRESHOLD)
    run.drain()
    src = pool.fresh()
    for _ in range(5):
        run.send(src, pool.fresh(), 1521)
    run.drain()
    run.packet([(0, header(TYPE_REPORT, 0, 2, reserved=run.next_serial())), (0, 0)])
    run.ring_idle()
    run.packet([(0, header(TYPE_REPORT, 0, 2, reserved=run.next_serial())), (0, 0), (1, 0)])
    run.packet([(1, header(TYPE_REPORT, 0, 2, reserved=run.next_serial()))])
    run.read(REG_STATUS)
    run.report_blank(hop=2)
    run.read(REG_STATUS)
    run.drain()
    read_counters(run)
    run.drain()


# ============================================================================
# core_reset
# ============================================================================
def traffic_source(run, pool, count=40):
    sources = [pool.fresh() for _ in range(count)]
    destinations = [pool.fresh() for _ in range(16)]

    def next_descriptor():
        source = run.random.choice(sources)
        if run.random.random() < 0.5:
            return source, run.random.choice(destinations), 443
        return source, pool.fresh(), 80
    return next_descriptor


def core_reset(run):
    run.power_up()
    run.write(REG_THRESHOLD, 3)
    run.write(REG_EPOCH_LENGTH, 40)
    run.drain()
    pool = HostPool(30000)
    traffic = traffic_source(run, pool)

    # reset in mid-traffic and mid-packet on a ring with no gaps, and a
    # write as the first packet after the boundary that ends the hunt
    ring_origin = run.now
    reset_at = ring_origin + 161
    release_at = reset_at + 7
    if (release_at + 1 - ring_origin) % 4 == 3 or (reset_at - ring_origin) % 4 in (0, 3):
        raise AssertionError('core_reset: reset edges on a packet boundary')
    for index in range(90):
        if ring_origin + 4 * index == release_at + 4:
            run.write(REG_THRESHOLD, 4)
            run.read(REG_THRESHOLD)
        else:
            run.report_blank(hop=1)
    end = ring_origin + 340
    while run.now < end:
        if run.now == reset_at:
            run.core_rst_n = 0
        if run.now == release_at:
            run.core_rst_n = 1
        if not run.descriptors:
            run.send(*traffic())
        run.cycle()
    run.drain_descriptors()
    read_counters(run)
    run.read(REG_THRESHOLD)
    run.read(REG_EPOCH_LENGTH)
    run.drain()

    # reset with the ring idle at release: descriptor and write in the first cycles after
    run.write(REG_THRESHOLD, 3)
    run.drain()
    reset_at = run.now + 30
    release_at = reset_at + 5
    first = release_at + 2
    while run.now < first + 20:
        if run.now == reset_at:
            run.core_rst_n = 0
        if run.now == release_at:
            run.core_rst_n = 1
        if run.now == first + 1:
            run.write(REG_THRESHOLD, 2)
            run.read(REG_THRESHOLD)
            run.read(REG_DESC_COUNT)
        if not run.descriptors and run.now != reset_at - 8:
            run.send(*traffic())
        run.cycle()
    run.drain_descriptors()
    run.drain()
    read_counters(run)

    # reset with a table read pending, records held and seeds pending
    source = pool.fresh()
    for _ in range(3):
        run.send(source, pool.fresh(), 80)
    run.drain()
    run.write(REG_SEED_SOURCE + 1, 0x1234)
    run.write(REG_WATCH_ADDR, 9)
    run.read(REG_STATUS)
    run.drain()
    reset_at = run.now + 30
    release_at = reset_at + 5
    while run.now < release_at + 4:
        if run.now == reset_at - 4:
            run.write(REG_WATCH_CMD, 1)
        if run.now == reset_at:
            run.core_rst_n = 0
        if run.now == release_at:
            run.core_rst_n = 1
        if not run.descriptors and run.now != reset_at - 8:
            run.send(pool.fresh(), pool.fresh(), 80)
        run.cycle()
    run.descriptors.clear()
    for address in (REG_STATUS, REG_WATCH_ADDR, REG_SEED_SOURCE + 1, REG_WATCH_CMD, REG_EPOCH_LENGTH):
        run.read(address)
    run.drain()
    source = pool.fresh()
    for _ in range(64):
        run.send(source, pool.fresh(), 80)
    run.drain()
    drain_reports(run)
    read_counters(run)
    run.drain()

    # Scan mode: the pin resets the core in the cycle in which it is low,
    # without the synchronizer. A packet sent during the reset is lost.
    run.write(REG_THRESHOLD, 3)
    run.drain()
    run.scan_mode = 1
    for hold in (4, 6):
        reset_at = run.now + 40
        release_at = reset_at + hold
        while run.now < release_at + 40:
            if run.now == reset_at - 24:
                run.read(REG_DESC_COUNT)
                run.read(REG_THRESHOLD)
            if run.now == reset_at:
                run.core_rst_n = 0
                run.read(REG_ID)
            if run.now == release_at:
                run.core_rst_n = 1
            if run.now == release_at + 1:
                run.write(REG_THRESHOLD, 2)
                run.read(REG_THRESHOLD)
                run.read(REG_DESC_COUNT)
                read_counters(run)
            if not run.descriptors:
                run.send(*traffic())
            run.cycle()
        run.drain_descriptors()
        run.drain()
        read_counters(run)
        run.drain()

    # back to functional mode, where the synchronizer delays the reset again
    run.scan_mode = 0
    reset_at = run.now + 30
    release_at = reset_at + 4
    while run.now < release_at + 30:
        if run.now == reset_at:
            run.core_rst_n = 0
        if run.now == release_at:
            run.core_rst_n = 1
        if run.now == release_at + 3:
            run.read(REG_THRESHOLD)
        if not run.descriptors and run.now != reset_at - 8:
            run.send(*traffic())
        run.cycle()
    run.drain_descriptors()
    run.drain()
    read_counters(run)
    run.drain()

    # The last pair ahead of a reset tests new after it, with its bits in
    # every bank but one set again by partners. A bank that kept or wrote
    # its word through the reset would show the pair as seen.
    pairs = PairIndex(1 << 45, 8192)
    start = run.now
    tags = []
    for bank in range(DEPTH):
        pair, partners = pairs.false_positive(banks=[b for b in range(DEPTH) if b != bank])
        run.send(*pair)
        run.drain()
        run.core_rst_n = 0
        run.advance(5)
        run.core_rst_n = 1
        run.advance(2)
        for partner in partners.values():
            run.send(*partner)
        tags.append(run.next_tag())
        run.send(*pair, tag=tags[-1])
        run.drain()
    check_new(run, start, tags, 1)
    read_counters(run)
    run.drain()

    # The sketch rows clear at a reset too. A source counted ahead of the
    # reset promotes after it at the threshold, with its minimum from the
    # row under test, whose partner adds 1 there and the others 2 elsewhere.
    sources = SourceIndex(1 << 46, 8192)
    for row in range(DEPTH):
        target, partners = sources.target()
        for _ in range(3):
            run.send(target, pool.fresh(), 81)
        run.drain()
        run.core_rst_n = 0
        run.advance(5)
        run.core_rst_n = 1
        run.advance(3)
        run.write(REG_THRESHOLD, 5)
        run.drain_ring()
        inflate(run, partners, row, pool, 81)
        run.drain_descriptors()
        send_until_promoted(run, target, sources.slots[target], 81, (1,))
        run.drain()
        if check_row_minimum(run, target, row) != 5:
            raise AssertionError('core_reset: row %d target promoted at %s after the reset'
                                 % (row, run.model.promotions[-1][3]))
    drain_reports(run)
    read_counters(run)
    run.drain()

    # A reset whose first reset edge finds the last flit of a packet in the
    # node's stage. That flit is not forwarded, and ring_out_last stays low
    # with ring_out_valid.
    ring_origin = run.now
    for _ in range(12):
        run.report_blank(hop=1)
    reset_at = ring_origin + 22
    release_at = reset_at + 5
    while run.now < release_at + 30:
        if run.now == reset_at:
            run.core_rst_n = 0
        if run.now == release_at:
            run.core_rst_n = 1
        run.cycle()
    run.drain()
    if not run.stimuli[reset_at + 1].ring_last:
        raise AssertionError('core_reset: no last flit in the stage at the reset edge')


# ============================================================================
# ts_reset
# ============================================================================
def ts_reset(run):
    run.power_up()
    run.write(REG_THRESHOLD, 6)
    set_epoch_length(run, 2)
    run.drain()
    pool = HostPool(40000)
    traffic = traffic_source(run, pool, count=12)

    events = []
    for hold, lead in ((40, 60), (47, 66)):
        low_at = run.now + lead
        events.append((low_at, 0))
        events.append((low_at + hold, 1))
        end = low_at + hold + 90
        while run.now < end:
            for when, level in events:
                if when == run.now:
                    run.ts_rst_n = level
                    if level:
                        run.read(REG_EPOCH)
                        run.read(REG_DESC_COUNT)
            if not run.descriptors:
                run.send(*traffic())
            if not run.flits and run.now % 9 == 0:
                run.read(REG_EPOCH)
            run.cycle()
        run.drain_descriptors()
    run.drain()
    read_counters(run)
    drain_reports(run)

    # Scan mode: the ts pin clears the toggle at the next ts_clk edge and
    # lets it run again from the first edge at which it is high.
    run.scan_mode = 1
    for hold, lead in ((30, 20), (33, 40)):
        low_at = run.now + lead
        high_at = low_at + hold
        while run.now < high_at + 60:
            if run.now == low_at:
                run.ts_rst_n = 0
            if run.now == high_at:
                run.ts_rst_n = 1
                run.read(REG_EPOCH)
            if not run.descriptors:
                run.send(*traffic())
            if not run.flits and run.now % 7 == 0:
                run.read(REG_EPOCH)
            run.cycle()
        run.drain_descriptors()
    run.drain()
    run.scan_mode = 0
    for _ in range(8):
        run.read(REG_EPOCH)
        run.ring_idle(6)
    run.drain()
    read_counters(run)
    run.drain()


# ============================================================================
# reports
# ============================================================================
def reports(run):
    run.power_up()
    run.write(REG_THRESHOLD, 1)
    run.drain()
    pool = HostPool(50000)
    sources = pool.distinct_slots(40)

    # consecutive promotions overrun the staging queue
    for src in sources[:10]:
        run.send(src, pool.fresh(), 161)
    run.drain()
    read_counters(run)
    run.drain()

    # promotions three cycles apart fill the FIFO
    for src in sources[10:40]:
        run.send(src, pool.fresh(), 161)
        run.gap(2)
    run.drain()
    read_counters(run)
    run.drain()
    drain_reports(run, hop=6)
    read_counters(run)
    run.drain()

    # two sources in one slot over the threshold and a third elsewhere
    run.write(REG_THRESHOLD, 3)
    run.new_epoch()
    run.drain()
    first, second = pool.sharing_slot(2, avoid_slots=set(slot_of(src) for src in sources))
    third = pool.with_slot((slot_of(first) + 1) % 64)
    for k in range(24):
        run.send(first, pool.fresh(), 514)
        run.send(second, pool.fresh(), 514)
        if k in (6, 7, 8, 15):
            run.send(third, pool.fresh(), 514)
    run.drain()
    read_counters(run)
    drain_reports(run)
    table_read(run, slot_of(first))

    # the next epoch allows one more replacement of that slot
    run.new_epoch()
    run.drain()
    for _ in range(4):
        run.send(first, pool.fresh(), 514)
    for _ in range(4):
        run.send(second, pool.fresh(), 514)
    run.drain()
    read_counters(run)
    drain_reports(run)
    table_read(run, slot_of(first))

    # REPORT_EN off, then PROMOTE_EN off
    run.write(REG_CONTROL, 1)
    run.drain()
    quiet = pool.distinct_slots(3, avoid_slots=(slot_of(first), slot_of(third)))
    for src in quiet[:2]:
        for _ in range(4):
            run.send(src, pool.fresh(), 873)
    run.drain()
    read_counters(run)
    run.write(REG_CONTROL, 2)
    run.drain()
    for _ in range(5):
        run.send(quiet[2], pool.fresh(), 873)
        run.send(quiet[0], pool.fresh(), 873)
    run.drain()
    read_counters(run)
    run.write(REG_CONTROL, 3)
    run.drain()
    run.send(quiet[2], pool.fresh(), 873)
    run.drain()
    drain_reports(run)
    read_counters(run)
    read_watch_table(run)


# ============================================================================
# limits
# ============================================================================
def limits(run):
    run.power_up()
    pool = HostPool(60000)

    # thresholds 0 and 1
    for threshold in (0, 1):
        run.write(REG_THRESHOLD, threshold)
        run.new_epoch()
        run.drain()
        waiting, eager = pool.distinct_slots(2)
        dst = pool.fresh()
        run.write(REG_CONTROL, 2)
        run.drain()
        run.send(waiting, dst, 69)
        run.drain()
        run.write(REG_CONTROL, 3)
        run.drain()
        run.send(waiting, dst, 69)
        run.send(eager, dst, 69)
        run.send(eager, dst, 69)
        run.send(waiting, pool.fresh(), 69)
        run.send(waiting, dst, 69)
        run.drain()
        read_counters(run)
        drain_reports(run)

    # Counter values through the minimum of each row and lane. Each target's
    # other rows stand above the row under test, so that a counter bit of that
    # row shows in the promotion count.
    sources = SourceIndex(1 << 41, 16384)
    run.new_epoch()
    run.drain()
    scans = ((0, 0), (1, 2), (2, 0), (3, 2))
    short_thresholds = (1, 2, 3, 5, 8, 15, 17, 31, 33, 63, 64, 100)
    short_gaps = ((0,), (0, 1, 2), (0, 0, 1), (1,), (2, 0), (0,))
    short = [(row, lane) for row in range(DEPTH) for lane in range(DEPTH) if (row, lane) not in scans]
    for k, (row, lane) in enumerate(short):
        row_minimum(run, sources, row, lane, short_thresholds[k], short_gaps[k % len(short_gaps)],
                    pool, 3000 + k)
    read_counters(run)

    # bursts with gaps through the carries into bits 8 and 9
    for k, (row, lane, threshold, gaps) in enumerate(((3, 3, 255, (2,)), (2, 1, 511, (1,)))):
        run.new_epoch()
        run.drain()
        sources.new_epoch()
        row_minimum(run, sources, row, lane, threshold, gaps, pool, 3500 + k, tag=0x0B00 + k)

    # Long scans, one source each in its own epoch. Their lanes differ in
    # every row, so that the four scans take a counter of every row and lane
    # past 8192.
    for j, (row, lane) in enumerate(scans[:3]):
        lanes = {r: (j + r) % 4 for r in range(DEPTH)}
        run.new_epoch()
        run.drain()
        sources.new_epoch()
        row_minimum(run, sources, row, lane, 8191, (0,), pool, 4000 + j, lanes=lanes, tag=0x0C00 + j)
    read_counters(run)

    # The last scan runs at THRESHOLD 65535, then at an exact threshold
    # written in mid-stream, and on until the filter is full. The entry is
    # cleared in mid-stream near a count of 15000, and the next new pair
    # promotes again and shows the count.
    run.write(REG_THRESHOLD, 0xFFFF)
    run.new_epoch()
    run.drain()
    sources.new_epoch()
    row, lane = scans[3]
    scanner, partners = sources.target({r: (3 + r) % 4 for r in range(DEPTH)})
    slot = sources.slots[scanner]
    inflate(run, partners, row, pool, 6000)
    run.drain()
    base = host6(0x77777, prefix=0x20010DBF)
    first_part = 9000
    total = 20000
    new_before = run.model.new_pair_count
    for k in range(first_part):
        run.send(scanner, base + k, 6000, tag=0x5A5A)
    run.until(lambda: len(run.descriptors) < 40, limit=40000)
    count_now = run.model.new_pair_count - new_before
    target = 12000
    if count_now >= target - 200:
        raise AssertionError('limits: count %d already near the threshold' % count_now)
    run.read(REG_NEW_PAIR_COUNT)
    run.write(REG_THRESHOLD, target)
    cleared = False
    for k in range(first_part, total):
        run.send(scanner, base + k, 6000, tag=0x5A5A)
        if k % 250 == 0:
            run.until(lambda: len(run.descriptors) < 40, limit=40000)
            if not cleared and run.model.new_pair_count - new_before >= 15000:
                table_write(run, slot, 0, 0)
                cleared = True
    run.drain_descriptors()
    run.drain()
    counts = [entry[3][row] for entry in run.model.promotions if entry[2] == scanner]
    if counts[0] != target or len(counts) != 2 or counts[1] < 15000:
        raise AssertionError('limits: scan promoted at %s' % counts)
    check_row_minimum(run, scanner, row)
    read_counters(run)
    drain_reports(run)

    # EPOCH_LENGTH 0 and 1
    for length in (0, 1):
        set_epoch_length(run, length)
        run.drain()
        src = pool.fresh()
        for k in range(90):
            if k % 3 == 0:
                run.send(src, pool.fresh(), 123)
            else:
                run.gap()
            if k % 10 == 0:
                run.read(REG_EPOCH)
            else:
                run.ring_idle()
        run.drain()
        run.read(REG_EPOCH)
        run.drain()
        run.advance(30)
        run.send(src, pool.fresh(), 123)
        run.drain()
        run.read(REG_EPOCH)
        run.read(REG_EPOCH_LENGTH)
    set_epoch_length(run, 1000)
    run.drain()
    read_counters(run)
    read_watch_table(run)


# ============================================================================
# registers
# ============================================================================
def registers(run):
    run.power_up()
    for address in REGISTERS + UNKNOWN:
        run.read(address)
    run.drain()

    # read-write registers
    patterns = ((REG_CONTROL, 0xFFFFFFFFFFFFFFFB), (REG_CONTROL, 0), (REG_CONTROL, 0x2),
                (REG_CONTROL, 0x1), (REG_THRESHOLD, 0xFFFFFFFFFFFF1234), (REG_THRESHOLD, 0xEDCB),
                (REG_EPOCH_LENGTH, 0xFFFFFFFFFFFFFFFF), (REG_EPOCH_LENGTH, 0x5A5A5A5AA5A5A5A5),
                (REG_WATCH_ADDR, MASK64), (REG_WATCH_ADDR, 0x2A),
                (REG_WATCH_TAG_HI, 0xFFFFFFFFFFFFFFFF), (REG_WATCH_TAG_HI, 0x0123456789ABCDEF),
                (REG_WATCH_TAG_LO, 0xAAAAAAAAAAAAAAAA), (REG_WATCH_TAG_LO, 0x5555555555555555),
                (REG_WATCH_STATE, 0xFFFFFFFFFFFFFFFF), (REG_WATCH_STATE, 0x7EDCBA9876543210),
                (REG_WATCH_CMD, 0), (REG_WATCH_CMD, 3))
    for address, value in patterns:
        if address in (REG_CONTROL, REG_EPOCH_LENGTH):
            run.write_clear_of_ticks(address, value)
        else:
            run.write(address, value)
        run.read(address)
    run.read(REG_STATUS)

    # seed shadows
    for unit in range(DEPTH):
        run.write(REG_SEED_PAIR + unit, 0xFFFFFFFFFFFFFFFF ^ (unit << 8))
        run.write(REG_SEED_SOURCE + unit, 0x0000000000000001 << (unit * 16 + 3))
    for address in REGISTERS:
        run.read(address)
    run.drain()

    # Addresses one bit away from a register read as zero while every
    # register holds a value other than its reset value.
    neighbours = sorted(set(address ^ (1 << bit) for address in REGISTERS for bit in range(16))
                        - set(REGISTERS))
    for address in neighbours:
        run.read(address)
    run.drain()

    # read-only registers and unknown addresses ignore writes
    for address in (REG_ID, REG_EPOCH, REG_STATUS) + COUNTERS + UNKNOWN + tuple(neighbours):
        run.write(address, 0xFFFFFFFFFFFFFFFF)
    for address in REGISTERS + UNKNOWN:
        run.read(address)
    run.drain()

    # shadows load at the next mark only
    run.write(REG_CONTROL, 3)
    run.write(REG_THRESHOLD, 2)
    run.epoch_length(1000)
    run.drain()
    pool = HostPool(70000)
    probe = pool.fresh()
    run.send(probe, pool.fresh(), 2049)
    run.send(probe, pool.fresh(), 2049)
    run.drain()
    run.read(REG_STATUS)
    run.new_epoch()
    run.drain()
    run.send(probe, pool.fresh(), 2049)
    run.send(probe, pool.fresh(), 2049)
    run.drain()
    for address in REGISTERS:
        run.read(address)
    drain_reports(run)
    run.drain()

    # reset values again after a core reset
    run.core_rst_n = 0
    run.advance(6)
    run.core_rst_n = 1
    run.advance(4)
    for address in REGISTERS:
        run.read(address)
    run.drain()


# ============================================================================
# unreported
# ============================================================================
UNREPORTED_BIT = 1 << 49
WATCH_VALID    = 1 << 63


def unreported_flags(run, sources):
    flags = []
    for src in sources:
        slot = slot_of(src)
        entry = run.model.watch.macro[slot]
        if not run.model.watch.valid[slot] or entry is None or entry[0] != src:
            raise AssertionError('%s: source not watched at slot %d' % (run.name, slot))
        flags.append((entry[1] >> 49) & 1)
    return flags


def expect_flags(run, sources, flags, where):
    seen = unreported_flags(run, sources)
    if seen != list(flags):
        raise AssertionError('%s: %s: unreported bits %s, planned %s'
                             % (run.name, where, seen, list(flags)))


def prime(run, sources, pool, dport, pairs):
    for _ in range(pairs):
        for src in sources:
            run.send(src, pool.fresh(), dport)
            run.gap(3)
    run.drain()


def promote_together(run, sources, pool, dport):
    # Each source stands one new pair short of THRESHOLD, so that its next
    # pairs, sent back to back, promote at consecutive edges.
    before = len(run.model.promotions)
    for src in sources:
        run.send(src, pool.fresh(), dport)
    run.drain()
    edges = [entry[0] for entry in run.model.promotions[before:]]
    if edges != list(range(edges[0], edges[0] + len(sources))):
        raise AssertionError('%s: promotions at edges %s' % (run.name, edges))


def read_slots(run, sources):
    for src in sources:
        table_read(run, slot_of(src))
    run.drain()


def slot_events(run, slot, since):
    # Table events in one slot from edge since on, as (edges after the
    # first of them, event)
    events = [(edge, text.rsplit(' slot', 1)[0]) for edge, text in run.model.events
              if edge >= since and text.endswith(' slot %d' % slot)]
    first = events[0][0] if events else 0
    return [(edge - first, text) for edge, text in events]


def timed_table_write(run, slot, tag, state, plan, wanted):
    # The data registers are loaded first. plan(run, idle) sends the
    # descriptors and the WATCH_CMD write behind idle ring cycles. The idle
    # count played is the first that gives the wanted events in the slot.
    table_write(run, slot, tag, state, command=False)
    align_ring_and_descriptors(run)
    run.model.trace = True
    for idle in range(24):
        trial = copy.deepcopy(run)
        start = trial.now
        plan(trial, idle)
        trial.drain()
        if slot_events(trial, slot, start) == wanted:
            plan(run, idle)
            run.drain()
            run.model.trace = False
            return
    raise AssertionError('%s: no timing of the table write in slot %d gives %s'
                         % (run.name, slot, wanted))


def unreported(run):
    run.power_up()
    run.write(REG_THRESHOLD, 3)
    run.drain()
    pool = HostPool(90000)
    sources = pool.distinct_slots(11)

    # Three promotions at consecutive edges with the reports drained. The
    # first two fill the staging queue, and the third record is dropped.
    trio = sources[0:3]
    prime(run, trio, pool, 4001, 2)
    drain_reports(run)
    promote_together(run, trio, pool, 4001)
    if run.model.drop_count != 1:
        raise AssertionError('unreported: DROP_COUNT %d after the trio' % run.model.drop_count)
    expect_flags(run, trio, (0, 0, 1), 'trio')
    read_counters(run)
    read_slots(run, trio)
    drain_reports(run)
    read_counters(run)

    # the same with REPORT_EN clear: no record, no drop, every bit set
    quiet = sources[3:6]
    run.write(REG_CONTROL, 1)
    prime(run, quiet, pool, 4002, 2)
    promote_together(run, quiet, pool, 4002)
    expect_flags(run, quiet, (1, 1, 1), 'REPORT_EN clear')
    read_counters(run)
    read_slots(run, quiet)

    # REPORT_EN written between two promotions, set and then cleared
    for control, flags, pair in ((3, (1, 0), sources[6:8]), (1, (0, 1), sources[8:10])):
        prime(run, pair, pool, 4003, 2)
        align_ring_and_descriptors(run)
        for src in pair:
            run.send(src, pool.fresh(), 4003)
        # The pair promotes at edges t+9 and t+10. CONTROL loads at t+9, so
        # only the second promotion sees the new value.
        run.ring_idle(6)
        run.write(REG_CONTROL, control)
        run.drain()
        expect_flags(run, pair, flags, 'REPORT_EN written to %d' % control)
        read_slots(run, pair)
    run.write(REG_CONTROL, 3)
    drain_reports(run)
    read_counters(run)

    # Ring writes store bit 49 as written, and every other reserved bit the
    # other way.
    used = set(slot_of(src) for src in sources)
    slot = min(set(range(64)) - used)
    tag = pool.fresh()
    reserved = ((1 << 63) - 1) ^ ((1 << 49) - 1)
    for state in (UNREPORTED_BIT | (0x12 << 32) | 0x345678,
                  (reserved ^ UNREPORTED_BIT) | (0x4321 << 32) | 0x9,
                  UNREPORTED_BIT,
                  0):
        table_write(run, slot, tag, WATCH_VALID | state)
        wait_for_table(run)
        table_read(run, slot)
    used.add(slot)

    # A second source of a marked slot replaces its entry, and its
    # promotion writes the bit anew, clear with the record staged.
    for marked in (trio[2], quiet[0]):
        rival = pool.with_slot(slot_of(marked))
        prime(run, [rival], pool, 4004, 3)
        expect_flags(run, [rival], (0,), 'rival')
        table_read(run, slot_of(marked))

    # An entry written from the ring, marked and replaced in this epoch,
    # refuses a promotion. In the next epoch the promotion is allowed and
    # clears the mark.
    late = sources[10]
    table_write(run, slot_of(late), pool.fresh(),
                WATCH_VALID | UNREPORTED_BIT | (1 << 48) | (9 << 32) | run.model.epoch_count)
    wait_for_table(run)
    refused = run.model.refused_count
    prime(run, [late], pool, 4005, 3)
    if run.model.refused_count != refused + 1:
        raise AssertionError('unreported: promotion into the written entry not refused')
    table_read(run, slot_of(late))
    run.new_epoch()
    run.drain()
    prime(run, [late], pool, 4005, 3)
    expect_flags(run, [late], (0,), 'promotion in the next epoch')
    table_read(run, slot_of(late))
    drain_reports(run)
    read_counters(run)

    # Ring writes beside promotions into the same slot. A descriptor two
    # edges behind a promotion and one behind a ring write, both into its
    # slot, must take the ring write from forwarding: a valid entry never
    # replaced, after a promotion that replaced, and an invalid entry after
    # a promotion into an empty slot. Then a ring write that invalidates the
    # entry of a source two edges ahead of its next pair, which must then
    # miss and promote again.
    def beside(first, second, dport):
        def plan(trial, idle):
            trial.send(first, pool.fresh(), dport)
            trial.gap(1)
            trial.send(second, pool.fresh(), dport)
            trial.ring_idle(idle)
            trial.write(REG_WATCH_CMD, 2)
        return plan

    epoch_now = run.model.epoch_count
    for replaced in (True, False):
        first, second, holder = pool.sharing_slot(3, avoid_slots=used)
        slot = slot_of(first)
        used.add(slot)
        if replaced:
            table_write(run, slot, holder, WATCH_VALID | (2 << 32) | epoch_now)
            wait_for_table(run)
            written = WATCH_VALID | UNREPORTED_BIT | (5 << 32) | epoch_now
        else:
            written = UNREPORTED_BIT | (5 << 32) | epoch_now
        prime(run, [first, second], pool, 4007, 2)
        timed_table_write(run, slot, pool.fresh(), written, beside(first, second, 4007),
                          [(0, 'promote'), (1, 'ring table write'), (2, 'promote')])
        expect_flags(run, [second], (0,), 'promotion beside a ring write')
        table_read(run, slot)

    def behind(source, dport):
        def plan(trial, idle):
            trial.ring_idle(idle)
            trial.write(REG_WATCH_CMD, 2)
            trial.send(source, pool.fresh(), dport)
        return plan

    source = pool.distinct_slots(1, avoid_slots=used)[0]
    slot = slot_of(source)
    used.add(slot)
    prime(run, [source], pool, 4010, 3)
    timed_table_write(run, slot, source, UNREPORTED_BIT | (7 << 32) | epoch_now,
                      behind(source, 4010), [(0, 'ring table write'), (2, 'promote')])
    expect_flags(run, [source], (0,), 'promotion behind an invalidating ring write')
    table_read(run, slot)
    drain_reports(run)
    read_counters(run)

    # Promotions four cycles apart with no blank report packets never fill
    # the staging queue, so the later records are dropped for the 21 held.
    run.write(REG_THRESHOLD, 1)
    run.drain()
    spaced = pool.distinct_slots(25, avoid_slots=used)
    drops = run.model.drop_count
    prime(run, spaced, pool, 4006, 1)
    dropped = run.model.drop_count - drops
    if run.model.held != 21 or dropped < 2:
        raise AssertionError('unreported: %d records held, %d dropped' % (run.model.held, dropped))
    expect_flags(run, spaced, [0] * (len(spaced) - dropped) + [1] * dropped, 'records held')
    read_counters(run)
    read_watch_table(run)

    # Core reset in mid-traffic, with records held and REPORT_EN clear. The
    # descriptor of the first cycle after it promotes and is reported, and
    # the two behind it fill the staging queue again.
    run.write(REG_CONTROL, 1)
    run.drain()
    after = pool.distinct_slots(3)
    reset_at = run.now + 40
    release_at = reset_at + 5
    first = release_at + 2
    while run.now < first + 3:
        if run.now == reset_at:
            run.core_rst_n = 0
        if run.now == release_at:
            run.core_rst_n = 1
        if run.now == first:
            run.descriptors.clear()
            for src in after:
                run.send(src, pool.fresh(), 4009)
        elif run.now == first + 1:
            run.write(REG_THRESHOLD, 1)
            read_counters(run)
        elif not run.descriptors and run.now < reset_at + 3:
            run.send(pool.fresh(), pool.fresh(), 4008)
        run.cycle()
    run.drain()
    expect_flags(run, after, (0, 0, 1), 'after the core reset')
    read_counters(run)
    read_watch_table(run)
    drain_reports(run)
    read_counters(run)
    run.drain()


# ============================================================================
# table_write
# ============================================================================
SWEEP_LENGTH = 640
TARGET_SLOT  = 5
SEED_LOADS   = ((18, 0x1111222233334444), (19, 0x5555666677778888))


def slot_sweep(pool, count):
    # Fresh sources in slots 0, 1, 2 and on in turn, so that every pair is
    # new, never hits its entry and promotes.
    waiting = {}
    sources = []
    while len(sources) < count:
        slot = len(sources) % 64
        while not waiting.get(slot):
            host = pool.fresh()
            waiting.setdefault(slot_of(host), []).append(host)
        sources.append(waiting[slot].pop(0))
    return sources


def commands_under_load(run, lead, tag):
    run.ring_idle(lead)
    table_write(run, TARGET_SLOT, tag, WATCH_VALID)
    run.read(REG_STATUS)
    run.read(REG_WATCH_CMD)
    wait_for_table(run)
    run.read(REG_STATUS)
    table_read(run, TARGET_SLOT)
    model = run.model
    entry = ((model.watch_tag_hi << 64) | model.watch_tag_lo, model.watch_state)
    run.read(REG_STATUS)
    table_write(run, TARGET_SLOT, 0, 0)
    run.read(REG_STATUS)
    wait_for_table(run)
    run.read(REG_STATUS)
    run.drain_ring()
    return entry


def check_table_commands(run, since):
    # Each command takes the slot of cycle c+16 and no other. The writes land
    # at c+25, so every edge up to there decided a promotion, and the read is
    # served at c+23.
    gaps = [n for n in range(since, run.now) if not run.expected[n][1].desc_ready]
    served = [(edge, text) for edge, text in run.model.events
              if edge >= since and text.startswith('ring table')]
    if len(gaps) != 3:
        return False
    wanted = [(gaps[0] + 9, 'ring table write slot %d' % TARGET_SLOT),
              (gaps[1] + 7, 'ring table read slot %d' % TARGET_SLOT),
              (gaps[2] + 9, 'ring table write slot %d' % TARGET_SLOT)]
    return served == wanted


def write_during_seed_load(run, lead, idle, tag, seed):
    table_write(run, TARGET_SLOT, tag, WATCH_VALID, command=False)
    run.ring_idle(lead)
    command_edge = run.ring_start() + 3
    run.write(REG_WATCH_CMD, 2)
    run.ring_idle(idle)
    run.write(REG_SEED_SOURCE + 1, seed)
    run.read(REG_STATUS)
    wait_for_table(run)
    status = run.model.status()
    run.read(REG_STATUS)
    table_read(run, TARGET_SLOT)
    model = run.model
    entry = ((model.watch_tag_hi << 64) | model.watch_tag_lo, model.watch_state)
    served = model.last_command.kind == 'read' and model.last_command.served is not None
    run.read(REG_STATUS)
    run.drain_ring()
    return command_edge, status, entry, served


def seed_load_fault(run, offset, command_edge, status, entry, served):
    # Counted from c, the write must wait on promotions at every edge up to
    # c+24, take the one ready gap at c+16 and land at c+25, where the flush
    # of the mark at c+offset drops it. The slot then reads back empty.
    events = [(edge - command_edge, text) for edge, text in run.model.events
              if edge > command_edge]
    flushes = [edge for edge, text in events if text == 'marked descriptor with flush'][:1]
    writes = [edge for edge, text in events if text.startswith('ring table write')]
    gaps = [n - command_edge for n in range(command_edge, command_edge + 26)
            if not run.expected[n][1].desc_ready]
    promoted = sorted(edge - command_edge for edge, _, _, _ in run.model.promotions
                      if command_edge < edge <= command_edge + 25)
    if flushes != [offset] or writes != [25] or gaps != [16]:
        return 'flush at c+%s, write at c+%s, ready gaps at c+%s' % (flushes, writes, gaps)
    if writes[0] - flushes[0] not in (6, 7):
        return 'the flush of c+%d does not drop the write of c+25' % offset
    if promoted != list(range(1, 25)):
        return 'promotions at c+%s' % promoted
    if status & 3 or entry != (0, 0) or not served:
        return 'STATUS %#x, slot %d reads %s after the flush' % (status, TARGET_SLOT, entry)
    return None


def mark_possible(run, command_edge, offset):
    # A mark at c+offset needs an epoch change at c+offset-1, or at c+16 for
    # c+18, since no descriptor is accepted at c+17. Leads that place no tick
    # there are skipped without a trial.
    ticks = [edge - command_edge for edge in range(command_edge + 16, command_edge + offset)
             if edge in run.ticks]
    return bool(ticks) and max(ticks[-1] + 1, 18) == offset


def writes_during_seed_load(run, pool):
    # A seed write behind a pending table write makes the marked descriptor
    # of c+18 or c+19 a flush, which drops the write at c+25. At c+18 the
    # promotion of c+24 is dropped as well but still holds off the write.
    base = pool.fresh() & ~0xFFFFFFFF
    for index, src in enumerate(slot_sweep(pool, SWEEP_LENGTH)):
        run.send(src, base + index, 4200)
    run.model.trace = True

    for offset, seed in SEED_LOADS:
        tag = pool.fresh()
        found = None
        for lead in range(128):
            if not mark_possible(run, run.ring_start() + 8 + lead + 3, offset):
                continue
            for idle in range(16):
                trial = copy.deepcopy(run)
                outcome = write_during_seed_load(trial, lead, idle, tag, seed)
                if seed_load_fault(trial, offset, *outcome) is None:
                    found = (lead, idle)
                    break
            if found:
                break
        else:
            raise AssertionError('%s: no lead gives a flush at c+%d and an empty slot'
                                 % (run.name, offset))
        outcome = write_during_seed_load(run, found[0], found[1], tag, seed)
        fault = seed_load_fault(run, offset, *outcome)
        if fault:
            raise AssertionError('%s: %s' % (run.name, fault))

    # The parser holds a descriptor that is not accepted, so the queue is
    # cut only behind an accepting cycle.
    run.until(lambda: run.expected[-1][1].desc_ready)
    run.model.trace = False
    run.descriptors.clear()
    run.drain()
    read_counters(run)
    run.drain()


def parser_holds(run):
    for n in range(run.now - 1):
        stimulus, following = run.stimuli[n], run.stimuli[n + 1]
        if (stimulus.desc_valid and not run.expected[n][1].desc_ready and stimulus.core_rst_n
                and (not following.desc_valid
                     or (following.src, following.dst, following.dport, following.tag)
                     != (stimulus.src, stimulus.dst, stimulus.dport, stimulus.tag))):
            raise AssertionError('%s: descriptor of cycle %d not held' % (run.name, n))


def table_write_bound(run):
    run.power_up()
    run.write(REG_THRESHOLD, 1)
    set_epoch_length(run, 1, control=1)
    run.drain()
    pool = HostPool(110000)
    tag = pool.fresh()
    base = pool.fresh() & ~0xFFFFFFFF

    # A new pair in every cycle promotes at every edge. The epoch changes at
    # every tick, so an entry replaced one sweep earlier never refuses.
    start = run.now
    for index, src in enumerate(slot_sweep(pool, SWEEP_LENGTH)):
        run.send(src, base + index, 4200)
    run.model.trace = True

    # The lead is the first from 300 on at which the read comes back before
    # the sweep promotes into the slot again.
    for lead in range(300, 364):
        trial = copy.deepcopy(run)
        entry = commands_under_load(trial, lead, tag)
        if entry == (tag, WATCH_VALID) and check_table_commands(trial, start):
            break
    else:
        raise AssertionError('%s: no lead gives the read-back of the written entry' % run.name)
    commands_under_load(run, lead, tag)
    if not check_table_commands(run, start):
        raise AssertionError('%s: table commands off their edges' % run.name)
    promoted = set(edge for edge, _, _, _ in run.model.promotions)
    missed = [edge for edge in range(start + 9, run.model.cycle + 1) if edge not in promoted]
    if len(missed) != 3:
        raise AssertionError('%s: no promotion at edges %s' % (run.name, missed))
    if not run.descriptors:
        raise AssertionError('%s: the sweep ends before the commands' % run.name)
    run.model.trace = False

    run.descriptors.clear()
    run.drain()
    read_counters(run)
    run.drain()

    writes_during_seed_load(run, pool)
    parser_holds(run)


# ============================================================================
# Main
# ============================================================================
SCENARIOS = (('workload', workload), ('hazards', hazards), ('epoch', epoch), ('seeds', seeds),
             ('ring', ring), ('core_reset', core_reset), ('ts_reset', ts_reset),
             ('reports', reports), ('limits', limits), ('registers', registers),
             ('unreported', unreported), ('table_write', table_write_bound))


def main(selected):
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for index, (name, scenario) in enumerate(SCENARIOS):
        if selected and name not in selected:
            continue
        started = time.time()
        run = Run(name, seed=index + 1)
        scenario(run)
        run.write_files(CASES)
        total += run.now
        model = run.model
        print('%-11s %7d cycles  %6d descriptors  %5.1f s  final PROMOTE %d REFUSED %d DROP %d'
              % (name, run.now, run.accepted, time.time() - started, model.promote_count,
                 model.refused_count, model.drop_count))
    print('total       %7d cycles' % total)
    if total > CYCLE_CAP:
        raise SystemExit('total cycles over %d' % CYCLE_CAP)


if __name__ == '__main__':
    main(sys.argv[1:])
