#!/usr/bin/env python3
"""Static drop map"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np


def read_drop(path, supply):
    xs, ys, drops, names = [], [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - volts if supply > 0 else volts)
            names.append(row["Instance"])
    return np.array(xs), np.array(ys), np.array(drops), names


def read_macros(def_path, lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        text = open(lef_path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    outlines = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        if master in sizes:
            width, height = sizes[master]
            outlines[name.replace("\\", "")] = (int(x) / unit, int(y) / unit, width, height)
    return outlines


def colour(share):
    # Blue through green and yellow to red, at 0, 1/3, 2/3 and 1 of the scale
    stops = np.array([[40, 60, 200], [40, 170, 80], [240, 220, 40], [210, 30, 30]], dtype=float)
    position = np.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static drop in each tile of the die.")
    parser.add_argument("voltages", help="voltage CSV of one net from the IR analysis")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the net in volts, 0 for ground")
    parser.add_argument("--scale-mv", type=float, default=21.0, help="drop drawn in full red")
    parser.add_argument("--die", type=float, nargs=2, default=(165.942, 119.340), help="die width and height in um")
    parser.add_argument("--tile", type=float, default=1.0, help="tile size in um")
    parser.add_argument("--zoom", type=int, default=6, help="pixels a tile")
    parser.add_argument("--def", dest="def_file", help="placed DEF, to fill each macro's outline with its drop")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    args = parser.parse_args()

    # Read the node voltages
    xs, ys, drops, names = read_drop(args.voltages, args.supply)
    if drops.size == 0:
        sys.exit(f"ir_map: no nodes in {args.voltages}")
    print(f"ir_map: {drops.size} nodes, worst drop {1000 * drops.max():.2f} mV")

    # Take the worst drop in each tile
    columns = int(np.ceil(args.die[0] / args.tile))
    rows = int(np.ceil(args.die[1] / args.tile))
    worst = np.full((rows, columns), np.nan)
    column = np.clip((xs / args.tile).astype(int), 0, columns - 1)
    row = np.clip((ys / args.tile).astype(int), 0, rows - 1)
    order = np.argsort(drops)
    worst[row[order], column[order]] = drops[order]

    # Fill the macros, whose current the analysis puts on one node each
    if args.def_file:
        outlines = read_macros(args.def_file, args.lef)
        for index, name in enumerate(names):
            if name.replace("\\", "") in outlines:
                x, y, width, height = outlines[name.replace("\\", "")]
                worst[int(y / args.tile):int((y + height) / args.tile), int(x / args.tile):int((x + width) / args.tile)] = drops[index]
                print(f"ir_map: {name} drops {1000 * drops[index]:.2f} mV")

    # Colour the tiles, grey where the net has no node, north up
    pixels = colour(np.nan_to_num(worst, nan=0.0) * 1000 / args.scale_mv)
    pixels[np.isnan(worst)] = (200, 200, 200)
    pixels = pixels[::-1].repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
    write_png(args.out, np.ascontiguousarray(pixels))
    print(f"ir_map: wrote {args.out}, {columns} x {rows} tiles of {args.tile} um, red at {args.scale_mv} mV")


if __name__ == "__main__":
    main()
