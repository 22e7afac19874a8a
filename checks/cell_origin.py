#!/usr/bin/env python3
"""Placed cells of a routed level by origin, threshold voltage and leakage, counted as sign-off counts them."""

import argparse
import json
import os
import re
import sys

STAGES = ("place", "spares", "stitch", "cts", "groute", "final")
CORNERS = ("SS", "FF")
FLAVOURS = ("R", "L", "SL")

# Stages whose script begins with timing-driven placement, and whether
# repairs follow it there. The placement's own repair_design names its
# buffers rebuffer*, as setup repair does later.
PLACEMENT_STAGES = {"place": False, "stitch": True}

MASTER = re.compile(r"^(?P<family>.+?)x(?P<drive>[0-9p]+(?:f|DC)?)_ASAP7_75t_(?P<flavour>R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
COUNTER = re.compile(r"^(?:rebuffer|load_slew|max_cap|max_length|wire|hold|remap)(\d+)$")
TIE_COUNTER = re.compile(r"_(\d+)$")

# origin rows, in the order of the table
ROWS = (
    ("kept", "synthesized, kept as mapped"),
    ("resized", "synthesized, resized by repair"),
    ("threshold", "synthesized, threshold changed by repair"),
    ("resized_threshold", "synthesized, resized and threshold changed"),
    ("scan", "scan-replaced flops"),
    ("scan_inv", "scan D inverters (*_scan_inv)"),
    ("gate", "clock gates (ICG)"),
    ("clock", "clock tree (clkbuf*, clkinv*)"),
    ("port", "port buffers (input*, output*)"),
    ("scan_out", "scan output buffers"),
    ("hold", "hold buffers (hold*)"),
    ("setup", "setup repair buffers (rebuffer*)"),
    ("design_place", "slew, load and fanout repair in placement (rebuffer*)"),
    ("design", "slew, load and fanout repair (load_slew*, max_cap*)"),
    ("wire", "long-wire repeaters (wire*, max_length*)"),
    ("remap", "rebuilt logic (remap*)"),
    ("spare", "spare cells (spare_*, their tie cells included)"),
    ("tie", "tie cells"),
)

# added cells by name, after tie cells, which are known by their master
ADDED = (
    (re.compile(r"^clk(buf|inv)_"), "clock"),
    (re.compile(r"^(input|output)\d+$"), "port"),
    (re.compile(r"^scan_out_buffer_\d+$"), "scan_out"),
    (re.compile(r"_scan_inv$"), "scan_inv"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(load_slew|max_cap)\d+$"), "design"),
    (re.compile(r"^(wire|max_length)\d+$"), "wire"),
    (re.compile(r"^remap\d+$"), "remap"),
    (re.compile(r"^rebuffer\d+$"), "rebuffer"),
)


class Failure(Exception):
    pass


def read_table(path, header):
    """Rows of a tab-separated list whose first line is the given header."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != list(header):
            raise Failure(f"{path}: header {first}, expected {list(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            # The database escapes brackets in names, the netlist does not.
            fields[0] = fields[0].replace("\\", "")
            rows.append(fields)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_stage(path):
    instances = {}
    for name, master, kind, signals in read_table(path, ("instance", "master", "class", "signals")):
        if not signals.isdigit():
            raise Failure(f"{path}: {name} has signal count {signals}")
        instances[name] = (master, kind, int(signals))
    return instances


def read_leakage(path):
    leakage = {}
    for name, master, value in read_table(path, ("instance", "master", "leakage_w")):
        if value == "none":
            leakage[name] = (master, None)
            continue
        try:
            leakage[name] = (master, float(value))
        except ValueError:
            raise Failure(f"{path}: {name} has leakage {value}")
    return leakage


def read_netlist(path, module):
    """Instances of the synthesized netlist, which must hold the level's module alone."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    instances = {}
    modules = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "module":
                modules.append(words[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if modules != [module]:
        raise Failure(f"{path} holds the modules {modules}, expected {module} alone")
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError, TypeError):
            raise Failure(f"{path} has no figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    wanted = ("placed_cells", "cell_area_um2", "leakage_power_mw")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    return {name: figures[name] for name in wanted}


def read_sizes(lef_dir):
    """Width times height of every standard cell master, in um2."""
    sizes = {}
    for flavour in FLAVOURS:
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
    return sizes


def flavour(master):
    match = MASTER.match(master)
    if not match:
        raise Failure(f"master {master} has no threshold suffix")
    return match.group("flavour")


def change(before, after):
    """Which of size and threshold a repair changed, for two masters of the same function."""
    first, second = MASTER.match(before), MASTER.match(after)
    if not first or not second:
        raise Failure(f"can't compare the masters {before} and {after}")
    resized = (first.group("family"), first.group("drive")) != (second.group("family"), second.group("drive"))
    shifted = first.group("flavour") != second.group("flavour")
    return {(True, False): "resized", (False, True): "threshold", (True, True): "resized_threshold"}[(resized, shifted)]


def is_placed_cell(kind, signals):
    """A standard cell with a signal pin, so neither filler, decap, tap nor macro, as sign-off counts."""
    return kind.startswith("CORE") and signals > 0


def classify(level, synth, stages):
    """Origin row and column of every placed cell of the final database, and notes on the changed ones."""
    final = stages["final"]
    first = {}
    for stage in STAGES:
        for name in stages[stage]:
            first.setdefault(name, stage)

    # Setup repair follows the placement in its stage, and the instance
    # counter is shared, so the stage's first numbered repair cell other than
    # rebuffer* ends the placement's buffers.
    boundary = {}
    for stage, repaired in PLACEMENT_STAGES.items():
        if not repaired:
            boundary[stage] = float("inf")
            continue
        numbers = []
        added = [name for name in stages[stage] if name not in synth and first[name] == stage]
        for name in added:
            master = stages[stage][name][0]
            if name.startswith("rebuffer"):
                continue
            match = COUNTER.match(name) or (TIE_COUNTER.search(name) if master.startswith("TIE") else None)
            if match:
                numbers.append(int(match.group(1)))
        if numbers:
            boundary[stage] = min(numbers)
        elif any(name.startswith("rebuffer") for name in added):
            raise Failure(f"{level}: the {stage} stage added rebuffer* cells and no other repair cell, so its "
                          "placement buffers can't be told from setup repair's")

    origin = {}
    notes = {"scan_changed": 0, "gate_changed": 0}
    for name, (master, kind, signals) in final.items():
        if not is_placed_cell(kind, signals):
            continue
        if name in synth:
            before = synth[name]
            if master.startswith("ICG"):
                row = "gate"
                notes["gate_changed"] += before != master
            elif before.startswith("DFF") and master.startswith("SDF"):
                row = "scan"
                twin = MASTER.match(before)
                if not twin:
                    raise Failure(f"{level}: flop {name} was synthesized as {before}, which has no scan twin")
                expected = f"SDF{twin.group('family')[3]}x{twin.group('drive')}_ASAP7_75t_{twin.group('flavour')}"
                notes["scan_changed"] += master != expected
            elif master.startswith("TIE"):
                row = "tie"
            elif before == master:
                row = "kept"
            else:
                row = change(before, master)
            origin[name] = (row, "synth")
            continue
        stage = first[name]
        if name.startswith("spare_"):
            origin[name] = ("spare", stage)
            continue
        if master.startswith("TIE"):
            origin[name] = ("tie", stage)
            continue
        row = next((key for pattern, key in ADDED if pattern.search(name)), None)
        if row is None:
            raise Failure(f"{level}: added cell {name} ({master}), first held by {stage}, fits no known class")
        if row == "rebuffer":
            number = int(COUNTER.match(name).group(1))
            row = "design_place" if stage in boundary and number < boundary[stage] else "setup"
        origin[name] = (row, stage)
    return origin, notes


def level_summary(args):
    synth = read_netlist(args.netlist, args.level)
    stages = {stage: read_stage(os.path.join(args.lists, f"{stage}.tsv")) for stage in STAGES}
    leakage = {corner: read_leakage(os.path.join(args.lists, f"leakage_{corner}.tsv")) for corner in CORNERS}
    report = read_report(args.report)
    sizes = read_sizes(args.lef_dir)
    final = stages["final"]

    origin, notes = classify(args.level, synth, stages)
    for corner in CORNERS:
        if set(leakage[corner]) != set(final):
            extra = sorted(set(leakage[corner]) ^ set(final))
            raise Failure(f"{args.level}: the {corner} leakage and the final list differ in {len(extra)} "
                          f"instances, as {extra[0]}")

    columns = ("synth",) + STAGES
    rows = {key: {"columns": dict.fromkeys(columns, 0), "area": 0.0} for key, _ in ROWS}
    mix = {vt: {"cells": 0, "area": 0.0} for vt in FLAVOURS}
    for name, (row, column) in origin.items():
        master = final[name][0]
        if master not in sizes:
            raise Failure(f"{args.level}: {name} has master {master}, which no standard cell LEF holds")
        rows[row]["columns"][column] += 1
        rows[row]["area"] += sizes[master]
        mix[flavour(master)]["cells"] += 1
        mix[flavour(master)]["area"] += sizes[master]

    macros = {}
    for master, kind, signals in final.values():
        if kind.startswith("BLOCK"):
            macros[master] = macros.get(master, 0) + 1

    # leakage in uW, from the timer
    power = {}
    for corner in CORNERS:
        split = dict.fromkeys(FLAVOURS, 0.0)
        macro_uw = 0.0
        for name, (master, value) in leakage[corner].items():
            kind = final[name][1]
            if name in origin:
                if value is None:
                    raise Failure(f"{args.level}: placed cell {name} ({master}) has no Liberty cell at {corner}")
                split[flavour(master)] += value * 1e6
            elif kind.startswith("BLOCK"):
                if value is None:
                    raise Failure(f"{args.level}: macro {name} ({master}) has no Liberty cell at {corner}")
                macro_uw += value * 1e6
        power[corner] = {"flavours": split, "logic": sum(split.values()), "macros": macro_uw}

    placed = len(origin)
    area = sum(entry["area"] for entry in rows.values())
    return {
        "level": args.level,
        "synth_cells": sum(1 for master in synth.values() if master in sizes),
        "synth_removed": sum(1 for name, master in synth.items() if master in sizes and name not in final),
        "rows": rows,
        "notes": notes,
        "mix": mix,
        "power": power,
        "macros": macros,
        "placed": placed,
        "area": area,
        "signoff": report,
    }


def print_level(summary, out):
    level = summary["level"]
    columns = ("synth",) + STAGES
    print(f"{level}: placed cells by origin, in the column of the database that first holds them", file=out)
    print(f"{'origin':54}" + "".join(f"{column:>8}" for column in columns) + f"{'cells':>8}{'area um2':>11}", file=out)
    for key, label in ROWS:
        entry = summary["rows"][key]
        cells = sum(entry["columns"].values())
        print(f"{label:54}" + "".join(f"{entry['columns'][column] or '':>8}" for column in columns)
              + f"{cells:>8}{entry['area']:>11.2f}", file=out)
    print(f"{'total':54}" + " " * 8 * len(columns) + f"{summary['placed']:>8}{summary['area']:>11.2f}", file=out)
    notes = summary["notes"]
    print(f"Of the scan-replaced flops {notes['scan_changed']} were resized or changed in threshold after the swap, "
          f"and {notes['gate_changed']} clock gates differ from synthesis.", file=out)
    print(f"Synthesis mapped {summary['synth_cells']} standard cells, of which repair removed "
          f"{summary['synth_removed']}.", file=out)
    spare = summary["rows"]["spare"]
    spare_cells = sum(spare["columns"].values())
    print(f"Without its {spare_cells} spare cells ({spare['area']:.2f} um2) the level has "
          f"{summary['placed'] - spare_cells} placed cells and {summary['area'] - spare['area']:.2f} um2.", file=out)
    print(file=out)

    print(f"{'threshold':10}{'cells':>8}{'share':>8}{'area um2':>11}{'share':>8}", file=out)
    for vt in FLAVOURS:
        entry = summary["mix"][vt]
        print(f"{vt:10}{entry['cells']:>8}{100 * entry['cells'] / summary['placed']:>7.1f}%"
              f"{entry['area']:>11.2f}{100 * entry['area'] / summary['area']:>7.1f}%", file=out)
    print(file=out)

    power = summary["power"]
    print(f"{'leakage uW':36}" + "".join(f"{corner:>10}" for corner in CORNERS), file=out)
    for vt in FLAVOURS:
        print(f"{'logic ' + vt:36}" + "".join(f"{power[c]['flavours'][vt]:>10.2f}" for c in CORNERS), file=out)
    print(f"{'logic':36}" + "".join(f"{power[c]['logic']:>10.2f}" for c in CORNERS), file=out)
    macros = ", ".join(f"{count} {master}" for master, count in sorted(summary["macros"].items()))
    print(f"{'macros':36}" + "".join(f"{power[c]['macros']:>10.2f}" for c in CORNERS) + f"  ({macros})", file=out)
    print(f"{'total':36}" + "".join(f"{power[c]['logic'] + power[c]['macros']:>10.2f}" for c in CORNERS), file=out)
    if "obe_slice" in summary["macros"]:
        print("The slices' timing model holds no leakage, so the combined table adds the slice's own.", file=out)
    signoff = summary["signoff"]
    print(f"Sign-off read {1000 * signoff['leakage_power_mw']:.2f} uW with the workload's activity, where these "
          "figures take the timer's default activity.", file=out)
    print(file=out)


def check_level(summary, out):
    signoff = summary["signoff"]
    level = summary["level"]
    if summary["placed"] != signoff["placed_cells"]:
        print(f"FAIL cell origin: {level} has {summary['placed']} placed cells, sign-off counts "
              f"{signoff['placed_cells']} (difference {summary['placed'] - signoff['placed_cells']:+d})", file=out)
        return False
    if abs(summary["area"] - signoff["cell_area_um2"]) > 1e-3:
        print(f"FAIL cell origin: {level} cell area {summary['area']:.4f} um2, sign-off reads "
              f"{signoff['cell_area_um2']:.4f} um2", file=out)
        return False
    print(f"PASS cell origin: {level} has {summary['placed']} placed cells and {summary['area']:.2f} um2, "
          "as sign-off counts them", file=out)
    return True


def combine(paths, out):
    """Both levels side by side, and the whole chip as the top with each slice copy."""
    summaries = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        with open(path) as handle:
            summary = json.load(handle)
        summaries[summary["level"]] = summary
    if set(summaries) != {"obe_slice", "aboyne_obe"}:
        raise Failure(f"the combined table needs obe_slice and aboyne_obe, got {sorted(summaries)}")
    part, top = summaries["obe_slice"], summaries["aboyne_obe"]
    copies = top["macros"].get("obe_slice", 0)
    if copies == 0:
        raise Failure("the top holds no obe_slice")

    def line(label, slice_value, top_value, style):
        chip = top_value + copies * slice_value
        print(f"{label:54}{slice_value:>12{style}}{top_value:>12{style}}{chip:>12{style}}", file=out)

    print(f"Placed cells of the chip: the top and {copies} copies of obe_slice", file=out)
    print(f"{'origin':54}{'obe_slice':>12}{'aboyne_obe':>12}{'chip':>12}", file=out)
    for key, label in ROWS:
        line(label, sum(part["rows"][key]["columns"].values()), sum(top["rows"][key]["columns"].values()), "d")
    line("total", part["placed"], top["placed"], "d")
    line("cell area um2", part["area"], top["area"], ".2f")
    print(file=out)
    print(f"{'threshold, cells':54}{'obe_slice':>12}{'aboyne_obe':>12}{'chip':>12}", file=out)
    for vt in FLAVOURS:
        line(vt, part["mix"][vt]["cells"], top["mix"][vt]["cells"], "d")
    for vt in FLAVOURS:
        line(f"{vt}, area um2", part["mix"][vt]["area"], top["mix"][vt]["area"], ".2f")
    print(file=out)
    for corner in CORNERS:
        print(f"{'leakage uW at ' + corner:54}{'obe_slice':>12}{'aboyne_obe':>12}{'chip':>12}", file=out)
        for vt in FLAVOURS:
            line(f"logic {vt}", part["power"][corner]["flavours"][vt], top["power"][corner]["flavours"][vt], ".2f")
        line("logic", part["power"][corner]["logic"], top["power"][corner]["logic"], ".2f")
        # The slices' timing model gives them no leakage at the top, so each copy adds the slice's own.
        line("macros", part["power"][corner]["macros"], top["power"][corner]["macros"], ".2f")
        line("total", sum(part["power"][corner][key] for key in ("logic", "macros")),
             sum(top["power"][corner][key] for key in ("logic", "macros")), ".2f")
        print(file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="one level's table and its check against sign-off")
    level.add_argument("level")
    level.add_argument("--lists", required=True, help="folder of the stage lists and leakage lists")
    level.add_argument("--netlist", required=True, help="synthesized netlist")
    level.add_argument("--report", required=True, help="sign-off report.json")
    level.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    level.add_argument("--summary", help="JSON summary for the combined table")
    both = commands.add_parser("combine", help="both levels and the chip")
    both.add_argument("summaries", nargs=2)
    args = parser.parse_args()

    try:
        if args.command == "combine":
            combine(args.summaries, sys.stdout)
            return 0
        summary = level_summary(args)
    except Failure as failure:
        print(f"FAIL cell origin: {failure}")
        return 1
    print_level(summary, sys.stdout)
    passed = check_level(summary, sys.stdout)
    if args.summary and passed:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
