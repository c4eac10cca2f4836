# ============================================================================
# davos_ssd_model.py  Cycle model of the DAVOS-SSD block
# ============================================================================

from hash_unit import HashBank, pair_seed_reset, source_seed_reset, watch_slot, MASK64

DEPTH   = 4
LATENCY = 9
MASK32  = (1 << 32) - 1
MASK63  = (1 << 63) - 1

# ============================================================================
# Register map
# ============================================================================
ID_VALUE = 0x55D00100 + DEPTH

REG_ID             = 0x0000
REG_CONTROL        = 0x0001
REG_THRESHOLD      = 0x0002
REG_EPOCH_LENGTH   = 0x0003
REG_EPOCH          = 0x0004
REG_STATUS         = 0x0005
REG_SEED_PAIR      = 0x0010
REG_SEED_SOURCE    = 0x0018
REG_DESC_COUNT     = 0x0020
REG_NEW_PAIR_COUNT = 0x0021
REG_PROMOTE_COUNT  = 0x0022
REG_REFUSED_COUNT  = 0x0023
REG_DROP_COUNT     = 0x0024
REG_WATCH_ADDR     = 0x0030
REG_WATCH_CMD      = 0x0031
REG_WATCH_TAG_HI   = 0x0032
REG_WATCH_TAG_LO   = 0x0033
REG_WATCH_STATE    = 0x0034

WATCH_DATA_REGS = (REG_WATCH_TAG_HI, REG_WATCH_TAG_LO, REG_WATCH_STATE)

RESET_THRESHOLD    = 64
RESET_EPOCH_LENGTH = 15625000

TYPE_READ   = 1
TYPE_WRITE  = 2
TYPE_REPORT = 3

DONE_BIT  = 1 << 55
RETRY_BIT = 1 << 54

FIFO_WORDS      = 64
STAGING_RECORDS = 2
HELD_RECORDS    = 21

SCRAMBLED = object()


# scan_mode is driven by the bench from stimulus flag bit 366 (scan_en stays
# 0). In scan mode each reset pin acts without its synchronizer.
class Stimulus:
    __slots__ = ('core_rst_n', 'ts_rst_n', 'desc_valid', 'src', 'dst', 'dport', 'tag',
                 'ring_valid', 'ring_last', 'ring_data', 'scan_mode')

    def __init__(self, core_rst_n=1, ts_rst_n=1, desc_valid=0, src=0, dst=0, dport=0, tag=0,
                 ring_valid=0, ring_last=0, ring_data=0, scan_mode=0):
        self.core_rst_n = core_rst_n
        self.ts_rst_n = ts_rst_n
        self.scan_mode = scan_mode
        self.desc_valid = desc_valid
        self.src = src
        self.dst = dst
        self.dport = dport
        self.tag = tag
        self.ring_valid = ring_valid
        self.ring_last = ring_last
        self.ring_data = ring_data


class Outputs:
    __slots__ = ('desc_ready', 'verdict_valid', 'verdict_data', 'ring_valid', 'ring_last', 'ring_data')

    def __init__(self, desc_ready, verdict_valid, verdict_data, ring_valid, ring_last, ring_data):
        self.desc_ready = desc_ready
        self.verdict_valid = verdict_valid
        self.verdict_data = verdict_data
        self.ring_valid = ring_valid
        self.ring_last = ring_last
        self.ring_data = ring_data

    def key(self):
        return (self.desc_ready, self.verdict_valid, self.verdict_data,
                self.ring_valid, self.ring_last, self.ring_data)


# ============================================================================
# Read-modify-write table with valid flops and two-write forwarding
# ============================================================================
class ReadModifyWrite:
    def __init__(self, words):
        self.words = words
        self.macro = [None] * words
        self.valid = [False] * words
        self.writes = {}
        self.dropped = set()

    def reset(self):
        self.valid = [False] * self.words
        self.writes = {}
        self.dropped = set()

    def select(self, read_edge, address, read_data, valid_sampled, zero):
        for edge in (read_edge + 1, read_edge):
            write = self.writes.get(edge)
            if write is not None and write[0] == address:
                return write[1], write[2]
        if valid_sampled:
            if read_data is SCRAMBLED or read_data is None:
                raise AssertionError('unusable macro read selected at address %d' % address)
            return read_data, True
        return zero, False

    def edge(self, edge, clear, read_address, write):
        if clear:
            self.valid = [False] * self.words
            self.dropped.add(edge)
            self.dropped.add(edge + 1)
        if write is not None and edge in self.dropped:
            write = None
        result = None
        if read_address is not None:
            if write is not None and write[0] == read_address:
                data = SCRAMBLED
            else:
                data = self.macro[read_address]
            result = (data, self.valid[read_address])
        if write is not None:
            address, word, valid = write
            self.macro[address] = word
            self.valid[address] = valid
            self.writes[edge] = write
        self.writes.pop(edge - 2, None)
        self.dropped.discard(edge - 1)
        return result


class Descriptor:
    __slots__ = ('accept_edge', 'src', 'dst', 'dport', 'tag', 'mark', 'flush',
                 'pair_hashes', 'source_hashes', 'slot',
                 'filter_reads', 'sketch_reads', 'watch_read',
                 'new', 'counters', 'minimum', 'epoch', 'verdict')

    def __init__(self, accept_edge, stimulus, mark, flush, pair_hashes, source_hashes):
        self.accept_edge = accept_edge
        self.src = stimulus.src
        self.dst = stimulus.dst
        self.dport = stimulus.dport
        self.tag = stimulus.tag
        self.mark = mark
        self.flush = flush
        self.pair_hashes = pair_hashes
        self.source_hashes = source_hashes
        self.slot = watch_slot(source_hashes[0])
        self.filter_reads = None
        self.sketch_reads = None
        self.watch_read = None
        self.new = 0
        self.counters = None
        self.minimum = 0
        self.epoch = 0
        self.verdict = 0


class Packet:
    __slots__ = ('kind', 'address', 'value', 'record')

    def __init__(self):
        self.kind = None
        self.address = 0
        self.value = 0
        self.record = None


class WatchCommand:
    __slots__ = ('kind', 'edge', 'slot', 'tag', 'state', 'served', 'result')

    def __init__(self, kind, edge, slot, tag=0, state=0):
        self.kind = kind
        self.edge = edge
        self.slot = slot
        self.tag = tag
        self.state = state
        self.served = None
        self.result = None


# ============================================================================
# Block
# ============================================================================
class Block:
    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.hashes = HashBank(depth)
        self.cycle = -1
        self.hazards = []
        self.events = []
        self.promotions = []
        self.trace = False

        self.ts_sync = [0, 0]
        self.toggle = 0
        self.tick_sync = [0, 0]
        self.tick_previous = 0
        self.reset_sync = [0, 0]
        self.previous_stimulus = None
        self.core_scan_mode = 0
        self.ts_scan_mode = 0

        self.filter = [ReadModifyWrite(128) for _ in range(depth)]
        self.sketch = [ReadModifyWrite(128) for _ in range(depth)]
        self.watch = ReadModifyWrite(64)
        self.fifo = [None] * FIFO_WORDS

        self.reset_core()
        self.update_outputs()
        self.observe(0, 0)

    # ------------------------------------------------------------------------
    # Core reset state
    # ------------------------------------------------------------------------
    def reset_core(self):
        for unit in self.filter + self.sketch + [self.watch]:
            unit.reset()
        self.inflight = {}
        self.accept_edges = set()
        self.verdict_register = None

        self.promote_enable = 1
        self.report_enable = 1
        self.threshold = RESET_THRESHOLD
        self.epoch_length = RESET_EPOCH_LENGTH
        self.epoch_count = 0
        self.timer_count = 0
        self.epoch_pending = 0
        self.seed_shadow = ([pair_seed_reset(u) for u in range(self.depth)] +
                            [source_seed_reset(u) for u in range(self.depth)])
        self.seed_active = list(self.seed_shadow)
        self.seed_pending = 0
        self.desc_count = 0
        self.new_pair_count = 0
        self.promote_count = 0
        self.refused_count = 0
        self.drop_count = 0
        self.watch_addr = 0
        self.watch_tag_hi = 0
        self.watch_tag_lo = 0
        self.watch_state = 0
        self.watch_busy = 0
        self.command = None
        self.last_command = None

        self.staging = []
        self.staging_word = 0
        self.fifo_write = 0
        self.fifo_read = 0
        self.fifo_complete = 0
        self.fifo_written_at = [None] * FIFO_WORDS
        self.held = 0
        self.loader = None
        self.head = None

        self.node_synced = False
        self.node_boundary = False
        self.node_stage = None
        self.node_out = None
        self.node_packet = None
        self.node_position = 0
        self.node_hunt_start = True

    # Meetings whose order the specification leaves open are recorded here,
    # and the generator refuses a run that contains one.
    def hazard(self, edge, text):
        self.hazards.append((edge, text))

    def note(self, edge, text):
        if self.trace:
            self.events.append((edge, text))

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    def status(self):
        return self.seed_pending | (self.watch_busy << 1) | ((self.head is not None) << 2)

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.promote_enable | (self.report_enable << 1)
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_EPOCH_LENGTH:
            return self.epoch_length
        if address == REG_EPOCH:
            return self.epoch_count & MASK32
        if address == REG_STATUS:
            return self.status()
        if REG_SEED_PAIR <= address < REG_SEED_PAIR + self.depth:
            return self.seed_shadow[address - REG_SEED_PAIR]
        if REG_SEED_SOURCE <= address < REG_SEED_SOURCE + self.depth:
            return self.seed_shadow[self.depth + address - REG_SEED_SOURCE]
        if address == REG_DESC_COUNT:
            return self.desc_count & MASK32
        if address == REG_NEW_PAIR_COUNT:
            return self.new_pair_count & MASK32
        if address == REG_PROMOTE_COUNT:
            return self.promote_count & MASK32
        if address == REG_REFUSED_COUNT:
            return self.refused_count & MASK32
        if address == REG_DROP_COUNT:
            return self.drop_count & MASK32
        if address == REG_WATCH_ADDR:
            return self.watch_addr
        if address == REG_WATCH_CMD:
            return self.watch_busy
        if address == REG_WATCH_TAG_HI:
            return self.watch_tag_hi
        if address == REG_WATCH_TAG_LO:
            return self.watch_tag_lo
        if address == REG_WATCH_STATE:
            return self.watch_state
        return 0

    def seed_index(self, address):
        if REG_SEED_PAIR <= address < REG_SEED_PAIR + self.depth:
            return address - REG_SEED_PAIR
        if REG_SEED_SOURCE <= address < REG_SEED_SOURCE + self.depth:
            return self.depth + address - REG_SEED_SOURCE
        return None

    def apply_register_write(self, edge, address, data):
        if address == REG_CONTROL:
            self.promote_enable = data & 1
            self.report_enable = (data >> 1) & 1
        elif address == REG_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == REG_EPOCH_LENGTH:
            self.epoch_length = data & MASK32
        elif self.seed_index(address) is not None:
            self.seed_shadow[self.seed_index(address)] = data
        elif address == REG_WATCH_ADDR:
            self.watch_addr = data & 0x3F
        elif address == REG_WATCH_CMD:
            if data == 1:
                self.command = WatchCommand('read', edge, self.watch_addr)
                self.last_command = self.command
                self.watch_busy = 1
            elif data == 2:
                self.command = WatchCommand('write', edge, self.watch_addr,
                                            (self.watch_tag_hi << 64) | self.watch_tag_lo,
                                            self.watch_state)
                self.last_command = self.command
                self.watch_busy = 1
        elif address == REG_WATCH_TAG_HI:
            self.watch_tag_hi = data
        elif address == REG_WATCH_TAG_LO:
            self.watch_tag_lo = data
        elif address == REG_WATCH_STATE:
            self.watch_state = data

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------
    def step(self, stimulus):
        self.observe(stimulus.scan_mode, stimulus.core_rst_n)
        cycle = self.cycle
        if cycle >= 0:
            base = (4 * cycle) // 27
            for k in (base, base + 1):
                if (27 * k) // 4 == cycle:
                    # An edge 100 ps after a core edge comes before the drive
                    # at 200 ps, so it still sees the previous cycle's level.
                    if (27 * k) % 4 == 0 and self.previous_stimulus is not None:
                        level = self.previous_stimulus.ts_rst_n
                        scan_mode = self.previous_stimulus.scan_mode
                    else:
                        level = stimulus.ts_rst_n
                        scan_mode = stimulus.scan_mode
                    self.ts_edge(level, scan_mode)
        self.core_edge(stimulus)
        self.previous_stimulus = stimulus

    def ts_edge(self, level, scan_mode):
        if scan_mode != self.ts_scan_mode and (level == 0) != (self.ts_sync[1] == 0):
            self.hazard(self.cycle, 'scan_mode changes while the ts reset pin and synchronizer differ')
        self.ts_scan_mode = scan_mode
        in_reset = (level == 0) if scan_mode else (self.ts_sync[1] == 0)
        toggle = 0 if in_reset else self.toggle ^ 1
        self.ts_sync = [level, self.ts_sync[0]]
        self.toggle = toggle

    def core_edge(self, stimulus):
        edge = self.cycle + 1
        in_reset = self.core_in_reset(stimulus.scan_mode, stimulus.core_rst_n)
        tick = self.tick_sync[1] ^ self.tick_previous
        self.tick_previous = self.tick_sync[1]
        self.tick_sync = [self.toggle, self.tick_sync[0]]
        self.reset_sync = [stimulus.core_rst_n, self.reset_sync[0]]
        if in_reset:
            self.reset_core()
        else:
            self.ordinary_edge(edge, stimulus, tick)
        self.cycle = edge
        self.update_outputs()

    # In scan mode the pin drives the core reset directly, so a low pin holds
    # the domain in reset in the same cycle.
    def core_in_reset(self, scan_mode, core_rst_n):
        if scan_mode:
            return core_rst_n == 0
        return self.reset_sync[1] == 0

    def update_outputs(self):
        # A table command still pending in cycle c+15 takes the descriptor
        # slot of cycle c+16. The write's test is its pending flop alone, so
        # a write that lands at edge c+16 takes the slot too.
        command = self.last_command
        self.slot_taken = False
        if command is not None and self.cycle == command.edge + 16:
            if command.kind == 'read':
                self.slot_taken = command.served is None
            else:
                self.slot_taken = command.served is None or command.served == self.cycle
        self.observed = None

    # desc_ready is gated by the reset of the cycle, the synchronized one in
    # functional mode and the pin in scan mode. The verdict and ring outputs
    # are registers, so the first cycle in reset still shows what its edge
    # presented, and they clear at the next edge.
    def observe(self, scan_mode, core_rst_n):
        if self.observed == (scan_mode, core_rst_n):
            return self.outputs
        if self.observed is None and scan_mode != self.core_scan_mode:
            if (core_rst_n == 0) != (self.reset_sync[1] == 0):
                self.hazard(self.cycle, 'scan_mode changes while the core reset pin and synchronizer differ')
        self.core_scan_mode = scan_mode
        self.observed = (scan_mode, core_rst_n)
        in_reset = self.core_in_reset(scan_mode, core_rst_n)
        ready = 0 if (in_reset or self.slot_taken) else 1
        verdict = self.verdict_register
        ring = self.node_out
        self.outputs = Outputs(ready,
                               0 if verdict is None else 1,
                               0 if verdict is None else verdict,
                               0 if ring is None else 1,
                               0 if ring is None else ring[0],
                               0 if ring is None else ring[1])
        return self.outputs

    # ------------------------------------------------------------------------
    # Ordinary core edge
    # ------------------------------------------------------------------------
    def ordinary_edge(self, edge, stimulus, tick):
        accept = 1 if (stimulus.desc_valid and self.outputs.desc_ready) else 0

        # ring node first, while every register still holds its cycle value
        register_write, head_leaves = self.node_edge(edge, stimulus)
        written = register_write[0] if register_write is not None else None
        new_epoch_write = written == REG_CONTROL and (register_write[1] >> 2) & 1

        # epoch timer
        change = 1 if new_epoch_write else 0
        if tick:
            self.note(edge, 'tick')
            if new_epoch_write:
                self.hazard(edge, 'tick at the edge of a NEW_EPOCH write')
            if written == REG_EPOCH_LENGTH:
                self.hazard(edge, 'tick at the edge of an EPOCH_LENGTH write')
            if self.epoch_length <= 1:
                change = 1
                self.timer_count = 0
            else:
                if self.timer_count + 1 > self.epoch_length:
                    self.hazard(edge, 'tick with the timer count past EPOCH_LENGTH')
                if self.timer_count + 1 >= self.epoch_length:
                    change = 1
                    self.timer_count = 0
                else:
                    self.timer_count = (self.timer_count + 1) & MASK32
        if new_epoch_write:
            self.timer_count = 0
        if change:
            self.note(edge, 'epoch change')
        mark = 1 if (accept and self.epoch_pending) else 0
        self.epoch_pending = 1 if (change or (self.epoch_pending and not accept)) else 0

        # seed load with a marked descriptor
        flush = 1 if (mark and self.seed_pending) else 0
        if flush:
            self.seed_active = list(self.seed_shadow)
            self.note(edge, 'seed load')
        seed_write = self.seed_index(written) is not None if written is not None else False
        self.seed_pending = 1 if (seed_write or (self.seed_pending and not flush)) else 0

        inflight = self.inflight
        d2 = inflight.get(edge - 2)
        d4 = inflight.get(edge - 4)
        d6 = inflight.get(edge - 6)
        d7 = inflight.get(edge - 7)
        d8 = inflight.get(edge - 8)
        d9 = inflight.get(edge - 9)

        # filter banks, write of a-4 and read of a-2
        for b in range(self.depth):
            write = None
            if d4 is not None:
                index = d4.pair_hashes[b]
                address = index >> 6
                bit = index & 63
                read_data, valid = d4.filter_reads[b]
                word, _ = self.filter[b].select(edge - 2, address, read_data, valid, 0)
                if not (word >> bit) & 1:
                    d4.new = 1
                    write = (address, word | (1 << bit), True)
            clear = d2 is not None and d2.mark
            read_address = (d2.pair_hashes[b] >> 6) if d2 is not None else None
            result = self.filter[b].edge(edge, clear, read_address, write)
            if d2 is not None:
                if d2.filter_reads is None:
                    d2.filter_reads = []
                d2.filter_reads.append(result)

        # sketch rows, write of a-6 and read of a-4
        for b in range(self.depth):
            write = None
            if d6 is not None:
                index = d6.source_hashes[b]
                address = (index >> 2) & 0x7F
                lane = index & 3
                read_data, valid = d6.sketch_reads[b]
                word, _ = self.sketch[b].select(edge - 2, address, read_data, valid, 0)
                counter = (word >> (16 * lane)) & 0xFFFF
                if d6.new:
                    counter = min(counter + 1, 0xFFFF)
                    word = (word & ~(0xFFFF << (16 * lane))) | (counter << (16 * lane))
                    write = (address, word, True)
                if d6.counters is None:
                    d6.counters = []
                d6.counters.append(counter)
            clear = d4 is not None and d4.mark
            read_address = ((d4.source_hashes[b] >> 2) & 0x7F) if d4 is not None else None
            result = self.sketch[b].edge(edge, clear, read_address, write)
            if d4 is not None:
                if d4.sketch_reads is None:
                    d4.sketch_reads = []
                d4.sketch_reads.append(result)
        if d6 is not None:
            d6.minimum = min(d6.counters)

        # promotion decision of a-8
        promote = 0
        refused = 0
        record = None
        watch_write = None
        if d8 is not None:
            d8.epoch = self.epoch_count & MASK32
            read_data, valid = d8.watch_read
            (tag, state), entry_valid = self.watch.select(edge - 2, d8.slot, read_data, valid, (0, 0))
            hit = entry_valid and tag == d8.src
            eligible = self.promote_enable and d8.new and d8.minimum >= self.threshold and not hit
            replaced = (state >> 48) & 1
            allowed = (not entry_valid) or (not replaced) or ((state & MASK32) != d8.epoch)
            if eligible and allowed:
                promote = 1
                state_word = d8.epoch | (d8.minimum << 32) | ((1 if entry_valid else 0) << 48)
                unreported = 1 if (not self.report_enable or self.record_blocked()) else 0
                watch_write = (d8.slot, (d8.src, state_word | (unreported << 49)), True)
                if self.report_enable:
                    record = ((d8.slot << 58) | state_word, d8.src >> 64, d8.src & MASK64)
                self.promotions.append((edge, d8.slot, d8.src, tuple(d8.counters)))
                self.note(edge, 'promote slot %d' % d8.slot)
            elif eligible:
                refused = 1
                self.note(edge, 'refuse slot %d' % d8.slot)
            d8.verdict = (d8.tag | (d8.slot << 16) | ((1 if (hit or promote) else 0) << 22)
                          | (d8.new << 23))

        # ring access to the watch table
        command = self.command
        ring_read_slot = None
        if command is not None and command.edge < edge:
            if command.kind == 'write' and command.served is None:
                if not promote:
                    watch_write = (command.slot, (command.tag, command.state & MASK63),
                                   bool(command.state >> 63))
                    command.served = edge
                    self.watch_busy = 0
                    self.command = None
                    self.note(edge, 'ring table write slot %d' % command.slot)
            elif command.kind == 'read' and command.served is None and d6 is None:
                ring_read_slot = command.slot
                command.served = edge
                self.note(edge, 'ring table read slot %d' % command.slot)
            elif command.kind == 'read' and command.served == edge - 2:
                read_data, valid = command.result
                (tag, state), entry_valid = self.watch.select(edge - 2, command.slot, read_data,
                                                              valid, (0, 0))
                if written in WATCH_DATA_REGS:
                    self.hazard(edge, 'register write at the edge of a table read load')
                self.watch_tag_hi = tag >> 64
                self.watch_tag_lo = tag & MASK64
                self.watch_state = (state & MASK63) | ((1 if entry_valid else 0) << 63)
                self.watch_busy = 0
                self.command = None

        # watch table write and read
        clear = d6 is not None and d6.flush
        read_slot = d6.slot if d6 is not None else ring_read_slot
        result = self.watch.edge(edge, clear, read_slot, watch_write)
        if d6 is not None:
            d6.watch_read = result
        elif ring_read_slot is not None:
            command.result = result

        # epoch count of a-7
        if d7 is not None and d7.mark:
            self.epoch_count = (self.epoch_count + 1) & MASK32

        # counters and report of a-8
        offer = record
        if d8 is not None:
            self.new_pair_count = (self.new_pair_count + d8.new) & MASK32
            self.promote_count = (self.promote_count + promote) & MASK32
            self.refused_count = (self.refused_count + refused) & MASK32
        dropped = self.report_edge(edge, head_leaves, offer)
        if dropped:
            self.drop_count = (self.drop_count + 1) & MASK32
            self.note(edge, 'record dropped')

        # verdict of a-9
        self.verdict_register = d9.verdict if d9 is not None else None
        inflight.pop(edge - 9, None)

        # ingress
        if accept:
            pair_hashes = self.hashes.pair_hashes(stimulus.src, stimulus.dst, stimulus.dport,
                                                  self.seed_active[:self.depth])
            source_hashes = self.hashes.source_hashes(stimulus.src, self.seed_active[self.depth:])
            inflight[edge] = Descriptor(edge, stimulus, mark, flush, pair_hashes, source_hashes)
            self.accept_edges.add(edge)
            self.desc_count = (self.desc_count + 1) & MASK32
            if mark:
                self.note(edge, 'marked descriptor' + (' with flush' if flush else ''))
        self.accept_edges.discard(edge - 8)

        # register write
        if register_write is not None:
            self.apply_register_write(edge, register_write[0], register_write[1])
            if seed_write:
                self.note(edge, 'seed write')

    # ------------------------------------------------------------------------
    # Report staging, FIFO and head
    # ------------------------------------------------------------------------
    # Found from the counts of the cycle before the edge, so the promotion
    # decision and the report admission of one edge must both call it before
    # report_edge changes the counts.
    def record_blocked(self):
        return len(self.staging) >= STAGING_RECORDS or self.held >= HELD_RECORDS

    def report_edge(self, edge, head_leaves, offer):
        blocked = self.record_blocked()
        complete_before = self.fifo_complete
        head_before = self.head

        if self.staging:
            record = self.staging[0]
            slot = self.fifo_write % FIFO_WORDS
            self.fifo[slot] = record[self.staging_word]
            self.fifo_written_at[slot] = edge
            self.fifo_write += 1
            self.staging_word += 1
            if self.staging_word == 3:
                self.staging.pop(0)
                self.staging_word = 0
                self.fifo_complete += 1
            if self.fifo_write - self.fifo_read > FIFO_WORDS:
                raise AssertionError('FIFO overrun')

        if self.loader is not None:
            start, words = self.loader
            step = edge - start
            if step <= 2:
                words.append(self.read_fifo(edge))
                if step == 2:
                    self.held -= 1
            else:
                self.head = tuple(words)
                self.loader = None
                self.note(edge, 'head loaded')
        elif head_before is None and complete_before > 0:
            self.fifo_complete -= 1
            self.loader = (edge, [self.read_fifo(edge)])

        if head_leaves:
            self.head = None
            self.note(edge, 'record leaves head')

        if offer is not None:
            if not blocked:
                self.staging.append(offer)
                self.held += 1
                return False
            return True
        return False

    def read_fifo(self, edge):
        slot = self.fifo_read % FIFO_WORDS
        if self.fifo_written_at[slot] is None or self.fifo_written_at[slot] >= edge:
            raise AssertionError('FIFO word read at or before its write')
        self.fifo_written_at[slot] = None
        self.fifo_read += 1
        return self.fifo[slot]

    # ------------------------------------------------------------------------
    # Ring node
    # ------------------------------------------------------------------------
    def header_action(self, edge, packet, data, last):
        kind = data >> 60
        hop = (data >> 56) & 15
        done = (data >> 55) & 1
        address = data & 0xFFFF
        if kind in (TYPE_READ, TYPE_WRITE):
            if done:
                return data
            if hop:
                return (data & ~(15 << 56)) | ((hop - 1) << 56)
            if data & RETRY_BIT:
                self.hazard(edge, 'acted header arrives with retry set')
            data |= DONE_BIT
            if last:
                return data
            packet.address = address
            if kind == TYPE_READ:
                packet.kind = 'read'
                packet.value = self.read_register(address)
                if address in WATCH_DATA_REGS and self.watch_busy:
                    data |= RETRY_BIT
            else:
                packet.kind = 'write'
                if address == REG_WATCH_CMD and self.watch_busy:
                    packet.kind = 'refused'
                    data |= RETRY_BIT
            return data
        if kind == TYPE_REPORT:
            if done:
                return data
            if not last and self.head is not None:
                packet.kind = 'fill'
                packet.record = self.head
                return data | DONE_BIT
            return (data & ~(15 << 56)) | (((hop - 1) & 15) << 56)
        return data

    def node_edge(self, edge, stimulus):
        register_write = None
        head_leaves = False
        out = None
        stage = self.node_stage
        if stage is not None:
            last, data, position, packet = stage
            if position == 0:
                data = self.header_action(edge, packet, data, last)
            elif position == 1 and packet.kind == 'read':
                if not last:
                    self.hazard(edge, 'read data flit without the last flag')
                data = packet.value
            elif position == 1 and packet.kind == 'write' and last:
                register_write = (packet.address, data)
            elif packet.kind == 'fill' and position <= 3:
                data = packet.record[position - 1]
                if position == 3:
                    if not last:
                        self.hazard(edge, 'fourth report flit without the last flag')
                    head_leaves = True
            out = (1 if last else 0, data)
        self.node_out = out

        # hunt for a packet boundary after a reset
        if not self.node_synced:
            if self.node_hunt_start:
                previous = self.previous_stimulus
                if (previous is not None and (not previous.ring_valid or previous.ring_last)
                        and stimulus.ring_valid):
                    self.hazard(edge, 'packet boundary in the last reset cycle')
                self.node_hunt_start = False
            if not stimulus.ring_valid or stimulus.ring_last:
                self.node_synced = True
                self.node_boundary = True
            self.node_stage = None
        elif stimulus.ring_valid:
            if self.node_boundary:
                self.node_packet = Packet()
                self.node_position = 0
            else:
                self.node_position += 1
            self.node_stage = (stimulus.ring_last, stimulus.ring_data, self.node_position,
                               self.node_packet)
            self.node_boundary = bool(stimulus.ring_last)
        else:
            self.node_stage = None
            self.node_boundary = True
        return register_write, head_leaves
