# Acquisition and RLS model checks

import sys

import numpy as np

from model import acquisition
from model.acquisition import TRAIN_X, TRAIN_Y, TRAINING, acquire, refined_samples, unpack


def cyclic_correlation(first, second, lag):
    a = np.array(first)
    b = np.array(second)
    return complex(np.sum(np.conj(a) * np.roll(b, -lag)))


def sequences_fit(first, second):
    # QPSK at 128 per component, and no cross term at the lags the centre taps span
    for sequence in (first, second):
        if len(sequence) != TRAINING:
            return False
        if any(abs(s.real) != 128 or abs(s.imag) != 128 for s in sequence):
            return False
    return all(cyclic_correlation(first, second, lag) == 0 for lag in (-1, 0, 1))


def pack(x_even, x_odd, y_even, y_odd):
    word = 0
    parts = [x_even.real, x_even.imag, x_odd.real, x_odd.imag, y_even.real, y_even.imag, y_odd.real, y_odd.imag]
    for index, part in enumerate(parts):
        word |= (int(part) & 0xFF) << (8 * index)
    return word


def burst_stream(seed, jones, echo=(0.12 + 0.06j, -0.05), noise=1.0, amplitude=32):
    rng = np.random.default_rng(seed)
    total = 8 + 32 + 16 + 8
    t0 = 8
    x = amplitude * (rng.choice((-1, 1), total) + 1j * rng.choice((-1, 1), total))
    y = amplitude * (rng.choice((-1, 1), total) + 1j * rng.choice((-1, 1), total))
    y[t0:t0 + 32] = 0
    x[t0 + 32:t0 + 48] = [amplitude * s / 128 for s in TRAIN_X]
    y[t0 + 32:t0 + 48] = [amplitude * s / 128 for s in TRAIN_Y]

    # shape, echo, rotate and quantize
    halves = []
    for signal in (x, y):
        half = np.zeros(2 * total, complex)
        half[0::2] = signal
        half[1:-1:2] = 0.5 * (signal[:-1] + signal[1:])
        shaped = half.copy()
        shaped[1:] += echo[0] * half[:-1]
        shaped[:-1] += echo[1] * half[1:]
        halves.append(shaped)
    out_x = jones[0, 0] * halves[0] + jones[0, 1] * halves[1]
    out_y = jones[1, 0] * halves[0] + jones[1, 1] * halves[1]
    quantized = []
    for signal in (out_x, out_y):
        re = np.clip(np.rint(signal.real + rng.normal(0, noise, signal.size)), -128, 127)
        im = np.clip(np.rint(signal.imag + rng.normal(0, noise, signal.size)), -128, 127)
        quantized.append(re + 1j * im)
    words = [pack(quantized[0][2 * n], quantized[0][2 * n + 1], quantized[1][2 * n], quantized[1][2 * n + 1])
             for n in range(total)]
    return words, t0


def random_jones(rng):
    theta = rng.uniform(0, np.pi / 2)
    phase_a, phase_b, common = rng.uniform(-np.pi, np.pi, 3)
    a = np.cos(theta) * np.exp(1j * phase_a)
    b = np.sin(theta) * np.exp(1j * phase_b)
    return np.exp(1j * common) * np.array([[a, -np.conj(b)], [b, np.conj(a)]])


def regressors(stream, t0, taps=3):
    rows = []
    for j in range(TRAINING):
        previous = unpack(stream[t0 + 31 + j])
        current = unpack(stream[t0 + 32 + j])
        u = refined_samples(previous, current, taps)
        rows.append([complex(*s) for s in u[0] + u[1]])
    return np.array(rows)


def least_squares(stream, t0, lam=0x8000, start=None, delta=0.0, blocks=False):
    # Taps in accumulator units; output = u . h / 4 per gain unit, so acc = 16384 h
    u = regressors(stream, t0)
    weights = (lam / 32768.0) ** -np.arange(1, TRAINING + 1)
    correlation = (np.conj(u).T * weights) @ u + delta * np.eye(6)
    if blocks:
        correlation[:3, 3:] = 0
        correlation[3:, :3] = 0
    solution = []
    for p, desired in enumerate((TRAIN_X, TRAIN_Y)):
        held = np.zeros(6, complex) if start is None else start[p]
        error = np.array(desired) - u @ held
        cross = (np.conj(u).T * weights) @ error
        solution.append(held + np.linalg.solve(correlation, cross))
    return [16384 * s for s in solution]


def taps_as_rows(working, taps=3):
    rows = []
    for p in range(2):
        row = []
        for q in range(2):
            for k in range(taps):
                re, im = working[(2 * p + q) * taps + k]
                row.append(complex(re, im))
        rows.append(np.array(row))
    return rows


def training_error(stream, t0, rows):
    u = regressors(stream, t0)
    total = 0.0
    for p, desired in enumerate((TRAIN_X, TRAIN_Y)):
        output = u @ (rows[p] / 16384)
        total += float(np.mean(np.abs(output - np.array(desired)) ** 2))
    return total / 2


def split_recursion(u_x, u_y, desired, p_initial=1e6):
    # One block per polarization, each with its own gain, taps updated every symbol
    taps = np.zeros(2, complex)
    blocks = [p_initial, p_initial]
    history = []
    for n in range(len(desired)):
        u = (u_x[n], u_y[n])
        error = desired[n] - taps[0] * u[0] - taps[1] * u[1]
        for q in range(2):
            v = np.conj(u[q])
            gain = blocks[q] * v / (1 + np.conj(v) * blocks[q] * v)
            taps[q] += gain * error
            blocks[q] = (blocks[q] - gain * np.conj(v) * blocks[q]).real
        history.append(taps.copy())
    return history


def held_recursion(u_x, u_y, desired, p_initial=1e6):
    # Same blocks, seed held, cross vector applied once at the end
    blocks = [p_initial, p_initial]
    cross = np.zeros(2, complex)
    for n in range(len(desired)):
        u = (u_x[n], u_y[n])
        for q in range(2):
            v = np.conj(u[q])
            cross[q] += v * desired[n]
            blocks[q] = 1 / (1 / blocks[q] + abs(v) ** 2)
    return np.array([blocks[0] * cross[0], blocks[1] * cross[1]])


def check_sequences():
    print("sequences: checking QPSK and cross-correlation")
    for lag in (-2, -1, 0, 1, 2):
        print(f"  lag {lag:+d}: cross {cyclic_correlation(TRAIN_X, TRAIN_Y, lag)}")
    assert sequences_fit(TRAIN_X, TRAIN_Y), "training sequences do not fit"
    broken = list(TRAIN_Y)
    broken[3] = -broken[3]
    assert not sequences_fit(TRAIN_X, broken), "the correlation check passed a broken sequence"
    print("  sequences fit; a sequence with one symbol flipped is rejected")


def check_case_five():
    print("case 5: split recursion against held seed, one tap per polarization")
    count = 6
    u_x = np.ones(count)
    u_y = np.array([(-1) ** n for n in range(count)], float)
    desired = u_x.copy()
    split = split_recursion(u_x, u_y, desired)
    held = held_recursion(u_x, u_y, desired)
    for n, taps in enumerate(split):
        print(f"  split after {n + 1}: ({taps[0].real:.3f}, {taps[1].real:.3f})")
    print(f"  held seed after {count}: ({held[0].real:.3f}, {held[1].real:.3f})")
    assert abs(split[-1][0] - 1) > 0.05, "split recursion unexpectedly converged"
    assert abs(held[0] - 1) < 1e-3 and abs(held[1]) < 1e-3, "held-seed result is not (1, 0)"


def check_convergence(bursts=40, echo=(0.12 + 0.06j, -0.05)):
    print(f"convergence: {bursts} rotated bursts, echo {echo}, noise 1.0")
    rng = np.random.default_rng(11)
    worst_gap = 0.0
    worst_quantization = 0.0
    results = []
    for burst in range(bursts):
        jones = random_jones(rng)
        stream, t0 = burst_stream(100 + burst, jones, echo)
        lam = 0x8000 if burst % 2 == 0 else int(rng.integers(acquisition.LAMBDA_LOW, 0x8000))
        working, info = acquire(stream, t0, None, lam)
        rows = taps_as_rows(working)
        start = taps_as_rows(info["initial"])
        exact = least_squares(stream, t0, lam)
        delta = 2.0 ** 37 / acquisition.P_INITIAL / 4.0 ** info["shift"]
        regularised = least_squares(stream, t0, lam, [s / 16384 for s in start], delta, blocks=True)
        seed_mse = training_error(stream, t0, start)
        rls_mse = training_error(stream, t0, rows)
        exact_mse = training_error(stream, t0, exact)
        gap = max(float(np.max(np.abs(rows[p] - exact[p]))) for p in range(2)) / 256
        quantization = max(float(np.max(np.abs(rows[p] - regularised[p]))) for p in range(2)) / 256
        worst_gap = max(worst_gap, gap)
        worst_quantization = max(worst_quantization, quantization)
        results.append((seed_mse, rls_mse, exact_mse))
        if burst < 6:
            print(f"  burst {burst}: lambda {lam:#06x} shift {info['shift']} training MSE seed {seed_mse:9.1f}"
                  f" rls {rls_mse:7.2f} exact {exact_mse:7.2f}; taps off exact LS by {gap:.2f} LSB,"
                  f" off block LS by {quantization:.2f} LSB")
    seed_mse, rls_mse, exact_mse = (np.mean(column) for column in zip(*results))
    print(f"  mean training MSE (output units squared): seed {seed_mse:.1f}, rls {rls_mse:.2f}, exact LS {exact_mse:.2f}")
    print(f"  worst tap distance (10-bit tap LSB): to exact LS {worst_gap:.2f}, to block LS {worst_quantization:.2f}")
    assert worst_quantization < 3.0, "fixed-point RLS is off the block least-squares taps by 3 tap LSB or more"
    assert rls_mse < seed_mse / 20, "RLS hardly improves on the seed"
    return rls_mse, exact_mse


def check_warm():
    print("warm start: entry replaces the seed")
    rng = np.random.default_rng(3)
    stream, t0 = burst_stream(7, random_jones(rng))
    cold, _ = acquire(stream, t0, None, 0x8000)
    warm_entry = [(int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000))) for _ in range(12)]
    warm, info = acquire(stream, t0, warm_entry, 0x8000)
    assert info["initial"] == warm_entry
    exact = least_squares(stream, t0)
    gap = max(float(np.max(np.abs(taps_as_rows(warm)[p] - exact[p]))) for p in range(2)) / 256
    print(f"  warm result off exact LS by {gap:.2f} LSB; cold and warm differ: {cold != warm}")


def main():
    check_sequences()
    check_case_five()
    check_convergence(echo=(0, 0))
    check_convergence()
    check_warm()
    print("PASS test_acquisition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
