# Filter and LMS model tests

import sys

import numpy as np

from model import filter_lms

TAPS = 3
STEP = 4
AMPLITUDE = 40
START = 16


def jones(theta, phase):
    a = np.cos(theta) * np.exp(1j * phase)
    b = np.sin(theta)
    return np.array([[a, -b], [b, np.conj(a)]])


def pack(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def quantize(value):
    return np.clip(np.round(value), -128, 127)


def make_stream(rng, count, rotation, noise=0.0):
    symbols = (rng.choice((-1, 1), (count + 1, 2)) + 1j * rng.choice((-1, 1), (count + 1, 2)))
    received = np.array([rotation(n) @ symbols[n] for n in range(count + 1)])
    stream = []
    for n in range(count):
        even = AMPLITUDE * received[n]
        odd = AMPLITUDE * (received[n] + received[n + 1]) / 2
        values = []
        for sample in (even[0], odd[0], even[1], odd[1]):
            sample = sample + noise * (rng.standard_normal() + 1j * rng.standard_normal())
            values += [quantize(sample.real), quantize(sample.imag)]
        stream.append(pack(values))
    return stream, symbols[:count]


def inverse_taps(matrix, taps=TAPS):
    # Put the scaled inverse rotation on the center tap so each output part is 128
    gain = 32.0 / AMPLITUDE * 65536.0
    center = (taps - 1) // 2
    accumulators = [(0, 0)] * (4 * taps)
    inverse = matrix.conj().T
    for p in range(2):
        for q in range(2):
            value = gain * inverse[p, q]
            accumulators[(2 * p + q) * taps + center] = (int(round(value.real)), int(round(value.imag)))
    return accumulators


def errors(outputs, symbols, first):
    result = []
    for offset, output in enumerate(outputs):
        wanted = 128 * symbols[first + offset]
        got = np.array([output[0] + 1j * output[1], output[2] + 1j * output[3]])
        result.append(np.abs(got - wanted).max())
    return np.array(result)


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    return passed


def test_rounding():
    cases = [
        (filter_lms.round_output(32), 1),
        (filter_lms.round_output(31), 0),
        (filter_lms.round_output(-32), -1),
        (filter_lms.round_output(-31), 0),
        (filter_lms.round_output(-96), -2),
        (filter_lms.round_output(1 << 20), 511),
        (filter_lms.round_output(-(1 << 20)), -512),
        (filter_lms.round_tap(131071), 511),
        (filter_lms.round_tap(-128), 0),
        (filter_lms.round_tap(-129), -1),
        (filter_lms.saturate(140000, 18), 131071),
    ]
    wrong = [index for index, (got, wanted) in enumerate(cases) if got != wanted]
    return check("rounding and saturation", not wrong, f"{len(cases)} cases, wrong {wrong}")


def test_rotation():
    rng = np.random.default_rng(1)
    length = 2000
    matrix = jones(0.6, 0.9)
    stream, symbols = make_stream(rng, START + 48 + length + 40, lambda n: matrix)
    first = START + 48

    # Check the equalized burst
    outputs, _ = filter_lms.run_burst(stream, START, length, inverse_taps(matrix), STEP)
    worst = errors(outputs, symbols, first).max()
    passed = check("rotation equalized", worst <= 8, f"{len(outputs)} symbols, worst error {worst:.1f}")

    # Show that the same limit rejects taps without the inverse rotation
    identity = inverse_taps(np.eye(2))
    outputs, _ = filter_lms.run_burst(stream, START, length, identity, STEP, adapt=False)
    worst = errors(outputs[:200], symbols, first).max()
    passed &= check("rotation check rejects identity taps", worst > 8, f"worst error {worst:.1f}")
    return passed


def test_tracking():
    rng = np.random.default_rng(2)
    length = 40000
    rate = 2 * np.pi / 100000
    rotation = lambda n: jones(0.3 + rate * n, 0.5 + 0.7 * rate * n)
    stream, symbols = make_stream(rng, START + 48 + length + 40, rotation, noise=1.5)
    first = START + 48
    initial = inverse_taps(rotation(first))
    tail = slice(length - 4000, length)

    # Track at the default step size
    outputs, final = filter_lms.run_burst(stream, START, length, initial, STEP)
    tracked = errors(outputs, symbols, first)[tail]
    rms = np.sqrt(np.mean(tracked ** 2))
    passed = check("LMS tracks rotation", rms < 14 and tracked.max() < 50,
                   f"mu {STEP}, rms error {rms:.1f}, worst {tracked.max():.1f} over the last 4000 symbols")

    # Show that frozen taps fail the same limit
    outputs, _ = filter_lms.run_burst(stream, START, length, initial, STEP, adapt=False)
    frozen = errors(outputs, symbols, first)[tail]
    rms = np.sqrt(np.mean(frozen ** 2))
    passed &= check("tracking check rejects frozen taps", rms >= 14, f"rms error {rms:.1f}")

    # Confirm the accumulators stayed inside 18 bits
    largest = max(max(abs(re), abs(im)) for re, im in final)
    passed &= check("accumulators in range", largest < 131071, f"largest {largest}")
    return passed


def main():
    print("Running filter and LMS model tests")
    results = [test_rounding(), test_rotation(), test_tracking()]
    if all(results):
        print("All filter and LMS model tests passed")
        return 0
    print("Filter and LMS model tests FAILED")
    return 1


if __name__ == "__main__":
    sys.exit(main())
