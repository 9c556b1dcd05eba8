import cmath
import math
import random
from dataclasses import dataclass

from . import arith

SAMPLE_SCALE = 64 / 256


class Source:
    """Seeded random numbers built on random() alone, which Python keeps stable across versions."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.generator.random()

    def integer(self, low, high):
        return low + min(int(self.generator.random() * (high - low + 1)), high - low)

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]

    def gauss(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        return radius * math.cos(2.0 * math.pi * self.generator.random())


@dataclass
class Channel:
    """A carrier's path: half-symbol-spaced echoes, frequency offset (cycles per symbol) and noise.

    noise, when given, is the standard deviation per component in sample LSBs and replaces snr_db.
    """

    echoes: dict
    frequency: float
    snr_db: float
    noise: float = None

    @classmethod
    def random(cls, source, snr_db, max_frequency=0.002):
        echoes = {
            -1: cmath.rect(source.uniform(0.03, 0.08), source.uniform(-math.pi, math.pi)),
            0: 1.0,
            1: cmath.rect(source.uniform(0.08, 0.18), source.uniform(-math.pi, math.pi)),
            2: cmath.rect(source.uniform(0.02, 0.06), source.uniform(-math.pi, math.pi)),
        }
        frequency = source.uniform(-max_frequency, max_frequency)
        return cls(echoes, frequency, snr_db)


def random_payload(source, modulation, count):
    labels = sorted(arith.LABEL_TO_POINT[modulation])
    return [arith.LABEL_TO_POINT[modulation][source.choice(labels)] for _ in range(count)]


def transmit(source, channel, points, phase, modulation):
    """Returns the received symbols as pairs of 8-bit (I, Q) samples."""
    shaped = []
    for m, (point_i, point_q) in enumerate(points):
        current = complex(point_i, point_q)
        following = complex(*points[m + 1]) if m + 1 < len(points) else 0
        shaped.append(current)
        shaped.append(0.5 * (current + following))

    table = [complex(*point) for point, _ in arith.CONSTELLATION[modulation]]
    energy = sum(abs(point) ** 2 for point in table) / len(table) * SAMPLE_SCALE ** 2
    sigma = math.sqrt(energy / (2 * 10 ** (channel.snr_db / 10)))
    if channel.noise is not None:
        sigma = channel.noise

    samples = []
    for i in range(len(shaped)):
        value = 0
        for delay, gain in channel.echoes.items():
            if 0 <= i - delay < len(shaped):
                value += gain * shaped[i - delay]
        value *= SAMPLE_SCALE * cmath.exp(1j * (phase + math.pi * channel.frequency * i))
        value += complex(sigma * source.gauss(), sigma * source.gauss())
        samples.append((_quantize(value.real), _quantize(value.imag)))
    return [(samples[2 * m], samples[2 * m + 1]) for m in range(len(points))]


def _quantize(value):
    return min(max(int(math.floor(value + 0.5)), -128), 127)


def symbol_beat(symbol):
    (first_i, first_q), (second_i, second_q) = symbol
    return (first_i & 0xFF) | ((first_q & 0xFF) << 8) | ((second_i & 0xFF) << 16) | ((second_q & 0xFF) << 24)
