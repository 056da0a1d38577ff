# ============================================================================
# gf.py : GF(2^10) arithmetic, primitive polynomial x^10 + x^3 + 1
# ============================================================================

WIDTH = 10
ORDER = (1 << WIDTH) - 1
POLY = 0x409

# ============================================================================
# Tables
# ============================================================================

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)

_value = 1
for _i in range(ORDER):
    EXP[_i] = _value
    LOG[_value] = _i
    _value <<= 1
    if _value & (1 << WIDTH):
        _value ^= POLY
for _i in range(ORDER, 2 * ORDER):
    EXP[_i] = EXP[_i - ORDER]
del _value, _i


# ============================================================================
# Operations
# ============================================================================

def alpha_pow(i):
    """alpha^i for any integer i."""
    return EXP[i % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def mul_bits(a, b):
    """Shift-and-add product, the reference for the hardware multiplier."""
    product = 0
    for i in range(WIDTH):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(2 * WIDTH - 2, WIDTH - 1, -1):
        if (product >> i) & 1:
            product ^= POLY << (i - WIDTH)
    return product


def poly_eval(coefficients, x):
    """Value at x of sum coefficients[k] x^k."""
    value = 0
    for coefficient in reversed(coefficients):
        value = mul(value, x) ^ coefficient
    return value
