from collections import namedtuple

try:
    from .fixed import round_shift, saturate, saturate_symmetric, to_signed, to_unsigned
    from .datapath import coefficient_count, jacobian_field_width
except ImportError:
    from fixed import round_shift, saturate, saturate_symmetric, to_signed, to_unsigned
    from datapath import coefficient_count, jacobian_field_width


# FORMATS
JACOBIAN_ROWS = 256
RING_BITS = 40
OPERAND_BITS = 16

ACCUMULATE_SHIFT = 2
GAIN_NUMERATOR = 30
GAIN_FLOOR = 1 << 12
RECIPROCAL_GAIN_BITS = 18
ERROR_SHIFT = 14

NORMAL_TOP = 13
DAMPING_FRACTION = 16
PIVOT_TOP = 14
PIVOT_NUMERATOR = 29
ROW_HEADROOM = 9
GRADIENT_HEADROOM = 12
RATIO_FRACTION = 24
FACTOR_FRACTION = 10
SOLUTION_FRACTION = 13
COEFFICIENT_FRACTION = 14
TERM_SHIFT_MIN = -16
TERM_SHIFT_MAX = 15

FAIL_NONE = 0
FAIL_CAPTURE = 1
FAIL_NO_SIGNAL = 2
FAIL_PIVOT = 3

# SCHEDULE
# Cycles counted from the cycle in which capture_done is high. A slot issued
# in cycle c is at the ring head in c + 6; its pivot check fails in c + 9 and
# its divider result is ready in c + 26.
START_TO_FIRST_WINDOW = 4
PREPARE_ROTATIONS = 2
ISSUE_TO_HEAD = 6
HEAD_TO_FAIL = 3
HEAD_TO_RECIPROCAL = 20
HEAD_TO_WRITE = 4


Result = namedtuple(
    "Result",
    "bank fail_cause shift diagonal_max damping floor pivots reciprocals deltas gram saturations cycles",
)
Result.__doc__ = """Outcome of one iteration.

bank is the new shadow bank (N words {Q, I}) or None when the iteration
failed with fail_cause. shift is the block-floating-point shift s,
diagonal_max the largest diagonal entry of the Gram matrix, damping the
damping term d and floor the pivot floor, all in accumulator units.
pivots and reciprocals list, per pivot step, the damped pivot and the
(normalised pivot, exponent, reciprocal) that the divider used. deltas are
the updates (I, Q) in Q2.14, gram maps each ring slot (i, j) to its
accumulated (I, Q) value, saturations counts the values that were clipped
(keys error, term, ring and operand), and cycles counts from the cycle in which
capture_done is high to the last shadow-bank write, or to iter_failed.
"""


# RING LAYOUT
def slot_order(count):
    """Ring slots in MAC order: the upper triangle column by column with rows descending, then the gradient (j = count)."""
    slots = []
    for column in range(count):
        for row in range(column, -1, -1):
            slots.append((row, column))
    for row in range(count - 1, -1, -1):
        slots.append((row, count))
    return slots


def slot_position(count, row, column):
    return slot_order(count).index((row, column))


# ARITHMETIC
def clip(value, limited, saturations, key):
    if saturations is not None and value != limited:
        saturations[key] += 1
    return limited


def saturate_ring(value, saturations=None, key="ring"):
    return clip(value, saturate(value, RING_BITS), saturations, key)


def operand(value, shift, saturations=None):
    """Ring value to a 16-bit MAC operand: round, shift right and saturate symmetrically."""
    rounded = round_shift(value, shift)
    return clip(rounded, saturate_symmetric(rounded, OPERAND_BITS), saturations, "operand")


def complex_operand(value, shift, saturations=None):
    return (operand(value[0], shift, saturations), operand(value[1], shift, saturations))


def product(a, b, conjugate=False, negate=False):
    """Complex product of two operands; the first is negated and/or conjugated before the multiply."""
    a_real, a_imaginary = a
    if negate:
        a_real = -a_real
        a_imaginary = -a_imaginary
    if conjugate:
        a_imaginary = -a_imaginary
    real = a_real * b[0] - a_imaginary * b[1]
    imaginary = a_real * b[1] + a_imaginary * b[0]
    return (real, imaginary)


def term(value, shift, saturations=None):
    """Product aligned to the ring: shifted left by shift (right if negative, rounded) and saturated to 40 bits."""
    shift = max(TERM_SHIFT_MIN, min(TERM_SHIFT_MAX, shift))
    return saturate_ring(round_shift(value, -shift), saturations, "term")


def complex_term(value, shift, real_only=False, saturations=None):
    imaginary = 0 if real_only else term(value[1], shift, saturations)
    return (term(value[0], shift, saturations), imaginary)


def ring_add(head, addend, replace=False, saturations=None):
    if replace:
        return addend
    return (saturate_ring(head[0] + addend[0], saturations), saturate_ring(head[1] + addend[1], saturations))


def reciprocal_gain(pa_gain):
    """1/G as an unsigned Q2.16 value of 18 bits, for PA_GAIN from 0x1000 to 0xFFFF.

    A lower PA_GAIN is refused by the block. At 0x1000 the quotient 2^18 does not fit, and the largest code is used.
    """
    if not GAIN_FLOOR <= pa_gain <= 0xFFFF:
        raise ValueError(f"PA_GAIN 0x{pa_gain:04x} is outside 0x1000 to 0xFFFF")
    if pa_gain == GAIN_FLOOR:
        return (1 << RECIPROCAL_GAIN_BITS) - 1
    return (1 << GAIN_NUMERATOR) // pa_gain


def error_part(feedback, sample, reciprocal, saturations=None):
    """e = satsym16(round(y * (1/G), 14) - x) for one part; y is Q1.13, x Q1.15."""
    value = round_shift(feedback * reciprocal, ERROR_SHIFT) - sample
    return clip(value, saturate_symmetric(value, OPERAND_BITS), saturations, "error")


def pivot_reciprocal(pivot):
    """Normalise a positive pivot to 15 bits and divide: returns (normalised, exponent, reciprocal).

    The pivot is about normalised * 2^(exponent - 14) and its reciprocal about
    reciprocal * 2^-(exponent + 15).
    """
    exponent = pivot.bit_length() - 1
    normalised = saturate_symmetric(round_shift(pivot, exponent - PIVOT_TOP), OPERAND_BITS)
    reciprocal = min((1 << PIVOT_NUMERATOR) // normalised, (1 << (OPERAND_BITS - 1)) - 1)
    return (normalised, exponent, reciprocal)


def damping_operands(damping, diagonal):
    """Operands whose conjugate product has the real part damping * diagonal (diagonal below 2^14)."""
    a = (damping & 0x7FFF, (damping >> 15) << 14)
    b = (diagonal, diagonal << 1)
    return (a, b)


# SEGMENT
def unpack_sample_pair(word):
    parts = [to_signed(word >> (16 * lane), 16) for lane in range(4)]
    return ((parts[0], parts[1]), (parts[2], parts[3]))


def unpack_feedback_pair(word):
    parts = [to_signed(word >> (14 * lane), 14) for lane in range(4)]
    return ((parts[0], parts[1]), (parts[2], parts[3]))


def unpack_jacobian_row(row, mem_depth):
    """The 2N complex Jacobian copies of a row, as [phase][k] = (I, Q)."""
    count = coefficient_count(mem_depth)
    width = jacobian_field_width(mem_depth)
    fields = [[None] * count for _ in range(2)]
    for phase in range(2):
        for k in range(count):
            field = phase * count + k
            real = to_signed(row >> (2 * width * field), 16)
            imaginary = to_signed(row >> (2 * width * field + width), 16)
            fields[phase][k] = (real, imaginary)
    return fields


def coefficient_word(value):
    return (to_unsigned(value[1], 16) << 16) | to_unsigned(value[0], 16)


def coefficient_parts(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


# ITERATION
def accumulate(inputs, feedback, jacobian, pa_gain, mem_depth, saturations=None):
    """Gram matrix and gradient as the ring holds them after the 512 samples."""
    count = coefficient_count(mem_depth)
    slots = slot_order(count)
    reciprocal = reciprocal_gain(pa_gain)
    ring = {}
    first = True
    for row in range(JACOBIAN_ROWS):
        cycle = 2 * row
        x = unpack_sample_pair(inputs[cycle])
        y = unpack_feedback_pair(feedback[cycle])
        fields = unpack_jacobian_row(jacobian[row], mem_depth)
        for phase in range(2):
            error = tuple(error_part(y[phase][part], x[phase][part], reciprocal, saturations) for part in range(2))
            for slot in slots:
                i, j = slot
                b = error if j == count else fields[phase][j]
                value = complex_term(product(fields[phase][i], b, conjugate=True), -ACCUMULATE_SHIFT, saturations=saturations)
                ring[slot] = ring_add(ring.get(slot), value, replace=first, saturations=saturations)
            first = False
    return ring


def iterate(inputs, feedback, jacobian, pa_gain, damping, bank, mem_depth=2):
    """One damped Gauss-Newton iteration on a captured segment, as dpd_adapt computes it.

    inputs and feedback hold the 512 words of cap_in and cap_fb by segment
    cycle (64-bit and 56-bit integers), jacobian the 256 rows of 384 bits.
    pa_gain and damping are the register values, bank the active bank as N
    words {Q, I}.
    """
    count = coefficient_count(mem_depth)
    saturations = {"error": 0, "term": 0, "ring": 0, "operand": 0}
    ring = accumulate(inputs, feedback, jacobian, pa_gain, mem_depth, saturations)
    gram = dict(ring)

    def finish(cause, shift=0, diagonal_max=0, damping_term=0, floor=0, pivots=(), reciprocals=(), deltas=(), new_bank=None):
        cycles = iteration_cycles(mem_depth, cause, len(pivots))
        return Result(new_bank, cause, shift, diagonal_max, damping_term, floor, list(pivots),
                      list(reciprocals), list(deltas), gram, saturations, cycles)

    # BLOCK FLOATING POINT
    diagonal_max = max(ring[(i, i)][0] for i in range(count))
    if diagonal_max <= 0:
        return finish(FAIL_NO_SIGNAL, diagonal_max=diagonal_max)
    shift = max(diagonal_max.bit_length() - 1 - NORMAL_TOP, 0)
    diagonal = diagonal_max >> shift

    # DAMPING
    a, b = damping_operands(damping, diagonal)
    damping_term = complex_term(product(a, b, conjugate=True), shift - DAMPING_FRACTION, True, saturations)
    floor = max(damping_term[0] >> 1, 1)
    for i in range(count):
        ring[(i, i)] = ring_add(ring[(i, i)], damping_term, saturations=saturations)

    # ELIMINATION
    # factor[i] holds U_ki of the current step, row[j] holds W_kj (row[count] = y_k)
    factor = [None] * (count + 1)
    row = [None] * (count + 1)
    pivots = []
    reciprocals = []
    for k in range(count):
        pivot = ring[(k, k)][0]
        pivots.append(pivot)
        if pivot < floor:
            return finish(FAIL_PIVOT, shift, diagonal_max, damping_term[0], floor, pivots, reciprocals)
        normalised, exponent, reciprocal = pivot_reciprocal(pivot)
        reciprocals.append((normalised, exponent, reciprocal))

        # The pivot row is taken at the scale of its pivot where that is finer
        # than the common one, so that a small pivot keeps its precision.
        row_shift = [0] * (count + 1)
        for j in range(k + 1, count + 1):
            headroom = GRADIENT_HEADROOM if j == count else ROW_HEADROOM
            row_shift[j] = max(min(shift, exponent - headroom), 0)
            row[j] = complex_operand(ring[(k, j)], row_shift[j], saturations)

        # SCALE ROW
        for j in range(k + 1, count + 1):
            scale_shift = row_shift[j] + RATIO_FRACTION - PIVOT_TOP - 1 - exponent
            ring[(k, j)] = complex_term(product((reciprocal, 0), row[j]), scale_shift, saturations=saturations)
            if j < count:
                factor[j] = complex_operand(ring[(k, j)], RATIO_FRACTION - FACTOR_FRACTION, saturations)

        # UPDATE TRAILING ROWS
        for i in range(k + 1, count):
            for j in range(i, count + 1):
                value = product(factor[i], row[j], conjugate=True, negate=True)
                value = complex_term(value, row_shift[j] - FACTOR_FRACTION, saturations=saturations)
                ring[(i, j)] = ring_add(ring[(i, j)], value, saturations=saturations)

    # BACK SUBSTITUTION
    back_shift = RATIO_FRACTION - FACTOR_FRACTION - SOLUTION_FRACTION
    for k in range(count - 1, 0, -1):
        solution = complex_operand(ring[(k, count)], RATIO_FRACTION - SOLUTION_FRACTION, saturations)
        for i in range(k):
            column = complex_operand(ring[(i, k)], RATIO_FRACTION - FACTOR_FRACTION, saturations)
            value = complex_term(product(column, solution, negate=True), back_shift, saturations=saturations)
            ring[(i, count)] = ring_add(ring[(i, count)], value, saturations=saturations)

    # UPDATE
    deltas = [complex_operand(ring[(i, count)], RATIO_FRACTION - COEFFICIENT_FRACTION, saturations) for i in range(count)]
    new_bank = []
    for i in range(count):
        current = coefficient_parts(bank[i])
        updated = tuple(saturate(current[part] - deltas[i][part], 16) for part in range(2))
        new_bank.append(coefficient_word(updated))
    return finish(FAIL_NONE, shift, diagonal_max, damping_term[0], floor, pivots, reciprocals, deltas, new_bank)


# CYCLES
def iteration_cycles(mem_depth, cause=FAIL_NONE, steps=0):
    """Cycles from the cycle in which capture_done is high to the last bank write, or to iter_failed.

    steps is the number of pivots examined, the failing one included, for a
    pivot failure. The count does not depend on the data otherwise.
    """
    count = coefficient_count(mem_depth)
    slots = len(slot_order(count))
    if cause == FAIL_CAPTURE:
        return 1
    prepare = START_TO_FIRST_WINDOW + (JACOBIAN_ROWS + 1) * 2 * slots
    if cause == FAIL_NO_SIGNAL:
        return prepare + 1
    rotation = prepare + PREPARE_ROTATIONS * slots
    pivot_issue = rotation + slot_position(count, 0, 0)
    for k in range(count):
        if cause == FAIL_PIVOT and k == steps - 1:
            return pivot_issue + ISSUE_TO_HEAD + HEAD_TO_FAIL
        reciprocal_ready = pivot_issue + ISSUE_TO_HEAD + HEAD_TO_RECIPROCAL

        # SCALE, REPEATED UNTIL THE RECIPROCAL IS READY
        rotation += slots
        while rotation + slot_position(count, k, k + 1) < reciprocal_ready:
            rotation += slots

        # UPDATE
        if k < count - 1:
            rotation += slots
            pivot_issue = rotation + slot_position(count, k + 1, k + 1)

    # BACK SUBSTITUTION
    last_issue = rotation + count * slots - 1
    return last_issue + ISSUE_TO_HEAD + HEAD_TO_WRITE
