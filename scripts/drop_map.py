#!/usr/bin/env python3
"""Drop map of one supply net from a drop analysis' voltage file.

usage: drop_map.py VOLTAGE_CSV NET OUT.png [--die W H] [--volts V] [--full-scale MV]

Each pixel (0.5 um) shows the worst drop of the instance terminals in it, on a
scale from dark blue (no drop) through green and yellow to red (full scale,
by default the supply's 2.5%). Empty pixels are grey. The voltage file is the
one the drop check or scripts/ir_probe.tcl writes (Instance, Terminal, Layer,
X location, Y location, Voltage).
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (20, 160, 200)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("out")
    parser.add_argument("--die", nargs=2, type=float, default=[223.56, 186.30])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--full-scale", type=float, default=None, help="mV")
    parser.add_argument("--pixel", type=float, default=0.5, help="um")
    args = parser.parse_args()

    full_scale = args.full_scale if args.full_scale else 0.025 * args.volts * 1e3
    width = int(args.die[0] / args.pixel) + 1
    height = int(args.die[1] / args.pixel) + 1
    worst = [[None] * width for _ in range(height)]
    count = 0
    peak = (0.0, "", 0.0, 0.0)
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: FAIL {args.voltages} is not a voltage file (header {header})")
        for line in reader:
            try:
                x, y, volts = float(line[3]), float(line[4]), float(line[5])
            except (IndexError, ValueError):
                sys.exit(f"drop_map: FAIL unread line {line}")
            drop = (args.volts - volts if args.net == "VDD" else volts) * 1e3
            column = min(max(int(x / args.pixel), 0), width - 1)
            row = min(max(int((args.die[1] - y) / args.pixel), 0), height - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            if drop > peak[0]:
                peak = (drop, line[0], x, y)
            count += 1
    if count == 0:
        sys.exit(f"drop_map: FAIL no voltages in {args.voltages}")

    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend((200, 200, 200) if drop is None else colour(drop / full_scale))
        rows.append(pixels)
    write_png(args.out, width, height, rows)
    print(f"drop_map: {args.net} {count} terminals, worst {peak[0]:.2f} mV at {peak[1]} "
          f"({peak[2]:.1f}, {peak[3]:.1f}), full scale {full_scale:.1f} mV, {args.out}")


if __name__ == "__main__":
    main()
