"""Bit-exact model of the link subsystem's lane conventions.

Lane words are 40-bit integers in which bit n is serial bit n, so code group k sits at bits
10k + 9 to 10k with its bit a at 10k. Samples are 16-bit two's-complement integers, and a
complex sample is the pair (I, Q).
"""

K_CGS = 0xBC      # /K/ K28.5
K_ILAS = 0x1C     # /R/ K28.0
K_CONFIG = 0x9C   # /Q/ K28.4
K_ALIGN = 0x7C    # /A/ K28.3
K_FRAME = 0xFC    # /F/ K28.7

ILAS_MULTIFRAMES = 4
OCTETS_PER_MULTIFRAME = 64
WORDS_PER_MULTIFRAME = 16

# abcdei written with a leftmost, for running disparity negative and positive
SIX = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"), 3: ("110001",),
    4: ("110101", "001010"), 5: ("101001",), 6: ("011001",), 7: ("111000", "000111"),
    8: ("111001", "000110"), 9: ("100101",), 10: ("010101",), 11: ("110100",),
    12: ("001101",), 13: ("101100",), 14: ("011100",), 15: ("010111", "101000"),
    16: ("011011", "100100"), 17: ("100011",), 18: ("010011",), 19: ("110010",),
    20: ("001011",), 21: ("101010",), 22: ("011010",), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110",), 26: ("010110",), 27: ("110110", "001001"),
    28: ("001110",), 29: ("101110", "010001"), 30: ("011110", "100001"), 31: ("101011", "010100"),
}
SIX_K28 = ("001111", "110000")

# fghj with f leftmost
FOUR = {
    0: ("1011", "0100"), 1: ("1001",), 2: ("0101",), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010",), 6: ("0110",), 7: ("1110", "0001"),
}
FOUR_A7 = ("0111", "1000")
FOUR_K28 = {
    0: ("0100", "1011"), 1: ("1001", "0110"), 2: ("0101", "1010"), 3: ("0011", "1100"),
    4: ("0010", "1101"), 5: ("1010", "0101"), 6: ("0110", "1001"), 7: ("1000", "0111"),
}
K_OTHER = (23, 27, 29, 30)


def _pick(codes, disparity):
    return codes[disparity] if len(codes) == 2 else codes[0]


def _ones(text):
    return text.count("1")


def _next_disparity(block, disparity):
    if _ones(block) * 2 > len(block) or block in ("000111", "0011"):
        return 1
    if _ones(block) * 2 < len(block) or block in ("111000", "1100"):
        return 0
    return disparity


def encode(octet, control, disparity):
    """One code group: returns (10-bit code with bit a at bit 0, running disparity after it)."""
    low = octet & 31
    high = octet >> 5
    if control and low == 28:
        six = _pick(SIX_K28, disparity)
        middle = _next_disparity(six, disparity)
        four = FOUR_K28[high][disparity]
    elif control and high == 7 and low in K_OTHER:
        six = _pick(SIX[low], disparity)
        middle = _next_disparity(six, disparity)
        four = FOUR_A7[middle]
    elif control:
        raise ValueError("no such control character")
    else:
        six = _pick(SIX[low], disparity)
        middle = _next_disparity(six, disparity)
        alternate = (middle == 0 and low in (17, 18, 20)) or (middle == 1 and low in (11, 13, 14))
        four = FOUR_A7[middle] if high == 7 and alternate else _pick(FOUR[high], middle)
    text = six + four
    code = sum(1 << bit for bit, value in enumerate(text) if value == "1")
    return code, _next_disparity(four, middle)


def decode_table():
    """Every legal (code, disparity) pair mapped to (octet, control, disparity after)."""
    table = {}
    characters = [(octet, False) for octet in range(256)]
    characters += [((high << 5) | 28, True) for high in range(8)]
    characters += [((7 << 5) | low, True) for low in K_OTHER]
    for octet, control in characters:
        for disparity in (0, 1):
            code, after = encode(octet, control, disparity)
            table[(code, disparity)] = (octet, control, after)
    return table


def encode_lane(octets, controls, disparity=0):
    """Octets to a list of 10-bit code groups."""
    groups = []
    for octet, control in zip(octets, controls):
        code, disparity = encode(octet, control, disparity)
        groups.append(code)
    return groups


def pack_words(groups, bit_offset=0):
    """Code groups to 40-bit lane words, with the first group starting at serial bit bit_offset."""
    stream = 0
    for index, code in enumerate(groups):
        stream |= code << (bit_offset + 10 * index)
    length = bit_offset + 10 * len(groups)
    return [(stream >> (40 * word)) & (2**40 - 1) for word in range(length // 40)]


def replace_characters(frames):
    """Frames of two data octets to octets and control flags, with character replacement.

    The last octet of a frame is sent as /F/, or as /A/ at the end of a multiframe, when it equals
    the last octet of the previous data frame. The first data frame is never replaced.
    """
    octets = []
    controls = []
    previous = None
    for index, (first, last) in enumerate(frames):
        octets.append(first)
        controls.append(False)
        if last == previous:
            end_of_multiframe = index % 32 == 31
            octets.append(K_ALIGN if end_of_multiframe else K_FRAME)
            controls.append(True)
        else:
            octets.append(last)
            controls.append(False)
        previous = last
    return octets, controls


def ilas_octets():
    """Four ILAS multiframes with a ramp as their payload."""
    octets = []
    controls = []
    for multiframe in range(ILAS_MULTIFRAMES):
        for position in range(OCTETS_PER_MULTIFRAME):
            control = position in (0, OCTETS_PER_MULTIFRAME - 1) or (multiframe == 1 and position == 1)
            if position == 0:
                octet = K_ILAS
            elif position == OCTETS_PER_MULTIFRAME - 1:
                octet = K_ALIGN
            elif multiframe == 1 and position == 1:
                octet = K_CONFIG
            else:
                octet = position
            octets.append(octet)
            controls.append(control)
    return octets, controls


def transmit_lane(samples, cgs_groups=16, bit_offset=0):
    """One converter's samples to lane words: CGS, ILAS, then data with character replacement."""
    frames = [((sample >> 8) & 255, sample & 255) for sample in samples]
    data_octets, data_controls = replace_characters(frames)
    ilas, ilas_controls = ilas_octets()
    octets = [K_CGS] * cgs_groups + ilas + data_octets
    controls = [True] * cgs_groups + ilas_controls + data_controls
    return pack_words(encode_lane(octets, controls), bit_offset)


def samples_to_lanes(antenna_0, antenna_1, cgs_groups=16, bit_offsets=(0, 0, 0, 0)):
    """Complex samples of both antennas to the four lanes' word lists."""
    converters = [
        [sample[0] for sample in antenna_0],
        [sample[1] for sample in antenna_0],
        [sample[0] for sample in antenna_1],
        [sample[1] for sample in antenna_1],
    ]
    return [transmit_lane(converter, cgs_groups, offset) for converter, offset in zip(converters, bit_offsets)]


def find_alignment(words):
    """Serial bit of the first comma in the stream, which starts a code group."""
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (40 * index)
    for position in range(40 * len(words) - 7):
        pattern = (stream >> position) & 127
        if pattern in (0b1111100, 0b0000011):
            return position, stream, 40 * len(words)
    raise ValueError("no comma")


def receive_lane(words):
    """Lane words to the data octets after the ILAS, with replaced characters restored."""
    table = decode_table()
    alignment, stream, length = find_alignment(words)
    disparity = 0
    decoded = []
    for position in range(alignment, length - 9, 10):
        code = (stream >> position) & 1023
        if (code, disparity) not in table:
            raise ValueError("code group error at serial bit %d" % position)
        octet, control, disparity = table[(code, disparity)]
        decoded.append((octet, control))
    start = next(index for index, group in enumerate(decoded) if group == (K_ILAS, True))
    data = decoded[start + ILAS_MULTIFRAMES * OCTETS_PER_MULTIFRAME:]
    octets = []
    previous = K_ALIGN
    for index, (octet, control) in enumerate(data):
        if index % 2 == 1 and control and octet in (K_FRAME, K_ALIGN):
            octet = previous
        elif control:
            raise ValueError("control character in data")
        if index % 2 == 1:
            previous = octet
        octets.append(octet)
    return octets


def signed(value):
    return value - 65536 if value & 32768 else value


def lanes_to_samples(lanes):
    """Four lanes' word lists to both antennas' complex samples from data sample 0."""
    converters = []
    for words in lanes:
        octets = receive_lane(words)
        converters.append([signed((octets[2 * n] << 8) | octets[2 * n + 1]) for n in range(len(octets) // 2)])
    count = min(len(converter) for converter in converters)
    antenna_0 = [(converters[0][n], converters[1][n]) for n in range(count)]
    antenna_1 = [(converters[2][n], converters[3][n]) for n in range(count)]
    return antenna_0, antenna_1


def history_writes(antenna_0, antenna_1):
    """History writes of the sample path for complete data words: (address, word 0, word 1)."""
    def pack(sample):
        return ((sample[0] & 65535) << 16) | (sample[1] & 65535)

    writes = []
    held = [0, 0]
    for word in range(min(len(antenna_0), len(antenna_1)) // 2):
        data = []
        for antenna, samples in enumerate((antenna_0, antenna_1)):
            pair = pack(samples[2 * word]) | (pack(samples[2 * word + 1]) << 32)
            data.append(pair if word % 2 == 0 else held[antenna] | (pair << 64))
            held[antenna] = pair
        writes.append(((word // 2) % 256, data[0], data[1]))
    return writes


if __name__ == "__main__":
    import random

    generator = random.Random(1)
    antenna_0 = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(200)]
    antenna_1 = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(200)]
    for n in range(1, 200, 3):
        antenna_0[n] = (antenna_0[n][0], signed((antenna_0[n][1] & 0xFF00) | (antenna_0[n - 1][1] & 255)))
    lanes = samples_to_lanes(antenna_0, antenna_1, bit_offsets=(0, 13, 27, 39))
    received = lanes_to_samples(lanes)
    assert received[0][:198] == antenna_0[:198] and received[1][:198] == antenna_1[:198]
    assert len(decode_table()) == 2 * (256 + 12)
    print("model round trip passed")
