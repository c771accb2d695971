#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_learning.py : every position learns a lasting scene change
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
# Result
# ----------------------------------------------------------------------------

if failures:
    print("FAIL: no lasting background at " + ", ".join(failures))
    sys.exit(1)
print("learning test passed")
