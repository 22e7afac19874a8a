#!/usr/bin/env python3
"""Global route overflow of a layout by region and layer, with a picture."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

import numpy

ENTRY_HEAD = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
ENTRY_NETS = re.compile(r"srcs:(( net:\S+)*)$")
ENTRY_LOAD = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
ENTRY_BOX = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")
DEF_COMPONENT = re.compile(r"- (\S+) (\S+)\s+(?:\+ \w+ )*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
DEF_ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)

# picture colours
DIE = (60, 60, 60)
CORE = (240, 240, 236)
CELL = (205, 205, 200)
MACRO = (120, 120, 130)
PIN_EDGE = (0, 150, 60)
HORIZONTAL = [(255, 190, 150), (250, 120, 60), (220, 40, 20), (140, 0, 0)]
VERTICAL = [(160, 200, 255), (70, 130, 240), (20, 50, 200), (0, 0, 120)]
HOT_OUTLINE = (230, 160, 0)


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"can't read the {what} {path}: {error.strerror}")


def read_report(path):
    entries = []
    expect = "head"
    entry = None
    for number, line in enumerate(read_text(path, "congestion report").splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if expect == "head":
            match = ENTRY_HEAD.match(text)
            if match:
                entry = {"direction": match.group(1).lower()}
                expect = "nets"
                continue
        elif expect == "nets":
            match = ENTRY_NETS.match(text)
            if match:
                entry["nets"] = len(match.group(1).split())
                expect = "load"
                continue
        elif expect == "load":
            match = ENTRY_LOAD.match(text)
            if match:
                entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in match.groups())
                expect = "box"
                continue
        else:
            match = ENTRY_BOX.match(text)
            if match:
                box = tuple(float(value) for value in match.groups()[:4])
                if box[2] <= box[0] or box[3] <= box[1]:
                    raise Unreadable(f"{path}:{number}: empty gcell box: {text}")
                entry["box"] = box
                entry["layer"] = match.group(5)
                entries.append(entry)
                expect = "head"
                continue
        raise Unreadable(f"{path}:{number}: unparsed line, expected the entry's {expect} line: {text}")
    if expect != "head":
        raise Unreadable(f"{path}: the report ends inside an entry, before its {expect} line")
    return entries


def read_lefs(paths):
    sizes = {}
    pins = {}
    directions = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", body)
            if "TYPE ROUTING" in body and match:
                directions[name] = match.group(1).lower()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            shapes = []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                if "USE SIGNAL" in pin_body or "USE CLOCK" in pin_body:
                    shapes += [tuple(float(v) for v in rect) for rect in
                               re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)]
            if shapes:
                pins[name] = (min(s[0] for s in shapes), min(s[1] for s in shapes),
                              max(s[2] for s in shapes), max(s[3] for s in shapes))
    return sizes, pins, directions


def orient_box(box, width, height, orient):
    """A box of a master's frame in the placed instance's frame, for the orientations without rotation."""
    x0, y0, x1, y1 = box
    if orient in ("FS", "S", "MX"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S", "MY"):
        x0, x1 = width - x1, width - x0
    return x0, y0, x1, y1


def read_def(path, macro_patterns, sizes, pins):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = int(units.group(1))
    layout = {"die": tuple(int(v) / scale for v in die.groups()), "macros": [], "cells": []}

    rows = DEF_ROW.findall(text)
    if not rows:
        raise Unreadable(f"{path}: no ROW statements, so the core is unknown")
    ys = sorted({int(row[1]) for row in rows})
    pitch = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
    layout["core"] = (min(int(r[0]) for r in rows) / scale, ys[0] / scale,
                      max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / scale, (ys[-1] + pitch) / scale)

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in DEF_COMPONENT.findall(section):
        x, y = int(x) / scale, int(y) / scale
        if not any(fnmatch.fnmatch(master, pattern) for pattern in macro_patterns):
            layout["cells"].append((x, y))
            continue
        if master not in sizes:
            raise Unreadable(f"{path}: macro {name} is a {master}, which no LEF given describes")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW", "R90", "R270"):
            raise Unreadable(f"{path}: macro {name} is rotated ({orient}), which the map doesn't draw")
        macro = {"name": name, "box": (x, y, x + width, y + height), "pins": None}
        if master in pins:
            box = orient_box(pins[master], width, height, orient)
            macro["pins"] = (x + box[0], y + box[1], x + box[2], y + box[3])
        layout["macros"].append(macro)
    if not layout["macros"]:
        raise Unreadable(f"{path}: no macro matches {' '.join(macro_patterns)}")
    return layout


def spans(intervals):
    """Distinct (low, high) spans, with overlapping ones joined."""
    joined = []
    for low, high in sorted(intervals):
        if joined and low <= joined[-1][1]:
            joined[-1] = (joined[-1][0], max(joined[-1][1], high))
        else:
            joined.append((low, high))
    return joined


def region_grid(layout):
    """Regions cut along the macro columns and rows, each with a name and a box."""
    die = layout["die"]
    core = layout["core"]
    columns = spans((m["box"][0], m["box"][2]) for m in layout["macros"])
    rows = spans((m["box"][1], m["box"][3]) for m in layout["macros"])

    def cuts(low_die, low_core, high_core, high_die, blocks, block_name, outer):
        parts = [(low_die, low_core, f"{outer[0]} margin")]
        edge = low_core
        for index, (low, high) in enumerate(blocks):
            if low > edge:
                if index == 0:
                    label = f"{outer[0]} of {block_name} 0"
                else:
                    label = f"between {block_name}s {index - 1} and {index}"
                parts.append((edge, low, label))
            parts.append((low, high, f"{block_name} {index}"))
            edge = high
        if high_core > edge:
            parts.append((edge, high_core, f"{outer[1]} of {block_name} {len(blocks) - 1}"))
        parts.append((high_core, high_die, f"{outer[1]} margin"))
        return [part for part in parts if part[1] > part[0]]

    xs = cuts(die[0], core[0], core[2], die[2], columns, "column", ("west", "east"))
    ys = cuts(die[1], core[1], core[3], die[3], rows, "row", ("south", "north"))
    if len(rows) == 2:
        names = {"row 0": "south row", "row 1": "north row", "between rows 0 and 1": "band"}
        ys = [(low, high, names.get(label, label)) for low, high, label in ys]
    return xs, ys


def locate(parts, value):
    for low, high, label in parts:
        if low <= value < high:
            return low, high, label
    return parts[-1] if value >= parts[-1][1] else parts[0]


def hot_boxes(entries, gcell, join, least):
    """Clusters of overflowed gcells, joined across gaps of up to join um, with their overflow."""
    cells = {}
    for entry in entries:
        x0, y0 = entry["box"][:2]
        key = (round(x0 / gcell), round(y0 / gcell))
        cells[key] = cells.get(key, 0) + entry["overflow"]
    reach = max(1, int(round(join / gcell)))
    seen = set()
    boxes = []
    for start in sorted(cells):
        if start in seen:
            continue
        group = [start]
        seen.add(start)
        queue = [start]
        while queue:
            i, j = queue.pop()
            for di in range(-reach, reach + 1):
                for dj in range(-reach, reach + 1):
                    other = (i + di, j + dj)
                    if other in cells and other not in seen:
                        seen.add(other)
                        group.append(other)
                        queue.append(other)
        tracks = sum(cells[key] for key in group)
        if tracks >= least:
            boxes.append({
                "box": (min(i for i, _ in group) * gcell, min(j for _, j in group) * gcell,
                        (max(i for i, _ in group) + 1) * gcell, (max(j for _, j in group) + 1) * gcell),
                "gcells": len(group), "tracks": tracks})
    return sorted(boxes, key=lambda box: -box["tracks"])


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw(path, layout, entries, hot, pixels_per_um):
    die = layout["die"]
    width = int((die[2] - die[0]) * pixels_per_um) + 1
    height = int((die[3] - die[1]) * pixels_per_um) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = DIE

    def pixel_box(box):
        x0 = int((box[0] - die[0]) * pixels_per_um)
        x1 = max(x0 + 1, int((box[2] - die[0]) * pixels_per_um))
        y0 = height - max(1, int((box[3] - die[1]) * pixels_per_um))
        y1 = max(y0 + 1, height - int((box[1] - die[1]) * pixels_per_um))
        return max(0, x0), min(width, x1), max(0, y0), min(height, y1)

    def fill(box, colour):
        x0, x1, y0, y1 = pixel_box(box)
        image[y0:y1, x0:x1] = colour

    def outline(box, colour, thickness):
        x0, x1, y0, y1 = pixel_box(box)
        image[y0:y0 + thickness, x0:x1] = colour
        image[y1 - thickness:y1, x0:x1] = colour
        image[y0:y1, x0:x0 + thickness] = colour
        image[y0:y1, x1 - thickness:x1] = colour

    fill(layout["core"], CORE)
    for x, y in layout["cells"]:
        fill((x, y, x + 0.2, y + 0.2), CELL)
    for macro in layout["macros"]:
        fill(macro["box"], MACRO)
        if macro["pins"]:
            x0, y0, x1, y1 = macro["pins"]
            fill((x0 - 0.15, y0, x1 + 0.15, y1), PIN_EDGE)

    # vertical entries drawn last, over horizontal ones in the same gcell
    for direction, shades in (("horizontal", HORIZONTAL), ("vertical", VERTICAL)):
        for entry in entries:
            if entry["direction"] == direction:
                fill(entry["box"], shades[min(entry["overflow"], len(shades)) - 1])
    for box in hot:
        outline(box["box"], HOT_OUTLINE, 2)
    write_png(path, image)


def layer_label(entry, directions, signal_layers):
    if entry["layer"] != "-":
        return entry["layer"]
    layers = [layer for layer in signal_layers if directions.get(layer) == entry["direction"]]
    return f"{'+'.join(layers) or '?'} ({entry['direction'][0].upper()})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("def_file", metavar="def", help="DEF of the same layout, for the macros and the core")
    parser.add_argument("--lef", action="append", default=[], help="technology and macro LEF, repeated")
    parser.add_argument("--macro", action="append", default=[], help="macro master pattern, repeated")
    parser.add_argument("--signal-layers", default="M2-M5")
    parser.add_argument("--join", type=float, default=1.2, help="gap in um across which overflowed gcells form one hot box")
    parser.add_argument("--hot-tracks", type=int, default=20, help="least overflow of a hot box, in tracks")
    parser.add_argument("--image", help="PNG of the die with the overflowed gcells")
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per um")
    parser.add_argument("--allow-empty", action="store_true", help="an empty report passes as a route without overflow")
    args = parser.parse_args()

    try:
        entries = read_report(args.report)
        if not entries and not args.allow_empty:
            raise Unreadable(f"{args.report}: no entries, and an empty report is not taken as a clean route")
        sizes, pins, directions = read_lefs(args.lef)
        layout = read_def(args.def_file, args.macro or ["fakeregfile_*"], sizes, pins)
        match = re.fullmatch(r"M(\d+)-M(\d+)", args.signal_layers)
        if not match:
            raise Unreadable(f"signal layers '{args.signal_layers}' are not a range such as M2-M5")
        signal_layers = [f"M{i}" for i in range(int(match.group(1)), int(match.group(2)) + 1)]
        for layer in signal_layers:
            if layer not in directions and any(entry["layer"] == "-" for entry in entries):
                raise Unreadable(f"no LEF given tells the direction of {layer}")
    except Unreadable as error:
        print(f"FAIL congestion map: {error}")
        return 1

    core = layout["core"]
    xs, ys = region_grid(layout)
    gcells = {round(entry["box"][2] - entry["box"][0], 4) for entry in entries}
    gcell = min(gcells) if gcells else 1.0

    regions = {}
    for entry in entries:
        x = (entry["box"][0] + entry["box"][2]) / 2
        y = (entry["box"][1] + entry["box"][3]) / 2
        column = locate(xs, x)
        row = locate(ys, y)
        key = (row[2], column[2], layer_label(entry, directions, signal_layers))
        region = regions.setdefault(key, {"box": (column[0], row[0], column[1], row[1]), "entries": 0, "tracks": 0, "worst": 0})
        region["entries"] += 1
        region["tracks"] += entry["overflow"]
        region["worst"] = max(region["worst"], entry["overflow"])

    total = sum(entry["overflow"] for entry in entries)
    percent = 100.0 / max(total, 1)

    def frame(box):
        return f"{box[0] - core[0]:7.2f} {box[1] - core[1]:7.2f} {box[2] - core[0]:7.2f} {box[3] - core[1]:7.2f}"

    print(f"congestion report {args.report}: {len(entries)} entries, {total} tracks over the adjusted capacity")
    print(f"boxes in um from the core origin ({core[0]:.2f}, {core[1]:.2f}) of the die")
    print()
    print(f"{'row':<16} {'column':<26} {'layers':<12} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'entries':>7} {'tracks':>6} {'share':>6} {'worst':>5}")
    for key, region in sorted(regions.items(), key=lambda item: -item[1]["tracks"]):
        share = percent * region["tracks"]
        print(f"{key[0]:<16} {key[1]:<26} {key[2]:<12} {frame(region['box'])} {region['entries']:7d} {region['tracks']:6d} {share:5.1f}% {region['worst']:5d}")

    print()
    layers = {}
    for entry in entries:
        label = layer_label(entry, directions, signal_layers)
        layers.setdefault(label, [0, 0])
        layers[label][0] += 1
        layers[label][1] += entry["overflow"]
    print(f"{'layers':<12} {'entries':>7} {'tracks':>6}")
    for label, (count, tracks) in sorted(layers.items()):
        print(f"{label:<12} {count:7d} {tracks:6d}")

    hot = hot_boxes(entries, gcell, args.join, args.hot_tracks)
    print()
    print(f"hot boxes, overflowed gcells joined across {args.join} um, {args.hot_tracks} tracks or more")
    print(f"{'box':<4} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'gcells':>6} {'tracks':>6} {'share':>6}")
    for index, box in enumerate(hot):
        print(f"{index:<4} {frame(box['box'])} {box['gcells']:6d} {box['tracks']:6d} {percent * box['tracks']:5.1f}%")

    if args.image:
        try:
            draw(args.image, layout, entries, hot, args.scale)
        except OSError as error:
            print(f"FAIL congestion map: can't write {args.image}: {error.strerror}")
            return 1
        print()
        print(f"picture {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
