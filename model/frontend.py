"""Bit-exact model of the frontend subsystem (engines, slot unit, swaps).

Call:

    outputs = run(bins, slot_length, hop_tables, corrections, adjustments)

bins[a][m - 1][k] is the (I, Q) pair of bin k in bin sample m of antenna a as read on
bin_rd_data (oversampling sign applied), for m = 1 to M. Windows are taken in the order
antenna 0 bin 1, antenna 1 bin 1, antenna 0 bin 2, and so on, which is the order in which
the filter bank opens them.

slot_length is SLOT_LENGTH. hop_tables[s - 1] holds the 32 HOP_TABLE values and
corrections[s - 1] the 64 CORRECTION words in force at slot boundary s (s = 1, 2, ...).
adjustments maps a boundary number s to a signed move in thirteenths of a sample that is
written after the strobe of boundary s - 1 (or after the release for s = 1), so that it
moves boundary s and every later one.

The result lists every output sample in stream order as a dict with antenna, carrier,
i, q (signed 16-bit), time (in 1/65 of an input sample from data sample 0), window (the
index of the window that produced it, from 0), slot (the boundary that started the
context's current slot) and first (True for the first sample after a swap).
When trace is a list, run() appends (window index, boundary, boundary position in
thirteenths, switch distances) for each slot strobe, the strobe falling just before
that window opens (or after the last window, with the window count as index).
"""

BIN_UNITS = 8320
OUTPUT_STEP = 6144
TWO_BINS_THIRTEENTHS = 3328
BIN_THIRTEENTHS = 1664
MU_SCALE = 16132
LOG_REFERENCE = 3328
AGC_SHIFT = 4
LOOP_INTEGRAL_SHIFT = 14
LOOP_PROPORTIONAL_SHIFT = 10
TIMING_FLOOR = -1664
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def check_range(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value


def derotate(sample, phase):
    angle = (-phase >> 4) & 0xFFFF
    real, imag = sample
    if ((angle >> 15) ^ (angle >> 14)) & 1:
        real, imag = -real, -imag
        angle ^= 0x8000
    z = signed(angle, 16)
    x = real << 2
    y = imag << 2
    for i, step in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        check_range(x, 20)
        check_range(y, 20)
        check_range(z, 16)
    return saturate((x + 4) >> 3, 16), saturate((y + 4) >> 3, 16)


def farrow(history, newest, mu):
    a, b, c = history
    d = newest
    w3 = -a + 3 * b - 3 * c + d
    w2 = 3 * a - 6 * b + 3 * c
    w1 = -2 * a - 3 * b + 6 * c - d
    w0 = 6 * b
    h = w3
    for w in (w2, w1, w0):
        h = check_range(w + ((h * mu + (1 << 14)) >> 15), 22)
    return check_range((h + 4) >> 3, 17)


def agc_apply(value, gain):
    exponent = gain >> 8
    mantissa = 256 + (gain & 255)
    product = value * mantissa
    return saturate(((product << exponent) + 2048) >> 12, 16)


def log_magnitude(real, imag):
    large = max(abs(real), abs(imag))
    small = min(abs(real), abs(imag))
    magnitude = large + (small >> 2) + (small >> 3)
    if magnitude == 0:
        return 0
    position = magnitude.bit_length() - 1
    return position * 256 + (((magnitude << 8) >> position) & 255)


class Context:
    def __init__(self):
        self.active = False
        self.pending = False
        self.bin = 0
        self.phase = 0
        self.integral = 0
        self.counter = 0
        self.gain = 0
        self.previous = (0, 0)
        self.history = [(0, 0)] * 3
        self.slot = 0
        self.first = False

    def swap(self, hop, correction, distance, slot):
        timing = max(signed(correction >> 12, 12), TIMING_FLOOR)
        self.bin = hop & 255
        self.phase = 0
        self.integral = signed(correction, 12) << 4
        self.counter = 5 * (TWO_BINS_THIRTEENTHS - distance + timing)
        self.gain = ((correction >> 24) & 255) << 4
        self.previous = (0, 0)
        self.history = [(0, 0)] * 3
        self.slot = slot
        self.first = True

    def step(self, sample):
        y = derotate(sample, self.phase)
        count = 0 if self.counter >= BIN_UNITS else (2 if self.counter < BIN_UNITS - OUTPUT_STEP else 1)
        outputs = []
        for j in range(count):
            position = self.counter + j * OUTPUT_STEP
            mu = (position * MU_SCALE) >> 12
            real = farrow([h[0] for h in self.history], y[0], mu)
            imag = farrow([h[1] for h in self.history], y[1], mu)
            outputs.append((position, agc_apply(real, self.gain), agc_apply(imag, self.gain)))
        self.history = self.history[1:] + [y]
        self.counter += count * OUTPUT_STEP - BIN_UNITS

        error = 0
        if count:
            last = outputs[-1]
            level = log_magnitude(last[1], last[2])
            self.gain = max(0, min(4095, self.gain + ((LOG_REFERENCE - level) >> AGC_SHIFT)))
            newest = (last[1] >> 4, last[2] >> 4)
            before = (outputs[0][1] >> 4, outputs[0][2] >> 4) if count == 2 else self.previous
            error = newest[1] * before[0] - newest[0] * before[1]
            self.previous = newest
        integral_step = (error + (1 << (LOOP_INTEGRAL_SHIFT - 1))) >> LOOP_INTEGRAL_SHIFT
        proportional = (error + (1 << (LOOP_PROPORTIONAL_SHIFT - 1))) >> LOOP_PROPORTIONAL_SHIFT
        self.integral = saturate(self.integral + integral_step, 20)
        self.phase = (self.phase + self.integral + proportional) & 0xFFFFF
        return outputs


def _windows(bins):
    count = min(len(bins[0]), len(bins[1]))
    for m in range(1, count + 1):
        for antenna in (0, 1):
            yield antenna, m
    yield None, None


def run(bins, slot_length, hop_tables, corrections, adjustments=None, trace=None):
    adjustments = adjustments or {}
    contexts = [Context() for _ in range(64)]
    remaining = [128 * slot_length, 128 * slot_length - 832]
    boundary = 0
    boundary_position = 128 * slot_length
    if 1 in adjustments:
        remaining = [r + adjustments[1] for r in remaining]
        boundary_position += adjustments[1]
    distance = [0, 0]
    outputs = []
    for index, (antenna, m) in enumerate(_windows(bins)):
        holdoff = any(c.pending for c in contexts)
        if not holdoff and remaining[0] <= BIN_THIRTEENTHS and remaining[1] <= BIN_THIRTEENTHS:
            boundary += 1
            distance = [BIN_THIRTEENTHS - r if r > 0 else BIN_THIRTEENTHS - 1 for r in remaining]
            if trace is not None:
                trace.append((index, boundary, boundary_position, tuple(distance)))
            for c in contexts:
                c.pending = True
            step_size = 128 * slot_length + adjustments.get(boundary + 1, 0)
            remaining = [r + step_size for r in remaining]
            boundary_position += step_size
        if antenna is None:
            break
        remaining[antenna] -= BIN_THIRTEENTHS

        for carrier in range(32):
            context = contexts[32 * antenna + carrier]
            if context.pending:
                context.pending = False
                context.active = True
                context.swap(hop_tables[boundary - 1][carrier],
                             corrections[boundary - 1][32 * antenna + carrier],
                             distance[antenna], boundary)
            if not context.active:
                continue
            sample = bins[antenna][m - 1][context.bin]
            base = 65 * (128 * (m - 2) + 64 * antenna)
            for position, real, imag in context.step(sample):
                outputs.append(dict(antenna=antenna, carrier=carrier, i=real, q=imag,
                                    time=base + position, window=index,
                                    slot=context.slot, first=context.first))
                context.first = False
    return outputs
