#!/usr/bin/env python3
"""Quotient estimate vectors"""

import argparse
import sys

import numpy as np

from lane_arith import LaneArith, random_cases

QTY_W = 16
RATIO_W = 20


def directed(arith):
    # Take the corners of r and F, and single set bits of each
    qty_max = (1 << QTY_W) - 1
    ratio_max = (1 << RATIO_W) - 1
    pairs = [(0, 0), (qty_max, 0), (0, ratio_max), (qty_max, ratio_max), (1, ratio_max), (qty_max, 1)]
    pairs += [(qty_max, 1 << j) for j in range(RATIO_W)]
    pairs += [(1 << i, ratio_max) for i in range(QTY_W)]
    pairs += [(qty_max - 1, ratio_max - 1), (0x8000, 0x80000), (0x5555, 0xAAAAA), (0xAAAA, 0x55555)]
    r = np.array([p[0] for p in pairs], dtype=np.int64)
    ratio = np.array([p[1] for p in pairs], dtype=np.int64)
    return r, ratio


def main():
    parser = argparse.ArgumentParser(description="Write (r, F, Qe) vectors of the lane's fixed-width product.")
    parser.add_argument("--out", required=True, help="vector file, one hex word a line")
    parser.add_argument("--count", type=int, default=8192, help="random vectors after the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    arith = LaneArith(qty_w=QTY_W, total_w=24, ratio_frac=RATIO_W, guard=4, rem_w=27)
    generator = np.random.default_rng(args.seed)

    # Mix uniform operands with the operands that a lane sees in a level
    r_directed, ratio_directed = directed(arith)
    half = args.count // 2
    r_uniform = generator.integers(0, 1 << QTY_W, half)
    ratio_uniform = generator.integers(0, 1 << RATIO_W, half)
    rem_aggressor, r_level, rem_total = random_cases(generator, arith, args.count - half)
    ratio_level = arith.ratio(rem_aggressor, rem_total)
    r = np.concatenate([r_directed, r_uniform, r_level])
    ratio = np.concatenate([ratio_directed, ratio_uniform, ratio_level])
    estimate = arith.estimate(r, ratio)
    if (ratio >> RATIO_W).any() or (estimate >> QTY_W).any():
        print("mul_fixed_vectors: an operand or estimate is out of range")
        return 1

    # Write r in bits 63:48, F in bits 47:24 and Qe in bits 23:0
    with open(args.out, "w") as handle:
        for k in range(r.size):
            handle.write(f"{int(r[k]):04x}{int(ratio[k]):06x}{int(estimate[k]):06x}\n")
    print(f"mul_fixed_vectors: {r.size} vectors ({r_directed.size} directed) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
