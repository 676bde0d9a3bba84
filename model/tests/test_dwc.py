import pytest

from model.dwc import (
    DESCRIPTOR,
    FLAG_FRAME_ERR,
    FLAG_ORDER_ERR,
    PIXEL,
    Descriptor,
    Layer,
    group_count,
    group_slots,
    lcg_next,
    pack_header,
    place,
    make_user,
    rank_channels,
    requantize,
    stream_flags,
    unpack_header,
)


def plain(pattern, weights=(1, 1, 1, 1), bias=0, scale=1, shift=0):
    return Descriptor(weights, pattern, bias, scale, shift)


def image_beats(layer, rows):
    """Pixel beats of a one-channel layer of width up to 8 from a list of rows."""
    def fill(index, g, y, s, w, keep):
        data = 0
        for x, value in enumerate(rows[y]):
            data |= (value & 0xFF) << (8 * x)
        return data
    return layer.pixel_beats(fill)


# RANKING AND DEALING
def test_rank_example_of_the_interface():
    descriptors = [plain(5), plain(0), plain(0), plain(2)]
    assert rank_channels(descriptors) == [2, 1, 3, 0]


def test_pruned_channels_are_skipped():
    descriptors = [plain(1), plain(0, weights=(0, 0, 0, 0)), plain(1, weights=(0, 0, 0, 5))]
    assert rank_channels(descriptors) == [2, 0]


def test_dealing():
    assert place(0) == (0, 0, 0)
    assert place(5) == (1, 1, 0)
    assert place(63) == (3, 15, 0)
    assert place(64) == (0, 0, 1)
    assert place(70) == (2, 1, 1)
    assert group_count(70) == 2
    assert group_slots(70, 0) == 16
    assert group_slots(70, 1) == 2
    assert group_slots(1, 0) == 1


# PACKING
def test_header():
    assert pack_header(128, 256, 512) == 0x1FFFF7F
    assert pack_header(1, 1, 1) == 0
    assert unpack_header(0x0230110) == (17, 2, 36)


def test_descriptor():
    word = Descriptor((1, -1, 2, -128), 5, -2, 0x1234, 7).pack()
    assert word & 0xFFFFFFFF == 0x8002FF01
    assert (word >> 32) & 0xFFFFFFFF == 5
    assert (word >> 64) & 0xFFFFFFFF == 0xFFFFFFFE
    assert (word >> 96) & 0xFFFF == 0x1234
    assert word >> 112 == 7
    assert Descriptor.unpack(word) == Descriptor((1, -1, 2, -128), 5, -2, 0x1234, 7)


def test_descriptor_beats_with_odd_count():
    layer = Layer(8, 1, [plain(0), plain(1), plain(2)], odd_filler=0xABC)
    beats = layer.descriptor_beats()
    assert [b.user for b in beats] == [(0 << 2) | 2, (2 << 2) | 2]
    assert beats[1].data >> 128 == 0xABC
    assert [b.last for b in beats] == [0, 0]


def test_last_on_descriptor_when_nothing_is_live():
    layer = Layer(8, 2, [plain(0, weights=(0, 0, 0, 0))] * 3)
    assert [b.last for b in layer.descriptor_beats()] == [0, 1]
    assert layer.pixel_beat_count() == 0


# REQUANTIZE
def test_requantize_rounding():
    assert requantize(100, 3, 2) == 75
    assert requantize(-5, 1, 1) == -2
    assert requantize(-3, 1, 1) == -1
    assert requantize(-6, 1, 2) == -1
    assert requantize(7, 1, 0) == 7


def test_requantize_saturates():
    assert requantize(1000, 1, 0) == 127
    assert requantize(-1000, 1, 0) == -128
    assert requantize(0x7FFFFFFF, 0xFFFF, 31) == 127
    assert requantize(0x80000000, 0xFFFF, 31) == -128
    assert requantize(0x80000000, 0, 31) == 0


# WINDOWS
def test_pattern0_window_with_zero_edges():
    layer = Layer(3, 3, [plain(0, weights=(1, 2, 3, 4))])
    rows = [[1, 2, 3], [4, 5, 6], [7, 8, 9]]
    out = layer.outputs(layer.inputs(image_beats(layer, rows)))[0]
    assert out[0][0] == 4
    assert out[1][1] == 37
    assert out[2][2] == 77
    assert out[0][2] == 18


def test_pattern3_window_with_zero_edges():
    layer = Layer(3, 3, [plain(3)])
    rows = [[1, 2, 3], [4, 5, 6], [7, 8, 9]]
    out = layer.outputs(layer.inputs(image_beats(layer, rows)))[0]
    assert out[0][0] == 12
    assert out[0][2] == 9
    assert out[2][2] == 9


def test_bias_wraps_at_32_bits():
    layer = Layer(1, 1, [plain(0, weights=(0, 0, 0, 127), bias=0x7FFFFFFF)])
    out = layer.outputs(layer.inputs(image_beats(layer, [[1]])))[0]
    assert out[0][0] == -128


# STREAMS
def test_keep_of_a_partial_word():
    layer = Layer(9, 1, [plain(0)] * 3)
    positions = list(layer.pixel_positions())
    assert len(positions) == 2
    assert positions[0][4] == 0x00FFFFFF
    assert positions[1][4] == 0x00010101


def test_bytes_without_keep_are_zero():
    layer = Layer(2, 1, [plain(4, weights=(0, 0, 1, 0))])
    beats = layer.pixel_beats(lambda *args: 0x7F7F7F05)
    image = layer.inputs(beats)
    assert image[0] == [[5, 0x7F]]
    results = layer.result_beats(layer.outputs(image))
    assert results[0].data == 0x7F05
    assert results[0].keep == 0x3
    assert results[0].last == 1


def test_stream_order_and_ranks():
    layer = Layer(16, 2, [plain(0)] * 70)
    users = [p[5] >> 2 for p in layer.pixel_positions()]
    assert len(users) == (16 * 2 + 2 * 2) * 2
    assert users[:4] == [0, 0, 4, 4]
    assert users[30:34] == [60, 60, 0, 0]
    assert users[64:66] == [64, 64]
    assert users[-4:] == [64, 64, 68, 68]


def test_generator_sequence():
    assert lcg_next(0) == 1013904223
    assert lcg_next(1013904223) == 1196435762


def test_requantize_after_a_wrap():
    # 2^31 - 1 plus 1 wraps to -2^31, and -2^31 minus 1 to 2^31 - 1.
    assert requantize(0x80000000, 0, 7) == 0
    assert requantize(0x80000000, 1, 31) == -1
    assert requantize(0x80000000, 4097, 31) == -128
    assert requantize(0x7FFFFFFF, 256, 31) == 127
    assert requantize(0x7FFFFFFF, 1, 31) == 1
    assert requantize(0x7FFFFFFF, 63, 31) == 63
    assert requantize(0x7FFFFFFF, 63, 30) == 126


# STREAM CHECKS
def layer_beats(layer):
    return [layer.header_beat()] + layer.descriptor_beats() + layer.pixel_beats(lambda *args: 0)


def test_a_whole_layer_sets_nothing():
    for layer in (Layer(16, 2, [plain(0)] * 12), Layer(8, 1, [plain(0, weights=(0, 0, 0, 0))] * 5)):
        for release in ((1, 1), (1, 2)):
            assert stream_flags(layer, layer_beats(layer), release) == 0


def test_missing_last_on_the_last_pixel_beat():
    layer = Layer(16, 2, [plain(0)] * 12)
    beats = layer_beats(layer)
    beats[-1].last = 0
    assert stream_flags(layer, beats, (1, 1)) == 0
    assert stream_flags(layer, beats, (1, 2)) == FLAG_FRAME_ERR
    assert stream_flags(layer, beats) == 0


def test_missing_last_on_the_descriptor_beat_of_an_empty_layer():
    layer = Layer(8, 1, [plain(0, weights=(0, 0, 0, 0))] * 5, odd_filler=plain(1).pack())
    beats = layer_beats(layer)
    assert len(beats) == 4
    beats[-1].last = 0
    assert stream_flags(layer, beats, (1, 1)) == 0
    assert stream_flags(layer, beats, (1, 2)) == FLAG_FRAME_ERR


def test_early_last_type_and_rank_faults_in_every_release():
    layer = Layer(16, 2, [plain(0)] * 12)
    for release in ((1, 1), (1, 2)):
        beats = layer_beats(layer)
        beats[5].last = 1
        assert stream_flags(layer, beats, release) == FLAG_FRAME_ERR
        beats = layer_beats(layer)
        beats[2].user = make_user(PIXEL, 2)
        assert stream_flags(layer, beats, release) == FLAG_FRAME_ERR
        beats = layer_beats(layer)
        beats[9].user = make_user(PIXEL, 8)
        assert stream_flags(layer, beats, release) == FLAG_ORDER_ERR
        assert stream_flags(layer, beats, release, check_order=False) == 0
        beats[3].user = make_user(DESCRIPTOR, 0)
        assert stream_flags(layer, beats, release) == FLAG_ORDER_ERR


def test_tlast_case_expects_the_release_1_2_rule():
    from model.gen import tlast

    case = tlast()
    flags = [(record >> 188) & 0x3 for record in case.act if record & 0xF == 2]
    assert flags == [0, FLAG_FRAME_ERR, 0, FLAG_FRAME_ERR, 0, FLAG_FRAME_ERR, 0, FLAG_FRAME_ERR]


def test_case_flags_must_agree_with_the_model():
    from model.gen import CaseFile

    layer = Layer(16, 2, [plain(0)] * 12)

    def drop_last(beats):
        beats[-1].last = 0

    with pytest.raises(SystemExit):
        CaseFile("old", 1).add_layer(layer, mutate=drop_last, flags=FLAG_FRAME_ERR)
    with pytest.raises(SystemExit):
        CaseFile("new", 1, release=(1, 2)).add_layer(layer, mutate=drop_last)
    CaseFile("new", 1, release=(1, 2)).add_layer(layer, mutate=drop_last, flags=FLAG_FRAME_ERR)


# CASES
def test_bias_end_cases_wrap_both_ways_at_every_shift():
    from model.gen import END_SCALES, widths

    low = -(1 << 31)
    high = (1 << 31) - 1
    seen = set()
    inside = set()
    for layer, image in widths().sent:
        for rank, plane in enumerate(layer.accumulators(image)):
            d = layer.descriptors[layer.ranks[rank]]
            if d.scale == 0:
                kind = "zero"
            elif 256 <= d.scale <= 511:
                kind = "256 to 511"
            elif 4097 <= d.scale <= 8191:
                kind = "4097 to 8191"
            else:
                kind = "other"
            for row in plane:
                for acc in row:
                    if acc > high or acc < low:
                        direction = "above" if acc > high else "below"
                        seen.add((d.shift, direction, kind))
                        if -128 < requantize(acc & 0xFFFFFFFF, d.scale, d.shift) < 127 and d.scale:
                            inside.add((d.shift, direction))
    for shift in range(32):
        for direction in ("above", "below"):
            for kind in END_SCALES[:3]:
                assert (shift, direction, kind) in seen, (shift, direction, kind)
            if shift >= 25:
                assert (shift, direction) in inside, (shift, direction)
