#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import sod_model as sm

LT = sm.long_term_shape(3)
ST = sm.SHORT_TERM
failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


def modes(*triples):
    return [sm.Mode(*triple) for triple in triples]


# ----------------------------------------------------------------------------
# Dither
# ----------------------------------------------------------------------------

# Frame 0x13 times 79 is 0x5DD, so its frame term is 0xDD. The LFSR steps
# 0xACE1 -> 0xE270 -> 0x7138.
check("frame term 0x13", sm.frame_term(0x13), 0xDD)
check("frame term 0x01", sm.frame_term(0x01), 0x4F)
check("frame term 0x00", sm.frame_term(0x00), 0x00)
check("frame term 0xFF", sm.frame_term(0xFF), 0xB1)
s = sm.lfsr_seed(0x13)
check("seed", (s.lfsr, s.frame_term), (0xACE1, 0xDD))
check("seed other frame", sm.lfsr_seed(0x113).lfsr, 0xACE1)

# Pixel 0: lt u = 0xDD + 0xE1 = 0x1BE, kept to 0xBE and widened to 0x2FA;
# st u = 0xDD + 0xAC = 0x189, kept to 0x89
check("lt dither p0 k=10", sm.lt_dither(s, 10), 0x2FA)
check("lt dither p0 k=8", sm.lt_dither(s, 8), 0xBE)
check("st dither p0 k=5", sm.st_dither(s, 5), 17)
s = sm.lfsr_next(s)
check("lfsr 1", s.lfsr, 0xE270)
s = sm.lfsr_next(s)
check("lfsr 2", s.lfsr, 0x7138)
check("frame kept", s.frame_term, 0xDD)

# Pixel 2: lt u = 0xDD + 0x38 = 0x115, kept to 0x15 and widened to 0x054;
# st u = 0xDD + 0x71 = 0x14E, kept to 0x4E
check("lt dither k=10", sm.lt_dither(s, 10), 0x054)
check("lt dither k=9", sm.lt_dither(s, 9), 0x2A)
check("lt dither k=8", sm.lt_dither(s, 8), 0x15)
check("lt dither k=4", sm.lt_dither(s, 4), 1)
check("st dither k=5", sm.st_dither(s, 5), 9)
check("st dither k=3", sm.st_dither(s, 3), 2)
check("st dither k=1", sm.st_dither(s, 1), 0)

# Frame 0xB7, pixel 2: lt u = 0xB7 * 0x4F = 0x3879 -> 0x79, 0x79 + 0x38 =
# 0xB1, widened to 0x2C6; st u = 0x79 + 0x71 = 0xEA
s = sm.lfsr_next(sm.lfsr_next(sm.lfsr_seed(0xB7)))
check("lt dither 0xB7 k=10", sm.lt_dither(s, 10), 0x2C6)
check("lt dither 0xB7 k=4", sm.lt_dither(s, 4), 11)
check("st dither 0xB7 k=5", sm.st_dither(s, 5), 29)
check("st dither 0xB7 k=1", sm.st_dither(s, 1), 1)

# Over 256 frame numbers the frame term takes every byte once, and over the
# numbers with the same low j bits its top 8 - j bits take every value once.
check("frame term one-to-one",
      sorted(sm.frame_term(n) for n in range(256)), list(range(256)))
for j in range(1, 8):
    for low in range(1 << j):
        tops = sorted(sm.frame_term(low + (m << j)) >> j
                      for m in range(256 >> j))
        check("frame term top %d bits, low %d bits %d" % (8 - j, j, low),
              tops, list(range(256 >> j)))
check("step -35", sm.step(-40, 5, 4), -3)

# ----------------------------------------------------------------------------
# Match and update
# ----------------------------------------------------------------------------

# Y = 100: mode 0 is 2.5 luma off, mag 3, 4*9 <= 100*10
result = sm.update_mixture(modes((1640, 10, 40), (800, 20, 15), (3000, 3, 0)),
                           100, LT, 4, 100, 45, 5)
check("match hit", (result.hit, result.matched), (True, 0))
check("match modes", result.modes,
      modes((1637, 9, 41), (800, 20, 14), (3000, 4, 0)))
check("match positions", result.positions, [0, 1, 2])
check("match background", result.background, True)

# Match at rank 1 behind a weight of 47: background only when 47 <= B
stored = modes((800, 20, 50), (1640, 10, 20), (3000, 3, 0))
result = sm.update_mixture(stored, 100, LT, 4, 100, 46, 5)
check("match rank 1", (result.matched, result.positions), (1, [0, 1, 2]))
check("match rank 1 weights", [m.weight for m in result.modes], [47, 23, 0])
check("match foreground", result.background, False)
result = sm.update_mixture(stored, 100, LT, 4, 100, 47, 5)
check("match background at B", result.background, True)

# Saturation at Wmax: 63 + step(1, 15, 4) = 64
result = sm.update_mixture(modes((1600, 10, 63), (800, 20, 0), (0, 0, 0)),
                           100, LT, 4, 100, 45, 15)
check("weight saturates", result.modes[0].weight, 63)

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Y = 200 matches nothing, mode 2 becomes (3200, 56, 4) and ranks above mode 1
stats = Counter()
result = sm.update_mixture(modes((1600, 10, 40), (800, 200, 3), (1000, 30, 8)),
                           200, LT, 4, 100, 45, 5, stats)
check("replace hit", result.hit, False)
check("replace positions", result.positions, [0, 2, 1])
check("replace modes", result.modes,
      modes((1600, 10, 37), (3200, 56, 4), (800, 200, 3)))
check("replace foreground", result.background, False)
check("replace counted", stats["lt replacement"], 1)

# Short-term: all-zero modes, mode 1 becomes (4Y, 14, 3) and moves to rank 0
result = sm.update_mixture(modes((0, 0, 0), (0, 0, 0)), 50, ST, 3, 100, 22, 0)
check("st replace", result.modes, modes((200, 14, 3), (0, 1, 0)))
check("st replace positions", result.positions, [1, 0])

# ----------------------------------------------------------------------------
# Rank swap with a tie
# ----------------------------------------------------------------------------

# After the update mode 0 is (W 20, V 10) and mode 1 (W 40, V 40): 400*40 ==
# 1600*10, so they keep their stored order behind the matched mode 2
stats = Counter()
result = sm.update_mixture(modes((3200, 10, 22), (500, 40, 43), (1600, 8, 50)),
                           100, LT, 4, 100, 45, 0, stats)
check("tie matched", result.matched, 2)
check("tie positions", result.positions, [1, 2, 0])
check("tie modes", result.modes,
      modes((1600, 7, 50), (3200, 10, 20), (500, 40, 40)))
check("tie counted", stats["lt tie"], 1)

# ----------------------------------------------------------------------------
# Dithered rounding at k = 10
# ----------------------------------------------------------------------------

# A mean 5/16 luma below the target moves in 5 of 1024 dither values
check("average +5", sum(sm.step(5, d, 10) for d in range(1024)), 5)
check("average -5", sum(sm.step(-5, d, 10) for d in range(1024)), -5)


def pixel_2(number):
    return sm.lfsr_next(sm.lfsr_next(sm.lfsr_seed(number)))


# At pixel 2, u = r + 0x38 (mod 256). Over frames 0 to 255 the long-term d at
# k = 10 is 0 only where r = 0xC8 (frame 184) and 1023 only where r = 0xC7
# (frame 9). Over the 32 frames from 100 to 348 that share their low three
# bits the short-term d at k = 5 takes each value once, and over frames 100 to
# 131 it takes no value more than three times.
lt_values = [sm.lt_dither(pixel_2(n), 10) for n in range(256)]
check("k=10 zero", [n for n in range(256) if lt_values[n] == 0], [184])
check("k=10 top", [n for n in range(256) if lt_values[n] == 1023], [9])
check("k=10 distinct", len(set(lt_values)), 256)
check("k=5 cover, one residue",
      sorted(sm.st_dither(pixel_2(n & 0xFF), 5) for n in range(100, 356, 8)),
      list(range(32)))
check("k=5 run of 32",
      max(Counter(sm.st_dither(pixel_2(n), 5)
                  for n in range(100, 132)).values()), 3)

# The mean moves where d >= 1019, so u = 0xFE or 0xFF: r = 0xC7 (frame 9)
# and r = 0xC6 (frame 90)
moved = []
for n in range(256):
    result = sm.update_mixture(modes((1595, 40, 40), (0, 0, 0), (0, 0, 0)),
                               100, LT, 10, 100, 45,
                               sm.lt_dither(pixel_2(n), 10))
    if result.modes[0].mean != 1595:
        moved.append((n, result.modes[0].mean))
check("k=10 mean moves", moved, [(9, 1596), (90, 1596)])

# ----------------------------------------------------------------------------
# State word
# ----------------------------------------------------------------------------

word = ((0x7B << 120) | (0x2BCDEF1 << 94) | (0x1234567 << 68)
        | (0x3FFFFFF << 42) | (0x1ABCDE << 21) | 0x0F0F0F)
persistence, long_term, short_term = sm.unpack_state(word, LT)
check("unpack P", persistence, 0x7B)
check("unpack lt 0", long_term[0], sm.Mode(0xAF3, 0x7B, 0x31))
check("unpack st 1", short_term[1], sm.Mode(0x1E1, 0x38, 0x0F))
check("pack round trip", sm.pack_state(persistence, long_term, short_term, LT),
      word)
lt2 = sm.long_term_shape(2)
persistence, long_term, short_term = sm.unpack_state(word, lt2)
check("lt2 slot 2 dropped",
      sm.pack_state(persistence, long_term, short_term, lt2),
      word & ~(((1 << 26) - 1) << 42))

# ----------------------------------------------------------------------------
# Persistence and class codes
# ----------------------------------------------------------------------------

settings = sm.make_settings(8, 2, lt_shift=4, st_shift=1, static_threshold=10,
                            decay=3)
background_word = sm.pack_state(
    5, modes((1600, 20, 60), (0, 0, 0), (0, 0, 0)),
    modes((400, 10, 30), (0, 0, 0)), LT)
candidate_word = sm.pack_state(
    5, modes((3200, 20, 60), (0, 0, 0), (0, 0, 0)),
    modes((400, 10, 30), (0, 0, 0)), LT)
moving_word = sm.pack_state(
    5, modes((3200, 20, 60), (0, 0, 0), (0, 0, 0)),
    modes((800, 10, 30), (0, 0, 0)), LT)
static_word = (candidate_word & ~(0xFF << 120)) | (9 << 120)
seed = sm.lfsr_seed(3)
pixel = sm.update_pixel(background_word, 100, settings, seed, LT)
check("background", (pixel.code, pixel.word >> 120), (0, 2))
check("background mean", pixel.background_mean, 100)
pixel = sm.update_pixel(candidate_word, 100, settings, seed, LT)
check("candidate", (pixel.code, pixel.word >> 120), (2, 6))
pixel = sm.update_pixel(moving_word, 100, settings, seed, LT)
check("moving", (pixel.code, pixel.word >> 120), (1, 2))
pixel = sm.update_pixel(static_word, 100, settings, seed, LT)
check("static at threshold", (pixel.code, pixel.word >> 120), (3, 10))

# ----------------------------------------------------------------------------
# Border replication
# ----------------------------------------------------------------------------

# A lone 100 in the corner: Gx = Gy = -(100 + 200), so the magnitude is 600
plane = [[100, 0, 0], [0, 0, 0]]
check("corner sobel", sm.sobel(plane, 0, 0, 3, 2), 600)
check("far corner sobel", sm.sobel(plane, 2, 1, 3, 2), 0)
check("bottom row sobel", sm.sobel(plane, 1, 1, 3, 2), 200)
codes = [[3, 3, 3], [3, 3, 3]]
check("border is no boundary", sm.static_boundary(codes, 0, 0, 3, 2), False)
codes = [[3, 3, 3], [3, 3, 1]]
check("corner neighbour", sm.static_boundary(codes, 1, 0, 3, 2), True)
check("no diagonal reach", sm.static_boundary(codes, 0, 0, 3, 2), False)

# ----------------------------------------------------------------------------
# Tiles at height 16n+1
# ----------------------------------------------------------------------------

# 16x17 frame, luma 0 left of x = 8 and 40 from it. Zero weights replace every
# mode, so the background mean equals the luma. Rows 0 to 15 stay static
# (P 200 - 4), row 16 moves, so row 15 is the boundary with magnitude 160 at
# x = 7 and x = 8.
settings = sm.make_settings(16, 17)
pairs = []
for y in range(17):
    for x in range(16):
        pairs.append((0 if x < 8 else 40, 0 if y == 16 else 200 << 120))
frame = sm.run_frame(9, pairs, settings, LT, True)
check("tile count", len(frame.tile_out), 2)
check("tile 0", frame.tile_out[0],
      sm.Beat((320 << 38) | (320 << 18) | (16 << 9) | 256, 0x13, 1))
check("tile 1", frame.tile_out[1], sm.Beat(0, 0, 1))
check("class count", len(frame.class_out), 16 * 17)
check("class (7, 15)", frame.class_out[15 * 16 + 7], sm.Beat(0x1F, 0, 0))
check("class (8, 16)", frame.class_out[16 * 16 + 8], sm.Beat(0x19, 0, 0))
check("class (15, 16)", frame.class_out[-1], sm.Beat(0x01, 0, 1))

# ----------------------------------------------------------------------------
# Framing and resynchronization
# ----------------------------------------------------------------------------

def frame_beats(number, width, height, early_row=None, missing_row=None):
    beats = []
    for y in range(height):
        row_width = width - 2 if y == early_row else width
        for x in range(row_width):
            user = sm.frame_start_user(number) if x == 0 and y == 0 else 0
            last = int(x == row_width - 1 and y != missing_row)
            beats.append(sm.Beat(x + 8 * y, user, last))
    return beats


settings = sm.make_settings(8, 4)
state = lambda beats: [sm.Beat(0, b.user, b.last) for b in beats]

# Luma 255 meets state 0 after frame 254: luma is behind across the wrap
luma = frame_beats(254, 8, 4) + frame_beats(255, 8, 4) + frame_beats(0, 8, 4)
words = state(frame_beats(254, 8, 4) + frame_beats(0, 8, 4))
stats = Counter()
results = sm.run_streams(luma, words, lambda n: settings, 3, stats)
check("resync frames", [(r.number, r.whole) for r in results],
      [(254, True), (0, True)])
check("resync flag", stats["frame number"], 1)
check("resync output", len(results[1].state_out), 32)

# Luma 7 meets state 135, exactly 128 apart: the state stream is behind
luma = frame_beats(7, 8, 4) + frame_beats(8, 8, 4)
words = state(frame_beats(135, 8, 4) + frame_beats(7, 8, 4) + frame_beats(8, 8, 4))
results = sm.run_streams(luma, words, lambda n: settings, 3)
check("128 apart frames", [(r.number, r.whole) for r in results],
      [(7, True), (8, True)])

# Row 1 two beats short: 13 pixels pair, 4 class bytes have full windows
luma = frame_beats(1, 8, 4, early_row=1) + frame_beats(2, 8, 4)
words = state(frame_beats(1, 8, 4) + frame_beats(2, 8, 4))
stats = Counter()
results = sm.run_streams(luma, words, lambda n: settings, 3, stats)
check("early tlast frames", [(r.number, r.whole) for r in results],
      [(1, False), (2, True)])
check("early tlast lengths", [len(results[0].state_out),
                              len(results[0].class_out),
                              len(results[0].tile_out)], [13, 4, 0])
check("early tlast flag", stats["luma framing"], 1)

# Row 2 without tlast: rows 0 and 1 complete plus 7 pixels of row 2
luma = frame_beats(1, 8, 4, missing_row=2) + frame_beats(2, 8, 4)
results = sm.run_streams(luma, words, lambda n: settings, 3)
check("missing tlast lengths", [len(results[0].state_out),
                                len(results[0].class_out)], [23, 14])
check("missing tlast next", (results[1].number, results[1].whole), (2, True))

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if failures:
    print("%d check(s) failed" % len(failures))
    sys.exit(1)
print("model self-test passed")
