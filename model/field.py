# =============================================================================
# field.py : BLS12-377 base field and G1 curve arithmetic
# =============================================================================

import random

# Field and Montgomery constants
P = 0x01AE3A4617C510EAC63B05C06CA1493B1A22D9F300F5138F1EF3622FBA094800170B5D44300000008508C00000000001
WORD_BITS = 384
R = 1 << WORD_BITS
R_MOD_P = R % P
R2_MOD_P = (R * R) % P
R3_MOD_P = (R * R * R) % P
R_INV = pow(R, -1, P)
P_HIGH = P >> 46
INVERTER_STEP_LIMIT = 754

# Curve y^2 = x^3 + 1
CURVE_B = 1


def to_mont(value):
    return (value * R) % P


def from_mont(value):
    return (value * R_INV) % P


def mont_mul(a, b):
    return (a * b * R_INV) % P


def mont_mul_digits(a, b, digit_bits):
    """Digit-serial Montgomery product with the quotient taken as the negated low digit."""
    mask = (1 << digit_bits) - 1
    accumulator = 0
    for i in range(WORD_BITS // digit_bits):
        digit = (a >> (i * digit_bits)) & mask
        accumulator += digit * b
        quotient = (-accumulator) & mask
        accumulator += quotient * P
        assert accumulator & mask == 0
        accumulator >>= digit_bits
    assert accumulator < 2 * P
    if accumulator >= P:
        accumulator -= P
    return accumulator


def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def inverse_steps(a):
    """Binary extended GCD as the inverter runs it; returns (inverse, steps) or (None, steps)."""
    u, v, x1, x2 = a, P, 1, 0
    steps = 0

    def half(x):
        return x // 2 if x % 2 == 0 else (x + P) // 2

    while u != 1 and v != 1:
        if steps == INVERTER_STEP_LIMIT:
            return None, steps
        if u % 2 == 0:
            u, x1 = u // 2, half(x1)
        elif v % 2 == 0:
            v, x2 = v // 2, half(x2)
        elif u >= v:
            u, x1 = (u - v) // 2, half((x1 - x2) % P)
        else:
            v, x2 = (v - u) // 2, half((x2 - x1) % P)
        steps += 1
    return (x1 if u == 1 else x2), steps


def sqrt(value):
    """Tonelli-Shanks square root, or None for a non-residue."""
    value %= P
    if value == 0:
        return 0
    if pow(value, (P - 1) // 2, P) != 1:
        return None
    odd, twos = P - 1, 0
    while odd % 2 == 0:
        odd //= 2
        twos += 1
    nonresidue = 2
    while pow(nonresidue, (P - 1) // 2, P) != P - 1:
        nonresidue += 1
    m, c, t, r = twos, pow(nonresidue, odd, P), pow(value, odd, P), pow(value, (odd + 1) // 2, P)
    while t != 1:
        i, t2 = 0, t
        while t2 != 1:
            t2 = t2 * t2 % P
            i += 1
        b = pow(c, 1 << (m - i - 1), P)
        m, c, t, r = i, b * b % P, t * b * b % P, r * b % P
    return r


def random_point(rng):
    """A random affine point on the curve, in plain (not Montgomery) form."""
    while True:
        x = rng.randrange(P)
        y = sqrt(x * x * x + CURVE_B)
        if y is not None:
            if rng.getrandbits(1):
                y = (P - y) % P
            return (x, y)


def on_curve(point):
    x, y = point
    return (y * y - x * x * x - CURVE_B) % P == 0


def point_add(p1, p2):
    """Affine addition; None stands for the point at infinity."""
    if p1 is None:
        return p2
    if p2 is None:
        return p1
    x1, y1 = p1
    x2, y2 = p2
    if x1 == x2:
        if (y1 + y2) % P == 0:
            return None
        slope = 3 * x1 * x1 * pow(2 * y1, -1, P) % P
    else:
        slope = (y2 - y1) * pow(x2 - x1, -1, P) % P
    x3 = (slope * slope - x1 - x2) % P
    y3 = (slope * (x1 - x3) - y1) % P
    return (x3, y3)


def negate(point):
    return (point[0], (P - point[1]) % P)


if __name__ == "__main__":
    import sympy
    assert sympy.isprime(P) and P.bit_length() == 377 and P % (1 << 46) == 1
    rng = random.Random(1)
    for _ in range(20):
        a, b = rng.randrange(P), rng.randrange(P)
        for d in (2, 3, 4, 6):
            assert mont_mul_digits(a, b, d) == mont_mul(a, b)
        inv, steps = inverse_steps(a)
        assert inv * a % P == 1 and steps <= INVERTER_STEP_LIMIT
    pa, pb = random_point(rng), random_point(rng)
    assert on_curve(pa) and on_curve(point_add(pa, pb)) and on_curve(point_add(pa, pa))
    print("field self-test passed")
