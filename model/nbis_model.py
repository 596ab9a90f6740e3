"""Bit-exact port model of nbis"""

import math

VERSION = "2.0"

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

# STATUS and IRQ_ENABLE bits by release, cir_saturated (bit 6) from release 1.1
# and cir_count_unaligned (bit 7, no enable) from release 1.3
STATUS_SATURATED = 0x40
STATUS_COUNT_UNALIGNED = 0x80
STATUS_MASK = {"1.0": 0x3F, "1.1": 0x7F, "1.3": 0xFF}
IRQ_ENABLE_MASK = {"1.0": 0xA, "1.1": 0x4A, "1.3": 0x4A}
RELEASE = "1.1"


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

    def __init__(self, land=4, regen=7, busy=1):
        # AHB write to its landing in the core
        self.land = land
        # regeneration start to the first beat offered
        self.regen = regen
        # last beat taken to the last busy cycle of the CIR
        self.busy = busy


EARLY = Timing(land=2, regen=2, busy=1)
MIDDLE = Timing(land=24, regen=7, busy=2)
LATE = Timing(land=64, regen=40, busy=8)

# ready must be low this long before an abandon, so that the beat count is exact
ABANDON_QUIET = 16
SETTLE = 32
# residue scaling: a period's projection drops 11 bits, and 2^-9 is 1.4% below
# 2^27 / (508 * 511^3), which saves a constant multiplier
PERIOD_SHIFT = 11
RESIDUE_GAIN = 1
RESIDUE_SHIFT = 9
LOAD_DELAY = 4
LOOP_TURN_CYCLES = 18

# Cycles by which a written or adapted amplitude applies after loads and
# frequency steps: 0 in the rated grade, 1 in the 137.28 MHz speed grade,
# whose update takes 6 cycles instead of 5
AMP_LATE = {"rated": 0, "137mhz": 1}

# Rules of the notch bank by release of the RTL. From release 1.6 a frequency
# written to a disabled notch is kept and restarts it when it is enabled, and a
# step of the frequency loop clears the count of updates, so that the next
# turn is measured between two updates made after the step. From release 1.7
# a step clears the count only at mu 7 to 9 and steps of 2^4 or more, and from
# release 1.8 there, at mu 9 and steps of 2^4 to 2^7, only when the turn that
# it stepped on was under an eighth of a circle: the dot product of the two
# updates above the turn's magnitude.
RULES = ("1.4", "1.6", "1.7", "1.8")
FRESH_TURN_MU = (7, 9)
FRESH_TURN_STEP = 4
# from release 1.8 a step at this mu and steps below 2^8 waits only near the tone
NEAR_TURN_MU = 9
NEAR_TURN_STEPS = 8
# beats that wait during a long stall: two in the skid buffer and five in the
# regenerator's pipeline, the newest of them held back
STALL_WAITING = 7


def residue_of(projection):
    """C of one notch from its projection X."""
    xi, xq = projection
    return (sat(rshr(RESIDUE_GAIN * xi, RESIDUE_SHIFT), 24), sat(rshr(RESIDUE_GAIN * xq, RESIDUE_SHIFT), 24))


def regenerate(window, residue, freqs, actives):
    """Beats of a window in symbol order, each tap less the residue of every active notch."""
    beats = []
    for b in range(TAPS):
        n = (b + TAPS - 4 * D) % TAPS
        value_i, value_q = window[n]
        for k, active in enumerate(actives):
            if not active:
                continue
            ci, cq = residue[k]
            qc, qs = phasor(n * freqs[k])
            value_i -= rshr(ci * qc - cq * qs, 16)
            value_q -= rshr(ci * qs + cq * qc, 16)
        value_i = sat(value_i, 16)
        value_q = sat(value_q, 16)
        beats.append(((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF))
    return beats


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
        # control state, changed at the symbol word of a load
        self.enabled = False
        self.fixed = False
        self.has_freq = False
        self.freq = 0
        # cancelling state, changed from word S + 4
        self.live = False
        self.nco_freq = 0
        self.phase = 0
        self.amp = (0, 0)
        self.err_i = 0
        self.err_q = 0
        self.mask_until = -1
        self.fresh = False
        self.history = []
        self.last_update = None
        self.amp_write = None
        self.freq_write = None
        self.change_at = None
        self.change = None
        self.amp_change_at = None
        self.amp_change = None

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
        self.period_sum = [[0, 0] for _ in range(notches)]
        self.period_phasor = [(0, 0)] * notches
        self.projection = [[0, 0] for _ in range(notches)]
        self.residue = None
        self.freqs = None
        self.actives = None
        self.res_done = None
        self.res_ready = None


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
    def __init__(self, notches=1, timing=EARLY, release=RELEASE, grade="rated", rules="1.4"):
        if not 1 <= notches <= 3:
            raise ValueError("NOTCHES must be 1 to 3")
        if release not in STATUS_MASK:
            raise ValueError("unknown release %s" % release)
        if grade not in AMP_LATE:
            raise ValueError("unknown grade %s" % grade)
        if rules not in RULES:
            raise ValueError("unknown rules %s" % rules)
        self.mended = rules != "1.4"
        self.rules = rules
        self.notches = notches
        self.timing = timing
        self.release = release
        self.amp_late = AMP_LATE[grade]

    def fresh_turn(self, mu, step, turn, dot):
        """Whether a loop step on a turn and dot product clears the count of updates."""
        if self.rules == "1.6":
            return True
        if self.rules in ("1.7", "1.8"):
            ranged = FRESH_TURN_MU[0] <= mu <= FRESH_TURN_MU[1] and step >= FRESH_TURN_STEP
            return ranged and (self.rules == "1.7" or dot > abs(turn) or mu != NEAR_TURN_MU
                               or step >= NEAR_TURN_STEPS)
        return False

    # register writes at the core

    def land(self, cycle, addr, data):
        cfg = self.cfg
        if addr == ADDR_CTRL:
            cfg.hunt_start = bool(data & 1)
            cfg.auto_pick = bool(data & 2)
        elif addr == ADDR_COMMAND:
            if data & 1:
                self.start_spectrum(cycle + EVENT_DELAY, cycle)
        elif addr == ADDR_STATUS:
            if data & 2:
                self.done_flag = False
            if data & 8:
                self.overrun_flag = False
            if data & STATUS_SATURATED:
                self.saturated_flag = False
        elif addr == ADDR_IRQ_ENABLE:
            cfg.irq_enable = data & IRQ_ENABLE_MASK[self.release]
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

    def start_spectrum(self, earliest, cycle):
        spec = self.spectrum
        if spec is None:
            self.spectrum = {"earliest": earliest, "started": cycle, "s0": None, "snapshot": [],
                             "power": None, "fixed_early": None}
        elif spec["started"] == cycle and spec["s0"] is None:
            # a hunt and a command in one cycle take the hunt timing
            spec["earliest"] = min(spec["earliest"], earliest)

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
                                    "power": spec["power"], "threshold": threshold,
                                    "fixed_bins": fixed_bins})
        self.spectrum = None

    # CIR accumulator and regenerator

    def cir_idle(self, symbol):
        if self.accum is not None and self.accum.start < symbol:
            return False
        if self.waiting is not None or self.pending is not None:
            return False
        if self.regen is not None and self.regen.busy_until >= symbol:
            return False
        if self.abort_until >= symbol:
            return False
        return True

    def regen_running(self, cycle):
        return self.regen is not None and self.regen.sent is None and self.regen.times[-1] >= cycle

    def ready(self, cycle):
        if cycle < len(self.stim_ready):
            return self.stim_ready[cycle]
        return True

    def takes(self, first, count):
        times = []
        take = first
        for _ in range(count):
            while not self.ready(take):
                take += 1
            times.append(take)
            take += 1
        return times

    def start_regen(self, accum, cycle):
        beats = regenerate(accum.window, accum.residue, accum.freqs, accum.actives)
        times = self.takes(cycle + self.timing.regen, TAPS)
        self.finish_regen()
        self.regen = Regeneration(beats, times, self.timing)
        self.regen.start = cycle
        raw = [accum.window[(b + TAPS - 4 * D) % TAPS] for b in range(TAPS)]
        self.result.streams.append({"raw": [tuple(tap) for tap in raw], "beats": beats,
                                    "residue": accum.residue, "freqs": accum.freqs,
                                    "actives": accum.actives, "start": cycle, "res_done": accum.res_done,
                                    "projection": [tuple(x) for x in accum.projection]})
        self.result.notes.append((cycle, "regeneration starts"))

    def finish_regen(self):
        regen = self.regen
        if regen is None or regen.sent is not None:
            return
        regen.sent = [(1 if b == TAPS - 1 else 0, beat) for b, beat in enumerate(regen.beats)]
        self.result.taps.extend(regen.sent)

    def check_abandon(self, cycle):
        """Period 1 of a new accumulation starts at cycle and needs port A."""
        regen = self.regen
        if not self.regen_running(cycle):
            return
        if cycle - regen.start < ABANDON_QUIET + 8:
            self.note(cycle, "abandon right after the regeneration start")
        window = range(cycle - ABANDON_QUIET, cycle + 3)
        if any(self.ready(c) for c in window):
            self.note(cycle, "cor_tap_ready high around an abandon")
        taken = sum(1 for time in regen.times if time < cycle)
        count = taken + STALL_WAITING
        if TAPS - 8 <= count <= TAPS + 8:
            self.note(cycle, "abandon near the last tap read")
        if count >= TAPS:
            self.result.notes.append((cycle, "abandon after the last tap read, no effect"))
            return
        regen.sent = [(1 if b == count - 1 else 0, regen.beats[b]) for b in range(count)]
        self.result.taps.extend(regen.sent)
        rest = self.takes(cycle, count - taken)
        regen.times = regen.times[:taken] + rest
        regen.busy_until = rest[-1] + self.timing.busy
        self.overrun_flag = True
        self.result.notes.append((cycle, "regeneration abandoned after %d beats" % count))

    def end_accumulation(self, accum, cycle):
        accum.residue = []
        accum.freqs = [notch.freq for notch in self.bank]
        accum.actives = [notch.active for notch in self.bank]
        for k in range(self.notches):
            accum.residue.append(residue_of(accum.projection[k]) if accum.actives[k] else (0, 0))
        accum.res_done = cycle
        accum.res_ready = cycle + SETTLE
        self.accum = None
        self.result.notes.append((cycle, "accumulation ends after %d periods" % accum.started))
        if accum.stop:
            self.pending = accum
            self.pending_start = accum.res_ready
        else:
            self.waiting = accum

    def launch(self, cycle):
        if self.pending is None or cycle < self.pending_start:
            return
        if self.regen is not None and self.regen.sent is None and self.regen.busy_until + 2 > cycle:
            return
        accum = self.pending
        self.pending = None
        self.start_regen(accum, cycle)

    # receiver events

    def event(self, kind, cycle):
        if kind == "hunt":
            if self.cfg.hunt_start:
                self.start_spectrum(cycle, cycle)
            self.acq_armed = None
            if self.accum is not None or self.waiting is not None:
                self.accum = None
                self.waiting = None
                self.abort_until = cycle
                self.result.notes.append((cycle, "accumulation aborted"))
        elif kind == "acq":
            if self.accum is None and self.pending is None:
                self.acq_armed = cycle
        elif kind == "sfd":
            if self.accum is not None:
                self.accum.stop = True
                if self.accum.current is not None:
                    self.accum.next_start = None
            elif self.waiting is not None:
                if self.acq_armed is not None:
                    self.note(cycle, "cor_sfd meets an armed cor_acq on a waiting window")
                accum = self.waiting
                self.waiting = None
                self.acq_armed = None
                self.pending = accum
                self.pending_start = max(cycle + 3, accum.res_ready)

    # notch loads and updates at a symbol word

    def match_picks(self, picks):
        bank = self.bank
        automatic = [notch.enabled and not notch.fixed for notch in bank]
        used = [False] * len(picks)
        matched = [False] * self.notches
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
            if automatic[k] and not notch.active and unused:
                pick = unused.pop(0)
                notch.freq = pick[2]
                notch.has_freq = True

    def symbol(self, cycle):
        cfg = self.cfg
        idle = self.cir_idle(cycle)
        before = [(notch.active, notch.freq, notch.fixed) for notch in self.bank]

        # decide loads against the state before the symbol word
        if idle:
            for k, notch in enumerate(self.bank):
                notch.enabled = cfg.enable[k]
                notch.fixed = cfg.fixed[k]
                if notch.freq_write is not None:
                    if not notch.enabled and not self.mended:
                        self.note(cycle, "notch %d frequency written while disabled" % k)
                    notch.freq = notch.freq_write
                    notch.has_freq = True
                    notch.freq_write = None
            if self.pending_picks is not None:
                if cfg.auto_pick:
                    self.match_picks(self.pending_picks)
                self.pending_picks = None

        switch = cycle + LOAD_DELAY
        for k, notch in enumerate(self.bank):
            was_active, old_freq, was_fixed = before[k]
            restart = idle and notch.active and (not was_active or notch.freq != old_freq)
            release = idle and was_active and not notch.active
            kept = self.mended and notch.has_freq and not notch.active
            if not restart and not kept and notch.freq != old_freq:
                # the frequency register loads only with a restart, and from
                # release 1.6 also for a notch that holds one but stays disabled
                notch.freq = old_freq
            write = notch.amp_write
            notch.amp_write = None
            update = (was_active and not restart and not release and write is None and not notch.fresh
                      and cfg.adapt[k])
            if restart:
                if write is not None:
                    self.result.notes.append((cycle, "notch %d amplitude write lost to a load" % k))
                notch.change = {"live": True, "freq": notch.freq, "phase": 0, "amp": (0, 0)}
                notch.mask_until = switch
                notch.history = []
                self.result.notes.append((cycle, "notch %d loads %05x" % (k, notch.freq)))
            elif release:
                if write is not None:
                    self.result.notes.append((cycle, "notch %d amplitude write lost to a load" % k))
                notch.change = {"live": False, "amp": (0, 0)}
                notch.mask_until = switch
                notch.history = []
                self.result.notes.append((cycle, "notch %d loads off" % k))
            elif write is not None:
                notch.change = {"amp": write}
                notch.history = []
            elif update:
                wi, wq = notch.amp
                mu = cfg.mu[k]
                new = (sat(wi + rshr(notch.err_i, mu), 16), sat(wq + rshr(notch.err_q, mu), 16))
                notch.change = {"amp": new}
                if cfg.loop_enable and not was_fixed and idle and len(notch.history) == 2:
                    if cycle - notch.last_update < LOOP_TURN_CYCLES + self.amp_late:
                        self.note(cycle, "loop turn not ready")
                    (pi, pq), (ni, nq) = notch.history
                    turn = nq * pi - ni * pq
                    dot = ni * pi + nq * pq
                    if turn > 0:
                        notch.change["freq"] = (notch.freq + (1 << cfg.loop_step)) & PHASE_MASK
                    elif turn < 0:
                        notch.change["freq"] = (notch.freq - (1 << cfg.loop_step)) & PHASE_MASK
                if not idle or ("freq" in notch.change and self.fresh_turn(mu, cfg.loop_step, turn, dot)):
                    notch.history = []
                else:
                    notch.history = (notch.history + [new])[-2:]
                notch.last_update = cycle
            else:
                notch.history = []
            if notch.change is not None and self.amp_late and (write is not None or update) \
                    and not (restart or release):
                # a written or adapted amplitude applies after the frequency step
                notch.amp_change = {"amp": notch.change.pop("amp")}
                notch.amp_change_at = switch + self.amp_late
                if not notch.change:
                    notch.change = None
            if notch.change is not None:
                notch.change_at = switch
                if "freq" in notch.change:
                    notch.freq = notch.change["freq"]
            notch.fresh = restart
            notch.err_i = 0
            notch.err_q = 0

        # spectrum capture and acquisition
        if self.spectrum is not None and self.spectrum["s0"] is None and cycle >= self.spectrum["earliest"]:
            self.spectrum["s0"] = cycle
            self.result.notes.append((cycle, "capture starts"))
        accum = self.accum
        if self.acq_armed is not None and cycle >= self.acq_armed and accum is None and self.pending is None:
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
        states = []
        for notch in self.bank:
            change = notch.change or {}
            live = change.get("live", notch.live)
            amp = (notch.amp_change or change).get("amp", notch.amp)
            states.append((notch.active, notch.freq, amp if live else (0, 0), amp))
        self.result.symbols.append((cycle, idle, states))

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
        self.saturated_flag = False
        self.accum = None
        self.waiting = None
        self.pending = None
        self.pending_start = None
        self.regen = None
        self.abort_until = -1
        self.acq_armed = None
        self.last_sfd = None
        self.ambiguous = []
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
            acting = events.pop(m, ())
            if "hunt" in acting and "acq" in acting:
                self.note(m, "cor_hunt and cor_acq act together")

            if self.spectrum is not None and self.spectrum["s0"] is not None:
                s0 = self.spectrum["s0"]
                if m == s0 + 9000:
                    self.spectrum["fixed_early"] = self.fixed_state()
                if m == s0 + N_SPEC:
                    self.publish(m)

            for kind in acting:
                if kind != "sfd":
                    self.event(kind, m)
            if sym:
                if self.waiting is not None and self.acq_armed is not None and self.sfd_recent(m):
                    self.note(m, "cor_sfd just before an acquisition")
                self.symbol(m)
            if "sfd" in acting:
                self.last_sfd = m
                self.event("sfd", m)

            self.launch(m)
            self.word(m, word if valid else 0, valid, sym, m < length)

        self.finish_regen()
        self.result.regs = self.registers()
        self.result.ambiguous = self.ambiguous
        return self.result

    def sfd_recent(self, m):
        return self.last_sfd is not None and m - 4 <= self.last_sfd < m

    def word(self, m, word, valid, sym, recorded):
        for notch in self.bank:
            if notch.change_at == m:
                change = notch.change
                notch.live = change.get("live", notch.live)
                notch.amp = change.get("amp", notch.amp)
                notch.nco_freq = change.get("freq", notch.nco_freq)
                if "phase" in change:
                    notch.phase = change["phase"]
                notch.change = None
                notch.change_at = None
            if notch.amp_change_at == m:
                notch.amp = notch.amp_change["amp"]
                notch.amp_change = None
                notch.amp_change_at = None

        # start of an accumulated period
        accum = self.accum
        if accum is not None and accum.next_start == m:
            accum.next_start = None
            accum.current = m
            accum.started += 1
            if accum.started == 2:
                self.check_abandon(m)
            for k, notch in enumerate(self.bank):
                accum.period_sum[k] = [0, 0]
                accum.period_phasor[k] = phasor(notch.phase) if notch.live else (0, 0)

        # cancel and correlate
        lanes = unpack_word(word)
        terms = []
        for notch in self.bank:
            if not notch.live:
                continue
            wi, wq = notch.amp
            phase = notch.phase
            freq = notch.nco_freq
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
                if m < notch.mask_until:
                    continue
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
            notch.phase = (notch.phase + 4 * notch.nco_freq) & PHASE_MASK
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

            # project one lane of the notched word, lane i mod 4 in period i, on its phasor
            lane = (accum.started - 1) % 4
            yi, yq = out[lane]
            for notch, lane_p, _ in terms:
                k = self.bank.index(notch)
                pc, ps = lane_p[lane]
                accum.period_sum[k][0] += 4 * (yi * pc + yq * ps)
                accum.period_sum[k][1] += 4 * (yq * pc - yi * ps)
            for lane in range(4):
                tap = accum.window[4 * t + lane]
                si, sq = out[lane]
                if first:
                    tap[0] = si
                    tap[1] = sq
                else:
                    # an add that clips sets cir_saturated, even if the window is aborted later
                    total_i = tap[0] + si
                    total_q = tap[1] + sq
                    tap[0] = sat(total_i, 16)
                    tap[1] = sat(total_q, 16)
                    if tap[0] != total_i or tap[1] != total_q:
                        self.saturated_flag = True
            if t == SYMBOL_WORDS - 1:
                # turn each period's projection by its first phasor and add it up
                for k in range(self.notches):
                    ei = rshr(accum.period_sum[k][0], PERIOD_SHIFT)
                    eq = rshr(accum.period_sum[k][1], PERIOD_SHIFT)
                    pc, ps = accum.period_phasor[k]
                    accum.projection[k][0] += ei * pc - eq * ps
                    accum.projection[k][1] += ei * ps + eq * pc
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
        busy = (self.accum is not None or self.waiting is not None or self.pending is not None)
        status |= 4 if busy else 0
        status |= 8 if self.overrun_flag else 0
        status |= 16
        if self.saturated_flag:
            status |= STATUS_SATURATED
        if self.cfg.cir_symbols & 3 != 3:
            status |= STATUS_COUNT_UNALIGNED
        status &= STATUS_MASK[self.release]
        regs.append((ADDR_ID, 0x4E424953, 0xFFFFFFFF))
        regs.append((ADDR_STATUS, status, STATUS_MASK[self.release]))
        cfg = self.cfg
        regs.append((ADDR_CTRL, int(cfg.hunt_start) | (int(cfg.auto_pick) << 1), 0x3))
        regs.append((ADDR_IRQ_ENABLE, cfg.irq_enable, IRQ_ENABLE_MASK[self.release]))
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
                regs.append((peak_bin_addr(c), 0, 0x800001FF))
                regs.append((peak_power_addr(c), 0, 0x1FFFFFF))
                regs.append((peak_freq_addr(c), 0, 0xFFFFF))
        for k, notch in enumerate(self.bank):
            ctrl = (int(cfg.enable[k]) | (int(cfg.fixed[k]) << 1) | (int(cfg.adapt[k]) << 2) |
                    (cfg.mu[k] << 8))
            regs.append((notch_ctrl_addr(k), ctrl, 0x1F07))
            wi, wq = notch.amp
            regs.append((notch_freq_addr(k), notch.freq, 0xFFFFF))
            regs.append((notch_amp_addr(k), ((wq & 0xFFFF) << 16) | (wi & 0xFFFF), 0xFFFFFFFF))
            regs.append((notch_state_addr(k), int(notch.active), 0x1))
        return regs
