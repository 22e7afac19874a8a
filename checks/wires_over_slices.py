#!/usr/bin/env python3
"""Signal wire length of the top above each slice, by layer, from the routed DEF."""

import argparse
import re
import sys


def fail(message):
    print(f"wires over slices: FAIL: {message}")
    sys.exit(1)


def read_macro_size(path, name):
    text = open(path).read()
    match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE of {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def sections(lines, name):
    inside = False
    body = []
    for line in lines:
        if re.match(rf"\s*{name}\s+\d+\s*;", line):
            inside = True
            continue
        if inside and re.match(rf"\s*END\s+{name}\b", line):
            return body
        if inside:
            body.append(line)
    fail(f"no {name} section")


def statements(body):
    text = " ".join(line.strip() for line in body)
    return [part.strip() for part in text.split(";") if part.strip()]


def slice_boxes(components, master, size, dbu):
    boxes = {}
    for statement in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match or match.group(2) != master:
            continue
        name, _, x, y, orient = match.groups()
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / dbu
        y0 = int(y) / dbu
        boxes[name] = (x0, y0, x0 + width, y0 + height)
    return boxes


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segments(statement, dbu):
    """Yields (layer, x1, y1, x2, y2) in um for every routed wire of one net."""
    parts = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\s+NEW\s+", statement)
    for part in parts[1:]:
        part = re.split(r"\s\+\s", part)[0]
        tokens = part.split()
        if not tokens:
            fail(f"empty wire in: {statement[:80]}")
        layer = tokens[0]
        rest = part[len(layer):]
        rest = re.sub(r"\s+TAPER(RULE\s+\S+)?", " ", rest)
        rest = re.sub(r"\s+STYLE\s+\d+", " ", rest)
        rest = re.sub(r"\s+MASK\s+\d+", " ", rest)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        points = []
        previous = None
        for match in POINT.finditer(rest):
            x, y = match.group(1), match.group(2)
            if previous is None and "*" in (x, y):
                fail(f"a wire starts with '*': {part[:80]}")
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            previous = (x, y)
        leftover = POINT.sub(" ", rest)
        if rect:
            leftover = leftover.replace(rect.group(0), " ")
        leftover = leftover.split()
        # one via name may follow the points, and a RECT patch has no length
        if len(leftover) > 1 or (rect and len(points) != 1):
            fail(f"unparsed wire: {part[:100]}")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            yield layer, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu


def clipped_length(x1, y1, x2, y2, box):
    left, bottom, right, top = box
    if x1 == x2:
        if not left < x1 < right:
            return 0.0
        low, high = sorted((y1, y2))
        return max(0.0, min(high, top) - max(low, bottom))
    if y1 == y2:
        if not bottom < y1 < top:
            return 0.0
        low, high = sorted((x1, x2))
        return max(0.0, min(high, right) - max(low, left))
    fail(f"a diagonal wire ({x1}, {y1}) to ({x2}, {y2})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="LEF that holds the slice's SIZE")
    parser.add_argument("--master", default="obe_slice")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9")
    parser.add_argument("--max", action="append", default=[], metavar="LAYER=UM",
                        help="most wire allowed on a layer above each slice")
    args = parser.parse_args()

    lines = open(args.def_file).read().splitlines()
    units = [line for line in lines if re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS", line)]
    if not units:
        fail("no UNITS line")
    dbu = int(units[0].split()[3])
    size = read_macro_size(args.lef, args.master)
    boxes = slice_boxes(statements(sections(lines, "COMPONENTS")), args.master, size, dbu)
    if not boxes:
        fail(f"no {args.master} placed in {args.def_file}")

    layers = args.layers.split(",")
    lengths = {name: {layer: 0.0 for layer in layers} for name in boxes}
    nets = 0
    for statement in statements(sections(lines, "NETS")):
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        nets += 1
        for layer, x1, y1, x2, y2 in segments(statement, dbu):
            if layer not in layers:
                fail(f"layer {layer} not among {args.layers}")
            for name, box in boxes.items():
                lengths[name][layer] += clipped_length(x1, y1, x2, y2, box)
    if nets == 0:
        fail("no signal nets")

    print(f"signal wire of {nets} nets above each {args.master}, um")
    print("instance      " + " ".join(f"{layer:>9}" for layer in layers))
    for name in sorted(lengths):
        print(f"{name:<13} " + " ".join(f"{lengths[name][layer]:9.1f}" for layer in layers))

    failures = []
    for item in args.max:
        layer, limit = item.split("=")
        for name in sorted(lengths):
            if lengths[name][layer] > float(limit):
                failures.append(f"{name} has {lengths[name][layer]:.1f} um on {layer}, over {limit}")
    for failure in failures:
        print(f"wires over slices: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("wires over slices: PASS")


if __name__ == "__main__":
    main()
