"""Random operand links for the engine tests"""

import numpy as np


def random_su3(generator, spread):
    """exp(i spread H) for a random traceless hermitian H, or a Haar-like matrix when spread is None."""
    if spread is None:
        z = (generator.normal(size=(3, 3)) + 1j * generator.normal(size=(3, 3))) / np.sqrt(2.0)
        q, r = np.linalg.qr(z)
        q = q @ np.diag(np.diag(r) / np.abs(np.diag(r)))
        return q / np.linalg.det(q) ** (1.0 / 3.0)
    h = generator.normal(size=(3, 3)) + 1j * generator.normal(size=(3, 3))
    h = (h + h.conj().T) / 2.0
    h -= np.trace(h) / 3.0 * np.eye(3)
    values, vectors = np.linalg.eigh(h)
    return vectors @ np.diag(np.exp(1j * spread * values)) @ vectors.conj().T


def quantize(matrix):
    """Pack rows 0 and 1 into a 192-bit link, Q1.14 with rounding and saturation."""
    link = 0
    for k in range(6):
        value = matrix[k // 3, k % 3]
        for part, shift in ((value.real, 0), (value.imag, 16)):
            integer = int(np.clip(np.rint(part * 16384.0), -32768, 32767))
            link |= (integer & 0xFFFF) << (32 * k + shift)
    return link


def dequantize(link):
    rows = np.zeros((3, 3), dtype=complex)
    for k in range(6):
        re = (link >> (32 * k)) & 0xFFFF
        im = (link >> (32 * k + 16)) & 0xFFFF
        re = re - 65536 if re & 0x8000 else re
        im = im - 65536 if im & 0x8000 else im
        rows[k // 3, k % 3] = complex(re, im) / 16384.0
    rows[2] = np.conj(np.cross(rows[0], rows[1]))
    return rows


def random_site(generator, spread):
    return [quantize(random_su3(generator, spread)) for _ in range(44)]
