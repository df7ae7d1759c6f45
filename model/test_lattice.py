# Lattice model checks

import filecmp
import os

import numpy as np
import pytest

import arith
import lattice
import vectors

RHO = 6554


def others(mu):
    return [d for d in range(4) if d != mu]


# Slots written out from the operand list, apart from the model's own table
def slot_plus(e, d):
    return 4 + 3 * e + others(e).index(d)


def slot_diagonal(mu, nu):
    return 16 + 3 * mu + others(mu).index(nu)


def slot_minus(e, d):
    return 28 + 3 * e + others(e).index(d)


def slot_back(e):
    return 40 + e


def dagger(a):
    return np.conj(np.swapaxes(a, -1, -2))


def exp_i(q):
    values, vectors_ = np.linalg.eigh(q)
    phases = np.exp(1j * values)
    return (vectors_ * phases[..., None, :]) @ dagger(vectors_)


def smear_from_sum(c, u):
    omega = c @ dagger(u)
    a = dagger(omega) - omega
    trace = np.trace(a, axis1=-2, axis2=-1)[..., None, None]
    q = 0.5j * a - (1j / 6) * trace * np.eye(3)
    return exp_i(q) @ u


def smear_site_double(links, rho):
    weight = rho / 65536
    result = []
    for mu in range(4):
        c = np.zeros((3, 3), complex)
        for nu in others(mu):
            c += links[slot_plus(mu, nu)] @ dagger(links[slot_plus(nu, mu)]) @ dagger(links[nu])
            c += dagger(links[slot_diagonal(mu, nu)]) @ dagger(links[slot_minus(nu, mu)]) @ links[slot_back(nu)]
        result.append(smear_from_sum(weight * c, links[mu]))
    return result


def shift(field, mu, sign):
    return np.roll(field, -sign, axis=mu)


def sweep_full_lattice(links, rho):
    weight = rho / 65536
    smeared = np.empty_like(links)
    for mu in range(4):
        c = np.zeros(links.shape[:4] + (3, 3), complex)
        for nu in others(mu):
            u_nu = links[..., nu, :, :]
            u_mu = links[..., mu, :, :]
            c += shift(u_nu, mu, 1) @ dagger(shift(u_mu, nu, 1)) @ dagger(u_nu)
            back = shift(u_nu, nu, -1)
            c += dagger(shift(back, mu, 1)) @ dagger(shift(u_mu, nu, -1)) @ back
        smeared[..., mu, :, :] = smear_from_sum(weight * c, links[..., mu, :, :])
    return smeared


def global_coordinates(geometry, g, address):
    local = lattice.site_coordinates(address)
    return tuple(geometry.positions[g][mu] * geometry.extents[mu] + local[mu] for mu in range(4))


def to_global(geometry, field):
    shape = tuple(geometry.grid[mu] * geometry.extents[mu] for mu in range(4))
    links = np.zeros(shape + (4, 3, 3), complex)
    for g in range(geometry.count):
        for address in geometry.sites:
            point = global_coordinates(geometry, g, address)
            for direction in range(4):
                links[point + (direction,)] = field[g][address * 4 + direction]
    return links


def random_su3(rng, count, roughness):
    h = rng.normal(size=(count, 3, 3)) + 1j * rng.normal(size=(count, 3, 3))
    h = 0.5 * (h + dagger(h))
    h -= np.trace(h, axis1=1, axis2=2)[:, None, None] / 3 * np.eye(3)
    return exp_i(roughness * h)


def random_matrix_field(geometry, seed, roughness=0.8):
    rng = np.random.default_rng(seed)
    field = [[None] * (lattice.SITE_ADDRESSES * 4) for _ in range(geometry.count)]
    matrices = iter(random_su3(rng, geometry.count * len(geometry.sites) * 4, roughness))
    for g in range(geometry.count):
        for address in geometry.sites:
            for direction in range(4):
                field[g][address * 4 + direction] = next(matrices)
    return field


def worst_difference(geometry, model, reference):
    worst = 0.0
    for g in range(geometry.count):
        for address in geometry.sites:
            point = global_coordinates(geometry, g, address)
            for direction in range(4):
                difference = np.max(np.abs(model[g][address * 4 + direction] - reference[point + (direction,)]))
                worst = max(worst, difference)
    return worst


def full_matrix(rows):
    rows = np.array(rows, complex)
    third = np.conj(np.cross(rows[0], rows[1]))
    return np.vstack([rows, third])


def geometry_of(name):
    case = vectors.CASES[name]
    return lattice.Lattice(case["extents"], case["grid"], case["placement"])


# Tables against the operand and neighbour definitions

def test_slot_table_follows_operand_list():
    expected = [(s, (0, 0, 0, 0)) for s in range(4)]
    for s in range(4, 16):
        e = (s - 4) // 3
        expected.append((others(e)[(s - 4) % 3], lattice.step(e, 1)))
    for s in range(16, 28):
        mu = (s - 16) // 3
        nu = others(mu)[(s - 16) % 3]
        expected.append((nu, lattice.add(lattice.step(mu, 1), lattice.step(nu, -1))))
    for s in range(28, 40):
        e = (s - 28) // 3
        expected.append((others(e)[(s - 28) % 3], lattice.step(e, -1)))
    for s in range(40, 44):
        expected.append((s - 40, lattice.step(s - 40, -1)))
    assert lattice.SLOT_LINKS == expected


def test_neighbour_numbering():
    for mu in range(4):
        assert lattice.NEIGHBOUR_OFFSETS[2 * mu] == lattice.step(mu, 1)
        assert lattice.NEIGHBOUR_OFFSETS[2 * mu + 1] == lattice.step(mu, -1)
        for k, nu in enumerate(others(mu)):
            offset = lattice.add(lattice.step(mu, 1), lattice.step(nu, -1))
            assert lattice.NEIGHBOUR_OFFSETS[8 + 3 * mu + k] == offset
    assert lattice.NEIGHBOUR_OFFSETS[14] == (-1, 0, 1, 0)


def test_site_order_and_address():
    order = lattice.site_order((2, 4, 2, 2))
    assert len(order) == 32
    assert order[:9] == [0, 1, 4, 5, 8, 9, 12, 13, 16]
    assert lattice.site_address((3, 2, 1, 0)) == 0b00011011
    assert lattice.site_coordinates(0b11100100) == (0, 1, 2, 3)


def test_link_packing():
    rows = [[0.5 + 0.25j, -1.0, 0.999j], [-2.0 - 2.0j, 1.9999, 0.0]]
    word = lattice.pack_link(rows)
    assert word & 0xFFFF == 0x2000
    assert (word >> 16) & 0xFFFF == 0x1000
    assert (word >> 32) & 0xFFFF == 0xC000
    back = lattice.unpack_link(word)
    assert back[1][0] == -2.0 - 2.0j
    assert abs(back[1][1] - 1.9999) < 2 ** -14


def test_owner_tables_follow_neighbours():
    geometry = geometry_of("multi_2222")
    for p in range(lattice.PARTITIONS):
        table = geometry.owner_table(p)
        for i in range(lattice.NEIGHBOURS):
            owner = (table >> (3 * i)) & 7
            g = geometry.neighbours[p][i]
            assert owner == (g if g < lattice.PARTITIONS else lattice.FABRIC)


def test_span_case_reaches_every_owner_kind():
    geometry = geometry_of("span_2222")
    for i in range(lattice.NEIGHBOURS):
        kinds = {geometry.neighbours[p][i] < lattice.PARTITIONS for p in range(lattice.PARTITIONS)}
        assert kinds == {True, False}, f"neighbour {i} lacks a partition or a fabric owner"
    for p in range(lattice.PARTITIONS):
        faces = {geometry.neighbours[p][i] < lattice.PARTITIONS for i in range(8)}
        diagonals = {geometry.neighbours[p][i] < lattice.PARTITIONS for i in range(8, 20)}
        assert faces == {True, False} and diagonals == {True, False}


# Gathering against the whole lattice in double precision

@pytest.mark.parametrize("name", list(vectors.CASES))
def test_sweep_matches_full_lattice(name):
    geometry = geometry_of(name)
    field = random_matrix_field(geometry, seed=len(name))
    model = geometry.sweep(field, RHO, smear=smear_site_double)
    reference = sweep_full_lattice(to_global(geometry, field), RHO)
    worst = worst_difference(geometry, model, reference)
    print(f"{name}: worst element difference {worst:.2e}")
    assert worst < 1e-12


def test_comparison_catches_wrong_diagonal_owner():
    geometry = geometry_of("span_2222")
    field = random_matrix_field(geometry, seed=9)
    reference = sweep_full_lattice(to_global(geometry, field), RHO)

    # Swap two edge-diagonal neighbours of partition 0
    geometry.neighbours[0][8], geometry.neighbours[0][11] = geometry.neighbours[0][11], geometry.neighbours[0][8]
    model = geometry.sweep(field, RHO, smear=smear_site_double)
    worst = worst_difference(geometry, model, reference)
    print(f"wrong diagonal owner: worst element difference {worst:.2e}")
    assert worst > 1e-3


# Fixed-point sweep against double precision

@pytest.mark.parametrize("name", ["small_2222", "mixed_2424"])
def test_fixed_point_sweep_tracks_double(name):
    geometry, field = vectors.build(name)
    smeared = geometry.sweep(field, vectors.CASES[name]["weight"], smear=arith.smear_site)

    matrices = [[full_matrix(lattice.unpack_link(link)) for link in links] for links in field]
    reference = sweep_full_lattice(to_global(geometry, matrices), vectors.CASES[name]["weight"])
    model = [[full_matrix(lattice.unpack_link(link)) for link in links] for links in smeared]
    worst = worst_difference(geometry, model, reference)
    print(f"{name}: fixed point against double, worst element difference {worst:.2e}")
    assert worst < 1e-3


# Committed vectors

def test_small_case_matches_committed(tmp_path):
    vectors.write_case("small_2222", str(tmp_path), jobs=1)
    committed = os.path.join(vectors.CASES_DIR, "small_2222")
    for file_name in sorted(os.listdir(tmp_path / "small_2222")):
        assert filecmp.cmp(os.path.join(committed, file_name), tmp_path / "small_2222" / file_name, shallow=False), file_name
