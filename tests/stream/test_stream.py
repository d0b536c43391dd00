import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import stream  # noqa: E402


def high_water(status):
    return [word >> 17 for word in status]


def check(name, got, expected):
    if got != expected:
        raise SystemExit("%s: %s, expected %s" % (name, got, expected))
    print("%s: pass" % name)


# a push is counted one edge after the edge that accepts it, and taken at once into the output register
check("single push", high_water(stream.run({0}, [True] * 4)), [0, 1, 1, 1])

# a stalled sink: the first sample goes to the output register, the rest stay in the FIFO
check("stall", high_water(stream.run({0, 1, 2, 3}, [False] * 6)), [0, 1, 1, 2, 3, 3])

# the restarting write takes the fill before its edge; a push at that edge counts one edge later
ready = [False] * 5 + [True] * 2 + [False] * 4
check("restart with a push", high_water(stream.run({0, 1, 2, 3, 8}, ready, clears={8})),
      [0, 1, 1, 2, 3, 3, 3, 3, 1, 2, 2])
check("restart then drain", high_water(stream.run({0, 1, 2, 3}, [False] * 5 + [True] * 5, clears={7})),
      [0, 1, 1, 2, 3, 3, 3, 1, 1, 1])

# 65 samples behind a stalled sink fill the FIFO to 64, the 66th is dropped
status = stream.run(set(range(66)), [False] * 70)
check("full", (status[-1] >> 17, (status[-1] >> 16) & 1, status[-1] & 65535), (64, 1, 1))

# a push at a full FIFO is dropped although a sample moves out at the same edge
fifo = stream.OutputFifo()
for edge in range(66):
    fifo.step(push=True, ready=False)
fifo.step(push=True, ready=True)
check("drop with a pop", (fifo.fill, fifo.dropped, fifo.high_water), (63, 2, 64))

# a core reset clears every field
check("reset", high_water(stream.run({0, 1}, [False] * 5, resets={3})), [0, 1, 1, 0, 0])
print("MODEL PASS")
