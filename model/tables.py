#!/usr/bin/env python3
"""Prints the two look-up tables of the demapper: the soft-bit table T and the
reciprocal table R, as the specification defines them, in exact integer form."""
import math
import sys
from fractions import Fraction


def soft_bit(magnitude):
    # round(32 * tanh(magnitude / 8)), halves away from zero
    return math.floor(32 * math.tanh(magnitude / 8) + 0.5)


def reciprocal(fraction):
    # round(32768 / (64 + fraction)), halves up, exactly in rationals
    return math.floor(Fraction(32768, 64 + fraction) + Fraction(1, 2))


def main():
    style = sys.argv[1] if len(sys.argv) > 1 else "list"
    soft = [soft_bit(m) for m in range(128)]
    recip = [reciprocal(f) for f in range(64)]
    if style == "sv":
        print("  localparam int SOFT_BIT [128] = '{" + ", ".join(map(str, soft)) + "};")
        print("  localparam int RECIPROCAL [64] = '{" + ", ".join(map(str, recip)) + "};")
    else:
        print("T:", soft)
        print("R:", recip)


if __name__ == "__main__":
    main()
