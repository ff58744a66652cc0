#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import doppler_model as model

BELOW = 1


def test_cordic():
    rng = np.random.default_rng(3)
    x = rng.integers(-262144, 262145, 50000)
    y = rng.integers(-262144, 262145, 50000)
    keep = np.hypot(x, y) >= 4096
    phase, magnitude = model.cordic(x[keep], y[keep])
    reference = np.arctan2(y[keep], x[keep]) * 4096 / (2 * np.pi)
    error = ((phase - reference + 2048) % 4096) - 2048
    assert np.abs(error).max() <= 1.0, np.abs(error).max()
    gain = magnitude / np.hypot(x[keep], y[keep])
    assert 1.640 < gain.min() and gain.max() < 1.652

    # axes and the zero vector
    phase, _ = model.cordic([1000, 0, -1000, 0], [0, 1000, 0, -1000])
    error = ((phase - np.array([0, 1024, 2048, -1024]) + 2048) % 4096) - 2048
    assert np.abs(error).max() <= 1, list(phase)

    # the zero vector sums the whole table
    phase, magnitude = model.cordic([0], [0])
    assert phase[0] == (sum(model.ANGLES) + 8) >> 4 and magnitude[0] == 0


def test_magnitude_code():
    codes = model.magnitude_code([0, 15, 16, 31, 32, 1 << 17, (1 << 18) - 1, 1 << 18, 1 << 21])
    assert list(codes) == [0, 0, 1, 1, 2, 14, 14, 15, 15]


def test_histogram_ties():
    phase = np.array([64, 65, 128, 129, -64, -63])
    code = np.array([3, 2, 4, 1, 5, 0])
    counts = model.histogram(phase, code, 64)
    assert counts[1] == 5 and counts[2] == 5 and counts[63] == 5
    mode = model.histogram_mode(counts)
    assert mode == 1
    assert model.bin_centre(mode, 64) == 96
    assert model.histogram_mode(model.histogram(phase, np.zeros(6, dtype=int), 64)) == 0
    assert model.bin_centre(31, 32) == 4032
    assert model.histogram_mode(model.histogram(np.array([2047, -2048]), np.array([7, 7]), 32)) == 15


def small_tile():
    quality = [[BELOW] * model.BAND for _ in range(3)]
    phase = [[0] * model.BAND for _ in range(3)]
    for column, depth, level, value in ((0, 0, 5, 0), (0, 1, 5, 1500), (0, 2, 3, -1500), (1, 0, 6, 100),
                                        (1, 1, 3, 2000), (2, 1, 4, -2000), (2, 5, 2, 50)):
        quality[column][depth] = level
        phase[column][depth] = value
    return phase, quality


def test_small_flood_fill():
    phase, quality = small_tile()
    result = model.unwrap_tile(phase, quality, 2, trace=True)
    order = [(column, depth) for column, depth, _, _, _ in result.trace]

    # the third pop skips the level-5 entry pushed by the second pop
    assert order == [(1, 0), (0, 0), (1, 1), (0, 1), (2, 1), (0, 2), (2, 5)], order
    expected = {(1, 0): 100, (0, 0): 0, (1, 1): 2000, (0, 1): 1500, (2, 1): 2096, (0, 2): 2596, (2, 5): 50}
    for column in range(3):
        for depth in range(model.BAND):
            assert result.unwrapped[column][depth] == expected.get((column, depth)), (column, depth)
    assert result.scans == 1 and result.drops == 0 and result.clamps == 0


def test_seeded_tile():
    phase, quality = small_tile()
    seeds = [(0, -4096), (2, 12288 - 1500)]
    result = model.unwrap_tile(phase, quality, 2, seeds)
    assert result.unwrapped[0][0] == -4096 and result.unwrapped[0][2] == 12288 - 1500
    assert result.unwrapped[0][1] == -4096 + 1500
    assert result.unwrapped[1][0] == -4096 + 100


def test_queue_full():
    width = 16
    high = {0, 3, 6, 9, 12, 15}
    quality = [[6 if column in high or depth < 4 else 3 for depth in range(model.BAND)] for column in range(width)]
    phase = [[0] * model.BAND for _ in range(width)]
    result = model.unwrap_tile(phase, quality, 2)
    assert result.peak_live == model.QUEUE_ENTRIES
    assert result.drops > 0
    assert all(value is not None for column in result.unwrapped for value in column)


def test_clamp():
    phase = [[((200 * depth + 2048) % 4096) - 2048 for depth in range(model.BAND)]]
    quality = [[5] * model.BAND]
    result = model.unwrap_tile(phase, quality, 1)
    values = result.unwrapped[0]
    assert result.clamps == 9, result.clamps
    assert min(values) >= -18432 and max(values) <= 14335
    assert values[:12] == [200 * depth for depth in range(12)]


def column(value, level=6):
    return model.Column([value] * model.BAND, [level] * model.BAND, 0, 0, 0)


def test_flow_rounding():
    spans = [((0, 0), (0, 0), 0x2000), ((0, 1), (0, 255), 0x2000), ((1, 1), (3, 4), 0xFFFF)]
    registers = model.register_defaults()
    registers[model.ADDRESS_SPAN_COUNT] = 2
    for i, (columns, depths, factor) in enumerate(spans):
        registers[model.ADDRESS_SPAN_COL_FIRST + i] = columns[0]
        registers[model.ADDRESS_SPAN_COL_LAST + i] = columns[1]
        registers[model.ADDRESS_SPAN_DEPTHS + i] = depths[0] | depths[1] << 8
        registers[model.ADDRESS_SPAN_FACTOR + i] = factor
    setting = model.Setting.from_registers(registers)
    result = model.process_bscan([column(5), column(5)], setting)
    assert result.sums[:3] == [5, 2560, 0]
    assert result.flow[:3] == [3, 1280, 0]
    result = model.process_bscan([column(-5), column(-5)], setting)
    assert result.flow[:2] == [-2, -1280]
    assert len(result.beats) == 256 and result.beats[0][4] and result.beats[-1][5]


def bscan_words(rng, count, offset=100, short=None):
    words = []
    for n in range(count):
        beats = short if n == 1 and short else model.BEATS
        for b in range(beats):
            data = int(rng.integers(0, 1 << 48))
            words.append(model.ascan_word(data, b == 0, offset, n == 0 and b == 0, n == count - 1 and b == 0))
    return words


def test_input_rules():
    rng = np.random.default_rng(5)
    words = bscan_words(rng, 1)
    words = [0x123, 0x456] + words
    words += bscan_words(rng, 4, 1023, short=200)
    words[-model.BEATS:-model.BEATS] = [7, 8, 9]
    outcome = model.DopplerEngine().run(words, [], [])
    assert outcome.bscan_count == 2
    assert len(outcome.flow) == 1
    table = outcome.flow[0]
    assert table[16] == 1 and table[20] == 2 and table[17] & 4 and table[21] == 1
    assert all(c.offset == 768 for c in outcome.bscans[1].columns)
    assert len(outcome.vel) == 3 * 128


def test_ring():
    frames = [model.Frame(0, model.ring_header(model.OP_READ, model.ADDRESS_ID), 0),
              model.Frame(0, model.ring_header(model.OP_WRITE, model.ADDRESS_QUALITY_FLOOR), 0xFFFE),
              model.Frame(0, model.ring_header(model.OP_READ, model.ADDRESS_QUALITY_FLOOR), 0),
              model.Frame(0, model.ring_header(model.OP_WRITE, model.ADDRESS_ID), 0x5555),
              model.Frame(0, model.ring_header(model.OP_READ, 0x7F), 0),
              model.Frame(0, model.ring_header(model.OP_READ, model.ADDRESS_ID, 5), 0x9999)]
    model.DopplerEngine().run([], frames, [])
    assert [(f.check, f.expected) for f in frames] == [(True, 0x0D01), (True, 0xFFFE), (True, 6), (True, 0x5555),
                                                        (True, 0), (True, 0x9999)]


TESTS = [test_cordic, test_magnitude_code, test_histogram_ties, test_small_flood_fill, test_seeded_tile,
         test_queue_full, test_clamp, test_flow_rounding, test_input_rules, test_ring]


if __name__ == '__main__':
    for test in TESTS:
        test()
        print(f'{test.__name__}: pass')
    print('all model checks pass')
