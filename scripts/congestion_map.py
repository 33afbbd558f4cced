#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py : global-route congestion report as a heat map
# ==============================================================================

import argparse
import re
import struct
import zlib

import numpy as np


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the overflow of a congestion report as a PNG.")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    return parser.parse_args()


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    width = int(arguments.die[0] * arguments.scale) + 1
    height = int(arguments.die[1] * arguments.scale) + 1
    overflow = np.zeros((height, width))

    # Each entry is one gcell edge: its overflow in tracks over its box.
    entry = re.compile(r"congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    with open(arguments.report) as text:
        content = text.read()
    count = 0
    for match in entry.finditer(content):
        tracks = int(match.group(1))
        x0, y0, x1, y1 = (float(value) * arguments.scale for value in match.groups()[1:])
        overflow[int(y0):int(y1) + 1, int(x0):int(x1) + 1] += tracks
        count += 1

    # White is free, red the worst overflow; y grows upward as on the die.
    level = np.clip(overflow / max(overflow.max(), 1.0), 0.0, 1.0)[::-1]
    rgb = np.empty((height, width, 3), dtype=np.uint8)
    rgb[..., 0] = 255
    rgb[..., 1] = (255 * (1.0 - level)).astype(np.uint8)
    rgb[..., 2] = (255 * (1.0 - level)).astype(np.uint8)
    write_png(arguments.png, rgb)
    print(f"congestion_map: {count} gcell edges, worst {int(overflow.max())} tracks, written to {arguments.png}")


if __name__ == "__main__":
    main()
