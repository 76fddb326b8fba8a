#!/usr/bin/env python3
"""Spare cell picture"""

import argparse
import struct
import sys
import zlib

import numpy

from spare_cells import LayoutError, is_register, read_def, read_lefs, read_spare_list

WHITE = (255, 255, 255)
ROWS = (244, 244, 244)
CELLS = (208, 208, 208)
REGISTERS = (164, 196, 228)
MACROS = (176, 176, 176)
MACRO_EDGES = (96, 96, 96)
DIE = (0, 0, 0)
ROLE_COLOURS = {"gate": (230, 0, 126), "flop": (255, 128, 0), "tie": (0, 166, 81), "constant": (0, 166, 81)}
CLUSTER = (200, 0, 110)
TEXT = (40, 40, 40)

GLYPHS = {
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"],
    " ": ["     "] * 7,
}


class Canvas:
    def __init__(self, die, units, height):
        self.left, self.bottom = die[0] / units, die[1] / units
        self.scale = height / ((die[3] - die[1]) / units)
        self.height = height
        self.width = int(round((die[2] - die[0]) / units * self.scale))
        self.image = numpy.full((self.height, self.width, 3), WHITE, dtype=numpy.uint8)

    def pixels(self, x_low, y_low, x_high, y_high, least=1):
        """A box in microns as image rows and columns, at least `least` pixels on a side."""
        column_low = int((x_low - self.left) * self.scale)
        column_high = max(int((x_high - self.left) * self.scale), column_low + least)
        row_low = self.height - max(int((y_high - self.bottom) * self.scale), 0)
        row_high = self.height - int((y_low - self.bottom) * self.scale)
        row_low = min(row_low, row_high - least)
        clip = lambda value, top: min(max(value, 0), top)
        return (clip(row_low, self.height), clip(row_high, self.height), clip(column_low, self.width),
                clip(column_high, self.width))

    def box(self, x_low, y_low, x_high, y_high, colour, least=1):
        row_low, row_high, column_low, column_high = self.pixels(x_low, y_low, x_high, y_high, least)
        self.image[row_low:row_high, column_low:column_high] = colour

    def outline(self, x_low, y_low, x_high, y_high, colour, thickness=1):
        row_low, row_high, column_low, column_high = self.pixels(x_low, y_low, x_high, y_high)
        self.image[row_low:row_low + thickness, column_low:column_high] = colour
        self.image[max(row_high - thickness, 0):row_high, column_low:column_high] = colour
        self.image[row_low:row_high, column_low:column_low + thickness] = colour
        self.image[row_low:row_high, max(column_high - thickness, 0):column_high] = colour

    def text(self, row, column, words, colour, size=2):
        for character in words:
            for line, bits in enumerate(GLYPHS[character]):
                for position, bit in enumerate(bits):
                    if bit != "#":
                        continue
                    top, left = row + line * size, column + position * size
                    if 0 <= top and top + size <= self.height and 0 <= left and left + size <= self.width:
                        self.image[top:top + size, left:left + size] = colour
            column += 6 * size

    def write(self, path):
        raw = b"".join(b"\x00" + self.image[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a level over its floorplan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=1400, help="picture height in pixels")
    parser.add_argument("--bar", type=int, default=20, help="length of the scale bar in um")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        _, spares = read_spare_list(args.spares)
        print(f"spare picture: reading {args.def_file}", flush=True)
        layout = read_def(args.def_file, masters)
    except LayoutError as error:
        print(f"FAIL  {error}", flush=True)
        return 1
    units = layout["units"]
    components = layout["components"]
    missing = [row["instance"] for row in spares if row["instance"] not in components]
    if missing:
        print(f"FAIL  {len(missing)} listed spares are not in {args.def_file}, first {missing[0]}", flush=True)
        return 1
    canvas = Canvas(layout["die"], units, args.height)

    # Draw rows faint, then cells, registers and macros
    row_height = min(masters[component["master"]]["size"][1] for component in components.values()
                     if masters[component["master"]]["class"].startswith("CORE"))
    for x, y, _, count, step in layout["rows"]:
        canvas.box(x / units, y / units, (x + count * step) / units, y / units + row_height, ROWS)
    listed = {row["instance"]: row for row in spares}
    macros = []
    for name, component in components.items():
        if name in listed or component["x"] is None:
            continue
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["x"] / units, component["y"] / units
        kind = masters[component["master"]]["class"]
        if kind.startswith("BLOCK"):
            macros.append((x, y, x + width, y + height))
        elif is_register(component["master"], masters):
            canvas.box(x, y, x + width, y + height, REGISTERS)
        else:
            canvas.box(x, y, x + width, y + height, CELLS)
    for x_low, y_low, x_high, y_high in macros:
        canvas.box(x_low, y_low, x_high, y_high, MACROS)
        canvas.outline(x_low, y_low, x_high, y_high, MACRO_EDGES)

    # Draw the spares bright, at least two pixels a side, and outline each cluster
    clusters = {}
    for row in spares:
        component = components[row["instance"]]
        width, height = masters[component["master"]]["size"]
        x, y = component["x"] / units, component["y"] / units
        canvas.box(x, y, x + width, y + height, ROLE_COLOURS[row["role"]], least=2)
        clusters.setdefault(row["cluster"], []).append((x, y, x + width, y + height))
    margin = max(1.0, 4 / canvas.scale)
    for cluster, boxes in sorted(clusters.items()):
        x_low = min(box[0] for box in boxes) - margin
        y_low = min(box[1] for box in boxes) - margin
        x_high = max(box[2] for box in boxes) + margin
        y_high = max(box[3] for box in boxes) + margin
        canvas.outline(x_low, y_low, x_high, y_high, CLUSTER, thickness=2)
        row_low, _, column_low, column_high = canvas.pixels(x_low, y_low, x_high, y_high)
        label = str(cluster)
        column = column_high + 3
        if column + 12 * len(label) > canvas.width:
            column = column_low - 3 - 12 * len(label)
        canvas.text(row_low, column, label, TEXT)

    # Frame the die and add a scale bar
    die = [value / units for value in layout["die"]]
    canvas.outline(die[0], die[1], die[2], die[3], DIE)
    bar = int(args.bar * canvas.scale)
    canvas.image[canvas.height - 12:canvas.height - 8, 10:10 + bar] = DIE
    canvas.text(canvas.height - 30, 10, f"{args.bar} um", TEXT)
    canvas.write(args.out)
    print(f"spare picture: {len(clusters)} clusters, {len(spares)} spares over {len(components)} cells, "
          f"{canvas.width} x {canvas.height} pixels, {canvas.scale:.2f} pixels a micron, written to {args.out}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
