#!/usr/bin/env python3
"""Registers whose next state differs between two slice netlists, by eqcheck with registers paired by name."""

import argparse
import json
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_GROUPS = ["AO_", "INVBUF_", "OA_", "SIMPLE_", "SEQ_"]
STAMPS = {"AO_": "211120", "INVBUF_": "220122", "OA_": "211120", "SIMPLE_": "211120", "SEQ_": "220123"}


def fail(text):
    print("eco2 differs: FAIL, " + text)
    sys.exit(1)


def libraries():
    found = []
    folder = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
    for vt in ("LVT", "SLVT", "RVT"):
        for group in LIBRARY_GROUPS:
            stem = os.path.join(folder, "asap7sc7p5t_%s%s_SS_nldm_%s.lib" % (group, vt, STAMPS[group]))
            path = stem if os.path.exists(stem) else stem + ".gz"
            if not os.path.exists(path):
                fail("no library %s" % stem)
            found.append(path)
    found.append(os.path.join(folder, "fakeregfile_128x64.lib"))
    return found


def without_scan_out(source, target):
    """A copy of a netlist whose scan_out port is an inner wire, since the unstitched netlist's port means nothing."""
    with open(source) as stream:
        text = stream.read()
    start = text.find("module obe_slice")
    end = text.find(";", start)
    if start < 0 or end < 0:
        fail("%s holds no module obe_slice" % source)
    header = re.sub(r",\s*scan_out\b", "", text[start:end + 1])
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    body, count = re.subn(r"\boutput(\s*\[[0-9]+:[0-9]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[end + 1:])
    if count != 1:
        fail("%s declares no output scan_out" % source)
    text = text[:start] + header + body

    # Spare cells have no partner in a synthesized netlist. A spare flop's
    # place in its scan chain is bridged, so the chain reads what the flop would.
    spares = list(re.finditer(r"^[ \t]*\S+\s+(spare_\d+_\w+)\s*\((.*?)\);[ \t]*\n?", text, re.M | re.S))
    bridges = {}
    for match in spares:
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S*?)\s*\)", match.group(2)))
        if "QN" in pins and pins["QN"]:
            if "SI" not in pins:
                fail("spare flop %s has no SI pin" % match.group(1))
            bridges[pins["QN"]] = pins["SI"]
    for match in reversed(spares):
        text = text[:match.start()] + text[match.end():]
    for net, source in bridges.items():
        text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(" + source + ")", text)
    with open(target, "w") as stream:
        stream.write(text)
    return len(spares)


def command_job(options):
    os.makedirs(os.path.join(options.work, "in"), exist_ok=True)
    dropped = without_scan_out(options.base, os.path.join(options.work, "in", "base.v"))
    without_scan_out(options.eco, os.path.join(options.work, "in", "eco.v"))
    print("job: %s, %d spare cells left out of the base copy" % (os.path.join(options.work, "job.yaml"), dropped))
    quoted = ", ".join("'%s'" % path for path in libraries())
    lines = [
        "input_paths: [in/base.v, in/eco.v]",
        "verilog_design1_top: 'obe_slice'",
        "verilog_design2_top: 'obe_slice'",
        "liberty_files: [%s]" % quoted,
        "registers: paired",
        "search: all",
        "clock: ['clk']",
        "constants: {scan_en: 0, test_mode: 0}",
        "max_reported_differences: 1000",
        "threads: 4",
        "budget_wall_s: 1800",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(options.work, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def register_of(point):
    name, _, pin = point.rpartition(":")
    return name if pin in ("data", "d") else None


def command_read(options):
    try:
        with open(options.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (options.report, error))
    code = report.get("exit_code")
    if code == 0:
        fail("no register differs, so the two netlists hold no change")
    if code != 1:
        fail("the check ended without a definite answer (exit %s, %s)" % (code, report.get("verdict")))
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    differences = comparison.get("differences") or []
    if comparison.get("differences_truncated"):
        fail("the list of differences is cut short")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        fail("%s of %s compare points were decided" % (comparison.get("compare_points_compared"),
                                                      comparison.get("compare_points_comparable")))
    if diagnosis.get("undecided", 1) != 0:
        fail("%s compare points are undecided" % diagnosis.get("undecided"))
    if not differences:
        fail("the check reports a difference but lists none")
    registers = sorted({register_of(item["candidate"]) for item in differences} - {None})
    others = sorted(item["candidate"] for item in differences if register_of(item["candidate"]) is None)
    witness = []
    for point in diagnosis.get("failing", []):
        register = register_of(point["candidate"])
        for leaf, value in sorted(point.get("leaves", {}).items()):
            name = leaf.rpartition(":")[0]
            if register and value in (0, 1):
                witness.append("%s %s %d" % (register, name, value))
    missing = [name for name in registers if not any(line.startswith(name + " ") for line in witness)]
    if missing:
        fail("no leaf values for %s" % ", ".join(missing))
    with open(options.registers, "w") as stream:
        stream.write("".join(name + "\n" for name in registers))
    with open(options.witness, "w") as stream:
        stream.write("".join(line + "\n" for line in witness))
    print("registers that differ (%d): %s" % (len(registers), " ".join(registers) or "none"))
    print("other points that differ: %s" % (" ".join(others) or "none"))
    print("compare points decided: %d of %d" % (comparison["compare_points_compared"], comparison["compare_points_comparable"]))
    if not registers:
        fail("only points other than registers differ")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    job = commands.add_parser("job")
    job.add_argument("--base", required=True)
    job.add_argument("--eco", required=True)
    job.add_argument("--work", required=True)
    read = commands.add_parser("read")
    read.add_argument("--report", required=True)
    read.add_argument("--registers", required=True)
    read.add_argument("--witness", required=True)
    options = parser.parse_args()
    if options.command == "job":
        command_job(options)
    else:
        command_read(options)


if __name__ == "__main__":
    main()
