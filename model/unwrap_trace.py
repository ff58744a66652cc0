import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import doppler_model

BAND = 256
WORDS = 32
LEVELS = 8
QUEUE_ENTRIES = 2048
LINES = 12
HINTS = 2
STREAM_HINT_DELAY = 2
HEAD_LOOKAHEAD = 2
TAG_DEPTH = 2
CHAINS = 3
WRITE_QUEUE = 10
WRITE_ROOM = 4
WRITE_BUSY = 6
SLOT_BUFFER = 12
BANK_LATENCY = 4
QUEUE_LATENCY = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_of(column, depth):
    return (column, depth >> 3)


def bank_address(pair, column, word):
    return 2 * pair + (column & 1), 32 * (column >> 1) + word


def neighbours(column, depth, width):
    result = []
    for neighbour_column, neighbour_depth in ((column, depth - 1), (column, depth + 1),
                                              (column - 1, depth), (column + 1, depth)):
        if 0 <= neighbour_depth < BAND and 0 <= neighbour_column < width:
            result.append((neighbour_column, neighbour_depth))
    return result


def needed_words(column, depth, width):
    words = [word_of(column, depth)]
    for neighbour in neighbours(column, depth, width):
        if word_of(*neighbour) not in words:
            words.append(word_of(*neighbour))
    return words


def unwrapped_value(reference, phase):
    """U of a popped pixel from its entry's reference value and its own phase"""
    turns = signed(reference >> 12, 4) + ((reference >> 11) & 1)
    difference = phase - signed(reference, 12)
    turns += 1 if difference < -2048 else -1 if difference >= 2048 else 0
    clamped = turns > 3 or turns < -4
    turns = max(-4, min(3, turns))
    return turns, (4096 * turns + phase) & 0xFFFF, clamped


class Chain:
    """one of the interleaved lists of a level: a head in flops, words in the queue macro, a tail in flops"""

    def __init__(self):
        self.head = None
        self.inflight = None
        self.rest = 0
        self.link = None
        self.tail = None


class Line:

    def __init__(self):
        self.tag = None
        self.pending = False
        self.arrival = 0
        self.dirty = False
        self.data = None


class Pop:

    def __init__(self, entry):
        self.entry = entry
        self.found = False
        self.lines = {}
        self.pushes = []


class Unwrapper:

    def __init__(self, banks, pair, width, first, best, floor):
        self.banks = banks
        self.pair = pair
        self.width = width
        self.first = first
        self.best = best
        self.floor = floor
        self.cycle = 0

        self.chains = [Chain() for _ in range(CHAINS * LEVELS)]
        self.counts = [0] * LEVELS
        self.fresh = [0] * LEVELS
        self.push_side = [0] * LEVELS
        self.pop_side = [0] * LEVELS
        self.ram = {}
        self.write_queue = []
        self.slot_buffer = []
        self.unused = 0
        self.free_head = None
        self.free_count = 0
        self.free_reading = False
        self.queue_returns = []
        self.live = 0

        self.lines = [Line() for _ in range(LINES)]
        self.write_backs = {}
        self.held = set()
        self.bank_returns = []
        self.hints = []
        self.hint_queue = []
        self.head_turn = 0
        self.look = []
        self.look_level = None
        self.look_side = 0
        self.look_popped = False
        self.appended_chains = set()

        self.stage_s_last = None
        self.stage_t = []
        self.stage_l = None
        self.stage_c = None
        self.drops = 0
        self.clamps = 0

        self.phase = 'seed'
        self.seed_word = 0
        self.seed_words = []
        self.seed_pushes = []
        self.seed_writes = []
        self.seeded = 0
        self.best_done = False
        self.scan = 0
        self.scan_issue = 0
        self.scan_found = False
        self.background_pending = False
        self.background_column = 0
        self.column_word = [0] * width
        self.column_done = [False] * width
        self.stats = {'pops': 0, 'queue_reads': 0, 'queue_writes': 0, 'bank_reads': 0, 'bank_writes': 0,
                      'fetches': 0, 'seed': 0, 'flood': 0, 'flush': 0, 'scan': 0, 'wait_words': 0}

    # memory ports, one access a cycle each

    def bank_read(self, bank, address, sink):
        self.bank_busy.add(bank)
        self.stats['bank_reads'] += 1
        self.bank_returns.append((self.cycle + BANK_LATENCY, list(self.banks[bank][address]), sink))

    def bank_write(self, bank, address, data):
        self.bank_busy.add(bank)
        self.stats['bank_writes'] += 1
        self.banks[bank][address] = list(data)

    def queue_read(self, slot, sink):
        self.queue_busy = True
        self.stats['queue_reads'] += 1
        self.queue_returns.append((self.cycle + QUEUE_LATENCY, self.ram.get(slot), slot, sink))

    def queue_write(self, slot, word):
        self.queue_busy = True
        self.stats['queue_writes'] += 1
        self.ram[slot] = word

    # queue slots: a never-used count, a small buffer, and a free list linked through next

    def free_slot(self, slot):
        if len(self.slot_buffer) < SLOT_BUFFER:
            self.slot_buffer.append(slot)
        else:
            self.write_queue.append((slot, (self.free_head, None)))
            self.free_head = slot
            self.free_count += 1

    def take_slot(self):
        if self.slot_buffer:
            return self.slot_buffer.pop()
        self.unused += 1
        return self.unused - 1

    # level lists

    def needs_slot(self, chain):
        return chain.head is not None or chain.inflight is not None or chain.rest > 0

    def append(self, level, entry):
        index = CHAINS * level + self.push_side[level]
        chain = self.chains[index]
        self.push_side[level] = (self.push_side[level] + 1) % CHAINS
        if not self.needs_slot(chain):
            chain.head = entry
            self.appended_chains.add(index)
        else:
            slot = self.take_slot()
            if chain.rest == 0:
                chain.link = slot
            else:
                tail_entry, tail_slot = chain.tail
                self.write_queue.append((tail_slot, (slot, tail_entry)))
            chain.tail = (entry, slot)
            chain.rest += 1
        self.counts[level] += 1

    def append_ready(self, pushes):
        """room in the write queue and slots for a cycle's appends"""
        sides = list(self.push_side)
        slots = 0
        for _, _, level, _ in pushes:
            slots += self.needs_slot(self.chains[CHAINS * level + sides[level]])
            sides[level] = (sides[level] + 1) % CHAINS
        ready = len(self.slot_buffer) + QUEUE_ENTRIES - self.unused
        return len(self.write_queue) <= WRITE_ROOM and slots <= ready

    def settle(self, chain):
        if chain.head is None and chain.inflight is None and chain.rest == 1:
            entry, slot = chain.tail
            chain.head = entry
            chain.tail = None
            chain.rest = 0
            self.free_slot(slot)

    def top_level(self):
        levels = [level for level in range(LEVELS) if self.counts[level]]
        return max(levels) if levels else None

    def look_start(self):
        """the look-ahead register is formed from the state at the start of a cycle"""
        self.look_level = self.top_level()
        self.look_side = self.pop_side[self.look_level] if self.look_level is not None else 0
        self.look_popped = False
        self.appended_chains = set()

    def look_end(self):
        """the next two heads of that level, stepped on by a pop from it and refreshed by
        refills that land; heads that appends filled in the cycle are seen a cycle later"""
        self.look = []
        if self.look_level is None:
            return
        side = self.look_side + (1 if self.look_popped else 0)
        for step in range(HEAD_LOOKAHEAD):
            index = CHAINS * self.look_level + (side + step) % CHAINS
            head = self.chains[index].head
            if head is not None and index not in self.appended_chains:
                self.look.append(head)

    # word cache

    def find(self, word):
        for index, line in enumerate(self.lines):
            if line.tag == word:
                return index
        return None

    def ready(self, word):
        index = self.find(word)
        return index is not None and not self.lines[index].pending and self.lines[index].arrival <= self.cycle

    def hint(self, column, depth, delay):
        self.hint_queue.append((self.cycle + delay, column, depth))

    def hints_arrive(self):
        for item in [h for h in self.hint_queue if h[0] <= self.cycle]:
            self.hint_queue.remove(item)
            if len(self.hints) == HINTS:
                self.hints.pop(0)
            self.hints.append(item[1:])

    def lookups(self):
        """port A: the tag stage's words, else a head; port B: the newest hint, else a head"""
        heads = self.look
        groups = []
        waiting = [pop for pop in self.stage_t if not pop.found]
        if waiting:
            groups.append(needed_words(waiting[0].entry[0], waiting[0].entry[1], self.width))
        elif heads:
            self.head_turn = (self.head_turn + 1) % len(heads)
            groups.append(needed_words(heads[self.head_turn][0], heads[self.head_turn][1], self.width))
        if self.hints:
            column, depth = self.hints.pop()
            groups.append(needed_words(column, depth, self.width))
        elif heads:
            self.head_turn = (self.head_turn + 1) % len(heads)
            groups.append(needed_words(heads[self.head_turn][0], heads[self.head_turn][1], self.width))
        return groups

    def fetch(self, groups):
        """one new line a bank side and at most one dirty victim a cycle"""
        protected = {i for i, line in enumerate(self.lines) if line.pending}
        for stage in self.stage_t + [self.stage_l, self.stage_c]:
            if stage is not None:
                protected.update(stage.lines.values())
        for words in groups:
            for word in words:
                index = self.find(word)
                if index is not None:
                    protected.add(index)
        captured = False
        allocations = 0
        for words in groups:
            for word in words:
                if self.find(word) is not None:
                    continue
                bank, address = bank_address(self.pair, word[0], word[1])
                if bank in self.bank_busy:
                    continue
                candidates = [index for index in range(LINES) if index not in protected]
                if not candidates:
                    return
                victim = candidates[-1] if allocations else candidates[0]
                line = self.lines[victim]
                if line.dirty and (captured or line.tag[0] & 1 in self.held):
                    continue
                if line.dirty:
                    captured = True
                    self.write_backs[line.tag[0] & 1] = bank_address(self.pair, *line.tag) + (list(line.data),)
                line.tag = word
                line.pending = True
                line.dirty = False
                protected.add(victim)
                allocations += 1
                self.stats['fetches'] += 1
                self.bank_read(bank, address, ('line', victim))

    # pop pipeline: select, tag, line read, check

    def check(self):
        pop = self.stage_c
        if not pop.pushes:
            column, depth, reference = pop.entry
            own = self.lines[pop.lines[word_of(column, depth)]]
            phase = signed(own.data[depth & 7], 12)
            turns, value, clamped = unwrapped_value(reference, phase)
            candidates = []
            for neighbour_column, neighbour_depth in neighbours(column, depth, self.width):
                line = self.lines[pop.lines[word_of(neighbour_column, neighbour_depth)]]
                pixel = line.data[neighbour_depth & 7]
                if not pixel >> 15 and (pixel >> 12) & 7 >= self.floor:
                    candidates.append((neighbour_column, neighbour_depth, (pixel >> 12) & 7, value))
            room = QUEUE_ENTRIES - (self.live - 1)
            pushes = candidates[:room]
            if not self.append_ready(pushes[:2]):
                return False
            own.data[depth & 7] = (1 << 15) | ((turns & 7) << 12) | (phase & 0xFFF)
            own.dirty = True
            self.clamps += clamped
            self.drops += len(candidates) - len(pushes)
            self.live += len(pushes) - 1
            self.fresh = [0] * LEVELS
            for neighbour_column, neighbour_depth, quality, _ in pushes:
                line = self.lines[pop.lines[word_of(neighbour_column, neighbour_depth)]]
                line.data[neighbour_depth & 7] |= 1 << 15
                line.dirty = True
                self.fresh[quality] += 1
            pop.pushes = pushes + [None]
        elif not self.append_ready(pop.pushes[:-1]):
            return False
        batch = [p for p in pop.pushes[:2] if p is not None]
        del pop.pushes[:2]
        for column, depth, quality, value in batch:
            self.append(quality, (column, depth, value))
        return not pop.pushes or pop.pushes == [None]

    def select(self, previous_done):
        eligible = [self.counts[level] > (self.fresh[level] if previous_done else 0) for level in range(LEVELS)]
        if not any(eligible):
            if not previous_done:
                return 'wait'
            eligible = [count > 0 for count in self.counts]
        if not any(eligible):
            return 'empty'
        level = max(i for i in range(LEVELS) if eligible[i])
        chain = self.chains[CHAINS * level + self.pop_side[level]]
        if chain.head is None:
            return 'wait'
        entry = chain.head
        chain.head = None
        self.counts[level] -= 1
        self.pop_side[level] = (self.pop_side[level] + 1) % CHAINS
        if level == self.look_level:
            self.look_popped = True
        self.settle(chain)
        self.stage_t.append(Pop(entry))
        before = self.stage_s_last
        self.stage_s_last = entry
        if before is not None and before[0] == entry[0] and abs(before[1] - entry[1]) == 1:
            ahead = (entry[1] & ~7) + (12 if entry[1] > before[1] else -4)
            if 0 <= ahead < BAND:
                self.hint(entry[0], ahead, STREAM_HINT_DELAY)
        self.stats['pops'] += 1
        return 'popped'

    def flood(self):
        check_busy = self.stage_c is not None
        check_done = check_busy and self.check()
        if check_done:
            self.stage_c = None
        line_busy = self.stage_l is not None
        if line_busy and not check_busy:
            self.stage_c = self.stage_l
            self.stage_l = None
        tag_count = len(self.stage_t)
        self.fetch(self.lookups())
        for pop in self.stage_t:
            words = needed_words(pop.entry[0], pop.entry[1], self.width)
            if all(self.find(w) is not None for w in words):
                pop.found = True
                pop.lines = {w: self.find(w) for w in words}
        if self.stage_t:
            pop = self.stage_t[0]
            words = needed_words(pop.entry[0], pop.entry[1], self.width)
            if all(self.ready(w) for w in words) and not line_busy:
                self.stage_l = self.stage_t.pop(0)
            elif not all(self.ready(w) for w in words):
                self.stats['wait_words'] += 1
        if tag_count + line_busy <= TAG_DEPTH - 1 and not check_busy and len(self.write_queue) < WRITE_BUSY:
            if self.select(tag_count + line_busy == 0) == 'empty' and not self.stage_t and self.stage_l is None \
                    and self.stage_c is None:
                return 'empty'
        return 'busy'

    # queue port: a chain refill, else the oldest queued write, else a free-list read

    def queue_port(self):
        for index in range(CHAINS * LEVELS - 1, -1, -1):
            chain = self.chains[index]
            if chain.head is None and chain.inflight is None and chain.rest >= 2 and len(self.write_queue) < WRITE_BUSY:
                if any(slot == chain.link for slot, _ in self.write_queue):
                    break
                chain.inflight = chain.link
                chain.rest -= 1
                self.queue_read(chain.link, ('chain', index))
                return
        if self.write_queue:
            slot, word = self.write_queue.pop(0)
            self.queue_write(slot, word)
            return
        if len(self.slot_buffer) < 2 and not self.write_queue and self.unused >= QUEUE_ENTRIES - 1 and self.free_count and not self.free_reading:
            self.free_reading = True
            self.free_count -= 1
            self.queue_read(self.free_head, ('free',))

    def queue_arrivals(self):
        for item in [r for r in self.queue_returns if r[0] == self.cycle]:
            self.queue_returns.remove(item)
            _, word, slot, sink = item
            if sink[0] == 'chain':
                chain = self.chains[sink[1]]
                following, entry = word
                chain.head = entry
                chain.inflight = None
                chain.link = following
                self.free_slot(slot)
            else:
                self.free_reading = False
                self.free_head = word[0]
                self.slot_buffer.append(slot)

    def bank_arrivals(self):
        for item in [r for r in self.bank_returns if r[0] == self.cycle]:
            self.bank_returns.remove(item)
            _, data, sink = item
            if sink[0] == 'line':
                line = self.lines[sink[1]]
                line.data = data
                line.pending = False
                line.arrival = self.cycle
            else:
                sink[1](data, *sink[2:])

    # seeding from column 15 of the other pair, or from the best pixel

    def seed_push(self):
        """one push and one marked-word write a cycle; True while any is left"""
        if self.seed_pushes and self.append_ready(self.seed_pushes[:1]):
            column, depth, quality, value = self.seed_pushes.pop(0)
            self.append(quality, (column, depth, value))
            self.live += 1
            self.seeded += 1
        if self.seed_writes:
            bank, address, data = self.seed_writes[0]
            if bank not in self.bank_busy:
                self.bank_write(bank, address, data)
                self.seed_writes.pop(0)
        return bool(self.seed_pushes or self.seed_writes)

    def seed_step(self):
        busy = self.seed_push()
        if self.first:
            if not self.best_done:
                self.best_done = True
                column, depth, quality = self.best
                if quality >= self.floor:
                    bank, address = bank_address(self.pair, column, depth >> 3)
                    self.bank_read(bank, address, ('call', self.best_arrived, bank, address))
                    return 'busy'
            return 'busy' if busy or self.bank_returns else 'done'
        if self.seed_word < WORDS and len(self.seed_words) < 2 and len(self.seed_pushes) <= 8:
            old_bank, old_address = bank_address(1 - self.pair, 15, self.seed_word)
            new_bank, new_address = bank_address(self.pair, 0, self.seed_word)
            if old_bank not in self.bank_busy and new_bank not in self.bank_busy:
                parts = {}
                self.seed_words.append(parts)
                self.bank_read(old_bank, old_address, ('call', self.seed_arrived, parts, 'old', self.seed_word))
                self.bank_read(new_bank, new_address, ('call', self.seed_arrived, parts, 'new', self.seed_word))
                self.seed_word += 1
        if self.seed_word == WORDS and not self.seed_words and not busy:
            if self.seeded == 0:
                self.first = True
            else:
                return 'done'
        return 'busy'

    def seed_arrived(self, data, parts, part, word):
        parts[part] = data
        if len(parts) < 2:
            return
        self.seed_words.remove(parts)
        old, new = parts['old'], parts['new']
        merged = list(new)
        for lane in range(8):
            if old[lane] >> 15:
                merged[lane] = old[lane]
                value = (4096 * signed(old[lane] >> 12, 3) + signed(old[lane], 12)) & 0xFFFF
                self.seed_pushes.append((0, 8 * word + lane, (new[lane] >> 12) & 7, value))
        if merged != new:
            self.seed_writes.append(bank_address(self.pair, 0, word) + (merged,))

    def best_arrived(self, data, bank, address):
        column, depth, _ = self.best
        merged = list(data)
        pixel = data[depth & 7]
        merged[depth & 7] = pixel | (1 << 15)
        self.seed_pushes.append((column, depth, (pixel >> 12) & 7, signed(pixel, 12) & 0xFFFF))
        self.seed_writes.append((bank, address, merged))

    # flush, and the resume scan that also runs behind the flood

    def flush_step(self):
        for index, line in enumerate(self.lines):
            side = line.tag[0] & 1 if line.tag else 0
            if line.dirty and side not in self.write_backs and side not in self.held:
                self.write_backs[side] = bank_address(self.pair, *line.tag) + (list(line.data),)
                line.dirty = False
                break
        if any(line.dirty or line.pending for line in self.lines) or self.write_backs:
            return 'busy'
        if self.background_pending:
            return 'busy'
        for line in self.lines:
            line.tag = None
        return 'done'

    def all_popped(self):
        return self.stats['pops'] == self.width * BAND

    def next_word(self, position):
        """the word after a position's, past the words of a later column already seen closed"""
        position = (position | 7) + 1
        column, depth = divmod(position, BAND)
        if depth == 0 and column < self.width:
            position += 8 * self.column_word[column]
        return position

    def scan_step(self):
        if self.scan_found:
            if self.seed_push():
                return 'busy'
            self.scan_found = False
            return 'found'
        if self.all_popped():
            return 'done'
        if self.scan_issue < self.width * BAND:
            column, depth = divmod(self.scan_issue, BAND)
            bank, address = bank_address(self.pair, column, depth >> 3)
            if bank not in self.bank_busy:
                self.bank_read(bank, address, ('call', self.scan_arrived, self.scan_issue, True))
                self.scan_issue = self.next_word(self.scan_issue)
        elif not self.bank_returns:
            return 'done'
        return 'busy'

    def background_scan(self):
        """at the resume position, or in a later column once that position waits on an open pixel"""
        if self.background_pending or self.scan >= self.width * BAND or self.all_popped():
            return
        scan_column = self.scan // BAND
        if self.background_column > scan_column and self.column_done[self.background_column]:
            self.background_column = self.background_after(self.background_column)
            return
        if self.background_column > scan_column:
            position = self.background_column * BAND + 8 * self.column_word[self.background_column]
        else:
            position = self.scan
        column, depth = divmod(position, BAND)
        bank, address = bank_address(self.pair, column, depth >> 3)
        if bank not in self.bank_busy:
            self.background_pending = True
            self.bank_read(bank, address, ('call', self.scan_arrived, position, False))

    def background_after(self, column):
        column = max(column, self.scan // BAND) + 1
        return self.scan // BAND if column == self.width else column

    def ahead_arrived(self, data, column, word):
        for lane in range(8):
            pixel = data[lane]
            if not pixel >> 15 and (pixel >> 12) & 7 >= self.floor:
                self.background_column = self.background_after(column)
                return
        if word == WORDS - 1:
            self.column_done[column] = True
            self.background_column = self.background_after(column)
        else:
            self.column_word[column] = word + 1

    def scan_arrived(self, data, position, resume):
        if not resume:
            self.background_pending = False
            column, depth = divmod(position, BAND)
            if column > self.scan // BAND:
                if self.phase == 'flood' and self.background_column == column:
                    self.ahead_arrived(data, column, depth >> 3)
                return
        if position != self.scan or self.scan_found or resume != (self.phase == 'scan'):
            return
        column, depth = divmod(position, BAND)
        for lane in range(depth & 7, 8):
            pixel = data[lane]
            if not pixel >> 15 and (pixel >> 12) & 7 >= self.floor:
                self.scan = column * BAND + (depth & ~7) + lane
                if resume:
                    merged = list(data)
                    merged[lane] = pixel | (1 << 15)
                    self.seed_pushes.append((column, self.scan % BAND, (pixel >> 12) & 7, signed(pixel, 12) & 0xFFFF))
                    self.seed_writes.append(bank_address(self.pair, column, depth >> 3) + (merged,))
                    self.scan_issue = self.scan
                    self.scan_found = True
                elif self.phase == 'flood':
                    self.background_column = self.background_after(column)
                return
        self.scan = self.next_word(position)

    # one cycle

    def step(self):
        self.bank_busy = set()
        self.queue_busy = False
        self.look_start()
        self.hints_arrive()
        self.held = set(self.write_backs)
        for side in list(self.write_backs):
            bank, address, data = self.write_backs.pop(side)
            self.bank_write(bank, address, data)
        self.bank_arrivals()
        self.queue_port()
        self.stats[self.phase] += 1
        if self.phase == 'seed':
            if self.seed_step() == 'done':
                self.phase = 'flood'
        elif self.phase == 'flood':
            if self.flood() == 'empty':
                self.phase = 'flush'
            else:
                self.background_scan()
        elif self.phase == 'flush':
            if self.flush_step() == 'done':
                self.phase = 'scan'
                self.scan_issue = self.scan
        elif self.phase == 'scan':
            result = self.scan_step()
            if result == 'found':
                self.phase = 'flood'
                self.fresh = [0] * LEVELS
            elif result == 'done':
                self.phase = 'done'
        self.queue_arrivals()
        self.look_end()
        self.cycle += 1

    def run(self, limit=200000):
        while self.phase != 'done':
            self.step()
            if self.cycle > limit:
                raise RuntimeError('no progress')
        return self.cycle


# test tiles

def bank_image(pair, phase, quality, previous=None):
    banks = [[[0] * 8 for _ in range(256)] for _ in range(4)]
    for column in range(len(phase)):
        for depth in range(BAND):
            bank, address = bank_address(pair, column, depth >> 3)
            banks[bank][address][depth & 7] = ((quality[column][depth] & 7) << 12) | (phase[column][depth] & 0xFFF)
    if previous is not None:
        for depth in range(BAND):
            bank, address = bank_address(1 - pair, 15, depth >> 3)
            banks[bank][address][depth & 7] = previous[depth]
    return banks


def smooth_tile(generator, width, levels):
    slope_column = generator.uniform(-300, 300)
    slope_depth = generator.uniform(-120, 120)
    phase = [[doppler_model.wrap12(int(slope_column * c + slope_depth * d + 150 * generator.random()))
              for d in range(BAND)] for c in range(width)]
    quality = [[generator.choice(levels) for d in range(BAND)] for c in range(width)]
    return phase, quality


def speckled_tile(generator, width):
    phase = [[generator.randrange(-2048, 2048) for d in range(BAND)] for c in range(width)]
    quality = [[generator.randrange(1, 7) for d in range(BAND)] for c in range(width)]
    return phase, quality


def comb_tile(generator, width):
    """bright rows every third depth joined at column 0, so the dim rows between them pile up in the queue"""
    phase = [[generator.randrange(-2048, 2048) for d in range(BAND)] for c in range(width)]
    quality = [[7 if c == 0 or d % 3 == 0 else 1 for d in range(BAND)] for c in range(width)]
    return phase, quality


def expected_banks(pair, phase, quality, result, previous):
    banks = bank_image(pair, phase, quality, previous)
    for column in range(len(phase)):
        for depth in range(BAND):
            value = result.unwrapped[column][depth]
            if value is not None:
                turns = (value - phase[column][depth]) // 4096
                bank, address = bank_address(pair, column, depth >> 3)
                banks[bank][address][depth & 7] = (1 << 15) | ((turns & 7) << 12) | (phase[column][depth] & 0xFFF)
    return banks


def run_case(phase, quality, floor, seeded, generator):
    width = len(phase)
    pair = 1 if seeded else 0
    previous = None
    seeds = None
    if seeded:
        previous = []
        seeds = []
        for depth in range(BAND):
            turns = generator.randrange(-1, 2)
            previous.append((1 << 15) | ((turns & 7) << 12) | (phase[0][depth] & 0xFFF))
            seeds.append((depth, 4096 * turns + phase[0][depth]))
    banks = bank_image(pair, phase, quality, previous)
    unit = Unwrapper(banks, pair, width, not seeded, doppler_model.best_pixel(quality), floor)
    cycles = unit.run()
    result = doppler_model.unwrap_tile(phase, quality, floor, seeds)
    expected = expected_banks(pair, phase, quality, result, previous)
    match = banks == expected and unit.drops == result.drops and unit.clamps == result.clamps
    return cycles, unit, match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    cases = []
    phase, quality = smooth_tile(generator, 16, [4, 5, 6])
    cases.append(('seeded', 'later tile, smooth phase, qualities 4 to 6 at random, floor 2', phase, quality, 2, True))
    phase, quality = smooth_tile(generator, 16, [5])
    cases.append(('seeded, one level', 'later tile, smooth phase, every quality 5, floor 2', phase, quality, 2, True))
    phase, quality = speckled_tile(generator, 16)
    cases.append(('speckled', 'later tile, random phase, qualities 1 to 6 at random, floor 3', phase, quality, 3, True))
    phase, quality = speckled_tile(generator, 16)
    cases.append(('first, speckled', 'first tile, as speckled, best-pixel seed', phase, quality, 3, False))
    phase, quality = smooth_tile(generator, 16, [2, 3, 4, 5, 6, 7])
    cases.append(('first, smooth', 'first tile, smooth phase, qualities 2 to 7, floor 2', phase, quality, 2, False))
    phase, quality = comb_tile(generator, 16)
    cases.append(('queue full', 'later tile, comb of quality 7 over quality 1, floor 1, frontier past 2,048',
                  phase, quality, 1, True))

    print('Generated by model/unwrap_trace.py; do not edit.')
    print()
    print(f'Word cache of {LINES} lines, {HINTS}-entry hint stack, look-ahead over the next {HEAD_LOOKAHEAD} heads of the top level,')
    print(f'{CHAINS} interleaved chains a level, each with its head in flops, {WRITE_QUEUE}-entry queue write buffer,')
    print(f'{SLOT_BUFFER}-slot buffer. Bank and queue reads return {BANK_LATENCY} cycles after the decision.')
    print(f'Victims are the lowest and the highest free line. A stream hint is usable {STREAM_HINT_DELAY} cycles after its selection,')
    print('and the look-ahead is a register that follows pops and refills at once and appends a cycle later.')
    print()
    for name, text, _, _, _, _ in cases:
        print(f'{name:18s} {text}')
    print()
    print('case                busy  per pixel   pops  seed  flood  flush  scan  word wait'
          '  queue reads/writes  bank reads/writes  match')
    for name, _, phase, quality, floor, seeded in cases:
        cycles, unit, match = run_case(phase, quality, floor, seeded, generator)
        s = unit.stats
        print(f'{name:18s} {cycles:5d} {cycles / 4096:10.3f} {s["pops"]:6d} {s["seed"]:5d} {s["flood"]:6d}'
              f' {s["flush"]:6d} {s["scan"]:5d} {s["wait_words"]:10d} {s["queue_reads"]:10d}/{s["queue_writes"]:<8d}'
              f' {s["bank_reads"]:9d}/{s["bank_writes"]:<8d} {"yes" if match else "NO"}')
    print()
    print('busy is from tile start to tile end; per pixel divides it by 4,096 whatever the number of pops.')
    print('match compares the banks and the drop and clamp counts with model/doppler_model.py.')


if __name__ == '__main__':
    main()
