import json
import re
import struct
import sys
import zlib

SCALE = 5
WIDTH, HEIGHT = 127, 96

BACKGROUND = (24, 24, 28)
COLOURS = [
    ("pulser", (230, 60, 50)),
    ("adc_dco", (255, 255, 255)),
    ("adc_", (60, 170, 240)),
    ("hram", (70, 200, 90)),
    ("flash", (70, 200, 90)),
    ("usb", (240, 210, 60)),
    ("clk_ref", (255, 255, 255)),
    ("", (200, 140, 60)),
]
SPECIAL = {
    "EHXPLLL": (230, 80, 230),
    "ECLKSYNCB": (255, 150, 40),
    "CLKDIVF": (255, 150, 40),
    "TRELLIS_ECLKBUF": (255, 150, 40),
    "OSCG": (230, 80, 230),
    "DCCA": (150, 150, 150),
    "MULT18X18D": (160, 90, 220),
    "ALU54B": (160, 90, 220),
    "DP16KD": (90, 120, 200),
}


# Logic tiles take the colour of the unit that owns most of their cells.
UNITS = [
    ("beams.unit[", (235, 235, 235)),
    ("bands.", (110, 190, 110)),
    ("beams.delays", (90, 200, 220)),
    ("beams.", (230, 200, 90)),
    ("adc.", (90, 140, 230)),
    ("detection.", (210, 110, 210)),
    ("transmit.", (230, 110, 90)),
    ("", (150, 150, 150)),
]


def colour_of(name, table):
    # Every table ends with an empty prefix, which matches any name.
    return next(colour for prefix, colour in table if name.startswith(prefix))


def main(routed, picture):
    design = json.load(open(routed))
    module = next(iter(design["modules"].values()))
    logic = {}
    marks = []
    for name, cell in module["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not found:
            continue
        x, y = int(found.group(1)), int(found.group(2))
        kind = cell["type"]
        if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            owners = logic.setdefault((x, y), {})
            colour = colour_of(name, UNITS)
            owners[colour] = owners.get(colour, 0) + 1
        elif kind == "TRELLIS_IO":
            marks.append((x, y, colour_of(name, COLOURS), 1))
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            marks.append((x, y, colour_of(name, COLOURS), 0))
        elif kind in SPECIAL:
            marks.append((x, y, SPECIAL[kind], 1))

    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def block(x, y, colour, inset):
        for row in range(y * SCALE + inset, (y + 1) * SCALE - inset):
            for column in range(x * SCALE + inset, (x + 1) * SCALE - inset):
                pixels[row][column] = colour

    for y in range(1, HEIGHT - 1):
        for x in range(1, WIDTH - 1):
            block(x, y, (36, 36, 42), 2)
    for (x, y), owners in logic.items():
        colour = max(owners, key=owners.get)
        share = min(1.0, 0.45 + 0.04 * sum(owners.values()))
        block(x, y, tuple(int(v * share) for v in colour), 1)
    for x, y, colour, inset in marks:
        block(x, y, colour, inset)

    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    open(picture, "wb").write(png)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
