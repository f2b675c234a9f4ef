#!/usr/bin/env python3
"""Draws the global route's use of one horizontal layer near a window of the die, from its route guides."""

import argparse
import re
import struct
import sys
import zlib

import numpy


def read_guides(path, layer):
    """Yields the horizontal spans (x0, x1, y0, y1) in database units that the guides give on one layer."""
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as guides:
        for line in guides:
            match = pattern.match(line.strip())
            if match and match.group(5) == layer:
                x0, y0, x1, y1 = (int(match.group(i)) for i in range(1, 5))
                yield x0, x1, y0, y1


def read_macros(path):
    """Returns the placed macros of a DEF as (name, x, y) in database units, and the DEF's units."""
    units = None
    grid = {}
    macros = []
    component = re.compile(r"^- (\S+) (fake\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as layout:
        for line in layout:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"^GCELLGRID ([XY]) (-?\d+) DO \d+ STEP (\d+)", line)
            if found:
                grid[found.group(1)] = (int(found.group(2)), int(found.group(3)))
            match = component.match(line.strip())
            if match:
                macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None:
        sys.exit("CONGESTION PICTURE FAIL: no UNITS line in " + path)
    if "X" not in grid or "Y" not in grid:
        sys.exit("CONGESTION PICTURE FAIL: no GCELLGRID lines in " + path)
    return units, grid, macros


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--capacity", type=int, required=True, help="tracks a gcell edge gives the global route")
    parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    units, grid, macros = read_macros(args.layout)

    # The window is widened to whole gcells of the router's own grid, so that each
    # counted edge is one that the congestion report names.
    (x_origin, gcell), (y_origin, y_step) = grid["X"], grid["Y"]
    if y_step != gcell:
        sys.exit("CONGESTION PICTURE FAIL: gcells are not square")
    x0, y0, x1, y1 = (int(round(value * units)) for value in args.window)
    x0 = x_origin + (x0 - x_origin) // gcell * gcell
    y0 = y_origin + (y0 - y_origin) // gcell * gcell
    columns = (x1 - x0) // gcell
    rows = (y1 - y0) // gcell
    crossings = numpy.zeros((rows, columns + 1), dtype=numpy.int32)

    # EDGE USE
    # A span crosses every vertical gcell edge strictly between its ends.
    spans = 0
    for left, right, bottom, top in read_guides(args.guide, args.layer):
        if top - bottom > gcell or right - left <= gcell:
            continue
        row = (bottom - y0) // gcell
        if row < 0 or row >= rows:
            continue
        first = max(1, (left - x0) // gcell + 1)
        last = min(columns, (right - x0) // gcell - 1)
        if first <= last:
            crossings[row, first:last + 1] += 1
            spans += 1
    if spans == 0:
        sys.exit(f"CONGESTION PICTURE FAIL: no {args.layer} span of the guides lies in the window")

    # PICTURE
    # Blue is an idle edge, yellow a full one and red one over capacity. Macros are outlined in white.
    share = crossings[:, :columns] / float(args.capacity)
    pixels = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    pixels[..., 0] = numpy.clip(share * 255, 0, 255)
    pixels[..., 1] = numpy.clip((1.0 - numpy.abs(share - 1.0)) * 255, 0, 255) * (share <= 1.0)
    pixels[..., 2] = numpy.clip((1.0 - share) * 160, 0, 160)
    over = share > 1.0
    pixels[over] = (255, 0, 0)
    pixels = numpy.repeat(numpy.repeat(pixels, args.scale, axis=0), args.scale, axis=1)

    sizes = {"fakeram_256x128": None, "fakeregfile_64x64": None, "fakeram7_64x256": (33.25, 46.8)}
    for name, master, left, bottom in macros:
        size = sizes.get(master)
        if size is None:
            continue
        width, height = (int(round(value * units)) for value in size)
        columns_box = [((left - x0) * args.scale) // gcell, ((left + width - x0) * args.scale) // gcell]
        rows_box = [((bottom - y0) * args.scale) // gcell, ((bottom + height - y0) * args.scale) // gcell]
        for column in columns_box:
            if 0 <= column < pixels.shape[1]:
                low, high = max(0, rows_box[0]), min(pixels.shape[0], rows_box[1])
                pixels[low:high, column] = 255
        for row in rows_box:
            if 0 <= row < pixels.shape[0]:
                low, high = max(0, columns_box[0]), min(pixels.shape[1], columns_box[1])
                pixels[row, low:high] = 255

    write_png(args.png, pixels[::-1].copy())
    worst = int(crossings.max())
    full = int((crossings > args.capacity).sum())
    print(f"{args.layer} in the window: {spans} spans, busiest gcell edge {worst} of {args.capacity} tracks, "
          f"{full} edges over capacity")


if __name__ == "__main__":
    main()
