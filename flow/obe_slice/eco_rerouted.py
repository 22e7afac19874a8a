#!/usr/bin/env python3
"""Nets whose wiring differs between the base slice's DEF and the ECO slice's."""
import argparse
import math
import re
import statistics

PHYSICAL = ("FILL", "TAP", "DECAP")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]))
        routed = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
        segments = {" ".join(part.split()) for part in re.split(r"\s+NEW\s+|\+ ROUTED\s+", routed) if part.strip()}
        nets[name] = (pins, segments)
    return components, nets, units


def points(segments, units):
    found = []
    for segment in segments:
        for match in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)", segment):
            found.append((int(match.group(1)) / units, int(match.group(2)) / units))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base_def")
parser.add_argument("eco_def")
args = parser.parse_args()

base_components, base_nets, units = read_def(args.base_def)
eco_components, eco_nets, _ = read_def(args.eco_def)

added = [name for name, (master, _, _) in eco_components.items()
         if name not in base_components and not any(word in master for word in PHYSICAL)]
added_places = [eco_components[name][1:] for name in added]

# nets of the change: new nets, and nets whose pins differ
changed_pins = {name for name, (pins, _) in eco_nets.items()
                if name not in base_nets or pins != base_nets[name][0]}
rewired = [name for name in eco_nets
           if name in base_nets and name not in changed_pins and eco_nets[name][1] != base_nets[name][1]]

# A metal-only change adds no cell, so its rewired cells stand in for them.
if not added_places:
    rewired_cells = set()
    for name in changed_pins:
        before = base_nets[name][0] if name in base_nets else set()
        for pin in set(eco_nets[name][0]) ^ set(before):
            rewired_cells.add(pin[0] if isinstance(pin, tuple) else str(pin).split()[0])
    added_places = [eco_components[name][1:] for name in rewired_cells if name in eco_components]
    print(f"cells rewired, no cell added: {len(added_places)}")

distances = []
shares = []
for name in rewired:
    before, after = base_nets[name][1], eco_nets[name][1]
    moved = points(before ^ after, units)
    distances.append(min((min(math.hypot(x - ax, y - ay) for ax, ay in added_places) for x, y in moved), default=math.inf))
    shares.append(len(before ^ after) / max(1, len(before | after)))

print(f"cells added: {len(added)}")
print(f"nets with new or changed pins: {len(changed_pins)}")
print(f"nets with the same pins and other wiring: {len(rewired)} ({sum('clk' in name for name in rewired)} clock nets)")
print(f"sum: {len(changed_pins) + len(rewired)}")
if rewired:
    for limit in (2, 5, 10, 20):
        print(f"  changed wiring within {limit} um of a new cell: {sum(distance <= limit for distance in distances)}")
    print(f"  distance to the nearest new cell: median {statistics.median(distances):.1f} um, largest {max(distances):.1f} um")
    shares.sort()
    print(f"  share of a net's segments changed: median {statistics.median(shares):.2f}, 90th percentile {shares[int(0.9 * len(shares))]:.2f}")
