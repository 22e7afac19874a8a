#!/usr/bin/env python3
"""Hand-off folder of one revision: each level's files, and the timing and IR
reports of the whole sign-off run that judged them.

    handoff.py --out DIR --file LEVEL:PATH ... --report LEVEL:SIGNOFF_DIR ...

Files go to DIR/LEVEL/. From each sign-off folder come report.json, every
mode and corner's setup, hold, slew, capacitance and period reports, and the
IR logs and voltage maps of both supplies, in DIR/LEVEL/reports/. A report
must have ended in SIGNOFF PASS or OPEN, or be a release run whose every
unmet item stands on a pending row that names the tool ('tool:'), which
OPEN_ITEMS.txt then lists; and every handed file that the run
read (report.json's inputs) must be the file that the run read, byte for
byte, so that the reports belong to the layouts beside them; the level's GDS
must be among them. Ends with a MANIFEST.sha256 and the commit.
"""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

TIMING_REPORTS = ["setup.rpt", "hold.rpt", "max_slew.rpt", "max_capacitance.rpt", "min_period.rpt"]
IR_REPORTS = ["VDD.log", "VSS.log", "VDD.voltage.csv", "VSS.voltage.csv"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, what):
    result = []
    for value in values:
        level, _, path = value.partition(":")
        if not level or not path:
            sys.exit(f"handoff: {what} {value!r} is not LEVEL:PATH")
        result.append((level, path))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", action="append", default=[])
    parser.add_argument("--report", action="append", default=[])
    arguments = parser.parse_args()

    files = pairs(arguments.file, "file")
    reports = dict(pairs(arguments.report, "report"))
    errors = []
    for level, path in files:
        if not os.path.isfile(path):
            errors.append(f"{level}: no file {path}")
    for level, folder in reports.items():
        if not os.path.isfile(os.path.join(folder, "report.json")):
            errors.append(f"{level}: no sign-off report in {folder}")
    if errors:
        sys.exit("handoff: FAIL\n  " + "\n  ".join(errors))

    # the reports must be of the handed files
    open_items = {}
    for level, folder in reports.items():
        with open(os.path.join(folder, "report.json")) as stream:
            report = json.load(stream)
        verdict = report.get("verdict")
        unmet = [(name, item) for name, check in report.get("checks", {}).items()
                 for item in check.get("items", []) if item.get("status") in ("fail", "error")]
        if verdict == "FAIL" and report.get("release") and unmet \
                and all(item.get("pending", "").startswith("tool:") for _, item in unmet):
            # a release run fails what a plain run leaves open; only rows
            # that name the tool itself are taken, and they go with the reports
            open_items[level] = [f"{name}/{item['name']}: {item.get('text', '')} [{item['pending']}]"
                                 for name, item in unmet]
        elif verdict not in ("PASS", "OPEN"):
            errors.append(f"{level}: sign-off verdict {verdict}, not PASS or OPEN")
        inputs = report.get("inputs", {})
        level_files = [path for name, path in files if name == level]
        if not any(path.endswith(".gds") and path in inputs for path in level_files):
            errors.append(f"{level}: the report does not name the level's GDS among its inputs")
        for path in level_files:
            if path in inputs and inputs[path] != sha256(path):
                errors.append(f"{level}: {path} is not the file that the sign-off run read")
        for mode in sorted(os.listdir(os.path.join(folder, "timing"))) if os.path.isdir(os.path.join(folder, "timing")) else []:
            for corner in sorted(os.listdir(os.path.join(folder, "timing", mode))):
                for name in TIMING_REPORTS:
                    if not os.path.isfile(os.path.join(folder, "timing", mode, corner, name)):
                        errors.append(f"{level}: no timing/{mode}/{corner}/{name}")
        if not os.path.isdir(os.path.join(folder, "timing")):
            errors.append(f"{level}: no timing reports in {folder}")
        for name in IR_REPORTS:
            if not os.path.isfile(os.path.join(folder, "ir", name)):
                errors.append(f"{level}: no ir/{name}")
    if errors:
        sys.exit("handoff: FAIL\n  " + "\n  ".join(errors))

    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    copied = []
    for level, path in files:
        target = os.path.join(arguments.out, level, os.path.basename(path))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        copied.append(target)
    for level, folder in reports.items():
        base = os.path.join(arguments.out, level, "reports")
        sources = ["report.json"]
        for mode in sorted(os.listdir(os.path.join(folder, "timing"))):
            for corner in sorted(os.listdir(os.path.join(folder, "timing", mode))):
                sources += [os.path.join("timing", mode, corner, name) for name in TIMING_REPORTS]
        sources += [os.path.join("ir", name) for name in IR_REPORTS]
        for source in sources:
            target = os.path.join(base, source)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(os.path.join(folder, source), target)
            copied.append(target)

    if open_items:
        path = os.path.join(arguments.out, "OPEN_ITEMS.txt")
        with open(path, "w") as stream:
            stream.write("Items that the release runs fail only on a pending row that names the tool:\n")
            for level, lines in open_items.items():
                for line in lines:
                    stream.write(f"{level}: {line}\n")
        copied.append(path)
    with open(os.path.join(arguments.out, "MANIFEST.sha256"), "w") as manifest:
        for path in sorted(copied):
            manifest.write(f"{sha256(path)}  {os.path.relpath(path, arguments.out)}\n")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit("handoff: FAIL, no commit to name")
    with open(os.path.join(arguments.out, "COMMIT"), "w") as stream:
        stream.write(commit.stdout.strip() + (" with uncommitted changes\n" if dirty.stdout.strip() else "\n"))
    print(f"handoff: PASS, {len(copied)} files in {arguments.out}, reports of "
          + ", ".join(f"{level} ({folder})" for level, folder in reports.items()))
    for level, lines in open_items.items():
        for line in lines:
            print(f"handoff: open at {level}: {line}")


if __name__ == "__main__":
    main()
