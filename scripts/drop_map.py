#!/usr/bin/env python3
"""Small PNG map of the static IR drop from a rail's voltage file."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_drops(path, nominal):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(nominal - float(row["Voltage"])))
    if not drops:
        sys.exit(f"{path}: no voltages")
    return np.array(xs), np.array(ys), np.array(drops)


# Blue for no drop through green and yellow to red at the scale's top
def colour(level):
    stops = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(level, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--nominal", type=float, default=1.2, help="rail voltage (V); 0 for VSS")
    parser.add_argument("--bin", type=float, default=20.0, help="map pixel in um")
    parser.add_argument("--scale-mv", type=float, default=24.0, help="drop shown as red, in mV")
    parser.add_argument("--factor", type=float, default=1.25, help="power factor the drop is scaled by")
    parser.add_argument("--zoom", type=int, default=4, help="pixels per map cell")
    args = parser.parse_args()

    xs, ys, drops = read_drops(args.voltage_csv, args.nominal)
    drops = drops * args.factor
    columns = int(xs.max() // args.bin) + 2
    rows = int(ys.max() // args.bin) + 2
    worst = np.zeros((rows, columns))
    seen = np.zeros((rows, columns), dtype=bool)
    column = (xs // args.bin).astype(int)
    row = (ys // args.bin).astype(int)
    np.maximum.at(worst, (row, column), drops)
    seen[row, column] = True

    pixels = colour(worst * 1000.0 / args.scale_mv)
    pixels[~seen] = (255, 255, 255)
    pixels = pixels[::-1].repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
    write_png(args.png, pixels.copy())
    print(f"wrote {args.png} ({columns} x {rows} cells of {args.bin:g} um), worst drop "
          f"{drops.max() * 1000.0:.2f} mV at {args.factor:g} x, red at {args.scale_mv:.1f} mV")


if __name__ == "__main__":
    main()
