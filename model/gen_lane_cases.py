#!/usr/bin/env python3
"""Writes the lane testbench cases tests/cases/lane_<case>_<stream>.hex from pfb_model.

Every file holds one hex value per line. Samples are two's complement, I in the low half.

  info          0 pairs, 1 skew-line words, 2 output samples K, 3 settings M, 4 RATE,
                5 pair that carries the swap to bank A, 6 pair that carries the swap to
                bank B (0xFFFF: no such swap), 7 throughput window in words (0: none),
                8 setting changes, 9 clk_core cycles between setting changes
  br_in         one 32-bit commutator pair per line (br_in_data)
  coef          bank A taps 0 to 7, then bank B taps 0 to 7, 16 bits each
  br_out_tapsT  expected br_out_data pairs (64 bits) for TAPS = T, T = 3 to 6
  sk            one 64-bit skew-line word per line (sk_data)
  setting       FRAC_DELAY then correction, 16 bits each, for settings 0 to M-1
  eq            expected output sample k under setting m on line m*K + k (32 bits)
  word          skew-line word whose accumulator step emits sample k, floor(b_k/2)

Setting 0 holds from the start. Change n (n = 1, 2, ...) applies setting n mod M, and
consecutive settings differ in exactly one of FRAC_DELAY (a register write) and the
correction (eq_corr). The testbench chooses the cycles of the pairs and words.

A case with boundary=R runs at rate 0 with one setting whose FRAC_DELAY plus correction
is an odd mu below 2^16. From output BOUNDARY_START on, pfb_model.boundary_plan(R) gives
outputs whose I and Q windows put a Horner product exactly on the edge of its truncation,
so that a carry gained or lost in that step changes the output.
"""

import argparse
import os
import random
import sys

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import pfb_model

ROOT = os.path.dirname(MODEL_DIR)
NO_SWAP = 0xFFFF
TAPS_RANGE = range(3, 7)
BOUNDARY_START = 20


# CASES

CASES = [
    dict(name="workload", seed=101, pairs=1100, words=1100, rate=0x0000,
         settings=[(0x2F1B, 0x0C35)], window=1024),
    dict(name="filter", seed=102, pairs=320, words=48, rate=0x0000,
         settings=[(0x0000, 0x0000)], extreme_coefs=True, extreme_pairs=True),
    dict(name="swap", seed=103, pairs=360, words=48, rate=0x0000,
         settings=[(0x0000, 0x0000)], swap_b=170),
    dict(name="carry", seed=104, pairs=48, words=300, rate=0xC35A,
         settings=[(0x1357, -0x2468)]),
    dict(name="carry_half", seed=105, pairs=48, words=300, rate=0x8000,
         settings=[(0xFEDC, 0x0123)]),
    dict(name="carry_max", seed=106, pairs=48, words=300, rate=0xFFFF,
         settings=[(0x8001, -0x7FFF)]),
    dict(name="small_rate", seed=107, pairs=48, words=3000, rate=0x0107,
         settings=[(0x00C8, 0x0011)]),
    dict(name="corr", seed=108, pairs=48, words=820, rate=0x2345,
         settings=[(0x0000, 0x0000), (0x0000, -0x8000), (0xFFFF, -0x8000),
                   (0xFFFF, 0x7FFF), (0x0000, 0x7FFF), (0x0000, -0x0001),
                   (0x8000, -0x0001), (0x8000, -0x8000), (0x7FFF, -0x8000),
                   (0x7FFF, 0x4000), (0x0001, 0x4000), (0x0001, -0x4000),
                   (0xC000, -0x4000), (0xC000, 0x0000), (0x0000, 0x0000)],
         changes=14, period=48),
    dict(name="latency", seed=109, pairs=48, words=2700, rate=0x0900,
         settings=[(0x1000, 0x5000), (0x1000, -0x5000)], changes=72, period=38,
         amplitude=12000, distinct=True),
    dict(name="latency_fast", seed=114, pairs=48, words=1300, rate=0xFFFF,
         settings=[(0x0800, 0x6000), (0x0800, -0x6000)], changes=32, period=38,
         amplitude=12000, distinct=True),
    dict(name="regs", seed=110, pairs=300, words=300, rate=0x1111,
         settings=[(0x4321, -0x1234)]),
    dict(name="reset", seed=111, pairs=400, words=400, rate=0x0A00,
         settings=[(0x0F0F, 0x0707)]),
    dict(name="restart", seed=112, pairs=240, words=240, rate=0x3001,
         settings=[(0x0000, -0x3000)], swap_a=30),
    dict(name="gaps", seed=113, pairs=500, words=500, rate=0x0C00,
         settings=[(0x8000, 0x2000)]),
    dict(name="horner", seed=115, pairs=48, words=210, rate=0x0000,
         settings=[(0xB5C3, -0x1234)], boundary=6),
]


# STIMULUS

def random_sample(rng, low, high):
    return (rng.randint(low, high), rng.randint(low, high))


def make_pairs(rng, count, extreme):
    pairs = []
    while len(pairs) < count:
        if extreme and rng.random() < 0.3:
            value = rng.choice([-128, 127])
            for _ in range(rng.randint(4, 12)):
                pairs.append(((value, -value - 1), (value, -value - 1)))
        else:
            pairs.append((random_sample(rng, -128, 127), random_sample(rng, -128, 127)))
    return pairs[:count]


def make_coefs(rng, extreme):
    if extreme:
        choices = [-32768, 32767, -32768, 32767, -1, 1, 0]
        return [rng.choice(choices) if rng.random() < 0.5 else rng.randint(-32768, 32767)
                for _ in range(8)]
    return [rng.randint(-20000, 20000) for _ in range(8)]


def plant_boundaries(rng, words, case):
    frac, corr = case["settings"][0]
    mu = frac + corr
    if case["rate"] != 0 or len(case["settings"]) != 1 or not 0 <= mu < 0x10000 or mu % 2 == 0:
        raise SystemExit(f"{case['name']}: boundary windows need rate 0 and one setting with an odd mu")
    samples = [list(sample) for word in words for sample in word]
    plan = pfb_model.boundary_plan(case["boundary"])
    for k, *combos in plan:
        windows = [pfb_model.boundary_window(rng, mu, step, sign, -32768, 32767) for step, sign in combos]
        for m in range(4):
            samples[BOUNDARY_START + k + 1 + m] = [windows[0][m], windows[1][m]]
    return [(tuple(samples[2 * n]), tuple(samples[2 * n + 1])) for n in range(len(words))], plan


def check_boundaries(case, samples, outputs, plan):
    frac, corr = case["settings"][0]
    mu = frac + corr
    for k, *combos in plan:
        index = BOUNDARY_START + k
        for component, (step, sign) in enumerate(combos):
            window = [samples[index + 1 + m][component] for m in range(4)]
            terms = pfb_model.horner_terms(window, mu)
            expected = 0xFFFF if sign > 0 else 0
            if (terms[step][0] * mu) & 0xFFFF != expected or outputs[0][index][component] != pfb_model.horner_output(terms[0][2]):
                raise SystemExit(f"{case['name']}: output {index} does not carry its boundary window")


# EXPECTED VALUES

def expected_filter(pairs, bank_a, bank_b, swap_a, swap_b, taps):
    zero = [0] * taps
    coefs = {"zero": zero, "a": bank_a[:taps], "b": bank_b[:taps]}
    constant = {key: pfb_model.branch_filter(pairs, value) for key, value in coefs.items()}

    expected = []
    for index in range(len(pairs) - (taps - 1)):
        pair_index = index + taps - 1
        if pair_index >= swap_b:
            key = "b"
        elif pair_index >= swap_a:
            key = "a"
        else:
            key = "zero"
        expected.append(constant[key][index])

    # The model's own swap variant must agree where one swap is enough to describe the case.
    if swap_b == NO_SWAP and swap_a != NO_SWAP:
        swapped = pfb_model.branch_filter(pairs, zero, swap_at=swap_a, new_coefs=coefs["a"])
        if swapped != expected:
            raise SystemExit("model fault: branch_filter swap_at disagrees with constant banks")
    if swap_b != NO_SWAP and swap_a == 0:
        swapped = pfb_model.branch_filter(pairs, coefs["a"], swap_at=swap_b, new_coefs=coefs["b"])
        if swapped != expected:
            raise SystemExit("model fault: branch_filter swap_at disagrees with constant banks")
    return expected


def expected_farrow(samples, rate, settings):
    runs = [pfb_model.farrow(samples, rate, frac, corr) for frac, corr in settings]
    bases = [base for _, base in runs[0]]
    for run in runs[1:]:
        if [base for _, base in run] != bases:
            raise SystemExit("model fault: farrow bases depend on the frac delay or correction")
    outputs = [[sample for sample, _ in run] for run in runs]
    for samples_out in outputs:
        words = pfb_model.gearbox(samples_out)
        if [list(word) for word in words] != [samples_out[4 * n:4 * n + 4] for n in range(len(words))]:
            raise SystemExit("model fault: gearbox does not pack four samples oldest first")
    return outputs, bases


def check_settings(case):
    settings = case["settings"]
    changes = case.get("changes", 0)
    for number in range(1, changes + 1):
        before = settings[(number - 1) % len(settings)]
        after = settings[number % len(settings)]
        if (before[0] != after[0]) == (before[1] != after[1]):
            raise SystemExit(f"{case['name']}: change {number} must alter exactly one field")


# FILES

def complex16(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def pair_in(pair):
    even, odd = pair
    return ((odd[1] & 0xFF) << 24) | ((odd[0] & 0xFF) << 16) | ((even[1] & 0xFF) << 8) | (even[0] & 0xFF)


def pair_out(pair):
    return (complex16(pair[1]) << 32) | complex16(pair[0])


def write_stream(folder, case, stream, values, digits):
    path = os.path.join(folder, f"lane_{case}_{stream}.hex")
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def generate(case, folder):
    check_settings(case)
    amplitude = case.get("amplitude")
    low, high = (-amplitude, amplitude) if amplitude else (-32768, 32767)
    rng = random.Random(case["seed"])

    while True:
        pairs = make_pairs(rng, case["pairs"], case.get("extreme_pairs", False))
        bank_a = make_coefs(rng, case.get("extreme_coefs", False))
        bank_b = make_coefs(rng, case.get("extreme_coefs", False))
        words = [(random_sample(rng, low, high), random_sample(rng, low, high))
                 for _ in range(case["words"])]
        if case.get("boundary"):
            words, plan = plant_boundaries(rng, words, case)
        samples = [sample for word in words for sample in word]
        outputs, bases = expected_farrow(samples, case["rate"], case["settings"])
        if case.get("boundary"):
            check_boundaries(case, samples, outputs, plan)
        if not case.get("distinct"):
            break

        # The latency measurement needs the first moved sample to differ from the old value.
        if all(len(set(column)) == len(column) for column in zip(*outputs)):
            break

    swap_a = case.get("swap_a", 0)
    swap_b = case.get("swap_b", NO_SWAP)
    name = case["name"]

    info = [len(pairs), len(words), len(bases), len(case["settings"]), case["rate"],
            swap_a, swap_b, case.get("window", 0), case.get("changes", 0), case.get("period", 0)]
    write_stream(folder, name, "info", info, 8)
    write_stream(folder, name, "br_in", [pair_in(pair) for pair in pairs], 8)
    write_stream(folder, name, "coef", [value & 0xFFFF for value in bank_a + bank_b], 4)
    for taps in TAPS_RANGE:
        expected = expected_filter(pairs, bank_a, bank_b, swap_a, swap_b, taps)
        write_stream(folder, name, f"br_out_taps{taps}", [pair_out(pair) for pair in expected], 16)
    write_stream(folder, name, "sk", [pair_out(word) for word in words], 16)
    write_stream(folder, name, "setting", [value & 0xFFFF for setting in case["settings"] for value in setting], 4)
    write_stream(folder, name, "eq", [complex16(sample) for run in outputs for sample in run], 8)
    write_stream(folder, name, "word", [base // 2 for base in bases], 4)


def main():
    parser = argparse.ArgumentParser(description="write the lane testbench cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="folder for the case files")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for case in CASES:
        generate(case, arguments.out)


if __name__ == "__main__":
    main()
