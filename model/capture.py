try:
    from .datapath import basis_pair, jacobian_row, jacobian_words, pack_pair
except ImportError:
    from datapath import basis_pair, jacobian_row, jacobian_words, pack_pair


SEGMENT_CYCLES = 512
ROWS = 256
FEEDBACK_SAMPLE_MASK = (1 << 28) - 1
FEEDBACK_WORD_MASK = (1 << 56) - 1
MEMORY_NAMES = ("cap_in0", "cap_in1", "cap_fb0", "cap_fb1", "jac0", "jac1", "jac2")
SLICES = {"cap_in0": 2, "cap_in1": 2, "cap_fb0": 2, "cap_fb1": 2, "jac0": 4, "jac1": 4, "jac2": 4}

ZERO_PAIR = ((0, 0), (0, 0))


def feedback_sample(words, index):
    """28-bit feedback sample number index: word index // 2, phase index % 2."""
    return (words[index // 2] >> (28 * (index % 2))) & FEEDBACK_SAMPLE_MASK


def aligned_feedback(words, cycle, loop_delay):
    """Stored feedback word of a segment cycle: samples 2t + D and 2t + 1 + D."""
    first = 2 * cycle + loop_delay
    return feedback_sample(words, first) | (feedback_sample(words, first + 1) << 28)


def captured_word_range(loop_delay):
    """First and last feedback word that the capture stores, inclusive."""
    first = loop_delay // 2
    last = (2 * (SEGMENT_CYCLES - 1) + 1 + loop_delay) // 2
    return first, last


def capture_fails(valid, loop_delay):
    """True if a word that the capture stores came with fb_valid low."""
    first, last = captured_word_range(loop_delay)
    return not all(valid[index] for index in range(first, last + 1))


def capture(pairs, words, loop_delay, mem_depth=2, dist_width=12):
    """Contents of the seven memories after one segment, as a dict of 256 row values each.

    pairs holds the 512 input pairs of the segment (the cycles after the
    TRIGGER word) as ((I0, Q0), (I1, Q1)), with zero pairs for idle and
    configuration cycles. words holds the 56-bit feedback words numbered by
    the core cycle in which they leave the FIFO, word 0 leaving in the cycle
    in which the first input pair reaches the capture unit, at least up to
    the last one in captured_word_range(loop_delay).
    """
    if len(pairs) != SEGMENT_CYCLES:
        raise ValueError("a segment has 512 input pairs")
    if not 0 <= loop_delay < 512:
        raise ValueError("loop delay must be 0 to 511 samples")
    words = [word & FEEDBACK_WORD_MASK for word in words]

    memories = {name: [0] * ROWS for name in MEMORY_NAMES}
    for cycle in range(SEGMENT_CYCLES):
        half = cycle // ROWS
        memories["cap_in%d" % half][cycle % ROWS] = pack_pair(pairs[cycle])
        memories["cap_fb%d" % half][cycle % ROWS] = aligned_feedback(words, cycle, loop_delay)

    # The cycle before the segment holds the TRIGGER word, which enters the
    # datapath as a zero pair.
    previous = basis_pair(ZERO_PAIR, dist_width)
    for cycle in range(SEGMENT_CYCLES):
        current = basis_pair(pairs[cycle], dist_width)
        if cycle % 2 == 0:
            row = jacobian_row(current, previous, mem_depth)
            for index, part in enumerate(jacobian_words(row)):
                memories["jac%d" % index][cycle // 2] = part
        previous = current
    return memories


def readback_words(memories):
    """The 32-bit slices in readback order: memory, then row, then slice."""
    values = []
    for name in MEMORY_NAMES:
        for row in range(ROWS):
            for part in range(SLICES[name]):
                values.append((memories[name][row] >> (32 * part)) & 0xFFFFFFFF)
    return values
