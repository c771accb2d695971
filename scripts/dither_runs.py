#!/usr/bin/env python3
# ============================================================================
# dither_runs.py           Alternation in runs of every length at every shift
# ============================================================================
"""dither_runs.py [--step N] [--runs A-B] [--firsts F,F,...]
                 [--shifts lt:4-10,st:1-5] [--jobs J]

A learned luma 80 background (long-term M 1280, V 20, W 60; short-term
M 320, V 5, W 30) sees luma 80 in frames 0 and 1, then luma 200 and 80 in
turn in runs of R frames. For every run length R (1 to 128 by default),
every position byte p (0 to 255) and every first frame number f of the list,
the mixture at shift k is run for 2 + 6 x 2^k + 512 + 4R frames with the
dither of the reference model: u = (p + FRAME_STEP x n) mod 256 for frame
number n = (f + frame) mod 256, cut to the top k bits as in lt_dither and
st_dither (--step N puts N in place of FRAME_STEP), and again with u drawn
at random in each frame and lane (seed 1). A lane fails when the matched
value is foreground in more than an eighth of the last max(2^k, 4R) frames.

Some lanes fail with any dither, because at a fast rate a value left for a
whole run is dropped or outweighed before it comes back (short-term, st_shift
1 and runs of 7; st_shift 5 and runs of about 45 or more). A run length
therefore fails the check where lanes fail with the frame step and none
with the random dither, or where the frame step's mean share of foreground
frames over the lanes exceeds the random dither's by more than 0.02.

The mixture arithmetic is update_mixture's, written over arrays of lanes;
before the sweep, 512 lanes of each mixture are run through both for
2,000 frames and must agree in every mode and background flag.

Each row gives mixture and k, the most failing lanes at one run length
with the frame step and with the random dither, the largest excess of the
mean share, and the failing run lengths. The exit status is 1 when a run
length fails, 2 when the array arithmetic disagrees with the model.
"""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "model"))
import sod_model as sm  # noqa: E402

LT = sm.long_term_shape(3)
START = {
    "lt": ([sm.Mode(1280, 20, 60), sm.Mode(0, 0, 0), sm.Mode(0, 0, 0)],
           LT, 45),
    "st": ([sm.Mode(320, 5, 30), sm.Mode(0, 0, 0)], sm.SHORT_TERM, 22),
}
MATCH_LEVEL = 100
FIRSTS = (0, 31, 77, 128, 159, 200, 230, 255)
EXCESS = 0.02


# ----------------------------------------------------------------------------
# Mixture over arrays
# ----------------------------------------------------------------------------

def update(M, V, W, luma, shape, k, level, d):
    """update_mixture over lanes; M, V, W are (modes, lanes) int64 arrays,
    luma and d lane arrays. Returns the ranked M, V, W and the background
    flag."""
    count = shape.modes
    target = shape.scale * luma
    magnitude = np.minimum(255, (np.abs(target - M) + shape.rounding)
                           >> shape.shift)
    square = magnitude * magnitude
    matches = (W != 0) & (shape.match_factor * square <= MATCH_LEVEL * V)
    hit = matches.any(axis=0)
    matched = np.where(hit, matches.argmax(axis=0), -1)
    index = np.arange(count)[:, None]
    is_matched = index == matched[None, :]

    weight_target = np.where(is_matched, shape.unit, 0)
    W = np.minimum(shape.weight_max, W + ((weight_target - W + d) >> k))
    variance_target = np.minimum(shape.variance_max,
                                 (square + (1 << (shape.variance_shift - 1)))
                                 >> shape.variance_shift)
    M = np.where(is_matched, M + ((target - M + d) >> k), M)
    V = np.where(is_matched, V + ((variance_target - V + d) >> k), V)
    V = np.maximum(V, shape.variance_min)

    last = count - 1
    miss = ~hit
    M[last] = np.where(miss, target, M[last])
    V[last] = np.where(miss, shape.variance_init, V[last])
    W[last] = np.where(miss, shape.weight_init, W[last])

    W2 = W * W
    positions = np.zeros_like(M)
    for i in range(count):
        for j in range(count):
            if j < i:   # before(j, i)
                positions[i] += W2[j] * V[i] >= W2[i] * V[j]
            elif j > i:  # not before(i, j)
                positions[i] += ~(W2[i] * V[j] >= W2[j] * V[i])
    rank = np.take_along_axis(positions, np.maximum(matched, 0)[None, :],
                              axis=0)[0]
    above = np.where(positions < rank[None, :], W, 0).sum(axis=0)
    background = hit & (above <= level)

    RM, RV, RW = np.empty_like(M), np.empty_like(V), np.empty_like(W)
    np.put_along_axis(RM, positions, M, axis=0)
    np.put_along_axis(RV, positions, V, axis=0)
    np.put_along_axis(RW, positions, W, axis=0)
    return RM, RV, RW, background


def start_arrays(mixture, lanes):
    modes, shape, level = START[mixture]
    M = np.array([[m.mean] * lanes for m in modes], dtype=np.int64)
    V = np.array([[m.variance] * lanes for m in modes], dtype=np.int64)
    W = np.array([[m.weight] * lanes for m in modes], dtype=np.int64)
    return M, V, W, shape, level


def cut(u, mixture, k):
    """The top k bits of the byte u, as in lt_dither and st_dither."""
    if mixture == "lt":
        return ((u << 2) | (u >> 6)) >> (10 - k)
    return u >> (8 - k)


# ----------------------------------------------------------------------------
# Agreement with the model
# ----------------------------------------------------------------------------

def agreement(mixture, k, frame_step):
    lanes = 512
    rng = np.random.default_rng(7)
    byte = rng.integers(0, 256, lanes)
    runs = rng.integers(1, 129, lanes)
    first = rng.integers(0, 256, lanes)
    M, V, W, shape, level = start_arrays(mixture, lanes)
    modes = [list(START[mixture][0]) for _ in range(lanes)]
    for frame in range(2000):
        luma = np.where((frame < 2) | (((frame - 2) // runs) % 2 == 1), 80, 200)
        u = (byte + frame_step * ((first + frame) & 0xFF)) & 0xFF
        d = cut(u, mixture, k)
        M, V, W, background = update(M, V, W, luma, shape, k, level, d)
        for lane in range(lanes):
            result = sm.update_mixture(modes[lane], int(luma[lane]), shape, k,
                                       MATCH_LEVEL, level, int(d[lane]))
            modes[lane] = result.modes
            if (result.background != bool(background[lane])
                    or [tuple(m) for m in result.modes]
                    != list(zip(M[:, lane], V[:, lane], W[:, lane]))):
                return "%s k %d lane %d frame %d" % (mixture, k, lane, frame)
    return None


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

def sweep(task):
    mixture, k, frame_step, runs_list, firsts = task
    bytes_, runs, first = np.meshgrid(np.arange(256), np.array(runs_list),
                                      np.array(firsts), indexing="ij")
    bytes_, runs, first = bytes_.ravel(), runs.ravel(), first.ravel()
    lanes = bytes_.size
    frames = 2 + 6 * (1 << k) + 512 + 4 * runs
    window = np.maximum(1 << k, 4 * runs)
    M, V, W, shape, level = start_arrays(mixture, lanes)
    rng = np.random.default_rng(1)
    foreground = np.zeros(lanes, dtype=np.int64)
    for frame in range(int(frames.max())):
        luma = np.where((frame < 2) | (((frame - 2) // runs) % 2 == 1), 80, 200)
        if frame_step is None:
            u = rng.integers(0, 256, lanes)
        else:
            u = (bytes_ + frame_step * ((first + frame) & 0xFF)) & 0xFF
        M, V, W, background = update(M, V, W, luma, shape, k, level,
                                     cut(u, mixture, k))
        counted = (frame >= frames - window) & (frame < frames)
        foreground += counted & ~background
    failing = foreground * 8 > window
    share = foreground / window
    per_run = {r: (int(failing[runs == r].sum()), float(share[runs == r].mean()))
               for r in runs_list}
    return mixture, k, per_run, lanes // len(runs_list)


def span(text):
    low, _, high = text.partition("-")
    return range(int(low), int(high or low) + 1)


def run(frame_step, shifts, runs_list, firsts, jobs):
    """{(mixture, k): {R: (failing lanes, mean foreground share)}}"""
    tasks = []
    for mixture, k in shifts:
        for part in range(4):
            if runs_list[part::4]:
                tasks.append((mixture, k, frame_step, runs_list[part::4],
                              firsts))
    results = {}
    with ProcessPoolExecutor(jobs) as pool:
        for mixture, k, per_run, _ in pool.map(sweep, tasks):
            results.setdefault((mixture, k), {}).update(per_run)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--step", type=int, default=sm.FRAME_STEP)
    parser.add_argument("--runs", default="1-128")
    parser.add_argument("--firsts", default=",".join(map(str, FIRSTS)))
    parser.add_argument("--shifts", default="lt:4-10,st:1-5")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    runs_list = list(span(args.runs))
    firsts = [int(f) for f in args.firsts.split(",")]
    shifts = []
    for item in args.shifts.split(","):
        mixture, _, ks = item.partition(":")
        shifts += [(mixture, k) for k in span(ks)]

    for mixture in sorted({m for m, _ in shifts}):
        k = min(k for m, k in shifts if m == mixture)
        error = agreement(mixture, k, args.step)
        if error:
            print("array arithmetic disagrees with the model: " + error)
            return 2
    print("array arithmetic agrees with update_mixture on 512 lanes x 2,000 "
          "frames")
    sys.stdout.flush()

    stepped = run(args.step, shifts, runs_list, firsts, args.jobs)
    drawn = run(None, shifts, runs_list, firsts, args.jobs)
    lanes = 256 * len(firsts)
    print("frame step %d against a dither drawn at random, %d lanes a run "
          "length" % (args.step, lanes))
    print("%-7s %2s  %-13s %-13s %-9s  %s" % (
        "mixture", "k", "step lanes", "random lanes", "excess", "failing"))
    failed = False
    for mixture, k in shifts:
        mine, theirs = stepped[(mixture, k)], drawn[(mixture, k)]
        bad = [r for r in runs_list
               if (mine[r][0] and not theirs[r][0])
               or mine[r][1] > theirs[r][1] + EXCESS]
        worst = max(runs_list, key=lambda r: mine[r][0])
        worst_random = max(runs_list, key=lambda r: theirs[r][0])
        excess = max(runs_list, key=lambda r: mine[r][1] - theirs[r][1])
        text = ",".join(map(str, bad)) or "none"
        if len(text) > 30:
            text = text[:27] + "..."
        print("%-7s %2d  %-13s %-13s %-9s  %s" % (
            mixture, k,
            "%d at R %d" % (mine[worst][0], worst) if mine[worst][0] else "0",
            "%d at R %d" % (theirs[worst_random][0], worst_random)
            if theirs[worst_random][0] else "0",
            "%+.4f" % (mine[excess][1] - theirs[excess][1]), text))
        failed |= bool(bad)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
