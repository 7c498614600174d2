#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

from ir_map import Canvas, text_width

EDGE_HEADER = ["level", "driver_kind", "driver_x", "driver_y", "load_x", "load_y", "load_kind"]
OUTLINE_HEADER = ["outline", "name", "x_min", "y_min", "x_max", "y_max"]
DRIVER_KINDS = ["port", "trunk", "top", "region", "gated", "sram", "cluster", "leaf"]
LOAD_KINDS = ["register", "sram", "cell"]
TOP_KINDS = {"port", "trunk", "top", "region", "gated", "sram"}

# PICTURE
PIXELS_PER_UM = 3.0
MARGIN_LEFT = 50
MARGIN_RIGHT = 50
MARGIN_TOP = 58
MARGIN_BOTTOM = 74
TEXT_SCALE = 2
TOP_WIDTH = 3
CLUSTER_WIDTH = 2
LEAF_WIDTH = 1
LEAF_LIGHTNESS = 0.72

BACKGROUND = (255, 255, 255)
SRAM_FILL = (200, 200, 200)
SRAM_EDGE = (150, 150, 150)
DIE_EDGE = (0, 0, 0)

# One colour a level, repeated past the end of the list
LEVEL_COLOURS = [(0, 0, 0), (31, 119, 180), (214, 39, 40), (44, 160, 44), (255, 127, 14), (148, 103, 189),
                 (23, 190, 207), (140, 86, 75), (227, 119, 194), (188, 189, 34), (0, 0, 128), (128, 0, 0),
                 (0, 128, 128), (204, 153, 0)]
SAMPLE = (90, 90, 90)


class Failure(Exception):
    pass


# INPUT
def read_tables(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    if lines[0].split("\t") != EDGE_HEADER:
        raise Failure(f"{path}:1 is not the header {' '.join(EDGE_HEADER)}: {lines[0]!r}")
    try:
        blank = lines.index("")
    except ValueError:
        raise Failure(f"{path} has no blank line before its outlines")
    if blank + 1 >= len(lines) or lines[blank + 1].split("\t") != OUTLINE_HEADER:
        raise Failure(f"{path}:{blank + 2} is not the header {' '.join(OUTLINE_HEADER)}")

    edges = []
    for number, line in enumerate(lines[1:blank], 2):
        fields = line.split("\t")
        try:
            level = int(fields[0])
            driver, load = fields[1], fields[6]
            points = [float(value) for value in fields[2:6]]
        except (ValueError, IndexError):
            raise Failure(f"{path}:{number} is not level, driver kind, two points and load kind: {line!r}")
        if len(fields) != 7 or level < 0 or driver not in DRIVER_KINDS or load not in LOAD_KINDS \
                or not all(math.isfinite(value) for value in points):
            raise Failure(f"{path}:{number} has an unknown kind or a bad level or point: {line!r}")
        edges.append((level, driver, *points, load))
    if not edges:
        raise Failure(f"{path} holds no edges")

    die = None
    macros = []
    for number, line in enumerate(lines[blank + 2:], blank + 3):
        fields = line.split("\t")
        try:
            box = [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number} is not an outline: {line!r}")
        if len(fields) != 6 or fields[0] not in ("die", "macro") or box[2] <= box[0] or box[3] <= box[1]:
            raise Failure(f"{path}:{number} is not an outline: {line!r}")
        if fields[0] == "die":
            die = box
        else:
            macros.append(box)
    if die is None or die[0] != 0 or die[1] != 0:
        raise Failure(f"{path} has no die outline at the origin")
    if not macros:
        raise Failure(f"{path} holds no macros")
    return edges, die, macros


# DRAWING
def lighter(colour, share):
    return tuple(round(value + (255 - value) * share) for value in colour)


def level_colour(level):
    if level < len(LEVEL_COLOURS):
        return LEVEL_COLOURS[level]
    return LEVEL_COLOURS[1 + (level - 1) % (len(LEVEL_COLOURS) - 1)]


def draw_lines(canvas, segments, colour, width):
    if not segments:
        return
    segments = np.array(segments, dtype=float)
    start, end = segments[:, 0:2], segments[:, 2:4]
    steps = np.maximum(np.ceil(np.abs(end - start).max(axis=1) * 2).astype(int), 1)
    owner = np.repeat(np.arange(len(segments)), steps + 1)
    offsets = np.arange(len(owner)) - np.repeat(np.cumsum(steps + 1) - (steps + 1), steps + 1)
    fraction = (offsets / steps[owner])[:, None]
    points = np.rint(start[owner] + (end[owner] - start[owner]) * fraction).astype(int)
    low = -(width // 2)
    for dx in range(low, low + width):
        for dy in range(low, low + width):
            columns = points[:, 0] + dx
            rows = points[:, 1] + dy
            inside = (columns >= 0) & (columns < canvas.width) & (rows >= 0) & (rows < canvas.height)
            canvas.pixels[rows[inside], columns[inside]] = colour


def draw(edges, die, macros, path, run):
    plot_width = round(die[2] * PIXELS_PER_UM)
    plot_height = round(die[3] * PIXELS_PER_UM)
    canvas = Canvas(MARGIN_LEFT + plot_width + MARGIN_RIGHT, MARGIN_TOP + plot_height + MARGIN_BOTTOM)
    bottom = MARGIN_TOP + plot_height

    def pixel(x, y):
        return MARGIN_LEFT + x * PIXELS_PER_UM, bottom - y * PIXELS_PER_UM

    for x_min, y_min, x_max, y_max in macros:
        left, top = pixel(x_min, y_max)
        right, lower = pixel(x_max, y_min)
        canvas.box(round(left), round(top), round(right), round(lower), SRAM_FILL)
        canvas.outline(round(left), round(top), round(right), round(lower), SRAM_EDGE)

    # Register leaves go underneath, then the tree builder's nets, then the top from its deepest level up
    groups = {}
    for level, driver, driver_x, driver_y, load_x, load_y, load in edges:
        if load == "register":
            style = (0, level)
        elif driver in TOP_KINDS:
            style = (2, -level)
        else:
            style = (1, level)
        groups.setdefault(style, []).append((*pixel(driver_x, driver_y), *pixel(load_x, load_y)))
    for (layer, key), segments in sorted(groups.items()):
        level = abs(key)
        if layer == 0:
            draw_lines(canvas, segments, lighter(level_colour(level), LEAF_LIGHTNESS), LEAF_WIDTH)
        elif layer == 1:
            draw_lines(canvas, segments, level_colour(level), CLUSTER_WIDTH)
        else:
            draw_lines(canvas, segments, level_colour(level), TOP_WIDTH)

    canvas.outline(MARGIN_LEFT - 1, MARGIN_TOP - 1, MARGIN_LEFT + plot_width + 1, bottom + 1, DIE_EDGE, 2)

    # TITLE AND LEGEND
    levels = max(edge[0] for edge in edges) + 1
    registers = sum(1 for edge in edges if edge[6] == "register")
    srams = sum(1 for edge in edges if edge[6] == "sram")
    canvas.text(MARGIN_LEFT, 10, f"Clock tree of clk: {levels} levels, {registers} registers, {srams} SRAMs, "
                                 f"die {die[2]:g} x {die[3]:g} um")
    canvas.text(MARGIN_LEFT, 30, f"from the layout of {run}")

    x = MARGIN_LEFT
    y = bottom + 16
    canvas.text(x, y, "Level")
    x += text_width("Level ") + 4
    for level in range(levels):
        canvas.box(x, y + 3, x + 22, y + 3 + TOP_WIDTH + 2, level_colour(level))
        canvas.text(x + 26, y, str(level))
        x += 26 + text_width(str(level)) + 14

    x = MARGIN_LEFT
    y = bottom + 44
    samples = [
        (TOP_WIDTH, SAMPLE, "trunk, top, region, gate, SRAM"),
        (CLUSTER_WIDTH, SAMPLE, "cluster and leaf"),
        (LEAF_WIDTH, lighter(SAMPLE, LEAF_LIGHTNESS), "register leaves"),
    ]
    for width, colour, label in samples:
        canvas.box(x, y + 7 - width // 2, x + 22, y + 7 - width // 2 + width, colour)
        canvas.text(x + 28, y, label)
        x += 28 + text_width(label) + 24
    canvas.box(x, y, x + 22, y + 14, SRAM_FILL)
    canvas.outline(x, y, x + 22, y + 14, SRAM_EDGE)
    canvas.text(x + 28, y, "SRAM")

    canvas.write_png(path)
    return canvas.width, canvas.height


def main():
    parser = argparse.ArgumentParser(description="Picture of the clk tree from the clock tree table.")
    parser.add_argument("table", type=Path, help="edges and outlines, as the clock tree script writes them")
    parser.add_argument("picture", type=Path, help="PNG to write")
    parser.add_argument("--run", required=True, help="name of the run that made the layout, for the title")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        print("CLOCK-PICTURE FAIL: the run is not named")
        return 1

    try:
        edges, die, macros = read_tables(arguments.table)
    except Failure as failure:
        print(f"CLOCK-PICTURE FAIL: {failure}")
        return 1
    arguments.picture.unlink(missing_ok=True)
    width, height = draw(edges, die, macros, arguments.picture, arguments.run)
    print(f"Wrote {arguments.picture}: {width} x {height} px, {len(edges)} edges, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
