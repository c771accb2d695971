#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_learning.py : every position learns a lasting change and both values
#                    of one that alternates
# ----------------------------------------------------------------------------

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "..",
                                                           "model")
sys.path.insert(0, MODEL)

import sod_model as sm

LT = sm.long_term_shape(3)
LEARNT_LONG = [sm.Mode(1280, 20, 60), sm.Mode(0, 0, 0), sm.Mode(0, 0, 0)]
LEARNT_SHORT = [sm.Mode(320, 5, 30), sm.Mode(0, 0, 0)]
CHANGE = 2
LASTING = 64
failures = []


# ----------------------------------------------------------------------------
# Chain of one position
# ----------------------------------------------------------------------------

def position_terms(positions, first, frames):
    terms = {}
    for number in {(first + index) & 0xFF for index in range(frames)}:
        s = sm.lfsr_seed(number)
        for p in range(max(positions) + 1):
            if p in positions:
                terms[number, p] = s
            s = sm.lfsr_next(s)
    return terms


# Luma 80 over a learnt luma 80 background, then 200 from frame CHANGE on.
# Returns the first frame after which each mixture stays background.
def learnt_from(settings, p, first, frames, terms):
    long_term, short_term = LEARNT_LONG, LEARNT_SHORT
    lt_from = st_from = 0
    for index in range(frames):
        luma = 80 if index < CHANGE else 200
        s = terms[(first + index) & 0xFF, p]
        lt = sm.update_mixture(long_term, luma, LT, settings.lt_shift,
                               settings.lt_match, settings.lt_background,
                               sm.lt_dither(s, settings.lt_shift))
        st = sm.update_mixture(short_term, luma, sm.SHORT_TERM,
                               settings.st_shift, settings.st_match,
                               settings.st_background,
                               sm.st_dither(s, settings.st_shift))
        long_term, short_term = lt.modes, st.modes
        if not lt.background:
            lt_from = index + 1
        if not st.background:
            st_from = index + 1
    return lt_from, st_from


# The heaviest old mode (W 63 at most) must fall to the background level at
# 1/2^k of its weight per frame, which takes 2^k ln(63 / B) frames.
def bound(k, weight_max, level):
    return CHANGE + math.ceil((1 << k) * math.log(weight_max / level))


def check_learning(name, settings, first, positions):
    lt_bound = bound(settings.lt_shift, LT.weight_max, settings.lt_background)
    st_bound = bound(settings.st_shift, sm.SHORT_TERM.weight_max,
                     settings.st_background)
    frames = lt_bound + LASTING
    terms = position_terms(positions, first, frames)
    for p in positions:
        lt_from, st_from = learnt_from(settings, p, first, frames, terms)
        print("%s p %d: long-term from frame %d (bound %d), short-term from "
              "frame %d (bound %d)" % (name, p, lt_from, lt_bound, st_from,
                                       st_bound))
        if lt_from > lt_bound or st_from > st_bound:
            failures.append("%s p %d" % (name, p))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# 64x17 with the reset settings. Positions 1079 and 1080 never learnt with
# the earlier dither, 57 and 338 are the last to learn with this one.
check_learning("reset settings", sm.make_settings(64, 17), 0,
               [0, 57, 338, 1079, 1080, 1087])

# The slowest rates. With the earlier dither 22, 23 and 468 never learnt in
# the long-term mixture and 3433 never in the short-term one.
check_learning("slowest rates",
               sm.make_settings(64, 54, lt_shift=10, st_shift=5), 192,
               [22, 23, 468, 3433])

# ----------------------------------------------------------------------------
# Values in turn
# ----------------------------------------------------------------------------

# Luma 80 over the learnt luma 80 background in frames 0 and 1, then 200 and
# 80 in turn in runs of the given length. Each of the two modes is matched in
# half the frames, so its weight moves toward half the unit weight: the mode
# of 80 falls from 60 toward 32 by 1/2^k of the difference per frame on
# average, and both values are long-term background once it is at most B.
# The bound allows the weight three units above its average path.
def alternation_bound(settings):
    k, level = settings.lt_shift, settings.lt_background
    start, half = LEARNT_LONG[0].weight, (LT.unit + 1) // 2
    return CHANGE + math.ceil((1 << k) * math.log((start - half)
                                                  / (level - 3 - half)))


def check_alternation(name, settings, first, runs):
    bound = alternation_bound(settings)
    frames = bound + (2 << settings.lt_shift)
    size = settings.width * settings.height
    steps = {}

    def update(modes, luma, shape, k, match, level, dither):
        key = (modes, luma, shape.name, dither)
        if key not in steps:
            result = sm.update_mixture(list(modes), luma, shape, k, match,
                                       level, dither)
            steps[key] = (tuple(result.modes), result.background)
        return steps[key]

    long_term = [tuple(LEARNT_LONG)] * size
    short_term = [tuple(LEARNT_SHORT)] * size
    counts = [0] * size
    last = [0] * size
    for index in range(frames):
        if index < CHANGE:
            luma = 80
        else:
            luma = 80 if (index - CHANGE) // runs % 2 else 200
        s = sm.lfsr_seed((first + index) & 0xFF)
        for p in range(size):
            long_term[p], lt_background = update(
                long_term[p], luma, LT, settings.lt_shift, settings.lt_match,
                settings.lt_background, sm.lt_dither(s, settings.lt_shift))
            short_term[p], st_background = update(
                short_term[p], luma, sm.SHORT_TERM, settings.st_shift,
                settings.st_match, settings.st_background,
                sm.st_dither(s, settings.st_shift))
            if not lt_background and st_background:
                counts[p] = min(255, counts[p] + 1)
            else:
                counts[p] = max(0, counts[p] - settings.decay)
            if not lt_background or counts[p] >= settings.static_threshold:
                last[p] = index + 1
            s = sm.lfsr_next(s)
    late = [p for p in range(size) if last[p] > bound]
    print("%s: every class byte 0 from frame %d at %d of %d positions "
          "(bound %d, %d frames), last at (%d, %d)"
          % (name, max(last), size - len(late), size, bound, frames,
             max(range(size), key=last.__getitem__) % settings.width,
             max(range(size), key=last.__getitem__) // settings.width))
    if late:
        failures.append("%s at %d positions, (%d, %d) first"
                        % (name, len(late), late[0] % settings.width,
                           late[0] // settings.width))


# 64x17 with the reset settings, frame numbers from 230 and 231: luma 200 in
# the even frames and 80 in the odd ones, then in runs of two and of four.
check_alternation("runs of 1", sm.make_settings(64, 17), 230, 1)
check_alternation("runs of 2", sm.make_settings(64, 17), 231, 2)
check_alternation("runs of 4", sm.make_settings(64, 17), 230, 4)

# 32x9 at lt_shift 10 from frame number 31, in runs of 16 frames. A frame
# term whose low five bits follow the frame number's (159 n, 159 = -1 modulo
# 32) keeps one of the two values long-term foreground at 143 of the 288
# positions.
check_alternation("runs of 16",
                  sm.make_settings(32, 9, lt_shift=10, st_shift=3), 31, 16)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if failures:
    print("FAIL: no lasting background at " + ", ".join(failures))
    sys.exit(1)
print("learning test passed")
