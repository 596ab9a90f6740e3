"""Bit-exact port model of nbis"""

import math

VERSION = "1.0"

D = 4
EVENT_DELAY = 8
SYMBOL_WORDS = 127
TAPS = 508
N_SPEC = 10624
SNAPSHOT_WORDS = 512
PHASE_MASK = (1 << 20) - 1

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_COMMAND = 0x008
ADDR_STATUS = 0x00C
ADDR_IRQ_ENABLE = 0x010
ADDR_THRESHOLD = 0x014
ADDR_CIR_SYMBOLS = 0x018
ADDR_LOOP = 0x01C


def peak_bin_addr(c):
    return 0x040 + 16 * c


def peak_power_addr(c):
    return 0x044 + 16 * c


def peak_freq_addr(c):
    return 0x048 + 16 * c


def notch_ctrl_addr(k):
    return 0x100 + 32 * k


def notch_freq_addr(k):
    return 0x104 + 32 * k


def notch_amp_addr(k):
    return 0x108 + 32 * k


def notch_state_addr(k):
    return 0x10C + 32 * k


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def csign(value):
    return 1 if value >= 0 else -1


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def circular_distance(a, b):
    distance = (a - b) % 512
    return min(distance, 512 - distance)


def bin_of(freq):
    return ((freq + 1024) >> 11) % 512


def bitrev9(value):
    result = 0
    for bit in range(9):
        result |= ((value >> bit) & 1) << (8 - bit)
    return result


# oscillator tables
QUARTER = [round_away(511 * math.sin(2 * math.pi * (j + 0.5) / 1024)) for j in range(256)]


def quadrant_sine(index):
    quadrant = (index >> 8) & 3
    j = index & 255
    if quadrant == 0:
        return QUARTER[j]
    if quadrant == 1:
        return QUARTER[255 - j]
    if quadrant == 2:
        return -QUARTER[j]
    return -QUARTER[255 - j]


SIN10 = [quadrant_sine(i) for i in range(1024)]
COS10 = [quadrant_sine((i + 256) % 1024) for i in range(1024)]


def phasor(phase):
    index = (phase & PHASE_MASK) >> 10
    return COS10[index], SIN10[index]


# twiddle factors
TWIDDLE = [(round_away(2047 * math.cos(2 * math.pi * e / 512)),
            -round_away(2047 * math.sin(2 * math.pi * e / 512))) for e in range(256)]


def fft512(re, im):
    """In-place DIF transform of 512 points; returns bins in natural order."""
    re = list(re)
    im = list(im)
    for stage in range(1, 10):
        span = 256 >> (stage - 1)
        for j in range(256):
            a = 2 * span * (j // span) + (j % span)
            b = a + span
            twr, twi = TWIDDLE[(j % span) << (stage - 1)]
            ar, ai, br, bi = re[a], im[a], re[b], im[b]
            dr = ar - br
            di = ai - bi
            re[a] = rshr(ar + br, 1)
            im[a] = rshr(ai + bi, 1)
            re[b] = rshr(dr * twr - di * twi, 12)
            im[b] = rshr(dr * twi + di * twr, 12)
            for value in (re[a], im[a], re[b], im[b]):
                if not -2048 <= value <= 2047:
                    raise ValueError("FFT result outside 12 bits")
    bins_re = [0] * 512
    bins_im = [0] * 512
    for a in range(512):
        bins_re[bitrev9(a)] = re[a]
        bins_im[bitrev9(a)] = im[a]
    return bins_re, bins_im


def power_spectrum(snapshot):
    """snapshot: 512 words, each a list of four (I, Q) lanes."""
    power = [0] * 512
    for f in range(4):
        re = []
        im = []
        for a in range(512):
            i, q = snapshot[128 * f + a // 4][a % 4]
            re.append(8 * i)
            im.append(8 * q)
        bins_re, bins_im = fft512(re, im)
        for k in range(512):
            power[k] += bins_re[k] * bins_re[k] + bins_im[k] * bins_im[k]
    return power


def refine(power, k):
    left = power[(k - 1) % 512]
    right = power[(k + 1) % 512]
    root_peak = math.isqrt(power[k])
    if right >= left:
        root_side = math.isqrt(right)
        delta = (128 * root_side) // (root_peak + root_side)
        return (2048 * k + 16 * delta) & PHASE_MASK
    root_side = math.isqrt(left)
    delta = (128 * root_side) // (root_peak + root_side)
    return (2048 * k - 16 * delta) & PHASE_MASK


def peak_search(power, threshold, fixed_bins, count):
    candidates = []
    for k in range(512):
        value = power[k]
        if value <= threshold:
            continue
        if value < power[(k - 1) % 512] or value <= power[(k + 1) % 512]:
            continue
        if any(circular_distance(k, fixed) <= 1 for fixed in fixed_bins):
            continue
        candidates.append(k)
    candidates.sort(key=lambda k: (-power[k], k))
    return [(k, power[k], refine(power, k)) for k in candidates[:count]]


def plateaus(power, threshold):
    """Bins that tie with a neighbour above the threshold (plateau readings differ)."""
    found = []
    for k in range(512):
        if power[k] > threshold and power[k] == power[(k + 1) % 512]:
            found.append(k)
    return found


def unpack_word(word):
    lanes = []
    for lane in range(4):
        field = (word >> (16 * lane)) & 0xFFFF
        lanes.append((signed(field, 8), signed(field >> 8, 8)))
    return lanes


def pack_word(lanes):
    word = 0
    for lane, (i, q) in enumerate(lanes):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * lane)
    return word


class Timing:
    """Cycle freedom that the specification leaves to the design."""

    def __init__(self, land=4, regen=12, busy=1):
        self.land = land
        self.regen = regen
        self.busy = busy


EARLY = Timing(land=2, regen=2, busy=1)
LATE = Timing(land=64, regen=100, busy=8)


class Readings:
    """Choices where the specification reads two ways."""

    def __init__(self, reassign_released=True, idle_at_start=True):
        # a notch released by picks can take an unused candidate in the same matching
        self.reassign_released = reassign_released
        # the symbol word that starts an accumulation still sees the CIR idle
        self.idle_at_start = idle_at_start


class Settings:
    def __init__(self, notches):
        self.hunt_start = False
        self.auto_pick = False
        self.threshold = 0x00100000
        self.cir_symbols = 63
        self.irq_enable = 0
        self.loop_enable = False
        self.loop_step = 4
        self.enable = [False] * notches
        self.fixed = [False] * notches
        self.adapt = [False] * notches
        self.mu = [12] * notches


class Notch:
    def __init__(self):
        self.freq = 0
        self.phase = 0
        self.amp = (0, 0)
        self.has_freq = False
        self.enabled = False
        self.fixed = False
        self.adapt = False
        self.mu = 12
        self.err_i = 0
        self.err_q = 0
        self.primed = False
        self.history = []
        self.amp_write = None
        self.freq_write = None
        self.next_amp = None
        self.next_freq = None
        self.change_at = None

    @property
    def active(self):
        return self.enabled and self.has_freq


class Accumulation:
    def __init__(self, start, periods, notches):
        self.start = start
        self.periods = periods
        self.started = 0
        self.next_start = None
        self.current = None
        self.stop = False
        self.window = [[0, 0] for _ in range(TAPS)]
        self.s1 = [[0, 0] for _ in range(notches)]
        self.s2 = [[0, 0] for _ in range(notches)]
        self.last_amp = [(0, 0)] * notches
        self.residue = None
        self.freqs = None
        self.actives = None


class Regeneration:
    def __init__(self, beats, times, timing):
        self.beats = beats
        self.times = times
        self.sent = None
        self.busy_until = times[-1] + timing.busy


class Result:
    def __init__(self):
        self.smp = []
        self.taps = []
        self.regs = []
        self.spectra = []
        self.symbols = []
        self.streams = []
        self.notes = []
        self.ambiguous = []


class NbisModel:
    def __init__(self, notches=2, timing=EARLY, readings=None):
        self.notches = notches
        self.timing = timing
        self.readings = readings or Readings()

    # register writes at the core

    def land(self, cycle, addr, data):
        cfg = self.cfg
        if addr == ADDR_CTRL:
            cfg.hunt_start = bool(data & 1)
            cfg.auto_pick = bool(data & 2)
        elif addr == ADDR_COMMAND:
            if data & 1:
                self.start_spectrum(cycle + EVENT_DELAY)
        elif addr == ADDR_STATUS:
            if data & 2:
                self.done_flag = False
            if data & 8:
                self.overrun_flag = False
        elif addr == ADDR_IRQ_ENABLE:
            cfg.irq_enable = data & 0xA
        elif addr == ADDR_THRESHOLD:
            cfg.threshold = data & 0xFFFFFFFF
        elif addr == ADDR_CIR_SYMBOLS:
            cfg.cir_symbols = data & 0x3FF
        elif addr == ADDR_LOOP:
            cfg.loop_step = data & 0x1F
            cfg.loop_enable = bool(data & 0x100)
        elif 0x100 <= addr < 0x100 + 32 * self.notches:
            k = (addr - 0x100) // 32
            offset = (addr - 0x100) % 32
            notch = self.bank[k]
            if offset == 0:
                cfg.enable[k] = bool(data & 1)
                cfg.fixed[k] = bool(data & 2)
                cfg.adapt[k] = bool(data & 4)
                cfg.mu[k] = (data >> 8) & 0x1F
            elif offset == 4:
                notch.freq_write = data & PHASE_MASK
            elif offset == 8:
                notch.amp_write = (signed(data, 16), signed(data >> 16, 16))
        self.fabric[addr] = data & 0xFFFFFFFF

    # spectrum engine

    def start_spectrum(self, earliest):
        if self.spectrum is None:
            self.spectrum = {"earliest": earliest, "s0": None, "snapshot": [], "power": None,
                             "fixed_early": None}

    def fixed_state(self):
        return tuple((notch.freq if notch.active and notch.fixed else None) for notch in self.bank)

    def publish(self, cycle):
        spec = self.spectrum
        state = self.fixed_state()
        if spec["fixed_early"] is not None and spec["fixed_early"] != state:
            self.note(cycle, "fixed notch state changed during the peak search")
        fixed_bins = [bin_of(freq) for freq in state if freq is not None]
        threshold = self.cfg.threshold
        picks = peak_search(spec["power"], threshold, fixed_bins, self.notches)
        ties = plateaus(spec["power"], threshold)
        if ties:
            self.note(cycle, "power plateau at bins %s" % ties)
        self.peaks = picks
        self.pending_picks = picks
        self.done_flag = True
        self.result.spectra.append({"s0": spec["s0"], "publish": cycle, "picks": picks,
                                    "power": spec["power"], "threshold": threshold})
        self.spectrum = None

    # CIR accumulator and regenerator

    def cir_idle(self, symbol):
        if self.accum is not None and self.accum.start < symbol:
            return False
        if self.waiting is not None:
            return False
        if self.regen is not None and self.regen.busy_until >= symbol:
            return False
        if self.abort_until >= symbol:
            return False
        if not self.readings.idle_at_start and self.acq_armed is not None and symbol >= self.acq_armed:
            return False
        return True

    def ready(self, cycle):
        if cycle < len(self.stim_ready):
            return self.stim_ready[cycle]
        return True

    def start_regen(self, accum, cycle):
        if self.regen is not None and self.regen.sent is None and self.regen.times[-1] >= cycle:
            self.note(cycle, "regeneration started while another runs")
        beats = []
        for b in range(TAPS):
            n = (b + TAPS - 4 * D) % TAPS
            value_i, value_q = accum.window[n]
            for k in range(self.notches):
                if not accum.actives[k]:
                    continue
                ci, cq = accum.residue[k]
                qc, qs = phasor(n * accum.freqs[k])
                value_i -= rshr(ci * qc - cq * qs, 16)
                value_q -= rshr(ci * qs + cq * qc, 16)
            value_i = sat(value_i, 16)
            value_q = sat(value_q, 16)
            beats.append(((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF))
        times = []
        take = cycle + self.timing.regen
        for b in range(TAPS):
            while not self.ready(take):
                take += 1
            times.append(take)
            take += 1
        self.finish_regen()
        self.regen = Regeneration(beats, times, self.timing)
        raw = [accum.window[(b + TAPS - 4 * D) % TAPS] for b in range(TAPS)]
        self.result.streams.append({"raw": [tuple(tap) for tap in raw], "beats": beats,
                                    "residue": accum.residue, "freqs": accum.freqs,
                                    "actives": accum.actives, "start": cycle})
        self.result.notes.append((cycle, "regeneration starts"))

    def finish_regen(self):
        regen = self.regen
        if regen is None or regen.sent is not None:
            return
        regen.sent = [(1 if b == TAPS - 1 else 0, beat) for b, beat in enumerate(regen.beats)]
        self.result.taps.extend(regen.sent)

    def abandon(self, cycle):
        regen = self.regen
        taken = sum(1 for time in regen.times if time < cycle)
        # two beats wait in the skid buffer and one is held back
        count = min(taken + 3, TAPS)
        regen.sent = [(1 if b == count - 1 else 0, regen.beats[b]) for b in range(count)]
        self.result.taps.extend(regen.sent)
        take = cycle
        for _ in range(count - taken):
            while not self.ready(take):
                take += 1
            take += 1
        regen.busy_until = take + self.timing.busy
        self.overrun_flag = True
        self.result.notes.append((cycle, "regeneration abandoned after %d beats" % count))

    def end_accumulation(self, accum, cycle):
        accum.residue = []
        for k in range(self.notches):
            wi, wq = accum.last_amp[k]
            s1i, s1q = accum.s1[k]
            s2i, s2q = accum.s2[k]
            re = wi * s1i - wq * s1q - s2i
            im = wi * s1q + wq * s1i - s2q
            accum.residue.append((sat(rshr(re, 9), 24), sat(rshr(im, 9), 24)))
        accum.freqs = [notch.freq for notch in self.bank]
        accum.actives = [notch.active for notch in self.bank]
        self.accum = None
        self.result.notes.append((cycle, "accumulation ends after %d periods" % accum.started))
        if accum.stop:
            self.start_regen(accum, cycle)
        else:
            self.waiting = accum

    # receiver events

    def event(self, kind, cycle):
        if kind == "hunt":
            if self.cfg.hunt_start:
                self.start_spectrum(cycle)
            if self.accum is not None or self.waiting is not None:
                self.accum = None
                self.waiting = None
                self.acq_armed = None
                self.abort_until = cycle
                self.result.notes.append((cycle, "accumulation aborted"))
        elif kind == "acq":
            if self.accum is None:
                self.acq_armed = cycle
        elif kind == "sfd":
            if self.accum is not None:
                self.accum.stop = True
                if self.accum.current is not None:
                    self.accum.next_start = None
            elif self.waiting is not None:
                accum = self.waiting
                self.waiting = None
                self.start_regen(accum, cycle)

    # notch loads and updates at a symbol word

    def match_picks(self, picks):
        bank = self.bank
        automatic = [notch.enabled and not notch.fixed for notch in bank]
        used = [False] * len(picks)
        matched = [False] * self.notches
        was_active = [notch.active for notch in bank]
        for k, notch in enumerate(bank):
            if not (automatic[k] and notch.active):
                continue
            for index, (pick_bin, _, _) in enumerate(picks):
                if not used[index] and circular_distance(pick_bin, bin_of(notch.freq)) <= 1:
                    used[index] = True
                    matched[k] = True
                    break
        for k, notch in enumerate(bank):
            if automatic[k] and notch.active and not matched[k]:
                notch.has_freq = False
        unused = [pick for index, pick in enumerate(picks) if not used[index]]
        for k, notch in enumerate(bank):
            free = not notch.active if self.readings.reassign_released else not was_active[k]
            if automatic[k] and free and unused:
                pick = unused.pop(0)
                notch.freq = pick[2]
                notch.has_freq = True

    def symbol(self, cycle):
        cfg = self.cfg
        idle = self.cir_idle(cycle)
        self.loop_enable = cfg.loop_enable
        self.loop_step = cfg.loop_step
        before = [(notch.active, notch.freq) for notch in self.bank]
        if idle:
            for k, notch in enumerate(self.bank):
                notch.enabled = cfg.enable[k]
                notch.fixed = cfg.fixed[k]
                if notch.freq_write is not None:
                    notch.freq = notch.freq_write
                    notch.has_freq = True
                    notch.freq_write = None
            if self.pending_picks is not None:
                if cfg.auto_pick:
                    self.match_picks(self.pending_picks)
                self.pending_picks = None
        for k, notch in enumerate(self.bank):
            notch.adapt = cfg.adapt[k]
            notch.mu = cfg.mu[k]
            now = (notch.active, notch.freq)
            restart = now != before[k] and (now[0] or before[k][0])
            if restart:
                if now[0] and not before[k][0] and now[1] == before[k][1]:
                    self.note(cycle, "notch %d turns active at an unchanged frequency" % k)
                if notch.amp_write is not None:
                    self.note(cycle, "notch %d amplitude write meets a load" % k)
                notch.phase = 0
                notch.amp = (0, 0)
                notch.err_i = 0
                notch.err_q = 0
                notch.history = []
                notch.amp_write = None
                notch.next_amp = None
                notch.next_freq = None
                notch.change_at = None
                notch.primed = notch.active
                self.result.notes.append((cycle, "notch %d loads %s" % (k, "%05x" % notch.freq
                                                                        if notch.active else "off")))
                continue
            if notch.amp_write is not None:
                notch.next_amp = notch.amp_write
                notch.change_at = cycle + D
                notch.amp_write = None
                notch.history = []
            elif notch.active and notch.primed and notch.adapt:
                wi, wq = notch.amp
                new = (sat(wi + rshr(sat(notch.err_i, 24), notch.mu), 16),
                       sat(wq + rshr(sat(notch.err_q, 24), notch.mu), 16))
                if (self.loop_enable and not notch.fixed and len(notch.history) >= 2 and idle):
                    (pi, pq), (ni, nq) = notch.history[-2], notch.history[-1]
                    turn = nq * pi - ni * pq
                    if turn > 0:
                        notch.next_freq = (notch.freq + (1 << self.loop_step)) & PHASE_MASK
                    elif turn < 0:
                        notch.next_freq = (notch.freq - (1 << self.loop_step)) & PHASE_MASK
                notch.next_amp = new
                notch.change_at = cycle + D
                notch.history = (notch.history + [new])[-2:]
            if not idle:
                notch.history = []
            notch.err_i = 0
            notch.err_q = 0
            notch.primed = notch.active
        if self.spectrum is not None and self.spectrum["s0"] is None and cycle >= self.spectrum["earliest"]:
            self.spectrum["s0"] = cycle
            self.result.notes.append((cycle, "capture starts"))
        accum = self.accum
        if self.acq_armed is not None and cycle >= self.acq_armed and accum is None:
            if self.waiting is not None:
                self.result.notes.append((cycle, "waiting window dropped"))
                self.waiting = None
            accum = Accumulation(cycle, cfg.cir_symbols + 1, self.notches)
            self.accum = accum
            self.acq_armed = None
            self.result.notes.append((cycle, "accumulation starts"))
        if accum is not None and not accum.stop and accum.started < accum.periods:
            if accum.current is not None and accum.current + SYMBOL_WORDS > cycle + D:
                self.note(cycle, "symbol word inside a running period")
            accum.next_start = cycle + D
            if accum.started == 1 and self.regen is not None and self.regen.sent is None:
                self.abandon_at = cycle + D - 2
        self.result.symbols.append((cycle, idle, [(n.active, n.freq, n.next_amp if n.change_at else n.amp)
                                                  for n in self.bank]))

    def note(self, cycle, text):
        self.result.notes.append((cycle, "AMBIGUOUS: " + text))
        self.ambiguous.append((cycle, text))

    # main loop

    def run(self, config, stim, writes=(), tail=1500):
        """config: [(addr, data)]; stim: list of (word, flags); writes: [(cycle, addr, data)]."""
        n = self.notches
        self.cfg = Settings(n)
        self.bank = [Notch() for _ in range(n)]
        self.fabric = {}
        self.result = Result()
        self.spectrum = None
        self.peaks = []
        self.pending_picks = None
        self.done_flag = False
        self.overrun_flag = False
        self.accum = None
        self.waiting = None
        self.regen = None
        self.abort_until = -1
        self.acq_armed = None
        self.abandon_at = None
        self.ambiguous = []
        self.loop_enable = False
        self.loop_step = 4
        self.stim_ready = [bool(flags & 0x20) for _, flags in stim]

        for addr, data in config:
            self.land(-1000, addr, data)
        landing = {}
        for cycle, addr, data in writes:
            landing.setdefault(cycle + self.timing.land, []).append((addr, data))

        length = len(stim)
        last_flags = stim[-1][1] if stim else 0
        previous = 0
        events = {}
        smp = self.result.smp
        for m in range(length + tail):
            if m < length:
                word, flags = stim[m]
            else:
                word, flags = 0, last_flags & 0x1C
            valid = flags & 1
            sym = (flags >> 1) & 1

            for addr, data in landing.get(m, ()):
                self.land(m, addr, data)

            rises = flags & ~previous
            previous = flags
            for bit, kind in ((0x04, "hunt"), (0x08, "acq"), (0x10, "sfd")):
                if rises & bit:
                    events.setdefault(m + EVENT_DELAY, []).append(kind)
            for kind in events.pop(m, ()):
                self.event(kind, m)

            if self.spectrum is not None and self.spectrum["s0"] is not None:
                s0 = self.spectrum["s0"]
                if m == s0 + 9000:
                    self.spectrum["fixed_early"] = self.fixed_state()
                if m == s0 + N_SPEC:
                    self.publish(m)

            if sym:
                self.symbol(m)

            if self.abandon_at == m:
                self.abandon_at = None
                regen = self.regen
                if regen is not None and regen.sent is None and regen.times[-1] >= m:
                    self.abandon(m)

            self.word(m, word if valid else 0, valid, sym, m < length)

        self.finish_regen()
        self.result.regs = self.registers()
        self.result.ambiguous = self.ambiguous
        return self.result

    def word(self, m, word, valid, sym, recorded):
        for notch in self.bank:
            if notch.change_at == m:
                if notch.next_amp is not None:
                    notch.amp = notch.next_amp
                if notch.next_freq is not None:
                    notch.freq = notch.next_freq
                notch.next_amp = None
                notch.next_freq = None
                notch.change_at = None

        # start of an accumulated period
        accum = self.accum
        if accum is not None and accum.next_start == m:
            accum.next_start = None
            accum.current = m
            accum.started += 1
            for k, notch in enumerate(self.bank):
                if not notch.active:
                    continue
                pc, ps = phasor(notch.phase)
                wi, wq = notch.amp
                accum.s1[k][0] += pc
                accum.s1[k][1] += ps
                accum.s2[k][0] += wi * pc - wq * ps
                accum.s2[k][1] += wi * ps + wq * pc
                accum.last_amp[k] = notch.amp

        # cancel and correlate
        lanes = unpack_word(word)
        terms = []
        for notch in self.bank:
            if not notch.active:
                continue
            wi, wq = notch.amp
            phase = notch.phase
            freq = notch.freq
            lane_p = []
            lane_c = []
            for lane in range(4):
                pc, ps = phasor(phase + lane * freq)
                lane_p.append((pc, ps))
                lane_c.append((rshr(wi * pc - wq * ps, 16), rshr(wi * ps + wq * pc, 16)))
            terms.append((notch, lane_p, lane_c))
        out = []
        ys = []
        for lane in range(4):
            yi, yq = lanes[lane]
            for _, _, lane_c in terms:
                yi -= lane_c[lane][0]
                yq -= lane_c[lane][1]
            ys.append((yi, yq))
            out.append((sat(yi, 8), sat(yq, 8)) if valid else (0, 0))
        if valid:
            for notch, lane_p, _ in terms:
                gi = 0
                gq = 0
                for lane in range(4):
                    si = csign(ys[lane][0])
                    sq = csign(ys[lane][1])
                    pc, ps = lane_p[lane]
                    gi += si * pc + sq * ps
                    gq += sq * pc - si * ps
                notch.err_i = sat(notch.err_i + gi, 24)
                notch.err_q = sat(notch.err_q + gq, 24)
        for notch in self.bank:
            notch.phase = (notch.phase + 4 * notch.freq) & PHASE_MASK
        if recorded:
            self.result.smp.append((pack_word(out), valid, sym))

        # snapshot capture
        spec = self.spectrum
        if spec is not None and spec["s0"] is not None and len(spec["snapshot"]) < SNAPSHOT_WORDS:
            spec["snapshot"].append(lanes if valid else [(0, 0)] * 4)
            if len(spec["snapshot"]) == SNAPSHOT_WORDS:
                spec["power"] = power_spectrum(spec["snapshot"])

        # accumulate
        if accum is not None and accum.current is not None and self.accum is accum:
            t = m - accum.current
            first = accum.started == 1
            for lane in range(4):
                tap = accum.window[4 * t + lane]
                si, sq = out[lane]
                if first:
                    tap[0] = si
                    tap[1] = sq
                else:
                    tap[0] = sat(tap[0] + si, 16)
                    tap[1] = sat(tap[1] + sq, 16)
            if t == SYMBOL_WORDS - 1:
                accum.current = None
                if accum.stop or accum.started == accum.periods:
                    self.end_accumulation(accum, m + 1)

    def registers(self):
        regs = []
        status = 0
        if self.spectrum is not None:
            status |= 1
        if self.done_flag:
            status |= 2
        busy = self.accum is not None or self.waiting is not None
        status |= 4 if busy else 0
        status |= 8 if self.overrun_flag else 0
        status |= 16
        regs.append((ADDR_ID, 0x4E424953, 0xFFFFFFFF))
        regs.append((ADDR_STATUS, status, 0x3F))
        cfg = self.cfg
        regs.append((ADDR_CTRL, int(cfg.hunt_start) | (int(cfg.auto_pick) << 1), 0x3))
        regs.append((ADDR_IRQ_ENABLE, cfg.irq_enable, 0xA))
        regs.append((ADDR_THRESHOLD, cfg.threshold, 0xFFFFFFFF))
        regs.append((ADDR_CIR_SYMBOLS, cfg.cir_symbols, 0x3FF))
        regs.append((ADDR_LOOP, cfg.loop_step | (int(cfg.loop_enable) << 8), 0x11F))
        for c in range(self.notches):
            if c < len(self.peaks):
                k, power, freq = self.peaks[c]
                regs.append((peak_bin_addr(c), (1 << 31) | k, 0x800001FF))
                regs.append((peak_power_addr(c), power, 0x1FFFFFF))
                regs.append((peak_freq_addr(c), freq, 0xFFFFF))
            else:
                regs.append((peak_bin_addr(c), 0, 0x80000000))
        for k, notch in enumerate(self.bank):
            ctrl = (int(cfg.enable[k]) | (int(cfg.fixed[k]) << 1) | (int(cfg.adapt[k]) << 2) |
                    (cfg.mu[k] << 8))
            regs.append((notch_ctrl_addr(k), ctrl, 0x1F07))
            if notch.active:
                wi, wq = notch.amp
                regs.append((notch_freq_addr(k), notch.freq, 0xFFFFF))
                regs.append((notch_amp_addr(k), ((wq & 0xFFFF) << 16) | (wi & 0xFFFF), 0xFFFFFFFF))
            regs.append((notch_state_addr(k), int(notch.active), 0x1))
        return regs
