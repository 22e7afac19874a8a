#!/usr/bin/env python3
"""Routed nets of a scratch session put into the DEF that the session started from."""
import argparse
import re
import sys

KINDS = ("new", "lost", "gained", "released")
HEADER = re.compile(r"^\s*(- \S+|\(|\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY|FIXEDBUMP|FREQUENCY|ORIGINAL|PATTERN)\b)")
ROUTING = re.compile(r"^\s*(\+ ROUTED|NEW) (.*)$")
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
STEP = rf"(?:MASK \d+ )?(?:{POINT}|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL {POINT}|(?!(?:RECT|VIRTUAL|MASK|SHAPE|STYLE|TAPER)\b)[A-Za-z_]\w*)"
ELEMENT = re.compile(rf"^\S+ (?:MASK \d+ )?{POINT}(?: {STEP})*$")


class SpliceError(Exception):
    pass


def split_def(path):
    """The lines before the nets, the net statements by name and the lines after."""
    lines = open(path).read().split("\n")
    try:
        start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line))
        end = lines.index("END NETS")
    except (StopIteration, ValueError):
        raise SpliceError(f"{path}: no NETS section")
    nets = {}
    order = []
    statement = []
    for number in range(start + 1, end):
        line = lines[number]
        if not line.strip():
            continue
        if not statement and not line.lstrip().startswith("- "):
            raise SpliceError(f"{path}:{number + 1}: unparsed line: {line.strip()}")
        statement.append((number + 1, line))
        if line.rstrip().endswith(";"):
            name, net = parse_net(path, statement)
            if name in nets:
                raise SpliceError(f"{path}:{statement[0][0]}: net {name} is given twice")
            nets[name] = net
            order.append(name)
            statement = []
    if statement:
        raise SpliceError(f"{path}:{statement[0][0]}: the net does not end before END NETS")
    return lines[:start], order, nets, lines[end + 1:]


def parse_net(path, statement):
    header = []
    routing = []
    for index, (number, line) in enumerate(statement):
        text = line.rstrip()
        if index == len(statement) - 1:
            text = text[:-1].rstrip()
        match = ROUTING.match(text)
        if match:
            element = " ".join(match.group(2).split())
            if not ELEMENT.match(element):
                raise SpliceError(f"{path}:{number}: unparsed line: {line.strip()}")
            routing.append(element)
        elif HEADER.match(text) and not routing:
            header.append(text)
        elif text.strip() == "" and index == len(statement) - 1:
            continue
        else:
            raise SpliceError(f"{path}:{number}: unparsed line: {line.strip()}")
    name = header[0].split()[1]
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(header).split(" + ")[0]))
    return name, {"header": header, "routing": routing, "pins": pins}


def via_names(lines):
    names = set()
    inside = False
    for line in lines:
        if re.match(r"^VIAS \d+ ;$", line):
            inside = True
        elif line == "END VIAS":
            inside = False
        elif inside and line.lstrip().startswith("- "):
            names.add(line.split()[1])
    return names


def write_net(stream, net, routing):
    lines = list(net["header"])
    lines += [("      + ROUTED " if index == 0 else "      NEW ") + segment for index, segment in enumerate(routing)]
    lines[-1] += " ;"
    stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched_def")
    parser.add_argument("routed_def")
    parser.add_argument("nets", help="the routed nets, one 'name kind' a line")
    parser.add_argument("out_def")
    args = parser.parse_args()

    kinds = {}
    for number, line in enumerate(open(args.nets), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[1] not in KINDS:
            raise SpliceError(f"{args.nets}:{number}: unparsed line: {line.strip()}")
        kinds[fields[0]] = fields[1]

    before, order, patched, after = split_def(args.patched_def)
    routed_before, _, routed, routed_after = split_def(args.routed_def)
    missing_vias = via_names(routed_before) - via_names(before)
    if missing_vias:
        raise SpliceError(f"{args.routed_def}: vias that {args.patched_def} does not define: {' '.join(sorted(missing_vias))}")

    unlisted = sorted(name for name, net in routed.items() if net["routing"] and name not in kinds)
    if unlisted:
        raise SpliceError(f"{args.routed_def}: nets that the list lacks: {' '.join(unlisted[:10])}")

    moved = []
    spliced = {}
    for name, kind in kinds.items():
        if name not in patched:
            raise SpliceError(f"{args.patched_def}: no net {name}")
        if name not in routed:
            raise SpliceError(f"{args.routed_def}: no net {name}")
        if routed[name]["pins"] != patched[name]["pins"]:
            raise SpliceError(f"net {name}: its pins differ between the two DEFs")
        new_wiring = routed[name]["routing"]
        if len(patched[name]["pins"]) > 1 and not new_wiring:
            raise SpliceError(f"net {name}: the routed DEF has no wires for it")
        if kind == "gained":
            old_wiring = patched[name]["routing"]
            kept = set(old_wiring)
            branch = [segment for segment in new_wiring if segment not in kept]
            if kept <= set(new_wiring):
                spliced[name] = old_wiring + branch
                continue
            # The router moved some of the old wires, and the wires of the
            # other routed nets can lie where they were, so the net takes
            # its routed wiring whole.
            moved.append(name)
        spliced[name] = new_wiring

    with open(args.out_def, "w") as stream:
        stream.write("\n".join(before) + "\n")
        stream.write(f"NETS {len(order)} ;\n")
        for name in order:
            write_net(stream, patched[name], spliced.get(name, patched[name]["routing"]))
        stream.write("END NETS\n")
        stream.write("\n".join(after))

    counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in KINDS}
    print(f"spliced {len(spliced)} nets: " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS))
    print(f"nets that gained pins and kept their wiring: {counts['gained'] - len(moved)}")
    if moved:
        print(f"nets that gained pins and whose old wiring the router moved, taken whole: {' '.join(moved)}")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"def_splice: {error}", file=sys.stderr)
        sys.exit(1)
