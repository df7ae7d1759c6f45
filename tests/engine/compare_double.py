#!/usr/bin/env python3
"""Fixed-point engine against double precision"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import arith  # noqa: E402
import fields  # noqa: E402


def exact_site(links, rho):
    """Rows 0 and 1 of exp(iQ) U in double precision from the same stored links."""
    matrices = [fields.dequantize(link) for link in links]
    weight = min(rho, arith.RHO_MAX) / 65536.0
    results = []
    for mu in range(4):
        total = np.zeros((3, 3), dtype=complex)
        for nu in arith.others(mu):
            forward = matrices[arith.slot_forward(mu, nu)]
            upper = matrices[arith.slot_forward(nu, mu)]
            total += forward @ upper.conj().T @ matrices[nu].conj().T
            diagonal = matrices[arith.slot_diagonal(mu, nu)]
            lower = matrices[arith.slot_backward(nu, mu)]
            total += diagonal.conj().T @ lower.conj().T @ matrices[arith.slot_back_self(nu)]
        omega = weight * total @ matrices[mu].conj().T
        difference = omega.conj().T - omega
        q = 0.5j * difference - 1j / 6.0 * np.trace(difference) * np.eye(3)
        values, vectors = np.linalg.eigh(q)
        exponential = vectors @ np.diag(np.exp(1j * values)) @ vectors.conj().T
        results.append((exponential @ matrices[mu], np.max(np.abs(values))))
    return results


def measure(generator, spread, rho, sites):
    distance = 0.0
    unitarity = 0.0
    largest_q = 0.0
    for _ in range(sites):
        links = fields.random_site(generator, spread)
        fixed = arith.smear_site(links, rho)
        for (exact, q_norm), link in zip(exact_site(links, rho), fixed):
            smeared = fields.dequantize(link)
            distance = max(distance, np.max(np.abs(smeared[:2] - exact[:2])))
            unitarity = max(unitarity, np.max(np.abs(smeared @ smeared.conj().T - np.eye(3))))
            largest_q = max(largest_q, q_norm)
    return distance, unitarity, largest_q


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = np.random.default_rng(arguments.seed)
    lsb = 2.0 ** -14
    print("field      rho     sites  max|Q|  distance (LSB)  unitarity (LSB)")
    worst = 0.0
    for name, spread in (("near 0.05", 0.05), ("near 0.3", 0.3), ("rough", None)):
        for rho in (0x0CCD, 0x2000, 0x4000):
            distance, unitarity, largest_q = measure(generator, spread, rho, arguments.sites)
            worst = max(worst, distance / lsb)
            print(f"{name:10s} {rho / 65536:.3f}  {arguments.sites:5d}  {largest_q:6.3f}  "
                  f"{distance / lsb:14.2f}  {unitarity / lsb:15.2f}", flush=True)
    print(f"worst distance from exact exp(iQ)U: {worst:.2f} LSB of Q1.14")


if __name__ == "__main__":
    main()
