import filecmp
from pathlib import Path

import aspp_model as model
import make_case
import numpy as np
import pytest

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_layers(seed):
    return make_case.random_layers(np.random.default_rng(seed))


def frame_stream(frames):
    data = []
    last = []
    user = []
    for camera, rows in frames:
        for y, row in enumerate(rows):
            for x, value in enumerate(row):
                data.append(np.full(32, value))
                last.append(x == len(row) - 1)
                user.append(1 | camera << 1 if x == 0 and y == 0 else 0)
    return model.make_stream(data, last, user)


def beat_list(beats):
    return model.make_stream([np.full(32, value) for value, _, _ in beats],
                             [last for _, last, _ in beats],
                             [user for _, _, user in beats])


# REQUANTIZATION

def test_requant_rounding():
    assert model.requant(100, 3, 4) == 19
    assert model.requant(8, 1, 4) == 1
    assert model.requant(-8, 1, 4) == 0
    assert model.requant(-24, 1, 4) == -1
    assert model.requant(-25, 1, 4) == -2
    assert model.requant(-5, 7, 0) == -35
    assert model.requant(12345, 0, 5) == 0


def test_requant_saturation_and_width():
    assert model.requant(1000, 1, 0) == 127
    assert model.requant(-1000, 1, 0) == -128
    assert model.requant(127, 1, 0) == 127
    assert model.requant(-128, 1, 0) == -128
    assert model.requant(-(1 << 25), 0xFFFF, 0) == -128

    # Products beyond 32 bits
    assert model.requant(1 << 24, 1 << 13, 31) == 64
    assert model.requant(-(1 << 24), 1 << 13, 31) == -64


# POOLING

def test_channel_means():
    pixels = np.zeros((2, 2, 32), dtype=np.int64)
    pixels[0, 0, :4] = [3, 2, -2, -3]
    assert list(model.channel_means(pixels, 16384)[:4]) == [1, 1, 0, -1]

    full = np.full((1, 1, 32), 127)
    assert model.channel_means(full, 0xFFFF)[0] == 127
    assert model.channel_means(-full - 1, 0xFFFF)[0] == -128


def test_pooled_vector_sat24():
    layers = model.zero_layers()
    layers.pool_weight[:] = 127
    layers.pool_bias[0] = (1 << 23) - 1
    layers.pool_bias[1] = -(1 << 23)
    layers.pool_bias[2] = 1000
    layers.pool_weight[1] = -128
    layers.pool_weight[2] = 0
    layers.pool_weight[2, 0] = 3
    pixels = np.full((1, 1, 32), 10)
    pixels[0, 0, 5] = 127
    vector = model.pooled_vector(pixels, 0xFFFF, layers)
    assert list(vector[:3]) == [8388607, -8388608, 1030]


def carry_layers():
    layers = model.zero_layers()
    layers.pool_weight[:, 0] = 1
    layers.projection_multiplier[:] = 1
    return layers


def test_pooling_carry_to_same_camera():
    frames = [(0, [[10, 10], [10, 10]]),
              (1, [[20, 20], [20, 20]]),
              (0, [[30, 30], [30, 30]]),
              (1, [[40, 40], [40, 40]]),
              (2, [[50, 50], [50, 50]])]
    result = model.run(frame_stream(frames), carry_layers(), 2, 2, 16384)
    assert [frame.camera for frame in result.frames] == [0, 1, 0, 1, 2]
    assert [int(frame.pooled_in[7]) for frame in result.frames] == [0, 0, 10, 20, 0]
    assert [int(frame.upsampled[5, 3, 7]) for frame in result.frames] == [0, 0, 10, 20, 0]


# INPUT SIDE

def test_rows_short_long_dropped():
    frame_start = 1 | 2 << 1
    beats = [(99, True, 0),
             (1, False, frame_start), (2, False, 6), (3, True, 0),
             (4, True, 0),
             (5, False, 1), (6, False, 0), (7, False, 0), (8, False, 0), (9, True, 0),
             (10, False, 0), (11, False, 0), (12, False, 0),
             (13, True, 0)]
    frames, counters, current = model.normalize(beat_list(beats), 3, 2)
    assert current is None
    assert [frame.camera for frame in frames] == [2, 0]
    assert frames[0].pixels[:, :, 0].tolist() == [[1, 2, 3], [4, 0, 0]]
    assert frames[1].pixels[:, :, 31].tolist() == [[5, 6, 7], [10, 11, 12]]
    registers = counters.registers()
    assert registers["SHORT_ROWS"] == 1
    assert registers["LONG_ROWS"] == 1
    assert registers["DROPPED"] == 2
    assert registers["EARLY_STARTS"] == 0
    assert registers["ERROR"] == 0b0111


def test_frame_start_in_mid_frame():
    beats = [(1, False, 1 | 2 << 1), (2, False, 0),
             (3, False, 1 | 1 << 1), (4, False, 0), (5, True, 0),
             (6, False, 0), (7, False, 0), (8, False, 0),
             (9, False, 1), (10, False, 0), (11, True, 0),
             (12, False, 1 | 3 << 1), (13, False, 0), (14, False, 0), (15, False, 0),
             (16, False, 1)]
    frames, counters, current = model.normalize(beat_list(beats), 3, 2)
    assert [frame.camera for frame in frames] == [2, 1, 0, 3]
    assert frames[0].pixels[:, :, 0].tolist() == [[1, 2, 0], [0, 0, 0]]
    assert frames[1].pixels[:, :, 0].tolist() == [[3, 4, 5], [6, 7, 8]]
    assert frames[2].pixels[:, :, 0].tolist() == [[9, 10, 11], [0, 0, 0]]

    # Frame start while the tail of a long row is dropped
    assert frames[3].pixels[:, :, 0].tolist() == [[12, 13, 14], [0, 0, 0]]
    assert current.camera == 0
    registers = counters.registers()
    assert registers["EARLY_STARTS"] == 3
    assert registers["SHORT_ROWS"] == 0
    assert registers["LONG_ROWS"] == 0
    assert registers["FRAMES_IN"] == 5


# UPSAMPLER

def test_upsample_taps_at_edges():
    first, first_weight, second, second_weight = model.upsample_taps(2)
    assert first.tolist() == [0, 0, 0, 0, 0, 0, 1, 1]
    assert first_weight.tolist() == [3, 1, 7, 5, 3, 1, 7, 5]
    assert second.tolist() == [0, 0, 1, 1, 1, 1, 1, 1]
    assert second_weight.tolist() == [5, 7, 1, 3, 5, 7, 1, 3]


def test_bilinear_values():
    row = model.upsample(np.array([[[10], [20]]]))
    assert row[:, :, 0].tolist() == [[10, 10, 11, 14, 16, 19, 20, 20]] * 4
    row = model.upsample(np.array([[[-10], [-20]]]))
    assert row[0, :, 0].tolist() == [-10, -10, -11, -14, -16, -19, -20, -20]

    square = model.upsample(np.array([[[0], [64]], [[64], [127]]]))
    assert square[0, 0, 0] == 0
    assert square[0, 2, 0] == 8
    assert square[2, 2, 0] == 16
    assert square[7, 7, 0] == 127


# OUTPUT STREAM

def test_output_beats():
    layers = model.zero_layers()
    layers.projection_bias[:] = np.arange(64)
    layers.projection_multiplier[:] = 1
    result = model.run(frame_stream([(3, [[0]])]), layers, 1, 1, 0xFFFF)
    lines = model.stream_lines(result.output)
    assert len(lines) == 64
    assert lines[0] == "70f0e0d0c0b0a09080706050403020100"
    assert lines[1] == "01f1e1d1c1b1a19181716151413121110"
    assert lines[15] == "83f3e3d3c3b3a39383736353433323130"
    assert [index for index, line in enumerate(lines) if line[0] != "0"] == [0, 15, 31, 47, 63]


# WEIGHT MEMORY MAP

def test_weight_map_positions():
    image = np.zeros((4, 256, 32), dtype=np.uint8)
    signed = image.view(np.int8)
    signed[1, 17, 10] = -37
    signed[1, 94, 8] = 55
    assert model.decode_weights(image, 4).branch_weight[1, 5, 10] == -37
    assert model.decode_weights(image, 4).projection_weight[13, 200] == 55

    image[:] = 0
    signed[3, 16, 10] = -37
    signed[3, 92, 8] = 55
    signed[1, 226, 7] = -5
    signed[2, 205, 9] = 9
    layers = model.decode_weights(image, 8)
    assert layers.branch_weight[1, 5, 10] == -37
    assert layers.projection_weight[13, 200] == 55
    assert layers.pool_weight[5, 7] == -5
    assert layers.depthwise_weight[1, 4, 9] == 9


def test_parameter_records():
    image = np.zeros((4, 256, 32), dtype=np.uint8)
    records = image.view("<u8")
    record = (0xFFFFFF & -1000) | 300 << 24 | 17 << 40 | 0x7FFFF << 45
    records[1, 209, 1] = record
    records[3, 225, 1] = record
    records[3, 209, 1] = record
    records[3, 235, 1] = record
    layers = model.decode_weights(image, 8)
    assert (layers.branch_bias[2, 13], layers.branch_multiplier[2, 13], layers.branch_shift[2, 13]) == (-1000, 300, 17)
    assert (layers.projection_bias[13], layers.projection_multiplier[13], layers.projection_shift[13]) == (-1000, 300, 17)
    assert (layers.depthwise_bias[2, 5], layers.depthwise_multiplier[2, 5], layers.depthwise_shift[2, 5]) == (-1000, 300, 17)
    assert layers.pool_bias[13] == -1000


def test_columns_eight_and_four_agree():
    layers = random_layers(5)
    background = np.random.default_rng(6).integers(0, 256, (4, 256, 32), dtype=np.uint8)
    eight = model.encode_weights(layers, 8, background=background)
    four = model.encode_weights(layers, 4, background=background)
    two = model.encode_weights(layers, 2)
    assert not np.array_equal(eight, four)
    assert model.decode_weights(eight, 8).equals(layers)
    assert model.decode_weights(four, 4).equals(layers)
    assert model.decode_weights(two, 2).equals(layers)
    assert not model.decode_weights(eight, 4).equals(layers)


@pytest.mark.parametrize("columns", model.COLUMN_CHOICES)
def test_map_fits(columns):
    usage = model.check_map(columns)
    assert usage[:, :192].min() == 1
    assert usage.sum() == 32 * 192 * 4 + 8 * (256 + 64 + 96 + 64) + 32 * (64 + 27)


def test_map_check_finds_overlap(monkeypatch):
    monkeypatch.setattr(model, "pool_record_location",
                        lambda: (np.full(64, 3), 224 + np.arange(64) // 4, np.arange(64) % 4))
    with pytest.raises(ValueError, match="holds two values"):
        model.check_map(8)


@pytest.mark.parametrize("columns", model.COLUMN_CHOICES)
def test_array_banks_per_cycle(columns):
    groups = 64 // columns
    banks_used = [set() for _ in range(48 * groups)]
    addresses = [set() for _ in range(48 * groups)]
    layer = np.arange(4)[:, None, None]
    output = np.arange(64)[None, :, None]
    source = np.arange(32)[None, None, :]
    cycle = np.broadcast_to((layer * groups + output // columns) * 4 + source // 8, (4, 64, 32))
    bank, address, _ = model.branch_weight_location(columns)
    for t, b, a in zip(cycle.ravel(), bank.ravel(), address.ravel()):
        banks_used[t].add(int(b))
        addresses[t].add(int(a))
    output = np.arange(64)[:, None]
    source = np.arange(256)[None, :]
    cycle = np.broadcast_to(16 * groups + 32 * (output // columns) + source // 8, (64, 256))
    bank, address, _ = model.projection_weight_location(columns)
    for t, b, a in zip(cycle.ravel(), bank.ravel(), address.ravel()):
        banks_used[t].add(int(b))
        addresses[t].add(int(a))

    assert max(len(banks) for banks in banks_used) <= 2
    if columns == 8:
        assert all(banks == ({0, 1} if t % 2 == 0 else {2, 3}) for t, banks in enumerate(banks_used))
        assert all(found == {t // 2} for t, found in enumerate(addresses))


def test_convert_command(tmp_path):
    layers = random_layers(8)
    model.write_weights_hex(tmp_path / "eight.hex", model.encode_weights(layers, 8))
    assert model.main(["--columns", "8", "convert", str(tmp_path / "eight.hex"), "--to", "2",
                       "--output", str(tmp_path / "two.hex")]) == 0
    assert model.decode_weights(model.read_weights_hex(tmp_path / "two.hex"), 2).equals(layers)


# WHOLE HEAD AGAINST THE FORMULAS

def direct_head(pixels, layers, pooled):
    height, width, _ = pixels.shape

    def at(y, x):
        if 0 <= y < height and 0 <= x < width:
            return pixels[y, x]
        return np.zeros(32, dtype=np.int64)

    projected = np.zeros((height, width, 64), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            activations = [pixels[y, x]]
            for k, rate in enumerate((6, 12, 18)):
                total = layers.depthwise_bias[k].copy()
                for tap in range(9):
                    total += layers.depthwise_weight[k, tap] * at(y + rate * (tap // 3 - 1), x + rate * (tap % 3 - 1))
                activations.append(model.requant(total, layers.depthwise_multiplier[k], layers.depthwise_shift[k]))
            branch = []
            for b in range(4):
                total = layers.branch_bias[b] + layers.branch_weight[b] @ activations[b]
                branch.append(model.requant(total, layers.branch_multiplier[b], layers.branch_shift[b]))
            total = layers.projection_bias + pooled + layers.projection_weight @ np.concatenate(branch)
            projected[y, x] = model.requant(total, layers.projection_multiplier, layers.projection_shift)

    table = {0: ((-1, 3), (0, 5)), 1: ((-1, 1), (0, 7)), 2: ((0, 7), (1, 1)), 3: ((0, 5), (1, 3))}
    output = np.zeros((4 * height, 4 * width, 64), dtype=np.int64)
    for row in range(4 * height):
        for column in range(4 * width):
            total = np.zeros(64, dtype=np.int64)
            for offset_y, weight_y in table[row % 4]:
                for offset_x, weight_x in table[column % 4]:
                    source_y = min(max(row // 4 + offset_y, 0), height - 1)
                    source_x = min(max(column // 4 + offset_x, 0), width - 1)
                    total += weight_y * weight_x * projected[source_y, source_x]
            output[row, column] = (total + 32) >> 6
    return projected, output


def test_head_matches_direct_formulas():
    rng = np.random.default_rng(11)
    layers = random_layers(12)
    pixels = rng.integers(-128, 128, (20, 19, 32))
    pooled = rng.integers(-(1 << 16), 1 << 16, 64)
    result = model.run_frames([model.Frame(1, pixels)], layers, 100, pooled={1: pooled})[0]
    projected, output = direct_head(pixels, layers, pooled)
    assert np.array_equal(result.projected, projected)
    assert np.array_equal(result.upsampled, output)


# COMMITTED CASE

def test_committed_case_regenerates(tmp_path):
    make_case.make_case(make_case.RECIPES["two_cameras"], tmp_path)
    names = ["config.hex", "weights.hex", "beats.hex", "expected.hex", "counters.hex"]
    _, mismatch, errors = filecmp.cmpfiles(CASES / "two_cameras", tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []


def test_committed_case_checks_and_carries():
    result, problems = model.compare_case(CASES / "two_cameras", 8)
    assert problems == []
    assert [frame.camera for frame in result.frames] == [0, 1, 0]
    assert np.array_equal(result.frames[2].pooled_in, result.frames[0].pooled_out)

    layers = model.decode_weights(model.read_weights_hex(CASES / "two_cameras" / "weights.hex"), 8)
    without = model.projection(result.frames[2].branches, np.zeros(64, dtype=np.int64), layers)
    assert (without != result.frames[2].projected).mean() > 0.5
