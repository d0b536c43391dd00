#!/usr/bin/env python3
"""Writes the filter bank bench's vectors from model/bank.py into the folder given as argument."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import bank  # noqa: E402

SAMPLES = 1200
HOPS = {0: 4, 1: 3, 2: 2}


def lowpass_coefficients():
    # Kaiser-windowed sinc, cut-off at half the bin spacing, peak at 17-bit full scale
    taps = []
    for j in range(bank.COEFFICIENTS):
        offset = j - (bank.TAPS - 1) / 2.0
        sinc = math.sin(math.pi * offset / 256.0) / (math.pi * offset / 256.0)
        ratio = 2.0 * j / (bank.TAPS - 1) - 1.0
        window = bessel_i0(9.0 * math.sqrt(1.0 - ratio * ratio)) / bessel_i0(9.0)
        taps.append(sinc * window)
    peak = max(abs(v) for v in taps)
    return [int(round(65535 * v / peak)) for v in taps]


def bessel_i0(x):
    term = 1.0
    total = 1.0
    for k in range(1, 40):
        term *= (x / (2.0 * k)) ** 2
        total += term
    return total


def tone_samples(generator, antenna):
    # three carriers on and between bin centres, plus noise
    tones = [(7.0, 6000.0), (-40.5, 3000.0), (101.25 + antenna, 9000.0)]
    result = []
    for n in range(SAMPLES):
        value = complex(generator.gauss(0.0, 300.0), generator.gauss(0.0, 300.0))
        for frequency, amplitude in tones:
            value += amplitude * complex(math.cos(2 * math.pi * frequency * n / 256.0),
                                         math.sin(2 * math.pi * frequency * n / 256.0))
        result.append((bank.saturate(int(round(value.real))), bank.saturate(int(round(value.imag)))))
    return result


def full_scale_samples(generator):
    return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(SAMPLES)]


def square_samples():
    # period-256 square wave at full scale drives the MAC and the butterflies into saturation
    return [((32767, 32767) if n % 256 < 128 else (-32768, -32768)) for n in range(SAMPLES)]


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & mask:0{digits}x}\n")


def pack(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    generator = random.Random(20)

    cases = {
        0: (lowpass_coefficients(), [tone_samples(generator, 0), tone_samples(generator, 1)]),
        1: ([generator.randint(-65536, 65535) for _ in range(bank.COEFFICIENTS)],
            [full_scale_samples(generator), full_scale_samples(generator)]),
        2: ([65535 if k < 256 else 0 for k in range(bank.COEFFICIENTS)], [square_samples(), square_samples()]),
    }

    for case, (coefficients, samples) in cases.items():
        write_hex(os.path.join(folder, f"coefficients_{case}.hex"), coefficients, 5)
        for antenna in range(2):
            write_hex(os.path.join(folder, f"samples_{case}_{antenna}.hex"), [pack(s) for s in samples[antenna]], 8)
        expected = []
        for hop in range(1, HOPS[case] + 1):
            for antenna in range(2):
                expected += [pack(v) for v in bank.bins(samples[antenna], coefficients, antenna, hop)]
        write_hex(os.path.join(folder, f"bins_{case}.hex"), expected, 8)


if __name__ == "__main__":
    main()
