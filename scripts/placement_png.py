#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# colour per group of the hierarchy, first match wins
GROUPS = [
    ("control copy 0", re.compile(r"^control0\."), (220, 40, 40)),
    ("control copy 1", re.compile(r"^control1\."), (40, 160, 40)),
    ("control copy 2", re.compile(r"^control2\."), (40, 80, 220)),
    ("receivers", re.compile(r"^trib\[\d+\]\.(receiver|sampler)"), (250, 140, 0)),
    ("stores and rate", re.compile(r"^trib\[\d+\]\."), (240, 210, 60)),
    ("loop engines", re.compile(r"^(cont\[\d+\]\.engine|outer_engine)\."), (120, 200, 230)),
    ("multiplexers", re.compile(r"^cont\[\d+\]\."), (150, 220, 120)),
    ("framer and gearbox", re.compile(r"^(framer|gear|lane)"), (170, 80, 200)),
    ("monitor and trace", re.compile(r"^(monitoring|sources)\."), (230, 130, 200)),
    ("register bus", re.compile(r"^(bus|clear_)"), (120, 90, 40)),
    ("clocks and timing", re.compile(r"^(clocks|time_base|monitor|timing)\."), (40, 190, 200)),
]
OTHER = ("other", (150, 150, 150))
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
# nextpnr --placed-svg draws every bel on a 50-unit tile pitch, used ones filled
SVG_USED = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)"[^>]*fill="#FF8080"')
SVG_PITCH = 50.0


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# 5 x 7 glyphs for the legend, one string of 7 rows of 5 bits per character
GLYPHS = {
    "A": "01110100011000111111100011000110001", "B": "11110100011000111110100011000111110",
    "C": "01110100011000010000100001000101110", "D": "11110100011000110001100011000111110",
    "E": "11111100001000011110100001000011111", "F": "11111100001000011110100001000010000",
    "G": "01110100011000010111100011000101111", "H": "10001100011000111111100011000110001",
    "I": "01110001000010000100001000010001110", "J": "00111000100001000010000101001001100",
    "K": "10001100101010011000101001001010001", "L": "10000100001000010000100001000011111",
    "M": "10001110111010110101100011000110001", "N": "10001110011010110011100011000110001",
    "O": "01110100011000110001100011000101110", "P": "11110100011000111110100001000010000",
    "Q": "01110100011000110001101011001001101", "R": "11110100011000111110101001001010001",
    "S": "01111100001000001110000010000111110", "T": "11111001000010000100001000010000100",
    "U": "10001100011000110001100011000101110", "V": "10001100011000110001100010101000100",
    "W": "10001100011000110101101011010101010", "X": "10001100010101000100010101000110001",
    "Y": "10001100010101000100001000010000100", "Z": "11111000010001000100010001000011111",
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    " ": "00000000000000000000000000000000000", "-": "00000000000000011111000000000000000",
    "(": "00010001000100001000010000010000010", ")": "01000001000001000010000100010001000",
    ",": "00000000000000000000001100010001000", ".": "00000000000000000000000000110001100",
    "/": "00001000010001000100010001000010000",
}


def draw_text(pixels, width, x, y, text, scale=2):
    for index, char in enumerate(text.upper()):
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row in range(7):
            for col in range(5):
                if glyph[row * 5 + col] == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            px, py = x + (index * 6 + col) * scale + dx, y + row * scale + dy
                            offset = (py * width + px) * 3
                            if 0 <= offset < len(pixels) - 2:
                                pixels[offset:offset + 3] = b"\x00\x00\x00"


def draw_box(pixels, width, height, box, scale, colour):
    x0, y0, x1, y1 = (value * scale for value in box)
    x1, y1 = x1 + scale - 1, y1 + scale - 1
    for x in range(x0, x1 + 1):
        for y in (y0, y1):
            if 0 <= x < width and 0 <= y < height:
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)
    for y in range(y0, y1 + 1):
        for x in (x0, x1):
            if 0 <= x < width and 0 <= y < height:
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)


# the render carries no cell names, so it gives used bels per tile as a density
def density(args, width, height):
    used = Counter()
    with open(args.routed) as handle:
        for match in SVG_USED.finditer(handle.read()):
            used[(int(float(match[1]) // SVG_PITCH), int(float(match[2]) // SVG_PITCH))] += 1
    if not used:
        sys.exit("placement_png: no used bels in the render")
    peak = max(used.values())
    scale = args.scale
    pixels = bytearray([255] * (width * scale * height * scale * 3))
    for (x, y), count in used.items():
        if x >= width or y >= height:
            continue
        level = count / peak
        colour = (255, int(235 * (1 - level)), int(235 * (1 - level)))
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = ((y * scale + dy) * width * scale + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, width * scale, height * scale, pixels)
    print(f"{sum(used.values())} used bels on {len(used)} tiles, at most {peak} in one tile")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist written by nextpnr --write, or its --placed-svg render")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--grid", default="127x96", help="tile columns x rows of the device (LFE5U-85F)")
    parser.add_argument("--floorplan", help="floorplan.json of the run, whose regions are outlined")
    args = parser.parse_args()

    width, height = (int(value) for value in args.grid.split("x"))
    if args.routed.endswith(".svg"):
        return density(args, width, height)

    with open(args.routed) as handle:
        modules = json.load(handle)["modules"]
    # nextpnr writes the placed design as one flat module
    if len(modules) != 1:
        sys.exit(f"placement_png: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    tiles = defaultdict(Counter)
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            continue
        x, y = int(match[1]), int(match[2])
        width, height = max(width, x + 1), max(height, y + 1)
        group = next((g for g in GROUPS if g[1].match(name)), None)
        tiles[(x, y)][group[0] if group else OTHER[0]] += 1
        placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cells in the netlist")

    colours = {name: colour for name, _, colour in GROUPS}
    colours[OTHER[0]] = OTHER[1]
    scale = args.scale
    legend = 250
    image_width = width * scale + legend
    image_height = max(height * scale, 16 * (len(GROUPS) + 3))
    pixels = bytearray([255] * (image_width * image_height * 3))
    for (x, y), counts in tiles.items():
        colour = colours[counts.most_common(1)[0][0]]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = ((y * scale + dy) * image_width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # regions of the floorplan, outlined in black
    if args.floorplan:
        with open(args.floorplan) as handle:
            plan = json.load(handle)
        for entry in plan.get("controls", []) + plan.get("receivers", []):
            draw_box(pixels, image_width, image_height, entry["box"], scale, (0, 0, 0))

    # legend: one swatch and name per group, then the outline
    left = width * scale + 8
    for index, (name, _, colour) in enumerate(GROUPS + [(OTHER[0], None, OTHER[1])]):
        top = 8 + index * 16
        for dy in range(10):
            for dx in range(10):
                offset = ((top + dy) * image_width + left + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
        draw_text(pixels, image_width, left + 14, top - 2, name)
    if args.floorplan:
        top = 8 + (len(GROUPS) + 1) * 16
        draw_box(pixels, image_width, image_height, (0, 0, 2, 2), 1, (0, 0, 0))
        for dx in range(10):
            for y in (top, top + 9):
                pixels[(y * image_width + left + dx) * 3:(y * image_width + left + dx) * 3 + 3] = b"\x00\x00\x00"
        for dy in range(10):
            for x in (left, left + 9):
                pixels[((top + dy) * image_width + x) * 3:((top + dy) * image_width + x) * 3 + 3] = b"\x00\x00\x00"
        draw_text(pixels, image_width, left + 14, top - 2, "region")
    write_png(args.png, image_width, image_height, pixels)
    totals = Counter()
    for counts in tiles.values():
        totals.update(counts)
    print(f"{placed} cells on {len(tiles)} tiles, {width} x {height}")
    for name, _, colour in GROUPS + [(OTHER[0], None, OTHER[1])]:
        print(f"  {name}: {totals[name]} cells, colour rgb{colour}")


if __name__ == "__main__":
    main()
