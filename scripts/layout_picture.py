#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py: draws a placed DEF as a unit map PNG
# ----------------------------------------------------------------------
"""Usage: python3 scripts/layout_picture.py PLACED.def OUT.png [--width 900]
                 [--mark CELLS.txt] [--window X0 Y0 X1 Y1]

--mark draws the cells named in a list (the ECO's reports/eco_netlist.txt)
in black over the unit map; --window draws only that part of the die, in um."""

import argparse
import re
import struct
import zlib

# Units by instance-name prefix; the last entry takes every other cell
UNITS = [
    ("u_record_reader", (31, 119, 180)), ("u_vertex_issue", (23, 190, 207)),
    ("u_segment_unit", (44, 160, 44)), ("u_join_unit", (214, 39, 40)),
    ("u_arc_unit", (148, 103, 189)), ("u_output_packer", (255, 127, 14)),
    ("u_reg_block", (140, 86, 75)), ("", (170, 170, 170)),
]
MACRO_SIZE_UM = {"fakeram7_128x64": (16.72, 21.60), "fakeram_256x128": (16.72, 84.00)}
CELL_WIDTH_UM = 0.5
ROW_UM = 0.27


def parse(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    blockages = [[int(value) / units for value in box] for box in
                 re.findall(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return die, cells, blockages


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark")
    parser.add_argument("--window", type=float, nargs=4)
    args = parser.parse_args()

    die, cells, blockages = parse(args.placed)
    marked = set()
    if args.mark:
        for line in open(args.mark):
            words = line.split()
            if len(words) == 3 and words[0] == "cell":
                marked.add(words[2].replace("\\", ""))
    if args.window:
        die = args.window
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, int((x1 - die[0]) * scale))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, int((die[3] - y0) * scale))
        for row in range(top, bottom + 1):
            line = pixels[row]
            for column in range(left, right + 1):
                line[3 * column:3 * column + 3] = colour

    # Cells by unit, then macros and the keep-out on top
    for name, master, x, y in cells:
        if master in MACRO_SIZE_UM or master.startswith("TAPCELL"):
            continue
        colour = next(colour for prefix, colour in UNITS if name.startswith(prefix))
        fill(x, y, x + CELL_WIDTH_UM, y + ROW_UM, colour)
    for name, master, x, y in cells:
        if master in MACRO_SIZE_UM:
            size = MACRO_SIZE_UM[master]
            fill(x, y, x + size[0], y + size[1], (40, 40, 40))
    for box in blockages:
        fill(box[0], box[1], box[2], box[3], (0, 0, 0))
    for name, master, x, y in cells:
        if name in marked:
            fill(x, y, x + CELL_WIDTH_UM, y + ROW_UM, (0, 0, 0))
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
