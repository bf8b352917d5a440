from collections import deque, namedtuple

try:
    from .fixed import round_shift, saturate, saturate_symmetric, to_signed, to_unsigned
except ImportError:
    from fixed import round_shift, saturate, saturate_symmetric, to_signed, to_unsigned


# PIPELINE
INPUT_STAGES = 1
BASIS_STAGES = 6
FABRIC_STAGES = 5
OUTPUT_STAGES = 1
LATENCY = INPUT_STAGES + BASIS_STAGES + FABRIC_STAGES + OUTPUT_STAGES

# Cycles from the combiner pins to the fabric's coef port for the same sample pair
COEFFICIENT_OFFSET = INPUT_STAGES + BASIS_STAGES

JACOBIAN_ROW_BITS = 384


Basis = namedtuple("Basis", "xr e2r e4r b3 b5 b3j b5j")
Basis.__doc__ = """Basis values of one sample.

xr, b3, b5, b3j and b5j are complex, as (I, Q) pairs of signed integers.
e2r and e4r are unsigned envelope powers in units of 2^-DIST_WIDTH.
b3 and b5 are the fabric copies (Q1.(DIST_WIDTH-1)), b3j and b5j the
Jacobian copies (Q1.15).
"""


def coefficient_count(mem_depth):
    """Number N of complex coefficients: b3 and b5 at delays 0 to mem_depth."""
    return 2 * (mem_depth + 1)


def coefficient_index(order, delay, mem_depth):
    """Index k of the coefficient of a term; order 0 is b3, order 1 is b5."""
    return order * (mem_depth + 1) + delay


def jacobian_field_width(mem_depth):
    """Width JW of one part of a Jacobian field: 16 at MEM_DEPTH 2, 24 at MEM_DEPTH 1."""
    return JACOBIAN_ROW_BITS // (4 * coefficient_count(mem_depth))


def check_parameters(mem_depth, dist_width):
    """Raise ValueError for parameters outside MEM_DEPTH 1 to 2 and DIST_WIDTH 10 to 12."""
    if mem_depth not in (1, 2):
        raise ValueError("mem_depth must be 1 or 2")
    if not 10 <= dist_width <= 12:
        raise ValueError("dist_width must be 10 to 12")


# SAMPLE WORDS
def unpack_pair(word):
    """Split a 64-bit combiner word into ((I0, Q0), (I1, Q1)), signed 16-bit parts."""
    parts = [to_signed(word >> (16 * lane), 16) for lane in range(4)]
    return ((parts[0], parts[1]), (parts[2], parts[3]))


def pack_pair(pair):
    """Pack ((I0, Q0), (I1, Q1)) into a 64-bit word with the combiner's lane order."""
    word = 0
    for lane, part in enumerate((pair[0][0], pair[0][1], pair[1][0], pair[1][1])):
        word |= to_unsigned(part, 16) << (16 * lane)
    return word


def input_pair(valid, flag, data, reset=False):
    """Sample pair that one combiner cycle puts into the datapath.

    A cycle that is not a sample (valid low, flag high, or core_rst_n low at
    the clock edge) enters as a zero pair.
    """
    if reset or not valid or flag:
        return ((0, 0), (0, 0))
    return unpack_pair(data)


def lane_words(pair):
    """The four DAC lane words (I0, Q0, I1, Q1) of a sample pair, as unsigned pin values."""
    return tuple(to_unsigned(part, 16) for part in (pair[0][0], pair[0][1], pair[1][0], pair[1][1]))


# BASIS GENERATOR
def round_sample(part, dist_width=12):
    """xr = sat_W(round(x, 16 - W)) of one 16-bit part."""
    return saturate(round_shift(part, 16 - dist_width), dist_width)


def basis_sample(sample, dist_width=12):
    """Basis values of one complex sample (I, Q) of signed 16-bit parts."""
    width = dist_width
    ceiling = (1 << width) - 1
    xr = (round_sample(sample[0], width), round_sample(sample[1], width))

    e2 = xr[0] * xr[0] + xr[1] * xr[1]
    e2r = min(round_shift(e2, width - 2), ceiling)
    e4r = min(round_shift(e2r * e2r, width), ceiling)

    p3 = (xr[0] * e2r, xr[1] * e2r)
    p5 = (xr[0] * e4r, xr[1] * e4r)
    b3 = tuple(saturate(round_shift(value, width), width) for value in p3)
    b5 = tuple(saturate(round_shift(value, width), width) for value in p5)
    b3j = tuple(saturate_symmetric(round_shift(value, 2 * width - 16), 16) for value in p3)
    b5j = tuple(saturate_symmetric(round_shift(value, 2 * width - 16), 16) for value in p5)
    return Basis(xr, e2r, e4r, b3, b5, b3j, b5j)


def basis_pair(pair, dist_width=12):
    """Basis values of both phases of one cycle, as (phase 0, phase 1)."""
    return (basis_sample(pair[0], dist_width), basis_sample(pair[1], dist_width))


# TAPS ACROSS PHASES
def tap_source(phase, delay):
    """Where the tap of a phase at a delay in samples comes from.

    Returns (cycles back, phase): sample 2t + phase - delay lies in cycle
    t - cycles back. For example phase 0 at delay 1 is phase 1 of the
    previous cycle, so tap_source(0, 1) is (1, 1).
    """
    index = phase - delay
    return (-(index // 2), index % 2)


def tap_basis(phase, delay, current, previous):
    """Basis of the tap, from the pairs of this cycle and the previous one (None if unknown)."""
    cycles_back, source_phase = tap_source(phase, delay)
    if cycles_back == 0:
        return current[source_phase]
    if previous is None:
        return None
    return previous[source_phase]


# FABRIC
def coefficient(entry):
    """(I, Q) of one coefficient, given as a 32-bit word {Q, I} or as a pair of signed parts."""
    if isinstance(entry, tuple):
        return (to_signed(entry[0], 16), to_signed(entry[1], 16))
    return (to_signed(entry, 16), to_signed(entry >> 16, 16))


def unpack_bank(vector, mem_depth):
    """Split the fabric's coef vector (k at bits 32k+31:32k) into N words {Q, I}."""
    return [(vector >> (32 * k)) & 0xFFFFFFFF for k in range(coefficient_count(mem_depth))]


def truncate_coefficient(part, dist_width=12):
    """cW = c[15:16-W], the W most significant bits of a Q2.14 part, in units 2^-(W-2)."""
    return part >> (16 - dist_width)


def distortion_sum(phase, current, previous, bank, mem_depth=2, dist_width=12):
    """Exact complex distortion sum d of one phase, in units 2^-(2W-3), or None if a tap is unknown."""
    real = 0
    imaginary = 0
    for order in (0, 1):
        for delay in range(mem_depth + 1):
            tap = tap_basis(phase, delay, current, previous)
            if tap is None:
                return None
            term = tap.b3 if order == 0 else tap.b5
            weight = coefficient(bank[coefficient_index(order, delay, mem_depth)])
            weight = (truncate_coefficient(weight[0], dist_width), truncate_coefficient(weight[1], dist_width))
            real += weight[0] * term[0] - weight[1] * term[1]
            imaginary += weight[0] * term[1] + weight[1] * term[0]
    return (real, imaginary)


def distortion(phase, current, previous, bank, mem_depth=2, dist_width=12):
    """dr = sat_W(round(d, W - 2)) of one phase, Q1.(W-1), or None if a tap is unknown."""
    total = distortion_sum(phase, current, previous, bank, mem_depth, dist_width)
    if total is None:
        return None
    return tuple(saturate(round_shift(part, dist_width - 2), dist_width) for part in total)


def fabric_sample(sample, dr, dist_width=12):
    """z = sat16(x + dr * 2^(16-W)) for one complex sample."""
    return tuple(saturate(sample[part] + (dr[part] << (16 - dist_width)), 16) for part in (0, 1))


def fabric_pair(pair, current, previous, bank, mem_depth=2, dist_width=12):
    """Output pair z of one cycle from its input pair, the basis of this cycle and the previous one.

    Returns None while a tap reaches back to a cycle that is unknown (previous is None).
    """
    outputs = []
    for phase in (0, 1):
        dr = distortion(phase, current, previous, bank, mem_depth, dist_width)
        if dr is None:
            return None
        outputs.append(fabric_sample(pair[phase], dr, dist_width))
    return tuple(outputs)


# JACOBIAN ROW
def jacobian_row(current, previous, mem_depth=2):
    """The 384-bit Jacobian row of one cycle.

    current and previous are the basis pairs of the cycle and of the cycle
    before it. Field f = phase * N + k holds b3j or b5j of that phase's tap,
    I in the low JW bits and Q in the next JW bits, sign-extended from 16 bits.
    Returns None if a tap reaches back to an unknown cycle.
    """
    count = coefficient_count(mem_depth)
    width = jacobian_field_width(mem_depth)
    row = 0
    for phase in (0, 1):
        for order in (0, 1):
            for delay in range(mem_depth + 1):
                tap = tap_basis(phase, delay, current, previous)
                if tap is None:
                    return None
                value = tap.b3j if order == 0 else tap.b5j
                field = phase * count + coefficient_index(order, delay, mem_depth)
                row |= to_unsigned(value[0], width) << (2 * width * field)
                row |= to_unsigned(value[1], width) << (2 * width * field + width)
    return row


def jacobian_words(row):
    """Split a 384-bit row into the 128-bit words of jac0, jac1 and jac2."""
    mask = (1 << 128) - 1
    return (row & mask, (row >> 128) & mask, (row >> 256) & mask)


# CYCLE MODEL
class Datapath:
    """Cycle model of the datapath from the cmb_in pins to the DAC pins.

    Call step() once per core_clk cycle. After each call, pair, basis and
    previous hold the input pair and basis values of the cycle just entered
    and of the one before it, so that jacobian_row(basis, previous) gives the
    row of that cycle.
    """

    def __init__(self, mem_depth=2, dist_width=12):
        check_parameters(mem_depth, dist_width)
        self.mem_depth = mem_depth
        self.dist_width = dist_width
        self.pair = None
        self.basis = None
        self.previous = None
        self.pipeline = deque([None] * LATENCY)

    def enter(self, valid, flag, data, bank, reset=False):
        """Take one combiner cycle and return the lane words it gives LATENCY cycles later.

        bank is the active bank in force for this cycle's sample pair: N
        coefficients, each a 32-bit word {Q, I} or an (I, Q) pair. The result
        is None while an earlier cycle that a tap needs is unknown.
        """
        self.previous = self.basis
        self.pair = input_pair(valid, flag, data, reset)
        self.basis = basis_pair(self.pair, self.dist_width)
        output = fabric_pair(self.pair, self.basis, self.previous, bank, self.mem_depth, self.dist_width)
        if output is None:
            return None
        return lane_words(output)

    def step(self, valid, flag, data, bank, reset=False):
        """Take one combiner cycle and return the lane words on the DAC pins in the same cycle.

        The words belong to the cycle entered LATENCY cycles earlier, and are
        None where that cycle's output is unknown (the first cycles after start).
        """
        output = self.pipeline.popleft()
        self.pipeline.append(self.enter(valid, flag, data, bank, reset))
        return output

    def jacobian_row(self):
        """Jacobian row of the cycle just entered, or None if the previous cycle is unknown."""
        return jacobian_row(self.basis, self.previous, self.mem_depth)
