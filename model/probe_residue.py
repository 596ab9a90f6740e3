#!/usr/bin/env python3
"""Residue of a tone that lies between oscillator steps"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gc  # noqa: E402
import nbis_model as nm  # noqa: E402

PERIODS = int(os.environ.get("PROBE_PERIODS", 1024))
# a whole number of tone cycles per symbol, so the tone adds up over the periods
TONE_BINS = 77 * 512 / 508
AMPLITUDE = int(os.environ.get("PROBE_AMPLITUDE", 40))
MU = int(os.environ.get("PROBE_MU", 11))


def tone_left(offset_steps, notch, amplitude=AMPLITUDE):
    """Tone per tap in the regenerated window, and in the window without a notch."""
    words = gc.symbol_word(PERIODS + 8)
    stream = gc.Stream(words, seed=14)
    stream.symbols()
    stream.tone(TONE_BINS + offset_steps / 2048.0, amplitude, phase=2.0)
    stream.preamble(12)
    stream.noise(1.5)

    # fix the notch on the grid point nearest the tone, offset_steps below the tone
    config = [(nm.ADDR_CIR_SYMBOLS, PERIODS - 1)]
    if notch:
        config += [(nm.notch_ctrl_addr(0), gc.notch_ctrl(enable=True, fixed=True, adapt=True, mu=MU)),
                   (nm.notch_freq_addr(0), gc.freq_word(TONE_BINS))]
    stream.level(gc.ACQ, gc.symbol_word(0) + 20, gc.symbol_word(PERIODS + 2))
    stream.level(gc.SFD, gc.symbol_word(PERIODS) + 40, gc.symbol_word(PERIODS + 2))

    result = nm.NbisModel(notches=1).run(config, stream.stim(), [])
    data = result.streams[0]
    clean = stream.samples - stream.tone_part
    n = (np.arange(nm.TAPS) + nm.TAPS - 4 * nm.D) % nm.TAPS
    ideal = np.zeros(nm.TAPS, dtype=complex)
    for period in range(PERIODS):
        first = 4 * (gc.symbol_word(1 + period) + nm.D)
        ideal += clean[first + n]
    beats = np.array([complex(nm.signed(b, 16), nm.signed(b >> 16, 16)) for b in data["beats"]])
    raw = np.array([complex(i, q) for i, q in data["raw"]])
    reference = np.exp(-2j * np.pi * (TONE_BINS + offset_steps / 2048.0) / 512 * np.arange(nm.TAPS))
    after = abs(np.sum((beats - ideal) * reference[n])) / nm.TAPS
    before = abs(np.sum((raw - ideal) * reference[n])) / nm.TAPS
    spread = np.sqrt(np.mean(np.abs(beats - ideal) ** 2))
    return after, before, spread


def main():
    offsets = [float(v) for v in os.environ.get("PROBE_OFFSETS", "0,0.5,4,16,64").split(",")]
    full = AMPLITUDE * PERIODS
    print("probe: tone at bin %.2f + offset, %d LSB, %d periods, notch fixed at bin %.2f, mu %d"
          % (TONE_BINS, AMPLITUDE, PERIODS, TONE_BINS, MU))
    print("probe: the tone adds up to %d LSB per tap over the periods" % full)
    _, _, floor = tone_left(0.0, notch=True, amplitude=0)
    print("probe: with the notch on and no tone the window differs from the tone-free sum by %.1f LSB rms per tap" % floor)
    print("probe: offset (LSBs)  before the subtraction  after it  share  rms per tap")
    for offset in offsets:
        left, before, spread = tone_left(offset, notch=True)
        print("probe: %13.1f  %22.1f  %8.1f  %4.1f%%  %11.1f" % (offset, before, left, 100 * left / full, spread))


if __name__ == "__main__":
    main()
