#!/usr/bin/env python3
"""Worst flat path of each check, mode and corner, in a few figures."""

import argparse
import os
import re
import sys

HEADER = re.compile(r"^(setup|hold), (\w+), (\w+), (\w+)$")
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(\S+)(?:\s+\((\S+)\))?\s*$")
ADJUSTMENTS = ("clock uncertainty", "clock reconvergence pessimism", "output external delay",
               "input external delay", "library setup time", "library hold time")


class Unreadable(Exception):
    pass


def parse_path(lines, origin):
    """Figures of one report_checks path in full_clock_expanded form."""
    path = {"start": None, "end": None, "launch_clock": None, "arrival": None, "reference": None,
            "reference_clock": None, "required": None, "crpr": 0.0, "input_delay": None, "output_delay": None, "slack": None}
    half = "data"
    previous = None
    for line in lines:
        text = line.strip()
        if text.startswith("Startpoint:"):
            path["start"] = text.split(":", 1)[1].strip()
        elif text.startswith("Endpoint:"):
            path["end"] = text.split(":", 1)[1].strip()
        elif text.endswith("data arrival time") and half == "data":
            try:
                path["arrival"] = float(text.split()[0])
            except ValueError:
                raise Unreadable(f"{origin}: unparsed arrival: {text}")
            half = "capture"
            previous = None
        elif text.endswith("data required time") and path["required"] is None:
            try:
                path["required"] = float(text.split()[0])
            except ValueError:
                raise Unreadable(f"{origin}: unparsed required time: {text}")
            half = "done"
        elif text.endswith("(MET)") or text.endswith("(VIOLATED)"):
            try:
                path["slack"] = float(text.split()[0])
            except ValueError:
                raise Unreadable(f"{origin}: unparsed slack: {text}")
        elif half in ("data", "capture"):
            for adjustment in ADJUSTMENTS:
                if text.endswith(adjustment):
                    value = float(text.split()[0])
                    if adjustment == "clock reconvergence pessimism":
                        path["crpr"] = value
                    elif adjustment == "input external delay":
                        path["input_delay"] = value
                    elif adjustment == "output external delay":
                        path["output_delay"] = value
                    break
            else:
                match = LINE.match(line)
                if match and match.group(3).endswith(("/CLK", "/GCLK", "/clk", "/wclk", "/rclk")):
                    previous = (match.group(3), float(match.group(2)))
                    if half == "data":
                        path["launch_clock"] = previous
                    else:
                        path["reference_clock"] = previous
    for key in ("start", "end", "arrival", "required", "slack"):
        if path[key] is None:
            raise Unreadable(f"{origin}: no {key} in the path")
    return path


def read_report(name):
    """Every path of one paths report, with its check, group, mode and corner."""
    paths = []
    current = None
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            header = HEADER.match(line.strip())
            if header:
                if current:
                    paths.append(current)
                current = {"key": header.groups(), "lines": [], "where": f"{name}:{number}"}
            elif current is not None:
                current["lines"].append(line.rstrip("\n"))
            elif line.strip():
                raise Unreadable(f"{name}:{number}: text before the first path: {line.strip()}")
    if current:
        paths.append(current)
    if not paths:
        raise Unreadable(f"{name}: no path")
    found = []
    for item in paths:
        if not any(line.strip() for line in item["lines"]) or "No paths found." in "\n".join(item["lines"]):
            continue
        # one path for each path group, each from its Startpoint line
        starts = [index for index, line in enumerate(item["lines"]) if line.startswith("Startpoint:")]
        if not starts:
            raise Unreadable(f"{item['where']}: no Startpoint in the paths")
        for first, last in zip(starts, starts[1:] + [len(item["lines"])]):
            path = parse_path(item["lines"][first:last], item["where"])
            path["check"], path["group"], path["mode"], path["corner"] = item["key"]
            found.append(path)
    return found


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing paths reports (MODE_CORNER_paths.rpt)")
    parser.add_argument("--revision", default="", help="name of the revision for the heading")
    parser.add_argument("--pairs", default="setup:SS,hold:FF", help="check:corner pairs to give")
    arguments = parser.parse_args()
    try:
        paths = []
        for name in arguments.reports:
            if not os.path.exists(name):
                raise Unreadable(f"{name} is missing")
            paths += read_report(name)
        wanted = [pair.split(":") for pair in arguments.pairs.split(",")]
        lines = []
        for mode in sorted({path["mode"] for path in paths}):
            for check, corner in wanted:
                chosen = [path for path in paths if (path["check"], path["mode"], path["corner"]) == (check, mode, corner)]
                if not chosen:
                    raise Unreadable(f"no {check} path in {mode} mode at {corner}")
                worst = min(chosen, key=lambda path: path["slack"])
                launch = worst["launch_clock"]
                reference = worst["reference_clock"]
                lines.append(f"{arguments.revision} {check} {mode} {corner}: slack {worst['slack']:.1f} ps, "
                             f"{worst['start']} to {worst['end']}")
                if worst["input_delay"] is not None:
                    lines.append(f"  input budget                     {worst['input_delay']:.1f} ps, counted from "
                                 f"{launch[0] if launch else 'the clock edge'} at {figure(launch[1] if launch else None)} ps")
                else:
                    lines.append(f"  launch clock at the start point  {figure(launch[1] if launch else None)} ps"
                                 f"{'  (' + launch[0] + ')' if launch else ''}")
                lines.append(f"  data arrival                     {worst['arrival']:.1f} ps")
                if worst["output_delay"] is not None:
                    lines.append(f"  output budget                    {abs(worst['output_delay']):.1f} ps, counted from "
                                 f"{reference[0] if reference else 'the clock edge'} at "
                                 f"{figure(reference[1] if reference else None)} ps")
                else:
                    lines.append(f"  capture clock                    {figure(reference[1] if reference else None)} ps"
                                 f"{'  (' + reference[0] + ')' if reference else ''}")
                lines.append(f"  clock reconvergence credit       {worst['crpr']:.1f} ps")
                lines.append(f"  required time                    {worst['required']:.1f} ps")
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL flat excerpt: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
