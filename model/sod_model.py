# ----------------------------------------------------------------------------
# sod_model.py : bit-exact reference model of the SOD pipeline
# ----------------------------------------------------------------------------

from collections import namedtuple
from dataclasses import dataclass, field, replace


# ----------------------------------------------------------------------------
# Beats and formats
# ----------------------------------------------------------------------------

Beat = namedtuple("Beat", "data user last")

LUMA_BITS = 8
STATE_BITS = 128
CLASS_BITS = 8
TILE_BITS = 64


def frame_start_user(number):
    return ((number & 0xFF) << 1) | 1


def is_frame_start(beat):
    return beat.user & 1 == 1


def frame_number(beat):
    return (beat.user >> 1) & 0xFF


def beat_to_int(beat, data_bits):
    return (beat.last << (data_bits + 9)) | (beat.user << data_bits) | beat.data


def int_to_beat(value, data_bits):
    return Beat(value & ((1 << data_bits) - 1),
                (value >> data_bits) & 0x1FF,
                (value >> (data_bits + 9)) & 1)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass(frozen=True)
class Settings:
    geometry: int = (2160 << 16) | 3840
    rates: int = (3 << 8) | 8
    match: int = (100 << 8) | 100
    background: int = (22 << 8) | 45
    persistence: int = (4 << 8) | 120
    edge: int = (128 << 16) | 128
    line_limit: int = 3840

    # Out-of-range width, height and shifts read back as the nearest legal value.
    @property
    def width(self):
        return clamp(self.geometry & 0xFFF, 8, self.line_limit)

    @property
    def height(self):
        return clamp((self.geometry >> 16) & 0xFFF, 2, 4095)

    @property
    def lt_shift(self):
        return clamp(self.rates & 0xF, 4, 10)

    @property
    def st_shift(self):
        return clamp((self.rates >> 8) & 0xF, 1, 5)

    @property
    def lt_match(self):
        return self.match & 0xFF

    @property
    def st_match(self):
        return (self.match >> 8) & 0xFF

    @property
    def lt_background(self):
        return self.background & 0x3F

    @property
    def st_background(self):
        return (self.background >> 8) & 0x1F

    @property
    def static_threshold(self):
        return self.persistence & 0xFF

    @property
    def decay(self):
        return (self.persistence >> 8) & 0xF

    @property
    def frame_edge_threshold(self):
        return self.edge & 0x7FF

    @property
    def bg_edge_threshold(self):
        return (self.edge >> 16) & 0x7FF

    def registers(self):
        return [self.geometry, self.rates, self.match, self.background,
                self.persistence, self.edge]


def make_settings(width, height, lt_shift=8, st_shift=3, lt_match=100,
                  st_match=100, lt_background=45, st_background=22,
                  static_threshold=120, decay=4, frame_edge_threshold=128,
                  bg_edge_threshold=128):
    return Settings(geometry=(height << 16) | width,
                    rates=(st_shift << 8) | lt_shift,
                    match=(st_match << 8) | lt_match,
                    background=(st_background << 8) | lt_background,
                    persistence=(decay << 8) | static_threshold,
                    edge=(bg_edge_threshold << 16) | frame_edge_threshold)


# ----------------------------------------------------------------------------
# Part
# ----------------------------------------------------------------------------

# The defaults are release 1.0's. The ID holds the variant in bits 31:16 and
# the revision in bits 15:0.
@dataclass(frozen=True)
class Part:
    line_limit: int = 3840
    block_id: int = 0x50D0_0001

    @property
    def variant(self):
        return self.block_id >> 16

    @property
    def revision(self):
        return self.block_id & 0xFFFF

    # Frame settings of this part, whose width clamps to its line limit
    def settings(self, width, height, **options):
        return replace(make_settings(width, height, **options),
                       line_limit=self.line_limit)


# ----------------------------------------------------------------------------
# Mixture shapes
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Shape:
    name: str
    modes: int            # N
    scale: int            # F
    rounding: int         # R
    shift: int            # S
    match_factor: int     # 4 * sq (long-term) or sq (short-term)
    unit: int             # U
    weight_max: int       # Wmax
    variance_max: int     # Vmax
    variance_shift: int   # Vq
    variance_min: int     # Vmin
    variance_init: int    # Vinit
    weight_init: int      # Winit
    mean_bits: int
    variance_bits: int
    weight_bits: int

    @property
    def mode_bits(self):
        return self.mean_bits + self.variance_bits + self.weight_bits


def long_term_shape(lt_modes=3):
    if lt_modes not in (2, 3):
        raise ValueError("LT_MODES must be 2 or 3")
    return Shape("lt", lt_modes, 16, 8, 4, 4, 64, 63, 255, 2, 4, 56, 4, 12, 8, 6)


SHORT_TERM = Shape("st", 2, 4, 2, 2, 1, 32, 31, 63, 4, 1, 14, 3, 10, 6, 5)


# ----------------------------------------------------------------------------
# State word
# ----------------------------------------------------------------------------

Mode = namedtuple("Mode", "mean variance weight")

PERSISTENCE_LSB = 120
LT_MODE0_LSB = 94
ST_MODE0_LSB = 21


def unpack_mode(bits, shape):
    weight = bits & ((1 << shape.weight_bits) - 1)
    variance = (bits >> shape.weight_bits) & ((1 << shape.variance_bits) - 1)
    mean = bits >> (shape.weight_bits + shape.variance_bits)
    return Mode(mean & ((1 << shape.mean_bits) - 1), variance, weight)


def pack_mode(mode, shape):
    return ((mode.mean << (shape.variance_bits + shape.weight_bits))
            | (mode.variance << shape.weight_bits) | mode.weight)


def unpack_state(word, lt_shape):
    persistence = (word >> PERSISTENCE_LSB) & 0xFF
    long_term = []
    for i in range(lt_shape.modes):
        bits = word >> (LT_MODE0_LSB - 26 * i)
        long_term.append(unpack_mode(bits & ((1 << 26) - 1), lt_shape))
    short_term = []
    for i in range(2):
        bits = word >> (ST_MODE0_LSB - 21 * i)
        short_term.append(unpack_mode(bits & ((1 << 21) - 1), SHORT_TERM))
    return persistence, long_term, short_term


# The third long-term slot stays zero when LT_MODES = 2
def pack_state(persistence, long_term, short_term, lt_shape):
    word = persistence << PERSISTENCE_LSB
    for i, mode in enumerate(long_term):
        word |= pack_mode(mode, lt_shape) << (LT_MODE0_LSB - 26 * i)
    for i, mode in enumerate(short_term):
        word |= pack_mode(mode, SHORT_TERM) << (ST_MODE0_LSB - 21 * i)
    return word


# ----------------------------------------------------------------------------
# Dither
# ----------------------------------------------------------------------------

# The position term comes from a 16-bit Galois LFSR that starts from the same
# seed at every frame; the frame term is the frame number times 79, modulo
# 256, and each mixture adds a byte of the position term to it.
DITHER_SEED = 0xACE1
FRAME_STEP = 0x4F

Dither = namedtuple("Dither", "lfsr frame_term")


def frame_term(number):
    return (number * FRAME_STEP) & 0xFF


def lfsr_seed(number):
    return Dither(DITHER_SEED, frame_term(number))


def lfsr_next(s):
    lfsr = (s.lfsr >> 1) ^ (0xB400 if s.lfsr & 1 else 0)
    return Dither(lfsr, s.frame_term)


def lt_dither(s, k):
    u = (s.frame_term + (s.lfsr & 0xFF)) & 0xFF
    return ((u << 2) | (u >> 6)) >> (10 - k)


def st_dither(s, k):
    u = (s.frame_term + (s.lfsr >> 8)) & 0xFF
    return u >> (8 - k)


def step(x, dither, k):
    return (x + dither) >> k


# ----------------------------------------------------------------------------
# Mixture update
# ----------------------------------------------------------------------------

@dataclass
class MixtureResult:
    modes: list           # ranked, rank 0 first
    hit: bool
    matched: int          # stored index j, or None
    background: bool
    positions: list       # pos_i of stored mode i


def update_mixture(modes, luma, shape, k, match_level, background_level,
                   dither, stats=None):
    count = shape.modes
    target = shape.scale * luma

    # match
    squares = []
    matches = []
    for mode in modes:
        distance = abs(target - mode.mean)
        # A mean above 16 * 255 + 7 (or 4 * 255 + 1) would give 256 here, so the
        # magnitude is held at 255.
        magnitude = min(255, (distance + shape.rounding) >> shape.shift)
        square = magnitude * magnitude
        squares.append(square)
        matches.append(mode.weight != 0
                       and shape.match_factor * square
                       <= match_level * mode.variance)
    hit = any(matches)
    matched = matches.index(True) if hit else None

    # weights
    weights = []
    for i, mode in enumerate(modes):
        weight_target = shape.unit if i == matched else 0
        weight = mode.weight + step(weight_target - mode.weight, dither, k)
        if stats is not None and weight > shape.weight_max:
            stats[shape.name + " weight saturated"] += 1
        weights.append(min(shape.weight_max, weight))

    # matched mean and variance
    means = [mode.mean for mode in modes]
    variances = [mode.variance for mode in modes]
    if hit:
        j = matched
        means[j] = means[j] + step(target - means[j], dither, k)
        variance_target = min(shape.variance_max,
                              (squares[j] + (1 << (shape.variance_shift - 1)))
                              >> shape.variance_shift)
        variances[j] = variances[j] + step(variance_target - variances[j],
                                           dither, k)

    # variance floor
    for i in range(count):
        if variances[i] < shape.variance_min:
            if stats is not None:
                stats[shape.name + " variance floor"] += 1
            variances[i] = shape.variance_min

    # replacement
    if not hit:
        last = count - 1
        means[last] = target
        variances[last] = shape.variance_init
        weights[last] = shape.weight_init
        if stats is not None:
            stats[shape.name + " replacement"] += 1

    # rank
    def before(i, j):
        return weights[i] ** 2 * variances[j] >= weights[j] ** 2 * variances[i]

    positions = []
    for i in range(count):
        ahead = sum(1 for j in range(i) if before(j, i))
        behind = sum(1 for j in range(i + 1, count) if not before(i, j))
        positions.append(ahead + behind)
    ranked = [None] * count
    for i in range(count):
        ranked[positions[i]] = Mode(means[i], variances[i], weights[i])
    if stats is not None:
        stats[shape.name + " order " + "".join(str(p) for p in positions)] += 1
        for i in range(count):
            for j in range(i + 1, count):
                if (weights[i] ** 2 * variances[j]
                        == weights[j] ** 2 * variances[i]):
                    stats[shape.name + " tie"] += 1

    # background test
    background = False
    if hit:
        rank = positions[matched]
        above = sum(ranked[q].weight for q in range(rank))
        background = above <= background_level
    return MixtureResult(ranked, hit, matched, background, positions)


# ----------------------------------------------------------------------------
# Pixel: mixtures, persistence, class code
# ----------------------------------------------------------------------------

BACKGROUND, MOVING, CANDIDATE, STATIC = 0, 1, 2, 3

PixelResult = namedtuple("PixelResult", "word code background_mean")


def update_pixel(word, luma, settings, s, lt_shape, stats=None):
    persistence, long_term, short_term = unpack_state(word, lt_shape)

    lt = update_mixture(long_term, luma, lt_shape, settings.lt_shift,
                        settings.lt_match, settings.lt_background,
                        lt_dither(s, settings.lt_shift), stats)
    st = update_mixture(short_term, luma, SHORT_TERM, settings.st_shift,
                        settings.st_match, settings.st_background,
                        st_dither(s, settings.st_shift), stats)
    lt_foreground = not lt.background
    st_foreground = not st.background

    if lt_foreground and not st_foreground:
        persistence = min(255, persistence + 1)
    else:
        persistence = max(0, persistence - settings.decay)

    if persistence >= settings.static_threshold:
        code = STATIC
    elif not lt_foreground:
        code = BACKGROUND
    elif st_foreground:
        code = MOVING
    else:
        code = CANDIDATE

    background_mean = min(255, (lt.modes[0].mean + 8) >> 4)
    new_word = pack_state(persistence, lt.modes, st.modes, lt_shape)
    return PixelResult(new_word, code, background_mean)


# ----------------------------------------------------------------------------
# Edge compare and class byte
# ----------------------------------------------------------------------------

def sobel(plane, x, r, width, height):
    def a(dr, dc):
        return plane[clamp(r + dr, 0, height - 1)][clamp(x + dc, 0, width - 1)]

    gx = (a(-1, 1) + 2 * a(0, 1) + a(1, 1)) - (a(-1, -1) + 2 * a(0, -1) + a(1, -1))
    gy = (a(1, -1) + 2 * a(1, 0) + a(1, 1)) - (a(-1, -1) + 2 * a(-1, 0) + a(-1, 1))
    return abs(gx) + abs(gy)


def static_boundary(codes, x, r, width, height):
    if codes[r][x] != STATIC:
        return False
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            row = clamp(r + dr, 0, height - 1)
            column = clamp(x + dc, 0, width - 1)
            if codes[row][column] != STATIC:
                return True
    return False


ClassPixel = namedtuple("ClassPixel", "byte frame_mag bg_mag boundary code")


def classify(lumas, means, codes, x, r, settings):
    width, height = settings.width, settings.height
    frame_mag = sobel(lumas, x, r, width, height)
    bg_mag = sobel(means, x, r, width, height)
    boundary = static_boundary(codes, x, r, width, height)
    byte = (codes[r][x]
            | int(boundary) << 2
            | int(frame_mag >= settings.frame_edge_threshold) << 3
            | int(bg_mag >= settings.bg_edge_threshold) << 4)
    return ClassPixel(byte, frame_mag, bg_mag, boundary, codes[r][x])


# ----------------------------------------------------------------------------
# Tile statistics
# ----------------------------------------------------------------------------

def tile_word(pixels):
    frame_sum = sum(p.frame_mag for p in pixels if p.boundary)
    bg_sum = sum(p.bg_mag for p in pixels if p.boundary)
    boundaries = sum(1 for p in pixels if p.boundary)
    statics = sum(1 for p in pixels if p.code == STATIC)
    return (frame_sum << 38) | (bg_sum << 18) | (boundaries << 9) | statics


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

@dataclass
class FrameResult:
    number: int
    whole: bool
    errors: set = field(default_factory=set)
    state_out: list = field(default_factory=list)
    class_out: list = field(default_factory=list)
    tile_out: list = field(default_factory=list)


def run_frame(number, pairs, settings, lt_shape, whole, stats=None):
    """pairs holds (luma, state word) in raster order, a prefix when cut."""
    width, height = settings.width, settings.height
    result = FrameResult(number, whole)

    # pixels
    lumas = [[0] * width for _ in range(height)]
    means = [[0] * width for _ in range(height)]
    codes = [[0] * width for _ in range(height)]
    s = lfsr_seed(number)
    for p, (luma, word) in enumerate(pairs):
        x, y = p % width, p // width
        pixel = update_pixel(word, luma, settings, s, lt_shape, stats)
        lumas[y][x] = luma
        means[y][x] = pixel.background_mean
        codes[y][x] = pixel.code
        user = frame_start_user(number) if p == 0 else 0
        result.state_out.append(Beat(pixel.word, user, int(x == width - 1)))
        s = lfsr_next(s)

    # class bytes, the raster prefix whose windows were paired
    paired = len(pairs)
    class_pixels = []
    for p in range(width * height):
        x, r = p % width, p // width
        corner = min(r + 1, height - 1) * width + min(x + 1, width - 1)
        if corner >= paired:
            break
        pixel = classify(lumas, means, codes, x, r, settings)
        class_pixels.append(pixel)
        user = frame_start_user(number) if p == 0 else 0
        result.class_out.append(Beat(pixel.byte, user, int(x == width - 1)))
        if stats is not None:
            stats["class %d" % pixel.code] += 1
            stats["frame edge"] += pixel.byte >> 3 & 1
            stats["bg edge"] += pixel.byte >> 4 & 1
            stats["boundary"] += int(pixel.boundary)

    # tiles, finished tile rows only
    columns = (width + 15) // 16
    rows = (height + 15) // 16
    for ty in range(rows):
        last_row = min(16 * ty + 15, height - 1)
        if len(class_pixels) < (last_row + 1) * width:
            break
        for tx in range(columns):
            members = [class_pixels[r * width + x]
                       for r in range(16 * ty, last_row + 1)
                       for x in range(16 * tx, min(16 * tx + 16, width))]
            user = frame_start_user(number) if tx == 0 and ty == 0 else 0
            result.tile_out.append(Beat(tile_word(members), user,
                                        int(tx == columns - 1)))
    return result


# ----------------------------------------------------------------------------
# Pairing, framing check and resynchronization
# ----------------------------------------------------------------------------

def luma_is_behind(luma_number, state_number):
    return 1 <= (state_number - luma_number) % 256 <= 127


def run_streams(luma_beats, state_beats, settings_for, lt_modes=3,
                stats=None):
    """settings_for maps a frame number to the Settings active for it."""
    lt_shape = long_term_shape(lt_modes)
    results = []
    li = si = 0
    resync = True

    while True:
        # resynchronization
        if resync:
            while li < len(luma_beats) and not is_frame_start(luma_beats[li]):
                li += 1
            while si < len(state_beats) and not is_frame_start(state_beats[si]):
                si += 1
            if li >= len(luma_beats) or si >= len(state_beats):
                break
            luma_number = frame_number(luma_beats[li])
            state_number = frame_number(state_beats[si])
            if luma_number != state_number:
                # Exactly 128 apart, the state stream counts as behind.
                if luma_is_behind(luma_number, state_number):
                    li += 1
                else:
                    si += 1
                continue
            resync = False
        if li >= len(luma_beats) or si >= len(state_beats):
            break

        # frame start pair
        luma, state = luma_beats[li], state_beats[si]
        if not (is_frame_start(luma) and is_frame_start(state)
                and frame_number(luma) == frame_number(state)):
            if stats is not None:
                if not is_frame_start(luma):
                    stats["luma framing"] += 1
                if not is_frame_start(state):
                    stats["state framing"] += 1
                if is_frame_start(luma) and is_frame_start(state):
                    stats["frame number"] += 1
            if not is_frame_start(luma):
                li += 1
            if not is_frame_start(state):
                si += 1
            resync = True
            continue

        # one frame
        number = frame_number(luma)
        settings = settings_for(number)
        width, height = settings.width, settings.height
        pairs = []
        errors = set()
        for p in range(width * height):
            if li >= len(luma_beats) or si >= len(state_beats):
                break
            luma, state = luma_beats[li], state_beats[si]
            x = p % width
            start, last = int(p == 0), int(x == width - 1)
            if (luma.user & 1, luma.last) != (start, last):
                errors.add("luma framing")
            if (state.user & 1, state.last) != (start, last):
                errors.add("state framing")
            if errors:
                if stats is not None:
                    stats.update(errors)
                if not is_frame_start(luma):
                    li += 1
                if not is_frame_start(state):
                    si += 1
                resync = True
                break
            pairs.append((luma.data, state.data))
            li += 1
            si += 1

        if pairs:
            whole = len(pairs) == width * height
            result = run_frame(number, pairs, settings, lt_shape, whole, stats)
            result.errors = errors
            results.append(result)
    return results
