"""Bit-exact reference model of the Enshi-LFM pixel function and tile statistics."""

from collections import namedtuple

MASK20 = (1 << 20) - 1
UNITY_GAIN = 4096
LATENCY_LEAD = 38
WINDOW_WIDTH = 3
TILE_WIDTH = 16
TILE_HEIGHT = 8

SEED = [((1 << 23) + d) // (2 * d) for d in (65 + 2 * i for i in range(32))]
RECIPROCAL = [0] + [((1 << 18) + c // 2) // c for c in range(1, 15)]


def sat(value, bits):
    return min(value, (1 << bits) - 1)


def clamp(value, low, high):
    # low is tested first, which only matters when low > high
    if value < low:
        return low
    if value > high:
        return high
    return value


# register map

Register = namedtuple("Register", "address name kind reset mask")

REGISTERS = [
    Register(0x000, "ID", "ro", 0x4C464D01, 0xFFFFFFFF),
    Register(0x004, "CONTROL", "shadow", 0x00000001, 0x1),
    Register(0x008, "COMMIT", "w1s", 0x00000001, 0x1),
    Register(0x00C, "STATUS", "w1c", 0x00000000, 0x3F),
    Register(0x010, "IRQ_ENABLE", "rw", 0x00000000, 0x3F),
    Register(0x014, "FRAME_WIDTH", "shadow", 1920, 0x7FF),
    Register(0x018, "FRAME_HEIGHT", "shadow", 1536, 0x7FF),
    Register(0x01C, "LINE_PERIOD", "shadow", 2400, 0xFFF),
    Register(0x020, "CFA_PHASE", "shadow", 0, 0x3),
    Register(0x024, "SMAX_FACTOR", "shadow", 0x100, 0xFFF),
    Register(0x028, "SMOOTH_SHIFT", "shadow", 2, 0x7),
    Register(0x02C, "GAIN_MIN", "shadow", 0x0400, 0xFFFF),
    Register(0x030, "GAIN_MAX", "shadow", 0x4000, 0xFFFF),
] + [
    Register(0x040 + 4 * i, "BLACK_%d" % i, "shadow", 0, 0xFFF) for i in range(4)
] + [
    Register(0x050 + 4 * i, "RATIO_%d" % i, "shadow", 0x0100, 0xFFFF) for i in range(4)
] + [
    Register(0x080 + 4 * k, "NOISE_%d" % k, "shadow", 0x01000, 0xFFFFF) for k in range(16)
] + [
    Register(0x0C0, "FRAME_COUNT", "ro", 0, 0xFFFF),
    Register(0x0C4, "STATS_STATUS", "ro", 0, 0x80FFFFFF),
    Register(0x0C8, "BIST_STATUS", "ro", 0, 0x303FF),
]

REGISTER_BY_NAME = {r.name: r for r in REGISTERS}
REGISTER_BY_ADDRESS = {r.address: r for r in REGISTERS}
STATS_BASE = 0x800
STATS_ENTRIES = 480

STATUS_FRAME_DONE = 1 << 0
STATUS_STATS_READY = 1 << 1
STATUS_EARLY_START = 1 << 2
STATUS_MISSING_START = 1 << 3
STATUS_SHORT_LINE = 1 << 4
STATUS_LONG_LINE = 1 << 5


def address(name):
    return REGISTER_BY_NAME[name].address


class Settings:
    """Shadow settings of one frame, built from holding register values."""

    FIELDS = ["CONTROL", "FRAME_WIDTH", "FRAME_HEIGHT", "LINE_PERIOD", "CFA_PHASE",
              "SMAX_FACTOR", "SMOOTH_SHIFT", "GAIN_MIN", "GAIN_MAX"] + \
             ["BLACK_%d" % i for i in range(4)] + ["RATIO_%d" % i for i in range(4)] + \
             ["NOISE_%d" % k for k in range(16)]

    def __init__(self, **values):
        self.registers = {name: REGISTER_BY_NAME[name].reset for name in self.FIELDS}
        self.update(**values)

    def update(self, **values):
        for name, value in values.items():
            name = name.upper()
            if name not in self.registers:
                raise KeyError(name)
            self.registers[name] = value & REGISTER_BY_NAME[name].mask
        return self

    def copy(self, **values):
        other = Settings()
        other.registers = dict(self.registers)
        return other.update(**values)

    def __getitem__(self, name):
        return self.registers[name]

    @property
    def enable(self):
        return self.registers["CONTROL"] & 1

    @property
    def width(self):
        return self.registers["FRAME_WIDTH"]

    @property
    def height(self):
        return self.registers["FRAME_HEIGHT"]

    @property
    def line_period(self):
        return self.registers["LINE_PERIOD"]

    @property
    def cfa_phase(self):
        return self.registers["CFA_PHASE"]

    @property
    def black(self):
        return [self.registers["BLACK_%d" % i] for i in range(4)]

    @property
    def ratio(self):
        return [self.registers["RATIO_%d" % i] for i in range(4)]

    @property
    def noise(self):
        return [self.registers["NOISE_%d" % k] for k in range(16)]

    def latency(self):
        return 2 * self.line_period + LATENCY_LEAD


def channel(x, y, cfa_phase):
    return 2 * ((y & 1) ^ (cfa_phase >> 1)) + ((x & 1) ^ (cfa_phase & 1))


# input normalizer and sub-frame estimator

Estimate = namedtuple("Estimate", "value flag margin")


def normalize(word, settings):
    values = []
    for i, (black, ratio) in enumerate(zip(settings.black, settings.ratio)):
        capture = (word >> (12 * i)) & 0xFFF
        dark = max(capture - black, 0)
        values.append(sat((dark * ratio) >> 8, 20))
    return values


def threshold(mean, noise):
    k = (mean >> 16) & 0xF
    fraction = (mean >> 8) & 0xFF
    low = noise[k]
    high = noise[k + 1] if k < 15 else noise[15]
    # python's >> floors, as the specification's does
    return (low + (((high - low) * fraction) >> 8)) & MASK20


def estimate(word, settings):
    values = normalize(word, settings)
    mean = sum(values) >> 2
    spread = max(values) - min(values)
    thr = threshold(mean, settings.noise)
    flag = bool(settings.enable) and spread > thr
    smax = sat((max(values) * settings["SMAX_FACTOR"]) >> 8, 20)
    margin = sat(abs(spread - thr) >> 6, 11)
    return Estimate(smax if flag else mean, flag, margin)


def estimator_word(e):
    return (e.margin << 21) | (int(e.flag) << 20) | e.value


# gain match

def neighbour_offsets(window):
    half = (window - 1) // 2
    return [(dx, dy) for dy in (-2, 0, 2) for dx in range(-half, half + 1)
            if dx % 2 == 0 and (dx, dy) != (0, 0)]


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


def reference(neighbours):
    """neighbours: list of (value, flag) of the same-color positions."""
    use = [not flag for _, flag in neighbours]
    if not any(use):
        use = [True] * len(neighbours)
    count = sum(use)
    total = sum(value for (value, _), u in zip(neighbours, use) if u)
    return sat((total * RECIPROCAL[count]) >> 18, 20)


def leading_zeros(value):
    return 20 - value.bit_length()


def reciprocal_step(mantissa):
    seed = SEED[(mantissa >> 10) & 0x1F]
    error = (1 << 32) - mantissa * seed
    assert 0 <= error < (1 << 32)
    result = (seed * error) >> 31
    assert result < (1 << 17)
    return result


def target_gain(value, ref, gain_min, gain_max):
    if value == 0:
        return gain_max
    lz = leading_zeros(value)
    mantissa = ((value << lz) & MASK20) >> 4
    product = ref * reciprocal_step(mantissa)
    return clamp(product >> (23 - lz), gain_min, gain_max)


def recurrence_step(gain, new_gain, shift):
    return gain + ((new_gain - gain) >> shift)


def apply_gain(value, gain):
    return sat((value * gain + 2048) >> 12, 20)


def output_word(e, out):
    return ((e.margin >> 8) << 21) | (int(e.flag) << 20) | out


# whole frame

def estimate_frame(words, settings):
    return [[estimate(w, settings) for w in row] for row in words]


def gain_match_frame(est, settings, window=WINDOW_WIDTH):
    """Output words of a well-formed frame, given its estimator results."""
    height = len(est)
    width = len(est[0])
    offsets = neighbour_offsets(window)
    shift = settings["SMOOTH_SHIFT"]
    gain_min, gain_max = settings["GAIN_MIN"], settings["GAIN_MAX"]
    outputs = []
    for y in range(height):
        gain = UNITY_GAIN
        row = []
        for x in range(width):
            e = est[y][x]
            out = e.value
            if e.flag:
                neighbours = []
                for dx, dy in offsets:
                    n = est[mirror(y + dy, height)][mirror(x + dx, width)]
                    neighbours.append((n.value, n.flag))
                ref = reference(neighbours)
                gain = recurrence_step(gain, target_gain(e.value, ref, gain_min, gain_max), shift)
                out = apply_gain(e.value, gain)
            row.append(output_word(e, out))
        outputs.append(row)
    return outputs


def process_frame(words, settings, window=WINDOW_WIDTH):
    est = estimate_frame(words, settings)
    return est, gain_match_frame(est, settings, window)


# frames with an input fault

def faulty_rows(height, fault, row):
    """Output rows of a frame with one input fault at input row `row`.

    Returns {output row: "exact" or "free"}. A free row keeps its line timing and sideband but its
    data is not specified. Rows that are not listed never leave.
    """
    rows = {r: "exact" for r in range(height)}
    if fault in ("long_line", "missing_start"):
        return rows
    if fault == "short_line":
        for r in range(row - 2, row + 3):
            if 0 <= r < height:
                rows[r] = "free"
        return rows
    if fault == "gap":
        if row >= 2:
            rows[row - 2] = "free"
        return rows
    # A frame start cuts the frame. For "cut", `row` counts the input rows and flush rows that had
    # started, the flush rows as rows height and height + 1. For "cut_inside", `row` is the input
    # row that the frame start ended after at least one pixel.
    last_launched = row - 1 if fault == "cut" else row
    rows = {r: "exact" for r in range(min(last_launched - 1, height))}
    if fault == "cut_inside" and row >= 2:
        rows[row - 2] = "free"
    return rows


def row_status(length, width):
    """Error bits of an input row whose TLAST comes on its pixel `length`, counted from 1."""
    if length < width:
        return STATUS_SHORT_LINE
    if length > width:
        return STATUS_LONG_LINE
    return 0


# frame timing

FrameStart = namedtuple("FrameStart", "start width height period")
OutputRow = namedtuple("OutputRow", "row first count last kind")
FrameOutcome = namedtuple("FrameOutcome", "rows done cut")


def frame_rows(frame, following=None):
    """Output rows and FRAME_DONE clock of a well-formed frame, given the start of the next one.

    Output row r is launched when input row r + 2 starts, and the last two rows when the two flush
    rows start, LINE_PERIOD and 2 x LINE_PERIOD after the last input row. Each row leaves
    LATENCY_LEAD clocks after its launch. The next frame starts between two rows of this one. An
    input row cannot start in the clock of that frame start, because the frame start takes its place,
    but a flush row that is launched in that clock has started.
    """
    if frame.height == 1:
        # no flush row and no output row, and every row has been received after the first
        return FrameOutcome([], None, False)
    starts = [frame.start + y * frame.period for y in range(frame.height + 2)]

    def row(r, kind, count=frame.width, last=True):
        return OutputRow(r, starts[r + 2] + LATENCY_LEAD, count, last, kind)

    if following is None:
        rows = [row(r, "exact") for r in range(frame.height)]
        return FrameOutcome(rows, rows[-1].first + frame.width - 1, False)

    begun = following.start
    started = sum(1 for y, s in enumerate(starts) if s < begun or (y >= frame.height and s == begun))
    assert started >= 1
    if started < frame.height + 2:
        # EARLY_START; a frame start soon after the row before it leaves old pixels in the pipeline
        kinds = faulty_rows(frame.height, "cut", started)
        if started >= 3 and begun - starts[started - 1] < frame.width + 64:
            kinds[started - 3] = "free"
        rows = [row(r, kind) for r, kind in sorted(kinds.items())]
        assert all(r.first + r.count <= begun + 2 * following.period + LATENCY_LEAD for r in rows)
        return FrameOutcome(rows, None, True)

    # the last flush row has started: every row leaves, and that row's data is free; the next
    # frame's first output row cuts it, without TLAST, in the clock before that row
    rows = [row(r, "exact") for r in range(frame.height - 1)]
    last = row(frame.height - 1, "free")
    next_first = begun + 2 * following.period + LATENCY_LEAD
    if next_first < last.first + frame.width:
        last = row(frame.height - 1, "free", count=next_first - last.first, last=False)
    rows.append(last)
    return FrameOutcome(rows, last.first + last.count - 1, False)


def frame_outcomes(frames):
    """FrameOutcome of each of a sequence of FrameStart; cut tells that the next start set EARLY_START."""
    return [frame_rows(frame, following) for frame, following in zip(frames, frames[1:] + [None])]


# tile statistics

def tile_rows(est, settings):
    """Entries written per tile row: list of (tile_row, last_row, {entry: word})."""
    height = len(est)
    width = len(est[0])
    columns = (width + TILE_WIDTH - 1) // TILE_WIDTH
    finished = []
    for top in range(0, height, TILE_HEIGHT):
        sums = {}
        counts = {}
        for y in range(top, min(top + TILE_HEIGHT, height)):
            for x in range(width):
                e = est[y][x]
                key = 4 * (x // TILE_WIDTH) + channel(x, y, settings.cfa_phase)
                sums.setdefault(key, 0)
                counts.setdefault(key, 0)
                if not e.flag:
                    sums[key] += e.value
                    counts[key] += 1
        entries = {key: (counts[key] << 25) | sums[key] for key in sums}
        assert len(entries) == 4 * columns
        finished.append((top // TILE_HEIGHT, min(top + TILE_HEIGHT, height) - 1, entries))
    return finished


def check_tables():
    assert SEED[0] == 64528 and all(s < (1 << 16) for s in SEED)
    assert RECIPROCAL[1] == 262144
    for mantissa in range(1 << 15, 1 << 16):
        reciprocal_step(mantissa)
    return True


if __name__ == "__main__":
    check_tables()
    print("SEED", " ".join("%d" % s for s in SEED))
    print("RECIPROCAL", " ".join("%d" % r for r in RECIPROCAL[1:]))
