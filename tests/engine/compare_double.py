#!/usr/bin/env python3
"""Engine accuracy against the definition"""

import argparse
import multiprocessing
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402
import definition  # noqa: E402
import lattice  # noqa: E402
import vectors  # noqa: E402

# fields of the site measurement: name and spread (None is Haar-random SU(3), "aligned" is the
# stress field below)
SITE_FIELDS = [("exp(0.05 iH)", 0.05), ("exp(0.3 iH)", 0.3), ("exp(0.8 iH)", 0.8), ("random SU(3)", None),
               ("six equal plaquettes", "aligned")]
SITE_WEIGHTS = [0x0CCD, 0x2000, 0x4000]
CHUNK = 250
# weights of the random-field lattice sweeps
LATTICE_WEIGHTS = [0x2000, 0x4000]


def measure_links(fixed_links, exact):
    """Distance and unitarity of each smeared link against the definition's matrices."""
    distance = []
    unitarity = []
    for link, reference in zip(fixed_links, exact):
        matrix = definition.matrix_of(link)
        distance.append(definition.distance_lsb(matrix, reference))
        unitarity.append(definition.unitarity_lsb(matrix))
    return distance, unitarity


def aligned_site(generator):
    """44 links of a site whose six plaquettes at U_mu(n) all equal one random SU(3) matrix P, for a
    random mu, seen through a random gauge transformation, so that Omega = 6 rho P and Q is as
    large as SU(3) plaquettes make it. The other three directions get what the links give them."""
    zero = (0, 0, 0, 0)
    mu = int(generator.integers(0, 4))
    w = definition.random_su3(generator, 1)[0]
    plaquette = definition.random_su3(generator, 1)[0]
    links = {}
    for direction, offset in definition.OPERAND_SLOTS:
        links[(direction, offset)] = np.eye(3, dtype=complex)
    links[(mu, zero)] = w
    for nu in definition.others(mu):
        links[(mu, definition.step(nu))] = plaquette @ w
        links[(mu, definition.step(nu, -1))] = plaquette @ w
    # a random gauge transformation g(x) at every point that the operand links touch
    points = {}

    def gauge(point):
        if point not in points:
            points[point] = definition.random_su3(generator, 1)[0]
        return points[point]

    result = []
    for direction, offset in definition.OPERAND_SLOTS:
        end = definition.add(offset, definition.step(direction))
        result.append(gauge(offset) @ links[(direction, offset)] @ definition.dagger(gauge(end)))
    return np.array(result)


def site_chunk(task):
    """One chunk of random sites; the generator depends on the seed, the case and the chunk only."""
    seed, field_index, weight_index, chunk, count = task
    spread = SITE_FIELDS[field_index][1]
    rho = SITE_WEIGHTS[weight_index]
    generator = np.random.default_rng([seed, field_index, weight_index, chunk])
    if spread == "aligned":
        matrices = np.concatenate([aligned_site(generator) for _ in range(count)])
    else:
        matrices = definition.random_su3(generator, count * arith.SITE_LINKS, spread)
    links = [definition.link_of(m) for m in matrices]
    stored = np.array([definition.matrix_of(link) for link in links]).reshape(count, arith.SITE_LINKS, 3, 3)
    exact = definition.smear_sites(stored, definition.weight(rho))
    q = np.stack(definition.q_of_links(lambda d, o: stored[:, definition.SLOT_OF[(d, o)]], definition.weight(rho)), 1)
    largest_q = float(np.max(np.abs(np.linalg.eigvalsh(q))))
    distance = []
    unitarity = []
    for s in range(count):
        fixed = arith.smear_site(links[arith.SITE_LINKS * s:arith.SITE_LINKS * (s + 1)], rho)
        d, u = measure_links(fixed, exact[s])
        distance += d
        unitarity += u
    return field_index, weight_index, distance, unitarity, largest_q


def summary(distance, unitarity):
    distance = np.asarray(distance)
    unitarity = np.asarray(unitarity)
    return {"links": distance.size, "distance": distance.max(), "d999": np.percentile(distance, 99.9),
            "over4": int(np.sum(distance > 4.0)), "unitarity": unitarity.max(), "u999": np.percentile(unitarity, 99.9),
            "over9": int(np.sum(unitarity > 9.0))}


def measure_sites(sites, seed, jobs, fields, weights):
    tasks = []
    for f in fields:
        for w in weights:
            for chunk, start in enumerate(range(0, sites, CHUNK)):
                tasks.append((seed, f, w, chunk, min(CHUNK, sites - start)))
    collected = {}
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for f, w, distance, unitarity, largest_q in pool.imap_unordered(site_chunk, tasks):
            entry = collected.setdefault((f, w), ([], [], [0.0]))
            entry[0].extend(distance)
            entry[1].extend(unitarity)
            entry[2][0] = max(entry[2][0], largest_q)
    rows = []
    for f in fields:
        for w in weights:
            name = SITE_FIELDS[f][0]
            rho = SITE_WEIGHTS[w]
            distance, unitarity, largest_q = collected[(f, w)]
            rows.append(dict(field=name, rho=rho, count=sites, q=largest_q[0], **summary(distance, unitarity)))
    return rows


def read_field(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    return [words[g * lattice.SITE_ADDRESSES * 4:(g + 1) * lattice.SITE_ADDRESSES * 4]
            for g in range(len(words) // (lattice.SITE_ADDRESSES * 4))]


def lattice_sweep(geometry, before, after, rho):
    """Compare one sweep of the model (after) with the definition applied to before."""
    matrices = [[definition.matrix_of(link) if link else None for link in links] for links in before]
    stored = definition.tile(geometry, matrices)
    exact = definition.untile(geometry, definition.smear_lattice(stored, definition.weight(rho)))
    distance = []
    unitarity = []
    for g in range(geometry.count):
        for address in geometry.sites:
            entries = [address * 4 + mu for mu in range(4)]
            d, u = measure_links([after[g][e] for e in entries], [exact[g][e] for e in entries])
            distance += d
            unitarity += u
    return distance, unitarity


def random_lattice_field(geometry, generator):
    field = geometry.empty_field()
    matrices = iter(definition.random_su3(generator, geometry.count * len(geometry.sites) * 4))
    for g in range(geometry.count):
        for address in geometry.sites:
            for mu in range(4):
                field[g][address * 4 + mu] = definition.link_of(next(matrices))
    return field


def measure_lattices(seed, jobs, committed_only=False):
    rows = []
    for name, case in vectors.CASES.items():
        geometry = lattice.Lattice(case["extents"], case["grid"], case["placement"])
        folder = os.path.join(vectors.CASES_DIR, name)
        fields = [read_field(os.path.join(folder, f"field_{k}.hex")) for k in range(case["sweeps"] + 1)]
        sites = geometry.count * len(geometry.sites)
        for k in range(case["sweeps"]):
            distance, unitarity = lattice_sweep(geometry, fields[k], fields[k + 1], case["weight"])
            rows.append(dict(field=f"{name} committed, sweep {k + 1}", rho=case["weight"], count=sites,
                             **summary(distance, unitarity)))
        print(f"  {name}: committed sweeps done", file=sys.stderr, flush=True)
        if committed_only:
            continue
        for rho in LATTICE_WEIGHTS:
            generator = np.random.default_rng([seed, len(rows), rho])
            field = random_lattice_field(geometry, generator)
            smeared = geometry.sweep(field, rho, smear=arith.smear_site, jobs=jobs)
            distance, unitarity = lattice_sweep(geometry, field, smeared, rho)
            rows.append(dict(field=f"{name} random SU(3)", rho=rho, count=sites, **summary(distance, unitarity)))
            print(f"  {name}: random field at {rho:#06x} done", file=sys.stderr, flush=True)
    return rows


def print_table(title, rows, sites_column):
    print(title)
    print(f"{'field':34s} {'rho':>6s} {sites_column:>7s} {'links':>7s} {'max|Q|':>7s} {'dist max':>9s} {'99.9%':>6s} "
          f"{'>4':>4s} {'unit max':>9s} {'99.9%':>6s} {'>9':>4s}")
    for row in rows:
        q = f"{row['q']:7.3f}" if "q" in row else f"{'-':>7s}"
        print(f"{row['field']:34s} {row['rho'] / 65536:6.3f} {row['count']:7d} {row['links']:7d} {q} "
              f"{row['distance']:9.3f} {row['d999']:6.2f} {row['over4']:4d} {row['unitarity']:9.3f} {row['u999']:6.2f} "
              f"{row['over9']:4d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sites", type=int, default=200, help="random sites for each field and weight")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--fields", default=",".join(str(f) for f in range(len(SITE_FIELDS))),
                        help="site fields by number: " + ", ".join(f"{f} {name}" for f, (name, _) in enumerate(SITE_FIELDS)))
    parser.add_argument("--weights", default=",".join(str(w) for w in range(len(SITE_WEIGHTS))),
                        help="site weights by number: " + ", ".join(f"{w} {rho:#06x}" for w, rho in enumerate(SITE_WEIGHTS)))
    parser.add_argument("--no-lattices", action="store_true", help="measure random sites only")
    parser.add_argument("--no-sites", action="store_true", help="measure lattices only")
    arguments = parser.parse_args()
    started = time.time()
    worst = {"distance": 0.0, "unitarity": 0.0}
    print(f"seed {arguments.seed}, {arguments.sites} sites for each field and weight, {arguments.jobs} jobs")
    if not arguments.no_sites:
        fields = [int(f) for f in arguments.fields.split(",")]
        weights = [int(w) for w in arguments.weights.split(",")]
        rows = measure_sites(arguments.sites, arguments.seed, arguments.jobs, fields, weights)
        print_table("random sites, 44 independent links each", rows, "sites")
        for key in worst:
            worst[key] = max([worst[key]] + [row[key] for row in rows])
    if not arguments.no_lattices:
        rows = measure_lattices(arguments.seed, arguments.jobs)
        print_table("whole lattices, one sweep at a time", rows, "sites")
        for key in worst:
            worst[key] = max([worst[key]] + [row[key] for row in rows])
    print(f"worst distance from the definition: {worst['distance']:.3f} LSB")
    print(f"worst unitarity error: {worst['unitarity']:.3f} LSB")
    print(f"took {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
