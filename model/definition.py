"""Stout smearing in double precision"""

import numpy as np

DIRECTIONS = 4
SITE_LINKS = 44
FRACTION_BITS = 14
LSB = 2.0 ** -FRACTION_BITS
# the engine clamps the 16-bit weight code to 0x4000 (rho = 0.25) on entry
RHO_CODE_MAX = 0x4000

# The engine's accuracy bound stated in doc/engine.rst (Accuracy) for one sweep of SU(3) links
# stored in Q1.14: the distance of rows 0 and 1 from this definition on the same stored links,
# and the unitarity error of the smeared link with its third row rebuilt, in LSB (2^-14).
DISTANCE_BOUND_LSB = 7.0
UNITARITY_BOUND_LSB = 16.0


def dagger(a):
    return np.conj(np.swapaxes(a, -1, -2))


def step(mu, sign=1):
    offset = [0] * DIRECTIONS
    offset[mu] = sign
    return tuple(offset)


def add(a, b):
    return tuple(x + y for x, y in zip(a, b))


def others(mu):
    return [nu for nu in range(DIRECTIONS) if nu != mu]


def weight(rho_code):
    """rho of a 16-bit weight code, with the engine's clamp to 0.25."""
    return min(int(rho_code) & 0xFFFF, RHO_CODE_MAX) / 65536.0


# the definition

def staple_sum(link, mu):
    """Morningstar-Peardon staple sum of U_mu(n); link(direction, offset) gives U at n + offset."""
    zero = (0,) * DIRECTIONS
    total = 0
    for nu in others(mu):
        total = total + link(nu, zero) @ link(mu, step(nu)) @ dagger(link(nu, step(mu)))
        total = total + dagger(link(nu, step(nu, -1))) @ link(mu, step(nu, -1)) @ link(nu, add(step(mu), step(nu, -1)))
    return total


def q_matrix(omega):
    """Q = (i/2)(Omega^dag - Omega) - (i/6) tr(Omega^dag - Omega)."""
    difference = dagger(omega) - omega
    trace = np.trace(difference, axis1=-2, axis2=-1)[..., None, None]
    return 0.5j * difference - (1j / 6.0) * trace * np.eye(3)


def exp_i(q):
    """exp(iQ) of hermitian Q by its eigen-decomposition."""
    q = 0.5 * (q + dagger(q))
    values, vectors = np.linalg.eigh(q)
    return (vectors * np.exp(1j * values)[..., None, :]) @ dagger(vectors)


def smear_links(link, rho):
    """exp(iQ) U_mu(n) for mu = 0..3 from link(direction, offset), rho a real weight."""
    zero = (0,) * DIRECTIONS
    result = []
    for mu in range(DIRECTIONS):
        u = link(mu, zero)
        omega = rho * staple_sum(link, mu) @ dagger(u)
        result.append(exp_i(q_matrix(omega)) @ u)
    return result


def q_of_links(link, rho):
    """Q of each direction, for the size of the exponent."""
    zero = (0,) * DIRECTIONS
    return [q_matrix(rho * staple_sum(link, mu) @ dagger(link(mu, zero))) for mu in range(DIRECTIONS)]


# a site's operand links, numbered as in doc/interface.rst (Operand slots)

def _operand_slots():
    slots = [(d, (0,) * DIRECTIONS) for d in range(DIRECTIONS)]
    slots += [(d, step(e)) for e in range(DIRECTIONS) for d in others(e)]
    slots += [(nu, add(step(mu), step(nu, -1))) for mu in range(DIRECTIONS) for nu in others(mu)]
    slots += [(d, step(e, -1)) for e in range(DIRECTIONS) for d in others(e)]
    slots += [(e, step(e, -1)) for e in range(DIRECTIONS)]
    return slots


OPERAND_SLOTS = _operand_slots()
SLOT_OF = {key: slot for slot, key in enumerate(OPERAND_SLOTS)}


def smear_sites(matrices, rho):
    """Smeared links of sites from their operand links as 3x3 matrices.

    matrices has shape (..., 44, 3, 3); the result has shape (..., 4, 3, 3)."""
    matrices = np.asarray(matrices, dtype=complex)

    def link(direction, offset):
        return matrices[..., SLOT_OF[(direction, offset)], :, :]

    return np.stack(smear_links(link, rho), axis=-3)


# a whole periodic lattice, links[x, y, z, t, mu] a 3x3 matrix

def smear_lattice(links, rho):
    """One sweep of a periodic lattice of shape (L0, L1, L2, L3, 4, 3, 3)."""
    links = np.asarray(links, dtype=complex)

    def link(direction, offset):
        field = links[..., direction, :, :]
        return np.roll(field, tuple(-o for o in offset), axis=(0, 1, 2, 3))

    return np.stack(smear_links(link, rho), axis=-3)


def gauge_transform(links, g):
    """U_mu(n) -> g(n) U_mu(n) g(n + mu)^dag, g of shape (L0, L1, L2, L3, 3, 3)."""
    links = np.asarray(links, dtype=complex)
    result = np.empty_like(links)
    for mu in range(DIRECTIONS):
        ahead = np.roll(g, -1, axis=mu)
        result[..., mu, :, :] = g @ links[..., mu, :, :] @ dagger(ahead)
    return result


# stored links

def matrix_of(link):
    """3x3 matrix of a 192-bit link: rows 0 and 1 in Q1.14, row 2 = conj(row 0 x row 1)."""
    rows = np.zeros((3, 3), dtype=complex)
    for k in range(6):
        re = (link >> (32 * k)) & 0xFFFF
        im = (link >> (32 * k + 16)) & 0xFFFF
        re = re - 65536 if re & 0x8000 else re
        im = im - 65536 if im & 0x8000 else im
        rows[k // 3, k % 3] = complex(re, im) * LSB
    rows[2] = np.conj(np.cross(rows[0], rows[1]))
    return rows


def link_of(matrix):
    """192-bit link of rows 0 and 1, rounded to Q1.14 and saturated."""
    link = 0
    for k in range(6):
        value = matrix[k // 3][k % 3]
        for part, shift in ((value.real, 0), (value.imag, 16)):
            integer = int(np.clip(np.rint(part / LSB), -32768, 32767))
            link |= (integer & 0xFFFF) << (32 * k + shift)
    return link


def smear_site_links(links, rho_code):
    """The definition applied to a site's 44 stored links at a weight code: four 3x3 matrices."""
    return smear_sites(np.array([matrix_of(link) for link in links]), weight(rho_code))


# measures

def distance_lsb(fixed, exact):
    """Largest error of a real or imaginary part of rows 0 and 1, in LSB of Q1.14."""
    difference = np.asarray(fixed)[..., :2, :] - np.asarray(exact)[..., :2, :]
    return float(max(np.max(np.abs(difference.real)), np.max(np.abs(difference.imag)))) / LSB


def unitarity_lsb(matrix):
    """Largest element of U U^dag - 1, in LSB, of a matrix whose third row is rebuilt."""
    matrix = np.asarray(matrix)
    return float(np.max(np.abs(matrix @ dagger(matrix) - np.eye(3)))) / LSB


def random_su3(generator, count, spread=None):
    """count random SU(3) matrices: Haar when spread is None, else exp(i spread H), H traceless hermitian."""
    if spread is None:
        z = (generator.normal(size=(count, 3, 3)) + 1j * generator.normal(size=(count, 3, 3))) / np.sqrt(2.0)
        q, r = np.linalg.qr(z)
        diagonal = np.diagonal(r, axis1=-2, axis2=-1)
        q = q * (diagonal / np.abs(diagonal))[..., None, :]
        return q / np.linalg.det(q)[..., None, None] ** (1.0 / 3.0)
    h = generator.normal(size=(count, 3, 3)) + 1j * generator.normal(size=(count, 3, 3))
    h = 0.5 * (h + dagger(h))
    h -= np.trace(h, axis1=-2, axis2=-1)[..., None, None] / 3.0 * np.eye(3)
    return exp_i(spread * h)


# sub-lattices tiled into one periodic lattice, as model/lattice.py places them: sub-lattice g
# sits at grid position positions[g], and site address a holds coordinate (a >> 2 mu) & 3

def site_coordinates(address):
    return tuple((address >> (2 * mu)) & 3 for mu in range(DIRECTIONS))


def global_point(geometry, g, address):
    local = site_coordinates(address)
    return tuple(geometry.positions[g][mu] * geometry.extents[mu] + local[mu] for mu in range(DIRECTIONS))


def tile(geometry, field):
    """Whole-lattice array from per-sub-lattice lists of 3x3 matrices, entry address * 4 + mu."""
    shape = tuple(geometry.grid[mu] * geometry.extents[mu] for mu in range(DIRECTIONS))
    links = np.zeros(shape + (DIRECTIONS, 3, 3), dtype=complex)
    for g in range(geometry.count):
        for address in geometry.sites:
            point = global_point(geometry, g, address)
            for mu in range(DIRECTIONS):
                links[point + (mu,)] = field[g][address * DIRECTIONS + mu]
    return links


def untile(geometry, links):
    """The inverse of tile: per-sub-lattice lists of 3x3 matrices (None at unused addresses)."""
    field = [[None] * (256 * DIRECTIONS) for _ in range(geometry.count)]
    for g in range(geometry.count):
        for address in geometry.sites:
            point = global_point(geometry, g, address)
            for mu in range(DIRECTIONS):
                field[g][address * DIRECTIONS + mu] = links[point + (mu,)]
    return field
