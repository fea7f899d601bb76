#!/usr/bin/env python3
# ============================================================================
# trg_cases.py : testbench stimulus and expected results
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from trg_model import (  # noqa: E402
    CHANNELS, LANES, EDGE_SLOTS, MAX32, LFSR_SEED, Chip, lfsr_step, slice_base,
    SLICE_RW, TOP_RW, ID_VALUE,
    TRG_CTRL, TRG_TABLE, TRG_ACTIVE, TRG_A_SEL, TRG_B_SEL, TRG_AB_WIN,
    TRG_HOLDOFF, STAMP_LO, REC_COUNT, REC_LOST, REC_LO, REC_HI,
    TRG_COUNT, CTRL, CLEAR, LEVELS, AGING,
    RUN_LIMITS_A, RUN_LIMITS_B, WINDOW_0, STATUS, MODES, BASE_COUNT,
    TOP_COUNT, EDGES, DROPPED, VIOLATIONS, TOP_BIN_0, BASE_BIN_0)

HERE          = os.path.dirname(os.path.abspath(__file__))
CASES         = os.path.join(HERE, '..', 'tests', 'cases')
COMMAND       = 'python3 model/trg_cases.py'
LATENCY       = 13
ACCEPT_AHEAD  = 11
SMP_PERIOD_PS = 941

# ----------------------------------------------------------------------------
# Command codes, shared with tb/saltarello_trg_tb.sv
# ----------------------------------------------------------------------------

OP_END          = 0x00
OP_WRITE        = 0x01
OP_READ         = 0x02
OP_READ_RANGE   = 0x03
OP_WAIT_SYNC    = 0x04
OP_RELEASE      = 0x05
OP_WAIT_CYCLE   = 0x06
OP_DEADLINE     = 0x07
OP_WAIT_WALK    = 0x08
OP_READ_REC     = 0x09
OP_READ_REC_LO  = 0x0A
OP_READ_REC_HI  = 0x0B
OP_DELAY        = 0x0C
OP_MARK         = 0x0D
OP_READ_MARKS   = 0x0E
OP_READ_STAMP   = 0x0F
OP_COUNT_START  = 0x10
OP_READ_EDGES   = 0x11
OP_FIGURES      = 0x12
OP_RESET        = 0x13
OP_REQ_START    = 0x14
OP_XFER_RESET   = 0x15
OP_MEASURE_XFER = 0x16
OP_WATCHDOG     = 0x17
OP_HELD_RESET   = 0x18
OP_SPAN         = 0x19

NO_RECORD  = 0xFFFFFFFF
XFER_SWEEP = 60
XFER_EARLY = 24
XFER_READ  = 4
SYNC_FLAG  = 1
END_FLAG   = 4

# Every test is run under each of these variants of what the documents leave
# open: stall length, the stall cycle in which its writes land, the delay of a
# write in traffic, walk length, histogram window phase and start lane phase.
# Every expected value written out must be the same under all of them.
VARIANTS = [
    dict(stall=40, apply=26, delay=-6, walk_cycles=130, window_phase=0, lane_phase=0),
    dict(stall=333, apply=200, delay=150, walk_cycles=134, window_phase=2500, lane_phase=20011),
    dict(stall=97, apply=31, delay=40, walk_cycles=131, window_phase=1234, lane_phase=7919),
    dict(stall=61, apply=40, delay=10, walk_cycles=132, window_phase=600, lane_phase=40503),
    dict(stall=150, apply=90, delay=90, walk_cycles=130, window_phase=1900, lane_phase=3331),
    dict(stall=45, apply=30, delay=0, walk_cycles=133, window_phase=3100, lane_phase=61001),
    dict(stall=210, apply=60, delay=120, walk_cycles=130, window_phase=3700, lane_phase=12345),
]


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Waveform helpers, one list of samples per channel
# ----------------------------------------------------------------------------

def clip(value):
    return max(0, min(255, int(value)))


def ramp(start, stop, steps):
    return [clip(start + (stop - start) * (i + 1) / steps) for i in range(steps)]


class Wave:
    """Sample list of one channel, built left to right."""

    def __init__(self, value):
        self.samples = []
        self.value = value

    def hold(self, count, value=None):
        if value is not None:
            self.value = value
        self.samples += [self.value] * count
        return self

    def to(self, value, steps=1):
        self.samples += ramp(self.value, value, steps)
        self.value = value
        return self

    def seq(self, values):
        self.samples += [clip(v) for v in values]
        if values:
            self.value = clip(values[-1])
        return self

    def pad_to(self, count):
        if len(self.samples) < count:
            self.hold(count - len(self.samples))
        return self


# ----------------------------------------------------------------------------
# Scenario: stimulus lines and register operations
# ----------------------------------------------------------------------------

class Op(tuple):
    """A register operation; every one is a distinct object, keyed by id."""


def unique(ops):
    return [Op(op) for op in ops]


class Line:

    def __init__(self, valid, patterns, arm, holdoff, repeat=1, flags=0):
        self.valid = valid
        self.patterns = patterns
        self.arm = arm
        self.holdoff = holdoff
        self.repeat = repeat
        self.flags = flags

    def same(self, other):
        return (self.valid == other.valid and self.patterns == other.patterns and
                self.arm == other.arm and self.holdoff == other.holdoff and
                not self.flags and not other.flags)


class Scenario:

    def __init__(self, name, title, watchdog_us=400):
        self.name = name
        self.title = title
        self.watchdog_us = watchdog_us
        self.items = []
        self.last = [0x10] * CHANNELS
        self.valid = 0xF
        self.arm = 1
        self.holdoff = 0
        self.cycles = 0
        self.start_ops = []

    # Stimulus

    def add_line(self, line):
        previous = self.items[-1] if self.items else None
        if (previous is not None and previous[0] == 'line' and previous[1].same(line)
                and previous[1].repeat + line.repeat < 0x10000):
            previous[1].repeat += line.repeat
        else:
            self.items.append(('line', line))
        self.cycles += line.repeat

    def play(self, waves, valid=None, arm=None, holdoff=None):
        """Play per-channel sample lists (dict channel -> list or Wave)."""
        lists = {}
        for channel, wave in waves.items():
            lists[channel] = wave.samples if isinstance(wave, Wave) else list(wave)
        length = max(len(s) for s in lists.values())
        length = (length + LANES - 1) // LANES * LANES
        for channel in range(CHANNELS):
            samples = lists.get(channel, [])
            fill = samples[-1] if samples else self.last[channel]
            lists[channel] = samples + [fill] * (length - len(samples))
        if valid is not None:
            self.valid = valid
        if arm is not None:
            self.arm = arm
        if holdoff is not None:
            self.holdoff = holdoff
        for start in range(0, length, LANES):
            patterns = tuple(tuple(lists[c][start:start + LANES]) for c in range(CHANNELS))
            self.add_line(Line(self.valid, patterns, self.arm, self.holdoff))
        for channel in range(CHANNELS):
            self.last[channel] = lists[channel][-1]

    def cycles_of(self, per_cycle, valid=None, arm=None, holdoff=None):
        """Play a list of cycles, each a tuple of four 16-sample tuples."""
        if valid is not None:
            self.valid = valid
        if arm is not None:
            self.arm = arm
        if holdoff is not None:
            self.holdoff = holdoff
        for patterns in per_cycle:
            self.add_line(Line(self.valid, tuple(tuple(p) for p in patterns),
                               self.arm, self.holdoff))
            for channel in range(CHANNELS):
                self.last[channel] = patterns[channel][-1]

    def flat(self, cycles, valid=None, arm=None, holdoff=None):
        if valid is not None:
            self.valid = valid
        if arm is not None:
            self.arm = arm
        if holdoff is not None:
            self.holdoff = holdoff
        patterns = tuple(tuple([self.last[c]] * LANES) for c in range(CHANNELS))
        self.add_line(Line(self.valid, patterns, self.arm, self.holdoff, repeat=cycles))

    def idle(self, cycles):
        valid = self.valid
        self.flat(cycles, valid=0)
        self.valid = valid

    def sync(self, ops, hold=False):
        """Stall the stream (invalid, or flat and valid) while ops run."""
        patterns = tuple(tuple([self.last[c]] * LANES) for c in range(CHANNELS))
        valid = self.valid if hold else 0
        self.items.append(('line', Line(valid, patterns, self.arm, self.holdoff,
                                        flags=SYNC_FLAG)))
        self.cycles += 1
        self.items.append(('sync', unique(ops), hold))

    def at(self, ops, offset=0, deadline=None):
        """Run ops while the stream goes on, from model cycle now + offset.

        The model applies them together, so they must not depend on their
        spacing. A reset among them is applied at that cycle exactly."""
        self.items.append(('at', self.cycles + offset, unique(ops), deadline))

    def loose(self, ops, offset=0):
        """Run ops while the stream goes on, as at() does, where the records
        depend on the cycle in which the ops land. Over the cycles that the
        variants give for it, the bench holds every record to the fields of
        the new settings, in each cycle from the first record on."""
        delays = [variant['delay'] for variant in VARIANTS]
        first = self.cycles + offset + min(delays)
        last = self.cycles + offset + max(delays)
        self.items.append(('loose', first, last))
        self.at(ops, offset, deadline=last)

    def finish(self, ops):
        self.sync(ops + [('end',)])
        line = self.items[-2][1]
        line.flags |= END_FLAG


# ----------------------------------------------------------------------------
# Running the model over a scenario
# ----------------------------------------------------------------------------

class Result:

    def __init__(self):
        self.records = []
        self.values = {}
        self.epoch = 0
        self.loose = {}


def expand(scenario, variant):
    """Flat list of cycles: [valid, patterns, arm, holdoff, model cycle, ops]."""
    cycles = []
    timed = []
    model_cycle = 0
    for item in scenario.items:
        if item[0] == 'line':
            line = item[1]
            for _ in range(line.repeat):
                cycles.append([line.valid, line.patterns, line.arm, line.holdoff,
                               model_cycle, []])
                model_cycle += 1
        elif item[0] == 'sync':
            ops, hold = item[1], item[2]
            last = cycles[-1]
            stall = variant['stall']
            for index in range(stall):
                entry = [last[0], last[1], last[2], last[3], None, []]
                if index == variant['apply']:
                    entry[5] = [('sync_start', hold)] + ops
                cycles.append(entry)
        elif item[0] == 'at':
            timed.append((item[1], item[2]))
    index_of = {}
    for index, entry in enumerate(cycles):
        if entry[4] is not None:
            index_of[entry[4]] = index
    for target, ops in timed:
        exact = any(op[0] == 'reset' for op in ops)
        shift = 0 if exact else variant['delay']
        where = index_of[target] + shift
        cycles[where][5] = cycles[where][5] + ops
    return cycles


COUNTER_OFFSETS   = (EDGES, DROPPED, VIOLATIONS)
HISTOGRAM_OFFSETS = (MODES, BASE_COUNT, TOP_COUNT)


class Runner:
    """The model over one expanded scenario, with the bookkeeping of resets."""

    def __init__(self, variant, spans=()):
        self.variant = variant
        self.chip = Chip(variant)
        self.result = Result()
        self.blind = False
        self.tainted = set()
        self.spans = list(spans)

    def sample_reset(self, index, traffic, length_ps=None):
        """A sample reset before cycle index. With length_ps the reset is
        asserted at the edge that takes this cycle's samples, so the histograms
        restart at a known cycle."""
        self.chip = Chip(self.variant)
        self.result.epoch += 1
        for record in self.result.records:
            if record['abs'] >= index - LATENCY - 3:
                record['optional'] = True
        if traffic:
            self.blind = True
            for channel in range(CHANNELS):
                for offset in COUNTER_OFFSETS:
                    self.tainted.add(reg(channel, offset))
                if length_ps is None:
                    self.tainted.add(('histogram', channel))
                else:
                    if length_ps % SMP_PERIOD_PS == 0:
                        raise CaseError('a sample reset that ends on a clock edge')
                    edges = length_ps // SMP_PERIOD_PS + 1
                    self.chip.slices[channel].restart(edges)

    def check_taint(self, address):
        if address in self.tainted:
            raise CaseError('read of %#x, unknown after a reset or a loose write'
                            % address)
        block = address >> 12
        if 1 <= block <= CHANNELS and ('histogram', block - 1) in self.tainted:
            offset = address & 0xFFF
            if offset in HISTOGRAM_OFFSETS or offset >= TOP_BIN_0:
                raise CaseError('histogram read of %#x after a reset in traffic' % address)

    def write(self, address, data):
        self.tainted.discard(address & 0xFFFC)
        block = address >> 12
        if 1 <= block <= CHANNELS and (address & 0xFFC) == CLEAR and data & 1:
            self.tainted.discard(('histogram', block - 1))
        self.chip.write(address, data)

    def read(self, op):
        self.check_taint(op[1] & 0xFFFC)
        value = self.chip.read(op[1])
        if isinstance(value, tuple) and value[0] in ('lo', 'hi'):
            value = ('rec', value[0], value[1].number)
        elif op[0] == 'read' and len(op) > 2 and isinstance(value, int):
            value &= op[2]
        self.result.values[id(op)] = value

    def apply(self, op, index, traffic, first=False):
        kind = op[0]
        values = self.result.values
        if kind == 'write':
            self.write(op[1], op[2])
        elif kind in ('read', 'read_edges'):
            self.read(op)
        elif kind == 'read_marks':
            self.check_taint(op[1] & 0xFFFC)
        elif kind == 'read_range':
            if op[1] in (REC_LO, REC_HI):
                raise CaseError('record reads need read_rec')
            self.check_taint(op[1] & 0xFFFC)
            value = self.chip.read(op[1])
            if not op[2] <= value <= op[3]:
                raise CaseError('read of %#x gives %d, outside %d to %d'
                                % (op[1], value, op[2], op[3]))
        elif kind == 'read_rec':
            self.check_taint(REC_LO)
            low = self.chip.read(REC_LO)
            self.chip.read(REC_HI)
            values[id(op)] = low[1].number if isinstance(low, tuple) else NO_RECORD
        elif kind in ('read_rec_lo', 'read_rec_hi'):
            self.check_taint(REC_LO)
            value = self.chip.read(REC_LO if kind == 'read_rec_lo' else REC_HI)
            values[id(op)] = value[1].number if isinstance(value, tuple) else NO_RECORD
        elif kind == 'read_stamp':
            self.chip.read(STAMP_LO)
        elif kind == 'reset':
            if op[1] & 1:
                on_edge = first and op[4] >= 0
                self.sample_reset(index, traffic, op[2] if on_edge else None)
        elif kind == 'held_reset':
            if traffic:
                raise CaseError('a read held through a reset needs a stall')
            self.sample_reset(index, traffic)
        elif kind == 'xfer_reset':
            if op[1] & 1:
                self.sample_reset(index, traffic)
            self.tainted.add(op[3])
        elif kind in ('delay', 'mark', 'count_start', 'figures', 'end', 'req_start',
                      'measure_xfer'):
            pass
        else:
            raise CaseError('unknown operation %r' % (op,))

    def step(self, cycles, index):
        valid, patterns, _, _, model_cycle, _ = cycles[index]
        ahead = cycles[min(index + ACCEPT_AHEAD, len(cycles) - 1)]
        accept = bool(ahead[2]) and not ahead[3]
        valids = [(valid >> c) & 1 for c in range(CHANNELS)]
        record = self.chip.cycle(valids, patterns, accept, model_cycle)
        if record is None:
            return
        if self.blind:
            raise CaseError('record made before reprogramming after a reset')
        if model_cycle is None:
            raise CaseError('record made from a stall cycle at %d' % index)
        for span in self.spans:
            if span[0] <= model_cycle <= span[1]:
                self.result.loose.setdefault(span, []).append((model_cycle, record.fields()))
                self.tainted.update((REC_COUNT, REC_LOST, TRG_COUNT, REC_LO))
                return
        record.number = len(self.result.records)
        self.result.records.append({'cycle': model_cycle, 'fields': record.fields(),
                                    'epoch': self.result.epoch, 'optional': False,
                                    'abs': index, 'record': record})


def walking_slices(chip, op):
    """Slices whose walk must end first: a bin read waits for it."""
    if op[0] == 'wait_walk':
        mask = op[1] if len(op) > 1 else 0xF
        return [c for c in range(CHANNELS) if (mask >> c) & 1]
    if op[0] in ('read', 'read_range', 'read_marks'):
        block = op[1] >> 12
        if 1 <= block <= CHANNELS and (op[1] & 0xFFF) >= TOP_BIN_0:
            return [block - 1]
    return []


def run(scenario, variant):
    cycles = expand(scenario, variant)
    spans = [(item[1], item[2]) for item in scenario.items if item[0] == 'loose']
    runner = Runner(variant, spans)
    for op in scenario.start_ops:
        if op[0] != 'reset':
            runner.apply(op, 0, False)
    index = 0
    while index < len(cycles):
        ops = cycles[index][5]
        cycles[index][5] = []
        for op in ops:
            if op[0] == 'sync_start':
                if runner.blind and op[1]:
                    raise CaseError('a flat stall after a reset in traffic')
                runner.blind = False
                continue
            waits = walking_slices(runner.chip, op)
            while any(runner.chip.slices[c].busy() for c in waits):
                filler = list(cycles[index])
                filler[4] = None
                filler[5] = []
                cycles.insert(index, filler)
                runner.step(cycles, index)
                index += 1
            if op[0] == 'wait_walk':
                continue
            traffic = cycles[index][4] is not None
            runner.apply(op, index, traffic, op is ops[0])
        runner.step(cycles, index)
        index += 1
    return runner.result


def agree(scenario, results):
    first = results[0]
    keys = [[(r['cycle'], r['fields'], r['epoch']) for r in res.records] for res in results]
    for number, other in enumerate(keys[1:], 1):
        if other != keys[0]:
            for a, b in zip(keys[0], other):
                if a != b:
                    raise CaseError('%s: records differ between variants 0 and %d: %r %r'
                                    % (scenario.name, number, a, b))
            raise CaseError('%s: record counts differ between variants: %d %d'
                            % (scenario.name, len(keys[0]), len(other)))
    for key, value in first.values.items():
        for number, other in enumerate(results[1:], 1):
            if other.values.get(key) != value:
                raise CaseError('%s: a read differs between variants 0 and %d: %r %r (%s)'
                                % (scenario.name, number, value, other.values.get(key),
                                   describe(scenario, key)))


def span_fields(scenario, results):
    """The one field word of each loose span, found in every variant from
    its first record in the span to the span's end."""
    fields = {}
    for item in scenario.items:
        if item[0] != 'loose':
            continue
        span = (item[1], item[2])
        words = set()
        for number, result in enumerate(results):
            found = result.loose.get(span, [])
            cycles = [cycle for cycle, _ in found]
            if not found or cycles != list(range(cycles[0], span[1] + 1)):
                raise CaseError('%s: variant %d has no record in every cycle of span %d to %d '
                                'from its first' % (scenario.name, number, span[0], span[1]))
            words.update(word for _, word in found)
        if len(words) != 1:
            raise CaseError('%s: span %d to %d has records of fields %s'
                            % (scenario.name, span[0], span[1],
                               ', '.join('%04x' % word for word in sorted(words))))
        fields[span] = words.pop()
    return fields


def describe(scenario, key):
    for item in scenario.items:
        if item[0] in ('sync', 'at'):
            for op in item[1] if item[0] == 'sync' else item[2]:
                if id(op) == key:
                    return repr(tuple(hex(x) if isinstance(x, int) else x for x in op))
    return '?'


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def command(op, aux=0, a=0, b=0, c=0, d=0):
    return '%02x%06x%08x%08x%08x%08x' % (op, aux & 0xFFFFFF, a & MAX32, b & MAX32,
                                         c & MAX32, d & MAX32)


def encode_ops(ops, values, model_cycles):
    lines = []
    for op in ops:
        kind = op[0]
        if kind == 'write':
            lines.append(command(OP_WRITE, a=op[1], b=op[2]))
        elif kind == 'read':
            value = values[id(op)]
            if isinstance(value, tuple):
                raise CaseError('read of %#x gives %r: use read_rec' % (op[1], value))
            mask = op[2] if len(op) > 2 else MAX32
            lines.append(command(OP_READ, a=op[1], b=value & mask, c=mask))
        elif kind == 'read_edges':
            lines.append(command(OP_READ_EDGES, a=op[1], b=values[id(op)]))
        elif kind == 'read_range':
            lines.append(command(OP_READ_RANGE, a=op[1], b=op[2], c=op[3]))
        elif kind == 'read_rec':
            lines.append(command(OP_READ_REC, a=values[id(op)]))
        elif kind == 'read_rec_lo':
            lines.append(command(OP_READ_REC_LO, a=values[id(op)]))
        elif kind == 'read_rec_hi':
            lines.append(command(OP_READ_REC_HI, a=values[id(op)]))
        elif kind == 'wait_walk':
            lines.append(command(OP_WAIT_WALK, aux=op[1] if len(op) > 1 else 0xF))
        elif kind == 'delay':
            lines.append(command(OP_DELAY, a=op[1]))
        elif kind == 'mark':
            lines.append(command(OP_MARK, aux=op[1]))
        elif kind == 'read_marks':
            lines.append(command(OP_READ_MARKS, aux=op[2] | op[3] << 8, a=op[1], b=op[4]))
        elif kind == 'read_stamp':
            lines.append(command(OP_READ_STAMP))
        elif kind == 'count_start':
            lines.append(command(OP_COUNT_START))
        elif kind == 'figures':
            lines.append(command(OP_FIGURES, a=model_cycles))
        elif kind == 'reset':
            _, which, smp_ps, reg_ps, offset_ps = op
            lines.append(command(OP_RESET, aux=which, a=smp_ps, b=reg_ps, c=offset_ps))
        elif kind == 'req_start':
            lines.append(command(OP_REQ_START, aux=1, a=op[1], b=op[2]))
        elif kind == 'measure_xfer':
            lines.append(command(OP_MEASURE_XFER, a=op[1], b=op[2]))
        elif kind == 'xfer_reset':
            _, which, offset, address, data, old, reset = op
            lines.append(command(OP_XFER_RESET, aux=which | (offset & 0xFFFF) << 8, a=address,
                                 b=data, c=old, d=reset))
        elif kind == 'held_reset':
            lines.append(command(OP_HELD_RESET, a=op[1]))
        elif kind == 'end':
            lines.append(command(OP_END))
        else:
            raise CaseError('cannot encode %r' % (op,))
    return lines


def emit(scenario, result, spans):
    patterns = {}
    stim = []
    for item in scenario.items:
        if item[0] != 'line':
            continue
        line = item[1]
        indexes = []
        for pattern in line.patterns:
            if pattern not in patterns:
                patterns[pattern] = len(patterns)
            indexes.append(patterns[pattern])
        word = line.repeat << 80 | line.flags << 72 | line.valid << 68
        word |= line.arm << 67 | line.holdoff << 66
        for channel, number in enumerate(indexes):
            word |= number << (16 * channel)
        stim.append('%024x' % word)
    if len(patterns) > 4096 or len(stim) > 16384:
        raise CaseError('%s: too many patterns or lines' % scenario.name)

    cmds = [command(OP_WATCHDOG, a=scenario.watchdog_us)]
    cmds += encode_ops(scenario.start_ops, result.values, scenario.cycles)
    for item in scenario.items:
        if item[0] == 'sync':
            cmds.append(command(OP_WAIT_SYNC))
            body = [op for op in item[1] if op[0] != 'end']
            cmds += encode_ops(body, result.values, scenario.cycles)
            if len(body) != len(item[1]):
                cmds += encode_ops([('end',)], result.values, scenario.cycles)
            else:
                cmds.append(command(OP_RELEASE))
        elif item[0] == 'loose':
            cmds.append(command(OP_SPAN, a=item[1], b=item[2],
                                c=spans[(item[1], item[2])]))
        elif item[0] == 'at':
            cmds.append(command(OP_WAIT_CYCLE, a=item[1]))
            cmds += encode_ops(item[2], result.values, scenario.cycles)
            if item[3] is not None:
                cmds.append(command(OP_DEADLINE, a=item[3]))
    if len(cmds) > 8192:
        raise CaseError('%s: too many commands' % scenario.name)

    recs = []
    for record in result.records:
        word = record['cycle'] << 32 | record['fields'] << 16
        word |= record['epoch'] << 8 | int(record['optional'])
        recs.append('%016x' % word)
    recs.append('f' * 16)
    if len(recs) > 8192:
        raise CaseError('%s: too many records' % scenario.name)

    header = '// %s: %s. Generated by %s from model/trg_model.py; do not edit.\n' % (
        scenario.name, scenario.title, COMMAND)
    pattern_lines = ['%032x' % sum(v << (8 * lane) for lane, v in enumerate(p))
                     for p in sorted(patterns, key=patterns.get)]
    for suffix, lines in (('pat', pattern_lines), ('stim', stim), ('cmd', cmds),
                          ('rec', recs)):
        path = os.path.join(CASES, '%s.%s.hex' % (scenario.name, suffix))
        with open(path, 'w') as handle:
            handle.write(header)
            handle.write('\n'.join(lines) + '\n')
    return len(result.records)


def build(scenario):
    results = [run(scenario, variant) for variant in VARIANTS]
    agree(scenario, results)
    count = emit(scenario, results[0], span_fields(scenario, results))
    print('%-10s %6d cycles %5d records' % (scenario.name, scenario.cycles, count))
    return results[0]


# ----------------------------------------------------------------------------
# Shared pieces of the tests
# ----------------------------------------------------------------------------

def reg(channel, offset):
    return slice_base(channel) + offset


def window(low, high):
    return (high & 0xFFFF) << 16 | (low & 0xFFFF)


def all_windows(low, high, channels=range(CHANNELS)):
    return [('write', reg(c, WINDOW_0 + 4 * k), window(low, high))
            for c in channels for k in range(8)]


def counters(channels=range(CHANNELS)):
    ops = []
    for channel in channels:
        for offset in (EDGES, DROPPED, VIOLATIONS):
            ops.append(('read', reg(channel, offset)))
    return ops


def clear_counters(channels=range(CHANNELS)):
    return [('write', reg(c, o), 0) for c in channels for o in (EDGES, DROPPED, VIOLATIONS)]


def top_counts():
    return [('read', REC_COUNT), ('read', REC_LOST), ('read', TRG_COUNT)]


def start(scenario, ops=()):
    scenario.start_ops = unique([('reset', 3, 40000, 40000, 0)])
    scenario.sync([('wait_walk', 0xF)] + list(ops))


SHARP_LOW  = 0x10
SHARP_HIGH = 0xF0


def edge_cycle_pattern(low, high, noise, rng):
    """One cycle of the densest pattern: edges at the odd lanes only."""
    values = []
    for lane in range(LANES):
        level = high if lane % 4 in (1, 2) else low
        values.append(clip(level + (rng.randint(-noise, noise) if noise else 0)))
    return values


# ----------------------------------------------------------------------------
# Test: workload
# ----------------------------------------------------------------------------

def workload():
    sc = Scenario('workload', 'sustained 8.5 Gb/s on four channels', watchdog_us=400)
    rng = random.Random(8500)
    period = 251
    cycles = 3000
    noise = [6, 5, 7, 6]
    lows = [0x30, 0x34, 0x2C, 0x30]
    highs = [0xD0, 0xCC, 0xD4, 0xD0]
    tables = [[edge_cycle_pattern(lows[c], highs[c], noise[c], rng) for _ in range(period)]
              for c in range(CHANNELS)]
    config = [
        ('write', TRG_TABLE, 0xFFFE),
        ('write', TRG_ACTIVE, 0x20),
        ('write', TRG_HOLDOFF, 5),
        ('write', TRG_CTRL, 1),
    ]
    for channel in range(CHANNELS):
        config.append(('write', reg(channel, WINDOW_0 + 0), window(5, 7)))
        config.append(('write', reg(channel, WINDOW_0 + 16), window(6, 7)))
    config += clear_counters() + [('count_start',)]
    start(sc, config)
    per_cycle = []
    arm = []
    holdoff = []
    for cycle in range(cycles):
        per_cycle.append([tables[c][(cycle + 37 * c) % period] for c in range(CHANNELS)])
    sc.arm = 1
    sc.holdoff = 0
    chunks = [(0, 900, 1, 0), (900, 1100, 0, 0), (1100, 2000, 1, 0),
              (2000, 2100, 1, 1), (2100, cycles, 1, 0)]
    for first, last, arm, hold in chunks:
        sc.cycles_of(per_cycle[first:last], valid=0xF, arm=arm, holdoff=hold)
    ops = [('read_edges', reg(c, EDGES)) for c in range(CHANNELS)]
    ops += [('read', reg(c, o)) for c in range(CHANNELS) for o in (DROPPED, VIOLATIONS)]
    ops += top_counts()
    ops += [('read_rec',) for _ in range(6)]
    ops += [('read', REC_COUNT), ('figures',)]
    sc.finish(ops)
    sc.figure_cycles = cycles
    return sc


# ----------------------------------------------------------------------------
# Test: register map
# ----------------------------------------------------------------------------

def register_list():
    registers = [(0x000, ID_VALUE, 0, 'ro')]
    for address, (reset, mask) in sorted(TOP_RW.items()):
        registers.append((address, reset, mask, 'rw'))
    registers += [(REC_COUNT, 0, 0, 'ro'), (REC_LOST, 0, 0, 'rc'), (TRG_COUNT, 0, 0, 'rc')]
    for channel in range(CHANNELS):
        for offset, (reset, mask) in sorted(SLICE_RW.items()):
            registers.append((reg(channel, offset), reset, mask, 'rw'))
        for offset in (EDGES, DROPPED, VIOLATIONS):
            registers.append((reg(channel, offset), 0, 0, 'rc'))
        for offset in (STATUS, MODES, BASE_COUNT, TOP_COUNT):
            registers.append((reg(channel, offset), None, 0, 'ro'))
    return registers


def regs():
    sc = Scenario('regs', 'register map, access types and decoding', watchdog_us=400)
    rng = random.Random(4)
    start(sc)
    ops = []
    for address, reset, mask, kind in register_list():
        ops.append(('read', address))
        for pattern in (0xFFFFFFFF, 0, rng.getrandbits(32)):
            ops.append(('write', address | rng.randrange(4), pattern))
            ops.append(('read', address | rng.randrange(4)))
        if kind == 'rw':
            ops.append(('write', address, reset))
    ops.append(('write', reg(2, CLEAR), 1))
    ops.append(('read', reg(2, CLEAR)))
    ops.append(('wait_walk', 0x4))
    ops.append(('read', reg(2, STATUS)))
    undecoded = [0x03C, 0x040, 0x0FFC, 0x5000, 0x8004, 0xFFFC]
    for channel in range(CHANNELS):
        undecoded += [reg(channel, 0x05C), reg(channel, 0x060), reg(channel, 0x400),
                      reg(channel, 0x7FC)]
    for address in undecoded:
        ops.append(('write', address, 0xFFFFFFFF))
        ops.append(('read', address))
    for channel in range(CHANNELS):
        for number in (0, 1, 254, 255, rng.randrange(256)):
            ops.append(('read', reg(channel, TOP_BIN_0 + 4 * number)))
            ops.append(('read', reg(channel, BASE_BIN_0 + 4 * number)))
    ops += [('read_rec_lo',), ('read_rec_hi',), ('read', REC_COUNT), ('read_stamp',)]
    for address, _, _, kind in register_list():
        ops.append(('read', address))
    sc.sync(ops)
    sc.finish([('read', 0)])
    return sc


# ----------------------------------------------------------------------------
# Test: resets in traffic
# ----------------------------------------------------------------------------

def violation_traffic(sc, cycles, rng, channels=range(CHANNELS)):
    """Sparse sharp edges, about one violation every few cycles."""
    waves = {}
    for channel in channels:
        events = []
        index = 3 + channel * 5
        value_high = False
        while index < cycles * LANES - 8:
            value_high = not value_high
            events.append((index, SHARP_HIGH if value_high else SHARP_LOW))
            index += rng.randint(20, 90)
        wave = Wave(SHARP_LOW)
        cursor = 0
        level = SHARP_LOW
        for position, value in events:
            wave.hold(position - cursor, level)
            level = value
            cursor = position
        wave.hold(cycles * LANES - cursor, level)
        waves[channel] = wave
    sc.play(waves)
    for channel in channels:
        sc.last[channel] = waves[channel].samples[-1]


def trigger_config(table=0xFFFE, holdoff=0, windows=(0, 0)):
    ops = [('write', TRG_TABLE, table), ('write', TRG_HOLDOFF, holdoff),
           ('write', TRG_CTRL, 1)]
    return ops + all_windows(*windows)


def resets():
    sc = Scenario('resets', 'each reset alone and both together in traffic', watchdog_us=600)
    rng = random.Random(20)
    sc.start_ops = unique([('reset', 3, 20000, 20000, -3000), ('read', 0),
                           ('write', TRG_AB_WIN, 0x1234), ('read', TRG_AB_WIN)])
    sc.sync([('wait_walk', 0xF)] + trigger_config() + [('write', TRG_AB_WIN, 0x0100)])
    violation_traffic(sc, 180, rng)

    # Register domain alone, with the sample side running on
    sc.at([('reset', 2, 0, 20000, 0), ('read', TRG_CTRL), ('read', TRG_TABLE)])
    violation_traffic(sc, 180, rng)
    sc.sync(counters() + top_counts())

    # Sample domain alone, an access to a slice in the first cycle after it
    violation_traffic(sc, 120, rng)
    sc.at([('reset', 1, 20000, 0, 0), ('write', reg(1, WINDOW_0 + 12), 0x00220011),
           ('read', reg(1, WINDOW_0 + 12)), ('read', TRG_CTRL)])
    violation_traffic(sc, 120, rng)
    sc.sync([('wait_walk', 0xF), ('read', reg(1, WINDOW_0 + 12)), ('read', TRG_CTRL),
             ('read', REC_COUNT), ('read', TRG_COUNT), ('read_rec_lo',)]
            + trigger_config() + clear_counters())
    violation_traffic(sc, 180, rng)
    sc.sync(counters() + top_counts() + [('read_rec',) for _ in range(3)])

    # Both at the minimum length, with a write in flight
    violation_traffic(sc, 100, rng)
    sc.at([('req_start', TRG_TABLE, 0xA5A5), ('delay', 6), ('reset', 3, 20000, 20000, 0),
           ('read', TRG_TABLE), ('read', reg(3, LEVELS))])
    violation_traffic(sc, 100, rng)
    sc.sync([('wait_walk', 0xF), ('read', TRG_TABLE), ('read', TRG_CTRL)]
            + trigger_config() + clear_counters())

    # Both again, register side released first
    violation_traffic(sc, 120, rng)
    sc.at([('reset', 3, 25000, 20000, 2000), ('read', reg(0, LEVELS))])
    violation_traffic(sc, 80, rng)
    sc.sync([('wait_walk', 0xF), ('read', TRG_CTRL)] + trigger_config() + clear_counters())
    violation_traffic(sc, 180, rng)
    sc.sync(counters() + top_counts() + [('read_stamp',)])

    # A STAMP_LO read held through a sample reset, taken at the fourth
    # register edge after the release
    sc.finish([('held_reset', 6), ('read', TRG_CTRL), ('read', REC_COUNT), ('read_stamp',)])
    return sc


def reset_xfer():
    sc = Scenario('reset_xfer', 'resets in each cycle of a register transfer',
                  watchdog_us=2000)
    start(sc)
    targets = [
        (TRG_AB_WIN, 0x0100),
        (reg(2, WINDOW_0 + 20), 0xFFFF0000),
        (reg(0, LEVELS), 0xC040),
        (TRG_HOLDOFF, 0),
    ]
    rng = random.Random(7)
    ops = [('measure_xfer', TRG_AB_WIN, XFER_SWEEP)]
    cases = [(2, k) for k in range(XFER_SWEEP)] + [(3, k) for k in range(XFER_SWEEP)]
    cases += [(1, k) for k in range(-XFER_EARLY, XFER_SWEEP)]

    # Reads under the sample reset alone
    cases += [(1 | XFER_READ, k) for k in range(-XFER_EARLY, XFER_SWEEP)]
    for number, (which, offset) in enumerate(cases):
        address, reset = targets[number % len(targets)]
        old = rng.getrandbits(15) | 1
        data = rng.getrandbits(15) | 2
        if address == reg(2, WINDOW_0 + 20):
            old |= 0x10000
            data |= 0x20000
        ops.append(('write', address, old))
        ops.append(('xfer_reset', which, offset & 0xFFFF, address, data, old, reset))
    sc.sync(ops)
    sc.finish([('read', 0)])
    return sc


# ----------------------------------------------------------------------------
# Test: histogram words, forwarding and clear
# ----------------------------------------------------------------------------

def histogram():
    sc = Scenario('histogram', 'bin words, forwarding, lane search, clear and reset',
                  watchdog_us=600)
    rng = random.Random(1)
    start(sc)

    def two_bins(base_bins, top_bins):
        cycles = []
        for lo, hi in zip(base_bins, top_bins):
            pattern = [lo if lane % 2 else hi for lane in range(LANES)]
            cycles.append([pattern] * CHANNELS)
        return cycles

    sequences = []
    sequences.append(([100, 101] * 100, [150, 150] * 100))
    sequences.append(([102] * 120, [151, 150] * 60))
    mixed_base = [rng.choice([104, 105, 106, 107]) for _ in range(300)]
    mixed_top = [rng.choice([152, 153, 154, 155]) for _ in range(300)]
    sequences.append((mixed_base, mixed_top))
    spaced = []
    for _ in range(60):
        spaced += [108, 96, 108, 110, 97, 111, 110]
    sequences.append((spaced, [156 + (i % 3) for i in range(len(spaced))]))
    for base_bins, top_bins in sequences:
        sc.cycles_of(two_bins(base_bins, top_bins), valid=0xF)

    # A single sample of one kind per cycle: found by a search that wraps
    single = []
    for cycle in range(160):
        lone = rng.randrange(LANES)
        if cycle % 2:
            pattern = [98 if lane == lone else 150 for lane in range(LANES)]
        else:
            pattern = [152 if lane == lone else 99 for lane in range(LANES)]
        single.append([pattern] * CHANNELS)
    sc.cycles_of(single, valid=0xF)
    sc.idle(2)
    sc.cycles_of(two_bins([100, 101, 100], [150, 151, 150]), valid=0x5)
    sc.cycles_of(two_bins([101, 100], [151, 150]), valid=0xA)
    touched = sorted(set(range(96, 112)) | {95, 112})
    touched_top = sorted(set(range(148, 160)))
    ops = []
    for channel in range(CHANNELS):
        for number in touched:
            ops.append(('read', reg(channel, BASE_BIN_0 + 4 * number)))
        for number in touched_top:
            ops.append(('read', reg(channel, TOP_BIN_0 + 4 * number)))
        ops += [('read', reg(channel, MODES), 0x0000FFFF), ('read', reg(channel, BASE_COUNT)),
                ('read', reg(channel, TOP_COUNT)), ('read', reg(channel, STATUS))]
    sc.sync(ops)

    # Clear of slices 0 and 2 while a flat signal is counted
    sc.cycles_of(two_bins([0x70] * 300, [0x90] * 300), valid=0xF)
    sc.play({c: Wave(0x72).hold(16) for c in range(CHANNELS)})
    clear_ops = [('delay', 300), ('mark', 1),
                 ('write', reg(0, CLEAR), 1), ('write', reg(2, CLEAR), 1),
                 ('wait_walk', 0xF), ('mark', 2)]
    sc.sync(clear_ops, hold=True)
    sc.cycles_of(two_bins([0x74] * 400, [0x94] * 400), valid=0xF)
    ops = []
    for channel in range(CHANNELS):
        cleared = channel in (0, 2)
        ops.append(('read', reg(channel, BASE_BIN_0 + 4 * 0x70)))
        ops.append(('read', reg(channel, TOP_BIN_0 + 4 * 0x90)))
        ops.append(('read', reg(channel, BASE_BIN_0 + 4 * 0x74)))
        ops.append(('read', reg(channel, TOP_BIN_0 + 4 * 0x94)))
        ops.append(('read', reg(channel, BASE_BIN_0 + 4 * 100)))
        if cleared:
            ops.append(('read_marks', reg(channel, BASE_BIN_0 + 4 * 0x72), 1, 2, -120))
            ops.append(('read', reg(channel, MODES), 0x0000FFFF))
            ops.append(('read', reg(channel, BASE_COUNT)))
            ops.append(('read', reg(channel, TOP_COUNT)))
        else:
            ops.append(('read', reg(channel, MODES), 0x0000FF00))
    sc.sync(ops)

    # Sixteen different samples in every cycle, all above or all below the
    # mid level, so that each bin counts the cycles that start at its lane.
    # The start lane phase is open, so each count is held to its range over
    # every phase, and the OR of the samples is never counted.
    above = [0x82 + 7 * lane for lane in range(LANES)]
    below = [0x01 + 7 * lane for lane in range(LANES)]
    cycles = 1024
    sc.sync([('write', reg(c, CLEAR), 1) for c in range(CHANNELS)] + [('wait_walk', 0xF)])
    sc.cycles_of([[above, above[::-1], below, below[::-1]]] * cycles, valid=0xF)
    least, most = start_lane_counts(cycles)
    ops = []
    for channel, first, values in ((0, TOP_BIN_0, above), (2, BASE_BIN_0, below)):
        for lane, value in enumerate(values):
            ops.append(('read_range', reg(channel, first + 4 * value), least[lane],
                        most[lane]))
        merged = 0
        for value in values:
            merged |= value
        ops.append(('read', reg(channel, first + 4 * merged)))
    sc.sync(ops)

    # Sample reset in traffic: the zeroing walk lets samples through from
    # STAMP cycle 128 on, and the start lane runs on from the LFSR seed, so
    # every count is known exactly
    flat = [0xA4] * LANES
    sc.cycles_of([[flat] * CHANNELS] * 8, valid=0xF)
    sc.at([('reset', 1, 20000, 0, 0)])
    sc.cycles_of([[flat, flat, flat, below]] * 200, valid=0xF)
    sc.cycles_of([[above, above[::-1], flat, below]] * 300, valid=0xF)
    ops = [('wait_walk', 0xF)]
    for channel in range(CHANNELS):
        ops.append(('read', reg(channel, TOP_BIN_0 + 4 * 0xA4)))
    for channel, first, values in ((0, TOP_BIN_0, above), (1, TOP_BIN_0, above),
                                   (3, BASE_BIN_0, below)):
        for value in values:
            ops.append(('read', reg(channel, first + 4 * value)))
    sc.finish(ops)
    return sc


def start_lane_counts(cycles):
    """Least and most runs of cycles that start at each lane, over every phase."""
    lanes = []
    state = LFSR_SEED
    while True:
        lanes.append(state & (LANES - 1))
        state = lfsr_step(state)
        if state == LFSR_SEED:
            break
    lanes += lanes[:cycles]
    count = [0] * LANES
    for lane in lanes[:cycles]:
        count[lane] += 1
    least = list(count)
    most = list(count)
    for phase in range(1, len(lanes) - cycles):
        count[lanes[phase - 1]] -= 1
        count[lanes[phase + cycles - 1]] += 1
        for lane in (lanes[phase - 1], lanes[phase + cycles - 1]):
            least[lane] = min(least[lane], count[lane])
            most[lane] = max(most[lane], count[lane])
    return least, most


# ----------------------------------------------------------------------------
# Test: aging walk and levels from the histograms
# ----------------------------------------------------------------------------

def dense_cycles(count, low, high):
    pattern = [high if lane % 4 in (1, 2) else low for lane in range(LANES)]
    return [[pattern] * CHANNELS for _ in range(count)]


def aging():
    sc = Scenario('aging', 'aging walk, modes and levels at 8.5 Gb/s', watchdog_us=2500)
    config = []
    for channel in range(CHANNELS):
        config += [('write', reg(channel, AGING), 5000), ('write', reg(channel, CTRL), 1)]
    start(sc, config)
    sc.cycles_of(dense_cycles(4999, 0x30, 0xD0), valid=0xF)

    def state(status_mask=0xFFFFFFFF):
        ops = []
        for channel in range(CHANNELS):
            ops += [('read', reg(channel, BASE_BIN_0 + 4 * 0x30)),
                    ('read', reg(channel, TOP_BIN_0 + 4 * 0xD0)),
                    ('read', reg(channel, BASE_BIN_0 + 4 * 0x31)),
                    ('read', reg(channel, TOP_BIN_0 + 4 * 0x80)),
                    ('read', reg(channel, MODES)), ('read', reg(channel, BASE_COUNT)),
                    ('read', reg(channel, TOP_COUNT)),
                    ('read', reg(channel, STATUS), status_mask)]
        return ops

    sc.sync(state())
    sc.cycles_of(dense_cycles(1, 0x30, 0xD0), valid=0xF)
    sc.idle(4)
    during = [('read', reg(c, BASE_BIN_0 + 4 * 0x30)) for c in range(CHANNELS)]
    sc.sync(during + [('wait_walk', 0xF)] + state(0x00020000) +
            [('write', reg(c, AGING), 0x80000000) for c in range(CHANNELS)])
    sc.cycles_of(dense_cycles(4200, 0x30, 0xD0), valid=0xF)
    sc.sync(state() + [('write', reg(c, AGING), 3000) for c in (1, 3)])
    sc.cycles_of(dense_cycles(1, 0x30, 0xD0), valid=0xF)
    sc.idle(4)
    sc.sync([('write', reg(3, CLEAR), 1), ('wait_walk', 0xF)] + state(0x00020000))

    # Walks in unbroken traffic: the five samples after the threshold are
    # counted, and the samples of the 137 walk cycles are not
    config = [('write', reg(c, AGING), threshold) for c, threshold in
              enumerate((300, 420, 500, 610))]
    sc.sync(config + [('write', reg(c, CLEAR), 1) for c in range(CHANNELS)] +
            [('wait_walk', 0xF)])
    sc.cycles_of(dense_cycles(1100, 0x38, 0xC8), valid=0xF)
    ops = []
    for channel in range(CHANNELS):
        ops += [('read', reg(channel, BASE_BIN_0 + 4 * 0x38)),
                ('read', reg(channel, TOP_BIN_0 + 4 * 0xC8)),
                ('read', reg(channel, MODES), 0x0000FFFF), ('read', reg(channel, BASE_COUNT)),
                ('read', reg(channel, TOP_COUNT))]

    # One histogram alone, with its last update before the walk set apart by
    # an invalid cycle: the mode count is halved after that update lands
    for value, first, count in ((0xB4, TOP_BIN_0, TOP_COUNT), (0x4C, BASE_BIN_0, BASE_COUNT)):
        sc.sync(ops + [('write', reg(c, AGING), 60) for c in range(CHANNELS)] +
                [('write', reg(c, CLEAR), 1) for c in range(CHANNELS)] + [('wait_walk', 0xF)])
        flat = [[[value] * LANES] * CHANNELS]
        sc.cycles_of(flat * 63, valid=0xF)
        sc.idle(1)
        sc.cycles_of(flat, valid=0xF)
        sc.idle(20)
        ops = [('wait_walk', 0xF)]
        for channel in range(CHANNELS):
            ops += [('read', reg(channel, first + 4 * value)), ('read', reg(channel, count))]
    sc.finish(ops)
    return sc


def levels():
    sc = Scenario('levels', 'levels from the histogram modes', watchdog_us=3000)
    start(sc, [('write', reg(c, CTRL), 1) for c in range(CHANNELS)])

    # Channels 2 and 3 swing from 40 to 100, so that the top mode (0x64)
    # lies above the base mode (0x28) by its bit 6 alone
    cycles = 3 * 4096 + 300
    high = dense_cycles(cycles, 150, 230)
    low = dense_cycles(cycles, 40, 100)
    sc.cycles_of([high[n][:2] + low[n][2:] for n in range(cycles)], valid=0xF)
    ops = []
    for channel in range(CHANNELS):
        ops += [('read', reg(channel, STATUS)), ('read', reg(channel, MODES))]
        if channel < 2:
            ops += [('read_range', reg(channel, BASE_COUNT), 2 * 4096, 3 * 4096 + 300),
                    ('read_range', reg(channel, TOP_COUNT), 2 * 4096, 3 * 4096 + 300),
                    ('read', reg(channel, BASE_BIN_0 + 4 * 230)),
                    ('read', reg(channel, TOP_BIN_0 + 4 * 100))]
        else:
            ops += [('read_range', reg(channel, BASE_COUNT), 2 * 4096, 3 * 4096 + 300),
                    ('read_range', reg(channel, TOP_COUNT), 4096, 3 * 4096 + 300),
                    ('read', reg(channel, TOP_BIN_0 + 4 * 40))]
    sc.finish(ops)
    return sc


# ----------------------------------------------------------------------------
# Test: edges, pairing and windows in one slice
# ----------------------------------------------------------------------------

def primer(value=0x20):
    return Wave(value).hold(8).to(0xE0, 1).hold(12).to(value, 1).hold(12)


def edges():
    sc = Scenario('edges', 'crossings, pairing, run lengths and slots', watchdog_us=800)
    config = trigger_config(windows=(0, 0))
    for channel in range(CHANNELS):
        config.append(('write', reg(channel, WINDOW_0 + 4 * 1), window(5, 9)))
        config.append(('write', reg(channel, WINDOW_0 + 4 * 4), window(0, 12)))
        config.append(('write', reg(channel, WINDOW_0 + 4 * 3), window(2, 11)))
    start(sc, config)

    # Edge across the cycle boundary and plain edges (channel 0, DR-9)
    wave = primer().pad_to(46).seq([0x30, 0x60, 0xD0, 0xE0]).hold(30)
    wave.to(0x20, 3).hold(40).pad_to(143).seq([0xE0]).hold(33)
    wave.to(0x20, 2).hold(27).to(0xE0, 5).hold(20).to(0x18, 9).hold(50)
    wave.pad_to(16 * 20 - 1).seq([0x20, 0xC8]).hold(20).seq([0x3F, 0x20]).hold(10)
    sc.play({0: wave})
    # Runt, dip and slow edges (channel 1, DR-12)
    wave = primer().hold(10)
    wave.to(0xE0, 2).hold(20).to(0x20, 2).hold(10)
    wave.to(0x60, 2).hold(6).to(0x20, 2).hold(8)
    wave.to(0xE0, 3).hold(12).to(0xA0, 2).hold(6)
    wave.to(0xE0, 2).hold(9).to(0x20, 2).hold(25)
    wave.to(0xB0, 2).hold(5).to(0xE0, 2).hold(10).to(0x30, 2).hold(7).to(0x20, 2).hold(10)
    wave.to(0x48, 2).to(0xD0, 6).hold(20).to(0x20, 4).hold(30)
    sc.play({1: wave})
    # Run length from the previous opening crossing, a slow edge that opens early (channel 2)
    wave = primer().hold(10)
    for gap, slow in ((2, 1), (3, 4), (2, 6), (5, 2), (9, 9), (4, 3), (1, 2), (6, 1)):
        wave.to(0xE0, slow).hold(gap).to(0x20, 1).hold(gap + 1)
    wave.to(0xE0, 1).hold(5).to(0x20, 1).hold(1).to(0x48, 1).hold(1).to(0xE0, 6)
    wave.hold(3).to(0x20, 1).hold(30)
    sc.play({2: wave})
    # smp_valid low in the middle of an edge (channel 3, DR-11)
    wave = primer().hold(4).to(0xE0, 1).hold(20).to(0x20, 1).hold(20)
    wave.pad_to(16 * 7 - 1).seq([0x50])
    sc.play({3: wave})
    sc.cycles_of([[[sc.last[c]] * 16 for c in range(CHANNELS)]], valid=0x7)
    sc.play({3: Wave(0x50).hold(3).to(0xE0, 2).hold(30).to(0x20, 2).hold(20)
             .to(0xE0, 2).hold(20).to(0x20, 1).hold(12)}, valid=0xF)
    sc.flat(4)
    sc.sync(counters())

    # Saturated edge time after an opening crossing held for over 511 cycles
    sc.sync(all_windows(0, 0xFFFE, [0]) + clear_counters([0]))
    sc.play({0: primer().hold(4).to(0x90, 1).pad_to(64)})
    sc.flat(505)
    sc.play({0: Wave(0x90).hold(4).to(0xE0, 1).hold(11).to(0x20, 1).hold(15)
             .to(0x90, 1).pad_to(48)})
    sc.flat(515)
    sc.play({0: Wave(0x90).hold(5).to(0xE0, 1).hold(26).to(0x20, 1).hold(16)})
    sc.flat(2)
    sc.sync(counters([0]))

    # Level change while the signal sits at the level, and with an open crossing (DR-10)
    sc.sync(all_windows(0, 0) + clear_counters())
    sc.play({c: primer().to(0xE0, 1).hold(20).to(0x20, 1).hold(20).to(0x48, 1).hold(1)
             for c in range(CHANNELS)})
    sc.flat(3)
    sc.sync([('write', reg(0, LEVELS), 0xC050), ('write', reg(1, LEVELS), 0xC044)],
            hold=True)
    sc.play({c: Wave(0x48).hold(12).to(0x20, 1).hold(20).to(0xE0, 1).hold(20)
             .to(0x20, 2).hold(16).to(0xE0, 1).hold(20).to(0x20, 1).hold(9)
             for c in range(CHANNELS)})
    sc.play({c: Wave(0x20).hold(7).to(0x80, 1).hold(5) for c in range(CHANNELS)})
    sc.flat(3)
    sc.sync([('write', reg(c, LEVELS), 0xB038) for c in (0, 2)], hold=True)
    sc.play({c: Wave(0x80).hold(9).to(0xE0, 1).hold(20).to(0x20, 1).hold(20)
             .to(0xE0, 1).hold(20).to(0x20, 2).hold(12) for c in range(CHANNELS)})
    sc.flat(2)
    sc.sync(counters() + [('write', reg(c, LEVELS), 0xC040) for c in range(CHANNELS)])

    # More edges than slots (DR-19)
    sc.sync(all_windows(0, 0) + clear_counters())
    dense = [0x20 if lane % 2 == 0 else 0xE0 for lane in range(LANES)]
    jitter = [0x20, 0x20, 0xE0, 0xE0] * 4
    nine = [0xE0, 0xE0, 0x20, 0x20] * 3 + [0xE0, 0x20, 0xE0, 0x20]
    sc.cycles_of([[dense, jitter, nine, dense]] * 3 +
                 [[dense, jitter, jitter, jitter]] * 2)
    sc.flat(2)
    sc.sync(counters())

    # Interpolation of every lane: with both levels equal, every crossing is an
    # edge of time 0 that closes at the crossing, checked at [1, max] and [0, 0]
    rng = random.Random(88)
    for level in (0x80, 0x5A):
        waves = {}
        for channel in range(CHANNELS):
            wave = Wave(0x20)
            while len(wave.samples) < 48 * LANES:
                above = wave.value >= level
                target = rng.randint(0, level - 1) if above else rng.randint(level, 255)
                wave.seq([target]).hold(rng.choice([1, 1, 2, 3]))
            waves[channel] = wave
        for windows in ((1, 0xFFFF), (0, 0)):
            sc.sync([('write', reg(c, LEVELS), level << 8 | level) for c in range(CHANNELS)]
                    + all_windows(*windows) + clear_counters())
            sc.play(waves)
            sc.flat(2)
            sc.sync(counters())
    sc.sync([('write', reg(c, LEVELS), 0xC040) for c in range(CHANNELS)])

    # Window change in traffic (DR-18): from [40, 100] to [60, 120]
    def slow_edges(count, steps, gap):
        wave = Wave(0x20).hold(4)
        for _ in range(count):
            wave.to(0xE0, steps).hold(gap).to(0x20, steps).hold(gap)
        return wave

    changed = (3, 7)
    sc.sync([('write', reg(2, WINDOW_0 + 4 * k), window(40, 100)) for k in changed]
            + clear_counters([2]))
    sc.play({2: slow_edges(8, 10, 20)})
    sc.at([('write', reg(2, WINDOW_0 + 4 * k), window(60, 120)) for k in changed],
          offset=8, deadline=sc.cycles + 300)
    sc.play({2: slow_edges(80, 14, 20)})
    sc.play({2: slow_edges(6, 20, 20).hold(4).seq([0xE0]).hold(20).seq([0x20]).hold(20)
             .to(0xE0, 10).hold(20).to(0x20, 10).hold(20)})
    sc.flat(3)
    sc.finish(counters() + top_counts())
    return sc


# ----------------------------------------------------------------------------
# Test: cross-channel trigger
# ----------------------------------------------------------------------------

class Pulses:
    """Sharp steps per channel at (cycle, lane), alternating low and high."""

    def __init__(self):
        self.events = {c: [] for c in range(CHANNELS)}
        self.level = {c: SHARP_LOW for c in range(CHANNELS)}

    def step(self, channel, cycle, lane, high=SHARP_HIGH):
        self.level[channel] = high if self.level[channel] == SHARP_LOW else SHARP_LOW
        self.events[channel].append((cycle * LANES + lane, self.level[channel]))

    def rise(self, channel, cycle, lane, high=SHARP_HIGH):
        if self.level[channel] != SHARP_LOW:
            raise CaseError('channel %d is already high' % channel)
        self.step(channel, cycle, lane, high)

    def fall(self, channel, cycle, lane):
        if self.level[channel] == SHARP_LOW:
            raise CaseError('channel %d is already low' % channel)
        self.step(channel, cycle, lane)

    def waves(self, cycles, start):
        waves = {}
        for channel in range(CHANNELS):
            wave = Wave(start[channel])
            cursor = 0
            level = start[channel]
            for index, value in sorted(self.events[channel]):
                wave.hold(index - cursor, level)
                level = value
                cursor = index
            wave.hold(cycles * LANES - cursor, level)
            waves[channel] = wave
        return waves


def primed(sc, cycles=3):
    """Unchecked first edges after a stall, one fall per channel."""
    pulses = Pulses()
    for channel in range(CHANNELS):
        pulses.rise(channel, 0, 3 + channel)
        pulses.fall(channel, 1, 3 + channel)
    sc.play(pulses.waves(cycles, [SHARP_LOW] * 4))


def select(channel, classes, fast=True, slow=True):
    mask = 0
    for klass in classes:
        mask |= 1 << klass
    return channel | mask << 2 | int(fast) << 10 | int(slow) << 11


RISE_CLASSES = [0, 1, 2, 3]
ALL_CLASSES  = list(range(8))


def trigger():
    sc = Scenario('trigger', 'Boolean and A-then-B triggers, arm and holdoff',
                  watchdog_us=600)
    start(sc, trigger_config(table=0xFFFE, windows=(0, 0)) +
          [('write', TRG_ACTIVE, 16)])

    # Boolean: channels 0 and 1 together, across the cycle boundary
    sc.sync([('write', TRG_TABLE, 0x8888)])
    primed(sc)
    p = Pulses()
    p.rise(0, 2, 15)
    p.rise(1, 3, 0)
    p.fall(0, 6, 4)
    p.fall(1, 8, 3)
    p.rise(0, 10, 2)
    p.rise(1, 11, 5)
    p.fall(1, 13, 9)
    p.fall(0, 14, 9)
    p.rise(0, 20, 8)
    p.rise(1, 20, 8)
    p.fall(0, 24, 1)
    p.fall(1, 24, 1)
    p.rise(2, 26, 4)
    p.rise(3, 27, 2)
    p.rise(0, 30, 2)
    p.rise(1, 31, 2)
    p.fall(0, 33, 2)
    p.fall(1, 34, 3)
    sc.play(p.waves(40, sc.last))
    sc.flat(20)

    # Boolean: window of activity, table of channel 2 alone or 2 with 3
    sc.sync([('write', TRG_TABLE, 0x1 << 0b0100 | 0x1 << 0b1100),
             ('write', TRG_ACTIVE, 40)])
    primed(sc)
    p = Pulses()
    p.rise(3, 2, 2)
    p.rise(2, 4, 10)
    p.fall(3, 4, 12)
    p.fall(2, 6, 1)
    p.rise(2, 8, 6)
    p.fall(2, 9, 6)
    p.rise(3, 12, 5)
    p.fall(3, 14, 7)
    p.rise(2, 14, 13)
    p.fall(2, 15, 3)
    sc.play(p.waves(20, sc.last))
    sc.flat(20)

    # A-then-B (DR-3): A on channel 0 at lane 5, B on channel 1 at lanes 2 and 11
    sc.sync([('write', TRG_CTRL, 3), ('write', TRG_A_SEL, select(0, ALL_CLASSES)),
             ('write', TRG_B_SEL, select(1, RISE_CLASSES)), ('write', TRG_AB_WIN, 300)])
    primed(sc)
    sc.flat(25)
    p = Pulses()
    p.rise(1, 2, 2)
    p.rise(0, 2, 5)
    p.fall(1, 2, 7)
    p.rise(1, 2, 11)
    p.fall(0, 3, 9)
    p.fall(1, 4, 4)
    sc.play(p.waves(6, sc.last))
    sc.flat(60)

    # A second A restarts the window (A at samples 0 and 250, B at 400)
    primed(sc)
    sc.flat(25)
    p = Pulses()
    p.rise(0, 2, 0)
    p.fall(0, 17, 10)
    p.rise(1, 27, 0)
    p.fall(1, 27, 8)
    sc.play(p.waves(32, sc.last))
    sc.flat(50)
    primed(sc)
    sc.flat(25)
    p = Pulses()
    p.rise(0, 2, 0)
    p.rise(1, 27, 0)
    p.fall(1, 27, 8)
    p.fall(0, 30, 0)
    sc.play(p.waves(32, sc.last))
    sc.flat(50)

    # A B refused by the holdoff pin still ends the A
    primed(sc)
    sc.flat(25)
    p = Pulses()
    p.rise(0, 2, 3)
    p.rise(1, 4, 6)
    p.fall(1, 5, 6)
    p.rise(1, 7, 6)
    p.fall(0, 12, 0)
    p.fall(1, 13, 2)
    waves = p.waves(24, sc.last)
    for first, last, hold in ((0, 15, 0), (15, 16, 1), (16, 24, 0)):
        part = {c: waves[c].samples[first * LANES:last * LANES] for c in range(CHANNELS)}
        sc.play(part, holdoff=hold)
    sc.flat(40)

    # A and B in one cycle: the B ends the A, so a B in the next cycle
    # within the window does not fire, until a new A comes
    primed(sc)
    sc.flat(25)
    p = Pulses()
    p.rise(0, 2, 3)
    p.rise(1, 2, 8)
    p.fall(1, 2, 12)
    p.rise(1, 3, 2)
    p.fall(1, 4, 6)
    p.fall(0, 5, 14)
    p.rise(1, 6, 1)
    p.fall(1, 7, 0)
    p.rise(0, 9, 10)
    p.rise(1, 9, 13)
    p.fall(1, 11, 4)
    p.rise(1, 11, 9)
    sc.play(p.waves(16, sc.last))
    sc.flat(60)

    # The last A of a cycle in each slot, ended by a B in each slot after it
    sc.sync([('write', TRG_B_SEL, select(1, ALL_CLASSES))])
    primed(sc)
    sc.flat(25)
    p = Pulses()
    base = 2
    for last_a in range(EDGE_SLOTS):
        for last_b in range(EDGE_SLOTS):
            for lane in range(1, last_a + 1):
                p.step(0, base, lane)
            p.step(0, base, 10)
            for lane in range(1, last_b + 1):
                p.step(1, base, lane)
            p.step(1, base, 12)
            p.step(1, base + 1, 4)
            for channel in (0, 1):
                if p.level[channel] != SHARP_LOW:
                    p.fall(channel, base + 2, 2 + 3 * channel)
            base += 24
    sc.play(p.waves(base, sc.last))
    sc.flat(20)

    # Eight B violations in one cycle, long after the last A: none fires
    sc.sync([('write', TRG_B_SEL, select(1, ALL_CLASSES))])
    primed(sc)
    sc.flat(25)
    p = Pulses()
    for lane in range(2, 10):
        p.step(1, 2, lane)
    for lane in range(5, 13):
        p.step(1, 4, lane)
    sc.play(p.waves(8, sc.last))
    sc.flat(20)

    # A match of both A and B: taken as B, then as A
    sc.sync([('write', TRG_A_SEL, select(2, ALL_CLASSES)),
             ('write', TRG_B_SEL, select(2, ALL_CLASSES)), ('write', TRG_AB_WIN, 40)])
    primed(sc)
    sc.flat(25)
    p = Pulses()
    p.rise(2, 2, 4)
    p.fall(2, 3, 4)
    p.rise(2, 8, 4)
    p.fall(2, 9, 4)
    sc.play(p.waves(14, sc.last))
    sc.flat(20)

    # Activity carried from slot s into the next cycle, ending exactly at a
    # violation of another channel (sharp edges close at 8 * lane + 6, a rise
    # to 0xFF one eighth earlier)
    sc.sync([('write', TRG_CTRL, 1), ('write', TRG_TABLE, 0xFEE8),
             ('write', TRG_ACTIVE, 16), ('write', TRG_HOLDOFF, 0)])
    primed(sc)
    sc.flat(4)
    p = Pulses()
    base = 2
    pairs = ((0, 1), (1, 0), (2, 3), (3, 2), (1, 2), (3, 0))
    for number, (channel, other) in enumerate(pairs):
        for slot in range(4):
            lanes = [9 - 2 * k for k in range(slot, -1, -1)]
            for lane in lanes:
                p.step(channel, base, lane)
            if p.level[channel] != SHARP_LOW:
                p.fall(channel, base + 2, 4)
            p.rise(other, base + 1, 9, high=SHARP_HIGH if (number + slot) % 2 else 0xFF)
            p.fall(other, base + 3, 8)
            base += 6
    sc.play(p.waves(base + 2, sc.last))
    sc.flat(20)

    # The same from the upper slots, five to eight violations in the cycle
    primed(sc)
    sc.flat(4)
    p = Pulses()
    base = 2
    for channel in range(CHANNELS):
        other = (channel + 1 + channel // 2) % CHANNELS
        for slot in range(4, EDGE_SLOTS):
            for late in (False, True):
                for lane in range(9 - slot, 10):
                    p.step(channel, base, lane)
                if p.level[channel] != SHARP_LOW:
                    p.fall(channel, base + 2, 4)
                p.rise(other, base + 1, 9, high=SHARP_HIGH if late else 0xFF)
                p.fall(other, base + 3, 8)
                base += 6
    sc.play(p.waves(base + 2, sc.last))
    sc.flat(20)

    # Dense and sparse violations, Boolean coincidence then A-then-B
    rng = random.Random(33)
    blocks = [
        ([('write', TRG_CTRL, 1), ('write', TRG_TABLE, 0xFEE8), ('write', TRG_ACTIVE, 20)],
         120, 3),
        ([('write', TRG_CTRL, 3), ('write', TRG_A_SEL, select(0, ALL_CLASSES)),
          ('write', TRG_B_SEL, select(1, ALL_CLASSES)), ('write', TRG_AB_WIN, 24)], 120, 3),
        ([('write', TRG_A_SEL, select(3, ALL_CLASSES)),
          ('write', TRG_B_SEL, select(2, ALL_CLASSES)), ('write', TRG_AB_WIN, 40)], 80, 1),
        ([('write', TRG_A_SEL, select(2, [0, 3, 5, 6], fast=False)),
          ('write', TRG_B_SEL, select(2, [1, 3, 4, 7], slow=True)),
          ('write', TRG_AB_WIN, 12)], 80, 2),
        ([('write', TRG_A_SEL, select(1, ALL_CLASSES, slow=False)),
          ('write', TRG_B_SEL, select(3, [2, 3, 6, 7])), ('write', TRG_AB_WIN, 100)], 80, 1),
    ]
    for mode_ops, cycles, most in blocks:
        sc.sync(mode_ops + [('write', reg(c, WINDOW_0 + 4 * k), window(5, 5 + (k % 3)))
                            for c in range(CHANNELS) for k in (0, 4)])
        primed(sc)
        p = Pulses()
        for cycle in range(2, cycles + 2):
            for channel in range(CHANNELS):
                for lane in sorted(rng.sample(range(LANES), rng.randint(0, most))):
                    p.step(channel, cycle, lane, high=rng.choice([0xC8, 0xE0, 0xF0, 0xFF]))
        for channel in range(CHANNELS):
            if p.level[channel] != SHARP_LOW:
                p.fall(channel, cycles + 3, 1)
        sc.play(p.waves(cycles + 5, sc.last))
        sc.flat(40)

    # Arm, holdoff pin and TRG_HOLDOFF in the Boolean mode
    sc.sync([('write', TRG_CTRL, 1), ('write', TRG_TABLE, 0xFFFE),
             ('write', TRG_HOLDOFF, 6)])
    primed(sc)
    p = Pulses()
    for cycle in range(2, 60, 2):
        p.step(cycle % 4, cycle, (cycle * 5) % 16)
    sc.play(p.waves(60, sc.last), arm=1, holdoff=0)
    q = Pulses()
    q.level = dict(p.level)
    for cycle in range(0, 40, 1):
        q.step(cycle % 4, cycle, (cycle * 3) % 16)
    waves = q.waves(40, sc.last)
    for first, last, arm, hold in ((0, 10, 1, 0), (10, 16, 0, 0), (16, 24, 1, 1),
                                   (24, 40, 1, 0)):
        part = {c: waves[c].samples[first * LANES:last * LANES] for c in range(CHANNELS)}
        sc.play(part, arm=arm, holdoff=hold)
    sc.flat(30, arm=1, holdoff=0)

    # Boolean: TRG_ACTIVE shortened while channel 1's window runs. Channel 0
    # fires inside that window, after a later channel 1 window has ended. The
    # first window, of 250 cycles, outlasts the latest landing of the write.
    sc.sync([('write', TRG_CTRL, 1), ('write', TRG_TABLE, 0x0008),
             ('write', TRG_ACTIVE, 4000), ('write', TRG_HOLDOFF, 0)]
            + [('write', reg(c, LEVELS), 0x8080) for c in range(CHANNELS)]
            + all_windows(1, 0xFFFF))
    p = Pulses()
    p.rise(1, 2, 4)
    p.fall(1, 4, 4)
    sc.play(p.waves(16, [SHARP_LOW] * CHANNELS))
    sc.at([('write', TRG_ACTIVE, 16)], deadline=sc.cycles + 150)
    sc.flat(160)
    p = Pulses()
    p.rise(0, 2, 3)
    p.rise(1, 2, 6)
    p.fall(1, 3, 6)
    p.fall(0, 5, 3)
    sc.play(p.waves(8, sc.last))
    sc.flat(20)
    sc.finish(counters() + top_counts())
    return sc


# ----------------------------------------------------------------------------
# Test: record buffer
# ----------------------------------------------------------------------------

def pulse_pattern(rise, fall):
    return [SHARP_HIGH if rise <= lane < fall else SHARP_LOW for lane in range(LANES)]


def records():
    sc = Scenario('records', 'record buffer: empty, two-word reads, full, TRG_CTRL in traffic',
                  watchdog_us=1500)
    start(sc, trigger_config(windows=(0, 0)) +
          [('read_rec_lo',), ('read_rec_hi',), ('read_rec_hi',), ('read', REC_COUNT)])
    primed(sc)
    p = Pulses()
    for cycle in range(2, 14, 2):
        p.step(cycle % 3, cycle, cycle)
    sc.play(p.waves(16, sc.last))
    sc.flat(20)
    sc.sync([('read', REC_COUNT), ('read_rec_lo',), ('read_rec_hi',), ('read_rec_hi',),
             ('read', REC_COUNT), ('read_rec_lo',), ('read_rec_lo',), ('read_rec_hi',),
             ('read', REC_COUNT), ('read_stamp',), ('read_rec',), ('read_rec_hi',),
             ('write', REC_COUNT, 0), ('read', REC_COUNT)])

    # Full buffer, then reads while a record arrives every cycle (DR-17)
    sc.sync([('write', TRG_CTRL, 1)] + [('read_rec',) for _ in range(2)])
    dense = [[edge_cycle_pattern(0x30, 0xD0, 0, None)] + [[0x10] * 16] * 3]
    sc.cycles_of(dense * 600, valid=0x1)
    reads = [('read_rec',) for _ in range(6)]
    sc.at(reads, offset=0, deadline=sc.cycles + 650)
    sc.cycles_of(dense * 720, valid=0x1)
    sc.flat(30)
    ops = [('read', REC_COUNT), ('read', REC_LOST), ('read', TRG_COUNT)]
    ops += [('read_rec',) for _ in range(4)]
    ops += [('write', REC_LOST, 0), ('write', TRG_COUNT, 0), ('read', REC_LOST),
            ('read', TRG_COUNT), ('read', REC_COUNT), ('read_stamp',)]
    sc.sync(ops)

    # TRG_CTRL from 0 to 3 and from 2 to 1, every cycle firing
    sc.sync([('write', TRG_TABLE, 0xFFFF), ('write', TRG_A_SEL, select(0, ALL_CLASSES)),
             ('write', TRG_B_SEL, select(1, ALL_CLASSES)), ('write', TRG_AB_WIN, 0xFFFF),
             ('write', TRG_HOLDOFF, 0), ('write', TRG_CTRL, 0)]
            + [('write', reg(c, LEVELS), 0x8080) for c in range(CHANNELS)]
            + all_windows(1, 0xFFFF))
    pulses = [pulse_pattern(2, 4), pulse_pattern(10, 12), [SHARP_LOW] * LANES,
              [SHARP_LOW] * LANES]
    sc.cycles_of([pulses] * 20, valid=0xF, arm=1, holdoff=0)
    sc.loose([('write', TRG_CTRL, 3)])
    sc.cycles_of([pulses] * 180)
    sc.sync([('write', TRG_CTRL, 2)])
    sc.cycles_of([pulses] * 20)
    sc.loose([('write', TRG_CTRL, 1)])
    sc.cycles_of([pulses] * 180)
    sc.finish([('read', TRG_CTRL)])
    return sc


# ----------------------------------------------------------------------------
# Test: random traffic and settings
# ----------------------------------------------------------------------------

def random_wave(rng, cycles):
    wave = Wave(rng.choice([0x20, 0xE0]))
    low = rng.randint(0x08, 0x38)
    high = rng.randint(0xC8, 0xF8)
    while len(wave.samples) < cycles * LANES:
        choice = rng.random()
        if choice < 0.55:
            target = high if wave.value < 0x80 else low
            wave.to(target + rng.randint(-6, 6), rng.choice([1, 1, 1, 2, 2, 3, 5, 9]))
        elif choice < 0.7:
            target = rng.randint(0x30, 0xD0)
            wave.to(target, rng.randint(1, 3))
        wave.hold(rng.choice([0, 1, 1, 2, 3, 5, 8, 13, 30]))
    wave.samples = wave.samples[:cycles * LANES]
    return wave


def random_windows(rng, channel):
    """Narrow windows, so that an eighth more or less changes the outcome."""
    ops = []
    for klass in range(8):
        low = rng.randint(2, 14)
        ops.append(('write', reg(channel, WINDOW_0 + 4 * klass),
                    window(low, low + rng.randint(0, 3))))
    return ops


def random_test(seed):
    sc = Scenario('random_s%d' % seed, 'random traffic and settings, seed %d' % seed,
                  watchdog_us=800)
    rng = random.Random(1000 + seed)
    config = []
    for channel in range(CHANNELS):
        limit1 = rng.randint(12, 30)
        limit2 = limit1 + rng.randint(4, 30)
        limit3 = limit2 + rng.randint(4, 60)
        config.append(('write', reg(channel, RUN_LIMITS_A), limit2 << 16 | limit1))
        config.append(('write', reg(channel, RUN_LIMITS_B), limit3))
        config.append(('write', reg(channel, LEVELS),
                       rng.randint(0xA0, 0xD0) << 8 | rng.randint(0x30, 0x60)))
        config += random_windows(rng, channel)
    mode = seed % 2
    config += [('write', TRG_TABLE, rng.getrandbits(16) & 0xFFFE),
               ('write', TRG_ACTIVE, rng.randint(0, 80)),
               ('write', TRG_A_SEL, select(rng.randrange(4), rng.sample(ALL_CLASSES, 5))),
               ('write', TRG_B_SEL, select(rng.randrange(4), rng.sample(ALL_CLASSES, 5),
                                           rng.random() < 0.8, rng.random() < 0.8)),
               ('write', TRG_AB_WIN, rng.randint(10, 200)),
               ('write', TRG_HOLDOFF, rng.randint(0, 6)),
               ('write', TRG_CTRL, 1 | mode << 1)]
    start(sc, config + clear_counters())
    for block in range(3):
        cycles = 160
        waves = {c: random_wave(rng, cycles) for c in range(CHANNELS)}
        position = 0
        while position < cycles:
            length = min(cycles - position, rng.randint(5, 80))
            valid = 0xF
            if rng.random() < 0.2:
                valid = rng.getrandbits(4)
            arm = int(rng.random() < 0.9)
            hold = int(rng.random() < 0.1)
            part = {c: waves[c].samples[position * LANES:(position + length) * LANES]
                    for c in range(CHANNELS)}
            sc.play(part, valid=valid, arm=arm, holdoff=hold)
            position += length
        sc.flat(20, valid=0xF, arm=1, holdoff=0)
        ops = counters() + top_counts()
        if block == 1:
            ops += [('write', TRG_CTRL, 1 | (1 - mode) << 1)]
        if block == 2:
            ops += [('write', reg(c, LEVELS), rng.randint(0xA0, 0xD0) << 8 |
                     rng.randint(0x30, 0x60)) for c in range(CHANNELS)]
        for channel in range(CHANNELS):
            ops += random_windows(rng, channel)
        sc.sync(ops)
    sc.finish([('read_rec',) for _ in range(5)] + top_counts())
    return sc


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

TESTS = [workload, regs, resets, reset_xfer, histogram, aging, levels, edges, trigger,
         records, lambda: random_test(1), lambda: random_test(2)]


def main():
    os.makedirs(CASES, exist_ok=True)
    for test in TESTS:
        scenario = test()
        if len(sys.argv) < 2 or scenario.name in sys.argv[1:]:
            build(scenario)


if __name__ == '__main__':
    main()
