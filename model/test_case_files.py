# ============================================================================
# test_case_files.py  Replay of the committed case files through the model
# ============================================================================

import os
import unittest

from bench_run import GENERATED_LINE
from davos_ssd_model import Block, Stimulus

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
RUNS  = ('workload', 'hazards', 'epoch', 'seeds', 'ring', 'core_reset', 'ts_reset', 'reports',
         'limits', 'registers', 'unreported', 'table_write')

MASK128 = (1 << 128) - 1


def words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[0] != GENERATED_LINE:
        raise AssertionError('%s: first line is not the generator line' % path)
    return [int(line, 16) for line in lines[1:] if line.strip()]


def stimuli(name):
    cycles = []
    for value in words(os.path.join(CASES, name + '.stim.hex')):
        repeat = value >> 368
        if repeat == 0:
            break
        flags = (value >> 360) & 0xFF
        src = (value >> 232) & MASK128
        dst = (value >> 104) & MASK128
        dport = (value >> 88) & 0xFFFF
        tag = (value >> 72) & 0xFFFF
        for j in range(repeat):
            step = j if flags & 0x20 else 0
            cycles.append(Stimulus(flags & 1, (flags >> 1) & 1, (flags >> 2) & 1, src,
                                   (dst + step) & MASK128, dport, tag, (flags >> 3) & 1,
                                   (flags >> 4) & 1, value & ((1 << 64) - 1), (flags >> 6) & 1))
    return cycles


def expectations(name):
    cycles = []
    for value in words(os.path.join(CASES, name + '.expect.hex')):
        repeat = value >> 112
        if repeat == 0:
            break
        flags = (value >> 104) & 0xFF
        entry = (flags & 1, (flags >> 1) & 1, (flags >> 2) & 1, (value >> 64) & 0xFFFFFF,
                 (flags >> 3) & 1, (flags >> 4) & 1, value & ((1 << 64) - 1))
        cycles.extend([entry] * repeat)
    return cycles


class CaseFileTest(unittest.TestCase):

    def replay(self, name):
        driven = stimuli(name)
        expected = expectations(name)
        config = words(os.path.join(CASES, name + '.cfg.hex'))
        self.assertEqual(len(driven), len(expected))
        self.assertEqual(len(config), 4)
        self.assertGreater(config[2], len(driven))

        model = Block()
        model.step(driven[0])
        accepted = 0
        for cycle, stimulus in enumerate(driven):
            out = model.observe(stimulus.scan_mode, stimulus.core_rst_n)
            check = expected[cycle]
            if check[0]:
                seen = (1, out.desc_ready, out.verdict_valid, out.verdict_data, out.ring_valid,
                        out.ring_last, out.ring_data)
                self.assertEqual(seen, check, '%s cycle %d' % (name, cycle))
            if config[1] and config[0] <= cycle <= config[1]:
                accepted += stimulus.desc_valid and out.desc_ready
            model.step(stimulus)
        if config[1]:
            self.assertEqual(accepted, config[1] - config[0] + 1)

    def test_runs(self):
        for name in RUNS:
            with self.subTest(run=name):
                self.replay(name)


if __name__ == '__main__':
    unittest.main()
