# Acquisition and RLS model

PREAMBLE = 32
TRAINING = 16
GUARD_FIRST = PREAMBLE - 1
TRAINING_WORDS = TRAINING + 2

ACC_BITS = 18
P_BITS = 23
Z_BITS = 22
OPERAND_LIMIT = (1 << 15) - 1
P_INITIAL = (1 << 22) - 1
GAIN_DIVISOR = 2896
LAMBDA_LOW = 0x7800
LAMBDA_HIGH = 0x8000
GAMMA_LIMIT = (1 << 24) - 1

# Training sequences, amplitude 128 per component
TRAIN_X = [
    128 - 128j, 128 + 128j, 128 - 128j, 128 - 128j, 128 - 128j, -128 + 128j, 128 - 128j, -128 - 128j,
    -128 - 128j, 128 - 128j, -128 - 128j, 128 + 128j, 128 + 128j, -128 + 128j, 128 - 128j, -128 + 128j,
]
TRAIN_Y = [
    128 + 128j, 128 + 128j, -128 + 128j, -128 + 128j, 128 + 128j, 128 - 128j, -128 + 128j, -128 - 128j,
    -128 - 128j, -128 + 128j, -128 - 128j, 128 + 128j, -128 - 128j, 128 + 128j, 128 - 128j, 128 + 128j,
]
TRAIN_X = [complex(int(s.real), int(s.imag)) for s in TRAIN_X]
TRAIN_Y = [complex(int(s.real), int(s.imag)) for s in TRAIN_Y]

# Hermitian 3x3 block, one stored entry per word
P_ENTRIES = [(0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp_operand(value):
    # Operands are kept symmetric so that a conjugate never overflows
    return max(-OPERAND_LIMIT, min(OPERAND_LIMIT, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack(word):
    parts = [signed(word >> (8 * index), 8) for index in range(8)]
    x_even = (parts[0], parts[1])
    x_odd = (parts[2], parts[3])
    y_even = (parts[4], parts[5])
    y_odd = (parts[6], parts[7])
    return (x_even, x_odd), (y_even, y_odd)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def conj(a):
    return (a[0], -a[1])


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round_part(pair, shift, bits=None):
    re = round_shift(pair[0], shift)
    im = round_shift(pair[1], shift)
    if bits is None:
        return (clamp_operand(re), clamp_operand(im))
    return (saturate(re, bits), saturate(im, bits))


def divide(doubled, denominator, quotient_bits, limit):
    # Restoring divider: floor(doubled / denominator) on quotient_bits, then round half up
    if doubled == 0:
        return 0
    if (doubled >> quotient_bits) >= denominator:
        return limit
    quotient = doubled // denominator
    return min((quotient + 1) >> 1, limit)


def isqrt(value):
    root = 0
    bit = 1 << 28
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def reciprocal(denominator):
    return divide(1 << 31, denominator, 17, 65535)


def scale(pair, factor):
    return round_part((pair[0] * factor, pair[1] * factor), 14)


def stokes(stream, t0):
    pxx = pyy = cross_re = cross_im = 0
    for index in range(t0, t0 + PREAMBLE):
        (x_even, x_odd), (y_even, y_odd) = unpack(stream[index])
        for x, y in ((x_even, y_even), (x_odd, y_odd)):
            pxx += x[0] * x[0] + x[1] * x[1]
            pyy += y[0] * y[0] + y[1] * y[1]
            cross_re += x[0] * y[0] + x[1] * y[1]
            cross_im += x[0] * y[1] - x[1] * y[0]
    return pxx, pyy, cross_re, cross_im


def signed_divide(value, shift, denominator, quotient_bits, limit):
    magnitude = divide(abs(value) << shift, denominator, quotient_bits, limit)
    return -magnitude if value < 0 else magnitude


def normalising_shift(power):
    if power == 0:
        return 7
    return min(7, max(0, (22 - (power.bit_length() - 1)) // 2))


def rotation(pxx, pyy, cross_re, cross_im):
    power = pxx + pyy
    denominator = power * GAIN_DIVISOR
    root = isqrt(pxx << 8)
    gain = divide(root << 33, denominator, 19, (1 << 17) - 1)
    rho_re = signed_divide(cross_re, 11, root, 19, (1 << 17) - 1)
    rho_im = signed_divide(cross_im, 11, root, 19, (1 << 17) - 1)
    cross_gain_re = signed_divide(rho_re, 31, denominator, 19, (1 << 17) - 1)
    cross_gain_im = signed_divide(rho_im, 31, denominator, 19, (1 << 17) - 1)
    taps = {
        0: (gain, 0),
        1: (cross_gain_re, -cross_gain_im),
        2: (-cross_gain_re, -cross_gain_im),
        3: (gain, 0),
    }
    detail = {"power": power, "root": root, "rho": (rho_re, rho_im), "shift": normalising_shift(power)}
    return taps, detail


def seed(stream, t0, taps=3):
    rotation_taps, _ = rotation(*stokes(stream, t0))
    center = (taps - 1) // 2
    working = [(0, 0)] * (4 * taps)
    for pq, value in rotation_taps.items():
        working[pq * taps + center] = value
    return working


def refined_samples(previous, current, taps):
    # Tap k multiplies half-symbol sample 2n+1-k; only the centre three are refined
    center = (taps - 1) // 2
    samples = []
    for q in range(2):
        row = []
        for k in range(center - 1, center + 2):
            offset = 1 - k
            word = current if offset >= 0 else previous
            row.append(word[q][offset & 1])
        samples.append(row)
    return samples


def p_operand(block, i, j):
    if i <= j:
        return round_part(block[P_ENTRIES.index((i, j))], 7)
    return conj(round_part(block[P_ENTRIES.index((j, i))], 7))


def rls(words, working, power, lam, taps=3):
    center = (taps - 1) // 2
    refined = [center - 1 + i for i in range(3)]
    shift = normalising_shift(power)
    lam = min(LAMBDA_HIGH, max(LAMBDA_LOW, lam))
    inverse_lambda = reciprocal(2 * lam)
    blocks = [[(P_INITIAL, 0), (P_INITIAL, 0), (P_INITIAL, 0), (0, 0), (0, 0), (0, 0)] for _ in range(2)]
    z = [[[(0, 0)] * 3 for _ in range(2)] for _ in range(2)]
    lambda_power = 1 << 15
    inverse_power = 1 << 14
    desired = (TRAIN_X, TRAIN_Y)
    trace = []

    for j in range(TRAINING):
        # Advance the forgetting weights
        lambda_power = (lambda_power * lam + (1 << 14)) >> 15
        inverse_power = min(65535, (inverse_power * inverse_lambda + (1 << 13)) >> 14)

        # Form the regressors
        u = refined_samples(unpack(words[j]), unpack(words[j + 1]), taps)
        scaled = [[(s[0] << shift, s[1] << shift) for s in row] for row in u]
        v = [[conj(s) for s in row] for row in scaled]

        # A priori errors against the held taps
        weighted = []
        for p in range(2):
            d = desired[p][j]
            acc = (int(d.real) << 12, int(d.imag) << 12)
            for q in range(2):
                for i, k in enumerate(refined):
                    w = working[(2 * p + q) * taps + k]
                    product = cmul((w[0] >> 2, w[1] >> 2), u[q][i])
                    acc = (acc[0] - product[0], acc[1] - product[1])
            error = round_part(acc, 9)
            weighted.append(scale(error, inverse_power))

        # Accumulate the cross vectors
        for p in range(2):
            for q in range(2):
                for i in range(3):
                    old = z[p][q][i]
                    acc = cadd((old[0] << 6, old[1] << 6), cmul(v[q][i], weighted[p]))
                    z[p][q][i] = round_part(acc, 6, Z_BITS)

        # Update each inverse-correlation block
        for q in range(2):
            block = blocks[q]
            pi = []
            for i in range(3):
                acc = (0, 0)
                for jj in range(3):
                    acc = cadd(acc, cmul(p_operand(block, i, jj), v[q][jj]))
                pi.append(round_part(acc, 10))
            acc = (0, 0)
            for i in range(3):
                acc = cadd(acc, cmul(pi[i], scaled[q][i]))
            gamma = 2 * lambda_power + ((acc[0] + 8) >> 4)
            gamma = max(1, min(GAMMA_LIMIT, gamma))
            gain = reciprocal(gamma)
            k = [scale(value, gain) for value in pi]
            for index, (i, jj) in enumerate(P_ENTRIES):
                old = block[index]
                product = cmul(k[i], conj(pi[jj]))
                acc = ((old[0] << 3) - product[0], (old[1] << 3) - product[1])
                new = round_part(acc, 3, P_BITS)
                if i == jj:
                    new = (new[0], 0)
                block[index] = new
            trace.append({"symbol": j, "block": q, "gamma": gamma, "reciprocal": gain})

    # Apply w = w0 + P z once per sub-filter
    result = list(working)
    final_shift = 9 - shift
    for q in range(2):
        for p in range(2):
            for i in range(3):
                acc = (0, 0)
                for jj in range(3):
                    z16 = round_part(z[p][q][jj], 4)
                    acc = cadd(acc, cmul(p_operand(blocks[q], i, jj), z16))
                index = (2 * p + q) * taps + refined[i]
                w = working[index]
                delta = (round_shift(acc[0], final_shift), round_shift(acc[1], final_shift))
                result[index] = (saturate(w[0] + delta[0], ACC_BITS), saturate(w[1] + delta[1], ACC_BITS))

    info = {
        "shift": shift,
        "lambda": lam,
        "inverse_lambda": inverse_lambda,
        "blocks": blocks,
        "z": z,
        "trace": trace,
    }
    return result, info


def acquire(stream, t0, warm_acc, lam, taps=3):
    pxx, pyy, cross_re, cross_im = stokes(stream, t0)
    rotation_taps, detail = rotation(pxx, pyy, cross_re, cross_im)
    center = (taps - 1) // 2
    start = [(0, 0)] * (4 * taps)
    for pq, value in rotation_taps.items():
        start[pq * taps + center] = value
    working = list(warm_acc) if warm_acc is not None else start
    words = [stream[t0 + GUARD_FIRST + offset] for offset in range(TRAINING_WORDS)]
    result, info = rls(words, working, pxx + pyy, lam, taps)
    info.update(detail)
    info["stokes"] = (pxx, pyy, cross_re, cross_im)
    info["seed"] = start
    info["initial"] = working
    return result, info
