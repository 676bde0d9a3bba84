from dataclasses import dataclass, field

# SIZES
SLICES = 4
SLOTS = 16
GROUP = SLICES * SLOTS
WORD_PIXELS = 8
BEAT_BYTES = 32

# BEAT TYPES
PIXEL = 0
HEADER = 1
DESCRIPTOR = 2
RESERVED = 3

# Taps of the 3x3 window (row-major, tap t at dy = t // 3, dx = t % 3) kept by each pattern.
PATTERN_TAPS = (
    (0, 1, 3, 4),
    (1, 2, 4, 5),
    (3, 4, 6, 7),
    (4, 5, 7, 8),
    (1, 3, 4, 5),
    (1, 4, 5, 7),
    (3, 4, 5, 7),
    (1, 3, 4, 7),
)

# STATUS flags of the stream checks, and the release from which a layer's last
# beat without act_tlast sets FRAME_ERR. Releases are (major, minor).
FLAG_FRAME_ERR = 1
FLAG_ORDER_ERR = 2
RELEASE = (1, 1)
TLAST_CHECK_FROM = (1, 2)

# Pixel generator of long runs: x <- x * A + C mod 2^32, eight steps a beat, the
# state after step j filling data bits [32j+31:32j].
LCG_A = 1664525
LCG_C = 1013904223

# FNV-1a over the 32 data bytes of a result beat, byte 0 first
FNV_BASIS = 0x811C9DC5
FNV_PRIME = 0x01000193

MASK32 = (1 << 32) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_div(a, b):
    return -(-a // b)


@dataclass
class Descriptor:
    weights: tuple = (0, 0, 0, 0)      # w0..w3, signed INT8
    pattern: int = 0
    bias: int = 0                      # signed INT32
    scale: int = 0                     # unsigned 16 bits
    shift: int = 0                     # 0 to 31
    reserved: int = 0                  # bits [127:117] and [63:35] as sent, ignored

    @property
    def live(self):
        return any(w != 0 for w in self.weights)

    def pack(self):
        word = 0
        for k, w in enumerate(self.weights):
            word |= (w & 0xFF) << (8 * k)
        word |= (self.pattern & 0x7) << 32
        word |= (self.bias & MASK32) << 64
        word |= (self.scale & 0xFFFF) << 96
        word |= (self.shift & 0x1F) << 112
        return word | (self.reserved & RESERVED_DESCRIPTOR_MASK)

    @classmethod
    def unpack(cls, word):
        weights = tuple(signed(word >> (8 * k), 8) for k in range(4))
        return cls(
            weights=weights,
            pattern=(word >> 32) & 0x7,
            bias=signed(word >> 64, 32),
            scale=(word >> 96) & 0xFFFF,
            shift=(word >> 112) & 0x1F,
            reserved=word & RESERVED_DESCRIPTOR_MASK,
        )


RESERVED_DESCRIPTOR_MASK = (((1 << 29) - 1) << 35) | (((1 << 11) - 1) << 117)


@dataclass
class Beat:
    data: int
    keep: int
    user: int
    last: int

    @property
    def rank(self):
        return self.user >> 2


def make_user(kind, number):
    return ((number & 0x1FF) << 2) | (kind & 0x3)


def pack_header(width, height, channels):
    assert 1 <= width <= 128 and 1 <= height <= 256 and 1 <= channels <= 512
    return (width - 1) | ((height - 1) << 8) | ((channels - 1) << 16)


def unpack_header(word):
    return (word & 0x7F) + 1, ((word >> 8) & 0xFF) + 1, ((word >> 16) & 0x1FF) + 1


def requantize(acc, scale, shift):
    t = signed(acc, 32) * scale
    if shift > 0:
        t = (t + (1 << (shift - 1))) >> shift
    return min(127, max(-128, t))


def rank_channels(descriptors):
    """Live channel numbers in rank order: pattern ascending, channel number descending."""
    live = [c for c, d in enumerate(descriptors) if d.live]
    return sorted(live, key=lambda c: (descriptors[c].pattern, -c))


def place(rank):
    """Slice, slot and group of rank k."""
    return rank % SLICES, (rank // SLICES) % SLOTS, rank // GROUP


def group_count(live):
    return ceil_div(live, GROUP)


def group_slots(live, group):
    return ceil_div(min(GROUP, live - GROUP * group), SLICES)


def lcg_next(state):
    return (state * LCG_A + LCG_C) & MASK32


def lcg_beat(state):
    """Data of one beat from the generator, and the state after it."""
    data = 0
    for j in range(8):
        state = lcg_next(state)
        data |= state << (32 * j)
    return data, state


def fnv_hash(data):
    h = FNV_BASIS
    for i in range(BEAT_BYTES):
        h ^= (data >> (8 * i)) & 0xFF
        h = (h * FNV_PRIME) & MASK32
    return h


@dataclass
class Layer:
    width: int
    height: int
    descriptors: list
    odd_filler: int = 0                # upper half of the last descriptor beat with C odd
    ranks: list = field(init=False)

    def __post_init__(self):
        self.ranks = rank_channels(self.descriptors)

    @property
    def channels(self):
        return len(self.descriptors)

    @property
    def live(self):
        return len(self.ranks)

    @property
    def words(self):
        return ceil_div(self.width, WORD_PIXELS)

    # STREAM LAYOUT
    def slot_rows(self):
        """(group, row, slot) in stream order, for input rows and output rows alike."""
        for g in range(group_count(self.live)):
            for y in range(self.height):
                for s in range(group_slots(self.live, g)):
                    yield g, y, s

    def word_keep(self, g, s, w):
        keep = 0
        for i in range(SLICES):
            if GROUP * g + SLICES * s + i >= self.live:
                continue
            for b in range(WORD_PIXELS):
                if WORD_PIXELS * w + b < self.width:
                    keep |= 1 << (WORD_PIXELS * i + b)
        return keep

    def pixel_positions(self):
        """(group, row, slot, word, keep, user) of every pixel beat in stream order."""
        for g, y, s in self.slot_rows():
            for w in range(self.words):
                yield g, y, s, w, self.word_keep(g, s, w), make_user(PIXEL, GROUP * g + SLICES * s)

    def pixel_beat_count(self):
        return sum(1 for _ in self.slot_rows()) * self.words

    def header_beat(self, keep=0xFFFFFFFF):
        data = pack_header(self.width, self.height, self.channels)
        return Beat(data, keep, make_user(HEADER, 0), 0)

    def descriptor_beats(self, keep=0xFFFFFFFF):
        beats = []
        count = ceil_div(self.channels, 2)
        for j in range(count):
            low = self.descriptors[2 * j].pack()
            if 2 * j + 1 < self.channels:
                high = self.descriptors[2 * j + 1].pack()
            else:
                high = self.odd_filler
            last = 1 if (j == count - 1 and self.live == 0) else 0
            beats.append(Beat(low | (high << 128), keep, make_user(DESCRIPTOR, 2 * j), last))
        return beats

    def pixel_beats(self, fill):
        """Pixel beats whose data comes from fill(index, group, row, slot, word, keep)."""
        beats = []
        total = self.pixel_beat_count()
        for index, (g, y, s, w, keep, user) in enumerate(self.pixel_positions()):
            data = fill(index, g, y, s, w, keep)
            beats.append(Beat(data, keep, user, 1 if index == total - 1 else 0))
        return beats

    # ENGINE VIEW
    def inputs(self, pixel_beats):
        """Input image of each rank as the engine stores it: bytes with tkeep clear,
        columns at or beyond W and empty slots read as zero."""
        image = [[[0] * self.width for _ in range(self.height)] for _ in range(self.live)]
        positions = list(self.pixel_positions())
        assert len(positions) == len(pixel_beats)
        for (g, y, s, w, _, _), beat in zip(positions, pixel_beats):
            for i in range(SLICES):
                rank = GROUP * g + SLICES * s + i
                if rank >= self.live:
                    continue
                for b in range(WORD_PIXELS):
                    x = WORD_PIXELS * w + b
                    lane = WORD_PIXELS * i + b
                    if x < self.width and (beat.keep >> lane) & 1:
                        image[rank][y][x] = signed(beat.data >> (8 * lane), 8)
        return image

    def accumulators(self, image):
        """Bias plus tap sum of every output of each rank, before the 32-bit wrap."""
        result = []
        for rank, channel in enumerate(self.ranks):
            d = self.descriptors[channel]
            taps = PATTERN_TAPS[d.pattern]
            source = image[rank]
            plane = []
            for y in range(self.height):
                row = []
                for x in range(self.width):
                    acc = d.bias
                    for k, t in enumerate(taps):
                        yy = y + t // 3 - 1
                        xx = x + t % 3 - 1
                        if 0 <= yy < self.height and 0 <= xx < self.width:
                            acc += d.weights[k] * source[yy][xx]
                    row.append(acc)
                plane.append(row)
            result.append(plane)
        return result

    def outputs(self, image):
        """Output image of each rank."""
        result = []
        for rank, plane in enumerate(self.accumulators(image)):
            d = self.descriptors[self.ranks[rank]]
            result.append([[requantize(acc & MASK32, d.scale, d.shift) for acc in row] for row in plane])
        return result

    def result_beats(self, outputs):
        beats = []
        positions = list(self.pixel_positions())
        for index, (g, y, s, w, keep, user) in enumerate(positions):
            data = 0
            for i in range(SLICES):
                rank = GROUP * g + SLICES * s + i
                if rank >= self.live:
                    continue
                for b in range(WORD_PIXELS):
                    x = WORD_PIXELS * w + b
                    if x < self.width:
                        data |= (outputs[rank][y][x] & 0xFF) << (8 * (WORD_PIXELS * i + b))
            beats.append(Beat(data, keep, user, 1 if index == len(positions) - 1 else 0))
        return beats


def stream_flags(layer, beats, release=RELEASE, check_order=True):
    """STATUS flags that one layer's beats set, header first, as the engine takes
    them while it is not discarding."""
    descriptors = ceil_div(layer.channels, 2)
    pixels = list(layer.pixel_positions())
    assert len(beats) == 1 + descriptors + len(pixels)
    flags = 0
    for index, beat in enumerate(beats):
        final = index == len(beats) - 1
        if index == 0:
            kind, rank = HEADER, None
        elif index <= descriptors:
            kind, rank = DESCRIPTOR, 2 * (index - 1)
        else:
            kind, rank = PIXEL, pixels[index - 1 - descriptors][5] >> 2
        if beat.user & 0x3 != kind or (beat.last and not final):
            flags |= FLAG_FRAME_ERR
        if final and not beat.last and release >= TLAST_CHECK_FROM:
            flags |= FLAG_FRAME_ERR
        if check_order and rank is not None and beat.rank != rank:
            flags |= FLAG_ORDER_ERR
    return flags


def lcg_fill(seed):
    """A fill function for Layer.pixel_beats that runs the generator from seed."""
    state = [seed & MASK32]

    def fill(index, g, y, s, w, keep):
        data, state[0] = lcg_beat(state[0])
        return data

    return fill

