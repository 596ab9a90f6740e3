#!/usr/bin/env python3
"""A strong tone that the frequency loop must pull in at mu 9, steps 6 and 7

The stimulus is the bench's strong-tone source, word for word: a tone of
50 LSB at 691,060.6 frequency LSBs in every lane, with a start phase and
noise of 1.5 LSB rms on I and Q drawn from a 32-bit xorshift generator whose
state starts at the run's seed times 2,654,435,761 (each noise value is the
sum of twelve uniform draws less 6, times 1.5). The notch is loaded 900 LSBs
above the tone with mu 9 (or --mu) at the first symbol word, and the loop is switched
on one symbol later. A run is lost when the notch never comes within three
steps of the tone in 400 symbols. The script lists the lost runs by rules
and step, which gives the seeds of the bench's runs.
"""

import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nbis_model as nm  # noqa: E402

AMPLITUDE = 50.0
FREQ = 691060.6
NOISE = 1.5
LOAD_ABOVE = 900
SYMBOLS = 400
SETTLED = 200
MU = 9
# the bench's writes land at the core a few cycles after these words
NOTCH_WORD = nm.SYMBOL_WORDS + 6
LOOP_WORD = 2 * nm.SYMBOL_WORDS + 6


class Xorshift:
    """The bench's generator: 32-bit xorshift with shifts 13, 17 and 5."""

    def __init__(self, seed):
        # spread small seeds over the state, so that the first draws differ
        self.state = (seed * 2654435761) & 0xFFFFFFFF
        if self.state == 0:
            raise ValueError("seed must not be 0 modulo 2^32")

    def uniform(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x / 4294967296.0

    def normal(self):
        return sum(self.uniform() for _ in range(12)) - 6.0


def round_away(value):
    return int(math.floor(value + 0.5)) if value >= 0.0 else -int(math.floor(-value + 0.5))


def strong_stream(seed, symbols=SYMBOLS, amplitude=AMPLITUDE, freq=FREQ, noise=NOISE):
    """Words of the bench's strong-tone source, a symbol word every 127 words from word 0."""
    rng = Xorshift(seed)
    start = 2.0 * math.pi * rng.uniform()
    stim = []
    for m in range(nm.SYMBOL_WORDS * symbols):
        lanes = []
        for lane in range(4):
            cycles = (4 * m + lane) * freq / 1048576.0
            angle = 2.0 * math.pi * (cycles - math.floor(cycles)) + start
            value_i = round_away(amplitude * math.cos(angle) + noise * rng.normal())
            value_q = round_away(amplitude * math.sin(angle) + noise * rng.normal())
            lanes.append((value_i, value_q))
        flags = 1 | (2 if m % nm.SYMBOL_WORDS == 0 else 0) | 0x20
        stim.append((nm.pack_word(lanes), flags))
    return stim


def trace(job):
    """Notch frequency against the tone at each symbol word of one run."""
    rules, grade, step, seed, amplitude = job
    writes = [(NOTCH_WORD, nm.notch_ctrl_addr(0), 1 | 4 | (MU << 8)),
              (NOTCH_WORD, nm.notch_freq_addr(0), round_away(FREQ) + LOAD_ABOVE),
              (LOOP_WORD, nm.ADDR_LOOP, 0x100 | step)]
    model = nm.NbisModel(notches=1, rules=rules, grade=grade)
    result = model.run([], strong_stream(seed, amplitude=amplitude), writes, tail=10)
    offsets = [states[0][1] - FREQ for _, _, states in result.symbols]
    near = 3 * 2 ** step
    pulled = next((i for i, x in enumerate(offsets) if abs(x) <= near), None)
    settled = max(abs(x) for x in offsets[SETTLED:])
    return job, pulled, settled, offsets[-1]


def main():
    global MU
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--rules", default="1.4,1.7,1.8")
    parser.add_argument("--grade", default="rated", choices=sorted(nm.AMP_LATE))
    parser.add_argument("--steps", default="6,7")
    parser.add_argument("--seeds", default="1-96", help="first-last, or a comma-separated list")
    parser.add_argument("--amplitude", type=float, default=AMPLITUDE, help="tone amplitude, LSB")
    parser.add_argument("--mu", type=int, default=MU, help="the notch's mu")
    args = parser.parse_args()
    if "-" in args.seeds:
        first, last = (int(v) for v in args.seeds.split("-"))
        seeds = list(range(first, last + 1))
    else:
        seeds = [int(v) for v in args.seeds.split(",")]
    rules = args.rules.split(",")
    MU = args.mu
    steps = [int(v) for v in args.steps.split(",")]
    jobs = [(r, args.grade, step, seed, args.amplitude) for r in rules for step in steps for seed in seeds]
    print("probe: %d runs, %s grade: %.0f LSB tone at %.1f, noise %.1f LSB rms, notch loaded %d LSBs above "
          "with mu %d, %d symbols" % (len(jobs), args.grade, args.amplitude, FREQ, NOISE, LOAD_ABOVE, MU, SYMBOLS))
    with Pool(args.jobs) as pool:
        results = pool.map(trace, jobs)
    for r in rules:
        for step in steps:
            runs = [x for x in results if x[0][0] == r and x[0][2] == step]
            lost = [x for x in runs if x[1] is None]
            kept = [x for x in runs if x[1] is not None]
            line = "probe: rules %s, step %d: %d of %d runs lost" % (r, step, len(lost), len(runs))
            if kept:
                line += "; the others pulled in by symbol %d, then within %.1f LSBs" % (
                    max(x[1] for x in kept), max(x[2] for x in kept))
            print(line)
            for (_, _, _, seed, _), _, _, last in lost:
                print("probe: rules %s, step %d, seed %d lost: %.1f LSBs from the tone after %d symbols"
                      % (r, step, seed, last, SYMBOLS))


if __name__ == "__main__":
    main()
