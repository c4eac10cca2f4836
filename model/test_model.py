# ============================================================================
# test_model.py  Hand-derived timing checks of the cycle model
# ============================================================================

import unittest

from bench_run import Run
from hash_unit import hash_literal, source_salt, source_seed_reset, SOURCE_KEY_BITS, SOURCE_HASH_BITS
from davos_ssd_model import (REG_CONTROL, REG_THRESHOLD, REG_STATUS, REG_WATCH_ADDR,
                             REG_WATCH_CMD, REG_WATCH_STATE, REG_DESC_COUNT, DONE_BIT, RETRY_BIT)

SOURCE = (0x20010DB8 << 96) | 0x1234
OTHER  = (0x20010DB8 << 96) | 0x5678


def powered_run():
    run = Run('test')
    run.model.trace = True
    run.power_up()
    return run


def outputs(run, cycle):
    return run.expected[cycle][1]


def slot_by_definition(src):
    value = hash_literal(src, source_seed_reset(0), SOURCE_KEY_BITS, SOURCE_HASH_BITS, source_salt(0))
    return (value >> 10) & 0x3F


class ModelTest(unittest.TestCase):

    # ------------------------------------------------------------------------
    # Ring register access
    # ------------------------------------------------------------------------
    def test_write_then_read(self):
        run = powered_run()
        write_header = run.ring_start()
        run.write(REG_THRESHOLD, 0x1234)
        read_header = run.ring_start()
        run.read(REG_THRESHOLD)
        run.drain()
        header = outputs(run, write_header + 2)
        self.assertTrue(header.ring_valid and header.ring_data & DONE_BIT)
        self.assertEqual(outputs(run, write_header + 3).ring_data, 0x1234)
        self.assertEqual(outputs(run, read_header + 3).ring_data, 0x1234)
        self.assertEqual(outputs(run, read_header + 3).ring_last, 1)

    # ------------------------------------------------------------------------
    # Verdicts
    # ------------------------------------------------------------------------
    def test_verdict_latency_and_fields(self):
        run = powered_run()
        first = run.now
        run.send(SOURCE, 7, 80, tag=0x0BAD)
        run.send(SOURCE, 7, 80, tag=0x0BAE)
        run.drain()
        slot = slot_by_definition(SOURCE)
        self.assertFalse(outputs(run, first + 9).verdict_valid)
        self.assertEqual(outputs(run, first + 10).verdict_data, (1 << 23) | (slot << 16) | 0x0BAD)
        self.assertEqual(outputs(run, first + 11).verdict_data, (slot << 16) | 0x0BAE)

    # ------------------------------------------------------------------------
    # Record to head, then a fill
    # ------------------------------------------------------------------------
    def test_record_reaches_head_at_p_plus_7(self):
        run = powered_run()
        run.write(REG_THRESHOLD, 1)
        run.drain()
        presented = run.now
        run.send(SOURCE, 9, 53)
        promotion = presented + 1 + 8
        run.ring_idle(promotion + 5 - run.now)
        run.report_blank(hop=4)
        run.report_blank(hop=4)
        run.drain()
        early = outputs(run, promotion + 5 + 2)
        self.assertEqual((early.ring_data >> 56) & 15, 3)
        self.assertFalse(early.ring_data & DONE_BIT)
        filled = outputs(run, promotion + 9 + 2)
        self.assertTrue(filled.ring_data & DONE_BIT)
        self.assertEqual((filled.ring_data >> 56) & 15, 4)
        word0 = outputs(run, promotion + 9 + 3).ring_data
        self.assertEqual(word0, (slot_by_definition(SOURCE) << 58) | (1 << 32))
        self.assertEqual(outputs(run, promotion + 9 + 4).ring_data, SOURCE >> 64)
        self.assertEqual(outputs(run, promotion + 9 + 5).ring_data, SOURCE & ((1 << 64) - 1))

    # ------------------------------------------------------------------------
    # Unreported bit: third of three back-to-back promotions, REPORT_EN clear
    # ------------------------------------------------------------------------
    def test_unreported_bit(self):
        slots = {}
        for k in range(100):
            slots.setdefault(slot_by_definition(OTHER + k), OTHER + k)
            if len(slots) == 4:
                break
        sources = list(slots.values())
        run = powered_run()
        run.write(REG_THRESHOLD, 1)
        run.drain()
        for src in sources[:3]:
            run.send(src, 9, 53)
        run.drain()
        run.write(REG_CONTROL, 1)
        run.drain()
        run.send(sources[3], 9, 53)
        run.drain()
        states = []
        for slot in slots:
            run.write(REG_WATCH_ADDR, slot)
            run.write(REG_WATCH_CMD, 1)
            run.ring_idle(8)
            header = run.ring_start()
            run.read(REG_WATCH_STATE)
            run.drain()
            states.append(outputs(run, header + 3).ring_data)
        entry = (1 << 63) | (1 << 32)
        self.assertEqual(states, [entry, entry, entry | (1 << 49), entry | (1 << 49)])
        self.assertEqual(run.model.drop_count, 1)

    # ------------------------------------------------------------------------
    # Table read under full load
    # ------------------------------------------------------------------------
    def test_table_read_costs_one_slot(self):
        run = powered_run()
        run.write(REG_WATCH_ADDR, 3)
        run.drain()
        for k in range(80):
            run.send(OTHER + k, k, 80)
        run.ring_idle(10)
        command_header = run.ring_start()
        run.write(REG_WATCH_CMD, 1)
        command = command_header + 3
        run.ring_idle(command + 22 - run.ring_start())
        run.read(REG_WATCH_STATE)
        run.read(REG_WATCH_STATE)
        run.drain()
        low = [n for n in range(command - 5, command + 30) if not outputs(run, n).desc_ready]
        self.assertEqual(low, [command + 16])
        self.assertTrue(outputs(run, command + 22 + 2).ring_data & RETRY_BIT)
        self.assertFalse(outputs(run, command + 24 + 2).ring_data & RETRY_BIT)
        self.assertIn((command + 23, 'ring table read slot 3'), run.model.events)

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------
    def test_core_reset_cycles(self):
        run = powered_run()
        run.drain()
        low = run.now + 15
        high = low + 6
        while run.now < high + 20:
            if run.now == low:
                run.core_rst_n = 0
            if run.now == high:
                run.core_rst_n = 1
            if not run.descriptors:
                run.send(SOURCE, run.now, 80)
            run.cycle()
        ready_low = [n for n in range(low - 3, high + 6) if not outputs(run, n).desc_ready]
        self.assertEqual(ready_low, list(range(low + 2, high + 2)))
        self.assertTrue(outputs(run, low + 2).verdict_valid)
        self.assertFalse(outputs(run, low + 3).verdict_valid)
        self.assertTrue(outputs(run, high + 3 + 9).verdict_valid)
        self.assertFalse(outputs(run, high + 3 + 8).verdict_valid)

    # ------------------------------------------------------------------------
    # Scan mode: the reset pins bypass their synchronizers
    # ------------------------------------------------------------------------
    def test_scan_mode_core_reset(self):
        run = powered_run()
        run.scan_mode = 1
        run.advance(5)
        low = run.now + 12
        high = low + 4
        while run.now < high + 20:
            if run.now == low:
                run.core_rst_n = 0
            if run.now == high:
                run.core_rst_n = 1
            if not run.descriptors:
                run.send(SOURCE, run.now, 80)
            run.cycle()
        ready_low = [n for n in range(low - 3, high + 6) if not outputs(run, n).desc_ready]
        self.assertEqual(ready_low, list(range(low, high)))
        self.assertTrue(outputs(run, low).verdict_valid)
        self.assertFalse(outputs(run, low + 1).verdict_valid)
        self.assertFalse(outputs(run, high + 9).verdict_valid)
        self.assertTrue(outputs(run, high + 1 + 9).verdict_valid)

    def test_scan_mode_ts_reset(self):
        run = powered_run()
        run.scan_mode = 1
        run.advance(30)
        low = run.now
        run.ts_rst_n = 0
        run.advance(40)
        high = run.now
        run.ts_rst_n = 1
        run.advance(60)

        # A ts_clk edge 100 ps after a core edge sees the previous cycle's pin.
        def pin(k):
            cycle = (27 * k) // 4 - (1 if (27 * k) % 4 == 0 else 0)
            return 0 if low <= cycle < high else 1

        expected = []
        toggle = 0
        for k in range(7, 80):
            following = toggle ^ 1 if pin(k) else 0
            if following != toggle and low - 20 <= (27 * k) // 4 + 3 < run.now:
                expected.append((27 * k) // 4 + 3)
            toggle = following
        ticks = [edge for edge, text in run.model.events if text == 'tick' and edge >= low - 20]
        self.assertEqual(ticks, expected)
        self.assertFalse(any(low + 11 <= edge < high for edge in ticks))
        self.assertTrue(any(edge > high for edge in ticks))

    # ------------------------------------------------------------------------
    # Ticks and the read of a counter
    # ------------------------------------------------------------------------
    def test_ticks_follow_ts_edges(self):
        run = powered_run()
        run.advance(200)
        ticks = [edge for edge, text in run.model.events if text == 'tick']
        expected = [(27 * k) // 4 + 3 for k in range(7, 40) if (27 * k) // 4 + 3 < run.now]
        self.assertEqual(ticks, [edge for edge in expected if edge >= 43])

    def test_desc_count_read(self):
        run = powered_run()
        for k in range(5):
            run.send(SOURCE, k, 80)
        header = run.ring_start()
        run.read(REG_DESC_COUNT)
        run.drain()
        # the read sees cycle header + 1, after the first accepting edge only
        self.assertEqual(outputs(run, header + 3).ring_data, 1)

    def test_status_after_power_up(self):
        run = powered_run()
        header = run.ring_start()
        run.read(REG_STATUS)
        run.drain()
        self.assertEqual(outputs(run, header + 3).ring_data, 0)


if __name__ == '__main__':
    unittest.main()
