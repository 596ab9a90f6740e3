#!/usr/bin/env python3
"""Offsets that the frequency loop leaves, and the residue at those offsets"""

import argparse
import itertools
import math
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nbis_model as nm  # noqa: E402

SYMBOLS = 400
SETTLED = 200
# tones with a whole number of cycles per symbol and between grid points
TONES = (211 * 2 ** 20 / 508, 211 * 2 ** 20 / 508 + 333.3, 150.37 * 2 ** 11)
STARTS = (900, -700)
# noise in each part of each sample, rms LSB
NOISE = (0.0, 1.5)


def tone_stream(amplitude, freq, symbols, noise):
    rng = random.Random(7)
    stim = []
    for m in range(nm.SYMBOL_WORDS * symbols):
        lanes = []
        for lane in range(4):
            phase = 2 * math.pi * (4 * m + lane) * freq / 2 ** 20
            lanes.append((int(nm.round_away(amplitude * math.cos(phase) + rng.gauss(0.0, noise))),
                          int(nm.round_away(amplitude * math.sin(phase) + rng.gauss(0.0, noise)))))
        flags = 1 | (2 if m % nm.SYMBOL_WORDS == 0 else 0) | 0x20
        stim.append((nm.pack_word(lanes), flags))
    return stim


def offsets(job):
    """Notch frequency against the tone at each symbol word, for one setting."""
    rules, mu, step, amplitude, freq, start, noise = job
    config = [(nm.ADDR_LOOP, 0x100 | step),
              (nm.notch_ctrl_addr(0), 1 | 4 | (mu << 8)),
              (nm.notch_freq_addr(0), int(round(freq)) + start)]
    result = nm.NbisModel(notches=1, rules=rules).run(config, tone_stream(amplitude, freq, SYMBOLS, noise), tail=10)
    return job, [states[0][1] - freq for _, _, states in result.symbols]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--mu", default="5,6,7,8,9,10,11,12")
    parser.add_argument("--steps", default="3,4,5,6")
    parser.add_argument("--amplitudes", default="20,28,50")
    args = parser.parse_args()
    mus = [int(v) for v in args.mu.split(",")]
    steps = [int(v) for v in args.steps.split(",")]
    amplitudes = [int(v) for v in args.amplitudes.split(",")]
    jobs = list(itertools.product(nm.RULES, mus, steps, amplitudes, TONES, STARTS, NOISE))
    print("probe: %d runs of %d symbols, offsets read over the last %d, noise %s LSB rms"
          % (len(jobs), SYMBOLS, SYMBOLS - SETTLED, " and ".join("%.1f" % n for n in NOISE)))
    with Pool(args.jobs) as pool:
        results = pool.map(offsets, jobs)
    worst = {}
    for (rules, mu, step, amplitude, _, _, _), trace in results:
        key = (rules, step, amplitude, mu)
        worst[key] = max(worst.get(key, 0.0), max(abs(x) for x in trace[SETTLED:]))
    print("probe: largest offset after symbol %d, in units of 2^step, by rules, step, amplitude and mu" % SETTLED)
    print("probe: rules step amplitude  " + "  ".join("mu %2d" % mu for mu in mus))
    for rules, step, amplitude in itertools.product(nm.RULES, steps, amplitudes):
        row = ["%5.2f" % (worst[(rules, step, amplitude, mu)] / 2 ** step) for mu in mus]
        print("probe: %5s %4d %9d  %s" % (rules, step, amplitude, "  ".join(row)))
    print("probe: largest offset in frequency LSBs over mu 7 to 9 and every amplitude")
    for rules, step in itertools.product(nm.RULES, steps):
        largest = max(worst[(rules, step, amplitude, mu)] for amplitude in amplitudes for mu in mus if 7 <= mu <= 9)
        print("probe: rules %s step %d: %.1f LSBs, %.2f times 2^step" % (rules, step, largest, largest / 2 ** step))


if __name__ == "__main__":
    main()
