"""Fixed-point helpers shared by the Grado-DPD reference model."""


def rne(value, shift):
    """value / 2**shift rounded to the nearest integer, ties to even."""
    if shift <= 0:
        return value << -shift
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and floor & 1):
        floor += 1
    return floor


def sat(value, width):
    """Clamp to the range of a width-bit two's complement integer."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def fits(value, width):
    """True if value is representable in width-bit two's complement."""
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def to_signed(value, width):
    """Interpret the low width bits of value as two's complement."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    """The low width bits of value, as a non-negative integer."""
    return value & ((1 << width) - 1)
