#!/usr/bin/env python3
# ==========================================================================
# ir_map.py -- voltage map picture of a supply net
# ==========================================================================
"""Draw the worst drop in each square of the die from a voltage CSV."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np

# blue, cyan, green, yellow, red
STOPS = np.array([[0, 0, 160], [0, 170, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)


def colour(fraction):
    """Colour of each drop, as a fraction of the scale."""
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.floor(position).astype(int).clip(0, len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="volts of the net, 0 for ground")
    parser.add_argument("--nominal", type=float, default=0.7, help="volts that a percentage refers to")
    parser.add_argument("--scale", type=float, default=3.5, help="drop in percent at the top of the colour scale")
    parser.add_argument("--die", type=float, default=303.48, help="die side, um")
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--marked", type=int, default=12, help="worst instances drawn as squares")
    args = parser.parse_args()

    size = int(np.ceil(args.die / args.pixel))
    worst = np.full((size, size), np.nan)
    count = 0
    instances = {}
    with open(args.voltage_csv) as handle:
        for row in csv.DictReader(handle):
            x = int(float(row["X location"]) / args.pixel)
            y = int(float(row["Y location"]) / args.pixel)
            if not (0 <= x < size and 0 <= y < size):
                continue
            drop = abs(args.supply - float(row["Voltage"])) / args.nominal * 100.0
            if np.isnan(worst[y, x]) or drop > worst[y, x]:
                worst[y, x] = drop
            if drop > instances.get(row["Instance"], (-1.0,))[0]:
                instances[row["Instance"]] = (drop, x, y)
            count += 1
    if count == 0:
        print(f"ir_map: no instance pin inside the die in {args.voltage_csv}", file=sys.stderr)
        return 1

    pixels = colour(np.nan_to_num(worst, nan=0.0) / args.scale)
    pixels[np.isnan(worst)] = (40, 40, 40)

    # A block's drop is one point at its centre, so the worst instances
    # are drawn as squares to be seen.
    for drop, x, y in sorted(instances.values(), reverse=True)[: args.marked]:
        low_x, low_y = max(x - 4, 0), max(y - 4, 0)
        pixels[low_y : y + 5, low_x : x + 5] = 255
        pixels[low_y + 1 : y + 4, low_x + 1 : x + 4] = colour(np.array(drop / args.scale))

    # colour bar along the right edge
    bar = colour(np.linspace(1.0, 0.0, size))[:, None, :].repeat(8, axis=1)
    picture = np.concatenate([pixels[::-1], np.full((size, 4, 3), 255, np.uint8), bar], axis=1)
    write_png(args.png, np.ascontiguousarray(picture))
    print(f"ir_map: {count} pins, worst {np.nanmax(worst):.2f}%, scale 0 to {args.scale}% -> {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
