#!/usr/bin/env python3
# Cell density of a placed or routed DEF as a PNG: the share of each bin that
# logic cells cover (fill, decap and taps left out), grey to white, with the
# macros in colour. Written with the standard library alone.

import argparse
import re
import struct
import sys
import zlib

MACRO_COLOURS = {"fakeram_256x128": (120, 200, 90), "fcle_port": (220, 110, 120)}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file, encoding="utf-8").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    columns = int(die[2] / args.bin) + 1
    lines = int(die[3] / args.bin) + 1
    covered = [[0.0] * columns for _ in range(lines)]
    macros = []
    cells = 0
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        master = match.group(2)
        place = re.search(r"\( (-?\d+) (-?\d+) \)", match.group(3))
        if not place or SKIPPED.match(master):
            continue
        if master not in sizes:
            print(f"density_picture: no size for {master}", file=sys.stderr)
            return 1
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes[master]
        if master in MACRO_COLOURS:
            macros.append((master, x, y, width, height))
            continue
        cells += 1
        covered[min(int((y + height / 2) / args.bin), lines - 1)][min(int((x + width / 2) / args.bin), columns - 1)] \
            += width * height
    if cells == 0:
        print("density_picture: no logic cell placed", file=sys.stderr)
        return 1

    image = [[(0, 0, 0)] * columns for _ in range(lines)]
    for row in range(lines):
        for column in range(columns):
            share = min(covered[row][column] / (args.bin * args.bin), 1.0)
            level = int(40 + 215 * share) if share > 0 else 0
            image[row][column] = (level, level, level)
    for master, x, y, width, height in macros:
        for row in range(int(y / args.bin), min(int((y + height) / args.bin), lines)):
            for column in range(int(x / args.bin), min(int((x + width) / args.bin), columns)):
                image[row][column] = MACRO_COLOURS[master]
    rows = [[channel for pixel in image[row] for channel in pixel] for row in reversed(range(lines))]
    write_png(args.out, columns, lines, rows)
    print(f"density_picture: {cells} cells, {len(macros)} macros, {columns} x {lines} bins of {args.bin} um, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
