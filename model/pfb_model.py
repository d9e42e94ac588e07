import argparse
import random
import sys

BRANCHES = 8
DEFAULT_TAPS = 3
TWIDDLE = [(256, 0), (181, -181), (0, -256), (-181, -181),
           (-256, 0), (-181, 181), (0, 256), (181, 181)]
ONE_SIXTH = 10923
PHASE_ONE = 1 << 16


# ARITHMETIC FUNCTIONS

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample, bits=16):
    mask = (1 << bits) - 1
    return (sample[0] & mask) | ((sample[1] & mask) << bits)


def unpack_sample(value, bits=16):
    return (to_signed(value, bits), to_signed(value >> bits, bits))


def pack_adc_word(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= pack_sample(sample, 8) << (16 * index)
    return word


def unpack_adc_word(word):
    return [unpack_sample(word >> (16 * index), 8) for index in range(8)]


# COMMUTATOR

def commutate(words):
    """Deal ADC words into branch pairs. Word 0 only fills the history."""
    stream = [sample for word in words for sample in word]
    branches = [[] for _ in range(BRANCHES)]
    for word_index in range(1, len(words)):
        for branch in range(BRANCHES):
            even = stream[8 * word_index + 3 - branch]
            odd = stream[8 * word_index + 7 - branch]
            branches[branch].append((even, odd))
    return branches


# BRANCH FILTER

def branch_filter(pairs, coefs, swap_at=None, new_coefs=None):
    """Two independent TAPS-tap filters on the even and odd frames.

    The output list starts with the pair at index TAPS-1. A pair whose index
    is swap_at or later is computed with new_coefs.
    """
    taps = len(coefs)
    if new_coefs is not None and len(new_coefs) != taps:
        raise ValueError("new_coefs must have as many taps as coefs")
    outputs = []
    for index in range(taps - 1, len(pairs)):
        bank = coefs
        if swap_at is not None and index >= swap_at:
            bank = new_coefs
        pair = []
        for frame in range(2):
            acc_i = 0
            acc_q = 0
            for tap in range(taps):
                sample = pairs[index - tap][frame]
                acc_i += bank[tap] * sample[0]
                acc_q += bank[tap] * sample[1]
            pair.append((sat16((acc_i + 128) >> 8), sat16((acc_q + 128) >> 8)))
        outputs.append(tuple(pair))
    return outputs


# DFT

def dft_frame(inputs, odd):
    """One eight-point transform of the eight branch samples of a frame."""
    outputs = []
    for k in range(BRANCHES):
        sum_i = 0
        sum_q = 0
        for branch, sample in enumerate(inputs):
            twiddle = TWIDDLE[(branch * k) % BRANCHES]
            sum_i += sample[0] * twiddle[0] - sample[1] * twiddle[1]
            sum_q += sample[0] * twiddle[1] + sample[1] * twiddle[0]
        if odd and k % 2:
            sum_i = -sum_i
            sum_q = -sum_q
        outputs.append((sat16((sum_i + 1024) >> 11), sat16((sum_q + 1024) >> 11)))
    return outputs


def dft(branch_outputs):
    """Per subcarrier k the output pairs of the even and odd transforms."""
    count = min(len(pairs) for pairs in branch_outputs)
    subcarriers = [[] for _ in range(BRANCHES)]
    for index in range(count):
        even = dft_frame([branch_outputs[p][index][0] for p in range(BRANCHES)], False)
        odd = dft_frame([branch_outputs[p][index][1] for p in range(BRANCHES)], True)
        for k in range(BRANCHES):
            subcarriers[k].append((even[k], odd[k]))
    return subcarriers


# SKEW LINE

def skew_delay_value(written):
    return min(written, 256)


def skew_start_word(delay):
    """Index of the first input word that produces an output word."""
    return (delay + 1) // 2


def skew_line(samples, d):
    """Output sample i is s[i - d], and a word leaves only for input word j with 2j >= d."""
    delay = skew_delay_value(d)
    words = len(samples) // 2
    output = []
    for word in range(skew_start_word(delay), words):
        output.append(samples[2 * word - delay])
        output.append(samples[2 * word + 1 - delay])
    return output


def skew_line_restarted(samples, restarts):
    """Output samples of a line whose delay is written during traffic.

    restarts lists (word, delay) in order, the first one (0, delay at the start).
    Input word J of a restart is word 0 of the new line: the old line gives its
    words up to J - 1, and the new line starts filling from sample 2J.
    """
    ends = [word for word, _delay in restarts[1:]] + [len(samples) // 2]
    output = []
    for (start, delay), end in zip(restarts, ends):
        output += skew_line(samples[2 * start:2 * end], delay)
    return output


# FARROW INTERPOLATOR

def rate_schedule(rate, words):
    """Bases, phases and step index of every output that a stream of words allows.

    Step j runs once word j+2 has arrived and emits the outputs whose base is
    2j or 2j+1.
    """
    steps = words - 2
    outputs = []
    base = 2
    phase = 0
    while base // 2 < steps:
        outputs.append((base, phase, base // 2))
        total = phase + rate
        carry = 1 if total >= PHASE_ONE else 0
        phase = total % PHASE_ONE
        base += 1 + carry
    return outputs


def farrow_sample(samples, base, phase, frac, corr):
    offset = phase + frac + corr
    start = base + (offset >> 16)
    mu = offset & 0xFFFF
    window = [samples[start - 1 + m] for m in range(4)]
    result = []
    for component in range(2):
        w0, w1, w2, w3 = (sample[component] for sample in window)
        d3 = -w0 + 3 * w1 - 3 * w2 + w3
        d2 = 3 * w0 - 6 * w1 + 3 * w2
        d1 = -2 * w0 - 3 * w1 + 6 * w2 - w3
        d0 = 6 * w1
        h2 = d2 + ((d3 * mu) >> 16)
        h1 = d1 + ((h2 * mu) >> 16)
        h0 = d0 + ((h1 * mu) >> 16)
        result.append(sat16((h0 * ONE_SIXTH + 32768) >> 16))
    return tuple(result)


def _as_function(value):
    return value if callable(value) else (lambda _index: value)


def farrow(samples, rate, frac, corr):
    """Interpolated samples, each with its base b_k.

    frac and corr are ints or functions of the output index k.
    """
    frac_of = _as_function(frac)
    corr_of = _as_function(corr)
    output = []
    for index, (base, phase, _step) in enumerate(rate_schedule(rate, len(samples) // 2)):
        value = farrow_sample(samples, base, phase, frac_of(index), corr_of(index))
        output.append((value, base))
    return output


# HORNER BOUNDARY WINDOWS

def horner_terms(window, mu):
    """Subfilter terms and Horner results of one component of one window.

    Returns per step s (2, 1, 0 for h2, h1, h0) the multiplicand that the step
    takes times mu, its addend and its result.
    """
    w0, w1, w2, w3 = window
    d3 = -w0 + 3 * w1 - 3 * w2 + w3
    d2 = 3 * w0 - 6 * w1 + 3 * w2
    d1 = -2 * w0 - 3 * w1 + 6 * w2 - w3
    d0 = 6 * w1
    h2 = d2 + ((d3 * mu) >> 16)
    h1 = d1 + ((h2 * mu) >> 16)
    h0 = d0 + ((h1 * mu) >> 16)
    return {2: (d3, d2, h2), 1: (h2, d1, h1), 0: (h1, d0, h0)}


def horner_output(h0):
    return sat16((h0 * ONE_SIXTH + 32768) >> 16)


def horner_moved(window, mu, step, change):
    """Output when the result of one Horner step is off by change."""
    terms = horner_terms(window, mu)
    value = terms[step][2] + change
    for later in range(step - 1, -1, -1):
        value = terms[later][1] + ((value * mu) >> 16)
    return horner_output(value)


def boundary_window(generator, mu, step, sign, low, high, accept=None):
    """Four samples of one component, each in [low, high], that put the product of
    one Horner step on the edge of its truncation.

    The low 16 bits of multiplicand * mu are 0xFFFF for sign +1 and 0 for sign -1,
    so a carry that the step gains or loses moves its result by sign, and the
    window is kept only if that move changes the rounded output. mu must be odd.
    The last sample is found by bisection, because every multiplicand is
    monotonic in it with steps of at most one.
    """
    if mu % 2 == 0:
        raise ValueError("mu must be odd")
    target = 0xFFFF if sign > 0 else 0
    residue = (target * pow(mu, -1, PHASE_ONE)) % PHASE_ONE

    def multiplicand(head, last):
        return horner_terms(head + [last], mu)[step][0]

    for _attempt in range(20000):
        head = [generator.randint(low, high) for _ in range(3)]
        first = multiplicand(head, low)
        rising = multiplicand(head, high) >= first
        lowest = min(first, multiplicand(head, high))
        highest = max(first, multiplicand(head, high))
        values = list(range(lowest + (residue - lowest) % PHASE_ONE, highest + 1, PHASE_ONE))
        generator.shuffle(values)
        for value in values:
            below, above = low, high
            while below < above:
                middle = (below + above) // 2
                reached = multiplicand(head, middle)
                if (reached < value) if rising else (reached > value):
                    below = middle + 1
                else:
                    above = middle
            window = head + [below]
            if multiplicand(head, below) != value:
                continue
            output = horner_output(horner_terms(window, mu)[0][2])
            if horner_moved(window, mu, step, sign) == output:
                continue
            if accept is not None and not accept(window):
                continue
            return window
    raise RuntimeError("no boundary window for step h%d, sign %d, mu 0x%04X" % (step, sign, mu))


BOUNDARY_COMBOS = [(step, sign) for step in (2, 1, 0) for sign in (1, -1)]


def boundary_plan(repeats):
    """Outputs that get boundary windows at rate 0, as (k, (step, sign) of I, of Q).

    At rate 0 with an offset inside one sample, output k reads samples k+1 to
    k+4 and is the first output of its step when k is even. Outputs 10b and
    10b+5 then leave one free sample before each window. Every 12 outputs
    cover each pairing of step output, component, Horner step and sign once.
    """
    plan = []
    for location in range(12 * repeats):
        block, second = divmod(location, 2)
        plan.append((10 * block + 5 * second, BOUNDARY_COMBOS[block % 6], BOUNDARY_COMBOS[(block + 3) % 6]))
    return plan


# GEARBOX

def gearbox(samples):
    """Four samples to a word, oldest first. The residue stays behind."""
    return [list(samples[4 * index:4 * index + 4]) for index in range(len(samples) // 4)]


# WHOLE BLOCK

def chain(words, config):
    """The block for one traffic segment after a core reset.

    words are the valid ADC words in the order they leave the FIFO, each a
    list of eight complex 8-bit samples. config keys (per lane lists of 8):
      coefs      active taps in effect from the first pair
      swap_at    optional pair index that carries the swap marker
      new_coefs  taps after the swap
      skew       SKEW_DELAY value (as written; above 256 stores 256)
      frac       FRAC_DELAY (int or function of k)
      rate       RATE
      corr       correction (int or function of k)
    Returns per lane the samples, their bases, the index of the ADC word that
    lets each sample be computed, and the gearbox words, with the stages.
    """
    coefs = config["coefs"]
    taps = len(coefs[0])
    swap_at = config.get("swap_at")
    new_coefs = config.get("new_coefs") or [None] * BRANCHES
    pairs = commutate(words)
    filtered = [branch_filter(pairs[p], coefs[p], swap_at, new_coefs[p]) for p in range(BRANCHES)]
    transformed = dft(filtered)
    result = {"branch_pairs": pairs, "filter_pairs": filtered, "dft_pairs": transformed,
              "skew_samples": [], "samples": [], "bases": [], "word_index": [], "eq_words": []}
    for lane in range(BRANCHES):
        delay = skew_delay_value(config["skew"][lane])
        stream = [sample for pair in transformed[lane] for sample in pair]
        delayed = skew_line(stream, delay)
        interpolated = farrow(delayed, config["rate"][lane], config["frac"][lane], config["corr"][lane])
        schedule = rate_schedule(config["rate"][lane], len(delayed) // 2)
        first_word = taps + skew_start_word(delay) + 2
        samples = [sample for sample, _base in interpolated]
        result["skew_samples"].append(delayed)
        result["samples"].append(samples)
        result["bases"].append([base for _sample, base in interpolated])
        result["word_index"].append([step + first_word for _base, _phase, step in schedule])
        result["eq_words"].append(gearbox(samples))
    return result


# SELF-TEST

def _random_sample(generator, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return (generator.randint(low, high), generator.randint(low, high))


def self_test():
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    generator = random.Random(1)

    # impulse through the filter
    coefs = [1024, -2048, 512, 3000]
    impulse = [((0, 0), (0, 0)) for _ in range(12)]
    impulse[3] = ((1, -1), (0, 0))
    response = branch_filter(impulse, coefs)
    for tap in range(4):
        expected = (sat16((coefs[tap] + 128) >> 8), sat16((-coefs[tap] + 128) >> 8))
        check(response[tap][0] == expected, "impulse tap %d gives %s" % (tap, response[tap][0]))
        check(response[tap][1] == (0, 0), "impulse leaks into the odd frame")
    check(len(response) == len(impulse) - 3, "filter drops other than TAPS-1 pairs")

    # swap marker
    ramp = [((n, -n), (2 * n, n)) for n in range(10)]
    swapped = branch_filter(ramp, [256, 0, 0, 0], swap_at=5, new_coefs=[0, 256, 0, 0])
    check(swapped[1][0] == (4, -4), "pair before the marker uses the new bank")
    check(swapped[2][0] == (4, -4), "marker pair uses the old bank")

    # commutator order
    words = [[(8 * w + s, -(8 * w + s)) for s in range(8)] for w in range(3)]
    dealt = commutate(words)
    check(len(dealt[0]) == 2, "commutator sends a pair for word 0")
    check(dealt[0][0] == ((11, -11), (15, -15)), "branch 0 pair of word 1 is %s" % (dealt[0][0],))
    check(dealt[7][0] == ((4, -4), (8, -8)), "branch 7 pair of word 1 is %s" % (dealt[7][0],))

    # DFT of one branch tone
    for branch in range(BRANCHES):
        amplitude = 1000
        inputs = [((amplitude, 0) if p == branch else (0, 0), (0, 0)) for p in range(BRANCHES)]
        transformed = dft([[pair] for pair in inputs])
        for k in range(BRANCHES):
            twiddle = TWIDDLE[(branch * k) % BRANCHES]
            expected = ((amplitude * twiddle[0] + 1024) >> 11, (amplitude * twiddle[1] + 1024) >> 11)
            check(transformed[k][0][0] == expected, "DFT branch %d bin %d" % (branch, k))
    constant = [[((800, -800), (800, -800))] for _ in range(BRANCHES)]
    transformed = dft(constant)
    check(transformed[0][0] == ((800, -800), (800, -800)), "DFT of a constant is not unity in bin 0")
    check(all(transformed[k][0] == ((0, 0), (0, 0)) for k in range(1, BRANCHES)), "DFT of a constant leaks")
    alternating = dft([[((0, 0), (1000, 0)) if p == 0 else ((0, 0), (0, 0))] for p in range(BRANCHES)])
    check(alternating[1][0][1] == (-125, 0), "odd frame of bin 1 is not rotated")
    check(alternating[2][0][1] == (125, 0), "odd frame of bin 2 is rotated")

    # skew delays
    stream = [_random_sample(generator, 16) for _ in range(600)]
    for delay in (0, 1, 2, 3, 255, 256):
        delayed = skew_line(stream, delay)
        start = skew_start_word(delay)
        offset = 2 * start - delay
        check(delayed[:20] == stream[offset:offset + 20], "skew delay %d content" % delay)
        check(len(delayed) == 600 - 2 * start, "skew delay %d count" % delay)
    check(skew_line(stream, 300) == skew_line(stream, 256), "skew delay above 256 is not clamped")

    # delay writes in traffic
    check(skew_line_restarted(stream, [(0, 0), (37, 0), (38, 0)]) == stream, "a write of 0 over 0 breaks the stream")
    check(skew_line_restarted(stream, [(0, 0), (40, 3)]) == stream[:80] + stream[81:597],
          "a write of 3 over 0 does not restart the line at the word that meets it")
    moved = skew_line_restarted(stream, [(0, 3), (40, 45), (150, 256)])
    check(moved == stream[1:77] + stream[81:255] + stream[300:344], "writes of 45 over 3 and 256 over 45")

    # rate 0 gives two outputs per step, mu 0 returns the sample below 2^14
    schedule = rate_schedule(0, 40)
    steps = [step for _base, _phase, step in schedule]
    check(all(steps.count(step) == 2 for step in range(1, 38)), "rate 0 does not give two outputs a step")
    check(0 not in steps, "step 0 has an output")
    small = [_random_sample(generator, 15) for _ in range(80)]
    outputs = farrow(small, 0, 0, 0)
    check([sample for sample, _base in outputs] == small[2:2 + len(outputs)], "rate 0 does not pass samples")
    check(len(outputs) == 2 * (40 - 3), "rate 0 output count")

    # a carry step gives one output
    steps = [step for _base, _phase, step in rate_schedule(0xFFFF, 200)]
    check(all(steps.count(step) == 1 for step in range(2, 198)), "rate 0xFFFF gives two outputs in a step")
    schedule = rate_schedule(0x0100, 600)
    steps = [step for _base, _phase, step in schedule]
    carries = sum(1 for index in range(1, len(schedule)) if schedule[index][0] - schedule[index - 1][0] == 2)
    single = [step for step in range(1, 598) if steps.count(step) == 1]
    check(carries == len(single) == 4, "rate 0x0100 gives %d carries and %d single steps" % (carries, len(single)))

    # half sample shift between neighbours is the cubic midpoint
    line = [(100 * n, -50 * n) for n in range(20)]
    half = farrow_sample(line, 5, 0, 0x8000, 0)
    check(half == (550, -275), "midpoint of a ramp is %s" % (half,))
    back = farrow_sample(line, 5, 0, 0, -0x8000)
    check(back == (450, -225), "negative correction midpoint is %s" % (back,))

    # Horner terms agree with the interpolator, boundary windows sit on the edge
    line = [_random_sample(generator, 16) for _ in range(12)]
    mu = 0x6F3B
    expected = farrow_sample(line, 5, 0, mu, 0)
    terms = [horner_terms([sample[part] for sample in line[4:8]], mu) for part in range(2)]
    check(tuple(horner_output(term[0][2]) for term in terms) == expected, "horner_terms disagrees with farrow_sample")
    for step, sign in BOUNDARY_COMBOS:
        window = boundary_window(generator, mu, step, sign, -32768, 32767)
        product = horner_terms(window, mu)[step][0] * mu
        check(product & 0xFFFF == (0xFFFF if sign > 0 else 0), "boundary window h%d sign %d misses the edge" % (step, sign))
        check(horner_moved(window, mu, step, sign) != horner_output(horner_terms(window, mu)[0][2]),
              "boundary window h%d sign %d does not move the output" % (step, sign))

    # full chain at rate 0 keeps two samples per word
    words = [[_random_sample(generator, 8) for _ in range(8)] for _ in range(60)]
    config = {"coefs": [[256, 0, 0, 0]] * BRANCHES, "skew": [0, 1, 2, 7, 0, 0, 0, 0],
              "frac": [0] * BRANCHES, "rate": [0] * BRANCHES, "corr": [0] * BRANCHES}
    result = chain(words, config)
    for lane in range(BRANCHES):
        index = result["word_index"][lane]
        check(all(index.count(w) == 2 for w in range(index[0], index[-1])), "lane %d loses samples" % lane)
        check(len(result["samples"][lane]) == len(index), "lane %d index count" % lane)

    for message in failures:
        print("FAIL " + message)
    print("SELF-TEST %s (%d failures)" % ("PASS" if not failures else "FAIL", len(failures)))
    return 0 if not failures else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Ponza-PFB reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model's own properties")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(self_test())
    parser.print_help()
