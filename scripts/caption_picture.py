#!/usr/bin/env python3
"""Adds a title strip that names the run to a layout picture (an 8-bit RGB or RGBA PNG)."""
import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

from ir_map import Canvas, text_width

STRIP = 28
MARGIN = 8
CHANNELS = {2: 3, 6: 4}


def fail(message):
    print(f'CAPTION FAIL: {message}')
    sys.exit(1)


def paeth(left, up, up_left):
    estimate = left + up - up_left
    to_left, to_up, to_up_left = abs(estimate - left), abs(estimate - up), abs(estimate - up_left)
    if to_left <= to_up and to_left <= to_up_left:
        return left
    return up if to_up <= to_up_left else up_left


def read_png(path):
    data = path.read_bytes()
    if data[:8] != b'\x89PNG\r\n\x1a\n':
        fail(f'{path} is not a PNG')
    position, header, compressed = 8, None, b''
    while position < len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b'IHDR':
            header = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            compressed += body
        position += 12 + length
    if header is None or not compressed:
        fail(f'{path} has no header or no image data')
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in CHANNELS or interlace:
        fail(f'{path}: depth {depth}, colour type {colour}, interlace {interlace}; only 8-bit RGB or RGBA')
    step = CHANNELS[colour]
    raw = zlib.decompress(compressed)
    stride = width * step
    if len(raw) != height * (stride + 1):
        fail(f'{path}: {len(raw)} bytes of rows, not {height * (stride + 1)}')
    rows = np.zeros((height, stride), dtype=np.uint8)
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        if kind == 1:
            for i in range(step, stride):
                line[i] = (line[i] + line[i - step]) & 255
        elif kind == 2:
            line = bytearray((a + b) & 255 for a, b in zip(line, previous))
        elif kind == 3:
            for i in range(stride):
                left = line[i - step] if i >= step else 0
                line[i] = (line[i] + (left + previous[i]) // 2) & 255
        elif kind == 4:
            for i in range(stride):
                left = line[i - step] if i >= step else 0
                up_left = previous[i - step] if i >= step else 0
                line[i] = (line[i] + paeth(left, previous[i], up_left)) & 255
        elif kind != 0:
            fail(f'{path}: row {row} has filter {kind}')
        rows[row] = np.frombuffer(bytes(line), dtype=np.uint8)
        previous = line
    return rows.reshape(height, width, step)[:, :, :3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('picture', type=Path)
    parser.add_argument('--title', required=True, help='what the picture shows')
    parser.add_argument('--run', required=True, help='name of the run that made the layout')
    args = parser.parse_args()
    if not args.picture.is_file():
        fail(f'{args.picture} does not exist')
    if not args.run.strip():
        fail('the run is not named')
    pixels = read_png(args.picture)
    height, width = pixels.shape[:2]
    line = f'{args.title}, {args.run}'
    canvas = Canvas(max(width, text_width(line) + 2 * MARGIN), height + STRIP)
    canvas.pixels[STRIP:, :width] = pixels
    canvas.text(MARGIN, 7, line)
    canvas.write_png(args.picture)
    print(f'CAPTION: {args.picture}: {line}')


if __name__ == '__main__':
    main()
