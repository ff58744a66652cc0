import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

SAMPLES = 1024
BEATS = 512
BAND = 256
BAND_LIMIT = 768
TILE_COLUMNS = 16
QUEUE_ENTRIES = 2048
LEVELS = 8
HIST_BINS = 32
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

ENGINE_ID = 0x0D01
ENGINE_NODE = 1

ADDRESS_ID = 0x00
ADDRESS_COMMIT = 0x01
ADDRESS_IRQ = 0x02
ADDRESS_STATUS = 0x03
ADDRESS_FLOW_SEQUENCE = 0x04
ADDRESS_QUEUE_DROPS = 0x05
ADDRESS_CLAMP_COUNT = 0x06
ADDRESS_INPUT_ERRORS = 0x07
ADDRESS_QUALITY_FLOOR = 0x08
ADDRESS_SPAN_COUNT = 0x09
ADDRESS_SPAN_COL_FIRST = 0x10
ADDRESS_SPAN_COL_LAST = 0x20
ADDRESS_SPAN_DEPTHS = 0x30
ADDRESS_SPAN_FACTOR = 0x40
ADDRESS_FLOW = 0x80

OP_WRITE = 0
OP_READ = 1
OP_READ_RESPONSE = 2
OP_WRITE_ACKNOWLEDGE = 3

SEED = -2

# Timing bounds, assuming the unwrapper meets 3.5 cycles a pixel. A case whose outputs would depend on
# timing inside them is refused with AmbiguousCase rather than given a guessed result.
ASCAN_MIN_CYCLES = 524
UNWRAP_COLUMN_CYCLES = 900
SETTLE_MARGIN_CYCLES = 4000
PENDING_WINDOW_ASCANS = 40
PENDING_COLUMNS_LIMIT = 48
FRAME_NS = 30


class AmbiguousCase(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def saturate16(value):
    return min(value, 0xFFFF)


# kasai products and window

def kasai_window(current_i, current_q, previous_i, previous_q):
    current_i = np.asarray(current_i, dtype=np.int64)
    current_q = np.asarray(current_q, dtype=np.int64)
    previous_i = np.asarray(previous_i, dtype=np.int64)
    previous_q = np.asarray(previous_q, dtype=np.int64)
    real = (current_i * previous_i + current_q * previous_q) >> 8
    imag = (current_q * previous_i - current_i * previous_q) >> 8
    count = len(real)
    padded_real = np.concatenate([real, np.zeros(7, dtype=np.int64)])
    padded_imag = np.concatenate([imag, np.zeros(7, dtype=np.int64)])
    window_x = np.zeros(count, dtype=np.int64)
    window_y = np.zeros(count, dtype=np.int64)
    for k in range(8):
        window_x += padded_real[k:k + count]
        window_y += padded_imag[k:k + count]
    return window_x, window_y


# cordic

def cordic(window_x, window_y):
    window_x = np.asarray(window_x, dtype=np.int64)
    window_y = np.asarray(window_y, dtype=np.int64)
    negative = window_x < 0
    x = np.where(negative, -window_x, window_x)
    y = np.where(negative, -window_y, window_y)
    angle = np.where(negative, 32768, 0).astype(np.int64)
    for i, step in enumerate(ANGLES):
        up = y >= 0
        x_shifted = x >> i
        y_shifted = y >> i
        x, y = np.where(up, x + y_shifted, x - y_shifted), np.where(up, y - x_shifted, y + x_shifted)
        angle = np.where(up, angle + step, angle - step)
    angle %= 65536
    phase = ((angle + 8) >> 4) % 4096
    phase = np.where(phase >= 2048, phase - 4096, phase)
    return phase, x


def magnitude_code(magnitude):
    magnitude = np.asarray(magnitude, dtype=np.int64)
    code = np.zeros(magnitude.shape, dtype=np.int64)
    for k in range(1, 16):
        code += magnitude >= (1 << (k + 3))
    return code


# histogram and bulk phase

def histogram(phase, code, bins=HIST_BINS):
    unsigned = np.asarray(phase, dtype=np.int64) & 0xFFF
    index = (unsigned * bins) >> 12
    counts = np.zeros(bins, dtype=np.int64)
    np.add.at(counts, index, np.asarray(code, dtype=np.int64))
    return counts


def histogram_mode(counts):
    best = 0
    for bin_index, count in enumerate(counts):
        if count > counts[best]:
            best = bin_index
    return best


def bin_centre(mode, bins=HIST_BINS):
    return (4096 * (2 * mode + 1)) // (2 * bins)


def wrap12(value):
    return ((value + 2048) % 4096) - 2048


@dataclass
class Column:
    phase: list
    quality: list
    offset: int
    mode: int
    centre: int
    raw_phase: np.ndarray = field(repr=False, default=None)
    code: np.ndarray = field(repr=False, default=None)


def make_column(current, previous, offset, bins=HIST_BINS):
    window_x, window_y = kasai_window(current[0], current[1], previous[0], previous[1])
    phase, magnitude = cordic(window_x, window_y)
    code = magnitude_code(magnitude)
    counts = histogram(phase, code, bins)
    mode = histogram_mode(counts)
    centre = bin_centre(mode, bins)
    start = min(offset, BAND_LIMIT)
    band_phase = phase[start:start + BAND]
    corrected = wrap12(band_phase - centre)
    quality = code[start:start + BAND] >> 1
    return Column([int(v) for v in corrected], [int(v) for v in quality], start, mode, centre, phase, code)


# tiles

def tile_spans(columns):
    spans = []
    if columns < 1:
        return spans
    spans.append((0, min(TILE_COLUMNS, columns)))
    t = 1
    while 15 * t + 1 < columns:
        first = 15 * t
        spans.append((first, min(first + 15, columns - 1) - first + 1))
        t += 1
    return spans


def full_tile_spans(columns):
    return [(15 * t, TILE_COLUMNS) for t in range(columns) if 15 * t + 15 <= columns - 1]


def best_pixel(quality):
    best = None
    for column, depths in enumerate(quality):
        for depth, value in enumerate(depths):
            if best is None or value > best[2]:
                best = (column, depth, value)
    return best


# flood-fill unwrapper

@dataclass
class TileResult:
    unwrapped: list
    drops: int
    clamps: int
    pops: int
    peak_live: int
    seeds: int
    scans: int
    dropped_clamps: int
    trace: list


def unwrap_tile(phase, quality, floor, seeds=None, trace=False):
    width = len(phase)
    unwrapped = [[None] * BAND for _ in range(width)]
    lists = [deque() for _ in range(LEVELS)]
    live = 0
    peak_live = 0
    drops = 0
    clamps = 0
    dropped_clamps = 0
    scans = 0
    log = [] if trace else None

    # seeding
    seed_count = 0
    if seeds:
        for depth, value in seeds:
            unwrapped[0][depth] = value
            lists[quality[0][depth]].append((0, depth, value, SEED))
            live += 1
            seed_count += 1
    else:
        column, depth, best = best_pixel(quality)
        if best >= floor:
            unwrapped[column][depth] = phase[column][depth]
            lists[best].append((column, depth, phase[column][depth], SEED))
            live += 1
            seed_count = 1
    peak_live = live

    scan = 0
    pixels = width * BAND
    pop_number = 0
    while True:

        # resume scan
        if live == 0:
            while scan < pixels:
                column, depth = divmod(scan, BAND)
                if unwrapped[column][depth] is None and quality[column][depth] >= floor:
                    break
                scan += 1
            if scan == pixels:
                break
            unwrapped[column][depth] = phase[column][depth]
            lists[quality[column][depth]].append((column, depth, phase[column][depth], SEED))
            live = 1
            scans += 1

        # pop: pushes of the previous pop wait one pop unless nothing else is queued
        level = None
        for q in range(LEVELS - 1, -1, -1):
            if lists[q] and lists[q][0][3] != pop_number - 1:
                level = q
                break
        if level is None:
            for q in range(LEVELS - 1, -1, -1):
                if lists[q]:
                    level = q
                    break
        column, depth, value, _ = lists[level].popleft()
        live -= 1

        # neighbours
        pushed = []
        for neighbour_column, neighbour_depth in ((column, depth - 1), (column, depth + 1),
                                                  (column - 1, depth), (column + 1, depth)):
            if not (0 <= neighbour_depth < BAND and 0 <= neighbour_column < width):
                continue
            if unwrapped[neighbour_column][neighbour_depth] is not None:
                continue
            neighbour_quality = quality[neighbour_column][neighbour_depth]
            if neighbour_quality < floor:
                continue
            neighbour_phase = phase[neighbour_column][neighbour_depth]
            step = wrap12(neighbour_phase - value)
            turns = (value + step - neighbour_phase) // 4096
            clamped = turns > 3 or turns < -4
            turns = max(-4, min(3, turns))
            if live >= QUEUE_ENTRIES:
                drops += 1
                dropped_clamps += clamped
                continue
            clamps += clamped
            neighbour_value = 4096 * turns + neighbour_phase
            unwrapped[neighbour_column][neighbour_depth] = neighbour_value
            lists[neighbour_quality].append((neighbour_column, neighbour_depth, neighbour_value, pop_number))
            live += 1
            pushed.append((neighbour_column, neighbour_depth))
        peak_live = max(peak_live, live)
        if trace:
            log.append((column, depth, level, value, tuple(pushed)))
        pop_number += 1

    return TileResult(unwrapped, drops, clamps, pop_number, peak_live, seed_count, scans, dropped_clamps, log)


# configuration

REGISTER_WIDTHS = {ADDRESS_QUALITY_FLOOR: 3, ADDRESS_SPAN_COUNT: 5}
for _i in range(16):
    REGISTER_WIDTHS[ADDRESS_SPAN_COL_FIRST + _i] = 12
    REGISTER_WIDTHS[ADDRESS_SPAN_COL_LAST + _i] = 12
    REGISTER_WIDTHS[ADDRESS_SPAN_DEPTHS + _i] = 16
    REGISTER_WIDTHS[ADDRESS_SPAN_FACTOR + _i] = 16

PUBLISHED_ADDRESSES = [ADDRESS_STATUS, ADDRESS_FLOW_SEQUENCE, ADDRESS_QUEUE_DROPS,
                       ADDRESS_CLAMP_COUNT, ADDRESS_INPUT_ERRORS] + list(range(ADDRESS_FLOW, ADDRESS_FLOW + 32))


def register_defaults():
    values = {address: 0 for address in REGISTER_WIDTHS}
    values[ADDRESS_QUALITY_FLOOR] = 1
    for i in range(16):
        values[ADDRESS_SPAN_FACTOR + i] = 0x4000
    return values


@dataclass(frozen=True)
class Setting:
    floor: int
    span_count: int
    column_first: tuple
    column_last: tuple
    depth_first: tuple
    depth_last: tuple
    factor: tuple

    @staticmethod
    def from_registers(values):
        depths = [values[ADDRESS_SPAN_DEPTHS + i] for i in range(16)]
        return Setting(values[ADDRESS_QUALITY_FLOOR] & 7,
                       min(values[ADDRESS_SPAN_COUNT] & 0x1F, 16),
                       tuple(values[ADDRESS_SPAN_COL_FIRST + i] & 0xFFF for i in range(16)),
                       tuple(values[ADDRESS_SPAN_COL_LAST + i] & 0xFFF for i in range(16)),
                       tuple(d & 0xFF for d in depths),
                       tuple((d >> 8) & 0xFF for d in depths),
                       tuple(values[ADDRESS_SPAN_FACTOR + i] & 0xFFFF for i in range(16)))


DEFAULT_SETTING = Setting.from_registers(register_defaults())


# one b-scan from its columns

@dataclass
class BscanResult:
    beats: list
    sums: list
    flow: list
    tiles: list
    spans: list


def process_bscan(columns, setting, closed=True, trace=False):
    spans = tile_spans(len(columns)) if closed else full_tile_spans(len(columns))
    tiles = []
    previous = None
    for first, width in spans:
        phase = [columns[first + i].phase for i in range(width)]
        quality = [columns[first + i].quality for i in range(width)]
        seeds = None
        if previous is not None:
            last = previous.unwrapped[-1]
            seeds = [(depth, last[depth]) for depth in range(BAND) if last[depth] is not None]
        result = unwrap_tile(phase, quality, setting.floor, seeds, trace)
        tiles.append(result)
        previous = result

    # readout
    beats = []
    for t, (first, width) in enumerate(spans):
        unwrapped = tiles[t].unwrapped
        for i in range(0 if t == 0 else 1, width):
            for pair in range(BAND // 2):
                low = unwrapped[i][2 * pair]
                high = unwrapped[i][2 * pair + 1]
                beats.append([first + i, pair, low, high, False, False])
    if beats:
        beats[0][4] = True
        if closed:
            beats[-1][5] = True

    # vessel integration
    sums = [0] * 16
    for column, pair, low, high, _, _ in beats:
        column_limited = min(column, 4095)
        for i in range(setting.span_count):
            if not setting.column_first[i] <= column_limited <= setting.column_last[i]:
                continue
            total = 0
            if low is not None and setting.depth_first[i] <= 2 * pair <= setting.depth_last[i]:
                total += low
            if high is not None and setting.depth_first[i] <= 2 * pair + 1 <= setting.depth_last[i]:
                total += high
            sums[i] = saturate32(sums[i] + total)
    flow = [saturate32((sums[i] * setting.factor[i] + 8192) >> 14) if i < setting.span_count else 0
            for i in range(16)]
    return BscanResult(beats, sums, flow, tiles, spans)


def beat_word(beat, bscan_number):
    column, pair, low, high, first, last = beat
    word = (low if low is not None else 0) & 0xFFFF
    word |= ((high if high is not None else 0) & 0xFFFF) << 16
    word |= (low is None) << 32
    word |= (high is None) << 33
    word |= first << 34
    word |= last << 35
    word |= (bscan_number & 0xFFF) << 36
    return word


# stimulus words

def ascan_word(data, first=False, offset=0, bscan_start=False, bscan_end=False):
    word = (data & ((1 << 48) - 1)) | (first << 48) | ((offset & 0x3FF) << 49)
    return word | (bscan_start << 59) | (bscan_end << 60)


def pack_beat(i0, q0, i1, q1):
    return (i0 & 0xFFF) | ((q0 & 0xFFF) << 12) | ((i1 & 0xFFF) << 24) | ((q1 & 0xFFF) << 36)


def unpack_beat(data):
    return (signed(data, 12), signed(data >> 12, 12), signed(data >> 24, 12), signed(data >> 36, 12))


def ring_header(op, address, node=ENGINE_NODE):
    return ((op & 3) << 14) | ((node & 0x3F) << 8) | (address & 0xFF)


# the engine seen at its ports

@dataclass
class Frame:
    key: int
    header: int
    data: int
    check: bool = False
    expected: int = 0
    reset: int = None
    offset_ns: int = 0


@dataclass
class Reset:
    key: int
    delay: int
    length_ns: int
    core: bool
    ring: bool


@dataclass
class Bscan:
    number: int
    start_key: int
    epoch: int
    setting: Setting
    ascans: list = field(default_factory=list)
    keys: list = field(default_factory=list)
    columns: list = field(default_factory=list)
    end_key: int = None
    closed: bool = False
    lost: bool = False
    result: BscanResult = None
    bound: float = 0.0
    table: list = None
    sequence: int = 0
    published: list = None


@dataclass
class Outcome:
    vel: list
    flow: list
    frames: list
    bscans: list
    bscan_count: int
    ascans: int


class DopplerEngine:

    def __init__(self, period=0, ready=0, bins=HIST_BINS, trace=False, duty=None):
        self.period = period
        self.ready = ready
        self.duty = duty
        self.bins = bins
        self.trace = trace

    # ring domain

    def ring_reset(self, time):
        self.registers = register_defaults()
        self.committed = dict(self.registers)
        self.ring_resets.append(time)

    # a commit takes the registers as they stand at its own write, held or not
    def commit(self, key):
        self.commit_key = key
        self.committed = dict(self.registers)
        self.pending = Setting.from_registers(self.committed)

    def ring_frame(self, frame):
        op = frame.header >> 14
        node = (frame.header >> 8) & 0x3F
        address = frame.header & 0xFF
        time = frame.key - 0.25
        if node != ENGINE_NODE or op in (OP_READ_RESPONSE, OP_WRITE_ACKNOWLEDGE):
            frame.check, frame.expected = True, frame.data
            return
        if op == OP_WRITE:
            frame.check, frame.expected = True, frame.data
            if address in REGISTER_WIDTHS:
                self.registers[address] = frame.data & ((1 << REGISTER_WIDTHS[address]) - 1)
            elif address == ADDRESS_COMMIT:
                self.commit(frame.key)
            return
        if address in REGISTER_WIDTHS:
            frame.check, frame.expected = True, self.registers[address]
        elif address == ADDRESS_ID:
            frame.check, frame.expected = True, ENGINE_ID
        elif address == ADDRESS_COMMIT:
            # busy also reads 1 from a core reset until the committed set has been sent again
            quiet = self.commit_key is None or self.commit_key <= frame.key - 2
            quiet = quiet and not any(frame.key - 2 <= k <= frame.key for k in self.core_reset_keys)
            frame.check, frame.expected = quiet, 0
        elif address == ADDRESS_IRQ:
            frame.check, frame.expected = False, 0
        elif address in PUBLISHED_ADDRESSES:
            self.published_reads.append((frame, time, address))
        else:
            frame.check, frame.expected = True, 0

    # core domain

    def core_reset(self, key, time):
        for bscan in self.bscans:
            if bscan.lost or bscan.epoch != self.epoch:
                continue
            if bscan.closed and bscan.table is not None and time < bscan.end_key + bscan.bound:
                raise AmbiguousCase(f'core reset at key {key} may come before B-scan {bscan.number} ends its output')
        if self.open_bscan is not None:
            self.finish_lost(self.open_bscan)
            self.open_bscan = None
        self.current = None
        self.synced = False
        self.epoch += 1
        self.core_reset_keys.append(key)
        self.pending = Setting.from_registers(self.committed)

    def finish_lost(self, bscan):
        bscan.lost = True
        bscan.result = process_bscan(bscan.columns, bscan.setting, closed=False, trace=self.trace)
        self.tiles.extend((bscan, t) for t in range(len(bscan.result.spans)))

    def start_ascan(self, word, key):
        bscan_start = bool(word >> 59 & 1)
        bscan_end = bool(word >> 60 & 1)
        offset = (word >> 49) & 0x3FF
        if bscan_start:
            if self.open_bscan is not None:
                self.close_bscan(self.open_bscan)
            if self.commit_key == key:
                raise AmbiguousCase(f'commit keyed at the start of B-scan {self.bscan_count}')
            self.open_bscan = Bscan(self.bscan_count - 1, key, self.epoch, self.pending)
            self.bscans.append(self.open_bscan)
        self.current = {'key': key, 'offset': offset, 'end': bscan_end, 'bscan': self.open_bscan,
                        'i': np.zeros(SAMPLES, dtype=np.int64), 'q': np.zeros(SAMPLES, dtype=np.int64), 'beats': 0}

    def finish_ascan(self):
        ascan = self.current
        self.current = None
        bscan = ascan['bscan']
        if bscan is None:
            return
        samples = (ascan['i'], ascan['q'])
        if bscan.ascans:
            bscan.columns.append(make_column(samples, bscan.ascans[-1], ascan['offset'], self.bins))
        bscan.ascans.append(samples)
        bscan.keys.append(ascan['key'])
        if ascan['end']:
            self.close_bscan(bscan)

    def close_bscan(self, bscan):
        bscan.closed = True
        bscan.end_key = bscan.keys[-1] if bscan.keys else bscan.start_key
        bscan.result = process_bscan(bscan.columns, bscan.setting, trace=self.trace)
        for t in range(len(bscan.result.spans)):
            self.tiles.append((bscan, t))
        if bscan.columns:
            self.sequence[bscan.epoch] = self.sequence.get(bscan.epoch, 0) + 1
            bscan.sequence = self.sequence[bscan.epoch] & 0xFFFF
            bscan.table = bscan.result.flow
            bscan.bound = self.settle_bound(bscan)
        if self.open_bscan is bscan:
            self.open_bscan = None

    def settle_bound(self, bscan):
        recent = 0
        for other, t in self.tiles:
            if other.epoch != bscan.epoch:
                continue
            first, width = other.result.spans[t]
            last_key = other.keys[first + width]
            if bscan.end_key - PENDING_WINDOW_ASCANS < last_key <= bscan.end_key:
                recent += width
        recent = min(recent, PENDING_COLUMNS_LIMIT)
        if self.duty:
            stretch = self.duty[0] / self.duty[1]
        else:
            stretch = 16 / self.ready if self.ready else 1
        cycles = UNWRAP_COLUMN_CYCLES * recent + 128 * 16 * stretch + SETTLE_MARGIN_CYCLES
        return math.ceil(cycles / max(self.period, ASCAN_MIN_CYCLES)) + 1

    def input_error(self, time):
        self.errors.append((self.epoch, time))

    def beat(self, word, key):
        first = bool(word >> 48 & 1)
        if not self.synced:
            if not (first and word >> 59 & 1):
                return
            self.synced = True
        if first:
            if self.current is not None:
                self.input_error(key - 0.5)
                self.finish_ascan()
            self.stray_counted = False
            self.start_ascan(word, key)
        elif self.current is None:
            if not self.stray_counted:
                self.input_error(self.last_key + 0.5)
                self.stray_counted = True
            return
        ascan = self.current
        i0, q0, i1, q1 = unpack_beat(word)
        depth = 2 * ascan['beats']
        ascan['i'][depth], ascan['q'][depth] = i0, q0
        ascan['i'][depth + 1], ascan['q'][depth + 1] = i1, q1
        ascan['beats'] += 1
        if ascan['beats'] == BEATS:
            self.finish_ascan()

    def run(self, words, frames, resets):
        self.registers = register_defaults()
        self.committed = dict(self.registers)
        self.pending = DEFAULT_SETTING
        self.ring_resets = []
        self.commit_key = None
        self.published_reads = []
        self.bscans = []
        self.tiles = []
        self.errors = []
        self.sequence = {}
        self.core_reset_keys = []
        self.epoch = 0
        self.open_bscan = None
        self.current = None
        self.synced = False
        self.stray_counted = False
        self.bscan_count = 0
        self.last_key = -1

        frames_by_key = {}
        for frame in frames:
            if frame.reset is not None:
                continue
            frames_by_key.setdefault(frame.key, []).append(frame)
        resets_by_key = {}
        for reset in resets:
            resets_by_key.setdefault(reset.key, []).append(reset)

        # frames timed within a core reset follow it in order, and end before it does
        timed = {}
        for frame in frames:
            if frame.reset is None:
                continue
            reset = resets[frame.reset]
            if reset.ring or not reset.core:
                raise AmbiguousCase(f'frame timed in reset {frame.reset}, which is not a core reset alone')
            if frame.key != reset.key or frame.offset_ns + FRAME_NS > reset.length_ns:
                raise AmbiguousCase(f'frame at {frame.offset_ns} ns does not fall within reset {frame.reset}')
            timed.setdefault(id(reset), []).append(frame)
        for group in timed.values():
            times = [frame.offset_ns for frame in group]
            if any(later - earlier < FRAME_NS for earlier, later in zip(times, times[1:])):
                raise AmbiguousCase('frames timed in a reset are less than a frame apart or out of order')

        def events(key):
            for frame in frames_by_key.pop(key, []):
                if any(r < key < r + 1.5 for r in self.ring_resets):
                    raise AmbiguousCase(f'frame at key {key} follows a ring reset too closely')
                self.ring_frame(frame)

        # a ring reset acts first, so a core reset at the same time receives the reset values
        def apply_resets(key):
            for reset in sorted(resets_by_key.pop(key, []), key=lambda r: not r.ring):
                time = key + 0.5

                # the next beat 0 may follow this A-scan's last beat at once until input is in step again
                limit = ASCAN_MIN_CYCLES if self.synced else BEATS
                if not 0 < reset.delay < limit - 4:
                    raise AmbiguousCase(f'reset at key {key} may come after the next A-scan starts')
                if reset.ring:
                    if self.commit_key is not None and self.commit_key >= key:
                        raise AmbiguousCase(f'ring reset at key {key} may meet a commit')
                    self.ring_reset(time)
                if reset.core:
                    self.core_reset(key, time)
                    for frame in timed.get(id(reset), []):
                        self.ring_frame(frame)

        key = -1
        for word in words:
            if word >> 48 & 1:
                key += 1
                self.last_key = key
                events(key)
                if word >> 59 & 1:
                    self.bscan_count += 1
                self.beat(word, key)
                apply_resets(key)
            else:
                self.beat(word, key)
        for later in sorted(set(frames_by_key) | set(resets_by_key)):
            events(later)
            apply_resets(later)
        if self.open_bscan is not None:
            self.finish_lost(self.open_bscan)

        vel = []
        for bscan in self.bscans:
            if bscan.result is not None:
                vel.extend(beat_word(beat, bscan.number) for beat in bscan.result.beats)
        flow = self.resolve_tables()
        self.resolve_published_reads()
        return Outcome(vel, flow, frames, self.bscans, self.bscan_count, key + 1)

    # counters as each table publishes them

    def resolve_tables(self):
        for bscan, t in self.tiles:
            if bscan.result.tiles[t].dropped_clamps:
                raise AmbiguousCase(f'B-scan {bscan.number} drops a push whose turn count would clamp')
        tables = []
        for bscan in self.bscans:
            if bscan.table is None or bscan.lost:
                continue
            for r in self.ring_resets:
                if bscan.end_key < r < bscan.end_key + bscan.bound:
                    raise AmbiguousCase(f'ring reset may meet the flow table of B-scan {bscan.number}')
            errors = 0
            for epoch, time in self.errors:
                if epoch != bscan.epoch:
                    continue
                if time <= bscan.end_key + 0.5:
                    errors += 1
                elif time < bscan.end_key + bscan.bound:
                    raise AmbiguousCase(f'input error at {time} may or may not reach table of B-scan {bscan.number}')
            drops = 0
            clamps = 0
            tiles = [(b, t) for b, t in self.tiles if b.epoch == bscan.epoch]
            own_last = max(i for i, (b, t) in enumerate(tiles) if b is bscan)
            for i, (other, t) in enumerate(tiles):
                tile = other.result.tiles[t]
                if i <= own_last:
                    drops += tile.drops
                    clamps += tile.clamps
                elif i == own_last + 1 and (tile.drops or tile.clamps):
                    first, width = other.result.spans[t]
                    if other.keys[first + width] < bscan.end_key + bscan.bound:
                        raise AmbiguousCase(f'counters of the tile after B-scan {bscan.number} may reach its table')
            drops = saturate16(drops)
            clamps = saturate16(clamps)
            errors = saturate16(errors)
            status = (drops > 0) | (clamps > 0) << 1 | (errors > 0) << 2
            table = [value & 0xFFFFFFFF for value in bscan.table]
            table += [bscan.sequence, status, drops, clamps, errors, bscan.number, 0, 0]
            bscan.published = table
            tables.append(table)
        return tables

    def resolve_published_reads(self):
        for frame, time, address in self.published_reads:
            latest = None
            unknown = False
            for bscan in self.bscans:
                if bscan.published is None:
                    continue
                if bscan.end_key < time < bscan.end_key + bscan.bound:
                    unknown = True
                elif time >= bscan.end_key + bscan.bound:
                    latest = bscan
            if unknown:
                frame.check, frame.expected = False, 0
                continue
            value = 0
            if latest is not None and not any(latest.end_key + latest.bound <= r < time for r in self.ring_resets):
                table = latest.published
                if address >= ADDRESS_FLOW:
                    flow = table[(address - ADDRESS_FLOW) // 2]
                    value = flow >> 16 if (address - ADDRESS_FLOW) % 2 == 0 else flow & 0xFFFF
                else:
                    value = {ADDRESS_STATUS: table[17], ADDRESS_FLOW_SEQUENCE: table[16],
                             ADDRESS_QUEUE_DROPS: table[18], ADDRESS_CLAMP_COUNT: table[19],
                             ADDRESS_INPUT_ERRORS: table[20]}[address]
            frame.check, frame.expected = True, value
