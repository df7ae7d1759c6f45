"""Random operand links for the engine tests"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import definition  # noqa: E402


def random_su3(generator, spread):
    """exp(i spread H) for a random traceless hermitian H, or a Haar-like matrix when spread is None."""
    return definition.random_su3(generator, 1, spread)[0]


def quantize(matrix):
    """Pack rows 0 and 1 into a 192-bit link, Q1.14 with rounding and saturation."""
    return definition.link_of(matrix)


def dequantize(link):
    """3x3 matrix of a link, with the third row rebuilt."""
    return definition.matrix_of(link)


def random_site(generator, spread):
    return [quantize(random_su3(generator, spread)) for _ in range(44)]
