"""Fixed-point helpers shared by the Kawarau-DPD reference model."""


def round_shift(value, shift):
    """Round half up and shift right arithmetically; a negative shift moves left."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    """Clamp to the two's complement range of a signed field."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_symmetric(value, bits):
    """Clamp to +-(2^(bits-1) - 1), so that the most negative code never appears."""
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)
