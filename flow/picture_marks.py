#!/usr/bin/env python3
"""Marks clock gates and spare clusters on a picture from flow/picture.tcl, as PNG."""

import argparse
import struct
import sys
import zlib

GATE = (255, 0, 255)
SPARE = (255, 255, 255)
EDGE = (0, 0, 0)


def read_ppm(path):
    with open(path, "rb") as stream:
        data = stream.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or fields[3] != b"255":
        sys.exit(f"{path}: only 8-bit binary PPM is read")
    width, height = int(fields[1]), int(fields[2])
    pixels = data[position + 1:]
    stride = 3 * width
    return width, height, [bytearray(pixels[y * stride:(y + 1) * stride]) for y in range(height)]


def shrink(width, height, rows, factor):
    """Averages each factor x factor square into one pixel."""
    if factor == 1:
        return width, height, rows
    width, height = width // factor, height // factor
    step = 3 * factor
    area = factor * factor
    shrunk = []
    for y in range(height):
        group = rows[y * factor:(y + 1) * factor]
        row = bytearray(3 * width)
        for channel in range(3):
            slices = [source[channel + 3 * offset::step][:width]
                      for source in group for offset in range(factor)]
            row[channel::3] = bytes((sum(values) + area // 2) // area for values in zip(*slices))
        shrunk.append(row)
    return width, height, shrunk


def write_png(path, width, height, rows, text):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    filtered = b"".join(b"\0" + bytes(row) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in text:
            stream.write(chunk(b"tEXt", key.encode() + b"\0" + value.encode()))
        stream.write(chunk(b"IDAT", zlib.compress(filtered, 9)))
        stream.write(chunk(b"IEND", b""))


def fill(rows, width, height, left, top, right, bottom, color):
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    if left > right or top > bottom:
        return
    span = bytes(color) * (right - left + 1)
    for y in range(top, bottom + 1):
        rows[y][3 * left:3 * (right + 1)] = span


def frame(rows, width, height, left, top, right, bottom, color, thickness):
    for inset in range(thickness):
        l, t, r, b = left + inset, top + inset, right - inset, bottom - inset
        fill(rows, width, height, l, t, r, t, color)
        fill(rows, width, height, l, b, r, b, color)
        fill(rows, width, height, l, t, l, b, color)
        fill(rows, width, height, r, t, r, b, color)


def read_marks(path):
    gates = []
    clusters = {}
    with open(path) as stream:
        for line in stream:
            kind, *box = line.split()
            box = [float(value) for value in box]
            if kind == "die":
                die = box
            elif kind == "gate":
                gates.append(box)
            else:
                old = clusters.get(kind, box)
                clusters[kind] = [min(old[0], box[0]), min(old[1], box[1]),
                                  max(old[2], box[2]), max(old[3], box[3])]
    return die, gates, list(clusters.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PPM drawn over exactly the die area")
    parser.add_argument("marks", help="die, gate and spare_N boxes in microns")
    parser.add_argument("output")
    parser.add_argument("--shrink", type=int, default=1, help="pixels averaged into one, each way")
    parser.add_argument("--gate-size", type=int, default=9, help="gate mark in pixels")
    parser.add_argument("--text", action="append", default=[], metavar="KEY=VALUE",
                        help="tEXt chunk for the output")
    args = parser.parse_args()

    width, height, rows = shrink(*read_ppm(args.picture), args.shrink)
    die, gates, clusters = read_marks(args.marks)
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    def pixel(x, y):
        return round((x - die[0]) * scale_x), round((die[3] - y) * scale_y)

    # Spare clusters: a white frame with black edges, 2 pixels clear of the cells
    for x0, y0, x1, y1 in clusters:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        frame(rows, width, height, left - 6, top - 6, right + 6, bottom + 6, EDGE, 4)
        frame(rows, width, height, left - 5, top - 5, right + 5, bottom + 5, SPARE, 2)

    # Clock gates: a magenta square with a black edge on each cell's center
    half = args.gate_size // 2
    for x0, y0, x1, y1 in gates:
        x, y = pixel((x0 + x1) / 2, (y0 + y1) / 2)
        fill(rows, width, height, x - half - 1, y - half - 1, x + half + 1, y + half + 1, EDGE)
        fill(rows, width, height, x - half, y - half, x + half, y + half, GATE)

    text = [tuple(item.split("=", 1)) for item in args.text]
    write_png(args.output, width, height, rows, text)
    print(f"{args.output}: {width} x {height}, {len(gates)} clock gates, "
          f"{len(clusters)} spare clusters")


if __name__ == "__main__":
    main()
