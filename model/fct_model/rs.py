# ============================================================================
# rs.py : RS(528,514) encoder and bounded-distance decoder
# ============================================================================

from . import gf

N = 528
K = 514
PARITY = N - K
T = PARITY // 2

# ============================================================================
# Generator polynomial
# ============================================================================

# Coefficients, lowest power first: g(x) = prod_{i=0..13} (x - alpha^i)
GENERATOR = [1]
for _i in range(PARITY):
    _root = gf.alpha_pow(_i)
    _next = [0] * (len(GENERATOR) + 1)
    for _k, _c in enumerate(GENERATOR):
        _next[_k + 1] ^= _c
        _next[_k] ^= gf.mul(_c, _root)
    GENERATOR = _next
del _i, _root, _next, _k, _c


def locator_of(position):
    """X_j = alpha^(527 - j) for transmission index j."""
    return gf.alpha_pow(N - 1 - position)


# ============================================================================
# Encoder
# ============================================================================

def encode(message):
    """514 message symbols c_0..c_513 -> 528 symbols, parity c_514..c_527."""
    if len(message) != K:
        raise ValueError("message must hold %d symbols" % K)
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for k in range(PARITY - 1, 0, -1):
            remainder[k] = remainder[k - 1] ^ gf.mul(feedback, GENERATOR[k])
        remainder[0] = gf.mul(feedback, GENERATOR[0])
    return list(message) + remainder[::-1]


# ============================================================================
# Decoder steps
# ============================================================================

def syndromes(codeword):
    """S_i = r(alpha^i), i = 0..13."""
    result = []
    for i in range(PARITY):
        x = gf.alpha_pow(i)
        value = 0
        for symbol in codeword:
            value = gf.mul(value, x) ^ symbol
        result.append(value)
    return result


def key_equation(syndrome):
    """Inversionless Berlekamp-Massey as built in hardware.

    Returns (lam, length, omega): lam holds T + 1 coefficients, omega T.
    The locator and its auxiliary polynomial are kept to T + 1 coefficients,
    which is exact whenever the final length is T or less.
    """
    lam = [1] + [0] * T
    aux = [1] + [0] * T
    gamma = 1
    length = 0
    for r in range(PARITY):
        delta = 0
        for i in range(T + 1):
            if r - i >= 0:
                delta ^= gf.mul(lam[i], syndrome[r - i])
        shifted = [0] + aux[:T]
        updated = [gf.mul(gamma, lam[i]) ^ gf.mul(delta, shifted[i]) for i in range(T + 1)]
        if delta != 0 and 2 * length <= r:
            aux = lam
            gamma = delta
            length = r + 1 - length
        else:
            aux = shifted
        lam = updated
    omega = []
    for k in range(T):
        value = 0
        for i in range(k + 1):
            value ^= gf.mul(lam[i], syndrome[k - i])
        omega.append(value)
    return lam, length, omega


def chien_forney(lam, length, omega):
    """Roots in positions 0..527 and their magnitudes.

    Returns (errors, uncorrectable), errors as (position, magnitude) in
    transmission order.
    """
    errors = []
    for position in range(N):
        x = gf.inv(locator_of(position))
        if gf.poly_eval(lam, x) == 0:
            odd = gf.poly_eval([c if k % 2 else 0 for k, c in enumerate(lam)], x)
            magnitude = gf.div(gf.poly_eval(omega, x), odd) if odd else 0
            errors.append((position, magnitude))
    uncorrectable = length > T or len(errors) != length
    return errors, uncorrectable


# ============================================================================
# Decoder
# ============================================================================

def decode(received):
    """Returns (corrected, errors, uncorrectable).

    An uncorrectable codeword is returned unchanged with an empty error list.
    """
    if len(received) != N:
        raise ValueError("codeword must hold %d symbols" % N)
    syndrome = syndromes(received)
    if not any(syndrome):
        return list(received), [], False
    lam, length, omega = key_equation(syndrome)
    errors, uncorrectable = chien_forney(lam, length, omega)
    if uncorrectable:
        return list(received), [], True
    corrected = list(received)
    for position, magnitude in errors:
        corrected[position] ^= magnitude
    return corrected, errors, False
