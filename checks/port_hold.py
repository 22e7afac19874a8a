#!/usr/bin/env python3
"""Hold or setup at each top port and slice pin, the top alone and the slice alone against flat timing."""

import argparse
import math
import os
import re
import sys

DIRECTIONS = ("input", "output", "inout")
CHECKS = ("hold", "setup")
LARGEST = 20


class Unreadable(Exception):
    pass


def parse_figure(word, path, number, line, what):
    try:
        value = float(word)
    except ValueError:
        raise Unreadable(f"{path}:{number}: unparsed {what} '{word}': {line}")
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{number}: unparsed {what} '{word}': {line}")
    return value


def parse_entry(words, path, number, line):
    """A reading's tail: none, clock, or slack, startpoint and endpoint."""
    if words in (["none"], ["clock"]):
        return words[0]
    if len(words) != 3:
        raise Unreadable(f"{path}:{number}: unread line: {line}")
    return (parse_figure(words[0], path, number, line, "slack"), words[1], words[2])


def parse_through(words, path, number, line):
    """A pass-through port: budget, then none or slack and the arrivals at the port and the slice pin."""
    if len(words) not in (6, 8) or words[3] not in ("input", "output") or (len(words) == 6) != (words[5] == "none"):
        raise Unreadable(f"{path}:{number}: unread line: {line}")
    budget = None if words[4] == "none" else parse_figure(words[4], path, number, line, "budget")
    if len(words) == 6:
        return words[3], budget, "none"
    slack, port_arrival, pin_arrival = (parse_figure(word, path, number, line, what) for word, what in
                                        zip(words[5:], ("slack", "arrival", "arrival")))
    return words[3], budget, (slack, port_arrival, pin_arrival)


def parse_boundary(words, path, number, line):
    """A slice port with its own budget and slack."""
    if len(words) != 5 or words[2] not in ("input", "output"):
        raise Unreadable(f"{path}:{number}: unread line: {line}")
    budget = None if words[3] == "none" else parse_figure(words[3], path, number, line, "budget")
    slack = None if words[4] == "none" else parse_figure(words[4], path, number, line, "slack")
    return words[2], budget, slack


def read_reading(path, side, check):
    reading = {"ports": {}, "pins": {}, "registers": {}, "references": {}, "unannotated": None,
               "throughs": {}, "boundaries": {}}
    header = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            words = line.split()
            if not words:
                continue
            if ended:
                raise Unreadable(f"{path}:{number}: line after the end: {line}")
            kind = words[0]
            if header is None:
                # a hold reading has no word for its check
                if kind != "reading" or len(words) not in (4, 5) or words[4:] not in ([], ["setup"]):
                    raise Unreadable(f"{path}:{number}: no reading line at the start: {line}")
                header = words[1:4] + (words[4:] or ["hold"])
                if header[0] != side:
                    raise Unreadable(f"{path}: a reading of the {header[0]} side, where the {side} side was expected")
                if header[3] != check:
                    raise Unreadable(f"{path}: a {header[3]} reading, where a {check} reading was expected")
                continue
            if kind == "unannotated" and len(words) == 2 and words[1].isdigit():
                reading["unannotated"] = int(words[1])
            elif kind == "reference" and len(words) in (3, 4):
                if words[2:] == ["none"]:
                    reading["references"][words[1]] = None
                else:
                    try:
                        reading["references"][words[1]] = (words[2], float(words[3]))
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}:{number}: unread reference: {line}")
            elif kind in ("port", "registers") and len(words) >= 3:
                table = reading["ports" if kind == "port" else "registers"]
                if words[1] in table:
                    raise Unreadable(f"{path}:{number}: {words[1]} read twice")
                table[words[1]] = parse_entry(words[2:], path, number, line)
            elif kind == "pin" and len(words) >= 4 and words[2] in DIRECTIONS:
                if words[1] in reading["pins"]:
                    raise Unreadable(f"{path}:{number}: {words[1]} read twice")
                entry = parse_entry(words[3:], path, number, line)
                if entry == "clock":
                    raise Unreadable(f"{path}:{number}: unread line: {line}")
                reading["pins"][words[1]] = (words[2], entry)
            elif kind == "through" and side != "slice" and len(words) >= 2:
                key = tuple(words[1:3])
                if key in reading["throughs"]:
                    raise Unreadable(f"{path}:{number}: {' > '.join(key)} read twice")
                reading["throughs"][key] = parse_through(words, path, number, line)
            elif kind == "boundary" and side == "slice" and len(words) >= 2:
                if words[1] in reading["boundaries"]:
                    raise Unreadable(f"{path}:{number}: boundary {words[1]} read twice")
                reading["boundaries"][words[1]] = parse_boundary(words, path, number, line)
            elif kind == "end" and len(words) == 1:
                ended = True
            else:
                raise Unreadable(f"{path}:{number}: unread line: {line}")
    if header is None:
        raise Unreadable(f"{path}: empty reading")
    if not ended:
        raise Unreadable(f"{path}: no end line, so the session stopped early")
    if reading["unannotated"] is None:
        raise Unreadable(f"{path}: no annotation count")
    if reading["unannotated"] > 0:
        raise Unreadable(f"{path}: {reading['unannotated']} loaded drivers without parasitics")
    if not reading["ports"]:
        raise Unreadable(f"{path}: no port read")
    if not reading["registers"]:
        raise Unreadable(f"{path}: no register to register figure")
    for (port, pin), (direction, budget, entry) in reading["throughs"].items():
        if reading["pins"].get(pin, (None,))[0] != direction:
            raise Unreadable(f"{path}: pass-through {port} > {pin} has no {direction} pin line")
        if port not in reading["ports"] and (direction == "input" or check == "setup"):
            raise Unreadable(f"{path}: pass-through {port} > {pin} has no port line")
    for port, (direction, budget, entry) in reading["boundaries"].items():
        if port not in reading["ports"] and (direction == "input" or check == "setup"):
            raise Unreadable(f"{path}: boundary {port} has no port line")
    reading["mode"], reading["corner"], reading["check"] = header[1], header[2], header[3]
    return reading


def slack_of(entry):
    return entry[0] if isinstance(entry, tuple) else None


def difference(alone, flat):
    if isinstance(alone, tuple) and isinstance(flat, tuple):
        return flat[0] - alone[0]
    return None


def text(entry):
    if isinstance(entry, tuple):
        return f"{entry[0]:.1f}"
    return "clock" if entry == "clock" else "none"


def path_text(entry):
    return f"{entry[1]} > {entry[2]}" if isinstance(entry, tuple) else ""


def group_of(name):
    name = re.sub(r"\[\d+\]$", "[*]", name)
    if "/" in name:
        instance, pin = name.split("/", 1)
        name = re.sub(r"\d+$", "*", instance) + "/" + pin
    return name


def match(alone, flat, names, alone_side, misses):
    """Each name must be read on both sides, and timed on both or on neither."""
    for name in names:
        if name not in alone:
            misses.append(f"{name} is read in flat and not in the {alone_side} alone")
        elif name not in flat:
            misses.append(f"{name} is read in the {alone_side} alone and not in flat")
        elif isinstance(alone[name], tuple) != isinstance(flat[name], tuple) or \
                (alone[name] == "clock") != (flat[name] == "clock"):
            misses.append(f"{name} is {text(alone[name])} in the {alone_side} alone and {text(flat[name])} in flat")


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    figures = [all(re.fullmatch(r"-?\d+(\.\d+)?|none|clock|", str(row[column])) for row in rows) and bool(rows)
               for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, cell in enumerate(row):
            cell = str(cell)
            cells.append(cell.rjust(widths[column]) if figures[column] else cell.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    return lines


def compare(top, flat, slice_alone):
    for reading in (flat, slice_alone):
        if (reading["mode"], reading["corner"]) != (top["mode"], top["corner"]):
            raise Unreadable(f"readings of {top['mode']} at {top['corner']} and {reading['mode']} at {reading['corner']}")
    misses = []
    # the slice alone reads setup at its outputs too
    directions = ("input", "output") if top["check"] == "setup" else ("input",)

    # top ports and slice pins, the top alone against flat
    match(top["ports"], flat["ports"], sorted(set(top["ports"]) | set(flat["ports"])), "top", misses)
    top_pins = {name: entry for name, (direction, entry) in top["pins"].items()}
    flat_pins = {name: entry for name, (direction, entry) in flat["pins"].items()}
    match(top_pins, flat_pins, sorted(set(top_pins) | set(flat_pins)), "top", misses)
    for name in set(top["pins"]) & set(flat["pins"]):
        if top["pins"][name][0] != flat["pins"][name][0]:
            misses.append(f"{name} is an {top['pins'][name][0]} in the top alone and an {flat['pins'][name][0]} in flat")
    slices = sorted({name.split("/")[0] for name in flat["pins"]}, key=natural)
    if not slices:
        misses.append("flat reads no slice pin")

    # slice ports, the slice alone against each copy in flat
    for slice_name in slices:
        copy = {name.split("/", 1)[1]: entry for name, (direction, entry) in flat["pins"].items()
                if name.startswith(slice_name + "/") and direction in directions}
        copy = {name: "clock" if slice_alone["ports"].get(name) == "clock" and entry == "none" else entry
                for name, entry in copy.items()}
        # An output that drives nothing in the top has no path there, so it is not compared.
        own = {name: "none" if copy.get(name) == "none" and top_pins.get(f"{slice_name}/{name}") == "none" and
               flat["pins"][f"{slice_name}/{name}"][0] == "output" else entry
               for name, entry in slice_alone["ports"].items()}
        found = []
        match(own, copy, sorted(set(own) | set(copy)), "slice", found)
        misses += [f"{slice_name}: {miss}" for miss in found]

    if "top" not in top["registers"] or "top" not in flat["registers"]:
        misses.append("no register to register figure of the top on both sides")
    for slice_name in slices:
        if slice_name not in flat["registers"]:
            misses.append(f"no register to register figure of {slice_name} in flat")
    if "slice" not in slice_alone["registers"]:
        misses.append("no register to register figure of the slice alone")
    if misses:
        count = f"{len(misses)} pin" if len(misses) == 1 else f"{len(misses)} pins"
        raise Unreadable(f"{count} can't be compared: " + "; ".join(misses[:6]))
    return slices


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def budget_text(budget):
    return "none" if budget is None else f"{budget:.1f}"


def pass_through(top, flat, slice_alone):
    """Pass-through ports must be traced alike in the top alone and flat, and each slice pin read in the slice alone."""
    if not flat["throughs"]:
        raise Unreadable("the flat reading traces no port through to a slice pin")
    misses = []
    for key in sorted(set(top["throughs"]) | set(flat["throughs"]), key=lambda key: (natural(key[0]), natural(key[1]))):
        name = " > ".join(key)
        if key not in top["throughs"]:
            misses.append(f"{name} is traced in flat and not in the top alone")
            continue
        if key not in flat["throughs"]:
            misses.append(f"{name} is traced in the top alone and not in flat")
            continue
        (direction, budget, alone), (_, flat_budget, flat_entry) = top["throughs"][key], flat["throughs"][key]
        if budget != flat_budget:
            misses.append(f"{name} has the budget {budget_text(budget)} in the top alone and "
                          f"{budget_text(flat_budget)} in flat")
        if isinstance(alone, tuple) != isinstance(flat_entry, tuple):
            misses.append(f"{name} is {text(alone)} in the top alone and {text(flat_entry)} in flat")
        port = key[1].split("/", 1)[1]
        if slice_alone["boundaries"].get(port, (None,))[0] != direction:
            misses.append(f"{name} has no {direction} boundary line for {port} in the slice alone")
    if misses:
        count = f"{len(misses)} pass-through port" if len(misses) == 1 else f"{len(misses)} pass-through ports"
        raise Unreadable(f"{count} can't be compared: " + "; ".join(misses[:6]))


def wire(direction, entry):
    """Delay between the top port and the slice on the path, buffers included."""
    if not isinstance(entry, tuple):
        return None
    slack, port_arrival, pin_arrival = entry
    return pin_arrival - port_arrival if direction == "input" else port_arrival - pin_arrival


def figure_text(value):
    return "none" if value is None else f"{value:.1f}"


def report(top, flat, slice_alone, slices):
    mode, corner, check = top["mode"], top["corner"], top["check"]
    lines = [f"{check.capitalize()} at {corner} in {mode} mode, the top alone and the slice alone against flat "
             "timing (ps)", ""]
    lines.append(f"A difference is flat minus alone, so a negative one is where flat timing reads {check} worse.")
    lines.append("")

    lines.append("Reference pins of the port budgets")
    rows = []
    for side, reading in (("top alone", top), ("flat", flat), ("slice alone", slice_alone)):
        for clock, found in sorted(reading["references"].items()):
            rows.append([clock, side, f"{found[1]:.1f}", found[0]] if found else [clock, side, "none", ""])
    lines += table(rows, ["clock", "side", "arrival", "pin"]) + [""]

    # pass-through ports
    rows = []
    worst_through = None
    for (port, pin), (direction, budget, flat_entry) in sorted(
            flat["throughs"].items(), key=lambda item: (item[1][0], natural(item[0][0]), natural(item[0][1]))):
        alone = top["throughs"][(port, pin)][2]
        own_budget, own = slice_alone["boundaries"][pin.split("/", 1)[1]][1:]
        gap = flat_entry[0] - alone[0] if isinstance(flat_entry, tuple) else None
        rows.append([port, pin, direction, budget_text(own_budget), budget_text(budget),
                     figure_text(wire(direction, flat_entry)), figure_text(wire(direction, alone)),
                     text(flat_entry), text(alone), figure_text(own), figure_text(gap)])
        if isinstance(flat_entry, tuple) and (worst_through is None or flat_entry[0] < worst_through[0]):
            worst_through = (flat_entry[0], port, pin, rows[-1])
    through_lines = table(rows, ["top port", "slice pin", "direction", "slice budget", "top budget", "top wire",
                                 "top wire alone", "flat", "top alone", "slice alone", "difference"])
    through_lines = ["Pass-through ports, with the top wire from port to slice pin and the difference flat minus "
                     "top alone"] + through_lines
    if worst_through:
        row = worst_through[3]
        toward = "from" if row[2] == "output" else "into"
        through_lines.append(f"Worst pass-through in flat: {worst_through[1]} {toward} {worst_through[2]}, {row[7]} ps "
                             f"({row[8]} top alone, {row[9]} slice alone, top wire {row[5]} ps)")
    lines += through_lines + [""]

    # every pin of the top alone against flat
    entries = []
    for name in sorted(top["ports"], key=natural):
        entries.append((name, "port", top["ports"][name], flat["ports"][name]))
    for name in sorted(top["pins"], key=natural):
        entries.append((name, top["pins"][name][0], top["pins"][name][1], flat["pins"][name][1]))

    groups = {}
    for name, kind, alone, flat_entry in entries:
        groups.setdefault((group_of(name), kind), []).append((name, alone, flat_entry))
    rows = []
    for (group, kind), members in sorted(groups.items(), key=lambda item: ("/" in item[0][0], item[0][1], natural(item[0][0]))):
        timed = [member for member in members if isinstance(member[1], tuple)]
        clocks = sum(1 for member in members if member[1] == "clock")
        if not timed:
            state = "clock" if clocks == len(members) else "none"
            rows.append([group, kind, len(members), len(members) - clocks, state, state, state, ""])
            continue
        worst = min(timed, key=lambda member: (difference(member[1], member[2]), natural(member[0])))
        rows.append([group, kind, len(members), len(members) - len(timed) - clocks,
                     f"{min(slack_of(member[1]) for member in timed):.1f}",
                     f"{min(slack_of(member[2]) for member in timed):.1f}",
                     f"{difference(worst[1], worst[2]):.1f}", worst[0]])
    group_lines = table(rows, ["group", "kind", "pins", "no path", "top alone", "flat", "difference", "at"])
    lines += ["Groups of the top alone against flat (worst in each group)"] + group_lines + [""]

    timed = [entry for entry in entries if isinstance(entry[2], tuple)]
    timed.sort(key=lambda entry: (difference(entry[2], entry[3]), natural(entry[0])))
    rows = [[name, kind, text(alone), text(flat_entry), f"{difference(alone, flat_entry):.1f}",
             path_text(flat_entry)] for name, kind, alone, flat_entry in timed[:LARGEST]]
    largest_lines = table(rows, ["pin", "kind", "top alone", "flat", "difference", "flat path"])
    lines += [f"The {LARGEST} largest differences"] + largest_lines + [""]

    # slice ports against each copy
    rows = []
    worst_slice = None
    for port in sorted(slice_alone["ports"], key=natural):
        alone = slice_alone["ports"][port]
        row = [port, text(alone)]
        worst = None
        for slice_name in slices:
            flat_entry = flat["pins"][f"{slice_name}/{port}"][1]
            row.append(text(flat_entry) if alone != "clock" else "clock")
            gap = difference(alone, flat_entry)
            if gap is not None and (worst is None or gap < worst[0]):
                worst = (gap, f"{slice_name}/{port}")
        row += [f"{worst[0]:.1f}", worst[1]] if worst else [text(alone), ""]
        rows.append(row)
        if worst and (worst_slice is None or worst[0] < worst_slice[0]):
            worst_slice = worst
    slice_lines = table(rows, ["port", "slice alone"] + slices + ["difference", "at"])
    lines += ["Slice ports, the slice alone against each copy in flat"] + slice_lines + [""]

    # register to register
    rows = []
    pairs = [("top", top["registers"]["top"], flat["registers"]["top"])]
    pairs += [(slice_name, slice_alone["registers"]["slice"], flat["registers"][slice_name]) for slice_name in slices]
    for level, alone, flat_entry in pairs:
        gap = difference(alone, flat_entry)
        rows.append([level, text(alone), text(flat_entry), "none" if gap is None else f"{gap:.1f}", path_text(flat_entry)])
    register_lines = table(rows, ["inside", "alone", "flat", "difference", "flat path"])
    lines += ["Register to register inside each level"] + register_lines + [""]

    lines += ["Pins of the top alone against flat"]
    rows = [[name, kind, text(alone), text(flat_entry),
             "" if difference(alone, flat_entry) is None else f"{difference(alone, flat_entry):.1f}",
             path_text(alone), path_text(flat_entry)] for name, kind, alone, flat_entry in entries]
    lines += table(rows, ["pin", "kind", "top alone", "flat", "difference", "top alone path", "flat path"]) + [""]

    untimed = sum(1 for entry in entries if entry[2] == "none")
    worst = timed[0] if timed else None
    summary = (f"port {check} {mode} {corner}: {len(top['ports'])} top ports and {len(top['pins'])} slice pins read on "
               f"both sides, {untimed} without a {check} path")
    if worst:
        summary += (f", worst difference {difference(worst[2], worst[3]):.1f} ps at {worst[0]}"
                    f" ({text(worst[2])} alone, {text(worst[3])} flat)")
    if worst_slice:
        summary += f", slice ports {worst_slice[0]:.1f} ps at {worst_slice[1]}"
    lines.append(summary)
    short = through_lines + [""]
    short += ["Groups of the top alone against flat (worst in each group)"] + group_lines + [""]
    short += ["Register to register inside each level"] + register_lines + ["", summary]
    return lines, short


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="reading of the top alone")
    parser.add_argument("flat", help="reading of the flat hierarchy")
    parser.add_argument("slice", help="reading of the slice alone")
    parser.add_argument("--out", help="file for the whole table, written only when every pin is compared")
    parser.add_argument("--check", choices=CHECKS, default="hold", help="the check that the readings hold")
    arguments = parser.parse_args()
    try:
        top = read_reading(arguments.top, "top", arguments.check)
        flat = read_reading(arguments.flat, "flat", arguments.check)
        slice_alone = read_reading(arguments.slice, "slice", arguments.check)
        slices = compare(top, flat, slice_alone)
        pass_through(top, flat, slice_alone)
        lines, short = report(top, flat, slice_alone, slices)
    except (OSError, Unreadable) as error:
        if arguments.out and os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"FAIL port {arguments.check}: {error}")
        return 1
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(short))
    else:
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
