"""Writes the top-level bench cases into tests/cases/top_*.hex.

Run from the repository root: python3 model/gen_cases.py
Every case is drawn from its own fixed seed, so the files are reproducible.

Files of case NAME (one hex value a line, read by $readmemh):

top_NAME_info.hex, 32 lines of 32 bits in this order:
   0  0x50FB0001, marks a file that the bench can read
   1  entries in top_NAME_adc.hex
   2  entries in top_NAME_adc2.hex (0 when the case has one segment)
   3  parameter 0 of the case (below)
   4  parameter 1
   5  parameter 2
   6  parameter 3
   7  parameter 4
   8-15   samples of lane 0..7 in top_NAME_eq.hex
   16-23  samples of lane 0..7 in top_NAME_eq2.hex
   24 TAPS that the expected samples assume
   25-31  zero

top_NAME_adc.hex and top_NAME_adc2.hex: one entry per clk_adc cycle, 132 bits.
   Bit 128 is adc_valid and bits 127:0 are adc_data. A stream with no entries
   (and so any empty stream below) is not written.

top_NAME_eq.hex and top_NAME_eq2.hex: the expected Farrow samples, lane 0
   first, then lane 1 and so on; each lane holds the counts of the info file.
   A sample is Q in bits 31:16 and I in bits 15:0. eq2 holds the second
   segment after a core reset, or in the latency case the same samples
   computed with correction B, and in the skew case the subcarrier streams
   of the rewrite segment as they enter the skew lines.

top_workload_index.hex: for every sample of top_workload_eq.hex, in the same
   order, the index of the valid ADC word (counted from 0 after the core
   reset) whose arrival lets the sample be computed.

top_skew_adc3.hex: the ADC entries of the skew case's rewrite segment, as
   top_NAME_adc.hex.

top_skew_rewrites.hex: the SKEW_DELAY writes of the rewrite segment, one a
   line of 64 bits: [63:32] the ADC entry after whose offer the bench waits,
   [31:16] the core cycles that it then waits before the data word, [15:12]
   the line, [8:0] the value.

top_NAME_cfg.hex, 256 lines of 32 bits:
   0-63     coefficient set A, lane l tap t at line 8l+t (16 bits); taps at
            or above TAPS are written too and must be ignored
   64-127   coefficient set B, same layout
   128-135  SKEW_DELAY of lane 0..7 as written
   136-143  FRAC_DELAY
   144-151  RATE
   152-159  correction A (eqK_corr, 16 bits)
   160-167  correction B
   168-175  second SKEW_DELAY set (skew case, written between the segments;
            carry case, the second segment)
   176-183  FRAC_DELAY of the carry case's second segment
   184-191  RATE of the carry case's second segment
   192-199  correction of the carry case's second segment
   200-207  SKEW_DELAY at the start of the skew case's rewrite segment
   208-255  zero

Case parameters:
   carry      none (the second segment follows a core reset and uses
              coefficient set B and the second settings)
   skew       p0 entries in top_skew_adc3.hex, p1 lines in
              top_skew_rewrites.hex (the rewrite segment follows a core
              reset and uses coefficient set B with FRAC_DELAY, RATE and
              corrections of 0)
   swap       none (the swap marker rides on the pair of the first valid word
              of adc2, the bench pauses the ADC between the segments)
   reset_core p0 entry at which rst_core_n falls, p1 entries offered after it
   reset_adc  p0 entry at which rst_adc_n falls, p1 entry at which it rises,
              p2 entries of lag to the first dropped word, p3 entries of lag
              to the first word taken after the release
   half_sync  p0 entry at which the equalizer phase moves one cycle earlier,
              p1 entry at which it moves back
   power_up   none (traffic after the power-up hold)
   latency    p0 eq edges from the start of traffic to the first correction,
              p1 number of corrections, p2 eq edges between corrections (the
              bench adds 0 to 4 more, so that the launches move against the
              output words)
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pfb_model as model  # noqa: E402

TAPS = model.DEFAULT_TAPS
CASE_DIR = "tests/cases"
INFO_MAGIC = 0x50FB0001

# rst_adc_n falls and rises a quarter clk_adc period after the edge of entry
# p. The word of entry p + 2 is the last one taken after the fall and entry
# p + 19 the first one taken after the rise (Ponza-PFB interface, "ADC port").
ADC_DROP_LAG = 3
ADC_TAKE_LAG = 19

# The boundary windows of the even lanes need an odd mu at which every Horner
# step can be put on both edges of its truncation with samples within +-5700.
BOUNDARY_LANES = [0, 2, 4, 6]
BOUNDARY_MU = 0x8C55
BOUNDARY_REPEATS = 3
BOUNDARY_START = 10


# STIMULUS FUNCTIONS

def random_words(generator, count):
    return [[(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(8)]
            for _ in range(count)]


def entries_from(words, generator=None, gap_every=0):
    """ADC entries (valid, word). With gap_every, invalid entries are mixed in at random."""
    entries = []
    for word in words:
        if gap_every and generator.randrange(gap_every) == 0:
            entries.append((0, generator.getrandbits(128)))
        entries.append((1, model.pack_adc_word(word)))
    return entries


def valid_words(entries):
    return [model.unpack_adc_word(word) for valid, word in entries if valid]


def random_coefs(generator, limit):
    return [[generator.randint(-limit, limit) for _ in range(8)] for _ in range(8)]


def base_config(generator, limit=12000):
    return {"coefs_a": random_coefs(generator, limit), "coefs_b": random_coefs(generator, limit),
            "skew": [0] * 8, "frac": [0] * 8, "rate": [0] * 8, "corr_a": [0] * 8,
            "corr_b": [0] * 8, "skew2": [0] * 8, "frac2": [0] * 8, "rate2": [0] * 8,
            "corr2": [0] * 8, "skew3": [0] * 8}


def model_config(config, corr=None, swap_at=None):
    return {"coefs": [lane[:TAPS] for lane in config["coefs_a"]],
            "new_coefs": [lane[:TAPS] for lane in config["coefs_b"]],
            "swap_at": swap_at,
            "skew": config["skew"], "frac": config["frac"], "rate": config["rate"],
            "corr": corr if corr is not None else config["corr_a"]}


# WRITERS

def write_hex(path, values, digits):
    if not values:
        if os.path.exists(path):
            os.remove(path)
        return
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def write_case(name, config, adc, adc2=(), eq=None, eq2=None, params=(), word_index=None):
    eq = eq or [[] for _ in range(8)]
    eq2 = eq2 or [[] for _ in range(8)]
    prefix = os.path.join(CASE_DIR, "top_%s_" % name)
    params = list(params) + [0] * (5 - len(params))
    info = [INFO_MAGIC, len(adc), len(adc2)] + params
    info += [len(lane) for lane in eq] + [len(lane) for lane in eq2] + [TAPS] + [0] * 7
    write_hex(prefix + "info.hex", info, 8)
    write_hex(prefix + "adc.hex", [(valid << 128) | word for valid, word in adc], 33)
    write_hex(prefix + "adc2.hex", [(valid << 128) | word for valid, word in adc2], 33)
    write_hex(prefix + "eq.hex", [model.pack_sample(s) for lane in eq for s in lane], 8)
    write_hex(prefix + "eq2.hex", [model.pack_sample(s) for lane in eq2 for s in lane], 8)
    cfg = []
    for key in ("coefs_a", "coefs_b"):
        cfg += [value & 0xFFFF for lane in config[key] for value in lane]
    for key in ("skew", "frac", "rate", "corr_a", "corr_b", "skew2", "frac2", "rate2", "corr2", "skew3"):
        cfg += [value & 0xFFFF for value in config[key]]
    write_hex(prefix + "cfg.hex", cfg + [0] * (256 - len(cfg)), 8)
    if word_index is not None:
        write_hex(prefix + "index.hex", [value for lane in word_index for value in lane], 8)


# CASES

def case_workload():
    generator = random.Random(101)
    config = base_config(generator)
    config["skew"] = [0, 3, 6, 1, 10, 0, 5, 2]
    config["frac"] = [generator.getrandbits(16) for _ in range(8)]
    config["corr_a"] = [generator.randint(-20000, 20000) for _ in range(8)]
    adc = entries_from(random_words(generator, 2400))
    result = model.chain(valid_words(adc), model_config(config))
    write_case("workload", config, adc, eq=result["samples"], word_index=result["word_index"])


def case_skew():
    generator = random.Random(202)
    config = base_config(generator)
    config["skew"] = [0, 1, 2, 255, 300, 129, 254, 3]
    config["skew2"] = [5, 1, 256, 0, 2, 129, 127, 400]
    config["frac"] = [0, 0x4000, 0, 0x8000, 0, 0xC000, 0, 0x1000]
    adc = entries_from(random_words(generator, 420), generator, 16)
    adc2 = entries_from(random_words(generator, 330), generator, 16)
    words = valid_words(adc) + valid_words(adc2)
    first_segment = len(valid_words(adc))
    pairs = model.commutate(words)
    coefs = [lane[:TAPS] for lane in config["coefs_a"]]
    filtered = [model.branch_filter(pairs[p], coefs[p]) for p in range(8)]
    transformed = model.dft(filtered)
    split = first_segment - TAPS
    eq = []
    for lane in range(8):
        stream = [s for pair in transformed[lane] for s in pair]
        delayed = model.skew_line(stream[:2 * split], config["skew"][lane])
        delayed += model.skew_line(stream[2 * split:], config["skew2"][lane])
        output = model.farrow(delayed, 0, config["frac"][lane], 0)
        eq.append([sample for sample, _base in output])
    adc3, rewrites, streams = rewrite_segment(config)
    write_case("skew", config, adc, adc2, eq=eq, eq2=streams, params=(len(adc3), len(rewrites)))
    prefix = os.path.join(CASE_DIR, "top_skew_")
    write_hex(prefix + "adc3.hex", [(valid << 128) | word for valid, word in adc3], 33)
    write_hex(prefix + "rewrites.hex", [(entry << 32) | (wait << 16) | (line << 12) | value
                                        for entry, wait, line, value in rewrites], 16)


# Each rewritten line steps through its list of delays. Lines 4 and 7 are
# never written.
REWRITE_START = [0, 0, 0, 3, 7, 1, 45, 0]
REWRITE_DELAYS = {0: [1, 0], 1: [3, 45, 0], 2: [0], 3: [45, 3], 5: [256, 2, 0, 1], 6: [45]}
REWRITE_LEAD = 80
REWRITE_SPACING = 16
STOP_WAITS = list(range(17)) + [120]
STOP_LINES = [1, 2, 3, 0, 6, 1, 2, 3, 0, 6, 1, 3, 0, 2, 6, 1, 3, 3]
STOP_BLOCK = 48
STOP_IDLE = 60
FINAL_BLOCK = 160


def rewrite_segment(config):
    """SKEW_DELAY writes in traffic and with the ADC stopped.

    In traffic every clk_adc cycle carries a word, and the writes follow an
    ADC word by 0 to 7 core cycles, so that most of them meet a word at the
    line and some meet a cycle without one. With the ADC stopped they follow
    the last word by 0 to 16 cycles, across the cycle in which the last word
    reaches the line, and once by 120, when no word is left in flight. The
    junction word depends on the pipeline, so the bench finds it from the
    output, and the files give only the streams that enter the lines.
    """
    config["skew3"] = list(REWRITE_START)
    turns = {line: 0 for line in REWRITE_DELAYS}
    entries = []
    rewrites = []

    def rewrite(line, wait):
        value = REWRITE_DELAYS[line][turns[line] % len(REWRITE_DELAYS[line])]
        turns[line] += 1
        rewrites.append((len(entries) - 1, wait, line, value))

    generator = random.Random(2020)
    for round_index in range(8):
        order = [2, 1, 3, 6, 0] + ([5] if round_index % 2 == 0 else [])
        for turn, line in enumerate(order):
            entries += entries_from(random_words(generator, REWRITE_SPACING if entries else REWRITE_LEAD))
            rewrite(line, (round_index + 3 * turn) % 8)
    for wait, line in zip(STOP_WAITS, STOP_LINES):
        entries += entries_from(random_words(generator, STOP_BLOCK))
        rewrite(line, wait)
        entries += [(0, generator.getrandbits(128)) for _ in range(STOP_IDLE + wait)]
    entries += entries_from(random_words(generator, FINAL_BLOCK))

    words = valid_words(entries)
    pairs = model.commutate(words)
    coefs = [lane[:TAPS] for lane in config["coefs_b"]]
    transformed = model.dft([model.branch_filter(pairs[p], coefs[p]) for p in range(8)])
    streams = [[sample for pair in transformed[lane] for sample in pair] for lane in range(8)]
    valid_before = [0]
    for valid, _word in entries:
        valid_before.append(valid_before[-1] + valid)

    for lane, stream in enumerate(streams):
        if any(model.farrow_sample(stream, index, 0, 0, 0) != stream[index] for index in range(1, len(stream) - 2)):
            raise RuntimeError("lane %d does not pass its line samples at mu = 0" % lane)

        # A junction skips the old delay's samples, and s[0] of an odd new delay,
        # so samples that far apart must differ for the bench to place it.
        delays = [REWRITE_START[lane]] + [value for _entry, _wait, line, value in rewrites if line == lane]
        for old, new in zip(delays, delays[1:]):
            skip = old + new % 2
            if skip and any(stream[index] == stream[index + skip] for index in range(len(stream) - skip)):
                raise RuntimeError("lane %d has equal samples %d apart" % (lane, skip))

        # The bench counts 2 samples for every word of the stream after each line's
        # fill, which holds while every line gives a word before the next write.
        restarts = [(0, REWRITE_START[lane])]
        restarts += [(valid_before[entry + 1] - TAPS, value) for entry, _wait, line, value in rewrites if line == lane]
        fills = sum(model.skew_start_word(delay) for _word, delay in restarts)
        if len(model.skew_line_restarted(stream, restarts)) != len(stream) - 2 * fills:
            raise RuntimeError("lane %d: a line gives no word before the next write" % lane)
    return entries, rewrites, streams


def boundary_segment(generator, config):
    """Second carry segment: Horner products on the edge of their truncation.

    Branches 0 to 2 pass their newest sample with a gain of 15 and branch 3
    with a gain of 1, and the other taps and branches are 0. The DFT then
    gives an even subcarrier exactly the weighted sum of the four samples of
    a frame's newest half-word, within +-5722, so each window sample of the
    even lanes is set by one half-word. The even lanes take the windows of
    pfb_model.boundary_plan one lane after another at rate 0.
    """
    gains = [15, 15, 15, 1]
    coefs = []
    for lane in range(8):
        taps = [gains[lane] * 2048 if lane < 4 else 0] + [0] * (TAPS - 1)
        coefs.append(taps + [generator.randint(-32768, 32767) for _ in range(8 - TAPS)])
    config["coefs_b"] = coefs
    config["skew2"] = [0] * 8
    config["rate2"] = [0, 0x3000, 0, 0x0100, 0, 0xF000, 0, 0x8001]
    config["corr2"] = [generator.randint(-4000, 4000) for _ in range(8)]
    config["frac2"] = [generator.getrandbits(16) for _ in range(8)]
    for lane in BOUNDARY_LANES:
        config["frac2"][lane] = BOUNDARY_MU - config["corr2"][lane]

    # Every output is read from samples k+1 to k+4 of its lane, and sample i
    # of a lane is DFT frame i + 2 TAPS.
    plan = model.boundary_plan(BOUNDARY_REPEATS)
    span = 10 * 6 * BOUNDARY_REPEATS
    frames = 2 * TAPS + BOUNDARY_START + span * len(BOUNDARY_LANES) + 16
    samples = [list(sample) for word in random_words(generator, frames // 2 + 1) for sample in word]
    planted = []
    for order, lane in enumerate(BOUNDARY_LANES):
        for k, *combos in plan:
            output = BOUNDARY_START + span * order + k
            windows = [model.boundary_window(generator, BOUNDARY_MU, step, sign, -5700, 5700) for step, sign in combos]
            for m in range(4):
                frame = output + 1 + m + 2 * TAPS
                plant_frame(samples, frame, lane, gains, [windows[0][m], windows[1][m]])
            planted.append((lane, output, windows))
    words = [[tuple(samples[8 * n + s]) for s in range(8)] for n in range(len(samples) // 8)]
    return words, planted


def plant_frame(samples, frame, lane, gains, target):
    """Sets the half-word of a frame so that the lane's DFT output is target (I, Q)."""
    # sample x[4n+3-p] enters branch p, whose twiddle for the lane is 1, -j, -1 or j
    places = {0: ((0, 1), (1, 1)), 2: ((1, 1), (0, -1)), 4: ((0, -1), (1, -1)), 6: ((1, -1), (0, 1))}
    for part in range(2):
        uses = []
        for branch in range(4):
            twiddle = (branch * lane) % 8
            uses.append(places[twiddle][part])
        heavy = round(target[part] / gains[0])
        share, left = divmod(heavy, 3)
        values = [share + (branch < left) for branch in range(3)] + [target[part] - gains[0] * heavy]
        for branch, value in enumerate(values):
            component, sign = uses[branch]
            if not -127 <= value <= 127:
                raise RuntimeError("boundary window sample %d is out of reach" % target[part])
            samples[4 * frame + 3 - branch][component] = sign * value


def case_carry():
    # The second half holds runs of four words at full scale of each sign.
    # Every lane sums three taps of nearly unity gain, so the filters
    # saturate and subcarrier 0 runs at both ends of the 16-bit range, where
    # the cubic of lane 0 overshoots at mu = 0.5 and saturates again.
    generator = random.Random(303)
    config = base_config(generator, 30000)
    for lane in range(8):
        config["coefs_a"][lane][:TAPS] = [32767, 32767, 32767, 0, 0, 0][:TAPS]
    config["rate"] = [0x8000, 0xFFFF, 0x0400, 0, 0, 0x7FFF, 0xC000, 0x0001]
    config["frac"] = [0x8000, 0, 0x1234, 0, 0xFFFF, 0x8000, 0x0FFF, 0xFFFF]
    config["corr_a"] = [0, 0, 0, 32767, -32768, -32768, 12345, 32767]
    config["skew"] = [0, 2, 0, 1, 0, 0, 7, 0]
    words = random_words(generator, 380)
    for block in range(95):
        level = (127, 127) if block % 2 else (-128, -128)
        words += [[level] * 8 for _ in range(4)]
    adc = entries_from(words, generator, 24)
    result = model.chain(valid_words(adc), model_config(config))
    lane_zero = result["samples"][0]
    if 32767 not in [sample[0] for sample in lane_zero] or -32768 not in [sample[0] for sample in lane_zero]:
        raise RuntimeError("the carry case no longer saturates lane 0 at both ends")

    words, planted = boundary_segment(generator, config)
    adc2 = entries_from(words, generator, 24)
    second = {"coefs_a": config["coefs_b"], "coefs_b": config["coefs_b"], "skew": config["skew2"],
              "frac": config["frac2"], "rate": config["rate2"], "corr_a": config["corr2"]}
    boundary = model.chain(valid_words(adc2), model_config(second))
    for lane, output, windows in planted:
        stream = boundary["skew_samples"][lane]
        for part, window in enumerate(windows):
            if [stream[output + 1 + m][part] for m in range(4)] != window:
                raise RuntimeError("lane %d output %d does not read its boundary window" % (lane, output))
            y = model.horner_output(model.horner_terms(window, BOUNDARY_MU)[0][2])
            if boundary["samples"][lane][output][part] != y:
                raise RuntimeError("lane %d output %d is not the window's interpolation" % (lane, output))
    write_case("carry", config, adc, adc2, eq=result["samples"], eq2=boundary["samples"])


def case_swap():
    generator = random.Random(404)
    config = base_config(generator)
    config["skew"] = [0, 1, 0, 2, 0, 0, 4, 0]
    config["frac"] = [generator.getrandbits(16) for _ in range(8)]
    adc = entries_from(random_words(generator, 260), generator, 20)
    adc2 = entries_from(random_words(generator, 260), generator, 20)
    words = valid_words(adc) + valid_words(adc2)
    swap_at = len(valid_words(adc)) - 1
    result = model.chain(words, model_config(config, swap_at=swap_at))
    write_case("swap", config, adc, adc2, eq=result["samples"])


def case_reset_core():
    generator = random.Random(505)
    config = base_config(generator)
    config["skew"] = [1, 0, 0, 3, 0, 2, 0, 0]
    config["frac"] = [generator.getrandbits(16) for _ in range(8)]
    config["rate"] = [0, 0x2000, 0, 0, 0x9000, 0, 0, 0]
    fall_entry = 300
    after_fall = 40
    adc = entries_from(random_words(generator, fall_entry + after_fall))
    adc2 = entries_from(random_words(generator, 300), generator, 30)
    first = model.chain(valid_words(adc[:fall_entry]), model_config(config))
    second = model.chain(valid_words(adc2), model_config(config))
    write_case("reset_core", config, adc, adc2, eq=first["samples"], eq2=second["samples"],
               params=(fall_entry, after_fall))


def case_reset_adc():
    generator = random.Random(606)
    config = base_config(generator)
    config["skew"] = [0, 0, 1, 0, 0, 0, 0, 6]
    config["frac"] = [generator.getrandbits(16) for _ in range(8)]
    fall_entry = 330
    rise_entry = fall_entry + 30
    adc = entries_from(random_words(generator, 700))
    kept = adc[:fall_entry + ADC_DROP_LAG] + adc[rise_entry + ADC_TAKE_LAG:]
    result = model.chain(valid_words(kept), model_config(config))
    write_case("reset_adc", config, adc, eq=result["samples"],
               params=(fall_entry, rise_entry, ADC_DROP_LAG, ADC_TAKE_LAG))


def case_config():
    generator = random.Random(707)
    config = base_config(generator, 32767)
    config["skew"] = [0, 1, 255, 256, 300, 511, 129, 77]
    config["skew2"] = [generator.randint(0, 256) for _ in range(8)]
    config["frac"] = [generator.getrandbits(16) for _ in range(8)]
    config["rate"] = [generator.getrandbits(16) for _ in range(8)]
    write_case("config", config, [])


def case_cfg_reset():
    generator = random.Random(808)
    config = base_config(generator, 32767)
    config["skew"] = [generator.randint(0, 256) for _ in range(8)]
    write_case("cfg_reset", config, [])


def case_half_sync():
    generator = random.Random(909)
    config = base_config(generator)
    config["skew"] = [0, 2, 0, 0, 1, 0, 0, 0]
    config["frac"] = [generator.getrandbits(16) for _ in range(8)]
    config["corr_a"] = [generator.randint(-3000, 3000) for _ in range(8)]
    adc = entries_from(random_words(generator, 520))
    result = model.chain(valid_words(adc), model_config(config))
    write_case("half_sync", config, adc, eq=result["samples"], params=(200, 360))


def case_power_up():
    generator = random.Random(1010)
    config = base_config(generator)
    config["skew"] = [0, 1, 0, 2, 0, 5, 0, 0]
    config["frac"] = [generator.getrandbits(16) for _ in range(8)]
    config["corr_a"] = [generator.randint(-3000, 3000) for _ in range(8)]
    adc = entries_from(random_words(generator, 320))
    result = model.chain(valid_words(adc), model_config(config))
    write_case("power_up", config, adc, eq=result["samples"])


def case_latency():
    # The corrections alternate between A and B, so every sample must be
    # one of two values. The seed is moved on until no sample is equal in
    # both, so that the first moved sample is never ambiguous.
    # The ADC sends without gaps, as in operation, so the only invalid cycles
    # are the FIFO's one in eight that the 20-cycle bound allows for. The
    # lanes with a rate give steps of one sample, which fill a word slowest.
    for seed in range(1000, 1100):
        generator = random.Random(seed)
        config = base_config(generator, 9000)
        config["skew"] = [0, 1, 0, 2, 0, 0, 3, 0]
        config["frac"] = [generator.getrandbits(16) for _ in range(8)]
        config["rate"] = [0, 0, 0, 0xFFFF, 0x8000, 0x0C00, 0x2000, 0x0400]
        config["corr_a"] = [32767, -32768, 20000, -20000, 9000, 0, -12000, 16384]
        config["corr_b"] = [-32768, 32767, -20000, 8000, -9000, 24000, 12000, -16384]
        adc = entries_from(random_words(generator, 1650))
        words = valid_words(adc)
        first = model.chain(words, model_config(config, corr=config["corr_a"]))
        second = model.chain(words, model_config(config, corr=config["corr_b"]))
        if all(a != b for lane in range(8) for a, b in zip(first["samples"][lane], second["samples"][lane])):
            break
    else:
        raise RuntimeError("no latency seed gives distinct samples under both corrections")
    write_case("latency", config, adc, eq=first["samples"], eq2=second["samples"],
               params=(80, 28, 25))


CASES = [case_workload, case_skew, case_carry, case_swap, case_reset_core, case_reset_adc,
         case_config, case_cfg_reset, case_half_sync, case_power_up, case_latency]


def main():
    global CASE_DIR
    parser = argparse.ArgumentParser(description="write the top testbench cases")
    parser.add_argument("--out", default=CASE_DIR, help="folder for the case files")
    CASE_DIR = parser.parse_args().out
    os.makedirs(CASE_DIR, exist_ok=True)
    for case in CASES:
        case()
    print("wrote %d top cases to %s" % (len(CASES), CASE_DIR))


if __name__ == "__main__":
    main()
