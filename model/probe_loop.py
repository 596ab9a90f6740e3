#!/usr/bin/env python3
"""Offsets that the frequency loop leaves, by mu and step"""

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
STARTS = (900, -700)
# the region in which the residue limit is stated
REGION_MU = (7, 8, 9)
REGION_STEPS = (4, 5, 6)
REGION_AMPLITUDES = (20, 24, 28, 35, 50)
# Tones near a multiple of a quarter of the sample rate, 2^18 frequency LSBs,
# where the four lanes' phasors stand a quarter turn apart, are measured on
# their own and left out of the region.
QUARTER = 2 ** 18
QUARTER_CLEAR = 1500
QUARTER_OFFSETS = range(-1500, 1501, 100)
QUARTER_AMPLITUDES = (20, 28, 50)
QUARTER_BANDS = (300, 600, 900, 1200, 1500)


def update_reach(mu):
    """Largest move of the amplitude in a symbol, LSB of tone amplitude."""
    return 2 ** (11.5 - mu)


def follows(mu, step, amplitude):
    """Whether the update stays below the tone and reaches its turn at one step."""
    turn = amplitude * 2 * math.pi * 508 * 2 ** step / 2 ** 20
    return update_reach(mu) < amplitude and turn <= update_reach(mu)


def tones(count):
    """Tone frequencies spread over 120,000 to 920,000, off the symbol grid."""
    return [120000 + (799000 * i) // max(1, count - 1) + 173.3 * (i % 3) for i in range(count)]


def quarter_distance(freq):
    """Distance of a frequency from the nearest multiple of 2^18."""
    return abs(freq - QUARTER * round(freq / QUARTER))


def quarter_tones():
    """Tones within QUARTER_CLEAR of 2^18, 2^19 and 3 * 2^18."""
    return [k * QUARTER + offset + 0.7 for k in (1, 2, 3) for offset in QUARTER_OFFSETS]


def tone_stream(amplitude, freq, symbols, noise, seed):
    rng = random.Random(seed)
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


def trace(job):
    """Notch frequency against the tone at each symbol word, for one run."""
    rules, mu, step, amplitude, freq, start, noise = job
    config = [(nm.ADDR_LOOP, 0x100 | step),
              (nm.notch_ctrl_addr(0), 1 | 4 | (mu << 8)),
              (nm.notch_freq_addr(0), int(round(freq)) + start)]
    seed = int(freq) ^ (mu << 4) ^ step
    stim = tone_stream(amplitude, freq, SYMBOLS, noise, seed)
    result = nm.NbisModel(notches=1, rules=rules).run(config, stim, tail=10)
    offsets = [states[0][1] - freq for _, _, states in result.symbols]
    settled = max(abs(x) for x in offsets[SETTLED:])
    near = 3 * 2 ** step
    pulled = next((i for i, x in enumerate(offsets) if abs(x) <= near), None)
    return job, settled, pulled


def run_grid(pool, jobs):
    worst = {}
    slowest = {}
    quarter = {}
    for (rules, mu, step, amplitude, freq, start, noise), settled, pulled in pool.imap_unordered(trace, jobs, 8):
        if quarter_distance(freq) < QUARTER_CLEAR:
            band = min(b for b in QUARTER_BANDS if quarter_distance(freq) <= b)
            for key in ((rules, mu, step, band), (rules, band)):
                runs, lost, largest, example = quarter.get(key, (0, 0, -1.0, None))
                runs += 1
                if pulled is None:
                    lost += 1
                elif settled > largest:
                    largest = settled
                    example = (amplitude, freq, start)
                quarter[key] = (runs, lost, largest, example)
            continue
        for key in ((rules, mu, step), (rules, mu, step, amplitude)):
            if settled > worst.get(key, (-1.0,))[0]:
                worst[key] = (settled, amplitude, freq, start, noise)
            slowest[key] = max(slowest.get(key, 0), SYMBOLS if pulled is None else pulled)
    return worst, slowest, quarter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--rules", default="1.8", help="notch rules, comma-separated")
    parser.add_argument("--mu", default="5,6,7,8,9,10,11,12")
    parser.add_argument("--steps", default="2,3,4,5,6,7")
    parser.add_argument("--tones", type=int, default=8, help="tones of the whole table")
    parser.add_argument("--region-tones", type=int, default=64, help="tones in the region, with those of the table")
    args = parser.parse_args()
    rules = args.rules.split(",")
    mus = [int(v) for v in args.mu.split(",")]
    steps = [int(v) for v in args.steps.split(",")]

    # every setting, two amplitudes with noise
    table = list(itertools.product(rules, mus, steps, (20, 50), tones(args.tones), STARTS, (1.5,)))
    table = [job for job in table if not (job[1] in REGION_MU and job[2] in REGION_STEPS)]
    # the region, more tones and amplitudes, with and without noise
    region_tones = sorted(f for f in set(tones(args.region_tones)) | set(tones(args.tones))
                          if quarter_distance(f) >= QUARTER_CLEAR)
    region = list(itertools.product(rules, [mu for mu in mus if mu in REGION_MU],
                                    [step for step in steps if step in REGION_STEPS],
                                    REGION_AMPLITUDES, region_tones, STARTS, (0.0, 1.5)))
    # tones near a quarter of the sample rate, in the region's cells
    near = list(itertools.product(rules, [mu for mu in mus if mu in REGION_MU],
                                  [step for step in steps if step in REGION_STEPS],
                                  QUARTER_AMPLITUDES, quarter_tones(), STARTS, (1.5,)))
    print("probe: %d runs of %d symbols, offsets read from symbol %d, starts %s LSBs from the tone"
          % (len(table) + len(region) + len(near), SYMBOLS, SETTLED, " and ".join("%+d" % s for s in STARTS)))
    print("probe: region mu %s, steps %s: %d tones from %d to %d, amplitudes %s LSB, noise 0 and 1.5 LSB rms"
          % (REGION_MU, REGION_STEPS, len(region_tones), region_tones[0], region_tones[-1],
             ", ".join(str(a) for a in REGION_AMPLITUDES)))
    print("probe: region's tones at least %d LSBs from a multiple of %d; near them, %d tones from %+d to %+d "
          "LSBs of %d, %d and %d, amplitudes %s LSB, noise 1.5 LSB rms"
          % (QUARTER_CLEAR, QUARTER, len(quarter_tones()), QUARTER_OFFSETS[0], QUARTER_OFFSETS[-1],
             QUARTER, 2 * QUARTER, 3 * QUARTER, ", ".join(str(a) for a in QUARTER_AMPLITUDES)))
    print("probe: elsewhere: %d tones, amplitudes 20 and 50 LSB, noise 1.5 LSB rms" % args.tones)
    with Pool(args.jobs) as pool:
        worst, slowest, quarter = run_grid(pool, table + region + near)

    for rule in rules:
        print("probe: rules %s, largest offset after symbol %d in frequency LSBs, and the last symbol to come "
              "within 3 steps of the tone (%d: never)" % (rule, SETTLED, SYMBOLS))
        print("probe: mu   " + "  ".join("step %d     " % step for step in steps))
        for mu in mus:
            cells = ["%6.0f /%4d" % (worst[(rule, mu, step)][0], slowest[(rule, mu, step)]) for step in steps]
            print("probe: %2d   %s" % (mu, "  ".join(cells)))
        # the region: the update below the tone and reaching its turn
        inside = [(worst[(rule, mu, step, amplitude)], mu, step) for mu in mus for step in steps
                  for amplitude in REGION_AMPLITUDES if mu in REGION_MU and step in REGION_STEPS
                  and (rule, mu, step, amplitude) in worst and follows(mu, step, amplitude)]
        if not inside:
            continue
        print("probe: rules %s, region: mu 7 to 9, steps 4 to 6, tones that the update stays below and "
              "whose turn at one step it reaches" % rule)
        for mu in REGION_MU:
            for step in REGION_STEPS:
                kept = [a for a in REGION_AMPLITUDES if follows(mu, step, a)]
                left = [a for a in REGION_AMPLITUDES if not follows(mu, step, a)]
                if (rule, mu, step) not in worst:
                    continue
                largest = max(worst[(rule, mu, step, a)][0] for a in kept) if kept else 0.0
                outside = max(worst[(rule, mu, step, a)][0] for a in left) if left else 0.0
                line = "probe: rules %s, mu %d, step %d:" % (rule, mu, step)
                if kept:
                    line += " tones of %s LSB within %.1f LSBs, pulled in by symbol %d" % (
                        ", ".join(str(a) for a in kept), largest, max(slowest[(rule, mu, step, a)] for a in kept))
                if left:
                    line += "%s outside the bounds, tones of %s LSB within %.1f LSBs" % (
                        ";" if kept else "", ", ".join(str(a) for a in left), outside)
                print(line)
        (largest, amplitude, freq, start, noise), mu, step = max(inside)
        print("probe: rules %s, region's largest offset %.1f LSBs at mu %d, step %d, %d LSB tone at %.1f, "
              "start %+d, noise %.1f" % (rule, largest, mu, step, amplitude, freq, start, noise))
        # near a quarter of the sample rate, by distance from it
        for band in QUARTER_BANDS:
            if (rule, band) not in quarter:
                continue
            runs, lost, largest, example = quarter[(rule, band)]
            line = "probe: rules %s, tones %d to %d LSBs from a multiple of %d: %d runs, %d never within 3 steps" % (
                rule, band - 300 if band > 300 else 0, band, QUARTER, runs, lost)
            if example is not None:
                line += ", the others within %.1f LSBs (%d LSB tone at %.1f, start %+d)" % ((largest,) + example)
            print(line)


if __name__ == "__main__":
    main()
