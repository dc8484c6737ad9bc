# ----------------------------------------------------------------------
# cordic.py: 26-bit rotation CORDIC and its constants
# ----------------------------------------------------------------------
"""Integer CORDIC of the arc lanes and the generator of its constants.

The constants come from 60-digit decimal arithmetic (standard library
only), so RTL table generators can import them without extra packages:

    X0   = round(2^24 / K),  K = prod_{i=0..23} sqrt(1 + 2^-2i)
    ATAN = [round(atan(2^-i) / (2 pi) * 2^26) for i in 0..23]
"""

from decimal import Decimal, getcontext

STAGES = 24
ANGLE_BITS = 26
TURN = 1 << ANGLE_BITS
WORD_MIN = -(1 << 25)
WORD_MAX = (1 << 25) - 1

_DIGITS = 60


# ----------------------------------------------------------------------
# High-precision constants
# ----------------------------------------------------------------------

def _atan_series(x):
    """atan(x) for |x| <= 1/2 by its Taylor series, in the current context."""
    total = Decimal(0)
    power = x
    x2 = x * x
    k = 0
    eps = Decimal(10) ** -(getcontext().prec + 2)
    while True:
        term = power / (2 * k + 1)
        if abs(term) < eps:
            break
        total += -term if k & 1 else term
        power *= x2
        k += 1
    return total


def _pi():
    """Machin: pi = 16 atan(1/5) - 4 atan(1/239)."""
    return 16 * _atan_series(Decimal(1) / 5) - 4 * _atan_series(Decimal(1) / 239)


def _round_half_up(d):
    # Neither constant is near a tie, so the tie rule is immaterial
    return int((d + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))


def cordic_x0():
    """X0 = round(2^24 / K)."""
    getcontext().prec = _DIGITS
    gain = Decimal(1)
    for i in range(STAGES):
        gain *= (1 + Decimal(2) ** (-2 * i)).sqrt()
    return _round_half_up(Decimal(1 << 24) / gain)


def cordic_atan(i):
    """ATAN_i = round(atan(2^-i) / (2 pi) * 2^26)."""
    getcontext().prec = _DIGITS
    if i == 0:
        angle = _pi() / 4
    else:
        angle = _atan_series(Decimal(2) ** -i)
    return _round_half_up(angle / (2 * _pi()) * TURN)


X0 = cordic_x0()
ATAN = tuple(cordic_atan(i) for i in range(STAGES))


# ----------------------------------------------------------------------
# Rotation
# ----------------------------------------------------------------------

def cordic(theta, trace=None):
    """(X, Y) for a 26-bit angle theta (2^26 counts a turn).

    If trace is a list, the (x, y, z) state before each stage and the
    quadrant fields are appended to it.
    """
    # Quadrant fold
    u = (theta + (1 << 23)) % TURN
    quadrant = u >> 24
    z = (u % (1 << 24)) - (1 << 23)
    x, y = X0, 0
    if trace is not None:
        trace.append(("fold", u, quadrant, z))

    # Stages
    for i in range(STAGES):
        if trace is not None:
            trace.append((i, x, y, z))
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        assert WORD_MIN <= x <= WORD_MAX and WORD_MIN <= y <= WORD_MAX
        assert WORD_MIN <= z <= WORD_MAX
    if trace is not None:
        trace.append((STAGES, x, y, z))

    # Quadrant map
    if quadrant == 0:
        return x, y
    if quadrant == 1:
        return -y, x
    if quadrant == 2:
        return -x, -y
    return y, -x


if __name__ == "__main__":
    print("X0   %d" % X0)
    for i, a in enumerate(ATAN):
        print("ATAN %2d %d" % (i, a))
