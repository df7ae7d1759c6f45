# Lattice model checks

import filecmp
import os

import numpy as np
import pytest

import arith
import definition
import lattice
import vectors

RHO = 6554


def others(mu):
    return [d for d in range(4) if d != mu]


def smear_site_double(links, rho):
    """The definition on a site's 44 operand links as matrices, for the sweep of model/lattice.py."""
    return list(definition.smear_sites(np.array(links), definition.weight(rho)))


def sweep_full_lattice(links, rho):
    return definition.smear_lattice(links, definition.weight(rho))


def to_global(geometry, field):
    return definition.tile(geometry, field)


def random_matrix_field(geometry, seed, spread=0.8):
    rng = np.random.default_rng(seed)
    field = [[None] * (lattice.SITE_ADDRESSES * 4) for _ in range(geometry.count)]
    matrices = iter(definition.random_su3(rng, geometry.count * len(geometry.sites) * 4, spread))
    for g in range(geometry.count):
        for address in geometry.sites:
            for direction in range(4):
                field[g][address * 4 + direction] = next(matrices)
    return field


def worst_difference(geometry, model, reference):
    worst = 0.0
    for g in range(geometry.count):
        for address in geometry.sites:
            point = definition.global_point(geometry, g, address)
            for direction in range(4):
                difference = np.max(np.abs(model[g][address * 4 + direction] - reference[point + (direction,)]))
                worst = max(worst, difference)
    return worst


def stored_field(geometry, matrices):
    """Links in Q1.14 of a whole-lattice array of matrices, per sub-lattice."""
    field = geometry.empty_field()
    for g, links in enumerate(definition.untile(geometry, matrices)):
        for entry, matrix in enumerate(links):
            if matrix is not None:
                field[g][entry] = definition.link_of(matrix)
    return field


def field_matrices(geometry, field):
    """Whole-lattice array of the stored links' matrices, row 2 rebuilt."""
    return definition.tile(geometry, [[definition.matrix_of(link) for link in links] for links in field])


def lattice_shape(geometry):
    return tuple(geometry.grid[mu] * geometry.extents[mu] for mu in range(4))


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


# The reference itself: the definition in double precision

A_PHASES = (0.3, 0.5, -0.8)
A_LINK = 0x00000000_1eaf382a_00000000_00000000_00000000_12ea3d24


def test_reference_slots_follow_operand_list():
    assert definition.OPERAND_SLOTS == lattice.SLOT_LINKS


def test_reference_exponential_matches_series():
    rng = np.random.default_rng(21)
    h = rng.normal(size=(5, 3, 3)) + 1j * rng.normal(size=(5, 3, 3))
    q = 0.5 * (h + definition.dagger(h))
    series = np.broadcast_to(np.eye(3, dtype=complex), q.shape).copy()
    term = series.copy()
    for order in range(1, 60):
        term = term @ (1j * q) / order
        series = series + term
    assert np.max(np.abs(definition.exp_i(q) - series)) < 1e-12


def test_reference_omega_is_a_sum_of_plaquettes():
    """tr Omega_mu(n) = rho sum over nu of conj tr P_mu,nu(n) + tr P_mu,nu(n - nu), with the
    plaquette P_mu,nu(n) = U_mu(n) U_nu(n+mu) U_mu^dag(n+nu) U_nu^dag(n) written out here."""
    rng = np.random.default_rng(5)
    shape = (2, 3, 2, 4)
    links = definition.random_su3(rng, int(np.prod(shape)) * 4).reshape(shape + (4, 3, 3))
    rho = 0.2

    def at(mu, offset):
        return np.roll(links[..., mu, :, :], tuple(-o for o in offset), axis=(0, 1, 2, 3))

    def trace(m):
        return np.trace(m, axis1=-2, axis2=-1)

    zero = (0, 0, 0, 0)
    for mu in range(4):
        omega = rho * definition.staple_sum(at, mu) @ definition.dagger(at(mu, zero))
        expected = 0
        for nu in definition.others(mu):
            plaquette = trace(at(mu, zero) @ at(nu, definition.step(mu)) @ definition.dagger(at(mu, definition.step(nu)))
                              @ definition.dagger(at(nu, zero)))
            expected = expected + rho * (np.conj(plaquette) + np.roll(plaquette, 1, axis=nu))
        assert np.max(np.abs(trace(omega) - expected)) < 1e-12


def test_reference_is_gauge_covariant():
    rng = np.random.default_rng(17)
    shape = (3, 2, 4, 2)
    links = definition.random_su3(rng, int(np.prod(shape)) * 4).reshape(shape + (4, 3, 3))
    g = definition.random_su3(rng, int(np.prod(shape))).reshape(shape + (3, 3))
    for rho in (0.05, 0.25):
        smeared = definition.smear_lattice(links, rho)
        transformed = definition.smear_lattice(definition.gauge_transform(links, g), rho)
        assert np.max(np.abs(transformed - definition.gauge_transform(smeared, g))) < 1e-12
        # and the smeared links stay in SU(3)
        assert np.max(np.abs(smeared @ definition.dagger(smeared) - np.eye(3))) < 1e-12
        assert np.max(np.abs(np.linalg.det(smeared) - 1.0)) < 1e-12


def test_reference_keeps_constant_fields():
    rng = np.random.default_rng(8)
    constants = [np.diag(np.exp(1j * np.array(A_PHASES)))] + list(definition.random_su3(rng, 3))
    for value in constants:
        links = np.broadcast_to(value, (2, 2, 2, 2, 4, 3, 3))
        for rho in (0.1, 0.25):
            assert np.max(np.abs(definition.smear_lattice(links, rho) - links)) < 1e-12


# The fixed-point model against the definition, within the bound of doc/engine.rst (Accuracy)

DISTANCE = definition.DISTANCE_BOUND_LSB
UNITARITY = definition.UNITARITY_BOUND_LSB


def test_constant_field_a_comes_back_unchanged():
    a = np.diag(np.exp(1j * np.array(A_PHASES)))
    assert definition.link_of(a) == A_LINK
    for rho in (0x0CCD, 0x2000, 0x4000, 0x6000):
        assert arith.smear_site([A_LINK] * 44, rho) == [A_LINK] * 4, f"rho {rho:#06x}"

    # the same on a tiled lattice: every link of every sub-lattice, partition or fabric, is A
    geometry = geometry_of("span_2222")
    field = geometry.empty_field()
    for g in range(geometry.count):
        for address in geometry.sites:
            for direction in range(4):
                field[g][address * 4 + direction] = A_LINK
    smeared = geometry.sweep(field, 0x4000, smear=arith.smear_site)
    assert smeared == field


def test_constant_fields_come_back_within_the_bound():
    rng = np.random.default_rng(31)
    values = list(definition.random_su3(rng, 3)) + list(definition.random_su3(rng, 2, 0.3))
    values.append(np.array([[0, 1, 0], [0, 0, 1], [1, 0, 0]], dtype=complex))
    for value in values:
        link = definition.link_of(value)
        stored = definition.matrix_of(link)
        for rho in (0x2000, 0x4000):
            exact = definition.smear_site_links([link] * 44, rho)
            for smeared in arith.smear_site([link] * 44, rho):
                matrix = definition.matrix_of(smeared)
                assert definition.distance_lsb(matrix, stored) <= DISTANCE
                assert definition.distance_lsb(matrix, exact[0]) <= DISTANCE
                assert definition.unitarity_lsb(matrix) <= UNITARITY


@pytest.mark.parametrize("spread", [0.05, 0.3, None], ids=["near_unity", "spread_0.3", "random"])
def test_random_sites_within_the_bound(spread):
    rng = np.random.default_rng(1000 + (0 if spread is None else int(spread * 100)))
    distance = 0.0
    unitarity = 0.0
    for rho in (0x0CCD, 0x2000, 0x4000):
        matrices = definition.random_su3(rng, 60 * 44, spread)
        links = [definition.link_of(m) for m in matrices]
        stored = np.array([definition.matrix_of(link) for link in links]).reshape(60, 44, 3, 3)
        exact = definition.smear_sites(stored, definition.weight(rho))
        for s in range(60):
            for d, smeared in enumerate(arith.smear_site(links[44 * s:44 * (s + 1)], rho)):
                matrix = definition.matrix_of(smeared)
                distance = max(distance, definition.distance_lsb(matrix, exact[s, d]))
                unitarity = max(unitarity, definition.unitarity_lsb(matrix))
    print(f"spread {spread}: distance {distance:.2f} LSB, unitarity {unitarity:.2f} LSB")
    assert distance <= DISTANCE
    assert unitarity <= UNITARITY


@pytest.mark.parametrize("name", ["small_2222", "mixed_2424"])
def test_fixed_point_sweep_tracks_definition(name):
    geometry, field = vectors.build(name)
    rho = vectors.CASES[name]["weight"]
    smeared = geometry.sweep(field, rho, smear=arith.smear_site)
    reference = definition.smear_lattice(field_matrices(geometry, field), definition.weight(rho))
    model = field_matrices(geometry, smeared)
    distance = definition.distance_lsb(model, reference)
    print(f"{name}: fixed point against the definition, {distance:.2f} LSB")
    assert distance <= DISTANCE


@pytest.mark.parametrize("name,rho", [("small_2222", 0x4000), ("multi_2222", 0x4000), ("slab_4222", 0x2000)])
def test_random_su3_lattice_within_the_bound(name, rho):
    geometry = geometry_of(name)
    rng = np.random.default_rng(len(name) + rho)
    shape = lattice_shape(geometry)
    field = stored_field(geometry, definition.random_su3(rng, int(np.prod(shape)) * 4).reshape(shape + (4, 3, 3)))
    model = field_matrices(geometry, geometry.sweep(field, rho, smear=arith.smear_site))
    reference = definition.smear_lattice(field_matrices(geometry, field), definition.weight(rho))
    distance = definition.distance_lsb(model, reference)
    unitarity = max(definition.unitarity_lsb(m) for m in model.reshape(-1, 3, 3))
    print(f"{name} at {rho:#06x}: distance {distance:.2f} LSB, unitarity {unitarity:.2f} LSB")
    assert distance <= DISTANCE
    assert unitarity <= UNITARITY


def test_fixed_point_model_is_gauge_covariant():
    geometry = geometry_of("small_2222")
    rng = np.random.default_rng(44)
    shape = lattice_shape(geometry)
    links = definition.random_su3(rng, int(np.prod(shape)) * 4).reshape(shape + (4, 3, 3))
    g = definition.random_su3(rng, int(np.prod(shape))).reshape(shape + (3, 3))
    for rho in (0x2000, 0x4000):
        plain = stored_field(geometry, links)
        moved = stored_field(geometry, definition.gauge_transform(links, g))
        model_plain = field_matrices(geometry, geometry.sweep(plain, rho, smear=arith.smear_site))
        model_moved = field_matrices(geometry, geometry.sweep(moved, rho, smear=arith.smear_site))

        # smeared(transformed) against transformed(smeared) of the definition, on the stored links,
        # which differ from each other by the rounding of the transformed links to Q1.14
        reference = definition.smear_lattice(field_matrices(geometry, moved), definition.weight(rho))
        assert np.max(np.abs(reference - definition.gauge_transform(
            definition.smear_lattice(field_matrices(geometry, plain), definition.weight(rho)), g))) < 4 * definition.LSB
        assert definition.distance_lsb(model_moved, reference) <= DISTANCE

        # and of the model itself: two results each within the bound, from inputs rounded apart
        covariance = definition.distance_lsb(model_moved, definition.gauge_transform(model_plain, g))
        print(f"rho {rho:#06x}: model(g U) against g model(U): {covariance:.2f} LSB")
        assert covariance <= 2 * DISTANCE + 2


def test_staple_sums_need_nineteen_bits():
    """Six staples of 16-bit parts reach beyond the 18-bit range and stay within 19 bits."""
    for part in (0x7FFF, 0x8000):
        link = int(f"{part:04x}" * 12, 16)
        sums, _ = arith.staple_sums([link] * 44)
        values = [value for d in range(4) for row in sums[d] for element in row for value in element]
        assert max(abs(value) for value in values) > (1 << 17) - 1
        assert all(-(1 << 18) <= value < (1 << 18) for value in values)


# Committed vectors

def test_small_case_matches_committed(tmp_path):
    vectors.write_case("small_2222", str(tmp_path), jobs=1)
    committed = os.path.join(vectors.CASES_DIR, "small_2222")
    for file_name in sorted(os.listdir(tmp_path / "small_2222")):
        assert filecmp.cmp(os.path.join(committed, file_name), tmp_path / "small_2222" / file_name, shallow=False), file_name
