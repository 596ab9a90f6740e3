#!/usr/bin/env python3
"""Test vector generator for the nbis testbench"""

import argparse
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nbis_model as nm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOTCHES = 1
FIRST_SYMBOL = 10

VALID = 0x01
SYM = 0x02
HUNT = 0x04
ACQ = 0x08
SFD = 0x10
READY = 0x20

CTRL_HUNT_START = 1
CTRL_AUTO_PICK = 2
LOOP_ENABLE = 0x100


def notch_ctrl(enable=False, fixed=False, adapt=False, mu=12):
    return int(enable) | (int(fixed) << 1) | (int(adapt) << 2) | (mu << 8)


def amp_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def freq_word(bins):
    return int(round(bins * 2048)) & nm.PHASE_MASK


def symbol_word(index):
    return FIRST_SYMBOL + nm.SYMBOL_WORDS * index


class Stream:
    """Per-cycle stimulus built from tones, preamble and noise."""

    def __init__(self, words, seed):
        self.words = words
        self.samples = np.zeros(4 * words, dtype=complex)
        self.tone_part = np.zeros(4 * words, dtype=complex)
        self.flags = np.zeros(words, dtype=np.int64)
        self.flags |= VALID | READY
        self.rng = np.random.default_rng(seed)
        self.tones = []

    def symbols(self, start=FIRST_SYMBOL, end=None, period=nm.SYMBOL_WORDS):
        end = self.words if end is None else end
        self.flags[start:end:period] |= SYM

    def tone(self, bins, amplitude, start=0, end=None, phase=0.0):
        end = self.words if end is None else end
        n = np.arange(4 * start, 4 * end)
        part = amplitude * np.exp(1j * (2 * np.pi * bins / 512 * n + phase))
        self.samples[4 * start:4 * end] += part
        self.tone_part[4 * start:4 * end] += part
        self.tones.append((bins, amplitude, start, end))

    def noise(self, sigma):
        count = len(self.samples)
        self.samples += sigma * (self.rng.standard_normal(count) + 1j * self.rng.standard_normal(count))

    def preamble(self, amplitude, start=0, end=None, echo=0.4 - 0.3j):
        """A ternary code with a two-path channel, repeated on every symbol word."""
        end = self.words if end is None else end
        code = np.zeros(nm.TAPS, dtype=complex)
        signs = self.rng.choice([-1, 1], size=31)
        for index, sign in enumerate(signs):
            code[16 * index] += sign * amplitude
            code[16 * index + 3] += sign * amplitude * echo
        for word in np.nonzero(self.flags & SYM)[0]:
            if start <= word and word + nm.SYMBOL_WORDS <= end:
                self.samples[4 * word:4 * word + nm.TAPS] += code
        return code

    def level(self, bit, start, end=None):
        end = self.words if end is None else end
        self.flags[start:end] |= bit

    def clear(self, bit, start, end=None):
        end = self.words if end is None else end
        self.flags[start:end] &= ~bit

    def stim(self):
        re = np.clip(np.round(self.samples.real), -128, 127).astype(np.int64)
        im = np.clip(np.round(self.samples.imag), -128, 127).astype(np.int64)
        lanes = ((re & 0xFF) | ((im & 0xFF) << 8)).astype(np.uint64).reshape(-1, 4)
        words = lanes[:, 0]
        for lane in range(1, 4):
            words = words | (lanes[:, lane] << np.uint64(16 * lane))
        return [(int(word), int(flags)) for word, flags in zip(words, self.flags)]


def complex_lanes(words):
    values = np.array([w for w, *_ in words], dtype=np.uint64)
    out = np.zeros((len(values), 4), dtype=complex)
    for lane in range(4):
        i = ((values >> np.uint64(16 * lane)) & np.uint64(0xFF)).astype(np.int64)
        q = ((values >> np.uint64(16 * lane + 8)) & np.uint64(0xFF)).astype(np.int64)
        i = np.where(i > 127, i - 256, i)
        q = np.where(q > 127, q - 256, q)
        out[:, lane] = i + 1j * q
    return out.reshape(-1)


def suppression(stim, result, bins, start, end):
    """Tone power at the input over that at the output, words start to end, in dB."""
    x = complex_lanes(stim[start:end])
    y = complex_lanes(result.smp[start:end])
    n = np.arange(4 * start, 4 * end)
    reference = np.exp(-2j * np.pi * bins / 512 * n)
    tone_in = abs(np.sum(x * reference)) ** 2
    tone_out = abs(np.sum(y * reference)) ** 2
    return 10 * np.log10(tone_in / max(tone_out, 1e-9))


# case definitions: each returns a dict with config, stream, writes and an info builder

def case_update():
    words = symbol_word(20)
    stream = Stream(words, seed=11)
    stream.samples[:] = 0
    stream.symbols()
    config = [(nm.notch_ctrl_addr(0), notch_ctrl(enable=True, fixed=True, mu=12)),
              (nm.notch_freq_addr(0), freq_word(37.15))]
    amplitudes = [(40 * 128, -20 * 128), (0, 60 * 128), (-25 * 128, 10 * 128)]
    writes = []
    for index, (i, q) in zip((4, 9, 14), amplitudes):
        writes.append((symbol_word(index) + 40, nm.notch_amp_addr(0), amp_word(i, q)))

    def info(stim, result):
        lines = ["Adaptation off, zero input, notch 0 fixed at bin 37.15 (F = 0x%05x)." % freq_word(37.15),
                 "Three NOTCH_AMP writes, each 40 cycles after a symbol word. Each takes effect",
                 "from word S+4 of the next symbol word S (output compared at cycle S+7)."]
        output = complex_lanes(result.smp).reshape(-1, 4)
        level = np.mean(np.abs(output), axis=1)
        old = 0.0
        for (cycle, _, data), symbol in zip(writes, (5, 10, 15)):
            i, q = nm.signed(data, 16), nm.signed(data >> 16, 16)
            new = abs(complex(i, q)) / 128
            first = next(m for m in range(cycle, words) if abs(level[m] - new) < abs(level[m] - old))
            lines.append("  write 0x%08x at cycle %d: symbol word %d, first word with the new amplitude %d "
                         "(S+%d)" % (data, cycle, symbol_word(symbol), first, first - symbol_word(symbol)))
            old = new
        return lines

    return dict(config=config, stream=stream, writes=writes, info=info,
                title="update: amplitude write to output change")


def case_overrun():
    stream = Stream(symbol_word(44), seed=12)
    stream.symbols()
    stream.tone(63.3, 25, phase=0.4)
    stream.preamble(10)
    stream.noise(1.5)
    config = [(nm.ADDR_CIR_SYMBOLS, 7),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, adapt=True, mu=9)),
              (nm.notch_freq_addr(0), freq_word(63.3))]
    # first packet: eight periods from symbol 4, SFD in the last one
    stream.level(ACQ, symbol_word(3) + 20, symbol_word(12) + 40)
    stream.level(SFD, symbol_word(11) + 40, symbol_word(13))
    end1 = symbol_word(12) + nm.D
    # 200 single-cycle ready pulses once the stream surely runs, then ready low
    stream.clear(READY, 0, symbol_word(27) + 120)
    pulses = [end1 + nm.SETTLE + 134 + 4 * index for index in range(200)]
    for cycle in pulses:
        stream.level(READY, cycle, cycle + 1)
    # second packet starts while the stream is stalled
    stream.level(HUNT, symbol_word(24) + 30, symbol_word(25) + 20)
    stream.level(ACQ, symbol_word(25) + 20, symbol_word(34) + 40)
    stream.level(SFD, symbol_word(33) + 40, symbol_word(35))

    def info(stim, result):
        short = next(i for i, (last, _) in enumerate(result.taps) if last) + 1
        return ["First packet: 8 periods (CIR_SYMBOLS = 7), SFD in the last period.",
                "cor_tap_ready pulses high for exactly 200 single cycles (every 4th cycle from",
                "cycle %d), then stays low until cycle %d, across the second packet's" % (pulses[0],
                                                                                         symbol_word(27) + 120),
                "cor_acq (accumulation from symbol word %d, period 1 at %d)." % (symbol_word(26),
                                                                                 symbol_word(27) + nm.D),
                "The stalled stream is abandoned: %d beats, the last with cor_tap_last (200 taken," % short,
                "two in the skid buffer, five in the regenerator, the newest held back). STATUS.overrun is set.",
                "The second packet (8 periods) then streams 508 beats with ready high.",
                "Beats expected: %d." % len(result.taps)]

    return dict(config=config, stream=stream, writes=[], info=info,
                title="overrun: ready held low across the next packet")


def case_workload():
    words = 34400
    stream = Stream(words, seed=13)
    stream.symbols()
    tone_bins = 150.3
    stream.tone(tone_bins, 30, phase=1.1)
    stream.preamble(12)
    stream.noise(2.0)
    config = [(nm.ADDR_CTRL, CTRL_HUNT_START | CTRL_AUTO_PICK),
              (nm.ADDR_THRESHOLD, 20000),
              (nm.ADDR_CIR_SYMBOLS, 63),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, adapt=True, mu=9))]
    # packet 1: hunt from the start, acquisition after convergence
    acq1 = symbol_word(110) + 20
    stream.level(HUNT, 2, acq1)
    stream.level(ACQ, acq1, symbol_word(180))
    stream.level(SFD, symbol_word(174) + 40, symbol_word(181))
    # packet 2
    hunt2 = symbol_word(181) + 30
    acq2 = symbol_word(185) + 20
    stream.level(HUNT, hunt2, acq2)
    stream.level(ACQ, acq2, symbol_word(255))
    stream.level(SFD, symbol_word(249) + 40, symbol_word(256))

    def info(stim, result):
        spectra = result.spectra
        lines = ["Tone at bin %.2f, amplitude 30 LSB, preamble code and noise (sigma 2 LSB)." % tone_bins,
                 "Spectrum on cor_hunt (capture from word %d), published at %d;" % (spectra[0]["s0"],
                                                                                    spectra[0]["publish"])]
        lines += pick_lines(spectra[0])
        lines.append("Accumulation of 64 periods from symbol word %d, SFD in the last period, 508 beats." %
                     symbol_word(111))
        lines.append("Next packet: spectrum on cor_hunt (capture from word %d, published at %d), 64 periods "
                     "from symbol word %d, 508 beats." % (spectra[1]["s0"], spectra[1]["publish"],
                                                           symbol_word(186)))
        lines += pick_lines(spectra[1])
        lines.append("Suppression of the tone over symbols 100 to 110: %.1f dB, over the last 10 symbols: "
                     "%.1f dB." % (suppression(stim, result, tone_bins, symbol_word(100), symbol_word(110)),
                                   suppression(stim, result, tone_bins, symbol_word(259), symbol_word(269))))
        return lines

    return dict(config=config, stream=stream, writes=[], info=info,
                title="workload: sustained traffic over two packets")


def amplitude_at(result, k, cycle):
    """Amplitude of notch k in force for the symbol whose word is cycle, from the symbol log."""
    for symbol, _, states in result.symbols:
        if symbol == cycle:
            return states[k][2]
    return None


def case_residue():
    words = symbol_word(72)
    stream = Stream(words, seed=14)
    stream.symbols()
    tone_bins = 77.37
    stream.tone(tone_bins, 40, phase=2.0)
    stream.preamble(12)
    stream.noise(1.5)
    config = [(nm.ADDR_CIR_SYMBOLS, 63),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, fixed=True, adapt=True, mu=11)),
              (nm.notch_freq_addr(0), freq_word(tone_bins))]
    stream.level(ACQ, symbol_word(0) + 20, symbol_word(66))
    stream.level(SFD, symbol_word(64) + 40, symbol_word(66))

    def info(stim, result):
        stream_data = result.streams[0]
        clean = stream.samples - stream.tone_part
        n = (np.arange(nm.TAPS) + nm.TAPS - 4 * nm.D) % nm.TAPS
        ideal = np.zeros(nm.TAPS, dtype=complex)
        for period in range(64):
            first = 4 * (symbol_word(1 + period) + nm.D)
            ideal += clean[first + n]
        raw = np.array([complex(i, q) for i, q in stream_data["raw"]])
        beats = np.array([complex(nm.signed(b, 16), nm.signed(b >> 16, 16)) for b in stream_data["beats"]])
        reference = np.exp(-2j * np.pi * stream_data["freqs"][0] / 2 ** 20 * n)
        before = abs(np.sum((raw - ideal) * reference)) / nm.TAPS
        after = abs(np.sum((beats - ideal) * reference)) / nm.TAPS
        ci, cq = stream_data["residue"][0]
        first = amplitude_at(result, 0, symbol_word(1))
        last = amplitude_at(result, 0, symbol_word(64))
        return ["Tone at bin %.2f, amplitude 40 LSB, preamble code and noise; notch 0 loaded at the" % tone_bins,
                "first symbol word with F = 0x%05x, mu = 11, so it converges during the accumulation." %
                freq_word(tone_bins),
                "The first update after the load is skipped, so period 0 runs with w = 0.",
                "64 periods from symbol word %d; amplitude of the first period (%d, %d), of the last (%d, %d)."
                % (symbol_word(1), first[0], first[1], last[0], last[1]),
                "Residue C = (%d, %d), |C| / 2^7 = %.1f LSB per tap." % (ci, cq, abs(complex(ci, cq)) / 128),
                "Tone left in the window (window less the sum of code and noise, projected on the",
                "notch frequency): %.1f LSB per tap before the subtraction, %.1f after it." % (before, after),
                "Every beat is compared exactly."]

    return dict(config=config, stream=stream, writes=[], info=info,
                title="residue: subtraction while the notch converges")


def case_midsymbol():
    words = symbol_word(16)
    stream = Stream(words, seed=19)
    stream.symbols()
    # a whole number of tone cycles per symbol, so the tone adds up in the window
    tone_bins = 77 * 512 / nm.TAPS
    stream.tone(tone_bins, 40, phase=0.7)
    stream.preamble(12)
    stream.noise(1.5)
    config = [(nm.ADDR_CIR_SYMBOLS, 7),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, fixed=True, adapt=True, mu=9)),
              (nm.notch_freq_addr(0), freq_word(tone_bins))]
    stream.level(ACQ, symbol_word(0) + 20, symbol_word(10))
    stream.level(SFD, symbol_word(8) + 60, symbol_word(10))
    # extra symbol word inside the last period, 18 words after its symbol word
    extra = symbol_word(8) + 18
    stream.flags[extra] |= SYM

    def info(stim, result):
        last = amplitude_at(result, 0, symbol_word(8))
        updated = amplitude_at(result, 0, extra)
        ci, cq = result.streams[0]["residue"][0]
        return ["Tone at bin %.4f (77 cycles per symbol), amplitude 40 LSB, preamble code and noise;" %
                tone_bins,
                "notch 0 loaded at the first symbol word with F = 0x%05x, mu = 9." % freq_word(tone_bins),
                "8 periods from symbol word %d (CIR_SYMBOLS = 7), the last from symbol word %d." %
                (symbol_word(1), symbol_word(8)),
                "An extra symbol word at %d, 18 words into the last period, updates the amplitude" % extra,
                "from (%d, %d) to (%d, %d) in the middle of that period." %
                (last[0], last[1], updated[0], updated[1]),
                "C = (%d, %d) comes from the projection of the notched samples." % (ci, cq),
                "SFD in the last period, 508 beats, every beat compared exactly."]

    return dict(config=config, stream=stream, writes=[], info=info,
                title="midsymbol: symbol word inside the last accumulation period")


def case_ampwrite():
    words = symbol_word(64)
    stream = Stream(words, seed=15)
    stream.symbols()
    tone_bins = 201.7
    stream.tone(tone_bins, 30, phase=0.5)
    stream.noise(1.5)
    config = [(nm.ADDR_LOOP, LOOP_ENABLE | 4),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, adapt=True, mu=9)),
              (nm.notch_freq_addr(0), freq_word(tone_bins) + 200)]
    values = [(symbol_word(12) + 40, 0, 0),
              (symbol_word(24) + 6, 2000, -1500),
              (symbol_word(24) + 50, -3000, 1000),
              (symbol_word(36) + 60, 3700, -700)]
    writes = [(cycle, nm.notch_amp_addr(0), amp_word(i, q)) for cycle, i, q in values]

    def info(stim, result):
        lines = ["Tone at bin %.1f, amplitude 30 LSB; notch 0 adapts (mu = 9) with the frequency loop on," %
                 tone_bins,
                 "started 200 units off the tone. NOTCH_AMP writes land inside symbols:"]
        for cycle, i, q in values:
            lines.append("  cycle %d: (%d, %d)" % (cycle, i, q))
        lines.append("The two writes in symbol 24 apply once, with the later value. Amplitude in force")
        lines.append("from word S+4 of each symbol word S (I, Q):")
        for index in (12, 13, 14, 24, 25, 26, 36, 37, 38):
            amp = amplitude_at(result, 0, symbol_word(index))
            lines.append("  S = %5d: (%d, %d)" % (symbol_word(index), amp[0], amp[1]))
        lines.append("Suppression over symbols 16 to 24: %.1f dB, over the last 8 symbols: %.1f dB." %
                     (suppression(stim, result, tone_bins, symbol_word(16), symbol_word(24)),
                      suppression(stim, result, tone_bins, symbol_word(55), symbol_word(63))))
        return lines

    return dict(config=config, stream=stream, writes=writes, info=info,
                title="ampwrite: amplitude writes inside symbols")


def case_abort():
    words = symbol_word(84)
    stream = Stream(words, seed=16)
    stream.symbols()
    stream.tone(88.6, 25, end=symbol_word(10), phase=0.2)
    stream.tone(301.25, 20, start=symbol_word(10), phase=1.3)
    stream.preamble(10)
    stream.noise(1.5)
    config = [(nm.ADDR_CIR_SYMBOLS, 15),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, fixed=True, adapt=True, mu=9)),
              (nm.notch_freq_addr(0), freq_word(88.6))]
    writes = [(symbol_word(5) + 30, nm.notch_freq_addr(0), freq_word(301.25))]
    # false acquisition, then hunt again
    stream.level(ACQ, symbol_word(2) + 20, symbol_word(9) + 30)
    stream.level(HUNT, symbol_word(9) + 30, symbol_word(14) + 20)
    # real packet
    stream.level(ACQ, symbol_word(14) + 20, symbol_word(32))
    stream.level(SFD, symbol_word(30) + 40, symbol_word(32))
    # packet whose window waits for an SFD that never comes, then a new acquisition
    stream.level(ACQ, symbol_word(40) + 20, symbol_word(58))
    stream.level(ACQ, symbol_word(60) + 20, symbol_word(78))
    stream.level(SFD, symbol_word(76) + 40, symbol_word(78))

    def info(stim, result):
        return ["Notch 0 is fixed by software at bin 88.6, where a tone runs until word %d. A tone at" %
                symbol_word(10),
                "bin 301.25 runs from word %d. False cor_acq at cycle %d: the window accumulates from" %
                (symbol_word(10), symbol_word(2) + 20),
                "symbol word %d. NOTCH_FREQ(0) = 0x%05x (bin 301.25) written at cycle %d waits;" %
                (symbol_word(3), freq_word(301.25), writes[0][0]),
                "cor_hunt rises at cycle %d and aborts the window, so the load is decided at symbol" %
                (symbol_word(9) + 30),
                "word %d and acts from word %d." % (symbol_word(10), symbol_word(10) + nm.D),
                "Real packet: 16 periods from symbol word %d, SFD, 508 beats." % symbol_word(15),
                "Third packet: 16 periods from symbol word %d, no SFD, so the window waits; a new" %
                symbol_word(41),
                "cor_acq at cycle %d drops it and accumulates from symbol word %d, SFD, 508 beats." %
                (symbol_word(60) + 20, symbol_word(61)),
                "Suppression of the tone at bin 88.6 over symbols 5 to 9: %.1f dB." %
                suppression(stim, result, 88.6, symbol_word(5), symbol_word(9)),
                "Suppression of the tone at bin 301.25 over the last 8 symbols: %.1f dB." %
                suppression(stim, result, 301.25, symbol_word(75), symbol_word(83))]

    return dict(config=config, stream=stream, writes=writes, info=info,
                title="abort: false acquisition, hunt aborts the window")


def case_busy():
    words = symbol_word(125)
    stream = Stream(words, seed=17)
    stream.symbols()
    stream.tone(211.2, 30, phase=0.9)
    stream.preamble(10)
    stream.noise(1.5)
    config = [(nm.ADDR_CTRL, CTRL_HUNT_START | CTRL_AUTO_PICK),
              (nm.ADDR_THRESHOLD, 20000),
              (nm.ADDR_CIR_SYMBOLS, 63),
              (nm.ADDR_LOOP, LOOP_ENABLE | 4),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, adapt=True, mu=9))]
    acq = symbol_word(20) + 20
    stream.level(HUNT, 2, acq)
    stream.level(ACQ, acq, symbol_word(86))
    stream.level(SFD, symbol_word(84) + 40, symbol_word(86))
    writes = [(symbol_word(50) + 30, nm.notch_freq_addr(0), freq_word(400.0) + 4000),
              (symbol_word(86) + 100, nm.notch_freq_addr(0), freq_word(211.25))]

    def info(stim, result):
        spectrum = result.spectra[0]
        stream_data = result.streams[0]
        load = next(cycle for cycle, text in result.notes if text.startswith("notch 0 loads"))
        lines = ["Tone at bin 211.2 (30 LSB), preamble code and noise. Notch 0 automatic, frequency loop on.",
                 "Spectrum on cor_hunt, capture from word %d, published at %d, inside the accumulation" %
                 (spectrum["s0"], spectrum["publish"]),
                 "(64 periods from symbol word %d, regeneration from cycle %d)." %
                 (symbol_word(21), stream_data["start"])]
        lines += pick_lines(spectrum)
        lines += ["NOTCH_FREQ(0) written at cycle %d (accumulation, 0x%05x, bin 401.95) and at cycle %d" %
                  (writes[0][0], writes[0][2], writes[1][0]),
                  "(regeneration, 0x%05x, bin 211.25). The pick and the writes wait while the CIR is busy" %
                  writes[1][2],
                  "and are decided at symbol word %d. The later write applies first, then the pick at" % load,
                  "bin 211 matches it, so the notch keeps the written 0x%05x rather than the refined pick." %
                  writes[1][2],
                  "Had the earlier write applied, the pick would have released it and loaded 0x%05x." %
                  spectrum["picks"][0][2],
                  "Notch 0 at the end: F = 0x%05x (bin %.3f), pulled in by the loop." %
                  (result.symbols[-1][2][0][1], result.symbols[-1][2][0][1] / 2048),
                  "Suppression over the last 8 symbols: %.1f dB." %
                  suppression(stim, result, 211.2, symbol_word(116), symbol_word(124))]
        return lines

    return dict(config=config, stream=stream, writes=writes, info=info,
                title="busy: loads wait for an idle CIR")


def case_leakage():
    words = symbol_word(115)
    stream = Stream(words, seed=18)
    stream.symbols()
    tone_bins = 300.5
    stream.tone(tone_bins, 40, phase=0.3)
    stream.noise(1.0)
    stim = stream.stim()
    s0 = symbol_word(1)
    snapshot = [nm.unpack_word(word) for word, _ in stim[s0:s0 + nm.SNAPSHOT_WORDS]]
    power = nm.power_spectrum(snapshot)
    threshold = max(power) // 100
    config = [(nm.ADDR_CTRL, CTRL_AUTO_PICK),
              (nm.ADDR_THRESHOLD, threshold),
              (nm.ADDR_LOOP, LOOP_ENABLE | 4),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, adapt=True, mu=9))]
    writes = [(20, nm.ADDR_COMMAND, 1)]

    def info(stim, result):
        spectrum = result.spectra[0]
        k = spectrum["picks"][0][0] if spectrum["picks"] else 300
        above = [b for b in range(512) if power[b] > threshold]
        lines = ["Tone at bin %.1f, amplitude 40 LSB. THRESHOLD = %d, 20 dB below the strongest bin." %
                 (tone_bins, threshold),
                 "Power around the tone (bins %d to %d): %s." % (k - 4, k + 4,
                                                               ", ".join(str(power[(k + d) % 512])
                                                                         for d in range(-4, 5))),
                 "Bins above the threshold: %d (%d to %d); the leakage bins fall off monotonically," %
                 (len(above), min(above), max(above)),
                 "so bin %d, two bins from the peak at %.1f dB below it, is no candidate." %
                 (k + 2, 10 * np.log10(power[k] / power[(k + 2) % 512]))]
        lines += pick_lines(spectrum)
        lines += ["The one notch takes the true peak. PEAK_BIN(0) shows the single candidate; the peak",
                  "search would give %d candidate(s) with two notches and %d with three." %
                  (len(nm.peak_search(power, threshold, [], 2)), len(nm.peak_search(power, threshold, [], 3))),
                  "With one notch the case can no longer show a second notch left free.",
                  "Suppression over the last 8 symbols: %.1f dB." %
                  suppression(stim, result, tone_bins, symbol_word(106), symbol_word(114))]
        return lines

    return dict(config=config, stream=stream, writes=writes, info=info,
                title="leakage: one strong tone between two bins")


def case_peaks():
    # The search meets bin 511 first, in the window of pairs 255 and 0, and every
    # later candidate has a lower bin, so the strongest peak sits there.
    words = symbol_word(115)
    stream = Stream(words, seed=23)
    stream.symbols()
    strong_bins = 510.6
    weak_bins = 100.0
    stream.tone(strong_bins, 20, phase=0.3)
    stream.tone(weak_bins, 12, phase=1.3)
    threshold = 20000
    config = [(nm.ADDR_THRESHOLD, threshold)]
    writes = [(20, nm.ADDR_COMMAND, 1)]

    def info(stim, result):
        spectrum = result.spectra[0]
        power = spectrum["power"]
        candidates = nm.peak_search(power, threshold, [], 512)
        k = candidates[0][0]
        root_peak = math.isqrt(power[k])
        root_side = math.isqrt(power[(k - 1) % 512])
        lines = ["Tones at bin %.1f (20 LSB) and bin %.1f (12 LSB), no noise. THRESHOLD = %d." %
                 (strong_bins, weak_bins, threshold),
                 "Candidates, strongest first: %s." % ", ".join("bin %d (%d)" % (c, p)
                                                                for c, p, _ in candidates),
                 "The strongest lies in bin 511, which the search meets first; the weaker one at",
                 "bin %d has a lower bin and must not replace it." % candidates[1][0],
                 "Refinement: isqrt(P[%d]) = %d, isqrt(P[%d]) = %d, delta = %d." %
                 (k, root_peak, (k - 1) % 512, root_side, 128 * root_side // (root_peak + root_side))]
        lines += pick_lines(spectrum)
        return lines

    return dict(config=config, stream=stream, writes=writes, info=info,
                title="peaks: the strongest peak in bin 511 and a weaker one below it")


def case_fixed():
    words = symbol_word(262) + 30
    stream = Stream(words, seed=19)
    stream.symbols()
    stream.tone(100.0, 45, phase=2.9)
    stream.tone(230.4, 15, phase=0.6)
    # a stronger tone next to the fixed bin, only while spectrum 3 captures
    burst = (symbol_word(172), symbol_word(172) + nm.SNAPSHOT_WORDS)
    stream.tone(101.0, 55, start=burst[0], end=burst[1], phase=1.7)
    stream.noise(1.5)
    config = [(nm.ADDR_CTRL, CTRL_HUNT_START | CTRL_AUTO_PICK),
              (nm.ADDR_THRESHOLD, 10000),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, adapt=True, mu=9))]
    stream.level(HUNT, 2, 200)
    writes = [(symbol_word(84) + 30, nm.ADDR_COMMAND, 1),
              (symbol_word(170) + 30, nm.notch_ctrl_addr(0), notch_ctrl(enable=True, fixed=True, adapt=True,
                                                                           mu=9)),
              (symbol_word(171) + 30, nm.ADDR_COMMAND, 1)]

    def info(stim, result):
        spectra = result.spectra
        lines = ["Tone A at bin 100.0 (45 LSB) and tone B at bin 230.4 (15 LSB) throughout; tone E at",
                 "bin 101.0 (55 LSB, the strongest) only in words %d to %d, the capture of spectrum 3." % burst,
                 "Notch 0 automatic, frequency loop off, THRESHOLD = 10000.",
                 "Spectrum 1 (cor_hunt, published at %d): notch 0 takes A." % spectra[0]["publish"]]
        lines += pick_lines(spectra[0])
        second = spectra[1]["publish"]
        symbol = next(s for s, _, _ in result.symbols if s >= second)
        before = amplitude_at(result, 0, symbol - nm.SYMBOL_WORDS)
        after = amplitude_at(result, 0, symbol)
        freq = next(states[0][1] for s, _, states in result.symbols if s == symbol)
        lines += ["Spectrum 2 (COMMAND, published at %d) while notch 0 has converged on A: the pick" % second,
                  "matches it at symbol word %d, so it keeps F = 0x%05x and its amplitude, which steps" %
                  (symbol, freq),
                  "from (%d, %d) to (%d, %d) there as usual." % (before + after)]
        lines += pick_lines(spectra[1])
        third = spectra[2]
        symbol = next(s for s, _, _ in result.symbols if s >= third["publish"])
        unfixed = nm.peak_search(third["power"], third["threshold"], [], NOTCHES)
        before = amplitude_at(result, 0, symbol - nm.SYMBOL_WORDS)
        after = amplitude_at(result, 0, symbol)
        lines += ["NOTCH_CTRL(0) then sets fixed (symbol word %d); F and activity stay, so nothing loads." %
                  symbol_word(171),
                  "Spectrum 3 (COMMAND, published at %d) skips bins %s around the fixed notch, so the" %
                  (third["publish"], " to ".join(str((third["fixed_bins"][0] + d) % 512) for d in (-1, 1))),
                  "strong tone E at bin 101 is no candidate and B is the one in the peak registers.",
                  "Without the skip the candidate would be bin %s." % ", ".join(str(k) for k, _, _ in unfixed)]
        lines += pick_lines(third)
        lines += ["No pick touches the fixed notch: at symbol word %d its amplitude steps from" % symbol,
                  "(%d, %d) to (%d, %d) and it keeps F = 0x%05x." % (before + after + (result.symbols[-1][2][0][1],)),
                  "Suppression of A over symbols 160 to 168: %.1f dB, over the last 8 symbols: %.1f dB." %
                  (suppression(stim, result, 100.0, symbol_word(160), symbol_word(168)),
                   suppression(stim, result, 100.0, symbol_word(253), symbol_word(261)))]
        return lines

    return dict(config=config, stream=stream, writes=writes, info=info,
                title="fixed: matched automatic notch, then a fixed notch and the skip")


def case_offsets():
    words = symbol_word(300)
    stream = Stream(words, seed=20)
    stream.symbols()
    # each spectrum's capture sees only the next tone
    capture2 = (symbol_word(85), symbol_word(85) + nm.SNAPSHOT_WORDS)
    capture3 = (symbol_word(170), symbol_word(170) + nm.SNAPSHOT_WORDS)
    stream.tone(120.25, 30, end=capture2[0], phase=0.1)
    stream.tone(120.25, 30, start=capture2[1], end=symbol_word(169), phase=0.1)
    stream.tone(350.5, 25, start=capture2[0], end=capture2[1], phase=1.9)
    stream.tone(350.5, 25, start=symbol_word(169), end=capture3[0], phase=1.9)
    stream.tone(350.5, 25, start=capture3[1], end=symbol_word(254), phase=1.9)
    stream.tone(260.0, 30, start=capture3[0], end=capture3[1], phase=2.6)
    stream.tone(260.0, 30, start=symbol_word(254), phase=2.6)
    stream.noise(1.5)
    config = [(nm.ADDR_CTRL, CTRL_HUNT_START | CTRL_AUTO_PICK),
              (nm.ADDR_THRESHOLD, 20000),
              (nm.ADDR_LOOP, LOOP_ENABLE | 4),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, adapt=True, mu=9))]
    stream.level(HUNT, 2, 200)
    writes = [(symbol_word(84) + 30, nm.ADDR_COMMAND, 1),
              (symbol_word(169) + 30, nm.ADDR_COMMAND, 1)]

    def info(stim, result):
        spectra = result.spectra
        loads = [(cycle, text) for cycle, text in result.notes if text.startswith("notch 0 loads")]
        lines = ["Frequency loop on (step 4), notch 0 automatic, mu = 9. Each tone runs in its own",
                 "part, and the capture of the spectrum that retunes the notch sees only the next tone",
                 "(words %d to %d and %d to %d)." % (capture2 + capture3),
                 "Part 1: tone at bin 120.25 (30 LSB); spectrum 1 (cor_hunt) published at %d." %
                 spectra[0]["publish"]]
        lines += pick_lines(spectra[0])
        lines += ["Part 2: tone at bin 350.5 (25 LSB) from word %d; spectrum 2 (published at %d) releases" %
                  (symbol_word(169), spectra[1]["publish"]),
                  "the notch and gives it the new candidate in the same decision."]
        lines += pick_lines(spectra[1])
        lines += ["Part 3: tone at bin 260.0 (30 LSB) from word %d; spectrum 3 (published at %d) retunes it." %
                  (symbol_word(254), spectra[2]["publish"])]
        lines += pick_lines(spectra[2])
        lines += ["Loads decided at symbol words: %s." % ", ".join("%d (%s)" % (c, text.split()[-1])
                                                                for c, text in loads),
                  "Suppression, tone power in over tone power out:",
                  "  offset 0.25 (bin 120.25), symbols 155 to 165: %.1f dB" %
                  suppression(stim, result, 120.25, symbol_word(155), symbol_word(165)),
                  "  offset 0.5 (bin 350.5), symbols 240 to 250: %.1f dB" %
                  suppression(stim, result, 350.5, symbol_word(240), symbol_word(250)),
                  "  offset 0 (bin 260.0), last 10 symbols: %.1f dB" %
                  suppression(stim, result, 260.0, symbol_word(289), symbol_word(299))]
        symbol, _, states = result.symbols[-1]
        lines.append("Notch 0 at the end: active %d, F = 0x%05x (bin %.3f)." %
                     (states[0][0], states[0][1], states[0][1] / 2048))
        lines.append("With one notch the case no longer shows two offsets cancelled at the same time.")
        return lines

    return dict(config=config, stream=stream, writes=writes, info=info,
                title="offsets: tones at 0, 0.25 and 0.5 bin from a bin centre")


def case_oneperiod():
    words = symbol_word(18)
    stream = Stream(words, seed=23)
    stream.symbols()
    notch = freq_word(77.37)
    tone_bins = notch / 2048.0
    stream.tone(tone_bins, 40, phase=0.9)
    stream.preamble(12)
    stream.noise(1.5)
    config = [(nm.ADDR_CIR_SYMBOLS, 3),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, fixed=True, adapt=True, mu=11)),
              (nm.notch_freq_addr(0), notch)]
    # window 1: four periods, SFD in the last
    stream.level(ACQ, symbol_word(0) + 20, symbol_word(5) + 50)
    stream.level(SFD, symbol_word(4) + 40, symbol_word(5) + 50)
    # window 2: acquired once window 1 streams, and ended by cor_sfd in its period 0
    stream.level(ACQ, symbol_word(5) + 60, symbol_word(7) + 50)
    stream.level(SFD, symbol_word(6) + 40, symbol_word(7) + 50)
    # window 3: acquired once window 2 streams, again one period
    stream.level(ACQ, symbol_word(10) + 20, symbol_word(12) + 50)
    stream.level(SFD, symbol_word(11) + 40, symbol_word(12) + 50)
    firsts = (1, 6, 11)

    def info(stim, result):
        streams = result.streams
        lines = ["Tone at the notch frequency F = 0x%05x (bin %.4f), amplitude 40 LSB, with the" % (notch, tone_bins),
                 "preamble code and noise. Notch 0 is loaded at the first symbol word, adapts with",
                 "mu = 11 and converges slowly, so each window holds a residue of its own.",
                 "CIR_SYMBOLS = 3. Window 1 accumulates 4 periods from symbol word %d. Windows 2 and 3" %
                 symbol_word(1),
                 "are acquired while the window before them streams and are ended by cor_sfd in their",
                 "period 0, so each ends while the previous window streams and none abandons it.",
                 "",
                 "  window  periods from  amplitude        C               C ready  stream starts"]
        for index, (first, data) in enumerate(zip(firsts, streams)):
            amp = amplitude_at(result, 0, symbol_word(first))
            lines.append("  %6d  %12d  %-15s  %-14s  %7d  %13d" % (
                index + 1, symbol_word(first), "(%d, %d)" % amp, "(%d, %d)" % data["residue"][0],
                data["res_done"] + nm.SETTLE, data["start"]))
        lines.append("")
        mixed_counts = []
        kept_counts = []
        for index in (1, 2):
            before = streams[index - 1]
            data = streams[index]
            clear = symbol_word(firsts[index]) + nm.D
            ready = data["res_done"] + nm.SETTLE
            first_beat = before["start"] + nm.EARLY.regen
            lines.append("Window %d clears the sums at cycle %d (beat %d of stream %d), and its C is ready at" %
                         (index + 1, clear, clear - first_beat, index))
            lines.append("cycle %d (beat %d)." % (ready, ready - first_beat))

            # the stream before, with this window's C from the beat at which it is ready
            beat = ready - first_beat
            mixed = nm.regenerate(before["raw"], data["residue"], before["freqs"], before["actives"])
            mixed_counts.append((sum(1 for b in range(beat, nm.TAPS) if mixed[b] != before["beats"][b]),
                                 nm.TAPS - beat, index))

            # this window, from sums that kept the window before
            kept = [tuple(a + b for a, b in zip(x, y)) for x, y in zip(before["projection"], data["projection"])]
            residue = [nm.residue_of(x) for x in kept]
            uncleared = nm.regenerate(data["raw"], residue, data["freqs"], data["actives"])
            kept_counts.append((sum(1 for b in range(nm.TAPS) if uncleared[b] != data["beats"][b]), index + 1))
        lines += ["The beat numbers take the earliest first beat that the model allows.",
                  "",
                  "Every beat is compared exactly. Beats that would differ in a design that:",
                  "  takes a new C into a running stream: %s" %
                  ", ".join("%d of the last %d of stream %d" % item for item in mixed_counts),
                  "  keeps the sums of the window before: %s" %
                  ", ".join("%d of the 508 of stream %d" % item for item in kept_counts)]
        return lines

    return dict(config=config, stream=stream, writes=[], info=info, release="1.1",
                title="oneperiod: one-period windows that end while the window before streams")


OWN_PATH = 60
OWN_PERIODS = 8


def case_owncontent():
    periods = OWN_PERIODS
    words = symbol_word(periods + 6)
    stream = Stream(words, seed=24)
    stream.symbols()
    # one path and nothing else, so the window's content at the notch is the code's alone
    code = stream.preamble(OWN_PATH, echo=0)
    notch = freq_word(213.1)
    config = [(nm.ADDR_CIR_SYMBOLS, periods - 1),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, fixed=True, adapt=False)),
              (nm.notch_freq_addr(0), notch)]
    stream.level(ACQ, symbol_word(0) + 20, symbol_word(periods + 2))
    stream.level(SFD, symbol_word(periods) + 40, symbol_word(periods + 2))

    def info(stim, result):
        data = result.streams[0]
        n = (np.arange(nm.TAPS) + nm.TAPS - 4 * nm.D) % nm.TAPS
        raw = np.array([complex(i, q) for i, q in data["raw"]])
        beats = np.array([complex(nm.signed(b, 16), nm.signed(b >> 16, 16)) for b in data["beats"]])
        removed = np.abs(raw - beats)
        path = periods * OWN_PATH

        # S(F) of the code from the symbol word, and from word D as the window holds it
        frequency = notch / 2.0 ** 20
        kernel = np.exp(-2j * np.pi * frequency * np.arange(nm.TAPS))
        sent = abs(np.sum(code / OWN_PATH * kernel))
        held = abs(np.sum(np.roll(code, -4 * nm.D) / OWN_PATH * kernel))
        formula_sent = path * sent / nm.TAPS
        formula_held = path * held / nm.TAPS

        ci, cq = data["residue"][0]
        size = abs(complex(ci, cq)) * 511 / 2 ** 16
        unchanged = nm.regenerate(data["raw"], [(0, 0)], data["freqs"], data["actives"])
        differ = sum(1 for b in range(nm.TAPS) if unchanged[b] != data["beats"][b])
        return ["A preamble-like path alone: a ternary code of 31 pulses 16 samples apart, chip",
                "amplitude h = %d LSB, one path in lane 0, on every symbol word. No tone, no noise." % OWN_PATH,
                "Notch 0 is enabled and fixed at F = 0x%05x (bin %.4f, %.2f cycles per symbol) with" %
                (notch, notch / 2048.0, frequency * nm.TAPS),
                "adaptation off, so its amplitude stays 0 and the notched samples are the input samples.",
                "%d periods from symbol word %d (CIR_SYMBOLS = %d), SFD in the last period, 508 beats." %
                (periods, symbol_word(1), periods - 1),
                "The path's tap in the window is N h = %d LSB." % path,
                "",
                "The code's |S(F)| over 508 samples (sqrt(31) = %.2f is the rms over F of both):" %
                math.sqrt(31),
                "  %-50s %.2f" % ("from the symbol word, the code as sent", sent),
                "  %-50s %.2f" % ("from word D, the code as the window holds it", held),
                "F is not a whole number of cycles per symbol, so |S(F)| depends on where the window",
                "starts against the path.",
                "",
                "Change of every tap, in LSB:",
                "  %-50s %.2f (98.6%%: %.2f)" % ("N h |S(F)| / 508, S(F) from the symbol word", formula_sent,
                                                  0.986 * formula_sent),
                "  %-50s %.2f (98.6%%: %.2f)" % ("N h |S(F)| / 508, S(F) from word D", formula_held,
                                                  0.986 * formula_held),
                "  %-50s %.2f" % ("model, |C| 511 / 2^16 with C = (%d, %d)" % (ci, cq), size),
                "  %-50s %.2f (%.2f to %.2f), %.2f%% of N h" %
                ("model, raw sum less beat, mean (least to most)", np.mean(removed), np.min(removed),
                 np.max(removed), 100 * np.mean(removed) / path),
                "The model's |C| is %.1f%% of the formula with S(F) from word D and %.1f%% of it with" %
                (100 * size / formula_held, 100 * size / formula_sent),
                "S(F) from the symbol word.",
                "",
                "Every beat is compared exactly. A design that took C = 0 would send the raw sums,",
                "which differ in %d of the 508 beats." % differ]

    return dict(config=config, stream=stream, writes=[], info=info, release="1.1",
                title="owncontent: the window's own content at the notch frequency, no tone")


OFFGRID_OFFSETS = (0.0, 0.5, 4.0, 16.0, 64.0)


OFFGRID_AMPLITUDE = 40


def case_offgrid(periods=48):
    # one packet per offset, each with its own tone segment
    stride = periods + 14
    words = symbol_word(stride * len(OFFGRID_OFFSETS)) + 20
    stream = Stream(words, seed=21)
    stream.symbols()
    notch = freq_word(77 * 512 / nm.TAPS)
    packets = []
    for index, offset in enumerate(OFFGRID_OFFSETS):
        base = stride * index
        tone = (notch + offset) / 2048.0
        stream.tone(tone, OFFGRID_AMPLITUDE, start=symbol_word(base), end=symbol_word(base + periods + 2),
                    phase=2.0 + index)
        stream.level(ACQ, symbol_word(base) + 20, symbol_word(base + periods + 2))
        stream.level(SFD, symbol_word(base + periods) + 40, symbol_word(base + periods + 2))
        packets.append((offset, base + 1))
    stream.preamble(12)
    stream.noise(1.5)
    config = [(nm.ADDR_CIR_SYMBOLS, periods - 1),
              (nm.notch_ctrl_addr(0), notch_ctrl(enable=True, fixed=True, adapt=True, mu=11))]
    config.append((nm.notch_freq_addr(0), notch))
    figures = []

    def windows(stim, result):
        # sum the stimulus without the tone, and the tone alone, over each packet's periods
        samples = complex_lanes(stim)
        n = (np.arange(nm.TAPS) + nm.TAPS - 4 * nm.D) % nm.TAPS
        tone_lines = []
        clean_lines = []
        for (offset, first), data in zip(packets, result.streams):
            clean = np.zeros(nm.TAPS, dtype=complex)
            bare = np.zeros(nm.TAPS, dtype=complex)
            for period in range(periods):
                start = 4 * (symbol_word(first + period) + nm.D)
                clean += samples[start + n] - stream.tone_part[start + n]
                bare += stream.tone_part[start + n]
            phase = int(round((notch + offset) * 4096))
            reference = np.exp(-2j * np.pi * phase / 2 ** 32 * n)
            raw = np.array([complex(i, q) for i, q in data["raw"]])
            beats = np.array([complex(nm.signed(b, 16), nm.signed(b >> 16, 16)) for b in data["beats"]])
            # the limit's reference is the tone's amplitude times the periods
            tone_bare = OFFGRID_AMPLITUDE * periods
            window_bare = abs(np.sum(bare * reference)) / nm.TAPS
            tone_before = abs(np.sum((raw - clean) * reference)) / nm.TAPS
            tone_after = abs(np.sum((beats - clean) * reference)) / nm.TAPS
            figures.append((offset, first, window_bare, tone_before, tone_after, data["residue"][0]))
            tone_lines.append((int(round(16 * offset)) << 96) | (phase << 64) |
                              (int(round(256 * tone_bare)) << 32) | int(round(256 * tone_before)))
            for value in clean:
                i = int(round(256 * value.real)) & 0xFFFFFFFF
                q = int(round(256 * value.imag)) & 0xFFFFFFFF
                clean_lines.append((q << 32) | i)
        return {"tone.mem": hex_lines(tone_lines + [(1 << 128) - 1], 32),
                "clean.mem": hex_lines(clean_lines + [0xF << 64], 17)}

    def info(stim, result):
        lines = ["Notch 0 fixed at F = 0x%05x (bin %.4f, 77 cycles per symbol), adapting with mu = 11." %
                 (notch, notch / 2048),
                 "One packet per offset: a 40 LSB tone placed the stated number of frequency LSBs above",
                 "the notch, present only around its packet, with the preamble code and noise",
                 "(sigma 1.5 LSB) throughout. Each packet accumulates %d periods (CIR_SYMBOLS = %d)" %
                 (periods, periods - 1),
                 "and ends with SFD in its last period, 508 beats each. Every beat is compared exactly.",
                 "",
                 "tone.mem holds one line per packet: the offset in 1/16 LSB, the tone frequency in",
                 "cycles per sample times 2^32, the tone's amplitude times the periods (the limit's",
                 "reference), and the tone in the window before the subtraction, in LSB per tap times 2^8.",
                 "clean.mem holds each packet's window of the",
                 "stimulus without the tone, 508 lines per packet in beat order, Q and I times 2^8,",
                 "and a sentinel line.",
                 "The reference and the clean window come from the stimulus. The window before the",
                 "subtraction is the model's accumulated window. The testbench projects the beats less",
                 "the clean window on the tone and checks the result against 5% of the reference and",
                 "against the window before the subtraction.",
                 "",
                 "Tone in LSB per tap, projected on the tone frequency (model):",
                 "  offset  periods from  bare window  before  after  after/reference  residue C"]
        for offset, first, bare, before, after, residue in figures:
            lines.append("  %6.1f  %12d  %11.1f  %6.1f  %5.2f  %14.2f%%  (%d, %d)" %
                         (offset, symbol_word(first), bare, before, after,
                          100 * after / (OFFGRID_AMPLITUDE * periods), residue[0], residue[1]))
        return lines

    return dict(config=config, stream=stream, writes=[], info=info, files=windows,
                title="offgrid: residue of a tone between oscillator steps, %d periods" % periods)


def case_offgrid_long():
    return case_offgrid(1024)


SATURATION_PERIODS = 260


def case_saturation():
    # constant lanes: 127 clips above 32767 in period 258, -128 below -32768 in period 256
    periods = SATURATION_PERIODS
    words = symbol_word(periods + 2)
    stream = Stream(words, seed=22)
    stream.symbols()
    levels = (127 + 127j, 100 - 100j, -37 + 5j, -128 - 128j)
    for lane, level in enumerate(levels):
        stream.samples[lane::4] = level
    config = [(nm.ADDR_CIR_SYMBOLS, periods - 1),
              (nm.ADDR_IRQ_ENABLE, 0x2 | nm.STATUS_SATURATED)]
    stream.level(ACQ, symbol_word(0) + 20, symbol_word(periods + 2))
    stream.level(SFD, symbol_word(periods) + 40, symbol_word(periods + 2))
    # a clear before any add clips, and one between two clipping adds
    writes = [(symbol_word(100) + 30, nm.ADDR_STATUS, nm.STATUS_SATURATED),
              (symbol_word(259) + 60, nm.ADDR_STATUS, nm.STATUS_SATURATED)]

    def info(stim, result):
        beats = result.taps
        lanes = []
        for lane in range(4):
            # beat b carries tap (b + 508 - 16) mod 508, so lane b mod 4
            last, data = beats[lane]
            lanes.append("(%d, %d)" % (nm.signed(data, 16), nm.signed(data >> 16, 16)))
        status = dict((addr, data) for addr, data, _ in result.regs)[nm.ADDR_STATUS]
        return ["Release 1.1 case. No notch is active, so the notched samples are the input samples.",
                "Constant lanes (I, Q): %s." % ", ".join("(%d, %d)" % (int(v.real), int(v.imag))
                                                          for v in levels),
                "%d periods from symbol word %d (CIR_SYMBOLS = %d), SFD in the last period, 508 beats." %
                (periods, symbol_word(1), periods - 1),
                "Lane 3 clips below -32768 from period 256 and lane 0 above 32767 from period 258;",
                "lanes 1 and 2 reach %d and %d. Taps of lanes 0 to 3: %s." %
                (100 * periods, -37 * periods, ", ".join(lanes)),
                "STATUS is written with bit 6 set at cycle %d, before any add clips, and at cycle %d," %
                (writes[0][0], writes[1][0]),
                "between two clipping periods, so cir_saturated reads 1 at the end (STATUS 0x%02x)." % status,
                "IRQ_ENABLE = 0x42, so irq is high at the end. STATUS and IRQ_ENABLE are compared with",
                "bit 6 (masks 0x7F and 0x4A)."]

    return dict(config=config, stream=stream, writes=writes, info=info, release="1.1",
                title="saturation: CIR adds that clip set cir_saturated")


def pick_lines(spectrum):
    lines = []
    for c, (k, power, freq) in enumerate(spectrum["picks"]):
        lines.append("  peak %d: bin %d, power %d, refined frequency 0x%05x (bin %.3f)"
                     % (c, k, power, freq, freq / 2048))
    if not spectrum["picks"]:
        lines.append("  no peak above the threshold")
    return lines


CASES = {
    "workload": case_workload,
    "update": case_update,
    "overrun": case_overrun,
    "offsets": case_offsets,
    "leakage": case_leakage,
    "peaks": case_peaks,
    "busy": case_busy,
    "residue": case_residue,
    "midsymbol": case_midsymbol,
    "ampwrite": case_ampwrite,
    "fixed": case_fixed,
    "abort": case_abort,
    "offgrid": case_offgrid,
    "saturation": case_saturation,
    "oneperiod": case_oneperiod,
    "owncontent": case_owncontent,
}

# generated at test time into build/, not kept under tests/cases
LONG_CASES = {
    "offgrid_long": case_offgrid_long,
}


# output

def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def results_equal(a, b):
    return a.smp == b.smp and a.taps == b.taps and a.regs == b.regs


VARIATIONS = (("early", nm.EARLY), ("middle", nm.MIDDLE), ("late", nm.LATE))


def build(job):
    name, root, grade, rules = job
    started = time.time()
    case = {**CASES, **LONG_CASES}[name]()
    stim = case["stream"].stim()
    config = case["config"]
    writes = case["writes"]
    runs = {}
    release = case.get("release", "1.0")
    for label, timing in VARIATIONS:
        model = nm.NbisModel(notches=NOTCHES, timing=timing, release=release, grade=grade, rules=rules)
        runs[label] = model.run(config, stim, writes)
    result = runs["early"]
    problems = []
    for label, other in runs.items():
        if not results_equal(result, other):
            problems.append("result differs with %s" % label)
        for cycle, text in other.ambiguous:
            problems.append("%s: cycle %d: %s" % (label, cycle, text))
    if not result.taps or result.taps[-1][0] != 1:
        if result.taps:
            problems.append("tap stream does not end with last")

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.mem"), "w") as handle:
        handle.write(hex_lines([(addr << 32) | data for addr, data in config] + [0xFFF00000000], 11))
    with open(os.path.join(folder, "stim.mem"), "w") as handle:
        handle.write(hex_lines([(word << 8) | flags for word, flags in stim], 18))
    with open(os.path.join(folder, "writes.mem"), "w") as handle:
        lines = [(cycle << 44) | (addr << 32) | data for cycle, addr, data in writes]
        handle.write(hex_lines(lines + [0xFFFFFFFFF00000000], 17))
    with open(os.path.join(folder, "expect_smp.mem"), "w") as handle:
        handle.write(hex_lines([(word << 8) | (sym << 1) | valid for word, valid, sym in result.smp], 18))
    with open(os.path.join(folder, "expect_taps.mem"), "w") as handle:
        handle.write(hex_lines([(last << 32) | data for last, data in result.taps] + [0xF00000000], 9))
    with open(os.path.join(folder, "expect_regs.mem"), "w") as handle:
        lines = [(addr << 64) | (data << 32) | mask for addr, data, mask in result.regs]
        handle.write(hex_lines(lines + [0xFFF << 64], 19))
    if "files" in case:
        for file_name, text in case["files"](stim, result).items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
    info = ["%s" % case["title"], "",
            "Generated by model/gen_cases.py (model version %s) for NOTCHES = %d%s%s%s." % (
                nm.VERSION, NOTCHES, "" if release == "1.0" else ", release %s" % release,
                "" if grade == "rated" else ", %s speed grade" % grade,
                "" if rules == "1.4" else ", notch rules of release %s" % rules),
            "Stream: %d cycles, %d AHB writes during the stream, %d tap beats expected." % (
                len(stim), len(writes), len(result.taps)), ""]
    info += case["info"](stim, result)
    info += ["", "Model events:"]
    info += ["  %6d  %s" % (cycle, text) for cycle, text in result.notes]
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("\n".join(info) + "\n")
    size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
    return name, time.time() - started, size, len(stim), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder that receives the case folders (default: tests/cases)")
    parser.add_argument("--grade", choices=sorted(nm.AMP_LATE), default="rated",
                        help="speed grade, which sets when an amplitude change applies (default: rated)")
    parser.add_argument("--rules", choices=nm.RULES, default="1.4",
                        help="release whose notch rules apply (default: 1.4)")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES and name not in LONG_CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    started = time.time()
    failed = 0
    total = 0
    with Pool(min(args.jobs, len(names))) as pool:
        for name, seconds, size, length, problems in pool.imap(build, [(name, args.out, args.grade, args.rules) for name in names]):
            total += size
            print("gen_cases: %-12s %6d cycles %8.1f kB %5.1f s %s" % (
                name, length, size / 1000, seconds, "ok" if not problems else "FAILED"), flush=True)
            for problem in problems:
                print("gen_cases:   %s" % problem, flush=True)
            failed += bool(problems)
    print("gen_cases: %d cases, %.2f MB, %.1f s, %d failed" % (len(names), total / 1e6,
                                                                time.time() - started, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
