#!/usr/bin/env python3
import argparse
import heapq
import os
import sys

# CORE TIME BASE
CLK_PERIOD = 8138
FRAME_CYCLES = 2560
TICK_CYCLE = 896
INIT_CYCLES = 512
PULSE_CYCLES = 16
ACCEPT_CYCLES = 64
LOSS_CYCLES = 2600
LOST_TICKS = 3
CYCLE_MASK = 0xFFFF
CYCLE0_EDGE = 3                         # m of the edge that starts cycle 0

# Slot words reach the core a few cycles after their bit 0 edge, and the exact
# cycle is not specified, so every rule that compares a word's arrival with
# another event is checked over this spread.
WORD_SPREAD = 8

# SIZES
PORTS = 6
SLOTS = 16
CHANNELS = 96
TAPS = 32
HISTORY = 64
PHASES = 64
FRAME_BITS = 512

# TRACKER CONSTANTS
ONE_FRAME = 1 << 28
SET_POINT = 301989888
CYCLE_TO_PHASE = 104858
PERIOD_RESET = 655360
PHASE_MASK = (1 << 34) - 1
LOCK_GOOD = 4
DEPTH_MAX = 32
PERIOD_MIN = 2557
PERIOD_MAX = 2563

# CONFIGURATION CHANNEL
HOST_MARKER = 0xA5
ANSWER_MARKER = 0x5A
CRC_POLY = 0x04C11DB7
OP_WRITE_ROUTE = 0x1
OP_WRITE_COEF = 0x2
OP_WRITE_REG = 0x3
OP_READ_REG = 0x4
OP_READ_ROUTE = 0x5
OP_READ_COEF = 0x6
DATA_WORDS = {OP_WRITE_ROUTE: 1, OP_WRITE_COEF: 2, OP_WRITE_REG: 1}

# REGISTERS
REG_GAIN = 0x00
REG_LOCK_LEVEL = 0x01
REG_PORT_ENABLE = 0x02
REG_IRQ_MASK = 0x03
REG_IRQ_STATUS = 0x04
REG_SOFT_RESET = 0x05
REG_LOCK_STATUS = 0x06
REG_COMPUTE_CYCLES = 0x07
REG_PERIOD = 0x10
REG_STEP = 0x18
REG_PHASE_ERROR = 0x20
FLAG_LOCK = 1
FLAG_CRC = 2
FLAG_LOST = 4
FLAG_COMMAND = 8

# PARAM WORDS
PARAM_CYCLES = 0
PARAM_RELEASE = 1
PARAM_CLK_FIRST = 2
PARAM_PERIOD = 3
PARAM_PHASE = 9
PARAM_COMPARE_FIRST = 15
PARAM_COMPARE_COUNT = 16
PARAM_STOP = 17
PARAM_RESTART = 23
PARAM_RESET_ASSERT = 29
PARAM_RESET_RELEASE = 30
PARAM_NFI = 31
PARAM_NFO = 32
PARAM_READ_COMPUTE = 33
PARAM_DELAY = 34
PARAM_RESTART_MODE = 40
PARAM_TEST_MODE = 46
PARAM_MARK_SLOT = 47
PARAM_KERNEL_DELAY = 48
PARAM_STEP_FRAME = 49
PARAM_WORDS = 64

# EVENT ORDER WITHIN A CYCLE
ORDER_SAMPLE = 0
ORDER_PULSE = 1
ORDER_TICK = 2
ORDER_FRAME = 3
ORDER_WORD = 4


class AmbiguousCase(Exception):
    pass


# ARITHMETIC
def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def index_diff(a, b):
    return to_signed(a - b, 6)


def ceil_div(a, b):
    return -(-a // b)


def cycle_to_phase(cycles):
    return CYCLE_TO_PHASE * cycles


# CRC-32, MSB FIRST, NO REFLECTION
def crc32_bits(crc, value, bits):
    for i in range(bits - 1, -1, -1):
        top = (crc >> 31) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if top ^ ((value >> i) & 1):
            crc ^= CRC_POLY
    return crc


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = crc32_bits(crc, byte, 8)
    return crc


def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc = crc32_bits(crc, word & 0xFFFFFFFF, 32)
    return crc


def host_packet(op, argument, data=()):
    header = (HOST_MARKER << 24) | (op << 20) | (argument & 0xFFFF)
    words = [header] + [d & 0xFFFFFFFF for d in data]
    return words + [crc32_words(words)]


# BANKS
def bank_of(channel):
    port, slot = divmod(channel, SLOTS)
    return (port + slot) % PORTS


def bank_table():
    table = {}
    rank = [0] * PORTS
    for channel in range(CHANNELS):
        bank = bank_of(channel)
        table[channel] = (bank, rank[bank])
        rank[bank] += 1
    return table


BANK_TABLE = bank_table()


# COEFFICIENTS
def default_kernel():
    table = [[0] * TAPS for _ in range(PHASES)]
    for p in range(PHASES):
        table[p][0] = 256 * p
        table[p][1] = 16384 - 256 * p
    return table


def kernel_from_words(words):
    table = [[0] * TAPS for _ in range(PHASES)]
    for address, value in enumerate(words):
        store_coef_word(table, address, value)
    return table


def coef_word(table, address):
    phase, group = divmod(address, 8)
    value = 0
    for j in range(4):
        value |= (table[phase][4 * group + j] & 0xFFFF) << (16 * j)
    return value


def store_coef_word(table, address, value):
    phase, group = divmod(address, 8)
    for j in range(4):
        table[phase][4 * group + j] = to_signed(value >> (16 * j), 16)


def interpolated_taps(table, phase, alpha):
    taps = []
    for t in range(TAPS):
        c0 = table[phase][t]
        if phase < PHASES - 1:
            c1 = table[phase + 1][t]
        elif t < TAPS - 1:
            c1 = table[0][t + 1]
        else:
            c1 = 0
        h = 4 * c0 + ((alpha * (c1 - c0)) >> 10)
        assert -(1 << 17) <= h < (1 << 17)
        taps.append(h)
    return taps


def filter_output(samples, taps, depth):
    acc = 0
    for t in range(TAPS):
        if t < depth and taps[t]:
            acc += samples[t] * taps[t]
    return saturate((acc + (1 << 15)) >> 16, 24)


def read_position(phase_word):
    newest = phase_word >> 28
    phase = (phase_word >> 22) & 63
    alpha = (phase_word >> 10) & 4095
    return newest, phase, alpha


# CLOCK MAPPING
class CoreClock:
    def __init__(self, first_edge, release):
        self.first_edge = first_edge
        self.release = release
        if release < first_edge:
            self.first_after_release = 0
        else:
            self.first_after_release = (release - first_edge) // CLK_PERIOD + 1

    def edge_time(self, index):
        return self.first_edge + index * CLK_PERIOD

    def cycle_start(self, g):
        return self.edge_time(g + self.first_after_release + CYCLE0_EDGE - 1)

    # ts = g(e) + 1 for the first edge e after the time
    def time_stamp(self, time):
        if time < self.first_edge:
            following = 0
        else:
            following = (time - self.first_edge) // CLK_PERIOD + 1
        m = following - self.first_after_release + 1
        return m - CYCLE0_EDGE + 1


class BitClock:
    def __init__(self, period, phase, stop, restart, mode):
        self.period = period
        self.phase = phase
        self.stop = stop or None
        self.restart = restart or None
        self.mode = mode
        self.stop_index = None
        self.resume_index = None
        if self.stop is not None:
            self.stop_index = ceil_div(self.stop - phase, period)
            if self.restart is not None:
                if mode == 0:
                    last_frame = (self.stop_index - 1) // FRAME_BITS if self.stop_index > 0 else -1
                    self.resume_index = FRAME_BITS * (last_frame + 1)
                else:
                    self.resume_index = self.stop_index

    def time_of(self, index):
        if self.stop_index is None or index < self.stop_index:
            time = self.phase + index * self.period
            return time if time >= 0 else None
        if self.resume_index is None or index < self.resume_index:
            return None
        return self.restart + (index - self.resume_index) * self.period

    def edges_after(self, time, count):
        edges = []
        j = (time - self.phase) // self.period + 1
        j = max(j, ceil_div(-self.phase, self.period))
        while len(edges) < count:
            edge = self.phase + j * self.period
            if self.stop is not None and edge >= self.stop:
                break
            edges.append(edge)
            j += 1
        if len(edges) < count and self.restart is not None:
            i = max(0, (time - self.restart) // self.period + 1)
            while len(edges) < count:
                edges.append(self.restart + i * self.period)
                i += 1
        return edges


# RATIO TRACKER
class Tracker:
    def __init__(self):
        self.period = PERIOD_RESET
        self.reset()

    def reset(self):
        self.ref = 0
        self.ts_last = 0
        self.seeded = 0
        self.read_phase = 0
        self.step = ONE_FRAME
        self.integral = 0
        self.good = 0
        self.locked = 0
        self.depth = 0
        self.error = 0

    def frame_start(self, ts, kf):
        if self.ref:
            measured = (ts - self.ts_last) & CYCLE_MASK
            if PERIOD_MIN <= measured <= PERIOD_MAX:
                self.period = self.period + (((measured << 8) - self.period) >> kf)
        self.ref = 1
        self.ts_last = ts & CYCLE_MASK

    def tick(self, T, n, gains):
        kp, ki, lock_shift, unlock_shift = gains
        since = (T - self.ts_last) & CYCLE_MASK
        if self.ref and since >= LOSS_CYCLES:
            self.ref = 0
            self.seeded = 0
            self.locked = 0
            self.good = 0
            return 'lost'
        if self.ref and not self.seeded:
            write = (n << 28) + cycle_to_phase(since)
            self.read_phase = (write - SET_POINT) & PHASE_MASK
            self.step = ONE_FRAME
            self.integral = 0
            self.period = PERIOD_RESET
            self.seeded = 1
            self.locked = 0
            self.good = 0
            self.depth = index_diff(self.read_phase >> 28, n) + 1
            self.error = 0
            return 'seed'
        if not self.seeded:
            return 'idle'
        # Measure the error against the predicted phase R + S. Against R alone
        # the error is a whole step, and the port would unlock at every tick.
        write = (n << 28) + cycle_to_phase(since)
        predicted = (self.read_phase + self.step) & PHASE_MASK
        error = to_signed(write - SET_POINT - predicted, 34)
        self.error = error
        self.integral = saturate(self.integral + (error >> ki), 24)
        old = self.read_phase
        self.read_phase = (predicted + (error >> kp) + self.integral) & PHASE_MASK
        # The integral can hold R ahead of W - D while the port stays locked, so R is held below the
        # sample that is still arriving.
        if index_diff(self.read_phase >> 28, n) >= 0:
            self.read_phase = ((n << 28) - 1) & PHASE_MASK
        self.depth = min(DEPTH_MAX, self.depth + index_diff(self.read_phase >> 28, old >> 28))
        self.step = ceil_div(FRAME_CYCLES << 36, self.period)
        # Compared as |e| * 2^shift against 2^28, because a shift above 28 puts the limit below one unit.
        if abs(error) << unlock_shift >= ONE_FRAME:
            self.seeded = 0
            self.locked = 0
            self.good = 0
            return 'unlock'
        if abs(error) << lock_shift < ONE_FRAME:
            self.good = min(LOCK_GOOD, self.good + 1)
            if self.good == LOCK_GOOD:
                self.locked = 1
        else:
            self.good = 0
        return 'track'

    def state(self):
        return {
            'ref': self.ref, 'ts_last': self.ts_last, 'period': self.period, 'seeded': self.seeded,
            'R': self.read_phase, 'S': self.step, 'I': self.integral, 'good': self.good,
            'locked': self.locked, 'depth': self.depth, 'e': self.error,
        }


# CONFIGURATION UNIT
class ConfigParser:
    def __init__(self, model):
        self.model = model
        self.words = []
        self.expected = 0
        self.ticks_waiting = 0
        self.last_word_cycle = None
        self.timeout_tick = None
        self.pending = None

    def word(self, value, cycle):
        if self.pending is not None:
            raise AmbiguousCase('cycle %d: configuration word before the frame start that accepts the last packet'
                                % cycle)
        if cycle == self.timeout_tick or (self.words and self.ticks_waiting == LOST_TICKS - 1
                                          and self.model.next_tick(cycle + 1) - cycle <= WORD_SPREAD):
            raise AmbiguousCase('cycle %d: configuration word meets the tick that drops its packet' % cycle)
        self.ticks_waiting = 0
        self.last_word_cycle = cycle
        if not self.words:
            if value >> 24 != HOST_MARKER:
                return
            op = (value >> 20) & 0xF
            self.words = [value]
            self.expected = 1 + DATA_WORDS.get(op, 0)
            self.first_cycle = cycle
            return
        if len(self.words) < self.expected:
            self.words.append(value)
            return
        packet = {
            'words': self.words + [value], 'op': (self.words[0] >> 20) & 0xF,
            'argument': self.words[0] & 0xFFFF, 'data': self.words[1:],
            'crc_ok': crc32_words(self.words) == value, 'first_cycle': self.first_cycle,
            'check_cycle': cycle, 'status': 'waiting',
        }
        self.model.packets.append(packet)
        self.pending = packet
        self.words = []

    def frame_start(self, ts):
        if self.pending is None:
            return
        packet = self.pending
        self.pending = None
        packet['accept_cycle'] = ts
        self.model.accept(packet, ts)

    def tick(self, T):
        if not self.words:
            return
        self.ticks_waiting += 1
        if self.ticks_waiting < LOST_TICKS:
            return
        first_tick = T - (LOST_TICKS - 1) * FRAME_CYCLES
        if self.last_word_cycle is not None and first_tick - self.last_word_cycle <= WORD_SPREAD:
            raise AmbiguousCase('cycle %d: lost-word timeout counts a tick that met a word' % T)
        self.timeout_tick = T
        self.drop(T, 'three ticks without a word')

    def drop(self, cycle, reason):
        if self.pending is not None:
            raise AmbiguousCase('cycle %d: packet waiting for acceptance when port 0 is reset or lost' % cycle)
        if not self.words:
            return
        self.model.packets.append({
            'words': list(self.words), 'op': (self.words[0] >> 20) & 0xF, 'argument': self.words[0] & 0xFFFF,
            'data': self.words[1:], 'crc_ok': False, 'first_cycle': self.first_cycle,
            'status': 'lost: ' + reason, 'accept_cycle': cycle,
        })
        self.words = []
        self.model.set_flag(FLAG_LOST, cycle, cycle)


# CHIP MODEL
class AsrcModel:
    def __init__(self, param, stim, lanes=2, kernel=None):
        if len(param) != PARAM_WORDS:
            raise ValueError('param needs %d words' % PARAM_WORDS)
        if param[PARAM_TEST_MODE]:
            raise ValueError('the model has no test mode')
        self.param = param
        self.stim = stim
        self.lanes = lanes
        release = param[PARAM_RESET_RELEASE] if param[PARAM_RESET_ASSERT] else param[PARAM_RELEASE]
        self.clock = CoreClock(param[PARAM_CLK_FIRST], release)
        self.bit_clocks = [
            BitClock(param[PARAM_PERIOD + p], param[PARAM_PHASE + p], param[PARAM_STOP + p],
                     param[PARAM_RESTART + p], param[PARAM_RESTART_MODE + p])
            for p in range(PORTS)]
        self.end_cycle = param[PARAM_CYCLES] - CYCLE0_EDGE
        self.nfi = param[PARAM_NFI]

        # state after reset
        self.trackers = [Tracker() for _ in range(PORTS)]
        self.frame_count = [0] * PORTS
        self.current_frame = [None] * PORTS
        self.history = [[0] * HISTORY for _ in range(CHANNELS)]
        self.coef = [list(row) for row in kernel] if kernel else default_kernel()
        self.route = list(range(CHANNELS))
        self.registers = {REG_GAIN: 0x494, REG_LOCK_LEVEL: 0x0206, REG_PORT_ENABLE: 0x3F,
                          REG_IRQ_MASK: 0xF, REG_IRQ_STATUS: 0}
        self.loop_settings = self.tracker_gains()
        self.lock_pin = 0
        self.parser = ConfigParser(self)
        self.pulses = [[] for _ in range(PORTS)]
        self.recent_words = [[] for _ in range(PORTS)]
        self.commits = {}
        self.answers = {}
        self.answer_busy = None
        self.flag_windows = []
        self.windows = {}
        self.cleared_at_tick = 0
        self.frame_start_cycles = [set() for _ in range(PORTS)]

        # records
        self.tx_frames = {}
        self.pins = {}
        self.ticks = []
        self.frame_starts = [[] for _ in range(PORTS)]
        self.word_log = []
        self.packets = []
        self.applied = []
        self.events = []
        self.sequence = 0

    # EVENT QUEUE
    def push(self, cycle, order, kind, payload=None):
        self.sequence += 1
        heapq.heappush(self.events, (cycle, order, self.sequence, kind, payload))

    def stim_word(self, port, frame, slot):
        if frame >= self.nfi:
            return 0
        return self.stim[(port * self.nfi + frame) * SLOTS + slot]

    def build_events(self):
        end_time = self.clock.cycle_start(self.end_cycle + 1)
        for port, bits in enumerate(self.bit_clocks):
            frame = 0
            while True:
                start = bits.time_of(FRAME_BITS * frame)
                if start is None or start > end_time:
                    break
                ts = self.clock.time_stamp(start)
                self.frame_start_cycles[port].add(ts)
                self.push(ts, ORDER_FRAME, 'frame', (port, frame, start))
                for slot in range(SLOTS):
                    edge = bits.time_of(FRAME_BITS * frame + 32 * slot + 31)
                    if edge is None or edge > end_time:
                        continue
                    self.push(self.clock.time_stamp(edge), ORDER_WORD, 'word', (port, frame, slot, edge))
                frame += 1
        for T in range(TICK_CYCLE, self.end_cycle + 1, FRAME_CYCLES):
            self.push(T, ORDER_TICK, 'tick', T)
        for k in range(1, self.end_cycle // FRAME_CYCLES + 1):
            self.push(FRAME_CYCLES * k, ORDER_SAMPLE, 'sample', k)

    # RUN
    def run(self):
        self.build_events()
        while self.events:
            cycle, _, _, kind, payload = heapq.heappop(self.events)
            if cycle > self.end_cycle:
                break
            if kind == 'tick':
                self.tick(payload)
            elif kind == 'frame':
                self.frame_start(cycle, *payload)
            elif kind == 'word':
                self.slot_word(cycle, *payload)
            elif kind == 'pulse':
                self.pulse_start(cycle, payload)
            elif kind == 'sample':
                self.sample_pins(cycle, payload)
        return self

    # RECEIVE EVENTS
    def in_reset(self, port, ts, edge):
        for pulse in self.pulses[port]:
            if pulse['first'] <= ts <= pulse['last']:
                return True
            if pulse['start_time'] <= edge < pulse['visible_time']:
                return True
        return False

    def frame_start(self, ts, port, frame, edge):
        record = {'frame': frame, 'edge': edge, 'ts': ts, 'counted': False}
        self.frame_starts[port].append(record)
        if ts < INIT_CYCLES or self.in_reset(port, ts, edge):
            if port == 0 and self.parser.pending is not None and ts >= INIT_CYCLES:
                raise AmbiguousCase('cycle %d: port 0 frame start that should accept a packet is dropped' % ts)
            return
        record['counted'] = True
        self.frame_count[port] = (self.frame_count[port] + 1) % HISTORY
        record['n'] = self.frame_count[port]
        self.current_frame[port] = frame
        self.trackers[port].frame_start(ts, self.gains()[2])
        if port == 0:
            self.parser.frame_start(ts)

    def slot_word(self, cycle, port, frame, slot, edge):
        value = self.stim_word(port, frame, slot)
        channel = port * SLOTS + slot
        bank, index = BANK_TABLE[channel]
        record = {'port': port, 'frame': frame, 'slot': slot, 'cycle': cycle, 'edge': edge, 'bank': bank,
                  'index': index, 'counted': False}
        self.word_log.append(record)
        self.recent_words[port] = [c for c in self.recent_words[port] if c > cycle - 64] + [cycle]
        if self.current_frame[port] != frame:
            return
        for pulse in self.pulses[port]:
            if pulse['first'] <= cycle + WORD_SPREAD and cycle <= pulse['last']:
                if cycle >= pulse['first'] and cycle + WORD_SPREAD <= pulse['last']:
                    return
                raise AmbiguousCase('cycle %d: port %d slot word meets the edge of a soft reset' % (cycle, port))
        n = self.frame_count[port]
        record['counted'] = True
        record['n'] = n
        self.history[channel][n] = to_signed(value >> 8, 24)
        if port == 0 and slot == SLOTS - 1:
            self.parser.word(value, cycle)

    def pulse_start(self, cycle, port):
        self.trackers[port].reset()
        self.current_frame[port] = None
        if port == 0:
            self.parser.drop(cycle, 'soft reset of port 0')

    def schedule_soft_reset(self, T, port):
        for word_cycle in self.recent_words[port]:
            if word_cycle <= T + 1 <= word_cycle + WORD_SPREAD:
                raise AmbiguousCase('cycle %d: port %d slot word meets the start of its soft reset' % (T, port))
        end_time = self.clock.cycle_start(T + 1 + PULSE_CYCLES)
        visible = self.bit_clocks[port].edges_after(end_time, 3)
        pulse = {'first': T + 1, 'last': T + PULSE_CYCLES, 'start_time': self.clock.cycle_start(T + 1),
                 'visible_time': visible[2] if len(visible) == 3 else float('inf'), 'tick': T}
        self.pulses[port].append(pulse)
        self.push(T + 1, ORDER_PULSE, 'pulse', port)

    # CONFIGURATION
    def set_flag(self, bit, first, last):
        self.registers[REG_IRQ_STATUS] |= bit
        self.flag_windows.append((first, last, bit))

    def next_tick(self, cycle):
        k = ceil_div(cycle - TICK_CYCLE, FRAME_CYCLES)
        return TICK_CYCLE + FRAME_CYCLES * k

    def accept(self, packet, ts):
        window_end = ts + ACCEPT_CYCLES
        flag_first = packet['check_cycle']
        flag_last = window_end + 2
        if not packet['crc_ok']:
            packet['status'] = 'crc error'
            self.set_flag(FLAG_CRC, flag_first, flag_last)
            return
        op = packet['op']
        if op not in (OP_WRITE_ROUTE, OP_WRITE_COEF, OP_WRITE_REG, OP_READ_REG, OP_READ_ROUTE, OP_READ_COEF):
            packet['status'] = 'unknown opcode'
            self.set_flag(FLAG_COMMAND, flag_first, flag_last)
            return
        tick = self.next_tick(ts)
        if tick <= window_end:
            raise AmbiguousCase('cycle %d: tick %d inside the acceptance window of packet %08x'
                                % (ts, tick, packet['words'][0]))
        if op in (OP_READ_REG, OP_READ_ROUTE, OP_READ_COEF) and self.answer_busy is not None:
            busy_first, busy_last = self.answer_busy
            if not (window_end < busy_first or ts > busy_last):
                if ts >= busy_first and window_end <= busy_last:
                    packet['status'] = 'read dropped, answer busy'
                    self.set_flag(FLAG_COMMAND, flag_first, flag_last)
                    return
                raise AmbiguousCase('cycle %d: read meets the end of an answer' % ts)
        if op in (OP_READ_REG, OP_READ_ROUTE, OP_READ_COEF):
            length = 4 if op == OP_READ_COEF else 3
            last_frame = tick // FRAME_CYCLES + length - 1
            self.answer_busy = (ts, FRAME_CYCLES * last_frame + FRAME_CYCLES - 1)
        packet['status'] = 'accepted'
        packet['commit_tick'] = tick
        self.commits.setdefault(tick, []).append(packet)

    def gains(self):
        gain = self.registers[REG_GAIN]
        level = self.registers[REG_LOCK_LEVEL]
        return gain & 0xF, (gain >> 4) & 0xF, (gain >> 8) & 0xF, level & 0x1F, (level >> 8) & 0x1F

    def tracker_gains(self):
        kp, ki, _, lock_shift, unlock_shift = self.gains()
        return kp, ki, lock_shift, unlock_shift

    def write_register(self, T, address, value):
        if address == REG_GAIN:
            self.registers[REG_GAIN] = value & 0xFFF
        elif address == REG_LOCK_LEVEL:
            self.registers[REG_LOCK_LEVEL] = value & 0x1F1F
        elif address == REG_PORT_ENABLE:
            self.registers[REG_PORT_ENABLE] = value & 0x3F
        elif address == REG_IRQ_MASK:
            self.registers[REG_IRQ_MASK] = value & 0xF
        elif address == REG_IRQ_STATUS:
            for first, last, bit in self.flag_windows:
                if value & bit and first <= T <= last:
                    raise AmbiguousCase('tick %d: flag clear meets the setting of the same flag' % T)
            self.registers[REG_IRQ_STATUS] &= ~value & 0xF
            self.cleared_at_tick = value & 0xF
        elif address == REG_SOFT_RESET:
            for port in range(PORTS):
                if value >> port & 1:
                    self.schedule_soft_reset(T, port)

    def read_register(self, address, T):
        frame = T // FRAME_CYCLES
        if address == REG_IRQ_STATUS:
            changing = [bit for first, last, bit in self.flag_windows if first <= T <= last]
            if changing or self.cleared_at_tick:
                raise AmbiguousCase('tick %d: IRQ_STATUS read while a flag changes' % T)
        if address in (REG_GAIN, REG_LOCK_LEVEL, REG_PORT_ENABLE, REG_IRQ_MASK, REG_IRQ_STATUS):
            return self.registers[address]
        if address == REG_LOCK_STATUS:
            return sum(t.locked << p for p, t in enumerate(self.trackers))
        if address == REG_COMPUTE_CYCLES:
            return CHANNELS * TAPS // self.lanes if frame >= 1 else 0
        if REG_PERIOD <= address < REG_PERIOD + PORTS:
            port = address - REG_PERIOD
            if T in self.frame_start_cycles[port]:
                raise AmbiguousCase('tick %d: PERIOD read meets a frame start of port %d' % (T, port))
            return self.trackers[port].period
        if REG_STEP <= address < REG_STEP + PORTS:
            return self.trackers[address - REG_STEP].step
        if REG_PHASE_ERROR <= address < REG_PHASE_ERROR + PORTS:
            return (self.trackers[address - REG_PHASE_ERROR].error >> 2) & 0xFFFFFFFF
        return 0

    def commit(self, T, packet):
        op = packet['op']
        argument = packet['argument']
        data = packet['data']
        self.applied.append((T, packet))
        if op == OP_WRITE_ROUTE:
            if argument >= CHANNELS:
                raise AmbiguousCase('tick %d: route write to output slot %d' % (T, argument))
            self.route[argument] = data[0] & 0x7F
        elif op == OP_WRITE_COEF:
            if argument >= 512:
                raise AmbiguousCase('tick %d: coefficient write to address %d' % (T, argument))
            store_coef_word(self.coef, argument, (data[0] << 32) | data[1])
        elif op == OP_WRITE_REG:
            self.write_register(T, argument, data[0])

    def answer(self, T, packet):
        op = packet['op']
        argument = packet['argument']
        if op == OP_READ_REG:
            values = [self.read_register(argument, T)]
        elif op == OP_READ_ROUTE:
            if argument >= CHANNELS:
                raise AmbiguousCase('tick %d: route read of output slot %d' % (T, argument))
            values = [self.route[argument]]
        else:
            if argument >= 512:
                raise AmbiguousCase('tick %d: coefficient read of address %d' % (T, argument))
            word = coef_word(self.coef, argument)
            values = [word >> 32, word & 0xFFFFFFFF]
        header = (ANSWER_MARKER << 24) | (op << 20) | argument
        words = [header] + values
        words.append(crc32_words(words))
        packet['answer'] = words
        frame = T // FRAME_CYCLES
        for i, word in enumerate(words):
            self.answers[frame + i] = word

    # TICK
    def tick(self, T):
        frame = T // FRAME_CYCLES
        route_before = list(self.route)
        self.cleared_at_tick = 0

        # commits
        commits = self.commits.pop(T, [])
        for packet in commits:
            if packet['op'] in (OP_WRITE_ROUTE, OP_WRITE_COEF, OP_WRITE_REG):
                self.commit(T, packet)

        # trackers
        locked_before = [t.locked for t in self.trackers]
        actions = []
        for port, tracker in enumerate(self.trackers):
            action = tracker.tick(T, self.frame_count[port], self.loop_settings)
            actions.append(action)
            if action == 'lost' and port == 0:
                self.parser.drop(T, 'port 0 source lost')

        # The trackers take kp, ki and the lock limits after their update, so a write at this tick
        # is used from the next tick on.
        self.loop_settings = self.tracker_gains()
        if [t.locked for t in self.trackers] != locked_before:
            if self.cleared_at_tick & FLAG_LOCK:
                raise AmbiguousCase('tick %d: lock change meets a clear of its flag' % T)
            self.set_flag(FLAG_LOCK, T, T)
        self.parser.tick(T)

        # reads
        for packet in commits:
            if packet['op'] in (OP_READ_REG, OP_READ_ROUTE, OP_READ_COEF):
                self.applied.append((T, packet))
                self.answer(T, packet)

        # lock pin
        enable = self.registers[REG_PORT_ENABLE]
        self.lock_pin = int(all(t.locked for p, t in enumerate(self.trackers) if enable >> p & 1))

        # window
        snapshot = [t.state() for t in self.trackers]
        resetting = [any(pulse['first'] == T + 1 for pulse in self.pulses[port]) for port in range(PORTS)]
        window_state = [dict(state, locked=0) if resetting[port] else state for port, state in enumerate(snapshot)]
        y = self.window(T, window_state)
        self.windows[frame] = y

        # transmit frame of this tick
        self.tx_frames[frame] = self.transmit_frame(T, frame, route_before)

        self.ticks.append({'T': T, 'frame': frame, 'ports': snapshot, 'actions': actions,
                           'n': list(self.frame_count), 'lock': self.lock_pin,
                           'irq_status': self.registers[REG_IRQ_STATUS]})

    def window(self, T, snapshot):
        y = [0] * CHANNELS
        for port in range(PORTS):
            state = snapshot[port]
            if not state['locked']:
                continue
            newest, phase, alpha = read_position(state['R'])
            taps = interpolated_taps(self.coef, phase, alpha)
            depth = state['depth']
            ahead = index_diff(newest, self.frame_count[port])
            for t in range(min(depth, TAPS)):
                if taps[t] and ahead - t >= 0:
                    raise AmbiguousCase('tick %d: port %d window reads sample %d while it is arriving'
                                        % (T, port, (newest - t) % HISTORY))
            for slot in range(SLOTS):
                channel = port * SLOTS + slot
                row = self.history[channel]
                samples = [row[(newest - t) % HISTORY] for t in range(TAPS)]
                y[channel] = filter_output(samples, taps, depth)
        return y

    def transmit_frame(self, T, frame, route_before):
        previous = self.windows.get(frame - 1)
        words = []
        for o in range(CHANNELS):
            if o == SLOTS - 1:
                words.append(self.answers.get(frame, 0))
                continue
            if previous is None:
                words.append(0)
                continue
            slot = o % SLOTS
            old = self.output_word(previous, route_before[o])
            new = self.output_word(previous, self.route[o])
            # Slots 5 to 8 may be fetched on either side of the tick, so a route change
            # there has no defined first frame.
            if 5 <= slot <= 8 and old != new:
                raise AmbiguousCase('tick %d: route change of output slot %d near its fetch' % (T, o))
            words.append(old if slot <= 4 else new)
        return words

    @staticmethod
    def output_word(y, channel):
        if channel >= CHANNELS:
            return 0
        return (y[channel] & 0xFFFFFF) << 8

    def sample_pins(self, cycle, frame):
        for first, last, _ in self.flag_windows:
            if first <= cycle <= last:
                raise AmbiguousCase('cycle %d: irq sampled while a flag may be changing' % cycle)
        irq = int(self.registers[REG_IRQ_STATUS] & self.registers[REG_IRQ_MASK] != 0)
        self.pins[frame - 1] = (irq, self.lock_pin)

    # RESULTS
    def frames_available(self):
        count = 0
        while count in self.tx_frames and count in self.pins:
            count += 1
        return count

    def expect_words(self, frames):
        words = []
        for k in range(frames):
            words.extend(self.tx_frames[k])
        for k in range(frames):
            irq, lock = self.pins[k]
            words.append(irq << 1 | lock)
        return words


def simulate(param, stim, lanes=2, kernel=None):
    return AsrcModel(param, stim, lanes, kernel).run()


# CASE FILES
def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def load_case(prefix):
    return read_hex(prefix + '.param'), read_hex(prefix + '.stim')


# A case with a .kernel file runs with that table in place of the default kernel.
def load_kernel(prefix):
    path = prefix + '.kernel'
    if not os.path.exists(path):
        return None
    words = read_hex(path)
    if len(words) != PHASES * 8:
        raise ValueError('%s holds %d words, expected %d' % (path, len(words), PHASES * 8))
    return kernel_from_words(words)


# TRACE
def print_trace(model, out=sys.stdout):
    for record in model.ticks:
        T = record['T']
        out.write('frame %d  tick %d  lock %d  irq_status %x\n'
                  % (record['frame'], T, record['lock'], record['irq_status']))
        out.write('  port  n   R          i   p   S          I         period  e           good lock depth  action'
                  '  ts\n')
        for port, state in enumerate(record['ports']):
            newest, phase, _ = read_position(state['R'])
            stamps = ['%d%s' % (r['ts'], '' if r['counted'] else '(dropped)') for r in model.frame_starts[port]
                      if T - FRAME_CYCLES <= r['ts'] < T]
            out.write('  %4d  %2d  %09x  %2d  %2d  %08x  %8d  %6d  %10d  %4d %4d %5d  %-6s  %s\n' % (
                port, record['n'][port], state['R'], newest, phase, state['S'], state['I'], state['period'],
                state['e'], state['good'], state['locked'], state['depth'], record['actions'][port],
                ' '.join(stamps) or '-'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', required=True, help='path prefix of the case files')
    parser.add_argument('--trace', action='store_true', help='print tracker state at every tick')
    parser.add_argument('--check', action='store_true', help='compare with the .expect file')
    parser.add_argument('--lanes', type=int, default=2)
    args = parser.parse_args()

    param, stim = load_case(args.case)
    model = simulate(param, stim, args.lanes, load_kernel(args.case))
    if args.trace:
        print_trace(model)

    if args.check:
        expect = read_hex(args.case + '.expect')
        frames = param[PARAM_NFO]
        words = model.expect_words(frames)
        first = param[PARAM_COMPARE_FIRST]
        last = first + param[PARAM_COMPARE_COUNT]
        errors = 0
        for k in range(first, last):
            for o in range(CHANNELS):
                if words[k * CHANNELS + o] != expect[k * CHANNELS + o]:
                    errors += 1
                    if errors <= 20:
                        print('frame %d slot %d: model %08x, expect %08x'
                              % (k, o, words[k * CHANNELS + o], expect[k * CHANNELS + o]))
            if words[frames * CHANNELS + k] != expect[frames * CHANNELS + k]:
                errors += 1
                print('frame %d pins: model %x, expect %x'
                      % (k, words[frames * CHANNELS + k], expect[frames * CHANNELS + k]))
        print('%s: %d mismatches in frames %d to %d' % (os.path.basename(args.case), errors, first, last - 1))
        return 1 if errors else 0
    return 0


if __name__ == '__main__':
    sys.exit(main())
