#!/usr/bin/env python3
"""Draws a congestion map CSV as one small PNG panel per routing layer."""
import argparse
import csv
import struct
import zlib


def colour(ratio):
    stops = [(0.0, (255, 255, 255)), (0.5, (255, 255, 255)), (0.7, (255, 230, 120)),
             (0.9, (255, 150, 40)), (1.0, (220, 30, 30)), (1.3, (90, 0, 0))]
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for px in pixels[y] for v in px) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv_file")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    args = parser.parse_args()

    cells = {}
    with open(args.csv_file) as source:
        for row in csv.DictReader(source):
            cells.setdefault(row["layer"], []).append(row)
    layers = sorted(cells)
    width_um = max(float(r["x1"]) for r in cells[layers[0]])
    height_um = max(float(r["y1"]) for r in cells[layers[0]])
    panel_w = int(width_um * args.scale)
    panel_h = int(height_um * args.scale)
    gap = 6
    width = len(layers) * panel_w + (len(layers) - 1) * gap
    pixels = [[(128, 128, 128)] * width for _ in range(panel_h)]
    for index, layer in enumerate(layers):
        left = index * (panel_w + gap)
        for row in cells[layer]:
            capacity = float(row["capacity"])
            ratio = float(row["usage"]) / capacity if capacity > 0 else 0.0
            c = colour(ratio)
            x0 = left + int(float(row["x0"]) * args.scale)
            x1 = left + min(panel_w, int(float(row["x1"]) * args.scale))
            y0 = panel_h - min(panel_h, int(float(row["y1"]) * args.scale))
            y1 = panel_h - int(float(row["y0"]) * args.scale)
            for y in range(y0, y1):
                for x in range(x0, x1):
                    pixels[y][x] = c
    write_png(args.png_file, width, panel_h, pixels)


if __name__ == "__main__":
    main()
