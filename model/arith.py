"""Smearing engine arithmetic"""

import math

# link and word formats
PART_BITS = 16
LINK_BITS = 192
SITE_LINKS = 44

# weight clamp and the derived constants
RHO_MAX = 0x4000
THIRD_16 = 21845

# coefficient unit fixed point
FRAC = 22
ONE = 1 << FRAC
WORD_BITS = 30
CORDIC_STEPS = 20
SQRT_INPUT_BITS = 26
DIVISOR_MIN = 1 << (FRAC - 3)
SMALL_C1 = ONE >> 4
THIRD = round(ONE / 3)
SQRT3 = round(ONE * math.sqrt(3.0))
INV6 = round(ONE / 6)
INV24 = round(ONE / 24)
INV120 = round(ONE / 120)
CORDIC_ATAN = [round(math.atan(2.0 ** -i) * ONE) for i in range(CORDIC_STEPS)]
CORDIC_GAIN_INV = round(ONE * math.prod(math.cos(math.atan(2.0 ** -i)) for i in range(CORDIC_STEPS)))
COS_SERIES = [round(ONE * (-1) ** k / math.factorial(2 * k)) for k in range(7)]
SINC_SERIES = [round(ONE * (-1) ** k / math.factorial(2 * k + 1)) for k in range(7)]


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits=PART_BITS):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def conj(z):
    return (z[0], -z[1])


def neg(z):
    return (-z[0], -z[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def entry(terms, shift, real_only=False):
    """Exact sum of complex products, one rounding, saturated to 16-bit parts."""
    total_re = 0
    total_im = 0
    for a, b in terms:
        product = cmul(a, b)
        total_re += product[0]
        total_im += product[1]
    value_re = sat(rnd(total_re, shift))
    value_im = 0 if real_only else sat(rnd(total_im, shift))
    return (value_re, value_im)


# link packing

def unpack_link(link):
    words = []
    for k in range(6):
        re = wrap(link >> (32 * k), 16)
        im = wrap(link >> (32 * k + 16), 16)
        words.append((re, im))
    return [words[0:3], words[3:6]]


def pack_rows(rows):
    link = 0
    for k in range(6):
        re, im = rows[k // 3][k % 3]
        link |= (re & 0xFFFF) << (32 * k)
        link |= (im & 0xFFFF) << (32 * k + 16)
    return link


def cross_row(row0, row1):
    """Third row conj(row0 x row1) in Q1.14."""
    row2 = []
    for j in range(3):
        j1 = (j + 1) % 3
        j2 = (j + 2) % 3
        terms = [(conj(row0[j1]), conj(row1[j2])), (neg(conj(row0[j2])), conj(row1[j1]))]
        row2.append(entry(terms, 14))
    return row2


def rebuild_row2(link):
    rows = unpack_link(link)
    return cross_row(rows[0], rows[1])


def full_matrix(link):
    rows = unpack_link(link)
    return [rows[0], rows[1], cross_row(rows[0], rows[1])]


def with_third_row(rows01):
    return [rows01[0], rows01[1], cross_row(rows01[0], rows01[1])]


# 3x3 products, rows 0 and 1 of the result in Q1.14

def times_dagger(x, y):
    """Rows 0 and 1 of X Y^dagger."""
    return [[entry([(x[i][k], conj(y[j][k])) for k in range(3)], 14) for j in range(3)] for i in range(2)]


def times(x, y):
    """Rows 0 and 1 of X Y."""
    return [[entry([(x[i][k], y[k][j]) for k in range(3)], 14) for j in range(3)] for i in range(2)]


def dagger_times_dagger(x, y):
    """Rows 0 and 1 of X^dagger Y^dagger."""
    return [[entry([(conj(x[k][i]), conj(y[j][k])) for k in range(3)], 14) for j in range(3)] for i in range(2)]


def dagger_times(x, y):
    """Rows 0 and 1 of X^dagger Y."""
    return [[entry([(conj(x[k][i]), y[k][j]) for k in range(3)], 14) for j in range(3)] for i in range(2)]


# operand slots

def others(direction):
    return [d for d in range(4) if d != direction]


def slot_forward(offset, direction):
    """U_direction(x + offset)"""
    return 4 + 3 * offset + others(offset).index(direction)


def slot_diagonal(mu, nu):
    """U_nu(x + mu - nu)"""
    return 16 + 3 * mu + others(mu).index(nu)


def slot_backward(offset, direction):
    """U_direction(x - offset)"""
    return 28 + 3 * offset + others(offset).index(direction)


def slot_back_self(direction):
    """U_direction(x - direction)"""
    return 40 + direction


# staple sums

def staple_sums(links):
    """Exact sum of the six rounded staples of every link, parts scaled by 2^14."""
    own = [full_matrix(links[d]) for d in range(4)]
    back = [full_matrix(links[slot_back_self(d)]) for d in range(4)]
    sums = [[[(0, 0)] * 3 for _ in range(3)] for _ in range(4)]

    def add(mu, staple):
        for i in range(3):
            for j in range(3):
                old = sums[mu][i][j]
                sums[mu][i][j] = (old[0] + staple[i][j][0], old[1] + staple[i][j][1])

    # forward staples, one corner product per pair
    for mu in range(4):
        for nu in range(mu + 1, 4):
            x = unpack_link(links[slot_forward(mu, nu)])
            v = full_matrix(links[slot_forward(nu, mu)])
            corner = with_third_row(times_dagger(x, v))
            add(mu, with_third_row(times_dagger(corner, own[nu])))
            add(nu, with_third_row(dagger_times_dagger(corner, own[mu])))

    # backward staples
    for mu in range(4):
        for nu in others(mu):
            y = unpack_link(links[slot_backward(nu, mu)])
            w = full_matrix(links[slot_diagonal(mu, nu)])
            corner = with_third_row(times(y, w))
            add(mu, with_third_row(dagger_times(corner, back[nu])))
    return sums, own


def clamp_weight(rho):
    return min(rho & 0xFFFF, RHO_MAX)


def weight_third(rho):
    return (clamp_weight(rho) * THIRD_16 + (1 << 15)) >> 16


# Q, Q^2 and the traces

def q_matrix(omega, rho):
    """Hermitian traceless Q in Q2.13, full 3x3 with the lower half conjugated."""
    weight = clamp_weight(rho)
    third = weight_third(rho)
    i_weight = (0, weight)
    q = [[(0, 0)] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(i + 1, 3):
            q[i][j] = entry([(i_weight, conj(omega[j][i])), (neg(i_weight), omega[i][j])], 16)
            q[j][i] = conj(q[i][j])
    twice = (0, -2 * third)
    once = (0, third)
    q[0][0] = entry([(twice, omega[0][0]), (once, omega[1][1]), (once, omega[2][2])], 15, real_only=True)
    q[1][1] = entry([(once, omega[0][0]), (twice, omega[1][1]), (once, omega[2][2])], 15, real_only=True)
    one = (1 << 14, 0)
    q[2][2] = entry([(neg(q[0][0]), one), (neg(q[1][1]), one)], 14, real_only=True)
    return q


def q_squared(q):
    """Q^2 in Q3.12, hermitian."""
    square = [[(0, 0)] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(i, 3):
            square[i][j] = entry([(q[i][k], q[k][j]) for k in range(3)], 14, real_only=(i == j))
            square[j][i] = conj(square[i][j])
    return square


def q_cubed_trace(q, square):
    """tr(Q^3) in Q3.12, the sum of the three rounded diagonal elements of Q^2 Q."""
    total = 0
    for i in range(3):
        total += entry([(square[i][k], q[k][i]) for k in range(3)], 13, real_only=True)[0]
    return total


# coefficient unit

def word(value):
    return wrap(value, WORD_BITS)


def mulr(a, b):
    return word(rnd(a * b, FRAC))


def square_root(value):
    """floor(sqrt(value * 2^FRAC)), input clamped to [0, 2^26)."""
    value = min(max(value, 0), (1 << SQRT_INPUT_BITS) - 1)
    return math.isqrt(value << FRAC)


def reciprocal(value):
    """floor(2^(2 FRAC) / value), divisor raised to at least 2^(FRAC - 3)."""
    return (1 << (2 * FRAC)) // max(value, DIVISOR_MIN)


def cordic_vector(x, y):
    angle = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = word(x + (y >> i)), word(y - (x >> i)), word(angle + CORDIC_ATAN[i])
        else:
            x, y, angle = word(x - (y >> i)), word(y + (x >> i)), word(angle - CORDIC_ATAN[i])
    return angle


def cordic_rotate(angle):
    x = CORDIC_GAIN_INV
    y = 0
    for i in range(CORDIC_STEPS):
        if angle >= 0:
            x, y, angle = word(x - (y >> i)), word(y + (x >> i)), word(angle - CORDIC_ATAN[i])
        else:
            x, y, angle = word(x + (y >> i)), word(y - (x >> i)), word(angle + CORDIC_ATAN[i])
    return x, y


def horner(series, square):
    value = series[-1]
    for coefficient in reversed(series[:-1]):
        value = word(mulr(value, square) + coefficient)
    return value


def coefficients_small(c0, c1):
    """Fifth-order series for small Q."""
    c0c1 = mulr(c0, c1)
    c1c1 = mulr(c1, c1)
    f0 = (ONE, word(mulr(c0c1, INV120) - mulr(c0, INV6)))
    f1 = (mulr(c0, INV24), word(word(ONE - mulr(c1, INV6)) + mulr(c1c1, INV120)))
    f2 = (word(mulr(c1, INV24) - (ONE >> 1)), mulr(c0, INV120))
    return f0, f1, f2


def coefficients_analytic(c0, c1):
    """Morningstar-Peardon coefficients for |c0|, before the sign of c0 is applied."""
    c0 = word(abs(c0))

    # theta from c0 / c0max, with c0max^2 = 4 (c1/3)^3
    p = mulr(c1, THIRD)
    y2 = max(word(word(mulr(mulr(p, p), p) << 2) - mulr(c0, c0)), 0)
    theta = cordic_vector(c0, square_root(y2))

    # u and w
    cos_phi, sin_phi = cordic_rotate(mulr(theta, THIRD))
    r = square_root(p)
    u = mulr(r, cos_phi)
    w = mulr(mulr(r, SQRT3), sin_phi)
    u2 = mulr(u, u)
    w2 = mulr(w, w)

    # trigonometric factors
    cos_w = horner(COS_SERIES, w2)
    xi = horner(SINC_SERIES, w2)
    cos_u, sin_u = cordic_rotate(u)
    cos_2u = word(mulr(cos_u, cos_u) - mulr(sin_u, sin_u))
    sin_2u = word(mulr(cos_u, sin_u) << 1)

    def times_back(re, im):
        """e^(-iu) (re + i im)"""
        return (word(mulr(cos_u, re) + mulr(sin_u, im)), word(mulr(cos_u, im) - mulr(sin_u, re)))

    # h0, h1, h2
    twice_u = word(u << 1)
    thrice_u2 = word(word(u2 << 1) + u2)
    diff = word(u2 - w2)
    first = times_back(mulr(word(u2 << 3), cos_w), mulr(mulr(twice_u, word(thrice_u2 + w2)), xi))
    h0 = (word(mulr(diff, cos_2u) + first[0]), word(mulr(diff, sin_2u) + first[1]))
    second = times_back(mulr(twice_u, cos_w), word(-mulr(word(thrice_u2 - w2), xi)))
    h1 = (word(mulr(twice_u, cos_2u) - second[0]), word(mulr(twice_u, sin_2u) - second[1]))
    third = times_back(cos_w, mulr(word(twice_u + u), xi))
    h2 = (word(cos_2u - third[0]), word(sin_2u - third[1]))

    # division by 9u^2 - w^2
    inverse = reciprocal(word(word(word(u2 << 3) + u2) - w2))
    return tuple((mulr(h[0], inverse), mulr(h[1], inverse)) for h in (h0, h1, h2))


def coefficients(c1_sum, trace3):
    """f0, f1 in Q2.13 and f2 in Q1.14 from tr Q^2 (Q3.12) and tr Q^3 (Q3.12)."""
    c1 = c1_sum << (FRAC - 13)
    c0 = mulr(trace3 << (FRAC - 12), THIRD)
    small = coefficients_small(c0, c1)
    analytic = coefficients_analytic(c0, c1)

    # small-Q branch, else the c0 < 0 symmetry f_j(-c0) = (-1)^j conj(f_j(c0))
    flips = [(False, True), (True, False), (False, True)]
    result = []
    for j in range(3):
        parts = []
        for part in range(2):
            if c1 < SMALL_C1:
                value = small[j][part]
            elif c0 < 0 and flips[j][part]:
                value = word(-analytic[j][part])
            else:
                value = analytic[j][part]
            shift = FRAC - (14 if j == 2 else 13)
            parts.append(sat(rnd(value, shift)))
        result.append(tuple(parts))
    return tuple(result)


# one link and one site

def smear_link(total, own, rho):
    """Rows 0 and 1 of exp(iQ) U for one link from its staple sum."""
    scaled = [[(sat(rnd(total[i][j][0], 2)), sat(rnd(total[i][j][1], 2))) for j in range(3)] for i in range(3)]
    omega = [[entry([(conj(scaled[k][i]), conj(own[j][k])) for k in range(3)], 14) for j in range(3)] for i in range(3)]
    q = q_matrix(omega, rho)
    square = q_squared(q)
    c1_sum = square[0][0][0] + square[1][1][0] + square[2][2][0]
    f0, f1, f2 = coefficients(c1_sum, q_cubed_trace(q, square))
    one = (1 << 13, 0)
    exp_rows = []
    for i in range(2):
        row = []
        for j in range(3):
            terms = [(f1, q[i][j]), (f2, square[i][j])]
            if i == j:
                terms.insert(0, (f0, one))
            row.append(entry(terms, 12))
        exp_rows.append(row)
    return pack_rows(times(exp_rows, own))


def smear_site(links, rho):
    """Four smeared links (directions 0..3) of one site from its 44 operand links."""
    if len(links) != SITE_LINKS:
        raise ValueError("a site needs 44 operand links")
    sums, own = staple_sums(links)
    return [smear_link(sums[d], own[d], rho) for d in range(4)]


def site_details(links, rho):
    """Intermediate values of one site, for debugging and the precision study."""
    sums, own = staple_sums(links)
    details = []
    for d in range(4):
        scaled = [[(sat(rnd(sums[d][i][j][0], 2)), sat(rnd(sums[d][i][j][1], 2))) for j in range(3)] for i in range(3)]
        omega = [[entry([(conj(scaled[k][i]), conj(own[d][j][k])) for k in range(3)], 14) for j in range(3)] for i in range(3)]
        q = q_matrix(omega, rho)
        square = q_squared(q)
        c1_sum = square[0][0][0] + square[1][1][0] + square[2][2][0]
        trace3 = q_cubed_trace(q, square)
        details.append({"sum": sums[d], "omega": omega, "q": q, "square": square,
                        "c1_sum": c1_sum, "trace3": trace3, "coefficients": coefficients(c1_sum, trace3)})
    return details
