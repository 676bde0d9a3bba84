import random
import sys
from pathlib import Path

from model.dwc import (
    DESCRIPTOR,
    FLAG_FRAME_ERR,
    FLAG_ORDER_ERR,
    HEADER,
    PIXEL,
    RESERVED,
    RESERVED_DESCRIPTOR_MASK,
    Descriptor,
    Layer,
    fnv_hash,
    lcg_fill,
    make_user,
    stream_flags,
)

COMMAND = "python3 -m model.gen tests/cases"

# RECORD LAYOUT
# One record a line, a hex number of up to 316 bits: kind [3:0], layer [15:4],
# last [16], user [27:17], keep [59:28], data [315:60]. Data sits on top so that
# hashed and info records stay short.
ACT_BEAT = 0
ACT_LCG = 1                            # pixel beats from the generator, seed in data [31:0]
ACT_INFO = 2                           # sizes of the layer, see info_record
EXPECT_BEAT = 0
EXPECT_HASH = 1                        # FNV-1a of the data in data [31:0]
END = 15

# Layers with more result beats than this are checked by hash, to keep the files small.
HASH_ABOVE = 600


def record(kind, layer, data=0, keep=0, user=0, last=0):
    return kind | (layer << 4) | (last << 16) | (user << 17) | (keep << 28) | (data << 60)


def info_record(number, layer, result_beats, flags):
    data = (
        layer.width
        | (layer.height << 16)
        | (layer.channels << 32)
        | (layer.live << 48)
        | (layer.pixel_beat_count() << 64)
        | (result_beats << 96)
        | (flags << 128)
    )
    return record(ACT_INFO, number, data)


def random_weights(rng):
    while True:
        weights = tuple(rng.choice((0, 0, rng.randint(-128, 127), rng.randint(-128, 127), -128, 127)) for _ in range(4))
        if any(weights):
            return weights


def random_descriptor(rng, pattern=None, pruned=False, reserved=False):
    weights = (0, 0, 0, 0) if pruned else random_weights(rng)
    scale = rng.choice((rng.randint(1, 0xFFFF), rng.randint(1, 0xFF), 0xFFFF, 1))
    # Aim the shift so that most outputs land inside INT8, with some saturation.
    shift = max(0, min(31, scale.bit_length() + 16 - 7 + rng.randint(-3, 2)))
    bias = rng.choice((rng.randint(-5000, 5000), rng.randint(-(1 << 31), (1 << 31) - 1), 0))
    return Descriptor(
        weights=weights,
        pattern=rng.randint(0, 7) if pattern is None else pattern,
        bias=bias,
        scale=scale,
        shift=shift,
        reserved=rng.getrandbits(128) & RESERVED_DESCRIPTOR_MASK if reserved else 0,
    )


def corner_descriptors(rng):
    """Arithmetic corners: shift 0 and 31, scale 0 and 65535, wrapping bias, extreme weights."""
    return [
        Descriptor((127, 127, 127, 127), 0, (1 << 31) - 16, 1, 0),
        Descriptor((-128, -128, -128, -128), 3, -(1 << 31) + 8, 0xFFFF, 31),
        Descriptor((1, -1, 1, -1), 5, 0, 0, 5),
        Descriptor((-128, 127, -128, 127), 6, 12345, 0xFFFF, 0),
        Descriptor((3, 0, 0, 0), 1, -7, 0x8000, 16),
        Descriptor((0, 0, 0, 9), 7, 64, 0x1234, 14),
    ]


# Scales of the bias end layers. Near an end of INT32 the scaled bias moves
# across the upper bits of the product as the scale crosses 256 and 4096.
END_SCALES = ("zero", "256 to 511", "4097 to 8191", "small", "large")


def end_scale(rng, kind, shift):
    if kind == "zero":
        return 0
    if kind == "256 to 511":
        return rng.randint(256, 511)
    if kind == "4097 to 8191":
        return rng.randint(4097, 8191)
    if kind == "small":
        # Small enough above shift 24 for a wrapped accumulator to give an output inside INT8
        return rng.randint(1, (1 << (shift - 24)) - 1) if shift > 24 else rng.randint(1, 255)
    return rng.choice((0xFFFF, 0x8000, rng.randint(0x100, 0xFFFF)))


def bias_end_descriptors(rng, shifts):
    """Biases at and within 3000 of both ends of INT32, with strong weights, so that
    bias plus tap sum wraps the accumulator both ways at each shift and scale."""
    descriptors = []
    for shift in shifts:
        for top in (True, False):
            end = (1 << 31) - 1 if top else -(1 << 31)
            near = end - rng.randint(1, 3000) if top else end + rng.randint(1, 3000)
            for bias in (end, near):
                for kind in END_SCALES:
                    weights = tuple(rng.choice((127, -128, rng.randint(64, 127), -rng.randint(64, 128))) for _ in range(4))
                    descriptors.append(Descriptor(weights, rng.randint(0, 7), bias, end_scale(rng, kind, shift), shift))
    rng.shuffle(descriptors)
    return descriptors


def keep_everywhere(beats):
    """Sets tkeep on the bytes of empty slots and of columns at or beyond W."""
    for beat in beats:
        beat.keep = 0xFFFFFFFF


# The error flags of a layer, in info data [159:128], are those that the model
# gives for the case's release.
class CaseFile:
    def __init__(self, name, seed, release=(1, 1)):
        self.name = name
        self.release = release
        self.rng = random.Random(seed)
        self.act = []
        self.expect = []
        self.layers = 0
        self.sent = []                 # (layer, input image) of every layer, for the model's own tests

    def add_layer(self, layer, source="explicit", garbage=True, mutate=None, flags=0, holes=0, mutate_descriptors=None):
        """Adds a layer. source is "explicit" (random bytes in every kept byte) or
        "lcg" (the bench runs the generator). mutate(beats) may alter the pixel beats
        in ways that the engine must still take as the expected beat, and
        mutate_descriptors(beats) the descriptor beats likewise. holes clears
        that many random tkeep bits of pixels inside the tile, whose garbage the engine
        must take as zero. flags are the STATUS flags that the layer must set,
        and must agree with the model's."""
        rng = self.rng
        number = self.layers
        self.layers += 1

        if source == "lcg":
            seed = rng.getrandbits(32)
            fill = lcg_fill(seed)
        else:
            def fill(index, g, y, s, w, keep):
                data = 0
                for lane in range(32):
                    if (keep >> lane) & 1 or garbage:
                        data |= rng.getrandbits(8) << (8 * lane)
                return data

        pixel_beats = layer.pixel_beats(fill)
        for _ in range(holes):
            beat = rng.choice(pixel_beats)
            beat.keep &= ~(1 << rng.randrange(32))
        image = layer.inputs(pixel_beats)
        results = layer.result_beats(layer.outputs(image))
        self.sent.append((layer, image))
        if mutate is not None:
            mutate(pixel_beats)

        noise = rng.getrandbits(32) if garbage else 0
        descriptor_beats = layer.descriptor_beats(noise)
        if mutate_descriptors is not None:
            mutate_descriptors(descriptor_beats)
        found = stream_flags(layer, [layer.header_beat(noise)] + descriptor_beats + pixel_beats, self.release)
        if found != flags:
            raise SystemExit(f"{self.name} layer {number}: flags {flags} given, the model gives {found}")
        self.act.append(info_record(number, layer, len(results), flags))
        for beat in [layer.header_beat(noise)] + descriptor_beats:
            self.act.append(record(ACT_BEAT, number, beat.data, beat.keep, beat.user, beat.last))
        if source == "lcg":
            self.act.append(record(ACT_LCG, number, seed))
        else:
            for beat in pixel_beats:
                self.act.append(record(ACT_BEAT, number, beat.data, beat.keep, beat.user, beat.last))

        hashed = len(results) > HASH_ABOVE
        for beat in results:
            if hashed:
                self.expect.append(record(EXPECT_HASH, number, fnv_hash(beat.data), beat.keep, beat.user, beat.last))
            else:
                self.expect.append(record(EXPECT_BEAT, number, beat.data, beat.keep, beat.user, beat.last))
        return number

    def write(self, folder):
        for suffix, records in (("act", self.act), ("exp", self.expect)):
            path = Path(folder) / f"{self.name}.{suffix}.hex"
            with open(path, "w") as out:
                out.write(f"// Generated by {COMMAND}, do not edit\n")
                for value in records + [record(END, 0)]:
                    out.write(f"{value:x}\n")


def layer_of(rng, width, height, channels, pruned=0, patterns=None, reserved=False, odd_filler=False):
    pruned_set = set(rng.sample(range(channels), pruned))
    descriptors = []
    for c in range(channels):
        pattern = None if patterns is None else rng.choice(patterns)
        descriptors.append(random_descriptor(rng, pattern, c in pruned_set, reserved))
    filler = random_descriptor(rng).pack() if odd_filler else 0
    return Layer(width, height, descriptors, odd_filler=filler)


# CASES
def workload():
    case = CaseFile("workload", 1)
    rng = case.rng
    case.add_layer(layer_of(rng, 128, 16, 136, pruned=8), source="lcg")
    case.add_layer(layer_of(rng, 128, 16, 130, pruned=2), source="lcg")
    return case


def backpressure():
    case = CaseFile("backpressure", 2)
    rng = case.rng
    case.add_layer(layer_of(rng, 128, 6, 64), source="lcg")
    case.add_layer(layer_of(rng, 40, 5, 70, pruned=3))
    case.add_layer(layer_of(rng, 128, 3, 9, pruned=1))
    return case


def widths():
    case = CaseFile("widths", 3)
    rng = case.rng
    for width in (1, 7, 8, 9, 100, 127, 128):
        descriptors = [random_descriptor(rng, pattern) for pattern in range(8)]
        descriptors += [random_descriptor(rng, pattern) for pattern in rng.sample(range(8), 3)]
        descriptors += [random_descriptor(rng, pruned=True)]
        rng.shuffle(descriptors)
        height = 1 if width == 1 else 3
        case.add_layer(Layer(width, height, descriptors))
    corners = corner_descriptors(rng)
    case.add_layer(Layer(9, 4, corners))
    case.add_layer(Layer(1, 5, corners[:3]))
    case.add_layer(layer_of(rng, 100, 3, 16), holes=40)
    case.add_layer(layer_of(rng, 9, 4, 13, pruned=1), holes=10)

    # Bias ends at every shift, wrapping both ways
    case.add_layer(Layer(8, 2, bias_end_descriptors(rng, range(16))))
    case.add_layer(Layer(8, 2, bias_end_descriptors(rng, range(16, 32))))

    # Slot 9 as the last slot, empty in slices 1 to 3, then 2 and 3, then 3
    case.add_layer(layer_of(rng, 12, 2, 37), mutate=keep_everywhere)
    case.add_layer(layer_of(rng, 12, 2, 38))
    case.add_layer(layer_of(rng, 12, 2, 64 + 39), mutate=keep_everywhere)
    case.add_layer(layer_of(rng, 8, 1, 64 + 37))
    return case


def ranking():
    case = CaseFile("ranking", 4)
    rng = case.rng
    case.add_layer(layer_of(rng, 8, 2, 37, pruned=6, reserved=True, odd_filler=True))
    case.add_layer(layer_of(rng, 16, 2, 5, pruned=5))
    case.add_layer(layer_of(rng, 8, 3, 1))
    case.add_layer(layer_of(rng, 8, 1, 512, pruned=17, reserved=True))
    case.add_layer(layer_of(rng, 8, 2, 20, patterns=[3]))
    case.add_layer(layer_of(rng, 24, 2, 67, pruned=2, patterns=[0, 7], odd_filler=True))
    case.add_layer(layer_of(rng, 8, 2, 3, pruned=3))
    case.add_layer(layer_of(rng, 16, 3, 129, pruned=64, patterns=[2, 5, 6]))
    return case


def overlap():
    case = CaseFile("overlap", 5)
    rng = case.rng
    case.add_layer(layer_of(rng, 8, 2, 64))
    case.add_layer(layer_of(rng, 16, 3, 45, pruned=4))
    case.add_layer(layer_of(rng, 8, 2, 64))
    case.add_layer(layer_of(rng, 8, 1, 7))
    case.add_layer(layer_of(rng, 16, 4, 128))
    case.add_layer(layer_of(rng, 8, 4, 128))

    # One-row groups, so that the next group's descriptors arrive while its slots
    # are about to start. Below 128 live, to stay out of the rate figures.
    case.add_layer(layer_of(rng, 8, 1, 127))
    case.add_layer(layer_of(rng, 8, 1, 100))
    case.add_layer(layer_of(rng, 8, 1, 40))
    return case


def resets():
    case = CaseFile("resets", 6)
    rng = case.rng
    case.add_layer(layer_of(rng, 64, 4, 40, pruned=2))
    case.add_layer(layer_of(rng, 16, 3, 12))
    case.add_layer(layer_of(rng, 128, 4, 20, pruned=1))
    case.add_layer(layer_of(rng, 8, 2, 6))

    def wrong_type(beats):
        beats[5].user = make_user(DESCRIPTOR, beats[5].rank)

    case.add_layer(layer_of(rng, 16, 2, 10), mutate=wrong_type, flags=FLAG_FRAME_ERR)
    return case


def ring():
    case = CaseFile("ring", 7)
    rng = case.rng
    case.add_layer(layer_of(rng, 16, 2, 8))

    def wrong_rank(beats):
        beats[3].user = make_user(PIXEL, beats[3].rank + 4)

    case.add_layer(layer_of(rng, 16, 2, 12), mutate=wrong_rank, flags=FLAG_ORDER_ERR)

    def wrong_type(beats):
        beats[2].user = make_user(DESCRIPTOR, beats[2].rank)

    case.add_layer(layer_of(rng, 16, 2, 12), mutate=wrong_type, flags=FLAG_FRAME_ERR)

    def early_last(beats):
        beats[1].last = 1

    case.add_layer(layer_of(rng, 16, 2, 12), mutate=early_last, flags=FLAG_FRAME_ERR)

    def reserved_type(beats):
        beats[4].user = make_user(RESERVED, beats[4].rank)

    case.add_layer(layer_of(rng, 16, 2, 12), mutate=reserved_type, flags=FLAG_FRAME_ERR)
    case.add_layer(layer_of(rng, 128, 4, 16), source="lcg")

    def wrong_channel(beats):
        beats[1].user = make_user(DESCRIPTOR, 6)

    case.add_layer(layer_of(rng, 16, 2, 9), mutate_descriptors=wrong_channel, flags=FLAG_ORDER_ERR)

    def header_type(beats):
        beats[3].user = make_user(HEADER, beats[3].rank)

    case.add_layer(layer_of(rng, 16, 2, 12), mutate=header_type, flags=FLAG_FRAME_ERR)

    def pixel_type(beats):
        beats[2].user = make_user(PIXEL, 4)

    case.add_layer(layer_of(rng, 16, 2, 9), mutate_descriptors=pixel_type, flags=FLAG_FRAME_ERR)
    return case


def memories():
    case = CaseFile("memories", 8)
    rng = case.rng
    case.add_layer(layer_of(rng, 128, 12, 4))
    case.add_layer(layer_of(rng, 16, 6, 16))
    case.add_layer(layer_of(rng, 16, 6, 16))
    case.add_layer(layer_of(rng, 32, 9, 68, pruned=1))
    return case


def mixed():
    case = CaseFile("mixed", 9)
    rng = case.rng
    for _ in range(24):
        channels = rng.choice((rng.randint(1, 12), rng.randint(1, 80), rng.randint(60, 140)))
        width = rng.choice((rng.randint(1, 128), rng.randint(1, 24), 8 * rng.randint(1, 16)))
        height = rng.randint(1, 4)
        pruned = rng.randint(0, channels // 3)
        patterns = rng.choice((None, None, rng.sample(range(8), rng.randint(1, 3))))
        case.add_layer(layer_of(rng, width, height, channels, pruned, patterns, reserved=rng.random() < 0.3,
                                odd_filler=rng.random() < 0.5), holes=rng.choice((0, 0, 5)))
    return case


def drop_last(beats):
    beats[-1].last = 0


def tlast():
    """Release 1.2: each layer with act_tlast missing on its last beat follows the
    same sizes and descriptors with it. Not in the release 1.1 bench."""
    case = CaseFile("tlast", 10, release=(1, 2))
    rng = case.rng
    pixels = layer_of(rng, 16, 2, 12)
    empty = layer_of(rng, 16, 2, 6, pruned=6)
    # A live descriptor in the ignored upper half of the last beat
    empty_odd = layer_of(rng, 8, 1, 5, pruned=5, odd_filler=True)
    short = layer_of(rng, 8, 1, 4)
    case.add_layer(pixels)
    case.add_layer(pixels, mutate=drop_last, flags=FLAG_FRAME_ERR)
    case.add_layer(empty)
    case.add_layer(empty, mutate_descriptors=drop_last, flags=FLAG_FRAME_ERR)
    case.add_layer(empty_odd)
    case.add_layer(empty_odd, mutate_descriptors=drop_last, flags=FLAG_FRAME_ERR)
    case.add_layer(layer_of(rng, 24, 3, 70, pruned=3))
    case.add_layer(short, mutate=drop_last, flags=FLAG_FRAME_ERR)
    return case


CASES = (workload, backpressure, widths, ranking, overlap, resets, ring, memories, mixed, tlast)


def main(argv):
    folder = Path(argv[1] if len(argv) > 1 else "tests/cases")
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        case = make()
        case.write(folder)
        print(f"{case.name}: {case.layers} layers, {len(case.act)} act records, {len(case.expect)} expected beats")


if __name__ == "__main__":
    main(sys.argv)
