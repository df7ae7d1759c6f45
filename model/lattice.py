# Lattice reference model

import itertools
import multiprocessing

DIRECTIONS = 4
NEIGHBOURS = 20
PARTITIONS = 6
FABRIC = 6
SITE_ADDRESSES = 256
SITE_LINKS = 44
ELEMENT_BITS = 16
FRACTION_BITS = 14


def other_directions(mu):
    return [d for d in range(DIRECTIONS) if d != mu]


def step(mu, sign):
    vector = [0] * DIRECTIONS
    vector[mu] = sign
    return tuple(vector)


def add(a, b):
    return tuple(x + y for x, y in zip(a, b))


# Neighbour sub-lattices: eight faces, then twelve edge-diagonals (+mu, -nu)
def _neighbour_offsets():
    offsets = []
    for mu in range(DIRECTIONS):
        offsets.append(step(mu, 1))
        offsets.append(step(mu, -1))
    for mu in range(DIRECTIONS):
        for nu in other_directions(mu):
            offsets.append(add(step(mu, 1), step(nu, -1)))
    return offsets


NEIGHBOUR_OFFSETS = _neighbour_offsets()
NEIGHBOUR_INDEX = {offset: i for i, offset in enumerate(NEIGHBOUR_OFFSETS)}


# Operand slots of one site: (direction, offset from the site)
def _slot_links():
    slots = [(d, (0, 0, 0, 0)) for d in range(DIRECTIONS)]
    for e in range(DIRECTIONS):
        for d in other_directions(e):
            slots.append((d, step(e, 1)))
    for mu in range(DIRECTIONS):
        for nu in other_directions(mu):
            slots.append((nu, add(step(mu, 1), step(nu, -1))))
    for e in range(DIRECTIONS):
        for d in other_directions(e):
            slots.append((d, step(e, -1)))
    for e in range(DIRECTIONS):
        slots.append((e, step(e, -1)))
    return slots


SLOT_LINKS = _slot_links()


def site_address(coordinates):
    return sum(c << (2 * mu) for mu, c in enumerate(coordinates))


def site_coordinates(address):
    return tuple((address >> (2 * mu)) & 3 for mu in range(DIRECTIONS))


def site_order(extents):
    # x runs fastest
    ranges = [range(n) for n in reversed(extents)]
    return [site_address(tuple(reversed(c))) for c in itertools.product(*ranges)]


def extent_bits(extents):
    return sum(1 << mu for mu, n in enumerate(extents) if n == 4)


def locate(extents, coordinates, offset):
    crossing = [0] * DIRECTIONS
    target = []
    for mu in range(DIRECTIONS):
        c = coordinates[mu] + offset[mu]
        if c >= extents[mu]:
            crossing[mu] = 1
        elif c < 0:
            crossing[mu] = -1
        target.append(c % extents[mu])
    crossing = tuple(crossing)
    neighbour = NEIGHBOUR_INDEX[crossing] if any(crossing) else None
    return neighbour, site_address(target)


# Link packing: rows 0 and 1, element k = 3 * row + column
def to_fixed(value):
    integer = int(round(value * (1 << FRACTION_BITS)))
    return max(-(1 << (ELEMENT_BITS - 1)), min((1 << (ELEMENT_BITS - 1)) - 1, integer))


def pack_link(rows):
    word = 0
    for k in range(6):
        element = rows[k // 3][k % 3]
        real = to_fixed(element.real) & 0xFFFF
        imaginary = to_fixed(element.imag) & 0xFFFF
        word |= (real | (imaginary << 16)) << (32 * k)
    return word


def signed16(value):
    return value - (1 << 16) if value & 0x8000 else value


def unpack_link(word):
    scale = 1.0 / (1 << FRACTION_BITS)
    rows = [[0j] * 3 for _ in range(2)]
    for k in range(6):
        part = (word >> (32 * k)) & 0xFFFFFFFF
        real = signed16(part & 0xFFFF) * scale
        imaginary = signed16(part >> 16) * scale
        rows[k // 3][k % 3] = complex(real, imaginary)
    return rows


class Lattice:
    """Periodic grid of sub-lattices; partitions are g = 0..5, the fabric holds the rest."""

    def __init__(self, extents, grid, placement):
        if len(placement) != PARTITIONS:
            raise ValueError("six partition positions are needed")
        for n in extents:
            if n not in (2, 4):
                raise ValueError("extents must be 2 or 4")
        self.extents = tuple(extents)
        self.grid = tuple(grid)

        # Place partitions first, fabric-held sub-lattices after them
        positions = [tuple(p) for p in placement]
        ranges = [range(n) for n in reversed(grid)]
        for reversed_position in itertools.product(*ranges):
            position = tuple(reversed(reversed_position))
            if position not in positions:
                positions.append(position)
        if len(set(positions)) != len(positions):
            raise ValueError("two partitions share a grid position")
        self.positions = positions
        index = {p: g for g, p in enumerate(positions)}

        # Map every sub-lattice's 20 neighbours
        self.neighbours = []
        for position in positions:
            row = []
            for offset in NEIGHBOUR_OFFSETS:
                moved = tuple((position[mu] + offset[mu]) % grid[mu] for mu in range(DIRECTIONS))
                row.append(index[moved])
            self.neighbours.append(row)

        self.sites = site_order(self.extents)
        self._plans = {address: self._gather_plan(address) for address in self.sites}

    @property
    def count(self):
        return len(self.positions)

    def owner_table(self, partition):
        table = 0
        for i, g in enumerate(self.neighbours[partition]):
            table |= min(g, FABRIC) << (3 * i)
        return table

    def _gather_plan(self, address):
        coordinates = site_coordinates(address)
        plan = []
        for direction, offset in SLOT_LINKS:
            neighbour, target = locate(self.extents, coordinates, offset)
            plan.append((neighbour, target * DIRECTIONS + direction))
        return plan

    def gather(self, field, g, address):
        links = []
        for neighbour, entry in self._plans[address]:
            source = g if neighbour is None else self.neighbours[g][neighbour]
            links.append(field[source][entry])
        return links

    def empty_field(self):
        return [[0] * (SITE_ADDRESSES * DIRECTIONS) for _ in range(self.count)]

    def sweep(self, field, rho, smear=None, jobs=1):
        global _work
        if smear is None:
            import arith
            smear = arith.smear_site
        tasks = [(g, address) for g in range(self.count) for address in self.sites]

        # Forked workers inherit the lattice and field through _work
        _work = (self, field, rho, smear)
        if jobs > 1:
            with multiprocessing.get_context("fork").Pool(jobs) as pool:
                results = pool.map(_smear_task, tasks, chunksize=16)
        else:
            results = [_smear_task(task) for task in tasks]
        _work = None

        smeared = self.empty_field()
        for (g, address), links in zip(tasks, results):
            for direction in range(DIRECTIONS):
                smeared[g][address * DIRECTIONS + direction] = links[direction]
        return smeared

    def run(self, field, rho, sweeps, smear=None, jobs=1, progress=None):
        fields = [field]
        for number in range(sweeps):
            fields.append(self.sweep(fields[-1], rho, smear, jobs))
            if progress:
                progress(number + 1)
        return fields


_work = None


def _smear_task(task):
    lattice, field, rho, smear = _work
    g, address = task
    return smear(lattice.gather(field, g, address), rho)
