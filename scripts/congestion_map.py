#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

GCELL_TRACKS = {"M2": 15.8, "M3": 15.8, "M4": 11.9, "M5": 11.9, "M6": 8.9, "M7": 8.9}   # tracks across one 0.57 um gcell
HORIZONTAL = {"M2", "M4", "M6"}


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def colour(share):
    # Blue through green and yellow to red at full use.
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 170, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = max(0.0, min(1.0, share))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Draw the global route's use of each gcell as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--report", required=True,
                        help="congestion report of the global route; the router writes none without overflow")
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs, for the outlines")
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DIE AND MACROS
    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    definition = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", definition).groups()]
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", definition):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) / units, float(y) / units, width, height))

    columns = int(die[2] / args.gcell) + 1
    rows = int(die[3] / args.gcell) + 1
    use = {layer: [[0] * columns for _ in range(rows)] for layer in GCELL_TRACKS}

    # GUIDES
    with open(args.guide) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in use:
                continue
            x0, y0, x1, y1 = (float(value) / units for value in fields[:4])
            grid = use[fields[4]]
            for row in range(int(y0 / args.gcell), min(rows, int((y1 - 1e-6) / args.gcell) + 1)):
                cells = grid[row]
                for column in range(int(x0 / args.gcell), min(columns, int((x1 - 1e-6) / args.gcell) + 1)):
                    cells[column] += 1

    # PICTURE
    # North is up, so picture rows run from the top of the die.
    horizontal_tracks = sum(tracks for layer, tracks in GCELL_TRACKS.items() if layer in HORIZONTAL)
    vertical_tracks = sum(tracks for layer, tracks in GCELL_TRACKS.items() if layer not in HORIZONTAL)
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            across = sum(use[layer][row][column] for layer in HORIZONTAL) / horizontal_tracks
            along = sum(use[layer][row][column] for layer in GCELL_TRACKS if layer not in HORIZONTAL) / vertical_tracks
            line.extend(colour(max(across, along)))
        pixels.append(line)

    for x, y, width, height in macros:
        left, right = int(x / args.gcell), min(columns - 1, int((x + width) / args.gcell))
        bottom, top = int(y / args.gcell), min(rows - 1, int((y + height) / args.gcell))
        for row in (bottom, top):
            for column in range(left, right + 1):
                pixels[rows - 1 - row][3 * column:3 * column + 3] = [255, 255, 255]
        for row in range(bottom, top + 1):
            for column in (left, right):
                pixels[rows - 1 - row][3 * column:3 * column + 3] = [255, 255, 255]

    overflow = 0
    report = open(args.report).read() if os.path.exists(args.report) else ""
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
        overflow += 1
        row, column = int(float(y0) / args.gcell), int(float(x0) / args.gcell)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= row + dy < rows and 0 <= column + dx < columns:
                    pixels[rows - 1 - row - dy][3 * (column + dx):3 * (column + dx) + 3] = [255, 0, 255]

    write_png(args.out, columns, rows, pixels)
    print(f"congestion_map: {args.out}, {columns} x {rows} gcells, {len(macros)} macros, {overflow} overflow markers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
