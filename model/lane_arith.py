#!/usr/bin/env python3
"""Lane arithmetic model"""

import argparse
import sys
import time

import numpy as np


class LaneArith:
    """Bit-accurate quotient path of one lane at the given widths."""

    def __init__(self, qty_w, total_w, ratio_frac, guard, rem_w):
        self.qty_w = qty_w
        self.total_w = total_w
        self.ratio_frac = ratio_frac
        self.ratio_w = ratio_frac
        self.guard = guard
        self.keep = ratio_frac - guard
        self.compensation = 1 << (guard - 1)
        self.rem_w = rem_w
        self.rem_mask = (1 << rem_w) - 1
        self.sign = 1 << (rem_w - 1)

    def describe(self):
        return (f"r {self.qty_w} bits, T' {self.total_w} bits, RATIO_FRAC {self.ratio_frac}, "
                f"{self.guard} guard columns, compensation {self.compensation}, "
                f"remainder {self.rem_w} bits")

    def ratio(self, rem_aggressor, rem_total):
        return (rem_aggressor << self.ratio_frac) // rem_total

    def column_sum(self, r, ratio):
        # Sum the kept rows in units of the lowest kept column
        total = np.full_like(r, self.compensation)
        for j in range(self.ratio_w):
            total = total + ((ratio >> j) & 1) * ((r << j) >> self.keep)
        return total

    def estimate(self, r, ratio):
        return self.column_sum(r, ratio) >> self.guard

    def correct(self, rem_aggressor, r, rem_total, estimate, drop=None):
        # Form the remainder modulo 2^rem_w as the lane does
        product = (rem_aggressor * r) & self.rem_mask
        back = (estimate * rem_total) & self.rem_mask
        low = (product - back) & self.rem_mask
        high = (product - back - rem_total) & self.rem_mask
        negative = low >= self.sign
        over = high < self.sign
        if drop == "increment":
            over = np.zeros_like(over)
        if drop == "decrement":
            negative = np.zeros_like(negative)
        share = estimate + over.astype(np.int64) - negative.astype(np.int64)
        return share, negative, over

    def dropped_bound(self):
        # Largest value of the dropped columns, in units of the output lsb times 2^ratio_frac
        dropped = 0
        for j in range(self.keep):
            for i in range(min(self.qty_w, self.keep - j)):
                dropped += 1 << (i + j)
        return dropped

    def run(self, rem_aggressor, r, rem_total, drop=None):
        ratio = self.ratio(rem_aggressor, rem_total)
        sums = self.column_sum(r, ratio)
        estimate = sums >> self.guard
        share, negative, over = self.correct(rem_aggressor, r, rem_total, estimate, drop)
        exact = (rem_aggressor * r) // rem_total
        # Error of the estimate before its floor, as a numerator over 2^guard * T'
        error_num = sums * rem_total - ((rem_aggressor * r) << self.guard)
        return exact, share, estimate, negative, over, error_num


class Tally:
    """Running extremes and counts of one sweep."""

    def __init__(self, arith, name):
        self.arith = arith
        self.name = name
        self.count = 0
        self.mismatches = 0
        self.first_mismatch = None
        self.decrements = 0
        self.increments = 0
        self.low_step = 0
        self.high_step = 0
        self.high_error = None
        self.low_error = None
        self.high_case = None
        self.low_case = None
        self.low_increment = None

    def add(self, rem_aggressor, r, rem_total, result):
        exact, share, estimate, negative, over, error_num = result
        self.count += exact.size
        self.decrements += int(negative.sum())
        self.increments += int(over.sum())
        step = estimate - exact
        self.low_step = min(self.low_step, int(step.min()))
        self.high_step = max(self.high_step, int(step.max()))
        bad = share != exact
        if bad.any():
            self.mismatches += int(bad.sum())
            if self.first_mismatch is None:
                k = int(np.argmax(bad))
                self.first_mismatch = (int(rem_aggressor[k]), int(rem_total[k]), int(r[k]),
                                       int(exact[k]), int(share[k]), int(estimate[k]))
        error = error_num / (rem_total.astype(np.float64) * (1 << self.arith.guard))
        k = int(np.argmax(error))
        if self.high_error is None or error[k] > self.high_error:
            self.high_error = float(error[k])
            self.high_case = (int(rem_aggressor[k]), int(rem_total[k]), int(r[k]))
        k = int(np.argmin(error))
        if self.low_error is None or error[k] < self.low_error:
            self.low_error = float(error[k])
            self.low_case = (int(rem_aggressor[k]), int(rem_total[k]), int(r[k]))
        if over.any():
            masked = np.where(over, error, np.inf)
            k = int(np.argmin(masked))
            if self.low_increment is None or masked[k] < self.low_increment[0]:
                self.low_increment = (float(masked[k]), int(rem_aggressor[k]), int(rem_total[k]), int(r[k]))

    def report(self):
        print(f"{self.name}: {self.count} cases, {self.decrements} decremented, "
              f"{self.increments} incremented, {self.mismatches} mismatches")
        print(f"{self.name}: estimate minus floor from {self.low_step} to {self.high_step}")
        if self.high_case is not None:
            a, t, r = self.high_case
            print(f"{self.name}: largest overestimate {self.high_error:+.6f} at A'={a} T'={t} r={r}")
            a, t, r = self.low_case
            print(f"{self.name}: largest underestimate {self.low_error:+.6f} at A'={a} T'={t} r={r}")
        if self.low_increment is not None:
            e, a, t, r = self.low_increment
            print(f"{self.name}: deepest incremented case {e:+.6f} at A'={a} T'={t} r={r}")
        if self.first_mismatch is not None:
            a, t, r, exact, share, estimate = self.first_mismatch
            print(f"{self.name}: MISMATCH A'={a} T'={t} r={r} exact {exact} lane {share} estimate {estimate}")
        return self.mismatches == 0


def check_bound(arith):
    # Check that the dropped columns and the ratio truncation stay under one unit
    dropped = arith.dropped_bound()
    truncation = (1 << arith.qty_w) - 1
    limit = 1 << arith.ratio_frac
    share = (dropped + truncation) / limit
    print(f"bound: dropped columns {dropped / limit:.6f} + ratio truncation {truncation / limit:.6f} "
          f"= {share:.6f} units, limit 1")
    return dropped + truncation <= limit


def sweep_exhaustive(arith, drop):
    tally = Tally(arith, "exhaustive")
    r = np.arange(1 << arith.qty_w, dtype=np.int64)
    top = 1 << arith.total_w
    started = time.time()
    for rem_total in range(1, top):
        grid_a, grid_r = np.meshgrid(np.arange(rem_total, dtype=np.int64), r, indexing="ij")
        grid_a = grid_a.ravel()
        grid_r = grid_r.ravel()
        grid_t = np.full_like(grid_a, rem_total)
        tally.add(grid_a, grid_r, grid_t, arith.run(grid_a, grid_r, grid_t, drop))
        if rem_total % (top // 8) == 0:
            print(f"exhaustive: T' up to {rem_total} of {top - 1}, {tally.count} cases, "
                  f"{time.time() - started:.1f} s")
    return tally


def random_cases(generator, arith, size):
    total_top = 1 << arith.total_w
    qty_top = 1 << arith.qty_w
    part = size // 4
    # Draw uniform operands
    t_uniform = generator.integers(1, total_top, part)
    r_uniform = generator.integers(0, qty_top, part)
    # Draw log-uniform operands to reach small totals and quantities
    t_log = np.maximum(1, (2.0 ** generator.uniform(0, arith.total_w, part)).astype(np.int64))
    t_log = np.minimum(t_log, total_top - 1)
    r_log = np.minimum(qty_top - 1, (2.0 ** generator.uniform(0, arith.qty_w, part)).astype(np.int64))
    # Draw ratios close to one with large quantities, where the dropped columns are largest
    t_high = generator.integers(1 << (arith.ratio_frac), total_top, part)
    r_high = qty_top - 1 - generator.integers(0, 1 << 10, part)
    # Draw exact binary ratios, where no column is dropped
    t_binary = 1 << generator.integers(0, arith.total_w, size - 3 * part)
    r_binary = generator.integers(0, qty_top, size - 3 * part)
    rem_total = np.concatenate([t_uniform, t_log, t_high, t_binary])
    r = np.concatenate([r_uniform, r_log, r_high, r_binary])
    a_uniform = (generator.random(part) * t_uniform).astype(np.int64)
    a_log = (generator.random(part) * t_log).astype(np.int64)
    a_high = t_high - 1 - generator.integers(0, 1 << 6, part)
    a_high = np.maximum(a_high, 0)
    a_binary = (generator.random(size - 3 * part) * t_binary).astype(np.int64)
    rem_aggressor = np.concatenate([a_uniform, a_log, a_high, a_binary])
    rem_aggressor = np.minimum(rem_aggressor, rem_total - 1)
    return rem_aggressor, r, rem_total


def directed_cases(arith):
    total_max = (1 << arith.total_w) - 1
    qty_max = (1 << arith.qty_w) - 1
    cases = [
        (7, 8, 3),
        (1, 2, 1),
        (1, 2, qty_max),
        (0, 1, 0),
        (0, 1, qty_max),
        (0, total_max, qty_max),
        (5, 9, 0),
        (total_max - 1, total_max, qty_max),
        (total_max - 1, total_max, 1),
        (1, total_max, qty_max),
        ((1 << 20) - 1, 1 << 20, qty_max),
        (total_max - 2, total_max, qty_max - 1),
        (total_max - 512, total_max, qty_max),
    ]
    rem_aggressor = np.array([c[0] for c in cases], dtype=np.int64)
    rem_total = np.array([c[1] for c in cases], dtype=np.int64)
    r = np.array([c[2] for c in cases], dtype=np.int64)
    return rem_aggressor, r, rem_total


def sweep_random(arith, count, seed, drop):
    tally = Tally(arith, "random")
    generator = np.random.default_rng(seed)
    chunk = 1 << 20
    started = time.time()
    a, r, t = directed_cases(arith)
    result = arith.run(a, r, t, drop)
    tally.add(a, r, t, result)
    exact, share, estimate = result[0], result[1], result[2]
    for k in range(a.size):
        print(f"directed: A'={a[k]} T'={t[k]} r={r[k]} exact {exact[k]} estimate {estimate[k]} lane {share[k]}")
    done = 0
    while done < count:
        size = min(chunk, count - done)
        a, r, t = random_cases(generator, arith, size)
        tally.add(a, r, t, arith.run(a, r, t, drop))
        done += size
        if done % (8 * chunk) == 0 or done == count:
            print(f"random: {done} of {count} cases, {time.time() - started:.1f} s")
    return tally


def main():
    parser = argparse.ArgumentParser(description="Check the lane quotient against floor(A' x r / T').")
    parser.add_argument("--drop", choices=["increment", "decrement"],
                        help="leave out one correction step (the check must then fail)")
    parser.add_argument("--random", type=int, default=1 << 24, help="random cases at full width")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-exhaustive", action="store_true")
    args = parser.parse_args()

    passed = True

    # Reduced widths keep the full design's proportions
    reduced = [
        LaneArith(qty_w=8, total_w=9, ratio_frac=12, guard=3, rem_w=12),
        LaneArith(qty_w=4, total_w=12, ratio_frac=8, guard=2, rem_w=15),
    ]
    if not args.skip_exhaustive:
        for arith in reduced:
            print(f"exhaustive: {arith.describe()}")
            passed &= check_bound(arith)
            passed &= sweep_exhaustive(arith, args.drop).report()

    # Full widths of the lane
    full = LaneArith(qty_w=16, total_w=24, ratio_frac=20, guard=4, rem_w=27)
    print(f"random: {full.describe()}")
    passed &= check_bound(full)
    passed &= sweep_random(full, args.random, args.seed, args.drop).report()

    print("LANE ARITH PASS" if passed else "LANE ARITH FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
