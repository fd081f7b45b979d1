#!/usr/bin/env python3
import argparse
import math
import random
import sys

PAIRS = 4
MAX_LAG = 8
ORDER = PAIRS * MAX_LAG
BLOCK_WORDS = 256
TAPS = PAIRS * ORDER
TAP_WORDS = TAPS // 2
OPERAND_BITS = 20
ACC_BITS = 40
TAP_BITS = 14
RIDGE_MAX = (1 << 18) - 1
PIVOT_MAX = (1 << 32) - 1

SEED_INDEX_BITS = 9
SEED_FRACTION_BITS = 12
MANTISSA_MIN = 1 << 18
MANTISSA_MAX = (1 << 19) - 1


def saturate(x, w):
    top = (1 << (w - 1)) - 1
    bottom = -(1 << (w - 1))
    return max(bottom, min(top, x))


def round_shift(x, sh):
    if sh > 0:
        magnitude = (abs(x) + (1 << (sh - 1))) >> sh
        return -magnitude if x < 0 else magnitude
    return x << -sh


def rnd_sat(x, sh, w):
    return saturate(round_shift(x, sh), w)


def saturates(x, sh, w):
    shifted = round_shift(x, sh)
    return shifted != saturate(shifted, w)


def sat40(x):
    return saturate(x, ACC_BITS)


def to_signed(value, w):
    value &= (1 << w) - 1
    return value - (1 << w) if value >> (w - 1) else value


def to_unsigned(value, w):
    return value & ((1 << w) - 1)


# capture words

def pack_word(samples):
    word = 0
    for p in range(PAIRS):
        word |= to_unsigned(samples[p], 16) << (16 * p)
    return word


def unpack_word(word):
    return [to_signed(word >> (16 * p), 16) for p in range(PAIRS)]


def entry_index(p, q, k):
    return 16 * k + 4 * p + q


# correlation

def block_sums(block):
    sums = [[[0] * (MAX_LAG + 1) for _ in range(PAIRS)] for _ in range(PAIRS)]
    for p in range(PAIRS):
        for q in range(PAIRS):
            for k in range(MAX_LAG + 1):
                total = 0
                for n in range(k, BLOCK_WORDS):
                    total += block[n][p] * block[n - k][q]
                sums[p][q][k] = total
    return sums


def correlate(blocks):
    stored = None
    for block in blocks:
        sums = block_sums(block)
        if stored is None:
            stored = sums
            continue
        for p in range(PAIRS):
            for q in range(PAIRS):
                for k in range(MAX_LAG + 1):
                    stored[p][q][k] = sat40(stored[p][q][k] + sums[p][q][k])
    return stored


def corr_entries(C):
    entries = [0] * (PAIRS * PAIRS * (MAX_LAG + 1))
    for p in range(PAIRS):
        for q in range(PAIRS):
            for k in range(MAX_LAG + 1):
                entries[entry_index(p, q, k)] = C[p][q][k]
    return entries


# expansion

def common_shift(C):
    largest = max(C[p][p][0] for p in range(PAIRS))
    if largest <= 0:
        return 0
    return largest.bit_length() - 1 - 17


def expand(C, ridge):
    shift = common_shift(C)

    def a(p, q, k):
        return rnd_sat(C[p][q][k], shift, OPERAND_BITS)

    T = [[0] * ORDER for _ in range(ORDER)]
    for q in range(PAIRS):
        for l in range(1, MAX_LAG + 1):
            r = 8 * q + l - 1
            for q2 in range(PAIRS):
                for l2 in range(1, MAX_LAG + 1):
                    c = 8 * q2 + l2 - 1
                    if l2 >= l:
                        T[r][c] = a(q, q2, l2 - l)
                    else:
                        T[r][c] = a(q2, q, l - l2)
    for r in range(ORDER):
        T[r][r] = rnd_sat(T[r][r] + ridge, 0, OPERAND_BITS)

    B = [[0] * ORDER for _ in range(PAIRS)]
    for p in range(PAIRS):
        for q in range(PAIRS):
            for l in range(1, MAX_LAG + 1):
                B[p][8 * q + l - 1] = a(p, q, l)
    return T, B, shift


# reciprocal square root

def seed_entry(index):
    # 2^12 / sqrt(u) rounded, at the midpoint u = c / 2^12 of the interval
    k = SEED_INDEX_BITS
    s = SEED_FRACTION_BITS
    high = index >> k
    fraction = index & ((1 << k) - 1)
    if high:
        c = (1 << (k + 2)) + 4 * fraction + 2
    else:
        c = (1 << (k + 1)) + 2 * fraction + 1
    limit = 1 << (2 * s + k + 5)
    low, top = 1 << s, 1 << (s + 1)
    while low < top:
        middle = (low + top + 1) >> 1
        if (2 * middle - 1) ** 2 * c <= limit:
            low = middle
        else:
            top = middle - 1
    return low


SEED_VALUES = [seed_entry(i) for i in range(2 << SEED_INDEX_BITS)]
TRIPLE_TABLE = [3 * seed for seed in SEED_VALUES]
CUBE_TABLE = [rnd_sat(seed ** 3, 15, 25) for seed in SEED_VALUES]


def seed_index(v):
    k = SEED_INDEX_BITS
    if v >> 39:
        return (1 << k) | ((v >> (39 - k)) & ((1 << k) - 1))
    return (v >> (38 - k)) & ((1 << k) - 1)


def rsqrt_terms(d):
    if not 1 <= d < 1 << (ACC_BITS - 1):
        raise ValueError("rsqrt input out of range: %d" % d)

    # normalize by an even shift
    exponent = (39 - (d.bit_length() - 1)) >> 1
    v = d << (2 * exponent)

    # seed terms 1.5 y0 (Q1.13) and y0^3 (Q3.21), input u (Q0.23)
    index = seed_index(v)
    triple = TRIPLE_TABLE[index]
    cube = CUBE_TABLE[index]
    u = rnd_sat(v, 17, 25)

    # newton-raphson step y1 = 1.5 y0 - 0.5 u y0^3 in units of 2^-45
    y1 = (triple << 32) - u * cube
    mantissa = rnd_sat(y1, 27, 20)
    return {
        "exponent": exponent, "v": v, "index": index, "triple": triple,
        "cube": cube, "u": u, "y1": y1, "mantissa": mantissa,
    }


def rsqrt(d):
    terms = rsqrt_terms(d)
    return terms["mantissa"], terms["exponent"]


def rsqrt_error(d, mantissa, exponent):
    exact = 2.0 ** 19 / math.sqrt(d * 2.0 ** -38) / 2.0 ** exponent
    return mantissa - exact


# cholesky and substitutions

def cholesky(T, pivot_floor):
    L = [[0] * ORDER for _ in range(ORDER)]
    recips = []
    diagonal = []
    for j in range(ORDER):
        sums = {}
        for i in range(j, ORDER):
            acc = T[i][j] << 19
            for k in range(j):
                acc = sat40(acc - L[i][k] * L[j][k])
            sums[i] = acc
        d = sums[j]
        diagonal.append(d)
        if d <= pivot_floor:
            return L, recips, j, diagonal
        m, e = rsqrt(d)
        recips.append((m, e))
        for i in range(j + 1, ORDER):
            x = rnd_sat(sums[i], 19, OPERAND_BITS)
            L[i][j] = rnd_sat(x * m, 19 - e, OPERAND_BITS)
    return L, recips, None, diagonal


def forward(L, recips, b):
    y = [0] * ORDER
    for j in range(ORDER):
        acc = b[j] << 19
        for k in range(j):
            acc = sat40(acc - L[j][k] * y[k])
        m, e = recips[j]
        x = rnd_sat(acc, 19, OPERAND_BITS)
        y[j] = rnd_sat(x * m, 19 - e, OPERAND_BITS)
    return y


def adder_tree(products):
    s01 = sat40(products[0] + products[1])
    s23 = sat40(products[2] + products[3])
    s45 = sat40(products[4] + products[5])
    s67 = sat40(products[6] + products[7])
    return sat40(sat40(s01 + s23) + sat40(s45 + s67))


# narrowings that can clip a tap, as bits of a mask
CLIP_NUMERATOR = 1
CLIP_SCALED = 2
CLIP_TAP = 4


def back(L, recips, y):
    w = [0] * ORDER
    clips = [0] * ORDER
    for j in range(ORDER - 1, -1, -1):
        acc = y[j] << 17
        for group in range(ORDER // 8):
            if 8 * group + 7 <= j:
                continue
            products = []
            for lane in range(8):
                i = 8 * group + lane
                products.append(L[i][j] * w[i] if i > j else 0)
            acc = sat40(acc - adder_tree(products))
        m, e = recips[j]
        x = rnd_sat(acc, 19, OPERAND_BITS)
        w[j] = rnd_sat(x * m, 19 - e, OPERAND_BITS)
        if saturates(acc, 19, OPERAND_BITS):
            clips[j] |= CLIP_NUMERATOR
        if saturates(x * m, 19 - e, OPERAND_BITS):
            clips[j] |= CLIP_SCALED
    return w, clips


def quantize(w):
    return rnd_sat(w, 6, TAP_BITS)


def quantize_clip(w):
    return CLIP_TAP if saturates(w, 6, TAP_BITS) else 0


def tap_words(taps):
    words = []
    for k in range(TAP_WORDS):
        low = to_unsigned(taps[2 * k], TAP_BITS)
        high = to_unsigned(taps[2 * k + 1], TAP_BITS)
        words.append(low | high << TAP_BITS)
    return words


def solve(blocks, ridge, pivot_floor):
    if not 0 <= ridge <= RIDGE_MAX or not 0 <= pivot_floor <= PIVOT_MAX:
        raise ValueError("ridge or pivot floor out of range")
    C = correlate(blocks)
    T, B, shift = expand(C, ridge)
    L, recips, fail_column, diagonal = cholesky(T, pivot_floor)
    result = {
        "C": C, "T": T, "B": B, "shift": shift, "L": L, "recips": recips,
        "diagonal": diagonal, "fail_column": fail_column,
        "y": None, "w": None, "taps": None, "tap_words": None,
        "clips": None, "clipped": 0,
    }
    if fail_column is not None:
        return result
    ys = [forward(L, recips, B[p]) for p in range(PAIRS)]
    ws, clips = zip(*[back(L, recips, ys[p]) for p in range(PAIRS)])
    taps = [quantize(ws[p][r]) for p in range(PAIRS) for r in range(ORDER)]

    # a tap is clipped when any of its three narrowings saturated
    clips = [clips[p][r] | quantize_clip(ws[p][r]) for p in range(PAIRS) for r in range(ORDER)]
    result.update(y=ys, w=list(ws), taps=taps, tap_words=tap_words(taps),
                  clips=clips, clipped=sum(1 for clip in clips if clip))
    return result


# floating-point reference

def float_solution(T, B):
    import numpy
    matrix = numpy.array(T, dtype=float)
    rhs = numpy.array(B, dtype=float).T
    return numpy.linalg.solve(matrix, rhs).T, numpy.linalg.cond(matrix)


# test signals

def uniform_noise(rng, amplitude):
    return sum(rng.randrange(-amplitude, amplitude + 1) for _ in range(4))


def divide_round(numerator, denominator):
    magnitude = (abs(numerator) * 2 + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def make_blocks(sources, count):
    # sources: one function per pair, called with the sample history of all pairs
    history = [[] for _ in range(PAIRS)]
    blocks = []
    for _ in range(count):
        block = []
        for n in range(BLOCK_WORDS):
            word = []
            for p in range(PAIRS):
                value = sources[p](history)
                word.append(max(-32768, min(32767, value)))
            for p in range(PAIRS):
                history[p].append(word[p])
            block.append(word)
        blocks.append(block)
    return blocks


def past(history, p, lag):
    return history[p][-lag] if len(history[p]) >= lag else 0


# self-test

def check(name, condition, detail=""):
    print("%s %s %s" % ("PASS" if condition else "FAIL", name, detail))
    return condition


def rsqrt_sweep(per_position=400, seed=1):
    rng = random.Random(seed)
    worst = 0.0
    worst_input = None
    for position in range(ACC_BITS - 1):
        values = [1 << position, (1 << (position + 1)) - 1]
        if position > 0:
            values += [rng.randrange(1 << position, 1 << (position + 1)) for _ in range(per_position)]
        for d in values:
            if d & (d - 1) == 0 and position % 2 == 0:
                continue
            m, e = rsqrt(d)
            error = rsqrt_error(d, m, e)
            if abs(error) > abs(worst):
                worst, worst_input = error, d
    return worst, worst_input


def selftest_rounding():
    cases = [
        ((5, 1, 8), 3), ((-5, 1, 8), -3), ((3, 1, 8), 2), ((-3, 1, 8), -2),
        ((6, 2, 8), 2), ((-6, 2, 8), -2), ((1000, 0, 8), 127), ((-1000, -1, 8), -128),
        ((3, -2, 8), 12), ((1 << 40, 0, 40), (1 << 39) - 1),
    ]
    bad = [(args, expected, rnd_sat(*args)) for args, expected in cases if rnd_sat(*args) != expected]
    return check("rnd_sat", not bad, str(bad) if bad else "")


def selftest_rsqrt():
    ok = True
    worst, worst_input = rsqrt_sweep()
    ok &= check("rsqrt_sweep", abs(worst) <= 1.0, "worst %.3f ulp at d=%d" % (worst, worst_input))
    for position in range(0, ACC_BITS - 1, 2):
        m, e = rsqrt(1 << position)
        ok &= m == MANTISSA_MAX and e == (39 - position) >> 1
    ok &= check("rsqrt_powers_of_four", ok)
    return ok


def selftest_clipping():
    # one back substitution with hand-set factor entries and reciprocals, in which
    # each narrowing saturates alone or with the later ones
    top = (1 << 19) - 1
    L = [[0] * ORDER for _ in range(ORDER)]
    y = [0] * ORDER
    recips = [(MANTISSA_MIN, 2)] * ORDER

    # rows 1 to 3 and 7 to 9 end at w = 2.0, which drives the numerators of
    # columns 0 and 6 past 4 in either sign
    for row in (1, 2, 3, 7, 8, 9):
        y[row] = top
    for row in (1, 2, 3):
        L[row][0] = top
    for row in (7, 8, 9):
        L[row][6] = -(1 << 19)

    # a scale of exactly 1 keeps the saturated numerator of column 0 at -2^19
    recips[0] = (MANTISSA_MIN, 1)

    # column 4 saturates at -2^19 only in the scaling, column 5 lands 20 below the
    # top of w, where only the tap rounds past 8191
    y[4] = -top
    recips[4] = (MANTISSA_MIN, 4)
    y[5] = top - 19
    recips[5] = (MANTISSA_MIN, 3)

    w, clips = back(L, recips, y)
    clips = [clip | quantize_clip(value) for clip, value in zip(clips, w)]
    expected = [0] * ORDER
    expected[0] = CLIP_NUMERATOR
    expected[4] = CLIP_SCALED
    expected[5] = CLIP_TAP
    expected[6] = CLIP_NUMERATOR | CLIP_SCALED | CLIP_TAP
    bad = [(j, clips[j], expected[j], w[j]) for j in range(ORDER) if clips[j] != expected[j]]
    ok = check("clip_narrowings", not bad, str(bad) if bad else "")
    ok &= check("clip_values", w[0] == -(1 << 19) and w[4] == -(1 << 19) and w[5] == top - 19 and w[6] == top,
                "w %d %d %d %d" % (w[0], w[4], w[5], w[6]))
    return ok


def solution_check(name, blocks, ridge, expected):
    result = solve(blocks, ridge, 0)
    if result["fail_column"] is not None:
        return check(name, False, "pivot failure at column %d" % result["fail_column"])

    # a stable solve in 20-bit arithmetic loses about cond(T) units of 2^-19
    reference, condition = float_solution(result["T"], result["B"])
    largest = max(abs(value) for row in reference for value in row)
    tolerance = 2.0 ** -11 + 2 * condition * 2.0 ** -19 * largest
    error = max(abs(result["w"][p][r] * 2.0 ** -17 - reference[p][r])
                for p in range(PAIRS) for r in range(ORDER))
    ok = error <= tolerance
    detail = ["error %.2e bound %.2e" % (error, tolerance)]

    for (p, q, l), (low, high) in expected.items():
        tap = result["taps"][32 * p + 8 * q + l - 1] * 2.0 ** -11
        detail.append("w%d[%d,%d]=%.4f" % (p, q, l, tap))
        ok &= low <= tap <= high
    return check(name, ok, " ".join(detail))


def ar2_blocks(seed, count):
    rng = random.Random(seed)

    def coloured(history):
        return divide_round(18 * past(history, 0, 1) - 9 * past(history, 0, 2), 10) + uniform_noise(rng, 400)

    def white(history):
        return uniform_noise(rng, 2000)

    return make_blocks([coloured, white, white, white], count)


def crosstalk_blocks(seed, count, gain):
    rng = random.Random(seed)
    shared = []

    def source(history):
        return uniform_noise(rng, 1000)

    def copy(history):
        return divide_round(int(gain * 100) * past(history, 0, 1), 100) + uniform_noise(rng, 300)

    def white(history):
        return uniform_noise(rng, 2000)

    return make_blocks([source, copy, white, white], count)


def white_blocks(seed, count):
    rng = random.Random(seed)
    return make_blocks([lambda history: uniform_noise(rng, 3000)] * PAIRS, count)


def selftest():
    ok = True
    ok &= selftest_rounding()
    ok &= selftest_rsqrt()
    ok &= selftest_clipping()
    ok &= solution_check("white", white_blocks(10, 2), 16, {(0, 0, 1): (-0.15, 0.15), (3, 2, 1): (-0.15, 0.15)})
    ok &= solution_check("ar2_pair0", ar2_blocks(11, 2), 16, {(0, 0, 1): (1.5, 1.85), (0, 0, 2): (-0.95, -0.5)})
    ok &= solution_check("crosstalk_gain", crosstalk_blocks(12, 2, 3.75), 16, {(1, 0, 1): (3.69, 3.81)})

    rng = random.Random(13)
    silent = make_blocks([lambda h: uniform_noise(rng, 3000), lambda h: uniform_noise(rng, 3000),
                          lambda h: 0, lambda h: uniform_noise(rng, 3000)], 1)
    result = solve(silent, 0, 0)
    ok &= check("silent_pair2_fails", result["fail_column"] == 16 and result["clipped"] == 0,
                "fail column %s, clipped %d" % (result["fail_column"], result["clipped"]))

    print("SELFTEST %s" % ("PASS" if ok else "FAIL"))
    return ok


def rsqrt_bound(workers=2):
    # the mantissa depends only on v[39:15], so its error over every input is
    # bounded by the error at the two ends of each 25-bit prefix of v
    from multiprocessing import Pool
    starts = range(1 << 23, 1 << 25, 1 << 19)
    with Pool(workers) as pool:
        parts = pool.map(_bound_part, starts)
    overall = max((part[0] for part in parts), key=lambda worst: abs(worst[0]))
    unsaturated = max((part[1] for part in parts), key=lambda worst: abs(worst[0]))
    below = sum(part[2] for part in parts)
    return overall, unsaturated, below


def _bound_part(start):
    overall = (0.0, None)
    unsaturated = (0.0, None)
    below = 0
    for prefix in range(start, start + (1 << 19)):
        v = prefix << 15
        m = rsqrt(v >> 2 if v >> 39 else v)[0]
        below += m < MANTISSA_MIN
        for end in (v, v + (1 << 15) - 1):
            if end == 1 << 38:
                continue
            error = m - 2.0 ** 38 / math.sqrt(end)
            if abs(error) > abs(overall[0]):
                overall = (error, end)
            if m < MANTISSA_MAX and abs(error) > abs(unsaturated[0]):
                unsaturated = (error, end)
    return overall, unsaturated, below


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--rsqrt-bound", action="store_true")
    args = parser.parse_args()
    if args.rsqrt_bound:
        overall, unsaturated, below = rsqrt_bound()
        print("rsqrt worst %.4f ulp at normalized value %d" % overall)
        print("rsqrt worst below the mantissa limit %.4f ulp at normalized value %d" % unsaturated)
        print("rsqrt mantissas below 2^18: %d" % below)
        return 0 if below == 0 else 1
    if args.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
