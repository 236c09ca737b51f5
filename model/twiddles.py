import math

UNITY = 1 << 15
LIMIT = UNITY - 1


def round_away(value):
    # Split off the fraction exactly; floor(x + 0.5) can round up a value just below a half.
    magnitude = abs(value)
    whole = math.floor(magnitude)
    if magnitude - whole >= 0.5:
        whole += 1
    return whole if value >= 0 else -whole


def twiddle(e, m):
    """Twiddle (TI, TQ) for exponent e of a block of m points, 0 <= e < m."""
    if m not in (4, 16, 64, 256, 1024):
        raise ValueError(f"block size {m} is not a transform stage")
    if not 0 <= e < m:
        raise ValueError(f"exponent {e} outside 0 to {m - 1}")

    # Exponent 0 and the last stage bypass the multiplier
    if e == 0 or m == 4:
        return UNITY, 0

    angle = 2 * math.pi * e / m
    ti = min(round_away(UNITY * math.cos(angle)), LIMIT)
    tq = min(round_away(UNITY * math.sin(angle)), LIMIT)
    return ti, tq


def table(m):
    """Twiddles of every exponent of one stage, index e."""
    return [twiddle(e, m) for e in range(m)]
