#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asrc_model as asrc  # noqa: E402


class Checker:
    def __init__(self):
        self.failures = []
        self.count = 0

    def equal(self, name, got, want):
        self.count += 1
        if got != want:
            self.failures.append('%s: got %r, expected %r' % (name, got, want))
            return False
        return True


def check_crc(check, wrong):
    check.equal('CRC-32 of "123456789"', asrc.crc32_bytes(b'123456789'), 0x0376E6E7)
    check.equal('CRC-32 of read register 0x07', asrc.crc32_words([0xA5400007]), 0x43FF01E0)
    check.equal('CRC-32 of answer 0x5A400007, 0x600', asrc.crc32_words([0x5A400007, 0x00000600]),
                0x934EB122 if wrong else 0x934EB121)
    check.equal('CRC-32 of route write', asrc.crc32_words([0xA5100012, 0x00000023]), 0x1C49A8FD)
    check.equal('words against bytes', asrc.crc32_words([0x31323334, 0x35363738]), asrc.crc32_bytes(b'12345678'))
    check.equal('host packet', asrc.host_packet(asrc.OP_READ_REG, 7), [0xA5400007, 0x43FF01E0])


def check_kernel(check):
    table = asrc.default_kernel()
    check.equal('taps at p 16', asrc.interpolated_taps(table, 16, 0)[:3], [16384, 49152, 0])
    check.equal('taps at p 63', asrc.interpolated_taps(table, 63, 2048)[:3], [65024, 512, 0])
    check.equal('taps at p 0', asrc.interpolated_taps(table, 0, 0)[:3], [0, 65536, 0])
    check.equal('taps at p 40', asrc.interpolated_taps(table, 40, 1000)[:2], [41210, 24326])

    samples = [1000000, -2000000] + [0] * 30
    check.equal('output at f 0.25', asrc.filter_output(samples, asrc.interpolated_taps(table, 16, 0), 32), -1250000)
    samples = [3000000, -1000000] + [0] * 30
    check.equal('output at p 40', asrc.filter_output(samples, asrc.interpolated_taps(table, 40, 1000), 32), 1515259)
    samples = [65536, 0] + [0] * 30
    check.equal('output at p 63', asrc.filter_output(samples, asrc.interpolated_taps(table, 63, 2048), 32), 65024)
    samples = [8388607] * 32
    check.equal('full scale at p 32', asrc.filter_output(samples, asrc.interpolated_taps(table, 32, 1), 32), 8388479)
    check.equal('depth 1 drops tap 1', asrc.filter_output([0, 8388607] + [0] * 30,
                                                       asrc.interpolated_taps(table, 0, 0), 1), 0)

    loud = [[32767] * asrc.TAPS for _ in range(asrc.PHASES)]
    check.equal('positive clamp', asrc.filter_output([8388607] * 32, asrc.interpolated_taps(loud, 5, 0), 32), 8388607)
    check.equal('negative clamp', asrc.filter_output([-8388608] * 32, asrc.interpolated_taps(loud, 5, 0), 32), -8388608)

    word = asrc.coef_word(table, 16 * 8)
    check.equal('coefficient word of phase 16', word, (12288 << 16) | 4096)
    words = [asrc.coef_word(table, address) for address in range(asrc.PHASES * 8)]
    check.equal('kernel from its words', asrc.kernel_from_words(words), table)
    asrc.store_coef_word(table, 3 * 8 + 1, 0xFF390135_04233C11)
    check.equal('stored taps', table[3][4:8], [0x3C11, 0x0423, 0x0135, -0x00C7])


def check_banks(check):
    typed = {(0, 0): (0, 0), (0, 15): (3, 2), (1, 3): (4, 2), (2, 4): (0, 5), (3, 6): (3, 10),
             (3, 15): (0, 9), (4, 0): (4, 11), (4, 14): (0, 12), (5, 10): (3, 15), (5, 15): (2, 15)}
    for (port, slot), place in typed.items():
        check.equal('bank and index of port %d slot %d' % (port, slot), asrc.BANK_TABLE[16 * port + slot], place)
    sizes = [sum(1 for b, _ in asrc.BANK_TABLE.values() if b == bank) for bank in range(asrc.PORTS)]
    check.equal('channels per bank', sizes, [16] * 6)


def check_tracker(check):
    gains = (4, 9, 6, 2)
    tracker = asrc.Tracker()
    tracker.frame_start(596, 4)
    check.equal('first tick seeds', tracker.tick(896, 5, gains), 'seed')
    check.equal('seed phase', tracker.read_phase, 0x3FE00078)
    check.equal('seed position', asrc.read_position(tracker.read_phase), (3, 63, 2048))
    check.equal('seed depth', tracker.depth, -1)

    tracker.frame_start(596 + 2560, 4)
    check.equal('tracking tick', tracker.tick(896 + 2560, 6, gains), 'track')
    check.equal('error at the nominal rate', tracker.error, 0)
    check.equal('phase after one step', tracker.read_phase, 0x3FE00078 + (1 << 28))
    check.equal('depth after one step', tracker.depth, 0)
    check.equal('step at the nominal period', tracker.step, 1 << 28)

    tracker.frame_start(596 + 2 * 2560 + 1, 4)
    check.equal('period after a long frame', tracker.period, 655360 + 16)
    check.equal('source loss', tracker.tick(896 + 2560 * 3 + 2560, 7, gains), 'lost')
    check.equal('locked after loss', tracker.locked, 0)


def check_read_bound(check):
    # An early frame start and a read phase pushed a frame ahead put the updated phase past sample n.
    gains = (4, 9, 6, 2)
    tracker = asrc.Tracker()
    tracker.frame_start(596, 4)
    tracker.tick(896, 5, gains)
    tracker.frame_start(896 + 2560 - 2500, 4)
    tracker.read_phase = 0x3FE00078 + (1 << 28) + (1 << 24)
    check.equal('early frame start tracks', tracker.tick(896 + 2560, 6, gains), 'track')
    check.equal('error of the early frame start', tracker.error, -54525072)
    check.equal('read phase held below sample 6', tracker.read_phase, (6 << 28) - 1)
    check.equal('depth from the held phase', tracker.depth, -1)

    tracker = asrc.Tracker()
    tracker.frame_start(596, 4)
    tracker.tick(896, 5, gains)
    tracker.frame_start(896 + 2560 - 2500, 4)
    tracker.tick(896 + 2560, 6, gains)
    check.equal('read phase behind the bound is kept', tracker.read_phase, 0x50C2E0B0)


def parser_words(events):
    model = asrc.AsrcModel([0] * asrc.PARAM_WORDS, [])
    try:
        for kind, cycle, value in events:
            if kind == 'word':
                model.parser.word(value, cycle)
            else:
                model.parser.tick(cycle)
    except asrc.AmbiguousCase:
        return 'ambiguous'
    return [p['status'] for p in model.packets], model.registers[asrc.REG_IRQ_STATUS]


def check_lost_word(check):
    header = asrc.host_packet(asrc.OP_WRITE_COEF, 5, [1, 2])[0]
    ticks = [('tick', 896 + 2560 * k, None) for k in range(5)]
    check.equal('two ticks without a word keep the packet',
                parser_words([('word', 100, header)] + ticks[:2]), ([], 0))
    check.equal('third tick without a word drops the packet',
                parser_words([('word', 100, header)] + ticks[:3]), (['lost: three ticks without a word'], 4))
    check.equal('a word resets the count',
                parser_words([('word', 100, header)] + ticks[:2] + [('word', 5000, 1)] + ticks[2:4]), ([], 0))
    check.equal('a word in the cycle of a tick counts as a word',
                parser_words([('word', 100, header)] + ticks[:2] + [('word', 3456, 1)] + ticks[2:4]), ([], 0))
    check.equal('dropping tick that counts a word near the first tick',
                parser_words([('word', 890, header)] + ticks[:3]), 'ambiguous')
    check.equal('word just before the dropping tick',
                parser_words([('word', 100, header)] + ticks[:2] + [('word', 6010, 1)]), 'ambiguous')


def tracked_with_error(error, lock_shift, unlock_shift):
    tracker = asrc.Tracker()
    tracker.frame_start(596, 4)
    tracker.tick(896, 5, (4, 9, 6, 2))
    tracker.frame_start(596 + 2560, 4)
    tracker.read_phase = (tracker.read_phase - error) & asrc.PHASE_MASK
    action = tracker.tick(896 + 2560, 6, (4, 9, lock_shift, unlock_shift))
    return action, tracker.error, tracker.good


def check_limits(check):
    # limits at and around their edges, with shifts of 28 and above putting the limit at one unit or below
    cases = [
        ((0, 30, 31), ('track', 0, 1)),
        ((1, 6, 28), ('unlock', 1, 0)),
        ((-1, 6, 31), ('unlock', -1, 0)),
        ((1, 28, 27), ('track', 1, 0)),
        ((-1, 27, 2), ('track', -1, 1)),
        ((1 << 20, 6, 8), ('unlock', 1 << 20, 0)),
        ((-(1 << 20) + 1, 6, 8), ('track', -(1 << 20) + 1, 1)),
        ((-(1 << 22), 6, 2), ('track', -(1 << 22), 0)),
        (((1 << 22) - 1, 6, 2), ('track', (1 << 22) - 1, 1)),
    ]
    for (error, lock_shift, unlock_shift), want in cases:
        check.equal('error %d, lock shift %d, unlock shift %d' % (error, lock_shift, unlock_shift),
                    tracked_with_error(error, lock_shift, unlock_shift), want)


def loop_case(address, value):
    return register_case([(address, value)], 9)


def register_case(writes, frames):
    # Port 1 runs 20 ps slow, so its phase error is not zero. A register write sent in input frames 3 to 5
    # is accepted at the port 0 frame start of frame 6 and commits at the tick of frame 6, after the lock.
    # Further writes follow in the next frames and commit three ticks apart.
    param = [0] * asrc.PARAM_WORDS
    param[asrc.PARAM_RELEASE] = 100000
    param[asrc.PARAM_CLK_FIRST] = 1017
    param[asrc.PARAM_CYCLES] = frames * asrc.FRAME_CYCLES
    param[asrc.PARAM_NFI] = frames
    clock = asrc.CoreClock(1017, 100000)
    for port in range(asrc.PORTS):
        param[asrc.PARAM_PERIOD + port] = 40710 if port == 1 else 40690
        param[asrc.PARAM_PHASE + port] = clock.cycle_start(716 - 2) + 4069
    stim = [0] * (asrc.PORTS * frames * asrc.SLOTS)
    words = [word for address, value in writes for word in asrc.host_packet(asrc.OP_WRITE_REG, address, [value])]
    for frame, word in enumerate(words):
        stim[(frame + 3) * asrc.SLOTS + 15] = word
    return asrc.simulate(param, stim)


def check_loop_settings(check):
    level = loop_case(asrc.REG_LOCK_LEVEL, 0x1F06)
    committed = [T // asrc.FRAME_CYCLES for T, packet in level.applied]
    check.equal('LOCK_LEVEL write commits at frame 6', committed, [6])
    check.equal('LOCK_LEVEL after the write', level.registers[asrc.REG_LOCK_LEVEL], 0x1F06)
    check.equal('port 1 error at frames 6 and 7 not zero', [level.ticks[k]['ports'][1]['e'] != 0 for k in (6, 7)],
                [True, True])
    check.equal('port 1 at frames 6 to 8', [level.ticks[k]['actions'][1] for k in (6, 7, 8)],
                ['track', 'unlock', 'seed'])
    check.equal('lock pin at frames 5 to 7', [level.ticks[k]['lock'] for k in (5, 6, 7)], [1, 1, 0])

    gain = loop_case(asrc.REG_GAIN, 0x4B1)
    same = loop_case(asrc.REG_GAIN, 0x494)
    check.equal('GAIN after the write', gain.registers[asrc.REG_GAIN], 0x4B1)
    check.equal('read phase at frame 6 with the old kp and ki', gain.ticks[6]['ports'][1]['R'],
                same.ticks[6]['ports'][1]['R'])
    check.equal('read phase at frame 7 with the new kp and ki',
                gain.ticks[7]['ports'][1]['R'] != same.ticks[7]['ports'][1]['R'], True)


def check_port_enable(check):
    # The strict LOCK_LEVEL unlocks port 1 for good at frame 7, and port 1 is disabled at the tick of frame 9.
    enable = register_case([(asrc.REG_LOCK_LEVEL, 0x1F06), (asrc.REG_PORT_ENABLE, 0x3D)], 12)
    committed = [T // asrc.FRAME_CYCLES for T, packet in enable.applied]
    check.equal('PORT_ENABLE write commits at frame 9', committed, [6, 9])
    check.equal('port 1 locked at frames 6 to 11', [enable.ticks[k]['ports'][1]['locked'] for k in range(6, 12)],
                [1, 0, 0, 0, 0, 0])
    check.equal('lock pin at frames 6 to 11', [enable.ticks[k]['lock'] for k in range(6, 12)], [1, 0, 0, 1, 1, 1])
    check.equal('ticks that set the lock-change flag',
                sorted({first // asrc.FRAME_CYCLES for first, _, bit in enable.flag_windows if bit == asrc.FLAG_LOCK}),
                [4, 7])
    check.equal('PORT_ENABLE after the write', enable.read_register(asrc.REG_PORT_ENABLE, 0), 0x3D)
    check.equal('LOCK_STATUS keeps the disabled port', enable.read_register(asrc.REG_LOCK_STATUS, 0), 0x3D)


def check_clock(check):
    clock = asrc.CoreClock(1017, 100000)
    check.equal('first edge after release', clock.first_after_release, 13)
    check.equal('start of cycle 0', clock.cycle_start(0), 1017 + 15 * 8138)
    check.equal('time stamp of an edge in cycle -2', clock.time_stamp(110000), 0)
    check.equal('time stamp of an edge in cycle 0', clock.time_stamp(1017 + 15 * 8138 + 4069), 2)
    bits = asrc.BitClock(40690, 1000, 0, 0, 0)
    check.equal('bit clock edges', bits.edges_after(1000, 2), [41690, 82380])


def check_ambiguity(check):
    param = [0] * asrc.PARAM_WORDS
    param[asrc.PARAM_RELEASE] = 100000
    param[asrc.PARAM_CLK_FIRST] = 1017
    param[asrc.PARAM_CYCLES] = 4 * asrc.FRAME_CYCLES
    param[asrc.PARAM_NFI] = 4
    clock = asrc.CoreClock(1017, 100000)
    for port in range(asrc.PORTS):
        param[asrc.PARAM_PERIOD + port] = 40690
        param[asrc.PARAM_PHASE + port] = clock.cycle_start(870 - 2) + 4069
    stim = [0] * (asrc.PORTS * 4 * asrc.SLOTS)
    for frame, word in enumerate(asrc.host_packet(asrc.OP_READ_REG, 7)):
        stim[frame * asrc.SLOTS + 15] = word
    try:
        asrc.simulate(param, stim)
        raised = False
    except asrc.AmbiguousCase:
        raised = True
    check.equal('tick inside the acceptance window is refused', raised, True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--wrong', action='store_true', help='use one wrong expected value, which must fail')
    args = parser.parse_args()

    check = Checker()
    check_crc(check, args.wrong)
    check_kernel(check)
    check_banks(check)
    check_tracker(check)
    check_limits(check)
    check_read_bound(check)
    check_lost_word(check)
    check_loop_settings(check)
    check_port_enable(check)
    check_clock(check)
    check_ambiguity(check)

    # the checker itself must report a wrong value
    probe = Checker()
    probe.equal('probe', 1, 2)
    check.equal('a wrong expected value is reported', len(probe.failures), 1)

    for failure in check.failures:
        print('FAIL ' + failure)
    print('%d checks, %d failed' % (check.count, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
