FIELD_POLY = 0x409
FIELD_SIZE = 1024
N = 30
K = 26
PARITY = N - K

EXP = [0] * (2 * (FIELD_SIZE - 1))
LOG = [0] * FIELD_SIZE
_value = 1
for _power in range(FIELD_SIZE - 1):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= FIELD_POLY
for _power in range(FIELD_SIZE - 1, len(EXP)):
    EXP[_power] = EXP[_power - (FIELD_SIZE - 1)]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % (FIELD_SIZE - 1)]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % (FIELD_SIZE - 1)]


def poly_mul(p, q):
    """Product of two polynomials, coefficient lists with the lowest power first."""
    out = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            out[i + j] ^= mul(a, b)
    return out


# g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3), lowest power first
GENERATOR = [1]
for _root in range(PARITY):
    GENERATOR = poly_mul(GENERATOR, [EXP[_root], 1])


def encode(message):
    """Four parity symbols of 26 message symbols.

    Message symbol k is the coefficient of x^(29-k), and parity symbol j is
    the coefficient of x^(3-j) of m(x) x^4 mod g(x).
    """
    if len(message) != K:
        raise ValueError("a message has 26 symbols")
    remainder = [0] * PARITY                # coefficients of x^3 down to x^0
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for j in range(PARITY):
            remainder[j] ^= mul(feedback, GENERATOR[PARITY - 1 - j])
    return remainder


def syndromes(codeword):
    """S0 to S3 of 30 symbols in the order sent (coefficient of x^29 first)."""
    out = []
    for i in range(PARITY):
        root = EXP[i]
        total = 0
        for symbol in codeword:
            total = mul(total, root) ^ symbol
        out.append(total)
    return out


def _error_values(positions, syndrome):
    """Error values at the given powers of x from S0 and S1."""
    if len(positions) == 1:
        return [syndrome[0]]
    x1 = EXP[positions[0]]
    x2 = EXP[positions[1]]
    y1 = div(syndrome[1] ^ mul(syndrome[0], x2), x1 ^ x2)
    return [y1, syndrome[0] ^ y1]


def decode(codeword):
    """Correct up to two symbol errors.

    Returns (corrected codeword, list of corrected indices in send order), or
    None when the codeword cannot be corrected.
    """
    if len(codeword) != N:
        raise ValueError("a codeword has 30 symbols")
    s0, s1, s2, s3 = syndrome = syndromes(codeword)
    if not any(syndrome):
        return list(codeword), []

    # error locator 1 + l1 x + l2 x^2 in closed form
    determinant = mul(s1, s1) ^ mul(s0, s2)
    if determinant:
        l1 = div(mul(s0, s3) ^ mul(s1, s2), determinant)
        l2 = div(mul(s1, s3) ^ mul(s2, s2), determinant)
    elif s0:
        l1 = div(s1, s0)
        l2 = 0
    else:
        return None

    # Chien search over the 30 powers that the shortened code uses
    positions = []
    for exponent in range(N):
        inverse = EXP[(FIELD_SIZE - 1 - exponent) % (FIELD_SIZE - 1)]
        if 1 ^ mul(l1, inverse) ^ mul(l2, mul(inverse, inverse)) == 0:
            positions.append(exponent)
    if len(positions) != (2 if l2 else 1):
        return None

    corrected = list(codeword)
    indices = []
    for exponent, value in zip(positions, _error_values(positions, syndrome)):
        index = N - 1 - exponent
        corrected[index] ^= value
        indices.append(index)
    if any(syndromes(corrected)):
        return None
    return corrected, sorted(indices)
