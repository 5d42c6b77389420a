# Burst stimulus

from dataclasses import dataclass

import numpy as np

from model import acquisition
from model.trenchet_beq import PREAMBLE, TRAINING, pack_sample

AMPLITUDE = 32


@dataclass
class BurstPlan:
    onu: int
    start: int
    length: int
    rotation: float = 0.0


def qpsk(rng, count):
    re = rng.choice((-1, 1), count)
    im = rng.choice((-1, 1), count)
    return AMPLITUDE * (re + 1j * im)


def training(sequence):
    return np.array([AMPLITUDE * (np.sign(s.real) + 1j * np.sign(s.imag)) for s in sequence])


def jones(seed, onu):
    rng = np.random.default_rng((seed, onu))
    theta = rng.uniform(0, np.pi / 2)
    phase_a, phase_b, common = rng.uniform(-np.pi, np.pi, 3)
    a = np.cos(theta) * np.exp(1j * phase_a)
    b = np.sin(theta) * np.exp(1j * phase_b)
    return np.exp(1j * common) * np.array([[a, -np.conj(b)], [b, np.conj(a)]])


class Channel:
    def __init__(self, seed, noise=1.0, echo=(0.12 + 0.06j, -0.05)):
        self.seed = seed
        self.noise = noise
        self.echo = echo

    def symbols(self, total, bursts):
        rng = np.random.default_rng((self.seed, 1))
        x = np.zeros(total, complex)
        y = np.zeros(total, complex)
        angle = np.zeros(total)
        matrix = np.zeros((total, 2, 2), complex)
        matrix[:] = np.eye(2)

        # lay out each burst's fields
        for burst in bursts:
            t0 = burst.start
            payload = t0 + PREAMBLE + TRAINING
            end = payload + burst.length
            if end > total:
                raise ValueError(f"burst at {t0} runs past the stream end {total}")
            x[t0:t0 + PREAMBLE] = qpsk(rng, PREAMBLE)
            x[t0 + PREAMBLE:payload] = training(acquisition.TRAIN_X)
            y[t0 + PREAMBLE:payload] = training(acquisition.TRAIN_Y)
            x[payload:end] = qpsk(rng, burst.length)
            y[payload:end] = qpsk(rng, burst.length)
            matrix[t0:end] = jones(self.seed, burst.onu)
            angle[payload:end] = burst.rotation * np.arange(burst.length)
        return x, y, matrix, angle

    def stream(self, total, bursts):
        x, y, matrix, angle = self.symbols(total, bursts)

        # shape at two samples per symbol
        half_x = np.zeros(2 * total, complex)
        half_y = np.zeros(2 * total, complex)
        half_x[0::2] = x
        half_y[0::2] = y
        half_x[1:-1:2] = 0.5 * (x[:-1] + x[1:])
        half_y[1:-1:2] = 0.5 * (y[:-1] + y[1:])

        # add a mild echo either side
        for signal in (half_x, half_y):
            shaped = signal.copy()
            shaped[1:] += self.echo[0] * signal[:-1]
            shaped[:-1] += self.echo[1] * signal[1:]
            signal[:] = shaped

        # rotate the polarization
        cos = np.repeat(np.cos(angle), 2)
        sin = np.repeat(np.sin(angle), 2)
        turned_x = cos * half_x - sin * half_y
        turned_y = sin * half_x + cos * half_y
        jones_half = np.repeat(matrix, 2, axis=0)
        out_x = jones_half[:, 0, 0] * turned_x + jones_half[:, 0, 1] * turned_y
        out_y = jones_half[:, 1, 0] * turned_x + jones_half[:, 1, 1] * turned_y

        # add noise and quantize to 8 bits
        rng = np.random.default_rng((self.seed, 2))
        words = []
        quantized = []
        for signal in (out_x, out_y):
            noise = rng.normal(0, self.noise, (2, signal.size))
            re = np.clip(np.rint(signal.real + noise[0]), -128, 127)
            im = np.clip(np.rint(signal.imag + noise[1]), -128, 127)
            quantized.append(re + 1j * im)
        for n in range(total):
            words.append(pack_sample(quantized[0][2 * n], quantized[0][2 * n + 1], quantized[1][2 * n], quantized[1][2 * n + 1]))
        return words


def with_gaps(words, seed=0, probability=0.0, longest=1, extra=None, lead=0):
    rng = np.random.default_rng((seed, 3))
    extra = extra or {}
    samples = []
    for _ in range(lead):
        samples.append((0, int(rng.integers(0, 1 << 63))))
    for index, word in enumerate(words):
        gap = extra.get(index, 0)
        if probability and rng.random() < probability:
            gap += int(rng.integers(1, longest + 1))
        for _ in range(gap):
            samples.append((0, int(rng.integers(0, 1 << 63))))
        samples.append((1, word))
    return samples

