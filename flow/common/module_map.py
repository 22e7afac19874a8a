#!/usr/bin/env python3
"""Module map of a placed DEF: each named cell drawn in the colour of its group.

Usage: module_map.py PLACED.def OUT.png [LABEL=REGEX ...] LEF...
A cell joins the first group whose expression matches its name, else its top module.
"""

import re
import struct
import sys
import zlib

COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
]
MACRO = (90, 90, 90)
OTHER = (200, 200, 200)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(def_path, png_path, arguments):
    groups = [(a.split("=", 1)[0], re.compile(a.split("=", 1)[1])) for a in arguments if "=" in a]
    lef_paths = [a for a in arguments if "=" not in a]
    sizes = {}
    for lef in lef_paths:
        text = open(lef).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = re.findall(r"- (\S+) (\S+)\s+(?:\+ \w+ )*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section)

    width = 1000
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([0] * width * height * 3)
    modules = {}

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for name, master, x, y, orient in cells:
        w, h = sizes.get(master, (0.2, 0.27))
        if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
            w, h = h, w
        x0 = (int(x) - die[0]) * scale
        y0 = (int(y) - die[1]) * scale
        x1 = x0 + w * units * scale
        y1 = y0 + h * units * scale
        if master.startswith(("fakeram", "fakeregfile", "obe_slice")):
            paint(x0, y0, x1, y1, MACRO)
            continue
        module = next((label for label, pattern in groups if pattern.match(name)), None)
        if module is None and "." in name:
            module = name.split(".")[0]
        if module is None or module.startswith(("TAP", "PHY")):
            continue
        if module not in modules:
            modules[module] = COLOURS[len(modules) % len(COLOURS)] if len(modules) < len(COLOURS) else OTHER
        paint(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), modules[module])

    write_png(png_path, width, height, pixels)
    for module, colour in modules.items():
        print(f"{module} rgb{colour}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
