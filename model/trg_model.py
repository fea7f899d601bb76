# ============================================================================
# trg_model.py : cycle reference model of Saltarello-TRG
# ============================================================================

CHANNELS        = 4
LANES           = 16
EDGE_SLOTS      = 8
RECORD_DEPTH    = 512
BINS            = 256
WINDOW_CYCLES   = 4096
WALK_CYCLES     = 128
HELD_OPEN_LIMIT = 511
AGING_TAIL      = 5
AGING_CYCLES    = 137
LFSR_TAPS       = 0xB400
LFSR_SEED       = 0xACE1

# Sample domain release, in clk_smp edges from the first edge after
# rst_smp_n rises: STAMP cycle 0 is taken at edge 7, its sample meets the
# LFSR after three steps, and the zeroing walk lets STAMP cycle 128 through
STAMP_ZERO_EDGE   = 7
STAMP_ZERO_STEPS  = 3
FIRST_STAMP_AFTER = 128

MAX16 = 0xFFFF
MAX32 = 0xFFFFFFFF

LOW  = 0
HIGH = 1
RISE = 0
FALL = 1

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE = 0x54524731

TRG_CTRL    = 0x004
TRG_TABLE   = 0x008
TRG_ACTIVE  = 0x00C
TRG_A_SEL   = 0x010
TRG_B_SEL   = 0x014
TRG_AB_WIN  = 0x018
TRG_HOLDOFF = 0x01C
STAMP_LO    = 0x020
STAMP_HI    = 0x024
REC_COUNT   = 0x028
REC_LOST    = 0x02C
REC_LO      = 0x030
REC_HI      = 0x034
TRG_COUNT   = 0x038

TOP_RW = {
    TRG_CTRL:    (0x00000000, 0x00000003),
    TRG_TABLE:   (0x00000000, 0x0000FFFF),
    TRG_ACTIVE:  (0x00000040, 0x0000FFFF),
    TRG_A_SEL:   (0x00000000, 0x00000FFF),
    TRG_B_SEL:   (0x00000000, 0x00000FFF),
    TRG_AB_WIN:  (0x00000100, 0x0000FFFF),
    TRG_HOLDOFF: (0x00000000, 0x0000FFFF),
}

CTRL         = 0x000
CLEAR        = 0x004
LEVELS       = 0x008
FRACTIONS    = 0x00C
MODE_MIN     = 0x010
AGING        = 0x014
RUN_LIMITS_A = 0x018
RUN_LIMITS_B = 0x01C
WINDOW_0     = 0x020
STATUS       = 0x040
MODES        = 0x044
BASE_COUNT   = 0x048
TOP_COUNT    = 0x04C
EDGES        = 0x050
DROPPED      = 0x054
VIOLATIONS   = 0x058
TOP_BIN_0    = 0x800
BASE_BIN_0   = 0xC00

SLICE_RW = {
    CTRL:         (0x00000000, 0x00000001),
    LEVELS:       (0x0000C040, 0x0000FFFF),
    FRACTIONS:    (0x0000CC33, 0x0000FFFF),
    MODE_MIN:     (0x00000100, 0xFFFFFFFF),
    AGING:        (0x80000000, 0xFFFFFFFF),
    RUN_LIMITS_A: (0x00280018, 0xFFFFFFFF),
    RUN_LIMITS_B: (0x00000048, 0x0000FFFF),
}
for _k in range(8):
    SLICE_RW[WINDOW_0 + 4 * _k] = (0xFFFF0000, 0xFFFFFFFF)


def slice_base(channel):
    return 0x1000 * (channel + 1)


def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lfsr_lanes(skip):
    state = LFSR_SEED
    for _ in range(-skip):
        yield state & (LANES - 1)
    for _ in range(skip):
        state = lfsr_step(state)
    while True:
        yield state & (LANES - 1)
        state = lfsr_step(state)


# ----------------------------------------------------------------------------
# Channel slice
# ----------------------------------------------------------------------------

class Histogram:

    def __init__(self):
        self.bins = [0] * BINS
        self.mode_bin = 0
        self.mode_count = 0

    def update(self, value):
        count = (self.bins[value] + 1) & MAX32
        self.bins[value] = count
        if value == self.mode_bin:
            self.mode_count = count
        elif count > self.mode_count:
            self.mode_bin = value
            self.mode_count = count
        return count

    def halve(self):
        self.bins = [count >> 1 for count in self.bins]
        self.mode_count >>= 1

    def zero(self):
        self.bins = [0] * BINS
        self.mode_bin = 0
        self.mode_count = 0


class Slice:

    def __init__(self, channel, variant):
        self.channel = channel
        self.variant = variant
        self.lanes = lfsr_lanes(variant.get('lane_phase', 0))
        self.regs = {offset: reset for offset, (reset, _) in SLICE_RW.items()}
        self.edges = 0
        self.dropped = 0
        self.violations = 0
        self.top = Histogram()
        self.base = Histogram()
        self.mid = 128
        self.window_count = variant.get('window_phase', 0) % WINDOW_CYCLES
        self.window_min = None
        self.window_max = None
        self.walk = 0
        self.walk_kind = None
        self.aging_tail = 0
        self.auto_levels = None
        self.levels_last = None
        self.previous = None
        self.last = None
        self.previous_open = None

    # Registers

    def write(self, offset, data):
        if offset in SLICE_RW:
            self.regs[offset] = data & SLICE_RW[offset][1]
            if offset == CTRL and not (data & 1):
                self.auto_levels = None
        elif offset == CLEAR:
            if data & 1:
                self.start_walk()
                self.mid = 128
                self.window_min = None
                self.window_max = None
                self.window_count = 0
                self.auto_levels = None
        elif offset == EDGES:
            self.edges = 0
        elif offset == DROPPED:
            self.dropped = 0
        elif offset == VIOLATIONS:
            self.violations = 0

    def read(self, offset):
        if offset in SLICE_RW:
            return self.regs[offset]
        if offset == STATUS:
            low, high = self.levels_in_use()
            auto = 1 if self.auto_levels is not None else 0
            walk = 1 if self.busy() else 0
            return low | high << 8 | auto << 16 | walk << 17
        if offset == MODES:
            return self.base.mode_bin | self.top.mode_bin << 8 | self.mid << 16
        if offset == BASE_COUNT:
            return self.base.mode_count
        if offset == TOP_COUNT:
            return self.top.mode_count
        if offset == EDGES:
            return self.edges
        if offset == DROPPED:
            return self.dropped
        if offset == VIOLATIONS:
            return self.violations
        if TOP_BIN_0 <= offset < TOP_BIN_0 + 4 * BINS:
            return self.top.bins[(offset - TOP_BIN_0) >> 2]
        if BASE_BIN_0 <= offset < BASE_BIN_0 + 4 * BINS:
            return self.base.bins[(offset - BASE_BIN_0) >> 2]
        return 0

    def reg_field(self, offset, shift, width):
        return (self.regs[offset] >> shift) & ((1 << width) - 1)

    def levels_in_use(self):
        if self.auto_levels is not None:
            return self.auto_levels
        return self.reg_field(LEVELS, 0, 8), self.reg_field(LEVELS, 8, 8)

    # Histogram walks and levels

    def start_walk(self):
        self.aging_tail = 0
        self.walk_kind = 'zero'
        self.walk = self.variant.get('walk_cycles', WALK_CYCLES + 2)

    def step_walk(self):
        if self.aging_tail:
            self.aging_tail -= 1
            if not self.aging_tail:
                self.top.halve()
                self.base.halve()
                self.walk_kind = 'halve'
                self.walk = AGING_CYCLES
            return
        if not self.walk:
            return
        self.walk -= 1
        if self.walk:
            return
        if self.walk_kind == 'zero':
            self.top.zero()
            self.base.zero()
        self.walk_kind = None

    def restart(self, release_edge):
        """Zeroing walk and start lane after a sample reset asserted at the
        edge that takes this cycle's samples. release_edge counts the edges
        from that one to the first after the release."""
        stamp_zero = release_edge + STAMP_ZERO_EDGE - 1
        self.walk_kind = 'zero'
        self.walk = stamp_zero + FIRST_STAMP_AFTER
        self.lanes = lfsr_lanes(STAMP_ZERO_STEPS - stamp_zero)
        self.window_count = 0

    def busy(self):
        return bool(self.walk or self.aging_tail)

    def end_window(self):
        if self.window_min is not None:
            self.mid = (self.window_min + self.window_max + 1) // 2
        self.window_min = None
        self.window_max = None
        if not self.reg_field(CTRL, 0, 1):
            self.auto_levels = None
            return
        mode_min = self.regs[MODE_MIN]
        usable = (not self.walk
                  and self.base.mode_count >= mode_min
                  and self.top.mode_count >= mode_min
                  and self.top.mode_bin > self.base.mode_bin)
        if not usable:
            self.auto_levels = None
            return
        base = self.base.mode_bin
        amplitude = self.top.mode_bin - base
        low = base + (amplitude * self.reg_field(FRACTIONS, 0, 8)) // 256
        high = base + (amplitude * self.reg_field(FRACTIONS, 8, 8)) // 256
        self.auto_levels = (low, high)

    def histogram_cycle(self, valid, samples):
        lane = next(self.lanes)
        if not valid:
            return
        chosen = samples[lane]
        if self.window_min is None:
            self.window_min = chosen
            self.window_max = chosen
        else:
            self.window_min = min(self.window_min, chosen)
            self.window_max = max(self.window_max, chosen)
        if self.walk:
            return
        order = [samples[(lane + step) % LANES] for step in range(LANES)]
        top = next((s for s in order if s >= self.mid), None)
        base = next((s for s in order if s < self.mid), None)
        aging = self.regs[AGING]
        start = False
        if top is not None and self.top.update(top) >= aging:
            start = True
        if base is not None and self.base.update(base) >= aging:
            start = True
        if start and not self.aging_tail:
            self.aging_tail = AGING_TAIL + 1

    # Edge path

    def crossings(self, cycle, samples, low, high):
        found = []
        for lane in range(LANES):
            a = self.previous if lane == 0 else samples[lane - 1]
            b = samples[lane]
            if a is None:
                continue
            lane_found = []
            if a < b:
                for level, value in ((LOW, low), (HIGH, high)):
                    if a < value <= b:
                        eighth = min(7, (8 * (value - a)) // (b - a))
                        lane_found.append((level, RISE, eighth))
            elif a > b:
                for level, value in ((HIGH, high), (LOW, low)):
                    if a >= value > b:
                        eighth = (8 * (a - value)) // (a - b)
                        lane_found.append((level, FALL, eighth))
            for level, direction, eighth in lane_found:
                position = 8 * lane + eighth
                found.append((level, direction, position, cycle))
        return found

    def edge_cycle(self, cycle, valid, samples):
        low, high = self.levels_in_use()
        if self.levels_last != (low, high):
            self.forget()
        self.levels_last = (low, high)
        if not valid:
            self.forget()
            return []
        found = self.crossings(cycle, samples, low, high)
        self.previous = samples[LANES - 1]
        edges = []
        for level, direction, position, at in found:
            time = 128 * at + position - 8
            last = self.last
            closes = (last is not None and last[1] == direction and
                      ((direction == RISE and last[0] == LOW and level == HIGH) or
                       (direction == FALL and last[0] == HIGH and level == LOW)))
            if not closes:
                self.last = (level, direction, time, at)
                continue
            open_time, open_cycle = last[2], last[3]
            if at - open_cycle >= HELD_OPEN_LIMIT:
                edge_time = MAX16
            else:
                edge_time = min(MAX16, time - open_time)
            if self.previous_open is None:
                run = None
            else:
                run = min(MAX16, open_time - self.previous_open)
            self.previous_open = open_time
            self.last = None
            edges.append((direction, position, edge_time, run))
        return self.classify(edges)

    def forget(self):
        self.previous = None
        self.last = None
        self.previous_open = None

    def classify(self, edges):
        limit1 = self.reg_field(RUN_LIMITS_A, 0, 16)
        limit2 = self.reg_field(RUN_LIMITS_A, 16, 16)
        limit3 = self.reg_field(RUN_LIMITS_B, 0, 16)
        result = []
        for index, (direction, position, edge_time, run) in enumerate(edges):
            if index >= EDGE_SLOTS:
                self.dropped = min(MAX32, self.dropped + 1)
                continue
            self.edges = min(MAX32, self.edges + 1)
            if run is None:
                continue
            if run < limit1:
                bin_ = 0
            elif run < limit2:
                bin_ = 1
            elif run < limit3:
                bin_ = 2
            else:
                bin_ = 3
            klass = 4 * direction + bin_
            window = self.regs[WINDOW_0 + 4 * klass]
            minimum = window & MAX16
            maximum = window >> 16
            if edge_time < minimum:
                slow = 0
            elif edge_time > maximum:
                slow = 1
            else:
                continue
            self.violations = min(MAX32, self.violations + 1)
            result.append((position, klass, slow))
        return result

    def cycle(self, cycle, valid, samples):
        violations = self.edge_cycle(cycle, valid, samples)
        self.histogram_cycle(valid, samples)
        self.step_walk()
        self.window_count += 1
        if self.window_count == WINDOW_CYCLES:
            self.window_count = 0
            self.end_window()
        return violations


# ----------------------------------------------------------------------------
# Top level: trigger, records and register port
# ----------------------------------------------------------------------------

class Record:

    def __init__(self, cycle, position, channel, klass, slow, mode):
        self.cycle = cycle
        self.position = position
        self.channel = channel
        self.klass = klass
        self.slow = slow
        self.mode = mode

    def fields(self):
        return (self.position | self.channel << 7 | self.klass << 9 |
                self.slow << 12 | self.mode << 13)

    def key(self):
        return (self.cycle, self.fields())


class Chip:

    def __init__(self, variant=None):
        self.variant = variant or {}
        self.slices = [Slice(c, self.variant) for c in range(CHANNELS)]
        self.regs = {offset: reset for offset, (reset, _) in TOP_RW.items()}
        self.cycle_number = 0
        self.active_end = [None] * CHANNELS
        self.pending_a = None
        self.last_accept = None
        self.trg_count = 0
        self.rec_lost = 0
        self.buffer = []
        self.captured = None
        self.low_read = False
        self.records = []

    # Registers

    def write(self, address, data):
        address &= 0xFFFC
        block = address >> 12
        if 1 <= block <= CHANNELS:
            self.slices[block - 1].write(address & 0xFFF, data)
            return
        if block != 0:
            return
        if address in TOP_RW:
            self.regs[address] = data & TOP_RW[address][1]
        elif address == REC_LOST:
            self.rec_lost = 0
        elif address == TRG_COUNT:
            self.trg_count = 0

    def read(self, address):
        """Return the register value, or a tuple naming a record word."""
        address &= 0xFFFC
        block = address >> 12
        if 1 <= block <= CHANNELS:
            return self.slices[block - 1].read(address & 0xFFF)
        if block != 0:
            return 0
        if address == 0:
            return ID_VALUE
        if address in TOP_RW:
            return self.regs[address]
        if address == REC_COUNT:
            return len(self.buffer)
        if address == REC_LOST:
            return self.rec_lost
        if address == TRG_COUNT:
            return self.trg_count
        if address == REC_LO:
            if self.buffer:
                self.captured = self.buffer[0]
                self.low_read = True
                return ('lo', self.captured)
            self.captured = None
            self.low_read = False
            return 0
        if address == REC_HI:
            if self.captured is None:
                return 0
            if self.low_read:
                self.buffer.pop(0)
                self.low_read = False
            return ('hi', self.captured)
        if address in (STAMP_LO, STAMP_HI):
            return ('stamp', address)
        return 0

    def field(self, address, shift, width):
        return (self.regs[address] >> shift) & ((1 << width) - 1)

    # Trigger

    def matches(self, select, channel, klass, slow):
        fields = self.regs[select]
        if fields & 3 != channel:
            return False
        if not (fields >> (2 + klass)) & 1:
            return False
        return bool((fields >> (11 if slow else 10)) & 1)

    def open_window(self, channel, time):
        # A running window keeps its end under a shorter TRG_ACTIVE
        end = time + 8 * max(16, self.field(TRG_ACTIVE, 0, 16))
        running = self.active_end[channel]
        if running is None or end > running:
            self.active_end[channel] = end

    def trigger(self, cycle, violations, accept):
        ordered = sorted(violations, key=lambda v: (v[1], v[0]))
        fired = []
        if self.field(TRG_CTRL, 1, 1) == 0:
            table = self.field(TRG_TABLE, 0, 16)
            index = 0
            while index < len(ordered):
                time = ordered[index][1]
                group = [v for v in ordered[index:] if v[1] == time]
                for violation in group:
                    self.open_window(violation[0], time)
                for violation in group:
                    active = 0
                    for channel in range(CHANNELS):
                        end = self.active_end[channel]
                        if end is not None and time < end:
                            active |= 1 << channel
                    if (table >> active) & 1:
                        fired.append(violation)
                index += len(group)
        else:
            window = 8 * self.field(TRG_AB_WIN, 0, 16)
            for violation in ordered:
                channel, time, position, klass, slow = violation
                if self.matches(TRG_B_SEL, channel, klass, slow):
                    if self.pending_a is not None and time - self.pending_a < window:
                        fired.append(violation)
                    self.pending_a = None
                if self.matches(TRG_A_SEL, channel, klass, slow):
                    self.pending_a = time
            for violation in ordered:
                self.open_window(violation[0], violation[1])
        if not fired:
            return None
        holdoff = self.field(TRG_HOLDOFF, 0, 16)
        if not self.field(TRG_CTRL, 0, 1) or not accept:
            return None
        if self.last_accept is not None and cycle - self.last_accept <= holdoff:
            return None
        self.last_accept = cycle
        channel, time, position, klass, slow = fired[0]
        return (position, channel, klass, slow, self.field(TRG_CTRL, 1, 1))

    # One sample bus cycle

    def cycle(self, valid, samples, accept, tag):
        """Process one cycle; valid[c], samples[c][lane]; accept is arm and
        not holdoff at cycle + 11. Returns a new Record or None."""
        cycle = self.cycle_number
        self.cycle_number += 1
        violations = []
        for channel, unit in enumerate(self.slices):
            for position, klass, slow in unit.cycle(cycle, valid[channel], samples[channel]):
                time = 128 * cycle + position - 8
                violations.append((channel, time, position, klass, slow))
        decision = self.trigger(cycle, violations, accept)
        if decision is None:
            return None
        position, channel, klass, slow, mode = decision
        record = Record(tag, position, channel, klass, slow, mode)
        self.trg_count = min(MAX32, self.trg_count + 1)
        if len(self.buffer) < RECORD_DEPTH:
            self.buffer.append(record)
        else:
            self.rec_lost = min(MAX32, self.rec_lost + 1)
        self.records.append(record)
        return record
