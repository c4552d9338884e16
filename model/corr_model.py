import math
from collections import namedtuple

import numpy as np

LAGS = 32
TILES = 3
SIDEBAND_LAGS = LAGS * TILES
STEP_CYCLES = 256
GRID_OFFSET = 16
FEED_LATENCY = 3
SYNC_LEAD = 32
DECIDE_LEAD = 4
MIN_STEPS = 64
MAX_STEPS = 833333
FRAME_WORDS = 1 + 2 * TILES * 4 * LAGS + 16
FIFO_WORDS = 16
LEVEL_BITS = 28
VALUES = np.array([1, 3, -1, -3], dtype=np.int64)

# times in cclk cycles, one fclk cycle is 8/3 of them
FCLK = 8.0 / 3.0
MIN_RESET = 22
START_DELAY = 3 * FCLK
ARRIVAL_MIN = 2
ARRIVAL_MAX = 40
STREAM_WAIT = 60 * FCLK
READABLE_SPAN = STEP_CYCLES

# The compute side cannot take the configuration sent after a reset before both reset copies
# have let go.
RESEND_MIN = 8
RESEND_MAX = 80
# A transfer may start in the cycle that frst_n rises: the slave holds its address phase until
# the synchronized reset ends, so its data phase lasts up to three fclk cycles longer.
FABRIC_HOLD = 3 * FCLK

# A frame read at full rate is complete 26 steps after its integration ends (about 20 by the plan).
READOUT_STEPS = 26

# A compute reset this close after an integration end may or may not find its last dump written.
DUMP_ZONE = 220

# An integration's last dump is complete at this edge after its end. A BIST rise sampled before it
# aborts the integration as running, and one sampled there or later cuts off its finished frame.
DUMP_COMPLETE = 132
MIN_BIST = 128

# BIST_EN follows a bist_en edge sampled at E after edge E + 2 and reaches STATUS through two fabric
# stages, so a read taken at the second fclk edge after that still sees the old value and one taken
# at the fourth sees the new one.
BIST_EN_LAG = 2
STATUS_OLD = FCLK
STATUS_NEW = 4 * FCLK

ADDR_CTRL = 0x000
ADDR_INT_STEPS = 0x004
ADDR_DELAY = 0x008
ADDR_STATUS = 0x00C
ADDR_IRQ_STATUS = 0x010
ADDR_IRQ_ENABLE = 0x014
ADDR_ID = 0x018
ADDR_STREAM = 0x020
REGISTERS = (ADDR_CTRL, ADDR_INT_STEPS, ADDR_DELAY, ADDR_STATUS, ADDR_IRQ_STATUS,
             ADDR_IRQ_ENABLE, ADDR_ID, ADDR_STREAM)
ID_FIXED = 0x434F52
REVISION = 0x03
ID_VALUE = ID_FIXED << 8 | REVISION

COMMANDS = ('crst', 'frst', 'seed', 'smp', 'blank', 'sync', 'bist', 'write', 'wrerr',
            'rdchk', 'rderr', 'rdmask', 'reader', 'rate', 'end')
TRANSFERS = ('write', 'wrerr', 'rdchk', 'rderr', 'rdmask')
INFINITY = float('inf')

Command = namedtuple('Command', 'line cycle name a b')
Config = namedtuple('Config', 'run lsb usb cross steps delay')
Arrival = namedtuple('Arrival', 'lo hi config line source')
Window = namedtuple('Window', 'lo hi')
Event = namedtuple('Event', 'lo hi value sure line')

COMPUTE_RESET_CONFIG = Config(0, 0, 0, 0, 0, 0)


class ScenarioError(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line
        self.message = message


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def stream_delays(config):
    return [(config.delay >> (4 * s)) & 0xF for s in range(4)]


class FabricRegisters:
    def __init__(self):
        self.ctrl = 0x6
        self.steps = 0x40
        self.delay = 0
        self.irq_enable = 0

    def config(self):
        return Config(self.ctrl & 1, (self.ctrl >> 1) & 1, (self.ctrl >> 2) & 1,
                      (self.ctrl >> 3) & 1, self.steps, self.delay)


def write_response(address, data):
    if address & 3 or address not in REGISTERS:
        return 'error'
    if address in (ADDR_STATUS, ADDR_ID, ADDR_STREAM):
        return 'error'
    if address == ADDR_INT_STEPS and not MIN_STEPS <= data <= MAX_STEPS:
        return 'error'
    return 'okay'


def read_mapped(address):
    return not address & 3 and address in REGISTERS


def read_scenario(path):
    commands = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            if len(fields) != 4:
                raise ScenarioError(number, 'four fields expected')
            try:
                cycle = int(fields[0], 10)
                a = int(fields[2], 16)
                b = int(fields[3], 16)
            except ValueError:
                raise ScenarioError(number, 'bad number') from None
            if fields[1] not in COMMANDS:
                raise ScenarioError(number, 'unknown command %s' % fields[1])
            if commands and cycle < commands[-1].cycle:
                raise ScenarioError(number, 'cycle goes backwards')
            if commands and commands[-1].name == 'end':
                raise ScenarioError(number, 'command after end')
            commands.append(Command(number, cycle, fields[1], a, b))
    if not commands or commands[-1].name != 'end':
        raise ScenarioError(len(commands) and commands[-1].line, 'no end command')
    return commands


# samples and valid bits of both sidebands at each accumulate edge
class Feed:
    def __init__(self, codes, blank, length):
        self.codes = codes
        self.blank = blank
        self.length = length
        self.code = np.zeros((4, length), dtype=np.int64)
        self.value = np.zeros((4, length), dtype=np.int64)
        self.valid = np.zeros((2, length), dtype=np.int64)
        self.cross = np.zeros(length, dtype=np.int64)

    def add_piece(self, first, last, config):
        if last <= first:
            return
        delays = stream_delays(config)
        marks = []
        for s in range(4):
            source = first - FEED_LATENCY - delays[s]
            self.code[s, first:last] = self.codes[s, source:source + last - first]
            marks.append(self.blank[source:source + last - first])
        enables = (config.lsb, config.usb)
        for b in range(2):
            self.valid[b, first:last] = enables[b] * (1 - (marks[2 * b] | marks[2 * b + 1]))
        for s in range(4):
            self.value[s, first:last] = VALUES[self.code[s, first:last]] * self.valid[s // 2, first:last]
        self.cross[first:last] = config.cross

    def sums(self, first, last):
        result = {'xx': [], 'yy': [], 'xy': [], 'yx': []}
        macs = 0
        cross = int(self.cross[first])
        for b in range(2):
            x = self.value[2 * b]
            y = self.value[2 * b + 1]
            v = self.valid[b]
            x0, y0, v0 = x[first:last], y[first:last], v[first:last]
            xx = np.zeros(SIDEBAND_LAGS, dtype=np.int64)
            yy = np.zeros(SIDEBAND_LAGS, dtype=np.int64)
            xy = np.zeros(SIDEBAND_LAGS, dtype=np.int64)
            yx = np.zeros(SIDEBAND_LAGS, dtype=np.int64)
            for k in range(SIDEBAND_LAGS):
                xk = x[first - k:last - k]
                yk = y[first - k:last - k]
                xx[k] = np.dot(x0, xk)
                yy[k] = np.dot(y0, yk)
                if cross:
                    xy[k] = np.dot(x0, yk)
                    yx[k] = np.dot(y0, xk)
                macs += int(np.dot(v0, v[first - k:last - k])) * (2 + 2 * cross)
            result['xx'].append(xx)
            result['yy'].append(yy)
            result['xy'].append(xy)
            result['yx'].append(yx)
        levels = np.zeros((4, 4), dtype=np.int64)
        for s in range(4):
            v0 = self.valid[s // 2, first:last]
            codes = self.code[s, first:last]
            for level in range(4):
                levels[s, level] = int(np.sum(v0 * (codes == level)))
        result['macs'] = macs
        result['levels'] = levels
        return result


def frame_words(header, sums):
    words = np.zeros(FRAME_WORDS, dtype=np.uint32)
    words[0] = header
    for t in range(2 * TILES):
        b = t // TILES
        lags = slice(LAGS * (t % TILES), LAGS * (t % TILES + 1))
        block = np.concatenate([sums['xx'][b][lags], sums['yy'][b][lags],
                                sums['xy'][b][lags], sums['yx'][b][lags]])
        words[1 + 4 * LAGS * t:1 + 4 * LAGS * (t + 1)] = (block & 0xFFFFFFFF).astype(np.uint32)
    levels = sums['levels'].reshape(16) & ((1 << LEVEL_BITS) - 1)
    words[FRAME_WORDS - 16:] = levels.astype(np.uint32)
    return words


class Epoch:
    def __init__(self, index, start, start_line):
        self.index = index
        self.start = start
        self.start_line = start_line
        self.release = None
        self.release_line = None
        self.stop = None
        self.frames = []
        self.integrations = []

    def boundary(self, m):
        return self.release + GRID_OFFSET + STEP_CYCLES * m

    def step_of(self, edge):
        return math.ceil((edge - self.release - GRID_OFFSET) / STEP_CYCLES)


class Integration:
    def __init__(self, epoch, step, config, steady, line):
        self.epoch = epoch
        self.first_step = step
        self.start_step = step
        self.config = config
        self.steady = steady
        self.restarted = False
        self.stopped = False
        self.line = line


class Frame:
    def __init__(self, epoch, seq, integration, end_step, sync_end):
        self.epoch = epoch
        self.seq = seq
        self.start_step = integration.start_step
        self.end_step = end_step
        self.steps = end_step - integration.start_step
        self.first = epoch.boundary(integration.start_step)
        self.last = epoch.boundary(end_step)
        self.restart = int(integration.restarted)
        self.sync_end = int(sync_end)
        self.steady = int(integration.steady and not integration.restarted)
        self.integration = integration
        self.overrun = 0
        self.bist = 0
        self.mask = 0xFFFFFFFF
        self.must = 0
        self.fate = None
        self.cause = None
        self.settle = None
        self.killer = None
        self.window = None
        self.words = None
        self.macs = 0
        self.header_pushed = False

    def header(self):
        return ((self.seq & 0xFF) << 24 | (self.steps & 0xFFFFF) << 4 | self.restart << 3
                | self.sync_end << 2 | self.bist << 1 | self.overrun)


class Transfer:
    def __init__(self, command):
        self.command = command
        self.start_lo = self.start_hi = self.end_lo = self.end_hi = 0.0
        self.registers = None


class BistWindow:
    def __init__(self, rise, rise_line):
        self.rise = rise
        self.rise_line = rise_line
        self.fall = None
        self.fall_line = None
        self.aborted_integration = False
        self.started_at = None


class CorrRun:
    def __init__(self, commands):
        self.commands = commands
        self.end = commands[-1].cycle
        self.length = self.end + 1
        self._ports()
        self._resets()
        self._reader()
        self._bist()
        self._syncs()

    # ports and strobes
    def _ports(self):
        n = self.length
        seeds = [dict() for _ in range(4)]
        patterns = [[(0, 4)] for _ in range(4)]
        self.blank = np.zeros(n, dtype=np.int64)
        self.sync_high = np.zeros(n, dtype=bool)
        self.bist_en = np.zeros(n, dtype=bool)
        blank_changes = []
        bist_changes = []
        for c in self.commands:
            if c.name in ('seed', 'smp') and c.a > 3:
                raise ScenarioError(c.line, 'no stream %d' % c.a)
            if c.name == 'seed':
                if c.b == 0 or c.b > 0xFFFFFFFF:
                    raise ScenarioError(c.line, 'seed must be a nonzero 32-bit value')
                seeds[c.a][c.cycle] = c.b
            elif c.name == 'smp':
                if c.b > 4:
                    raise ScenarioError(c.line, 'no pattern %d' % c.b)
                patterns[c.a].append((c.cycle, c.b))
            elif c.name == 'blank':
                blank_changes.append((c.cycle, c.a & 1))
            elif c.name == 'bist':
                bist_changes.append((c.cycle, c.a & 1))
            elif c.name == 'sync':
                self.sync_high[c.cycle] = True
        self.codes = np.zeros((4, n), dtype=np.int64)
        for s in range(4):
            generated = np.zeros(n, dtype=np.int64)
            state = s + 1
            reseed = seeds[s]
            for edge in range(n):
                generated[edge] = state & 3
                if edge in reseed:
                    state = reseed[edge]
                state = xorshift(state)
            pattern = np.full(n, 4, dtype=np.int64)
            for cycle, value in patterns[s]:
                pattern[cycle:] = value
            self.codes[s] = np.where(pattern == 4, generated, pattern)
        for cycle, value in blank_changes:
            self.blank[cycle:] = value
        for cycle, value in bist_changes:
            self.bist_en[cycle:] = bool(value)

    def _resets(self):
        self.epochs = []
        self.fabric_resets = []
        compute_low = False
        fabric_low = False
        for c in self.commands:
            if c.name == 'crst':
                value = c.a & 1
                if value == 0 and not compute_low:
                    if self.epochs and self.epochs[-1].release is None:
                        raise ScenarioError(c.line, 'crst 0 while in reset')
                    self.epochs.append(Epoch(len(self.epochs) + 1, c.cycle, c.line))
                    compute_low = True
                elif value == 1 and compute_low:
                    epoch = self.epochs[-1]
                    if c.cycle - epoch.start < MIN_RESET:
                        raise ScenarioError(c.line, 'compute reset shorter than %d cycles' % MIN_RESET)
                    epoch.release = c.cycle
                    epoch.release_line = c.line
                    compute_low = False
            elif c.name == 'frst':
                value = c.a & 1
                if value == 0 and not fabric_low:
                    self.fabric_resets.append([c.cycle, None, c.line, None])
                    fabric_low = True
                elif value == 1 and fabric_low:
                    reset = self.fabric_resets[-1]
                    if c.cycle - reset[0] < MIN_RESET:
                        raise ScenarioError(c.line, 'fabric reset shorter than %d cycles' % MIN_RESET)
                    reset[1] = c.cycle
                    reset[3] = c.line
                    fabric_low = False
        if not self.epochs or self.epochs[0].start != 0:
            raise ScenarioError(self.commands[0].line, 'the run must start with crst 0 at cycle 0')
        if not self.fabric_resets or self.fabric_resets[0][0] != 0:
            raise ScenarioError(self.commands[0].line, 'the run must start with frst 0 at cycle 0')
        for i, epoch in enumerate(self.epochs):
            epoch.stop = self.epochs[i + 1].start if i + 1 < len(self.epochs) else self.length
        for reset in self.fabric_resets:
            if reset[1] is None:
                reset[1] = self.length + 1000

    def fabric_reset_at(self, lo, hi):
        for y, release, line, _ in self.fabric_resets:
            if lo < release and hi >= y:
                return line
        return None

    def compute_in_reset(self, edge):
        for epoch in self.epochs:
            if epoch.start <= edge and (epoch.release is None or edge < epoch.release):
                return True
        return False

    def _reader(self):
        n = self.length
        on = np.zeros(n, dtype=np.int64)
        rate = np.zeros(n, dtype=np.int64)
        for c in self.commands:
            if c.name == 'reader':
                on[c.cycle:] = c.a & 1
            elif c.name == 'rate':
                rate[c.cycle:] = c.a
        self.reader_on = on
        self.reader_rate = rate
        self.full_rate = np.concatenate([[0], np.cumsum(on * (rate == 0))])
        self.any_on = np.concatenate([[0], np.cumsum(on)])
        self.read_limit = np.concatenate([[0.0], np.cumsum(on / ((rate + 1) * FCLK))])

    def _clip(self, edge):
        return int(min(max(edge, 0), self.length))

    def reader_full_rate(self, lo, hi):
        lo, hi = self._clip(lo), self._clip(math.ceil(hi) + 1)
        return hi > lo and self.full_rate[hi] - self.full_rate[lo] == hi - lo and hi < self.length

    def reader_seen(self, lo, hi):
        lo, hi = self._clip(lo), self._clip(math.ceil(hi) + 1)
        return self.any_on[hi] - self.any_on[lo] > 0

    def reads_limit(self, lo, hi):
        lo, hi = self._clip(lo), self._clip(math.ceil(hi) + 1)
        return self.read_limit[hi] - self.read_limit[lo] + 1

    def _bist(self):
        self.bist_windows = []
        lines = {c.cycle: c.line for c in self.commands if c.name == 'bist'}
        previous = False
        for edge in range(self.length):
            value = bool(self.bist_en[edge])
            if value and not previous:
                self.bist_windows.append(BistWindow(edge, lines.get(edge)))
            elif previous and not value:
                window = self.bist_windows[-1]
                window.fall = edge
                window.fall_line = lines.get(edge)
                if edge - window.rise < MIN_BIST:
                    raise ScenarioError(window.fall_line, 'BIST shorter than %d cycles' % MIN_BIST)
            previous = value
        for window in self.bist_windows:
            fall = window.fall if window.fall is not None else INFINITY
            if self.compute_in_reset(window.rise) or any(window.rise < e.start < fall for e in self.epochs):
                raise ScenarioError(window.rise_line, 'BIST overlaps a compute reset')
            if any(e.release is not None and e.release <= window.rise < e.release + 2 for e in self.epochs):
                raise ScenarioError(window.rise_line, 'bist_en is first sampled at R + 2')

    def _syncs(self):
        lines = {c.cycle: c.line for c in self.commands if c.name == 'sync'}
        self.sync_events = []
        for edge in range(1, self.length):
            if self.sync_high[edge] and not self.sync_high[edge - 1]:
                self.sync_events.append((edge, lines[edge]))

    # bus transfers
    def _transfers(self, busy):
        transfers = []
        end_lo = -INFINITY
        end_hi = -INFINITY
        for c in self.commands:
            if c.name not in TRANSFERS:
                continue
            if c.a > 0xFFF:
                raise ScenarioError(c.line, 'address beyond 12 bits')
            if c.name in ('write', 'wrerr'):
                expect = write_response(c.a, c.b)
                if (expect == 'okay') != (c.name == 'write'):
                    raise ScenarioError(c.line, 'this write gets %s' % expect.upper())
                data = 2 if expect == 'error' else (2 if c.a == ADDR_INT_STEPS else 1)
            else:
                if c.name == 'rderr':
                    expect = 'error'
                    if read_mapped(c.a) and c.a != ADDR_STREAM:
                        raise ScenarioError(c.line, 'a read of this register gets OKAY')
                else:
                    expect = 'okay'
                    if not read_mapped(c.a):
                        raise ScenarioError(c.line, 'this read gets ERROR')
                    if c.a == ADDR_STREAM:
                        raise ScenarioError(c.line, 'STREAM is read only by the background reader or rderr')
                data = 2 if expect == 'error' else 1
            transfer = Transfer(c)
            hold = 0.0
            queued = c.cycle < end_lo
            if not queued and self.reader_seen(c.cycle - 2 * STREAM_WAIT, c.cycle + START_DELAY):
                hold = 4 * FCLK
                if busy is None or any(w.lo <= c.cycle + START_DELAY and w.hi >= c.cycle for w in busy):
                    hold = STREAM_WAIT
            transfer.start_lo = max(c.cycle, end_lo - FCLK)
            transfer.start_hi = max(c.cycle + START_DELAY, end_hi + FCLK) + hold
            transfer.end_lo = transfer.start_lo + (1 + data) * FCLK
            transfer.end_hi = transfer.start_hi + (2 + data) * FCLK
            for _, release, _, _ in self.fabric_resets:
                if release <= transfer.start_hi and transfer.start_lo < release + FABRIC_HOLD:
                    transfer.end_hi += FABRIC_HOLD
            end_lo, end_hi = transfer.end_lo, transfer.end_hi
            line = self.fabric_reset_at(transfer.start_lo, transfer.end_hi)
            if line is not None and busy is not None:
                raise ScenarioError(c.line, 'transfer meets the fabric reset of line %d' % line)
            transfers.append(transfer)
        return transfers

    def _fabric(self, transfers):
        registers = FabricRegisters()
        arrivals = []
        clears = []
        resets = sorted(self.fabric_resets)
        pending = list(resets)
        for t in transfers:
            while pending and pending[0][0] <= t.start_lo:
                y, release, line, _ = pending.pop(0)
                registers = FabricRegisters()
                arrivals.append(Arrival(y, release + RESEND_MAX, registers.config(), line, y))
            c = t.command
            t.registers = (registers.ctrl, registers.steps, registers.delay, registers.irq_enable)
            if c.name != 'write':
                continue
            if c.a == ADDR_CTRL:
                registers.ctrl = c.b & 0xF
            elif c.a == ADDR_INT_STEPS:
                registers.steps = c.b
            elif c.a == ADDR_DELAY:
                registers.delay = c.b & 0xFFFF
            elif c.a == ADDR_IRQ_ENABLE:
                registers.irq_enable = c.b & 0x7
            elif c.a == ADDR_IRQ_STATUS:
                clears.append((t.start_lo, t.end_hi, c.b & 0x7, c.line))
            if c.a in (ADDR_CTRL, ADDR_INT_STEPS, ADDR_DELAY):
                arrivals.append(Arrival(t.end_lo + ARRIVAL_MIN, t.end_hi + ARRIVAL_MAX,
                                        registers.config(), c.line, t.end_hi))
        for y, release, line, _ in pending:
            arrivals.append(Arrival(y, release + RESEND_MAX, FabricRegisters().config(), line, y))
        return arrivals, clears

    def _epoch_arrivals(self, epoch, arrivals):
        # writes that reach the fabric registers before the resend travel with it
        r = epoch.release
        base = None
        later = []
        for a in arrivals:
            if a.source < r + 6:
                base = a
            elif a.source < epoch.stop:
                if a.lo < r + RESEND_MIN:
                    a = a._replace(lo=r + RESEND_MIN, hi=max(a.hi, r + RESEND_MAX))
                later.append(a)
        resend = Arrival(r + RESEND_MIN, r + RESEND_MAX, base.config, epoch.release_line, r)
        return [resend] + later

    @staticmethod
    def _candidates(arrivals, before, after):
        base = COMPUTE_RESET_CONFIG
        open_arrivals = []
        for a in arrivals:
            if a.hi <= before:
                base = a.config
                open_arrivals = []
            elif a.lo <= after:
                open_arrivals.append(a)
        return [base] + [a.config for a in open_arrivals], [a.line for a in open_arrivals]

    def _settled(self, arrivals, edge, strict, what, line, ignore_run=False):
        # settings are taken at A(m) - 4, so only an arrival that may straddle that edge is refused
        configs, lines = self._candidates(arrivals, edge - DECIDE_LEAD - 1, edge - DECIDE_LEAD)
        if all(c.run == 0 for c in configs) and not ignore_run:
            return configs[0]
        keys = {c._replace(run=0) if ignore_run else c for c in configs}
        if len(keys) > 1 and strict:
            raise ScenarioError(lines[0] if lines else line,
                                'configuration arrives too close to the %s at edge %d' % (what, edge))
        return configs[-1] if ignore_run else configs[0]

    # compute timeline
    def _timeline(self, arrivals, strict):
        pieces = []
        for epoch in self.epochs:
            epoch.frames = []
            epoch.integrations = []
            if epoch.release is None:
                continue
            self._epoch_timeline(epoch, self._epoch_arrivals(epoch, arrivals), strict, pieces)
        return pieces

    def _epoch_timeline(self, epoch, arrivals, strict, pieces):
        acts = {}
        for edge, line in self.sync_events:
            if epoch.release <= edge < epoch.stop:
                acts.setdefault(max(epoch.step_of(edge + SYNC_LEAD), 0), line)
        windows = [w for w in self.bist_windows if epoch.release <= w.rise < epoch.stop]
        for w in windows:
            w.aborted_integration = False
            w.started_at = None
        window_index = 0
        running = None
        piece_start = None
        seq = 0
        last_end = None
        m = 0
        while epoch.boundary(m) < epoch.stop:
            a = epoch.boundary(m)

            # BIST entry
            while window_index < len(windows) and windows[window_index].rise <= a:
                w = windows[window_index]
                window_index += 1
                if running is not None:
                    if epoch.boundary(running.start_step) > w.rise - 16 and strict:
                        raise ScenarioError(w.rise_line, 'BIST too close to an integration start')
                    pieces.append((piece_start, w.rise, running.config))
                    running = None
                    w.aborted_integration = True
                elif w.rise >= a - 3 and self._start_due(windows, w, arrivals, a, strict):
                    # the decision at A(m) - 3 has started it, and the rise aborts it as running
                    w.aborted_integration = True
                    w.started_at = a
            active = [w for w in windows if w.rise <= a and (w.fall is None or a < w.fall + SYNC_LEAD)]
            if active:
                m += 1
                continue

            if running is not None:
                n = m - running.start_step
                sync_line = acts.get(m)
                if n == running.config.steps:
                    kind = 'count'
                elif sync_line is not None and n >= MIN_STEPS:
                    kind = 'sync'
                elif sync_line is not None:
                    kind = 'restart'
                else:
                    m += 1
                    continue
                pieces.append((piece_start, a, running.config))
                if kind == 'restart':
                    config = self._settled(arrivals, a, strict, 'restart', sync_line)
                    if config.run == 0:
                        running.stopped = True
                        running = None
                        m += 1
                        continue
                    running.config = config
                    running.start_step = m
                    running.restarted = True
                    piece_start = a
                    m += 1
                    continue
                # BIST in the last dump window leaves no frame, and a successor runs until the rise
                if window_index < len(windows) and windows[window_index].rise < a + DUMP_COMPLETE:
                    cut = windows[window_index]
                    window_index += 1
                    cut.aborted_integration = True
                    config = self._settled(arrivals, a, strict, 'integration end', running.line)
                    running = None
                    if config.run:
                        epoch.integrations.append(Integration(epoch, m, config, True, cut.rise_line))
                        pieces.append((a, cut.rise, config))
                    m += 1
                    continue
                frame = Frame(epoch, seq, running, m, kind == 'sync')
                epoch.frames.append(frame)
                seq += 1
                last_end = a
                running = None
                config = self._settled(arrivals, a, strict, 'integration end', frame.integration.line)
                if config.run:
                    running = Integration(epoch, m, config, True, frame.integration.line)
                    epoch.integrations.append(running)
                    piece_start = a
            else:
                configs, lines = self._candidates(arrivals, a - SYNC_LEAD, a - SYNC_LEAD)
                runs = {c.run for c in configs}
                if runs == {0}:
                    m += 1
                    continue
                if len(runs) > 1 and strict:
                    raise ScenarioError(lines[0], 'run arrives too close to the start rule of edge %d' % a)
                config = self._settled(arrivals, a, strict, 'integration start', lines[0] if lines else None,
                                       ignore_run=True)
                config = config._replace(run=1)
                running = Integration(epoch, m, config, False, lines[0] if lines else epoch.release_line)
                epoch.integrations.append(running)
                piece_start = a
            m += 1

        if running is not None:
            pieces.append((piece_start, epoch.stop, running.config))
        if epoch.stop < self.length and last_end is not None and strict \
                and epoch.stop - DUMP_ZONE < last_end <= epoch.stop:
            raise ScenarioError(self.epochs[epoch.index].start_line,
                                'compute reset too close to the integration end at edge %d' % last_end)

    def _start_due(self, windows, window, arrivals, a, strict):
        if any(w is not window and w.rise <= a and (w.fall is None or a < w.fall + SYNC_LEAD) for w in windows):
            return False
        configs, lines = self._candidates(arrivals, a - SYNC_LEAD, a - SYNC_LEAD)
        runs = {c.run for c in configs}
        if len(runs) > 1 and strict:
            raise ScenarioError(lines[0], 'run arrives too close to the start rule of edge %d' % a)
        return runs == {1}

    # readout
    def _deliver(self, strict):
        for epoch in self.epochs:
            previous_settle = -INFINITY
            for i, frame in enumerate(epoch.frames):
                ready = frame.last
                killers = []
                if epoch.stop < self.length:
                    killers.append(('crst', epoch.stop, epoch.stop))
                for y, release, line, _ in self.fabric_resets:
                    if y <= ready + READABLE_SPAN + 40 and release + 16 >= ready - 16 and strict:
                        raise ScenarioError(line, 'fabric reset while frame %d becomes readable' % frame.seq)
                    if y > ready and y < epoch.stop:
                        killers.append(('frst', y, y))
                        break
                for w in self.bist_windows:
                    if ready < w.rise < epoch.stop:
                        killers.append(('bist', w.rise, w.rise))
                        break
                taker = self._half_taker(epoch, frame.integration)
                if taker is not None:
                    s = taker.first_step
                    killers.append(('deadline', epoch.boundary(s + 1), epoch.boundary(s + 2)))
                killers.append(('end', self.length, self.length))
                killer = min(killers, key=lambda k: k[1])
                frame.killer = killer
                window_end = max(ready, previous_settle) + READOUT_STEPS * STEP_CYCLES
                frame.window = Window(ready, window_end)
                if self.reader_full_rate(ready, window_end) and killer[1] > window_end:
                    frame.fate = 'delivered'
                    frame.settle = window_end
                else:
                    if FIFO_WORDS + self.reads_limit(ready, killer[2]) < FRAME_WORDS:
                        frame.fate = 'lost'
                    else:
                        frame.fate = 'uncertain'
                    frame.cause = killer[0]
                    frame.settle = self._drain(killer)
                frame.must = {'delivered': 1, 'lost': 2}.get(frame.fate, 0)
                frame.header_pushed = killer[1] > max(ready, previous_settle) + 2 * STEP_CYCLES
                previous_settle = frame.settle

    @staticmethod
    def _half_taker(epoch, integration):
        # the halves alternate at each start, except that an integration stopped by a restart with
        # run 0 leaves its half to the next one
        later = epoch.integrations[epoch.integrations.index(integration) + 1:]
        same = True
        previous = integration
        for g in later:
            if not previous.stopped:
                same = not same
            if same:
                return g
            previous = g
        return None

    def _drain(self, killer):
        kind, lo, hi = killer
        if kind in ('crst', 'frst'):
            return hi + 64
        if kind == 'end':
            return INFINITY
        next_reset = min([e.start for e in self.epochs if e.start > hi]
                         + [y for y, _, _, _ in self.fabric_resets if y > hi] + [INFINITY])
        edge = int(hi)
        while edge < self.length and edge < next_reset:
            rate = int(self.reader_rate[edge])
            span = int((FIFO_WORDS * (rate + 4) + 70) * FCLK)
            if self.any_on[self._clip(edge + span)] - self.any_on[edge] >= span:
                return edge + span
            edge += 64
        return next_reset + 64 if next_reset < INFINITY else INFINITY

    def _flags(self):
        for epoch in self.epochs:
            frames = epoch.frames
            for i, frame in enumerate(frames):
                previous = frames[i - 1] if i else None
                overrun_mask = False
                bist_mask = False
                if previous is None:
                    frame.overrun = 0
                elif previous.fate == 'delivered':
                    frame.overrun = 0
                elif previous.fate == 'lost' and previous.cause in ('deadline', 'frst'):
                    frame.overrun = 1
                elif previous.cause == 'bist':
                    frame.overrun = 0
                else:
                    overrun_mask = True
                if previous is not None and not previous.header_pushed and (previous.overrun or not previous.mask & 1):
                    overrun_mask = True

                # fabric resets that cut no frame
                start = previous.last if previous else -INFINITY
                for y, release, line, _ in self.fabric_resets:
                    if release + 16 < epoch.release or y >= epoch.stop:
                        continue
                    if start < y <= frame.last or (previous is None and y <= frame.last):
                        if not (previous is not None and previous.killer[0] == 'frst' and previous.killer[1] == y):
                            overrun_mask = True

                # BIST entries since the previous frame ended
                for w in self.bist_windows:
                    if not (start < w.rise < frame.last and epoch.release <= w.rise < epoch.stop):
                        continue
                    sure = w.aborted_integration
                    if previous is not None and previous.killer[0] == 'bist' and previous.killer[1] == w.rise:
                        if previous.fate == 'lost':
                            sure = True
                    if sure:
                        frame.bist = 1
                    else:
                        bist_mask = True
                if frame.bist:
                    bist_mask = False
                elif previous is not None and not previous.header_pushed and (previous.bist or not previous.mask & 2):
                    bist_mask = True
                if overrun_mask:
                    frame.overrun = 0
                    frame.mask &= ~1
                if bist_mask:
                    frame.bist = 0
                    frame.mask &= ~2

    # sums and frames
    def _frames(self, pieces):
        feed = Feed(self.codes, self.blank, self.length)
        for first, last, config in pieces:
            feed.add_piece(first, last, config)
        self.feed = feed
        for epoch in self.epochs:
            for frame in epoch.frames:
                sums = feed.sums(frame.first, frame.last)
                frame.macs = sums['macs']
                frame.words = frame_words(frame.header(), sums)

    def simulate(self):
        # Bus timing depends on the frames in delivery and they depend on bus timing, so start
        # from a reader that may always be waiting and repeat until the delivery windows hold.
        busy = None
        for _ in range(5):
            strict = busy is not None
            transfers = self._transfers(busy)
            arrivals, clears = self._fabric(transfers)
            pieces = self._timeline(arrivals, strict)
            self._deliver(strict)
            new_busy = self._busy_windows()
            if strict and all(any(b.lo <= w.lo and w.hi <= b.hi for b in busy) for w in new_busy):
                break
            busy = new_busy if busy is None else busy + new_busy
        else:
            raise ScenarioError(self.commands[-1].line, 'bus timing does not settle')
        self.transfers = transfers
        self.arrivals = arrivals
        self.clears = clears
        self.pieces = pieces
        self.busy = busy
        self._flags()
        self._frames(pieces)
        self._check_transfers()
        return self.frames()

    def frames(self):
        return [f for e in self.epochs for f in e.frames]

    def _busy_windows(self):
        windows = []
        for frame in self.frames():
            kind, lo, hi = frame.killer
            if kind == 'crst' and frame.fate != 'delivered':
                end = lo + 10
            elif kind == 'frst' and frame.fate != 'delivered':
                end = hi + 8
            else:
                end = frame.settle + 64
            windows.append(Window(frame.last, end))
        return windows

    # register reads
    def _possible(self, windows, lo, hi):
        return any(w.lo <= hi and w.hi >= lo for w in windows)

    def _status_windows(self):
        busy_config = []
        for t in self.transfers:
            c = t.command
            if c.name == 'write' and c.a in (ADDR_CTRL, ADDR_INT_STEPS, ADDR_DELAY):
                busy_config.append((Window(t.start_lo, t.end_hi + ARRIVAL_MAX + 24), c.line))
        for epoch in self.epochs:
            release = epoch.release if epoch.release is not None else self.length
            busy_config.append((Window(epoch.start, release + RESEND_MAX + 24), 0))
        for y, release, _, _ in self.fabric_resets:
            busy_config.append((Window(y, release + RESEND_MAX + 24), 0))

        running_sure = []
        running_maybe = []
        spans = sorted(self.pieces)
        merged = []
        for first, last, _ in spans:
            if merged and merged[-1][1] == first:
                merged[-1][1] = last
            else:
                merged.append([first, last])
        cut = {e.start for e in self.epochs} | {w.rise for w in self.bist_windows}
        for first, last in merged:
            running_sure.append(Window(first + 40, last - 16))
            running_maybe.append(Window(first - 16, last + (40 if last in cut else 300)))
        for w in self.bist_windows:
            if w.started_at is not None:
                running_maybe.append(Window(w.started_at - 16, w.rise + 40))

        resets_sure = []
        resets_maybe = []
        for epoch in self.epochs:
            release = epoch.release if epoch.release is not None else self.length
            resets_sure.append(Window(epoch.start + 10, release + 1))
            resets_maybe.append(Window(epoch.start - 1, release + 16))
        return busy_config, running_sure, running_maybe, resets_sure, resets_maybe

    def _bist_changes(self):
        # (time, value) of each change of BIST_EN, counted in cclk edges. crst_n falls half a cycle
        # before the edge of its command.
        changes = []
        for w in self.bist_windows:
            changes.append((w.rise + BIST_EN_LAG, 1))
            if w.fall is not None:
                changes.append((w.fall + BIST_EN_LAG, 0))
        for epoch in self.epochs[1:]:
            if any(w.rise < epoch.start and (w.fall is None or w.fall > epoch.start) for w in self.bist_windows):
                changes.append((epoch.start - 0.5, 0))
        return sorted(changes)

    def _bist_active_at(self, time):
        values = {0}
        for when, value in self._bist_changes():
            if time <= when + STATUS_OLD:
                break
            if time < when + STATUS_NEW:
                values = values | {value}
                break
            values = {value}
        # the synchronizer is held at 0 by a fabric reset and takes BIST_EN again after it
        for y, release, _, _ in self.fabric_resets:
            if y <= time <= release + 6 * FCLK:
                values = values | {0}
        return values

    def _bist_active_values(self, lo, hi):
        times = {lo, hi}
        for when, _ in self._bist_changes():
            for time in (when + STATUS_OLD, when + STATUS_NEW):
                if lo < time < hi:
                    times.add(time)
        for y, release, _, _ in self.fabric_resets:
            if lo < y < hi:
                times.add(y)
        values = set()
        for time in times:
            values |= self._bist_active_at(time)
        return values

    def _stale_index_windows(self):
        # the index keeps its place in a frame that was not delivered until the reader meets the next header
        windows = []
        for epoch in self.epochs:
            for i, frame in enumerate(epoch.frames):
                if frame.fate == 'delivered':
                    continue
                later = epoch.frames[i + 1:]
                end = later[0].settle if later else epoch.stop + 16
                for y, release, _, _ in self.fabric_resets:
                    if frame.last <= y < end:
                        end = release + 16
                        break
                windows.append(Window(frame.last, end))
        return windows

    def _irq_events(self):
        events = {0: [], 1: [], 2: []}
        for frame in self.frames():
            events[0].append(Event(frame.last, frame.last + 320, 1, True, 0))
            kind, lo, hi = frame.killer
            if frame.fate == 'lost' and kind == 'deadline':
                events[1].append(Event(lo, hi + 64, 1, True, 0))
            elif frame.fate != 'delivered' and kind not in ('end', 'bist'):
                events[1].append(Event(frame.last, hi + 150, 1, False, 0))
        for y, release, _, _ in self.fabric_resets:
            if self._possible(self.busy, y - 8, release + 16):
                events[1].append(Event(y, release + 150, 1, False, 0))
        for w in self.bist_windows:
            events[2].append(Event(w.rise, w.rise + 80, 1, w.aborted_integration, 0))
        for lo, hi, bits, line in self.clears:
            for bit in range(3):
                if bits >> bit & 1:
                    events[bit].append(Event(lo, hi, 0, True, line))
        for y, release, _, _ in self.fabric_resets:
            for bit in range(3):
                events[bit].append(Event(y, release, 0, True, 0))
        return events

    @staticmethod
    def _bit_values(events, lo, hi, line):
        # a bus write earlier in the file has finished before this read starts, a later one has not begun
        events = [e if not e.line else e._replace(hi=min(e.hi, lo - 1)) for e in events if e.line < line]
        values = set()
        if not any(e.sure and e.hi < lo for e in events):
            values.add(0)
        for e in events:
            if e.lo > hi:
                continue
            hidden = any(f is not e and f.sure and f.lo > e.hi and f.hi < lo for f in events)
            if not hidden:
                values.add(e.value)
        return values

    def _check_transfers(self):
        busy_config, running_sure, running_maybe, resets_sure, resets_maybe = self._status_windows()
        irq = self._irq_events()
        for t in self.transfers:
            c = t.command
            lo, hi = t.start_lo - 16, t.end_hi
            if c.name == 'rderr' and c.a == ADDR_STREAM:
                for w in self.busy:
                    first, last = max(w.lo, t.start_lo), min(w.hi, hi)
                    if first <= last and not any(r.lo <= first and last <= r.hi for r in resets_sure):
                        raise ScenarioError(c.line, 'STREAM may hold a word or wait here')
            if c.name != 'rdchk':
                continue
            ctrl, steps, delay, irq_enable = t.registers
            fixed = {ADDR_CTRL: ctrl, ADDR_INT_STEPS: steps, ADDR_DELAY: delay,
                     ADDR_IRQ_ENABLE: irq_enable, ADDR_ID: ID_VALUE}
            if c.a in fixed:
                if fixed[c.a] != c.b:
                    raise ScenarioError(c.line, 'register reads %08x' % fixed[c.a])
                continue
            bits = {}
            if c.a == ADDR_STATUS:
                earlier = [w for w, line in busy_config if line < c.line]
                bits[0] = {0, 1} if self._possible(earlier, lo, hi) else {0}
                if any(w.lo <= lo and hi <= w.hi for w in running_sure):
                    bits[1] = {1}
                else:
                    bits[1] = {0, 1} if self._possible(running_maybe, lo, hi) else {0}
                bits[2] = {0, 1} if self._possible(self.busy, lo, hi) else {0}
                if any(w.lo <= lo and hi <= w.hi for w in resets_sure):
                    bits[3] = {1}
                else:
                    bits[3] = {0, 1} if self._possible(resets_maybe, lo, hi) else {0}
                bits[4] = self._bit_values(irq[1], lo, hi, c.line)
                bits[5] = self._bist_active_values(t.start_lo, t.end_hi - FCLK)
                index_known = not self._possible(self.busy + self._stale_index_windows(), lo, hi)
                if not index_known:
                    raise ScenarioError(c.line, 'stream index not predictable here')
                expected = c.b & ~0x3F
                if expected:
                    raise ScenarioError(c.line, 'STATUS bits 31:6 read 0 here')
            else:
                for bit in range(3):
                    bits[bit] = self._bit_values(irq[bit], lo, hi, c.line)
                if c.b >> 3:
                    raise ScenarioError(c.line, 'IRQ_STATUS bits 31:3 read 0')
            for bit, values in bits.items():
                if len(values) > 1:
                    raise ScenarioError(c.line, 'bit %d not predictable here' % bit)
                if (c.b >> bit & 1) not in values:
                    raise ScenarioError(c.line, 'bit %d reads %d here' % (bit, values.pop()))

    def timeline_text(self):
        lines = []
        for epoch in self.epochs:
            if epoch.release is None:
                continue
            lines.append('epoch %d: reset %d to %d, A(m) = %d + 256 m' % (
                epoch.index, epoch.start, epoch.release, epoch.release + GRID_OFFSET))
            for g in epoch.integrations:
                lines.append('  integration from step %d (edge %d)' % (g.first_step, epoch.boundary(g.first_step)))
            for f in epoch.frames:
                lines.append('  frame %d: steps %d to %d (edges %d to %d), %s%s must %d fate %s %s, mask %08x, '
                             'window to %d, settle %s' % (
                                 f.seq, f.start_step, f.end_step, f.first, f.last,
                                 'restart ' if f.restart else '', 'sync_end ' if f.sync_end else '',
                                 f.must, f.fate, f.cause or '', f.mask, f.window.hi, f.settle))
        for w in self.bist_windows:
            lines.append('bist %d to %s, aborted integration %s' % (w.rise, w.fall, w.aborted_integration))
        return '\n'.join(lines)


def run_scenario(path):
    run = CorrRun(read_scenario(path))
    run.simulate()
    return run
