import argparse
import os
import sys
from dataclasses import dataclass, field, fields
from pathlib import Path

# The arithmetic is integer and never calls BLAS, so its thread pool is held to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

RATES = (6, 12, 18)
BANKS = 4
WORDS = 256
WORD_BYTES = 32
COLUMN_CHOICES = (2, 4, 8)
COUNTER_LIMIT = 0xFFFF

# Bilinear 4x table: (first offset, first weight, second offset, second weight) for j = 0..3
UPSAMPLE_TABLE = np.array([
    (-1, 3, 0, 5),
    (-1, 1, 0, 7),
    (0, 7, 1, 1),
    (0, 5, 1, 3),
], dtype=np.int64)


# ARITHMETIC

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def requant(total, multiplier, shift):
    total = np.asarray(total, dtype=np.int64)
    multiplier = np.asarray(multiplier, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    rounding = np.where(shift > 0, np.left_shift(np.int64(1), np.maximum(shift - 1, 0)), 0)
    return saturate((total * multiplier + rounding) >> shift, 8)


# LAYERS

@dataclass
class Layers:
    depthwise_weight: np.ndarray       # [k][j][c]
    depthwise_bias: np.ndarray         # [k][c]
    depthwise_multiplier: np.ndarray
    depthwise_shift: np.ndarray
    branch_weight: np.ndarray          # [b][o][i]
    branch_bias: np.ndarray            # [b][o]
    branch_multiplier: np.ndarray
    branch_shift: np.ndarray
    projection_weight: np.ndarray      # [o][n]
    projection_bias: np.ndarray        # [o]
    projection_multiplier: np.ndarray
    projection_shift: np.ndarray
    pool_weight: np.ndarray            # [o][c]
    pool_bias: np.ndarray              # [o]

    def equals(self, other):
        return all(np.array_equal(getattr(self, item.name), getattr(other, item.name)) for item in fields(self))


LAYER_SHAPES = {
    "depthwise_weight": (3, 9, 32),
    "depthwise_bias": (3, 32),
    "depthwise_multiplier": (3, 32),
    "depthwise_shift": (3, 32),
    "branch_weight": (4, 64, 32),
    "branch_bias": (4, 64),
    "branch_multiplier": (4, 64),
    "branch_shift": (4, 64),
    "projection_weight": (64, 256),
    "projection_bias": (64,),
    "projection_multiplier": (64,),
    "projection_shift": (64,),
    "pool_weight": (64, 32),
    "pool_bias": (64,),
}


def zero_layers():
    return Layers(**{name: np.zeros(shape, dtype=np.int64) for name, shape in LAYER_SHAPES.items()})


# WEIGHT MEMORY MAP

def array_location(cycle, column, byte, columns):
    record = cycle * columns + column
    word = record // 4
    return word % BANKS, word // BANKS, 8 * (record % 4) + byte


def branch_weight_location(columns):
    groups = 64 // columns
    layer = np.arange(4)[:, None, None]
    output = np.arange(64)[None, :, None]
    source = np.arange(32)[None, None, :]
    cycle = (layer * groups + output // columns) * 4 + source // 8
    return array_location(cycle, output % columns, source % 8, columns)


def projection_weight_location(columns):
    groups = 64 // columns
    output = np.arange(64)[:, None]
    source = np.arange(256)[None, :]
    cycle = 16 * groups + 32 * (output // columns) + source // 8
    return array_location(cycle, output % columns, source % 8, columns)


def pool_weight_location():
    output = np.arange(64)[:, None]
    channel = np.arange(32)[None, :]
    return output % 2 + 0 * channel, 224 + output // 2 + 0 * channel, channel + 0 * output


def depthwise_weight_location():
    rate = np.arange(3)[:, None, None]
    tap = np.arange(9)[None, :, None]
    channel = np.arange(32)[None, None, :]
    address = 192 + 9 * rate + tap + 0 * channel
    return 2 + 0 * address, address, channel + 0 * address


def branch_record_location():
    entry = np.arange(256).reshape(4, 64)
    return (entry // 4) % 2, 192 + entry // 8, entry % 4


def projection_record_location():
    output = np.arange(64)
    return 2 + (output // 4) % 2, 224 + output // 8, output % 4


def depthwise_record_location():
    entry = np.arange(96).reshape(3, 32)
    return 3 + 0 * entry, 192 + entry // 4, entry % 4


def pool_record_location():
    output = np.arange(64)
    return 3 + 0 * output, 232 + output // 4, output % 4


def weight_fields(columns):
    if columns not in COLUMN_CHOICES:
        raise ValueError(f"COLUMNS {columns} is not one of {COLUMN_CHOICES}")
    return {
        "branch_weight": branch_weight_location(columns),
        "projection_weight": projection_weight_location(columns),
        "pool_weight": pool_weight_location(),
        "depthwise_weight": depthwise_weight_location(),
    }


def record_fields():
    return {
        "branch": branch_record_location(),
        "projection": projection_record_location(),
        "depthwise": depthwise_record_location(),
        "pool": pool_record_location(),
    }


def map_usage(columns):
    usage = np.zeros((BANKS, WORDS, WORD_BYTES), dtype=np.int64)
    for bank, address, byte in weight_fields(columns).values():
        np.add.at(usage, (bank.ravel(), address.ravel(), byte.ravel()), 1)
    for bank, address, slot in record_fields().values():
        for offset in range(8):
            np.add.at(usage, (bank.ravel(), address.ravel(), 8 * slot.ravel() + offset), 1)
    return usage


def check_map(columns):
    usage = map_usage(columns)
    if usage.max() > 1:
        bank, address, byte = np.argwhere(usage > 1)[0]
        raise ValueError(f"COLUMNS {columns}: byte {byte} of bank {bank} address {address} holds two values")
    return usage


def record_view(image):
    return np.ascontiguousarray(image).view("<u8")


def decode_weights(image, columns):
    check_map(columns)
    signed = np.ascontiguousarray(image).view(np.int8).astype(np.int64)
    records = record_view(image)
    layers = zero_layers()
    for name, (bank, address, byte) in weight_fields(columns).items():
        setattr(layers, name, signed[bank, address, byte])

    def unpack(prefix, location, parameters=True):
        bank, address, slot = location
        value = records[bank, address, slot].astype(np.uint64)
        bias = (value & np.uint64(0xFFFFFF)).astype(np.int64)
        setattr(layers, prefix + "_bias", np.where(bias >= 1 << 23, bias - (1 << 24), bias))
        if parameters:
            setattr(layers, prefix + "_multiplier", ((value >> np.uint64(24)) & np.uint64(0xFFFF)).astype(np.int64))
            setattr(layers, prefix + "_shift", ((value >> np.uint64(40)) & np.uint64(0x1F)).astype(np.int64))

    locations = record_fields()
    unpack("branch", locations["branch"])
    unpack("projection", locations["projection"])
    unpack("depthwise", locations["depthwise"])
    unpack("pool", locations["pool"], parameters=False)
    return layers


def encode_weights(layers, columns, background=None):
    check_map(columns)
    if background is None:
        image = np.zeros((BANKS, WORDS, WORD_BYTES), dtype=np.uint8)
    else:
        image = np.array(background, dtype=np.uint8)
    signed = image.view(np.int8)
    for name, (bank, address, byte) in weight_fields(columns).items():
        values = getattr(layers, name)
        if values.min() < -128 or values.max() > 127:
            raise ValueError(f"{name} does not fit in INT8")
        signed[bank, address, byte] = values

    # Ignored record bits keep the background image, so a case can carry junk there
    records = image.view("<u8")

    def pack(prefix, location, parameters=True):
        bank, address, slot = location
        bias = getattr(layers, prefix + "_bias")
        if bias.min() < -(1 << 23) or bias.max() >= 1 << 23:
            raise ValueError(f"{prefix} bias does not fit in 24 bits")
        value = bias.astype(np.int64) & 0xFFFFFF
        mask = 0xFFFFFF
        if parameters:
            multiplier = getattr(layers, prefix + "_multiplier")
            shift = getattr(layers, prefix + "_shift")
            if multiplier.min() < 0 or multiplier.max() > 0xFFFF or shift.min() < 0 or shift.max() > 31:
                raise ValueError(f"{prefix} multiplier or shift out of range")
            value = value | (multiplier.astype(np.int64) << 24) | (shift.astype(np.int64) << 40)
            mask = (1 << 45) - 1
        kept = records[bank, address, slot] & np.uint64(~mask & 0xFFFFFFFFFFFFFFFF)
        records[bank, address, slot] = kept | value.astype(np.uint64)

    locations = record_fields()
    pack("branch", locations["branch"])
    pack("projection", locations["projection"])
    pack("depthwise", locations["depthwise"])
    pack("pool", locations["pool"], parameters=False)
    return image


def read_weights_hex(path):
    lines = [line.strip() for line in Path(path).read_text().split("\n") if line.strip()]
    if len(lines) != BANKS * WORDS or any(len(line) != 2 * WORD_BYTES for line in lines):
        raise ValueError(f"{path}: expected {BANKS * WORDS} lines of {2 * WORD_BYTES} hex digits")
    raw = np.frombuffer(bytes.fromhex("".join(lines)), dtype=np.uint8)
    return np.ascontiguousarray(raw.reshape(BANKS, WORDS, WORD_BYTES)[:, :, ::-1])


def write_weights_hex(path, image):
    text = np.ascontiguousarray(image[:, :, ::-1]).tobytes().hex()
    width = 2 * WORD_BYTES
    Path(path).write_text("".join(text[i:i + width] + "\n" for i in range(0, len(text), width)))


# STREAMS

@dataclass
class Stream:
    data: np.ndarray    # [beat][byte], byte i in bits 8i+7 to 8i
    last: np.ndarray
    user: np.ndarray

    def __len__(self):
        return len(self.last)

    def control(self):
        return (self.last.astype(np.int64) << 3) | self.user.astype(np.int64)


def make_stream(data, last, user):
    return Stream(np.asarray(data, dtype=np.int64).reshape(len(last), -1),
                  np.asarray(last, dtype=bool),
                  np.asarray(user, dtype=np.int64))


def read_stream_hex(path, data_bytes):
    lines = [line.strip() for line in Path(path).read_text().split("\n") if line.strip()]
    width = 1 + 2 * data_bytes
    if any(len(line) != width for line in lines):
        raise ValueError(f"{path}: every line must hold {width} hex digits")
    control = np.array([int(line[0], 16) for line in lines], dtype=np.int64)
    raw = np.frombuffer(bytes.fromhex("".join(line[1:] for line in lines)), dtype=np.uint8)
    data = raw.reshape(len(lines), data_bytes)[:, ::-1].view(np.int8).astype(np.int64)
    return Stream(data, (control >> 3).astype(bool), control & 7)


def stream_lines(stream):
    raw = np.ascontiguousarray(stream.data[:, ::-1].astype(np.int8)).view(np.uint8).tobytes().hex()
    width = 2 * stream.data.shape[1]
    return [f"{control:x}{raw[i * width:(i + 1) * width]}" for i, control in enumerate(stream.control())]


def write_stream_hex(path, stream):
    Path(path).write_text("".join(line + "\n" for line in stream_lines(stream)))


# INPUT SIDE

@dataclass
class Counters:
    short_rows: int = 0
    long_rows: int = 0
    dropped: int = 0
    early_starts: int = 0
    frames_in: int = 0
    frames_out: int = 0

    def error(self):
        bits = (self.short_rows, self.long_rows, self.dropped, self.early_starts)
        return sum(1 << bit for bit, count in enumerate(bits) if count)

    def registers(self):
        return {
            "ERROR": self.error(),
            "FRAMES_IN": self.frames_in & 0xFFFF,
            "FRAMES_OUT": self.frames_out & 0xFFFF,
            "SHORT_ROWS": min(self.short_rows, COUNTER_LIMIT),
            "LONG_ROWS": min(self.long_rows, COUNTER_LIMIT),
            "DROPPED": min(self.dropped, COUNTER_LIMIT),
            "EARLY_STARTS": min(self.early_starts, COUNTER_LIMIT),
        }


@dataclass
class Frame:
    camera: int
    pixels: np.ndarray  # [y][x][c]


def normalize(stream, width, height):
    frames = []
    counters = Counters()
    current = None
    row = 0
    column = 0
    skipping = False

    for index in range(len(stream)):
        user = int(stream.user[index])
        last = bool(stream.last[index])

        # Frame start, closing an open frame with its zero rows
        if user & 1:
            if current is not None:
                counters.early_starts += 1
                frames.append(current)
            current = Frame((user >> 1) & 3, np.zeros((height, width, 32), dtype=np.int64))
            counters.frames_in += 1
            row = 0
            column = 0
            skipping = False
        elif current is None:
            counters.dropped += 1
            continue
        elif skipping:
            if last:
                counters.long_rows += 1
                skipping = False
                row += 1
                column = 0
            continue

        current.pixels[row, column] = stream.data[index]
        column += 1

        # Row end
        if column == width:
            if row == height - 1:
                frames.append(current)
                current = None
            elif last:
                row += 1
                column = 0
            else:
                skipping = True
        elif last:
            counters.short_rows += 1
            if row == height - 1:
                frames.append(current)
                current = None
            else:
                row += 1
                column = 0

    return frames, counters, current


# HEAD

def depthwise(pixels, layers):
    height, width, channels = pixels.shape
    margin = max(RATES)
    padded = np.zeros((height + 2 * margin, width + 2 * margin, channels), dtype=np.int64)
    padded[margin:margin + height, margin:margin + width] = pixels
    result = np.empty((len(RATES), height, width, channels), dtype=np.int64)
    for k, rate in enumerate(RATES):
        total = np.zeros((height, width, channels), dtype=np.int64) + layers.depthwise_bias[k]
        for tap in range(9):
            top = margin + rate * (tap // 3 - 1)
            left = margin + rate * (tap % 3 - 1)
            total += layers.depthwise_weight[k, tap] * padded[top:top + height, left:left + width]
        result[k] = requant(total, layers.depthwise_multiplier[k], layers.depthwise_shift[k])
    return result


def branches(pixels, depthwise_result, layers):
    height, width, _ = pixels.shape
    inputs = [pixels.reshape(-1, 32)] + [depthwise_result[k].reshape(-1, 32) for k in range(3)]
    outputs = []
    for layer in range(4):
        total = inputs[layer] @ layers.branch_weight[layer].T + layers.branch_bias[layer]
        outputs.append(requant(total, layers.branch_multiplier[layer], layers.branch_shift[layer]))
    return np.concatenate(outputs, axis=1).reshape(height, width, 256)


def projection(branch_result, pooled, layers):
    height, width, _ = branch_result.shape
    total = branch_result.reshape(-1, 256) @ layers.projection_weight.T + layers.projection_bias + pooled
    result = requant(total, layers.projection_multiplier, layers.projection_shift)
    return result.reshape(height, width, 64)


def channel_means(pixels, pool_recip):
    sums = pixels.reshape(-1, 32).sum(axis=0)
    return saturate((sums * pool_recip + (1 << 15)) >> 16, 8)


def pooled_vector(pixels, pool_recip, layers):
    means = channel_means(pixels, pool_recip)
    return saturate(layers.pool_bias + layers.pool_weight @ means, 24)


def upsample_taps(size):
    position = np.arange(4 * size)
    table = UPSAMPLE_TABLE[position % 4]
    first = np.clip(position // 4 + table[:, 0], 0, size - 1)
    second = np.clip(position // 4 + table[:, 2], 0, size - 1)
    return first, table[:, 1], second, table[:, 3]


def upsample(projected):
    height, width, _ = projected.shape
    first, first_weight, second, second_weight = upsample_taps(width)
    across = first_weight[None, :, None] * projected[:, first] + second_weight[None, :, None] * projected[:, second]
    first, first_weight, second, second_weight = upsample_taps(height)
    total = first_weight[:, None, None] * across[first] + second_weight[:, None, None] * across[second]
    return (total + 32) >> 6


def output_stream(upsampled, camera):
    height, width, _ = upsampled.shape
    data = upsampled.reshape(height * width * 4, 16)
    last = np.zeros((height, width * 4), dtype=bool)
    last[:, -1] = True
    user = np.zeros(len(data), dtype=np.int64)
    user[0] = 1 | (camera << 1)
    return Stream(data, last.ravel(), user)


@dataclass
class FrameResult:
    camera: int
    pixels: np.ndarray
    depthwise: np.ndarray
    branches: np.ndarray
    pooled_in: np.ndarray
    projected: np.ndarray
    pooled_out: np.ndarray
    upsampled: np.ndarray


@dataclass
class Result:
    frames: list
    counters: Counters
    open_frame: object
    output: Stream = field(default=None)


def run_frames(frames, layers, pool_recip, pooled=None):
    pooled = {} if pooled is None else pooled
    results = []
    for frame in frames:
        pooled_in = pooled.get(frame.camera, np.zeros(64, dtype=np.int64))
        depthwise_result = depthwise(frame.pixels, layers)
        branch_result = branches(frame.pixels, depthwise_result, layers)
        projected = projection(branch_result, pooled_in, layers)
        pooled_out = pooled_vector(frame.pixels, pool_recip, layers)
        pooled[frame.camera] = pooled_out
        results.append(FrameResult(frame.camera, frame.pixels, depthwise_result, branch_result,
                                   pooled_in, projected, pooled_out, upsample(projected)))
    return results


def run(stream, layers, width, height, pool_recip):
    frames, counters, open_frame = normalize(stream, width, height)
    results = run_frames(frames, layers, pool_recip)
    counters.frames_out = len(results)
    pieces = [output_stream(result.upsampled, result.camera) for result in results]
    if pieces:
        output = Stream(np.concatenate([piece.data for piece in pieces]),
                        np.concatenate([piece.last for piece in pieces]),
                        np.concatenate([piece.user for piece in pieces]))
    else:
        output = Stream(np.zeros((0, 16), dtype=np.int64), np.zeros(0, dtype=bool), np.zeros(0, dtype=np.int64))
    return Result(results, counters, open_frame, output)


# CASE FILES

@dataclass
class Config:
    width: int
    height: int
    pool_recip: int
    input_beats: int
    output_beats: int


COUNTER_ORDER = ("ERROR", "FRAMES_IN", "FRAMES_OUT", "SHORT_ROWS", "LONG_ROWS", "DROPPED", "EARLY_STARTS")


def read_config(path):
    values = [int(line, 16) for line in Path(path).read_text().split() if line]
    if len(values) != 5:
        raise ValueError(f"{path}: expected five values")
    return Config(*values)


def write_config(path, config):
    values = (config.width, config.height, config.pool_recip, config.input_beats, config.output_beats)
    Path(path).write_text("".join(f"{value:08x}\n" for value in values))


def write_counters(path, counters):
    registers = counters.registers()
    Path(path).write_text("".join(f"{registers[name]:08x}\n" for name in COUNTER_ORDER))


def read_counters(path):
    values = [int(line, 16) for line in Path(path).read_text().split() if line]
    return dict(zip(COUNTER_ORDER, values))


def run_case(folder, columns):
    folder = Path(folder)
    config = read_config(folder / "config.hex")
    layers = decode_weights(read_weights_hex(folder / "weights.hex"), columns)
    stream = read_stream_hex(folder / "beats.hex", 32)
    if len(stream) != config.input_beats:
        raise ValueError(f"{folder}: config gives {config.input_beats} input beats, beats.hex has {len(stream)}")
    return config, run(stream, layers, config.width, config.height, config.pool_recip)


def describe_beat(result, index):
    for number, frame in enumerate(result.frames):
        height, width, _ = frame.upsampled.shape
        size = height * width * 4
        if index < size:
            row, rest = divmod(index, width * 4)
            return f"frame {number} output row {row} column {rest // 4} beat {rest % 4}"
        index -= size
    return "past the last frame"


def compare_case(folder, columns):
    folder = Path(folder)
    config, result = run_case(folder, columns)
    problems = []
    if result.open_frame is not None:
        problems.append("the beats end inside an open frame")
    model_lines = stream_lines(result.output)
    expected_lines = [line.strip() for line in (folder / "expected.hex").read_text().split("\n") if line.strip()]
    if len(expected_lines) != config.output_beats:
        problems.append(f"config gives {config.output_beats} output beats, expected.hex has {len(expected_lines)}")
    if len(model_lines) != len(expected_lines):
        problems.append(f"model gives {len(model_lines)} output beats, expected.hex has {len(expected_lines)}")
    for index, (model_line, expected_line) in enumerate(zip(model_lines, expected_lines)):
        if model_line != expected_line:
            problems.append(f"beat {index} ({describe_beat(result, index)}): model {model_line}, file {expected_line}")
            break
    counters_path = folder / "counters.hex"
    if counters_path.exists():
        registers = result.counters.registers()
        for name, value in read_counters(counters_path).items():
            if registers[name] != value:
                problems.append(f"{name}: model {registers[name]:#x}, file {value:#x}")
    return result, problems


def write_trace(folder, result):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for number, frame in enumerate(result.frames):
        for name, values in (("branches", frame.branches), ("projected", frame.projected)):
            flat = values.reshape(-1, values.shape[-1])
            lines = stream_lines(Stream(flat, np.zeros(len(flat), dtype=bool), np.zeros(len(flat), dtype=np.int64)))
            (folder / f"frame{number}_{name}.hex").write_text("".join(line[1:] + "\n" for line in lines))
        pooled = "".join(f"{value & 0xFFFFFF:06x}\n" for value in frame.pooled_out)
        (folder / f"frame{number}_pooled.hex").write_text(pooled)


# COMMAND LINE

def print_summary(result):
    for number, frame in enumerate(result.frames):
        used = "zero" if not frame.pooled_in.any() else "carried"
        print(f"frame {number}: camera {frame.camera}, pooled vector {used}")
    for name, value in result.counters.registers().items():
        print(f"{name} {value:#x}")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="aspp_model.py")
    parser.add_argument("--columns", type=int, default=8, choices=COLUMN_CHOICES)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare a case's expected output with the model")
    check.add_argument("case")

    produce = commands.add_parser("run", help="run a case's beats through the model")
    produce.add_argument("case")
    produce.add_argument("--output", help="file for the output beats")
    produce.add_argument("--trace", help="folder for branch, projection and pooled values per frame")

    convert = commands.add_parser("convert", help="rewrite a weight image for another COLUMNS")
    convert.add_argument("weights")
    convert.add_argument("--to", type=int, required=True, choices=COLUMN_CHOICES)
    convert.add_argument("--output", required=True)

    options = parser.parse_args(arguments)

    if options.command == "check":
        result, problems = compare_case(options.case, options.columns)
        print_summary(result)
        for problem in problems:
            print(f"MISMATCH {problem}")
        print(f"{options.case}: {'FAIL' if problems else 'PASS'} ({len(result.output)} output beats)")
        return 1 if problems else 0

    if options.command == "run":
        _, result = run_case(options.case, options.columns)
        print_summary(result)
        if options.output:
            write_stream_hex(options.output, result.output)
        if options.trace:
            write_trace(options.trace, result)
        return 0

    image = read_weights_hex(options.weights)
    layers = decode_weights(image, options.columns)
    write_weights_hex(options.output, encode_weights(layers, options.to, background=image))
    return 0


if __name__ == "__main__":
    sys.exit(main())
