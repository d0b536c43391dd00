"""Bit-exact model of the filter bank: polyphase branches, 256-point FFT and bin read-out."""

import math

BINS = 256
TAPS = 1024
BRANCH_TAPS = 4
COEFFICIENTS = 512
TWIDDLE_ONE = 1 << 15


def bit_reverse(value, width=8):
    result = 0
    for bit in range(width):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def saturate(value, width=16):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def quarter_table():
    """cos and sin of 2*pi*e/256 for e = 0 to 63, scaled by 2**15 and rounded to nearest."""
    table = []
    for e in range(64):
        angle = 2.0 * math.pi * e / BINS
        cosine = math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5)
        sine = math.floor(TWIDDLE_ONE * math.sin(angle) + 0.5)
        table.append((cosine, sine))
    return table


QUARTER = quarter_table()


def prototype(coefficients):
    """Full 1024-tap prototype from the 512 stored coefficients, h[j] = h[1023 - j]."""
    if len(coefficients) != COEFFICIENTS:
        raise ValueError("need 512 coefficients")
    return [coefficients[j] if j < COEFFICIENTS else coefficients[TAPS - 1 - j] for j in range(TAPS)]


def newest_sample(antenna, hop):
    return 128 * hop + 64 * antenna - 1


def branch_outputs(samples, coefficients, antenna, hop):
    """Branch q = sum over t of h[q + 256t] * x[N - 1023 + q + 256t], rounded to 16 bits."""
    taps = prototype(coefficients)
    newest = newest_sample(antenna, hop)
    oldest = newest - (TAPS - 1)
    if newest >= len(samples):
        raise ValueError("sample sequence ends before the hop boundary")
    outputs = []
    for q in range(BINS):
        sum_i = 0
        sum_q = 0
        for t in range(BRANCH_TAPS):
            n = oldest + q + BINS * t
            coefficient = taps[q + BINS * t]
            if n >= 0:
                sum_i += coefficient * samples[n][0]
                sum_q += coefficient * samples[n][1]
        outputs.append((saturate(round_shift(sum_i, 16)), saturate(round_shift(sum_q, 16))))
    return outputs


def butterfly(a, b, exponent):
    """Radix-2 DIF butterfly with a halving on both outputs; exponent e selects W = exp(-j*2*pi*e/256)."""
    top = ((a[0] + b[0] + 1) >> 1, (a[1] + b[1] + 1) >> 1)
    difference_r = a[0] - b[0]
    difference_i = a[1] - b[1]
    if exponent >= 64:
        difference_r, difference_i = difference_i, -difference_r
        exponent -= 64
    cosine, sine = QUARTER[exponent]
    product_r = difference_r * cosine + difference_i * sine
    product_i = difference_i * cosine - difference_r * sine
    bottom = (saturate(round_shift(product_r, 16)), saturate(round_shift(product_i, 16)))
    return top, bottom


def transform(values):
    """In-place 256-point DIF; position i of the result holds bin bit_reverse(i)."""
    data = list(values)
    for stage in range(8):
        span = 128 >> stage
        for i in range(BINS):
            if i & span:
                continue
            exponent = (i << stage) & 127
            data[i], data[i + span] = butterfly(data[i], data[i + span], exponent)
    return data


def negate(value):
    # the transform never gives -32768 outside bin 0, so the sign never overflows
    if -32768 in value:
        raise ArithmeticError("negation overflow")
    return (-value[0], -value[1])


def bins(samples, coefficients, antenna, hop):
    """The 256 values read on bin_rd_data for bins k = 0 to 255 of hop m >= 1 of one antenna.

    samples holds (I, Q) integer pairs for n = 0, 1, ...; negative indices read zero.
    """
    if hop < 1:
        raise ValueError("hops are numbered from 1")
    positions = transform(branch_outputs(samples, coefficients, antenna, hop))
    result = []
    for k in range(BINS):
        value = positions[bit_reverse(k)]
        if k & hop & 1:
            value = negate(value)
        result.append(value)
    return result
