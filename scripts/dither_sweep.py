#!/usr/bin/env python3
# ============================================================================
# dither_sweep.py          Learning of a lasting change at every shift
# ============================================================================
"""dither_sweep.py [--dither model|reversed|frozen] [--every N] [--runs R]
                 [--exhaustive]

A learned luma 80 background (long-term M 1280, V 20, W 60; short-term
M 320, V 5, W 30) meets a lasting luma 200 from frame 2 on. For every
lt_shift (4 to 10) and st_shift (1 to 5), each mixture of every Nth raster
position of a 3840x2160 frame is run through the reference model's
update_mixture until the new value is background, and the positions that
never get there within 4 x 2^k x ln(Wmax/B) + 512 frames are counted.

--runs R gives luma 200 and 80 in turn from frame 2 on, in runs of R frames
(R = 1: 200 in frames 2, 4, 6, ...). Each mixture is run for 4 x 2^k + 512
frames; a position has learnt both values when its last frame in which the
matched mode is not background comes before the last 2^k frames of the run,
and the frame after that last one is printed.

--dither reversed uses the dither of release 1.10 (the bit-reversed frame
number XOR the position byte, top k bits) with the same arithmetic.
--dither frozen uses the dither of release 1.0 (LFSR loaded with {n, ~n},
d = s_p[9:0] or s_p[15:11] mod 2^k) with the same arithmetic.
--exhaustive runs the long-term mixture at lt_shift 8 for every position
byte s_p[7:0] and every first frame number instead. The exit status is 1
when a position never learns.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "model"))
import sod_model as sm  # noqa: E402

WIDTH, HEIGHT = 3840, 2160
LT = sm.long_term_shape(3)
START = {
    "lt": ([sm.Mode(1280, 20, 60), sm.Mode(0, 0, 0), sm.Mode(0, 0, 0)],
           LT, 45, 63),
    "st": ([sm.Mode(320, 5, 30), sm.Mode(0, 0, 0)], sm.SHORT_TERM, 22, 31),
}


# ----------------------------------------------------------------------------
# Dither at a position
# ----------------------------------------------------------------------------

def frozen_next(s):
    return (s >> 1) ^ (0xB400 if s & 1 else 0)


def model_dithers(positions):
    """Returns dither(q, n, mixture, k) for the model's dither."""
    states = {}
    s = sm.lfsr_seed(0)
    at = 0
    for q in positions:
        while at < q:
            s = sm.lfsr_next(s)
            at += 1
        states[q] = s

    def dither(q, number, mixture, k):
        s = states[q]._replace(frame_term=sm.frame_term(number))
        return sm.lt_dither(s, k) if mixture == "lt" else sm.st_dither(s, k)
    return dither


def reverse_byte(value):
    return int("{:08b}".format(value & 0xFF)[::-1], 2)


def reversed_dithers(positions):
    """Returns dither(q, n, mixture, k) for the dither of release 1.10: the
    bit-reversed frame number XOR the byte of the position term."""
    states = {}
    s = sm.lfsr_seed(0)
    at = 0
    for q in positions:
        while at < q:
            s = sm.lfsr_next(s)
            at += 1
        states[q] = s.lfsr

    def dither(q, number, mixture, k):
        if mixture == "lt":
            u = reverse_byte(number) ^ (states[q] & 0xFF)
            return ((u << 2) | (u >> 6)) >> (10 - k)
        return (reverse_byte(number) ^ (states[q] >> 8)) >> (8 - k)
    return dither


def frozen_dithers(positions):
    """The LFSR is linear and {n, ~n} = 0x00FF ^ (n << 8) ^ n, so nine walks
    over the positions give s_p for every frame number."""
    basis = [0x00FF] + [(1 << (8 + i)) | (1 << i) for i in range(8)]
    table = {}
    at = 0
    for q in positions:
        while at < q:
            basis = [frozen_next(v) for v in basis]
            at += 1
        table[q] = list(basis)

    def dither(q, number, mixture, k):
        s = table[q][0]
        for i in range(8):
            if number >> i & 1:
                s ^= table[q][1 + i]
        field = (s & 0x3FF) if mixture == "lt" else ((s >> 11) & 0x1F)
        return field % (1 << k)
    return dither


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def learn(modes, shape, k, level, dithers):
    """Frame at which luma 200 is background, or None."""
    for frame, d in enumerate(dithers):
        luma = 80 if frame < 2 else 200
        result = sm.update_mixture(modes, luma, shape, k, 100, level, d)
        modes = result.modes
        if frame >= 2 and result.background:
            return frame
    return None


def learn_both(modes, shape, k, level, dithers, runs):
    """Frame from which both values of the alternation are background, or
    None when a value is foreground in the last 2^k frames."""
    dithers = list(dithers)
    settled = 0
    for frame, d in enumerate(dithers):
        luma = 80 if frame < 2 or (frame - 2) // runs % 2 else 200
        result = sm.update_mixture(modes, luma, shape, k, 100, level, d)
        modes = result.modes
        if not result.background:
            settled = frame + 1
    return settled if settled <= len(dithers) - (1 << k) else None


def sweep(kind, every, runs):
    positions = list(range(0, WIDTH * HEIGHT, every))
    dither = {"model": model_dithers, "frozen": frozen_dithers,
              "reversed": reversed_dithers}[kind](positions)
    failed = False
    print("%-8s %2s  %9s  %6s  %7s  %7s  %6s  %6s" % (
        "mixture", "k", "positions", "frames", "never", "share", "median",
        "last"))
    for mixture, shifts in (("lt", range(4, 11)), ("st", range(1, 6))):
        modes, shape, level, top = START[mixture]
        for k in shifts:
            if runs:
                frames = 4 * (1 << k) + 512
            else:
                frames = int(4 * (1 << k) * math.log(top / level)) + 512
            learned = []
            never = 0
            for q in positions:
                dithers = (dither(q, n & 0xFF, mixture, k)
                           for n in range(frames))
                if runs:
                    frame = learn_both(modes, shape, k, level, dithers, runs)
                else:
                    frame = learn(modes, shape, k, level, dithers)
                if frame is None:
                    never += 1
                else:
                    learned.append(frame)
            learned.sort()
            failed |= never > 0
            print("%-8s %2d  %9d  %6d  %7d  %6.2f%%  %6s  %6s" % (
                mixture, k, len(positions), frames, never,
                100.0 * never / len(positions),
                learned[len(learned) // 2] if learned else "-",
                learned[-1] if learned else "-"))
    return failed


def exhaustive():
    modes, shape, level, _ = START["lt"]
    counts = {}
    never = 0
    for byte in range(256):
        for first in range(256):
            dithers = []
            for frame in range(600):
                s = sm.Dither(byte, sm.frame_term(first + frame))
                dithers.append(sm.lt_dither(s, 8))
            frame = learn(modes, shape, 8, level, dithers)
            if frame is None:
                never += 1
            else:
                counts[frame] = counts.get(frame, 0) + 1
    print("lt_shift 8, 65,536 position bytes and first frame numbers: "
          "never %d, learned at frames %d to %d after frame 0"
          % (never, min(counts), max(counts)))
    return never > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dither", choices=("model", "frozen", "reversed"),
                        default="model")
    parser.add_argument("--every", type=int, default=997)
    parser.add_argument("--runs", type=int, default=0)
    parser.add_argument("--exhaustive", action="store_true")
    args = parser.parse_args()
    if args.exhaustive:
        return 1 if exhaustive() else 0
    return 1 if sweep(args.dither, args.every, args.runs) else 0


if __name__ == "__main__":
    sys.exit(main())
