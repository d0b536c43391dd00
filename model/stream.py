"""Cycle model of the output stream FIFO and the STREAM_STATUS fields, one core_clk edge a step.

Each step takes what the edge sees: push (a sample offered by the engines), ready (m_axis_tready),
clear (the restarting write of 1 to OVERFLOW acts at this edge) and reset (the synchronized core
reset is asserted). It returns the fields as they read after the edge.
"""

DEPTH = 64
DROPPED_LIMIT = 65535


class OutputFifo:
    def __init__(self):
        self.reset()

    def reset(self):
        self.fill = 0
        self.output_valid = False
        self.dropped = 0
        self.overflow = False
        self.high_water = 0

    def step(self, push=False, ready=True, clear=False, reset=False):
        if reset:
            self.reset()
            return self.fields()
        full = self.fill == DEPTH
        accept = push and not full
        drop = push and full
        take = self.fill > 0 and (not self.output_valid or ready)

        # the high-water mark sees the fill before the edge
        if clear or self.fill > self.high_water:
            self.high_water = self.fill

        if clear:
            self.dropped = 1 if drop else 0
            self.overflow = drop
        elif drop:
            self.overflow = True
            self.dropped = min(self.dropped + 1, DROPPED_LIMIT)

        if take:
            self.output_valid = True
        elif ready:
            self.output_valid = False
        self.fill += int(accept) - int(take)
        return self.fields()

    def fields(self):
        return {"dropped": self.dropped, "overflow": self.overflow, "high_water": self.high_water,
                "fill": self.fill, "tvalid": self.output_valid}

    def status(self):
        """STREAM_STATUS as a read returns it."""
        return (self.high_water << 17) | (int(self.overflow) << 16) | self.dropped


def run(pushes, ready, clears=(), resets=()):
    """STREAM_STATUS after each edge, for sets (or sequences) of edge numbers."""
    fifo = OutputFifo()
    clears = set(clears)
    resets = set(resets)
    pushes = set(pushes)
    status = []
    for edge in range(len(ready)):
        fifo.step(edge in pushes, ready[edge], edge in clears, edge in resets)
        status.append(fifo.status())
    return status
