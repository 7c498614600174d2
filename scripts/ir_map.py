import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np


class InputError(Exception):
    pass


# BUMP ARRAY
BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
BUMP_PAD = 16.0
# A pad feeds every M9 strap that it touches, so a feed point at a strap's centre can stand up
# to half the 1.6 um strap width outside the pad
STRAP_HALF_WIDTH = 0.8

# PICTURE
BIN_UM = 1.0
PIXELS_PER_BIN = 2
MARGIN_LEFT = 56
MARGIN_TOP = 54
MARGIN_RIGHT = 200
MARGIN_BOTTOM = 74
TEXT_SCALE = 2

BACKGROUND = (255, 255, 255)
NO_DATA = (205, 205, 205)
INK = (0, 0, 0)
WORST = (230, 20, 20)
OWN_BUMP = (255, 255, 255)
OTHER_BUMP = (0, 0, 0)

# Viridis, sampled at five points
RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

# 5 x 7 glyphs, rows top to bottom, bit 4 is the left column
GLYPHS = {
    ' ': (0, 0, 0, 0, 0, 0, 0), '.': (0, 0, 0, 0, 0, 12, 12), ',': (0, 0, 0, 0, 12, 4, 8),
    ':': (0, 12, 12, 0, 12, 12, 0), ';': (0, 12, 12, 0, 12, 4, 8), '-': (0, 0, 0, 31, 0, 0, 0),
    '+': (0, 4, 4, 31, 4, 4, 0),
    '%': (24, 25, 2, 4, 8, 19, 3), '(': (2, 4, 8, 8, 8, 4, 2), ')': (8, 4, 2, 2, 2, 4, 8),
    '=': (0, 0, 31, 0, 31, 0, 0), '/': (0, 1, 2, 4, 8, 16, 0), '_': (0, 0, 0, 0, 0, 0, 31),
    '[': (14, 8, 8, 8, 8, 8, 14), ']': (14, 2, 2, 2, 2, 2, 14), '?': (14, 17, 1, 2, 4, 0, 4),
    '0': (14, 17, 19, 21, 25, 17, 14), '1': (4, 12, 4, 4, 4, 4, 14), '2': (14, 17, 1, 2, 4, 8, 31),
    '3': (31, 2, 4, 2, 1, 17, 14), '4': (2, 6, 10, 18, 31, 2, 2), '5': (31, 16, 30, 1, 1, 17, 14),
    '6': (6, 8, 16, 30, 17, 17, 14), '7': (31, 1, 2, 4, 8, 8, 8), '8': (14, 17, 17, 14, 17, 17, 14),
    '9': (14, 17, 17, 15, 1, 2, 12),
    'A': (14, 17, 17, 31, 17, 17, 17), 'B': (30, 17, 17, 30, 17, 17, 30), 'C': (14, 17, 16, 16, 16, 17, 14),
    'D': (28, 18, 17, 17, 17, 18, 28), 'E': (31, 16, 16, 30, 16, 16, 31), 'F': (31, 16, 16, 30, 16, 16, 16),
    'G': (14, 17, 16, 23, 17, 17, 15), 'H': (17, 17, 17, 31, 17, 17, 17), 'I': (14, 4, 4, 4, 4, 4, 14),
    'J': (7, 2, 2, 2, 2, 18, 12), 'K': (17, 18, 20, 24, 20, 18, 17), 'L': (16, 16, 16, 16, 16, 16, 31),
    'M': (17, 27, 21, 21, 17, 17, 17), 'N': (17, 17, 25, 21, 19, 17, 17), 'O': (14, 17, 17, 17, 17, 17, 14),
    'P': (30, 17, 17, 30, 16, 16, 16), 'Q': (14, 17, 17, 17, 21, 18, 13), 'R': (30, 17, 17, 30, 20, 18, 17),
    'S': (15, 16, 16, 14, 1, 1, 30), 'T': (31, 4, 4, 4, 4, 4, 4), 'U': (17, 17, 17, 17, 17, 17, 14),
    'V': (17, 17, 17, 17, 17, 10, 4), 'W': (17, 17, 17, 21, 21, 21, 10), 'X': (17, 17, 10, 4, 10, 17, 17),
    'Y': (17, 17, 17, 10, 4, 4, 4), 'Z': (31, 1, 2, 4, 8, 16, 31),
    'a': (0, 0, 14, 1, 15, 17, 15), 'b': (16, 16, 22, 25, 17, 17, 30), 'c': (0, 0, 14, 16, 16, 17, 14),
    'd': (1, 1, 13, 19, 17, 17, 15), 'e': (0, 0, 14, 17, 31, 16, 14), 'f': (6, 9, 8, 28, 8, 8, 8),
    'g': (0, 0, 15, 17, 15, 1, 14), 'h': (16, 16, 22, 25, 17, 17, 17), 'i': (4, 0, 12, 4, 4, 4, 14),
    'j': (2, 0, 6, 2, 2, 18, 12), 'k': (16, 16, 18, 20, 24, 20, 18), 'l': (12, 4, 4, 4, 4, 4, 14),
    'm': (0, 0, 26, 21, 21, 17, 17), 'n': (0, 0, 22, 25, 17, 17, 17), 'o': (0, 0, 14, 17, 17, 17, 14),
    'p': (0, 0, 30, 17, 30, 16, 16), 'q': (0, 0, 13, 19, 15, 1, 1), 'r': (0, 0, 22, 25, 16, 16, 16),
    's': (0, 0, 14, 16, 14, 1, 30), 't': (8, 8, 28, 8, 8, 9, 6), 'u': (0, 0, 17, 17, 17, 19, 13),
    'v': (0, 0, 17, 17, 17, 10, 4), 'w': (0, 0, 17, 17, 21, 21, 10), 'x': (0, 0, 17, 10, 4, 10, 17),
    'y': (0, 0, 17, 17, 15, 1, 14), 'z': (0, 0, 31, 2, 4, 8, 31),
}


# INPUTS
def read_log(path):
    if not path.is_file():
        raise InputError(f'{path}: missing')
    text = path.read_text()
    figures = {}
    for key, label in (('supply', 'Supply voltage'), ('worst_drop', 'Worstcase IR drop')):
        match = re.search(rf'^{label}\s*:\s*(\S+)\s*V\s*$', text, re.M)
        if not match:
            raise InputError(f'{path}: no "{label}" line')
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise InputError(f'{path}: cannot read "{label}" from "{match.group(1)}"')
    return figures


def read_voltages(path):
    if not path.is_file():
        raise InputError(f'{path}: missing')
    names, xs, ys, volts = [], [], [], []
    with open(path, newline='') as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        expected = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
        if header is None or [field.strip() for field in header] != expected:
            raise InputError(f'{path}: header is {header}, expected {expected}')
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise InputError(f'{path}:{number}: {len(row)} fields, expected 6')
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f'{path}:{number}: cannot read "{",".join(row)}"')
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise InputError(f'{path}:{number}: value is not finite')
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise InputError(f'{path}: no nodes')
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_feed_points(path):
    if not path.is_file():
        raise InputError(f'{path}: missing')
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f'{path}: {error}')
    sources = data.get('power', {}).get('sources', {})
    points = {}
    for rail in ('VDD', 'VSS'):
        entries = sources.get(rail)
        if not entries:
            raise InputError(f'{path}: no power.sources.{rail}')
        try:
            points[rail] = [(float(x), float(y)) for _, x, y in entries]
        except (TypeError, ValueError):
            raise InputError(f'{path}: power.sources.{rail} is not a list of [layer, x, y]')
    return points


def bump_array(width, height):
    bumps = []
    i = 0
    while BUMP_FIRST + i * BUMP_PITCH + BUMP_PAD / 2 <= width:
        j = 0
        while BUMP_FIRST + j * BUMP_PITCH + BUMP_PAD / 2 <= height:
            rail = 'VSS' if (i + j) % 2 else 'VDD'
            bumps.append((BUMP_FIRST + i * BUMP_PITCH, BUMP_FIRST + j * BUMP_PITCH, rail))
            j += 1
        i += 1
    return bumps


def check_feed_points(points, bumps, path):
    for rail, feeds in points.items():
        pads = [(x, y) for x, y, pad_rail in bumps if pad_rail == rail]
        for x, y in feeds:
            reach = BUMP_PAD / 2 + STRAP_HALF_WIDTH
            if not any(abs(x - px) <= reach and abs(y - py) <= BUMP_PAD / 2 for px, py in pads):
                raise InputError(f'{path}: {rail} feed point ({x}, {y}) lies on no {rail} bump of the array')


# DRAWING
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = np.empty((height, width, 3), dtype=np.uint8)
        self.pixels[:, :] = BACKGROUND

    def box(self, left, top, right, bottom, colour):
        left, right = max(0, left), min(self.width, right)
        top, bottom = max(0, top), min(self.height, bottom)
        if left < right and top < bottom:
            self.pixels[top:bottom, left:right] = colour

    def outline(self, left, top, right, bottom, colour, thickness=1):
        self.box(left, top, right, top + thickness, colour)
        self.box(left, bottom - thickness, right, bottom, colour)
        self.box(left, top, left + thickness, bottom, colour)
        self.box(right - thickness, top, right, bottom, colour)

    def ring(self, x, y, radius, colour, thickness=2):
        rows, columns = np.ogrid[:self.height, :self.width]
        distance = np.sqrt((columns - x) ** 2 + (rows - y) ** 2)
        self.pixels[(distance >= radius - thickness) & (distance <= radius)] = colour

    def text(self, x, y, string, colour=INK, scale=TEXT_SCALE):
        for character in string:
            glyph = GLYPHS.get(character, GLYPHS['?'])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (16 >> column):
                        self.box(x + column * scale, y + row * scale,
                                 x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def write_png(self, path):
        raw = b''.join(b'\x00' + self.pixels[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

        header = struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) +
                         chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def text_width(string, scale=TEXT_SCALE):
    return len(string) * 6 * scale


def ramp_colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(fraction), len(RAMP) - 2)
    weight = fraction - low
    return tuple(round(a + (b - a) * weight) for a, b in zip(RAMP[low], RAMP[low + 1]))


def drop_grid(xs, ys, drops, width, height):
    columns = math.ceil(width / BIN_UM)
    rows = math.ceil(height / BIN_UM)
    grid = np.full((rows, columns), -np.inf)
    column = np.minimum((xs / BIN_UM).astype(int), columns - 1)
    row = np.minimum((ys / BIN_UM).astype(int), rows - 1)
    np.maximum.at(grid, (row, column), drops)
    grid[np.isinf(grid)] = np.nan

    # Empty bins beside cell pins take the worst of their neighbours, so that rows of logic read
    # as one area. The SRAMs and empty channels stay blank.
    padded = np.pad(grid, 1, constant_values=np.nan)
    neighbours = np.stack([padded[1 + dr:1 + dr + rows, 1 + dc:1 + dc + columns]
                           for dr in (-1, 0, 1) for dc in (-1, 0, 1)])
    empty = np.isnan(grid) & ~np.all(np.isnan(neighbours), axis=0)
    grid[empty] = np.nanmax(neighbours[:, empty], axis=0)
    return grid


def draw_map(net, nodes, analysis_volts, bumps, feeds, args, scale_mv, path):
    names, xs, ys, drops = nodes
    width, height = args.die
    grid = drop_grid(xs, ys, drops, width, height)
    map_width = grid.shape[1] * PIXELS_PER_BIN
    map_height = grid.shape[0] * PIXELS_PER_BIN
    canvas = Canvas(MARGIN_LEFT + map_width + MARGIN_RIGHT, MARGIN_TOP + map_height + MARGIN_BOTTOM)

    def to_pixel(x, y):
        return (MARGIN_LEFT + round(x / BIN_UM * PIXELS_PER_BIN),
                MARGIN_TOP + map_height - round(y / BIN_UM * PIXELS_PER_BIN))

    # Drop map
    colours = np.empty(grid.shape + (3,), dtype=np.uint8)
    colours[:, :] = NO_DATA
    filled = ~np.isnan(grid)
    lookup = np.array([ramp_colour(step / 255) for step in range(256)], dtype=np.uint8)
    steps = np.clip(np.round(grid[filled] * 1000 / scale_mv * 255), 0, 255).astype(int)
    colours[filled] = lookup[steps]
    image = np.repeat(np.repeat(colours[::-1], PIXELS_PER_BIN, axis=0), PIXELS_PER_BIN, axis=1)
    canvas.pixels[MARGIN_TOP:MARGIN_TOP + map_height, MARGIN_LEFT:MARGIN_LEFT + map_width] = image
    canvas.outline(MARGIN_LEFT - 1, MARGIN_TOP - 1, MARGIN_LEFT + map_width + 1, MARGIN_TOP + map_height + 1, INK)

    # Axes in um
    for position in range(0, int(width) + 1, 50):
        x, y = to_pixel(position, 0)
        canvas.box(x, y + 1, x + 1, y + 6, INK)
        label = str(position)
        canvas.text(x - text_width(label, 1) // 2, y + 9, label, scale=1)
    for position in range(0, int(height) + 1, 50):
        x, y = to_pixel(0, position)
        canvas.box(x - 6, y, x - 1, y + 1, INK)
        label = str(position)
        canvas.text(x - 9 - text_width(label, 1), y - 3, label, scale=1)
    canvas.text(MARGIN_LEFT + map_width - text_width('um', 1), MARGIN_TOP + map_height + 9, 'um', scale=1)

    # Bumps of both rails, and this rail's feed points
    half = round(BUMP_PAD / 2 / BIN_UM * PIXELS_PER_BIN)
    for x, y, rail in bumps:
        px, py = to_pixel(x, y)
        if rail == net:
            canvas.outline(px - half, py - half, px + half, py + half, OWN_BUMP, 2)
        else:
            canvas.outline(px - half, py - half, px + half, py + half, OTHER_BUMP, 1)
    for x, y in feeds[net]:
        px, py = to_pixel(x, y)
        canvas.box(px - 1, py - 1, px + 2, py + 2, OWN_BUMP)

    # Worst point
    worst = int(np.argmax(drops))
    px, py = to_pixel(xs[worst], ys[worst])
    canvas.ring(px, py, 9, WORST, 3)
    canvas.box(px - 1, py - 1, px + 2, py + 2, WORST)

    # Title
    worst_mv = drops[worst] * 1000
    title = f'{net} static drop, {args.run}'
    canvas.text(MARGIN_LEFT, 8, title)
    instance = names[worst].replace('\\', '')[:40]
    detail = (f'worst {worst_mv:.1f} mV = {worst_mv / 10 / args.supply:.2f}% of {args.supply:.2f} V '
              f'at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, {instance}')
    canvas.text(MARGIN_LEFT, 30, detail, scale=1)
    canvas.text(MARGIN_LEFT, 42, f'analysis at {analysis_volts:.2f} V supply; at '
                f'{args.factor:g}x power {worst_mv * args.factor:.1f} mV = '
                f'{worst_mv * args.factor / 10 / args.supply:.2f}%', scale=1)

    # Colour scale, millivolts on the left and percent of the supply on the right
    bar_left = MARGIN_LEFT + map_width + 44
    bar_right = bar_left + 18
    bar_top = MARGIN_TOP
    bar_bottom = MARGIN_TOP + map_height

    def bar_row(value_mv):
        return bar_bottom - 1 - round(value_mv / scale_mv * (bar_bottom - bar_top - 1))

    for row in range(bar_top, bar_bottom):
        fraction = (bar_bottom - 1 - row) / (bar_bottom - bar_top - 1)
        canvas.box(bar_left, row, bar_right, row + 1, ramp_colour(fraction))
    canvas.outline(bar_left - 1, bar_top - 1, bar_right + 1, bar_bottom + 1, INK)
    canvas.text(bar_left - 18, bar_top - 14, 'mV', scale=1)
    canvas.text(bar_right + 4, bar_top - 14, f'% of {args.supply:.2f} V', scale=1)
    step_mv = 2 if scale_mv <= 20 else 5
    for value in np.arange(0, scale_mv + 1e-9, step_mv):
        y = bar_row(value)
        label = f'{value:g}'
        canvas.box(bar_left - 5, y, bar_left - 1, y + 1, INK)
        canvas.text(bar_left - 8 - text_width(label, 1), y - 3, label, scale=1)
    top_pct = scale_mv / 10 / args.supply
    step_pct = 0.5 if top_pct <= 5 else 1.0
    for value in np.arange(0, top_pct + 1e-9, step_pct):
        y = bar_row(value * args.supply * 10)
        canvas.box(bar_right + 1, y, bar_right + 5, y + 1, INK)
        canvas.text(bar_right + 8, y - 3, f'{value:.1f}', scale=1)
    if args.limit_pct is not None:
        limit_mv = args.limit_pct * args.supply * 10
        if limit_mv <= scale_mv:
            y = bar_row(limit_mv)
            canvas.box(bar_left - 1, y, bar_right + 8, y + 2, WORST)
            canvas.text(bar_right + 36, y - 3, f'{args.limit_pct:g}% limit', WORST, scale=1)

    # Legend
    legend_y = MARGIN_TOP + map_height + 26
    other = 'VSS' if net == 'VDD' else 'VDD'
    x = MARGIN_LEFT
    canvas.box(x, legend_y, x + 14, legend_y + 14, (90, 90, 90))
    canvas.outline(x, legend_y, x + 14, legend_y + 14, OWN_BUMP, 2)
    label = f'{net} bump, {len(feeds[net])} feed points on M9'
    canvas.text(x + 20, legend_y + 4, label, scale=1)
    x += 20 + text_width(label, 1) + 24
    canvas.outline(x, legend_y, x + 14, legend_y + 14, OTHER_BUMP, 1)
    label = f'{other} bump'
    canvas.text(x + 20, legend_y + 4, label, scale=1)
    x += 20 + text_width(label, 1) + 24
    canvas.ring(x + 7, legend_y + 7, 7, WORST, 2)
    label = 'worst point'
    canvas.text(x + 20, legend_y + 4, label, scale=1)
    x += 20 + text_width(label, 1) + 24
    canvas.box(x, legend_y, x + 14, legend_y + 14, NO_DATA)
    canvas.text(x + 20, legend_y + 4, 'no node (a square in an SRAM is its one node)', scale=1)
    canvas.text(MARGIN_LEFT, legend_y + 24, 'from the static drop analysis of sign-off', scale=1)

    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(description='Static IR drop maps from the sign-off output.')
    parser.add_argument('ir_dir', type=Path, help='sign-off ir folder with NET.voltage.csv and NET.log')
    parser.add_argument('--bumps', type=Path, required=True, help='feed points, as the sign-off configuration')
    parser.add_argument('--die', type=float, nargs=4, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--out', type=Path, required=True, help='folder for the pictures')
    parser.add_argument('--supply', type=float, default=0.63, help='supply for percentages, V')
    parser.add_argument('--factor', type=float, default=1.25, help='power factor for the scaled figure')
    parser.add_argument('--limit-pct', type=float, help='limit marked on the scale, percent of --supply')
    parser.add_argument('--run', required=True, help='name of the run, for the title')
    parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'])
    args = parser.parse_args()

    x0, y0, x1, y1 = args.die
    if x1 <= x0 or y1 <= y0 or x0 != 0 or y0 != 0:
        sys.exit(f'IR-MAP FAIL: die {args.die} must start at the origin and have a positive size')
    args.die = (x1, y1)

    try:
        if not args.ir_dir.is_dir():
            raise InputError(f'{args.ir_dir}: no such folder')
        bumps = bump_array(*args.die)
        feeds = read_feed_points(args.bumps)
        check_feed_points(feeds, bumps, args.bumps)

        results = {}
        for net in args.nets:
            figures = read_log(args.ir_dir / f'{net}.log')
            names, xs, ys, volts = read_voltages(args.ir_dir / f'{net}.voltage.csv')
            if xs.min() < 0 or ys.min() < 0 or xs.max() > args.die[0] or ys.max() > args.die[1]:
                raise InputError(f'{net}: nodes lie outside the die {args.die[0]} x {args.die[1]} um')
            drops = figures['supply'] - volts if figures['supply'] > 0 else volts - figures['supply']
            if drops.min() < -1e-6:
                raise InputError(f'{net}: a node lies beyond the supply by {-drops.min() * 1000:.3f} mV')

            # The log gives three significant digits
            logged = figures['worst_drop']
            tolerance = 0.51 * 10 ** (math.floor(math.log10(logged)) - 2) if logged > 0 else 1e-9
            if abs(drops.max() - logged) > tolerance:
                raise InputError(f'{net}: worst drop {drops.max() * 1000:.3f} mV in the nodes, '
                                 f'{logged * 1000:.3f} mV in {net}.log')
            results[net] = (figures, (names, xs, ys, drops))
    except InputError as error:
        sys.exit(f'IR-MAP FAIL: {error}')

    worst_mv = max(nodes[3].max() for _, nodes in results.values()) * 1000
    scale_mv = max(2.0, 2 * math.ceil(max(worst_mv * 1.05, (args.limit_pct or 0) * args.supply * 10) / 2))

    # The percentage that sign-off reports is of the analysis corner's supply, the power net's voltage
    analysis_volts = max(figures['supply'] for figures, _ in results.values())

    args.out.mkdir(parents=True, exist_ok=True)
    summary = []
    for net, (figures, nodes) in results.items():
        path = args.out / f'ir_{net.lower()}.png'
        draw_map(net, nodes, analysis_volts, bumps, feeds, args, scale_mv, path)
        names, xs, ys, drops = nodes
        worst = int(np.argmax(drops))
        drop_mv = drops[worst] * 1000
        scaled_mv = drop_mv * args.factor
        analysis_pct = f'{drop_mv / 10 / analysis_volts:.2f}%' if analysis_volts > 0 else 'unknown share'
        line = (f'{net}: worst {drop_mv:.2f} mV at ({xs[worst]:.3f}, {ys[worst]:.3f}) um, {names[worst]}, '
                f'{analysis_pct} of the {analysis_volts:.2f} V analysis supply, '
                f'{drop_mv / 10 / args.supply:.2f}% of {args.supply:.2f} V; '
                f'at {args.factor:g}x power {scaled_mv:.2f} mV, '
                f'{scaled_mv / 10 / args.supply:.2f}% of {args.supply:.2f} V; '
                f'{len(drops)} nodes')
        summary.append(line)
        print(line)
        print(f'Wrote {path}')
    (args.out / 'ir_summary.txt').write_text('\n'.join(summary) + '\n')


if __name__ == '__main__':
    main()
