#!/usr/bin/env python3
# Tail rounding case search

import argparse
import math
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import elche_model
import figures
import scenarios
from elche_model import (ElcheModel, inverse_transform, lfsr_seeds, noise_bins, sat16, signed, twiddle_lists,
                         window_overlap)
from table_words import mask_magnitude, twiddle_word

WIDTH = figures.XFORM_WIDTH
FULL_SCALE = 0xFFFF
BASE_PROFILE = {"peak": FULL_SCALE, "corner": 6.0, "floor": 300}
CASE_FILE = os.path.join(HERE, "rounding_case.py")

# A mask magnitude of 2^(30 - W) passes the Gaussian components unchanged
UNIT = 1 << (30 - WIDTH)


def log(text):
    print(text, flush=True)


# Arithmetic of the case

def window_overlap_rounded_up(time_real, tail, cosines, width):
    # Copy the model's window and overlap-add with 1 added to the tail product before the shift
    shift = width - 15
    phase = [0] * 256
    new_tail = [0] * 256
    for n in range(256):
        c = cosines[n]
        near = ((65536 - c) * time_real[n]) >> shift
        phase[n] = sat16((near + tail[n] + 32768) >> 16)
        new_tail[n] = signed((((65536 + c) * time_real[n + 256]) + 1) >> shift, 32)
    return phase, new_tail


class RoundedUpModel(ElcheModel):
    # Reference model with the rounded-up tail
    def _start_block(self, block):
        # Swap the model's window function for this block's computation only
        elche_model.window_overlap = window_overlap_rounded_up
        try:
            super()._start_block(block)
        finally:
            elche_model.window_overlap = window_overlap


def twiddle_tables():
    # Load the even twiddle words, as the bench runs do
    table = [None] * 256
    for index in range(0, 256, 2):
        table[index] = twiddle_word(index)
    cosines, sines, _ = twiddle_lists(table)
    return cosines, sines


def mask_words(magnitudes):
    return [(magnitudes[2 * k] & FULL_SCALE) | ((magnitudes[2 * k + 1] & FULL_SCALE) << 16) for k in range(256)]


def first_blocks(words, cosines, sines):
    # Return the real time samples of blocks 0 and 1 after ENABLE rises
    lfsr = lfsr_seeds()
    real, imag, lfsr, _ = noise_bins(words, lfsr, WIDTH)
    early, _ = inverse_transform(real, imag, cosines, sines, WIDTH)
    real, imag, lfsr, _ = noise_bins(words, lfsr, WIDTH)
    late, _ = inverse_transform(real, imag, cosines, sines, WIDTH)
    return early, late


def changed_samples(words, cosines=None, sines=None):
    # List the phase samples of block 1 that the rounded-up tail of block 0 changes
    if cosines is None:
        cosines, sines = twiddle_tables()
    early, late = first_blocks(words, cosines, sines)
    zero = [0] * 256
    _, tail = window_overlap(early, zero, cosines, WIDTH)
    _, tail_up = window_overlap_rounded_up(early, zero, cosines, WIDTH)
    phase, _ = window_overlap(late, tail, cosines, WIDTH)
    phase_up, _ = window_overlap(late, tail_up, cosines, WIDTH)
    return [n for n in range(256) if phase[n] != phase_up[n]]


# Targets
# With W = 16 the tail is wb x0 / 2 rounded down, so rounding up changes it only for an odd product,
# and p(n) of block 1 then changes only when its overlap sum sits one below a multiple of 2^16. For
# x0 = x(n + 256) of block 0 and x1 = x(n) of block 1 this needs c odd, x0 odd, x1 even and
# c (x0 - x1) = -1 mod 2^17, so each n allows exactly one difference. Only n = 61 and 195 allow one
# below 1,000, which needs a mask far above the usual profiles.

def targets(cosines, limit):
    modulus = 1 << 17
    found = []
    for n in range(256):
        c = cosines[n]
        if c % 2 == 0:
            continue
        difference = -pow(c % modulus, -1, modulus) % modulus
        if difference >= modulus // 2:
            difference -= modulus
        if abs(difference) <= limit:
            found.append((abs(difference), n, difference))
    return [(n, difference) for _, n, difference in sorted(found)]


def components():
    # Return the Gaussian components (real, imaginary) of every bin in blocks 0 and 1
    lfsr = lfsr_seeds()
    blocks = []
    for _ in range(2):
        real, imag, lfsr, _ = noise_bins([UNIT | (UNIT << 16)] * 256, lfsr, WIDTH)
        blocks.append((real, imag))
    return blocks


def slopes(blocks, block, position):
    # Change of x(position) for one unit of each bin's magnitude, from the inverse DFT
    real, imag = blocks[block]
    scale = float(UNIT * 512)
    result = []
    for k in range(512):
        angle = 2 * math.pi * k * position / 512
        result.append((real[k] * math.cos(angle) - imag[k] * math.sin(angle)) / scale)
    return result


# Search

def steer(n, difference, tables, blocks, tries):
    cosines, sines = tables
    early_slope = slopes(blocks, 0, n + 256)
    late_slope = slopes(blocks, 1, n)
    slope = [a - b for a, b in zip(early_slope, late_slope)]

    # Start from the profile at full-scale peak
    magnitudes = [mask_magnitude(k, **BASE_PROFILE) for k in range(512)]
    predicted = sum(s * m for s, m in zip(slope, magnitudes))

    # Set the strongest bins to full scale or zero until the predicted difference is reached
    order = sorted(range(1, 512), key=lambda k: -abs(slope[k]))
    for k in order:
        need = difference - predicted
        if abs(need) < 0.5:
            break
        value = FULL_SCALE if (slope[k] > 0) == (need > 0) else 0
        if abs((value - magnitudes[k]) * slope[k]) > abs(need):
            value = min(FULL_SCALE, max(0, magnitudes[k] + int(round(need / slope[k]))))
        predicted += (value - magnitudes[k]) * slope[k]
        magnitudes[k] = value

    # Pick tuning bins that move mostly one block's sample
    early_tuners = sorted((k for k in order if abs(early_slope[k]) > 3 * abs(late_slope[k])),
                          key=lambda k: -abs(early_slope[k]))[:8]
    late_tuners = sorted((k for k in order if abs(late_slope[k]) > 3 * abs(early_slope[k])),
                         key=lambda k: -abs(late_slope[k]))[:8]

    # Correct the exact samples with two tuning bins at a time
    for attempt in range(tries):
        words = mask_words(magnitudes)
        early, late = first_blocks(words, cosines, sines)
        x0 = early[n + 256]
        x1 = late[n]
        if n in changed_samples(words, cosines, sines):
            log("  n %d: hit after %d evaluations, x0 %d, x1 %d" % (n, attempt + 1, x0, x1))
            return magnitudes, x0, x1
        wanted_early = x0 if x0 % 2 else x0 + (1 if attempt % 2 else -1)
        wanted_late = wanted_early - difference
        a = early_tuners[attempt % len(early_tuners)]
        b = late_tuners[(attempt // len(early_tuners)) % len(late_tuners)]
        determinant = early_slope[a] * late_slope[b] - early_slope[b] * late_slope[a]
        error_early = wanted_early - x0
        error_late = wanted_late - x1
        step_a = (error_early * late_slope[b] - error_late * early_slope[b]) / determinant
        step_b = (early_slope[a] * error_late - late_slope[a] * error_early) / determinant
        magnitudes[a] = min(FULL_SCALE, max(0, magnitudes[a] + int(round(step_a))))
        magnitudes[b] = min(FULL_SCALE, max(0, magnitudes[b] + int(round(step_b))))
    log("  n %d: no hit in %d evaluations" % (n, tries))
    return None


def changed_outputs(case, directory):
    # Generate the run with the reference model and with the rounded-up tail, and count differing outputs
    def scenario(bench):
        return scenarios.run_rounding(bench, case)

    scenarios.generate("rounding", ElcheModel, os.path.join(directory, "model"), scenario)
    scenarios.generate("rounding", RoundedUpModel, os.path.join(directory, "mutant"), scenario)
    with open(os.path.join(directory, "model", "rounding", "core.txt")) as handle:
        expected = handle.readlines()
    with open(os.path.join(directory, "mutant", "rounding", "core.txt")) as handle:
        rounded_up = handle.readlines()
    if len(expected) != len(rounded_up):
        raise RuntimeError("the two runs differ in length")
    changed = [number for number, (a, b) in enumerate(zip(expected, rounded_up)) if a != b]
    inputs_differ = [number for number in changed if expected[number].split()[:5] != rounded_up[number].split()[:5]]
    if inputs_differ:
        raise RuntimeError("the two runs differ in their inputs at line %d" % inputs_differ[0])
    return changed


class Case:
    def __init__(self, n, difference, magnitudes, x0, x1):
        self.SAMPLE = n
        self.DIFFERENCE = difference
        self.MASK_WORDS = mask_words(magnitudes)
        self.EARLY_SAMPLE = x0
        self.LATE_SAMPLE = x1
        base = [mask_magnitude(k, **BASE_PROFILE) for k in range(512)]
        self.CHANGED_BINS = {k: magnitudes[k] for k in range(512) if magnitudes[k] != base[k]}


def write_case(case, lines_changed, path):
    with open(path, "w") as handle:
        handle.write("# Tail rounding case\n")
        handle.write("# Generated by rounding_search.py from the reference model; run it again rather than edit.\n\n")
        handle.write("# Phase sample n of block 1 and the difference x(n + 256) of block 0 minus x(n) of block 1\n")
        handle.write("SAMPLE = %d\n" % case.SAMPLE)
        handle.write("DIFFERENCE = %d\n" % case.DIFFERENCE)
        handle.write("EARLY_SAMPLE = %d\n" % case.EARLY_SAMPLE)
        handle.write("LATE_SAMPLE = %d\n\n" % case.LATE_SAMPLE)
        handle.write("# Mask profile and the bins that the search changed\n")
        handle.write("PROFILE = %r\n" % (BASE_PROFILE,))
        handle.write("CHANGED_BINS = {\n")
        items = sorted(case.CHANGED_BINS.items())
        for start in range(0, len(items), 6):
            handle.write("    " + " ".join("%d: %d," % item for item in items[start:start + 6]) + "\n")
        handle.write("}\n\n")
        handle.write("# Mask words 0x000 to 0x0FF\n")
        handle.write("MASK_WORDS = [\n")
        for start in range(0, 256, 8):
            handle.write("    " + " ".join("0x%08X," % word for word in case.MASK_WORDS[start:start + 8]) + "\n")
        handle.write("]\n\n")
        handle.write("# Output lines of the run that the rounded-up tail changes\n")
        handle.write("LINES_CHANGED = %d\n" % lines_changed)


def main():
    parser = argparse.ArgumentParser(description="Search a mask that puts a block-1 overlap sum on a rounding step")
    parser.add_argument("--limit", type=int, default=2000, help="largest difference x0 - x1 to try")
    parser.add_argument("--tries", type=int, default=400, help="exact evaluations for each target")
    parser.add_argument("--out", default=CASE_FILE, help="case file to write")
    arguments = parser.parse_args()

    tables = twiddle_tables()
    blocks = components()
    candidates = targets(tables[0], arguments.limit)
    log("rounding search: %d targets (n, difference): %s" % (len(candidates), candidates))
    for n, difference in candidates:
        log("rounding search: steering x(%d) of block 0 minus x(%d) of block 1 to %d" % (n + 256, n, difference))
        found = steer(n, difference, tables, blocks, arguments.tries)
        if found is None:
            continue
        case = Case(n, difference, *found)
        log("rounding search: %d bins changed, checking the whole run" % len(case.CHANGED_BINS))
        with tempfile.TemporaryDirectory() as directory:
            changed = changed_outputs(case, directory)
        if not changed:
            log("rounding search: no output line changes, next target")
            continue
        log("rounding search: %d output lines change, first at line %d" % (len(changed), changed[0] + 1))
        write_case(case, len(changed), arguments.out)
        log("rounding search: wrote %s" % arguments.out)
        return 0
    log("rounding search: FAIL, no target gave a case")
    return 1


if __name__ == "__main__":
    sys.exit(main())
