"""Reference chain of the whole receiver, from both antennas' samples to the output stream.

The chain is the link model's lane conventions, the filter bank model and the frontend model,
joined at the boundaries of the specification: data sample 0 is the first sample after the
release, the bank delivers bin sample m of each antenna for hop m = 1, 2, ..., and the frontend
takes the windows in the order in which the bank opens them.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bank  # noqa: E402
import frontend  # noqa: E402
import link  # noqa: E402


def lanes_round_trip(antenna_0, antenna_1, bit_offsets=(0, 10, 20, 30)):
    """Both antennas' samples through the lane encoding and back, as the lanes carry them."""
    lanes = link.samples_to_lanes(antenna_0, antenna_1, bit_offsets=bit_offsets)
    return link.lanes_to_samples(lanes)


def bank_bins(antenna_0, antenna_1, coefficients, hops):
    """bins[a][m - 1][k] for hops m = 1 to hops."""
    return [[bank.bins(samples, coefficients, antenna, hop) for hop in range(1, hops + 1)]
            for antenna, samples in enumerate((antenna_0, antenna_1))]


def run(antenna_0, antenna_1, coefficients, slot_length, hop_tables, corrections, hops,
        adjustments=None, trace=None):
    """Output samples in stream order (see the frontend model) for the first hops hops."""
    bins = bank_bins(antenna_0, antenna_1, coefficients, hops)
    return frontend.run(bins, slot_length, hop_tables, corrections, adjustments, trace)


def by_context(outputs):
    """The output samples of each context (index 32 antenna + carrier), in order."""
    contexts = [[] for _ in range(64)]
    for sample in outputs:
        contexts[32 * sample["antenna"] + sample["carrier"]].append(sample)
    return contexts


def stream_word(sample):
    """m_axis_tdata of an output sample: {I, Q}."""
    return ((sample["i"] & 65535) << 16) | (sample["q"] & 65535)
