#!/usr/bin/env python3
"""Writes the frontend unit bench's input table and expected stream from model/frontend.py.

usage: vectors.py OUTPUT_FOLDER
"""
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import frontend  # noqa: E402

# two link sessions: slot length, windows per antenna, and SLOT_ADJUST words by boundary
SESSIONS = [
    dict(slot_length=40, windows=46, adjust={5: (100 << 8) | 7, 9: ((-50 & 0xFFFF) << 8) | 3}),
    dict(slot_length=66, windows=26, adjust={2: ((-20 & 0xFFFF) << 8) | 12}),
]
WINDOW_LIMIT = 48
BOUNDARY_LIMIT = 16


def adjust_thirteenths(word):
    samples = (word >> 8) & 0xFFFF
    if samples & 0x8000:
        samples -= 0x10000
    return 13 * samples + (word & 15)


def make_bins(rng, windows):
    bins = []
    for antenna in (0, 1):
        tone = []
        for k in range(256):
            amplitude = rng.choice([40, 300, 3000, 12000, 30000, 46000])
            tone.append((amplitude, rng.uniform(-0.6, 0.6), rng.uniform(0, 2 * math.pi)))
        rows = []
        for m in range(1, windows + 1):
            row = []
            for k in range(256):
                amplitude, step, phase = tone[k]
                angle = phase + step * m + 0.8 * math.sin(0.9 * m + k)
                real = int(amplitude * math.cos(angle)) + rng.randint(-20, 20)
                imag = int(amplitude * math.sin(angle)) + rng.randint(-20, 20)
                row.append((max(-32768, min(32767, real)), max(-32768, min(32767, imag))))
            rows.append(row)
        bins.append(rows)
    return bins


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(20250101)
    table = []
    plan = []
    expected = []
    for session in SESSIONS:
        bins = make_bins(rng, session["windows"])
        hops = [[rng.randrange(256) for _ in range(32)] for _ in range(BOUNDARY_LIMIT)]
        corrections = []
        for _ in range(BOUNDARY_LIMIT):
            words = []
            for _ in range(64):
                frequency = rng.randrange(-300, 300) & 0xFFF
                timing = rng.choice([0, 0, rng.randrange(-2048, 2048)]) & 0xFFF
                gain = rng.choice([0x40, 0x48, 0x60, 0x30, rng.randrange(256)])
                words.append(frequency | timing << 12 | gain << 24)
            corrections.append(words)
        adjust = {s: adjust_thirteenths(w) for s, w in session["adjust"].items()}
        trace = []
        outputs = frontend.run(bins, session["slot_length"], hops, corrections, adjust, trace)
        assert len(trace) < BOUNDARY_LIMIT

        # the model's first output of each slot lies exactly at the boundary plus timing
        for output in outputs:
            if output["first"]:
                boundary = trace[output["slot"] - 1][2]
                correction = corrections[output["slot"] - 1][32 * output["antenna"] + output["carrier"]]
                timing = max(frontend.signed(correction >> 12, 12), frontend.TIMING_FLOOR)
                assert output["time"] == 5 * (boundary + timing)

        for antenna in (0, 1):
            for m in range(WINDOW_LIMIT):
                row = bins[antenna][min(m, session["windows"] - 1)]
                table.extend(((r & 0xFFFF) << 16) | (i & 0xFFFF) for r, i in row)
        plan.append(session["slot_length"])
        plan.append(session["windows"])
        plan.append(len(outputs))
        plan.append(len(trace))
        for s in range(1, BOUNDARY_LIMIT + 1):
            plan.append(session["adjust"].get(s, 0))
            plan.append(1 if s in session["adjust"] else 0)
            plan.extend(hops[s - 1])
            plan.extend(corrections[s - 1])
        for output in outputs:
            expected.append((output["antenna"] << 37) | (output["carrier"] << 32) |
                            ((output["i"] & 0xFFFF) << 16) | (output["q"] & 0xFFFF))
            expected.append((output["time"] & 0xFFFFFFFF) | (int(output["first"]) << 32) |
                            (output["slot"] << 33))
        print("session: slot length %d, %d strobes, %d outputs" %
              (session["slot_length"], len(trace), len(outputs)))

    with open(os.path.join(folder, "bins.hex"), "w") as f:
        f.write("".join("%08x\n" % w for w in table))
    with open(os.path.join(folder, "plan.hex"), "w") as f:
        f.write("".join("%08x\n" % (w & 0xFFFFFFFF) for w in plan))
    with open(os.path.join(folder, "expected.hex"), "w") as f:
        f.write("".join("%010x\n" % w for w in expected))


if __name__ == "__main__":
    main()
