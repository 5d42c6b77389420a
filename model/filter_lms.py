# Filter and LMS model

SWAP_OFFSET = 24
PAYLOAD_OFFSET = 48
LOOP_DELAY = 10
FILTER_LATENCY = 5
ACC_BITS = 18
TAP_BITS = 10
OUT_BITS = 10
DECISION = 128


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_output(value):
    # Round half away from zero, then drop the six fraction bits
    if value < 0:
        value += 31
    else:
        value += 32
    return saturate(value >> 6, OUT_BITS)


def round_tap(accumulator):
    return saturate((accumulator + 128) >> 8, TAP_BITS)


def unpack_sample(word):
    parts = [signed(word >> (8 * index), 8) for index in range(8)]
    x_even = (parts[0], parts[1])
    x_odd = (parts[2], parts[3])
    y_even = (parts[4], parts[5])
    y_odd = (parts[6], parts[7])
    return ((x_even, x_odd), (y_even, y_odd))


def pack_symbol(output):
    word = 0
    for index, part in enumerate(output):
        word |= (part & 0x3FF) << (10 * index)
    return word


def pack_accumulators(accumulators):
    word = 0
    for index, (re, im) in enumerate(accumulators):
        word |= (re & 0x3FFFF) << (36 * index)
        word |= (im & 0x3FFFF) << (36 * index + 18)
    return word


def unpack_accumulators(word, taps=3):
    result = []
    for index in range(4 * taps):
        re = signed(word >> (36 * index), ACC_BITS)
        im = signed(word >> (36 * index + 18), ACC_BITS)
        result.append((re, im))
    return result


def tap_sample(samples, cycle, q, k):
    # Tap k of output n sees s_q[2n+1-k]: even k takes the odd sample, odd k the even one
    even, odd = samples(cycle - k // 2)[q]
    if k % 2 == 0:
        return odd
    return even


def run_burst(stream, t0, length, acc_init, mu, taps=3, adapt=True):
    cache = {}

    def samples(index):
        if index not in cache:
            cache[index] = unpack_sample(stream[index])
        return cache[index]

    # Load the shadow set at the swap
    accumulators = [[re, im] for re, im in acc_init]
    first = t0 + PAYLOAD_OFFSET
    last = first + length - 1
    pending = {}
    tap_history = {}
    outputs = []

    for cycle in range(t0 + SWAP_OFFSET + 1, last + 1):

        # Land the update of output cycle - D
        update = pending.pop(cycle - LOOP_DELAY, None)
        if update is not None:
            apply_update(accumulators, update, mu, taps)

        # Reload the tap registers
        tap_history[cycle] = [(round_tap(re), round_tap(im)) for re, im in accumulators]
        tap_history.pop(cycle - taps, None)
        if cycle < first:
            continue

        # Form both outputs from the taps in force when each product was formed
        symbol = []
        for p in range(2):
            total_re = 0
            total_im = 0
            for q in range(2):
                pq = 2 * p + q
                for k in range(taps):
                    h_re, h_im = tap_history[cycle - k // 2][pq * taps + k]
                    s_re, s_im = tap_sample(samples, cycle, q, k)
                    total_re += s_re * h_re - s_im * h_im
                    total_im += s_re * h_im + s_im * h_re
            symbol.append(round_output(total_re))
            symbol.append(round_output(total_im))
        outputs.append(tuple(symbol))

        # Queue the gradient of sub-filter j mod 4
        if adapt:
            pq = (cycle - first) % 4
            p = pq >> 1
            q = pq & 1
            error_re = slicer(symbol[2 * p]) - symbol[2 * p]
            error_im = slicer(symbol[2 * p + 1]) - symbol[2 * p + 1]
            gradient = []
            for k in range(taps):
                s_re, s_im = tap_sample(samples, cycle, q, k)
                gradient.append((error_re * s_re + error_im * s_im, error_im * s_re - error_re * s_im))
            pending[cycle] = (pq, gradient)

    # Drain updates still in the loop
    for cycle in sorted(pending):
        apply_update(accumulators, pending[cycle], mu, taps)

    return outputs, [tuple(pair) for pair in accumulators]


def slicer(value):
    if value >= 0:
        return DECISION
    return -DECISION


def apply_update(accumulators, update, mu, taps):
    pq, gradient = update
    for k, (g_re, g_im) in enumerate(gradient):
        entry = accumulators[pq * taps + k]
        entry[0] = saturate(entry[0] + (g_re >> mu), ACC_BITS)
        entry[1] = saturate(entry[1] + (g_im >> mu), ACC_BITS)
