#!/usr/bin/env python3
"""Self-checks of the nbis reference model"""

import math
import os
import re
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nbis_model as nm  # noqa: E402

# a run of the strong-tone probe that release 1.7's loop loses at step 6
# (make strong-probe)
STRONG_LOST_SEED = 31

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = []

# update offset and tap rotation as the specification gives them
D = 4
ROTATION = 16


def check(function):
    CHECKS.append(function)
    return function


def tone_stim(words, bins, amplitude, seed=1, noise=1.0, first_symbol=10, flags=0x21):
    rng = np.random.default_rng(seed)
    n = np.arange(4 * words)
    x = amplitude * np.exp(2j * np.pi * bins / 512 * n + 0.4j)
    x = x + noise * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))
    re_part = np.clip(np.round(x.real), -128, 127).astype(int)
    im_part = np.clip(np.round(x.imag), -128, 127).astype(int)
    stim = []
    for m in range(words):
        lanes = [(int(re_part[4 * m + lane]), int(im_part[4 * m + lane])) for lane in range(4)]
        sym = 2 if m >= first_symbol and (m - first_symbol) % nm.SYMBOL_WORDS == 0 else 0
        stim.append((nm.pack_word(lanes), flags | sym))
    return stim


def lanes_of(words):
    return np.array([[complex(*lane) for lane in nm.unpack_word(word)] for word, *_ in words]).reshape(-1)


# arithmetic

@check
def rounding_shift_and_saturation():
    cases = [((3, 1), 2), ((-3, 1), -1), ((-1, 1), 0), ((1, 1), 1), ((-2, 1), -1), ((5, 0), 5),
             ((32767, 16), 0), ((32768, 16), 1), ((-32768, 16), 0), ((-32769, 16), -1)]
    for (value, shift), expected in cases:
        assert nm.rshr(value, shift) == expected, (value, shift, nm.rshr(value, shift))
    assert nm.sat(200, 8) == 127 and nm.sat(-200, 8) == -128 and nm.sat(5, 8) == 5
    assert nm.csign(0) == 1 and nm.csign(-1) == -1


# oscillator table

@check
def quarter_table_against_formula():
    for j in range(256):
        exact = 511 * math.sin(2 * math.pi * (j + 0.5) / 1024)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, j
        assert nm.QUARTER[j] == math.floor(exact + 0.5), j
    for i in range(1024):
        assert nm.SIN10[i] == -nm.SIN10[(i + 512) % 1024]
        assert nm.COS10[i] == nm.SIN10[(i + 256) % 1024]
        assert abs(nm.SIN10[i]) <= 511
        angle = 2 * math.pi * (i + 0.5) / 1024
        assert abs(nm.SIN10[i] - 511 * math.sin(angle)) <= 0.5
        assert abs(nm.COS10[i] - 511 * math.cos(angle)) <= 0.5


@check
def quarter_table_matches_package():
    path = os.path.join(ROOT, "rtl", "nbis_pkg.sv")
    text = open(path).read()
    body = text[text.index("function automatic logic signed [9:0] quarter_sine"):]
    body = body[:body.index("endfunction")]
    pairs = re.findall(r"8'd\d+: quarter_sine = (-?)10'sd(\d+)", body)
    values = [int(digits) * (-1 if sign else 1) for sign, digits in pairs]
    assert values == nm.QUARTER, "package table differs"


@check
def twiddle_table_against_formula():
    for e in range(256):
        wr, wi = nm.TWIDDLE[e]
        assert abs(wr - 2047 * math.cos(2 * math.pi * e / 512)) <= 0.5
        assert abs(wi + 2047 * math.sin(2 * math.pi * e / 512)) <= 0.5
        assert abs(wr) <= 2047 and abs(wi) <= 2047


# spectrum engine

@check
def fft_against_numpy():
    worst = 0.0
    for seed in range(6):
        rng = np.random.default_rng(seed)
        x = rng.integers(-128, 128, 512) + 1j * rng.integers(-128, 128, 512)
        re_part, im_part = nm.fft512([8 * int(v.real) for v in x], [8 * int(v.imag) for v in x])
        reference = np.fft.fft(8 * x) / 512
        error = np.max(np.abs(np.array(re_part) + 1j * np.array(im_part) - reference))
        worst = max(worst, error)
    print("    worst FFT error %.2f LSB" % worst)
    assert worst < 6.0


@check
def fft_of_a_bin_centred_tone():
    n = np.arange(512)
    x = np.round(100 * np.exp(2j * np.pi * 37 * n / 512))
    re_part, im_part = nm.fft512([8 * int(v.real) for v in x], [8 * int(v.imag) for v in x])
    magnitude = np.abs(np.array(re_part) + 1j * np.array(im_part))
    assert int(np.argmax(magnitude)) == 37
    assert abs(magnitude[37] - 800) < 4
    assert np.max(np.delete(magnitude, 37)) < 4


@check
def peak_rules():
    power = [10] * 512
    power[100] = 5000
    power[101] = 5000
    power[103] = 4000
    power[104] = 3000
    power[300] = 9000
    picks = nm.peak_search(power, 1000, [], 3)
    assert [k for k, _, _ in picks] == [300, 101, 103], picks
    picks = nm.peak_search(power, 1000, [nm.bin_of(300 * 2048 + 900)], 3)
    assert [k for k, _, _ in picks] == [101, 103], picks
    assert nm.bin_of(2048 * 5 + 1023) == 5 and nm.bin_of(2048 * 5 + 1024) == 6
    assert nm.bin_of(2048 * 511 + 1024) == 0


@check
def refinement_offsets():
    rng = np.random.default_rng(5)
    for offset in (0.0, 0.25, 0.5, -0.25):
        n = np.arange(2048)
        s = 30 * np.exp(2j * np.pi * (200 + offset) / 512 * n + 0.3j)
        s = s + 0.5 * (rng.standard_normal(2048) + 1j * rng.standard_normal(2048))
        snapshot = [[(int(np.clip(round(s[4 * w + lane].real), -128, 127)),
                      int(np.clip(round(s[4 * w + lane].imag), -128, 127))) for lane in range(4)]
                    for w in range(512)]
        power = nm.power_spectrum(snapshot)
        picks = nm.peak_search(power, 1000, [], 2)
        assert len(picks) == 1, picks
        estimate = picks[0][2] / 2048
        print("    offset %+.2f: refined bin %.3f" % (offset, estimate))
        assert abs(estimate - (200 + offset)) < 0.03


# notch bank

@check
def notch_converges_on_a_tone():
    bins = 123.4
    stim = tone_stim(40 * nm.SYMBOL_WORDS, bins, 30, seed=2)
    config = [(nm.notch_ctrl_addr(0), 1 | 4 | (9 << 8)), (nm.notch_freq_addr(0), int(round(bins * 2048)))]
    result = nm.NbisModel().run(config, stim)
    start = 30 * nm.SYMBOL_WORDS
    x = lanes_of(stim[start:])
    y = lanes_of(result.smp[start:])
    reference = np.exp(-2j * np.pi * bins / 512 * np.arange(4 * start, 4 * len(stim)))
    gain = 10 * math.log10(abs(np.sum(x * reference)) ** 2 / abs(np.sum(y * reference)) ** 2)
    print("    suppression %.1f dB" % gain)
    assert gain > 25


@check
def frequency_loop_pulls_in():
    bins = 77.3
    stim = tone_stim(60 * nm.SYMBOL_WORDS, bins, 30, seed=3)
    start_freq = int(round(bins * 2048)) + 300
    config = [(nm.ADDR_LOOP, 0x100 | 4), (nm.notch_ctrl_addr(0), 1 | 4 | (9 << 8)),
              (nm.notch_freq_addr(0), start_freq)]
    result = nm.NbisModel().run(config, stim)
    final = result.symbols[-1][2][0][1]
    print("    frequency error from %d to %d units" % (300, final - round(bins * 2048)))
    assert abs(final - bins * 2048) < 100


@check
def loop_holds_a_28_lsb_tone_at_mu_9_step_6_from_release_1_6():
    bins = 211 * 512 / 508
    stim = tone_stim(120 * nm.SYMBOL_WORDS, bins, 28, seed=3, noise=0.0)
    config = [(nm.ADDR_LOOP, 0x100 | 6), (nm.notch_ctrl_addr(0), 1 | 4 | (9 << 8)),
              (nm.notch_freq_addr(0), int(round(bins * 2048)) + 900)]
    for rules in nm.RULES:
        freqs = [states[0][1] for _, _, states in nm.NbisModel(rules=rules).run(config, stim).symbols]
        steps = [i for i in range(1, len(freqs)) if freqs[i] != freqs[i - 1]]
        gaps = [b - a for a, b in zip(steps, steps[1:])]
        tail = [abs(f - bins * 2048) for f in freqs[60:]]
        print("    rules %s: %d steps, closest spacing %d symbol words, largest offset after symbol 60 %.1f"
              % (rules, len(steps), min(gaps), max(tail)))
        if rules in ("1.6", "1.7"):
            assert min(gaps) >= 3, gaps
        if rules != "1.4":
            assert max(tail) <= 1.1 * 64, max(tail)
        else:
            assert min(gaps) == 1, gaps


@check
def loop_waits_only_at_mu_7_to_9_and_steps_from_4_from_release_1_7():
    bins = 100 * 512 / 508
    stim = tone_stim(120 * nm.SYMBOL_WORDS, bins, 28, seed=3, noise=0.0)
    for mu, step in ((12, 4), (9, 3), (6, 6), (8, 5)):
        config = [(nm.ADDR_LOOP, 0x100 | step), (nm.notch_ctrl_addr(0), 1 | 4 | (mu << 8)),
                  (nm.notch_freq_addr(0), int(round(bins * 2048)) + 900)]
        freqs = {}
        for rules in nm.RULES:
            freqs[rules] = [states[0][1] for _, _, states in nm.NbisModel(rules=rules).run(config, stim).symbols]
        steps = [i for i in range(1, len(freqs["1.7"])) if freqs["1.7"][i] != freqs["1.7"][i - 1]]
        gaps = [b - a for a, b in zip(steps, steps[1:])]
        waits = 7 <= mu <= 9 and step >= 4
        print("    mu %d, step %d: %d steps, closest spacing %d symbol words, %s"
              % (mu, step, len(steps), min(gaps), "as release 1.6's" if waits else "as release 1.4's"))
        assert freqs["1.7"] == freqs["1.6" if waits else "1.4"]
        assert min(gaps) == (3 if waits else 1), gaps
        if not waits:
            assert freqs["1.8"] == freqs["1.4"]
        elif mu != 9:
            assert freqs["1.8"] == freqs["1.7"]


@check
def loop_waits_only_near_the_tone_from_release_1_8():
    import probe_strong as ps
    # a strong tone at mu 9, step 6, from 900 LSBs above: release 1.7's loop
    # leaves seed SEED's run at the symbol-rate alias, release 1.8's pulls in
    results = {}
    for rules in ("1.4", "1.7", "1.8"):
        job, pulled, settled, last = ps.trace((rules, "rated", 6, STRONG_LOST_SEED, ps.AMPLITUDE))
        results[rules] = (pulled, settled)
        print("    rules %s: %s, %.1f LSBs at most after symbol %d"
              % (rules, "never within 192 LSBs" if pulled is None else "within 192 LSBs by symbol %d" % pulled,
                 settled, ps.SETTLED))
    assert results["1.7"][0] is None
    assert results["1.8"][0] is not None and results["1.8"][1] <= 3 * 64
    assert results["1.4"][0] is not None


@check
def frequency_written_to_a_disabled_notch_is_kept_from_release_1_6():
    stim = tone_stim(12 * nm.SYMBOL_WORDS, 40.2, 0, noise=0.0)
    first = 10
    for rules in nm.RULES:
        # case a: written while disabled, then enabled two symbols later
        writes = [(first + 10, nm.notch_ctrl_addr(0), 0x604), (first + 10, nm.notch_freq_addr(0), 300000),
                  (first + 2 * nm.SYMBOL_WORDS + 10, nm.notch_ctrl_addr(0), 0x605)]
        model = nm.NbisModel(rules=rules)
        regs = dict((addr, data) for addr, data, _ in model.run([], stim, writes).regs)
        print("    rules %s, case a: NOTCH_STATE %d, NOTCH_FREQ %d" % (
            rules, regs[nm.notch_state_addr(0)], regs[nm.notch_freq_addr(0)]))
        if rules != "1.4":
            assert regs[nm.notch_state_addr(0)] == 1 and regs[nm.notch_freq_addr(0)] == 300000
            assert not model.ambiguous, model.ambiguous
        # case b: active at 100000, disabled and written at one symbol word, enabled again
        config = [(nm.notch_ctrl_addr(0), 0x605), (nm.notch_freq_addr(0), 100000)]
        writes = [(first + 2 * nm.SYMBOL_WORDS + 10, nm.notch_ctrl_addr(0), 0x604),
                  (first + 2 * nm.SYMBOL_WORDS + 10, nm.notch_freq_addr(0), 200000),
                  (first + 4 * nm.SYMBOL_WORDS + 10, nm.notch_ctrl_addr(0), 0x605)]
        regs = dict((addr, data) for addr, data, _ in nm.NbisModel(rules=rules).run(config, stim, writes).regs)
        print("    rules %s, case b: NOTCH_STATE %d, NOTCH_FREQ %d" % (
            rules, regs[nm.notch_state_addr(0)], regs[nm.notch_freq_addr(0)]))
        if rules != "1.4":
            assert regs[nm.notch_state_addr(0)] == 1 and regs[nm.notch_freq_addr(0)] == 200000
        else:
            assert regs[nm.notch_freq_addr(0)] == 100000


def zero_stim(words, first_symbol=10, flags=0x21):
    return [(0, flags | (2 if m >= first_symbol and (m - first_symbol) % nm.SYMBOL_WORDS == 0 else 0))
            for m in range(words)]


def symbol_at(index):
    return 10 + index * nm.SYMBOL_WORDS


def nonzero_words(result):
    return [m for m, (word, _, _) in enumerate(result.smp) if word != 0]


@check
def amplitude_write_acts_at_word_s_plus_d():
    words = 8 * nm.SYMBOL_WORDS
    config = [(nm.notch_ctrl_addr(0), 1 | 2), (nm.notch_freq_addr(0), 70000)]
    writes = [(symbol_at(3) + 50, nm.notch_amp_addr(0), 40 * 128)]
    result = nm.NbisModel(timing=nm.Timing(land=0)).run(config, zero_stim(words), writes)
    changed = nonzero_words(result)
    assert changed and changed[0] == symbol_at(4) + D, changed[:3]


@check
def load_acts_four_words_after_its_symbol_word():
    words = 8 * nm.SYMBOL_WORDS
    config = [(nm.notch_ctrl_addr(0), 1 | 2), (nm.notch_freq_addr(0), 70000)]
    writes = [(symbol_at(1) + 30, nm.notch_amp_addr(0), 40 * 128),
              (symbol_at(3) + 30, nm.notch_freq_addr(0), 90000)]
    result = nm.NbisModel(timing=nm.Timing(land=0)).run(config, zero_stim(words), writes)
    changed = nonzero_words(result)
    load = symbol_at(4)
    assert changed[0] == symbol_at(2) + D and changed[-1] == load + D - 1, (changed[0], changed[-1])
    assert ("notch 0 loads 15f90" in dict(result.notes).get(load, "")), result.notes


@check
def amplitude_write_meeting_a_load_is_lost():
    words = 4 * nm.SYMBOL_WORDS
    config = [(nm.notch_ctrl_addr(0), 1 | 2), (nm.notch_freq_addr(0), 70000),
              (nm.notch_amp_addr(0), 40 * 128)]
    result = nm.NbisModel().run(config, zero_stim(words))
    assert not nonzero_words(result)
    amp = dict((addr, data) for addr, data, _ in result.regs)[nm.notch_amp_addr(0)]
    assert amp == 0, hex(amp)


@check
def unchanged_load_keeps_the_notch():
    words = 8 * nm.SYMBOL_WORDS
    config = [(nm.notch_ctrl_addr(0), 1 | 2), (nm.notch_freq_addr(0), 70000)]
    writes = [(symbol_at(1) + 30, nm.notch_amp_addr(0), 40 * 128),
              (symbol_at(3) + 30, nm.notch_freq_addr(0), 70000),
              (symbol_at(4) + 30, nm.notch_ctrl_addr(0), 1)]
    result = nm.NbisModel(timing=nm.Timing(land=0)).run(config, zero_stim(words), writes)
    changed = nonzero_words(result)
    assert changed[0] == symbol_at(2) + D and changed[-1] == len(result.smp) - 1
    assert not any("loads" in text for cycle, text in result.notes if cycle > symbol_at(0))


@check
def reenabling_restarts_at_the_held_frequency():
    words = 10 * nm.SYMBOL_WORDS
    config = [(nm.notch_ctrl_addr(0), 1 | 2), (nm.notch_freq_addr(0), 70000)]
    writes = [(symbol_at(1) + 30, nm.notch_amp_addr(0), 40 * 128),
              (symbol_at(3) + 30, nm.notch_ctrl_addr(0), 2),
              (symbol_at(5) + 30, nm.notch_ctrl_addr(0), 1 | 2)]
    result = nm.NbisModel(timing=nm.Timing(land=0)).run(config, zero_stim(words), writes)
    changed = nonzero_words(result)
    assert changed[-1] == symbol_at(4) + D - 1, changed[-1]
    loads = [(cycle, text) for cycle, text in result.notes if "loads" in text]
    assert loads[-2:] == [(symbol_at(4), "notch 0 loads off"), (symbol_at(6), "notch 0 loads 11170")], loads
    regs = dict((addr, data) for addr, data, _ in result.regs)
    assert regs[nm.notch_freq_addr(0)] == 70000 and regs[nm.notch_amp_addr(0)] == 0
    assert regs[nm.notch_state_addr(0)] == 1


@check
def first_update_after_a_load_is_skipped():
    bins = 123.4
    stim = tone_stim(6 * nm.SYMBOL_WORDS, bins, 30, seed=2)
    config = [(nm.notch_ctrl_addr(0), 1 | 4 | (9 << 8)), (nm.notch_freq_addr(0), int(round(bins * 2048)))]
    result = nm.NbisModel().run(config, stim)
    amps = [states[0][2] for _, _, states in result.symbols]
    assert amps[0] == (0, 0) and amps[1] == (0, 0) and amps[2] != (0, 0), amps[:3]


@check
def error_sum_saturates_at_24_bits():
    notch = nm.Notch()
    notch.err_i = (1 << 23) - 10
    assert nm.sat(notch.err_i + 4088, 24) == (1 << 23) - 1


# CIR and regeneration

def packet_stim(words, acq, sfd, seed=4, ready=None):
    stim = tone_stim(words, 40.2, 20, seed=seed)
    out = []
    for m, (word, flags) in enumerate(stim):
        if acq[0] <= m < acq[1]:
            flags |= 0x08
        if sfd[0] <= m < sfd[1]:
            flags |= 0x10
        if ready is not None and not ready(m):
            flags &= ~0x20
        out.append((word, flags))
    return out


@check
def regeneration_without_notch_is_the_rotated_window():
    words = 14 * nm.SYMBOL_WORDS
    stim = packet_stim(words, (30, 2000), (10 + 8 * nm.SYMBOL_WORDS + 40, 2000))
    result = nm.NbisModel().run([(nm.ADDR_CIR_SYMBOLS, 7)], stim)
    assert len(result.taps) == nm.TAPS and result.taps[-1][0] == 1
    assert sum(last for last, _ in result.taps) == 1
    x = [nm.unpack_word(word) for word, _ in stim]
    start = 10 + nm.SYMBOL_WORDS
    for b in (0, 1, 15, 16, 17, 300, 507):
        n = (b + nm.TAPS - ROTATION) % nm.TAPS
        total_i = sum(x[start + p * nm.SYMBOL_WORDS + D + n // 4][n % 4][0] for p in range(8))
        total_q = sum(x[start + p * nm.SYMBOL_WORDS + D + n // 4][n % 4][1] for p in range(8))
        data = result.taps[b][1]
        assert (nm.signed(data, 16), nm.signed(data >> 16, 16)) == (total_i, total_q), b


@check
def residue_removes_the_converging_notch():
    words = 40 * nm.SYMBOL_WORDS
    stim = packet_stim(words, (30, 5000), (10 + 32 * nm.SYMBOL_WORDS + 40, 5000), seed=6)
    config = [(nm.ADDR_CIR_SYMBOLS, 31), (nm.notch_ctrl_addr(0), 1 | 4 | (11 << 8)),
              (nm.notch_freq_addr(0), int(round(40.2 * 2048)))]
    result = nm.NbisModel().run(config, stim)
    stream = result.streams[0]
    n = (np.arange(nm.TAPS) + nm.TAPS - 4 * nm.D) % nm.TAPS
    reference = np.exp(-2j * np.pi * stream["freqs"][0] / 2 ** 20 * n)
    raw = np.array([complex(i, q) for i, q in stream["raw"]])
    beats = np.array([complex(nm.signed(b, 16), nm.signed(b >> 16, 16)) for b in stream["beats"]])
    before = abs(np.sum(raw * reference)) / nm.TAPS
    after = abs(np.sum(beats * reference)) / nm.TAPS
    print("    tone in the window %.1f LSB before the subtraction, %.1f after" % (before, after))
    assert after < before / 4


@check
def overrun_ends_with_the_held_beat():
    words = 30 * nm.SYMBOL_WORDS
    end = 10 + 9 * nm.SYMBOL_WORDS + nm.D
    pulses = set(end + nm.SETTLE + 134 + 4 * i for i in range(50))

    def ready(m):
        return m in pulses or m > 10 + 20 * nm.SYMBOL_WORDS

    stim = packet_stim(words, (30, 10 + 9 * nm.SYMBOL_WORDS), (10 + 8 * nm.SYMBOL_WORDS + 40, 2000),
                       ready=ready)
    stim = [(word, flags | (0x08 if 10 + 16 * nm.SYMBOL_WORDS + 20 <= m < words else 0))
            for m, (word, flags) in enumerate(stim)]
    result = nm.NbisModel().run([(nm.ADDR_CIR_SYMBOLS, 7)], stim)
    lasts = [i for i, (last, _) in enumerate(result.taps) if last]
    assert lasts and lasts[0] == 50 + nm.STALL_WAITING - 1, lasts
    status = dict((addr, data) for addr, data, _ in result.regs)[nm.ADDR_STATUS]
    assert status & 8


@check
def loads_wait_for_an_idle_cir():
    words = 22 * nm.SYMBOL_WORDS
    stim = packet_stim(words, (30, 2000), (10 + 8 * nm.SYMBOL_WORDS + 40, 2000))
    config = [(nm.ADDR_CIR_SYMBOLS, 7), (nm.notch_ctrl_addr(0), 1 | 4 | (9 << 8))]
    writes = [(10 + 3 * nm.SYMBOL_WORDS + 30, nm.notch_freq_addr(0), 82330)]
    result = nm.NbisModel().run(config, stim, writes)
    loads = [cycle for cycle, text in result.notes if text.startswith("notch 0 loads")]
    stream = result.streams[0]
    regen_end = stream["start"] + nm.EARLY.regen + nm.TAPS
    assert loads and loads[0] > regen_end and loads[0] - regen_end < nm.SYMBOL_WORDS, (loads, regen_end)


@check
def regeneration_starts_after_the_residue():
    words = 18 * nm.SYMBOL_WORDS
    stim = packet_stim(words, (30, 2000), (10 + 8 * nm.SYMBOL_WORDS + 40, 2000))
    result = nm.NbisModel().run([(nm.ADDR_CIR_SYMBOLS, 7)], stim)
    stream = result.streams[0]
    last_period = 10 + 8 * nm.SYMBOL_WORDS
    assert stream["res_done"] == last_period + 131, stream["res_done"]
    assert nm.SETTLE == 32
    assert stream["start"] == stream["res_done"] + nm.SETTLE


@check
def load_at_the_acquisition_symbol_word_acts():
    words = 14 * nm.SYMBOL_WORDS
    stim = packet_stim(words, (30, 2000), (10 + 8 * nm.SYMBOL_WORDS + 40, 2000))
    config = [(nm.ADDR_CIR_SYMBOLS, 7), (nm.notch_ctrl_addr(0), 1 | 2 | 4 | (9 << 8)),
              (nm.notch_freq_addr(0), int(round(40.2 * 2048)))]
    result = nm.NbisModel().run(config, stim, [(10 + 40, nm.notch_freq_addr(0), 90000)])
    notes = [(cycle, text) for cycle, text in result.notes if cycle > 20]
    assert notes[:2] == [(10 + nm.SYMBOL_WORDS, "notch 0 loads 15f90"),
                         (10 + nm.SYMBOL_WORDS, "accumulation starts")], notes[:2]


@check
def residue_of_a_toneless_window_is_its_own_projection():
    import gen_cases as gc
    periods = 32
    stream = gc.Stream(gc.symbol_word(periods + 8), seed=21)
    stream.symbols()
    stream.preamble(12)
    stream.noise(1.5)
    stream.level(gc.ACQ, gc.symbol_word(0) + 20, gc.symbol_word(periods + 2))
    stream.level(gc.SFD, gc.symbol_word(periods) + 40, gc.symbol_word(periods + 2))
    freq = gc.freq_word(40.2)
    config = [(nm.ADDR_CIR_SYMBOLS, periods - 1),
              (nm.notch_ctrl_addr(0), gc.notch_ctrl(enable=True, fixed=True, adapt=True, mu=11)),
              (nm.notch_freq_addr(0), freq)]
    result = nm.NbisModel().run(config, stream.stim())
    data = result.streams[0]
    n = (np.arange(nm.TAPS) + nm.TAPS - 4 * nm.D) % nm.TAPS
    raw = np.array([complex(i, q) for i, q in data["raw"]])
    beats = np.array([complex(nm.signed(b, 16), nm.signed(b >> 16, 16)) for b in data["beats"]])
    taps = np.array([complex(*nm.phasor(t * freq)) for t in range(nm.TAPS)])[n]
    removed = raw - beats
    own = np.sum(raw * np.conj(taps)) / np.sum(np.abs(taps) ** 2) * taps
    peak = np.max(np.abs(raw))
    print("    largest change %.2f LSB, the window's own content at the notch %.2f LSB, peak tap %.0f LSB"
          % (np.max(np.abs(removed)), np.max(np.abs(own)), peak))
    assert np.max(np.abs(removed - own)) < 2.5


@check
def lane_rotation_matches_all_lanes_on_whole_groups_of_four():
    import gen_cases as gc
    freq = gc.freq_word(131.7)

    def residue(periods):
        stream = gc.Stream(gc.symbol_word(periods + 8), seed=23)
        stream.symbols()
        stream.preamble(40)
        stream.level(gc.ACQ, gc.symbol_word(0) + 20, gc.symbol_word(periods + 2))
        stream.level(gc.SFD, gc.symbol_word(periods) + 40, gc.symbol_word(periods + 2))
        config = [(nm.ADDR_CIR_SYMBOLS, periods - 1),
                  (nm.notch_ctrl_addr(0), gc.notch_ctrl(enable=True, fixed=True, adapt=False)),
                  (nm.notch_freq_addr(0), freq)]
        data = nm.NbisModel().run(config, stream.stim()).streams[0]
        raw = np.array([complex(i, q) for i, q in data["raw"]])
        n = (np.arange(nm.TAPS) + nm.TAPS - 4 * nm.D) % nm.TAPS
        taps = np.array([complex(*nm.phasor(t * freq)) for t in range(nm.TAPS)])[n]
        exact = 2 ** 16 * np.sum(raw * np.conj(taps)) / (nm.TAPS * 511.0 ** 2)
        return complex(*data["residue"][0]), exact

    for periods in (4, 8, 1, 2, 3, 5):
        rotated, exact = residue(periods)
        print("    %d periods: C from one lane a period %s, from all lanes %s, ratio %.3f"
              % (periods, "(%.0f, %.0f)" % (rotated.real, rotated.imag),
                 "(%.0f, %.0f)" % (exact.real, exact.imag), abs(rotated) / abs(exact)))
        # the scale 2^-9 takes 98.6% of the exact residue
        if periods % 4 == 0:
            assert abs(rotated - exact * 0.986) <= 0.01 * abs(exact) + 8, (periods, rotated, exact)

@check
def count_flag_follows_the_low_count_bits_from_release_1_3():
    stim = tone_stim(4 * nm.SYMBOL_WORDS, 40.2, 20)
    for count in (0, 1, 2, 3, 60, 63, 0x3FD, 0x3FF):
        for release in ("1.0", "1.1", "1.3"):
            config = [(nm.ADDR_CIR_SYMBOLS, count), (nm.ADDR_IRQ_ENABLE, 0xFFFFFFFF),
                      (nm.ADDR_STATUS, nm.STATUS_COUNT_UNALIGNED)]
            regs = dict((addr, (data, mask)) for addr, data, mask in
                        nm.NbisModel(release=release).run(config, stim, tail=10).regs)
            status, status_mask = regs[nm.ADDR_STATUS]
            enable, _ = regs[nm.ADDR_IRQ_ENABLE]
            flag = release == "1.3" and count & 3 != 3
            assert bool(status & nm.STATUS_COUNT_UNALIGNED) == flag, (release, count, status)
            assert bool(status_mask & nm.STATUS_COUNT_UNALIGNED) == (release == "1.3"), (release, status_mask)
            assert status & 0x7F == 0x10, (release, count, status)
            assert not enable & nm.STATUS_COUNT_UNALIGNED, (release, enable)


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        name = function.__name__.replace("_", " ")
        print("test_model: %s" % name, flush=True)
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print("test_model: FAILED %s" % name)
            traceback.print_exc(limit=2)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
