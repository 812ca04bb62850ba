POLY = 0x211
ORDER = 511

# EXP AND LOG TABLES
def _tables():
    exp = [0] * (2 * ORDER)
    log = [0] * 512
    value = 1
    for power in range(ORDER):
        exp[power] = exp[power + ORDER] = value
        log[value] = power
        value <<= 1
        if value & 0x200:
            value ^= POLY
    return exp, log


EXP, LOG = _tables()


def alpha_pow(exponent):
    return EXP[exponent % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^9)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def cube(a):
    return mul(mul(a, a), a)


def trace(a):
    total = 0
    term = a
    for _ in range(9):
        total ^= term
        term = mul(term, term)
    return total


def half_trace(a):
    """A root y of y^2 + y = a when trace(a) is 0, which holds for the odd degree 9."""
    total = 0
    term = a
    for _ in range(5):
        total ^= term
        square = mul(term, term)
        term = mul(square, square)
    return total
