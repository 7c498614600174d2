import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import aspp_model as model
import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent


@dataclass
class FramePlan:
    camera: int
    rows: dict = field(default_factory=dict)   # row -> beats sent in that row
    before: int = 0                            # beats without a frame start ahead of this frame
    cut: int = None                            # beats sent before the next frame start arrives
    no_last: bool = False                      # final beat of the frame without tlast


@dataclass
class Recipe:
    seed: int
    width: int
    height: int
    frames: list
    after: int = 0
    profile: str = "random"
    columns: int = 8


RECIPES = {
    "two_cameras": Recipe(
        seed=2024,
        width=5,
        height=7,
        frames=[
            FramePlan(camera=0, before=2, rows={1: 7}),
            FramePlan(camera=1, rows={2: 3}, cut=25),
            FramePlan(camera=0, no_last=True),
        ],
        after=1,
    ),
    "extreme_pool": Recipe(
        seed=1,
        width=3,
        height=2,
        frames=[FramePlan(camera=0), FramePlan(camera=0)],
        profile="extreme",
    ),
}


# PARAMETERS

def scale(rng, count, low, high, shifts):
    shift = rng.integers(shifts[0], shifts[1] + 1, count)
    multiplier = np.round((1 << shift) * rng.uniform(low, high, count)).astype(np.int64)
    return np.clip(multiplier, 1, 0xFFFF), shift


def random_parameters(rng, shape, gain, bias_range):
    count = int(np.prod(shape))
    multiplier, shift = scale(rng, count, gain / 2, gain * 2, (12, 22))
    bias = rng.integers(-bias_range, bias_range + 1, count)

    # A few channels at the field limits
    corners = rng.choice(count, size=3, replace=False)
    multiplier[corners[0]] = 0
    multiplier[corners[1]], shift[corners[1]] = 1, 0
    multiplier[corners[2]], shift[corners[2]] = 0xFFFF, 31
    return bias.reshape(shape), multiplier.reshape(shape), shift.reshape(shape)


def random_layers(rng):
    layers = model.zero_layers()
    layers.depthwise_weight = rng.integers(-128, 128, (3, 9, 32))
    layers.branch_weight = rng.integers(-128, 128, (4, 64, 32))
    layers.projection_weight = rng.integers(-128, 128, (64, 256))
    layers.pool_weight = rng.integers(-128, 128, (64, 32))
    layers.pool_bias = rng.integers(-(1 << 14), 1 << 14, 64)

    # Gains put typical sums near the middle of the INT8 range
    (layers.depthwise_bias, layers.depthwise_multiplier,
     layers.depthwise_shift) = random_parameters(rng, (3, 32), 1 / 250, 1 << 12)
    (layers.branch_bias, layers.branch_multiplier,
     layers.branch_shift) = random_parameters(rng, (4, 64), 1 / 500, 1 << 13)
    (layers.projection_bias, layers.projection_multiplier,
     layers.projection_shift) = random_parameters(rng, (64,), 1 / 1500, 1 << 14)
    return layers


def extreme_layers():
    # Largest projection sum: every branch output at -128 against weights of -128, both biases and pv at 2^23-1
    layers = model.zero_layers()
    layers.depthwise_weight[:] = -128
    layers.depthwise_bias[:] = -(1 << 23)
    layers.depthwise_multiplier[:] = 0xFFFF
    layers.branch_weight[:] = -128
    layers.branch_bias[:] = -(1 << 23)
    layers.branch_multiplier[:] = 0xFFFF
    layers.projection_weight[:] = -128
    layers.projection_bias[:] = (1 << 23) - 1
    layers.projection_multiplier[:] = 1 + 1000 * np.arange(64)
    layers.projection_shift[:] = 24 + np.arange(64) % 8
    layers.pool_weight[:] = -128
    layers.pool_bias[:] = (1 << 23) - 1
    return layers


# BEATS

def frame_pixels(rng, count, profile):
    if profile == "extreme":
        return np.full((count, 32), -128, dtype=np.int64)
    centre = rng.integers(-48, 49, 32)
    spread = int(rng.integers(16, 81))
    return np.clip(centre + rng.integers(-spread, spread + 1, (count, 32)), -128, 127)


def junk_beats(rng, count, profile):
    data = frame_pixels(rng, count, profile)
    last = rng.integers(0, 2, count).astype(bool)
    user = rng.integers(0, 4, count) << 1
    return data, last, user


def plan_beats(rng, recipe):
    pieces = []
    for plan in recipe.frames:
        if plan.before:
            pieces.append(junk_beats(rng, plan.before, recipe.profile))

        lengths = [plan.rows.get(row, recipe.width) for row in range(recipe.height)]
        total = sum(lengths)
        last = np.zeros(total, dtype=bool)
        last[np.cumsum(lengths) - 1] = True
        if plan.no_last:
            last[-1] = False

        # TUSER[2:1] carries junk on beats other than the frame start
        user = rng.integers(0, 4, total) << 1
        user[0] = 1 | (plan.camera << 1)
        data = frame_pixels(rng, total, recipe.profile)
        end = total if plan.cut is None else plan.cut
        pieces.append((data[:end], last[:end], user[:end]))

    if recipe.after:
        pieces.append(junk_beats(rng, recipe.after, recipe.profile))
    return model.make_stream(np.concatenate([piece[0] for piece in pieces]),
                             np.concatenate([piece[1] for piece in pieces]),
                             np.concatenate([piece[2] for piece in pieces]))


# CASE

def pool_recip_for(width, height):
    return min(round(65536 / (width * height)), 0xFFFF)


def make_case(recipe, folder):
    rng = np.random.default_rng(recipe.seed)
    background = rng.integers(0, 256, (model.BANKS, model.WORDS, model.WORD_BYTES), dtype=np.uint8)
    layers = extreme_layers() if recipe.profile == "extreme" else random_layers(rng)
    image = model.encode_weights(layers, recipe.columns, background=background)
    stream = plan_beats(rng, recipe)
    pool_recip = pool_recip_for(recipe.width, recipe.height)

    result = model.run(stream, model.decode_weights(image, recipe.columns), recipe.width, recipe.height, pool_recip)
    if result.open_frame is not None:
        raise ValueError("the recipe leaves its last frame open")

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    config = model.Config(recipe.width, recipe.height, pool_recip, len(stream), len(result.output))
    model.write_config(folder / "config.hex", config)
    model.write_weights_hex(folder / "weights.hex", image)
    model.write_stream_hex(folder / "beats.hex", stream)
    model.write_stream_hex(folder / "expected.hex", result.output)
    model.write_counters(folder / "counters.hex", result.counters)
    return result


# COMMAND LINE

def frame_option(text):
    return [int(part) for part in text.split(":")]


def recipe_from_options(options):
    cameras = [int(camera) for camera in options.cameras.split(",")]
    frames = [FramePlan(camera=camera) for camera in cameras]
    for number, row, length in options.row:
        frames[number].rows[row] = length
    for number, beats in options.cut:
        frames[number].cut = beats
    for number, beats in options.junk:
        frames[number].before = beats
    for number in options.no_last:
        frames[number].no_last = True
    return Recipe(options.seed, options.width, options.height, frames, options.after, options.profile, options.columns)


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="make_case.py")
    parser.add_argument("name", help="a recipe name, or a new case's name with --seed")
    parser.add_argument("--output", help="case folder (default tests/cases/NAME)")
    parser.add_argument("--seed", type=int)
    parser.add_argument("--width", type=int, default=8)
    parser.add_argument("--height", type=int, default=6)
    parser.add_argument("--cameras", default="0", help="camera of each frame, comma separated")
    parser.add_argument("--row", type=frame_option, action="append", default=[], metavar="FRAME:ROW:BEATS",
                        help="send BEATS beats in that row (short or long row)")
    parser.add_argument("--cut", type=frame_option, action="append", default=[], metavar="FRAME:BEATS",
                        help="start the next frame after BEATS beats of this one")
    parser.add_argument("--junk", type=frame_option, action="append", default=[], metavar="FRAME:BEATS",
                        help="beats without a frame start ahead of this frame")
    parser.add_argument("--no-last", type=int, action="append", default=[], metavar="FRAME",
                        help="send the frame's final beat without tlast")
    parser.add_argument("--after", type=int, default=0, help="beats without a frame start after the last frame")
    parser.add_argument("--profile", choices=("random", "extreme"), default="random")
    parser.add_argument("--columns", type=int, default=8, choices=model.COLUMN_CHOICES)
    options = parser.parse_args(arguments)

    if options.seed is None:
        if options.name not in RECIPES:
            parser.error(f"no recipe {options.name}; give --seed for a new case")
        recipe = RECIPES[options.name]
    else:
        recipe = recipe_from_options(options)
    folder = options.output or REPOSITORY / "tests" / "cases" / options.name

    result = make_case(recipe, folder)
    print(f"{folder}: {len(result.frames)} frames, {len(result.output)} output beats")
    for name, value in result.counters.registers().items():
        print(f"{name} {value:#x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
