#!/usr/bin/env python3
"""Timing reserve for the ECO clamp in the accumulate loop.

The clamp's added delay is the drop in the worst setup slack into the
accumulate result registers from the base netlist to the trial netlist of the
changed loop. The routed base must keep at least that much slack there.
"""
import re
import sys

LINE = re.compile(r"^(\S*acc_result\[(\d+)\]\S*)\s+(-?\d+(?:\.\d+)?)$")


def endpoints(path):
    slacks = {}
    with open(path) as report:
        for number, text in enumerate(report, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"clamp reserve: {path}:{number}: unparsed line: {text}")
            slacks[int(match.group(2))] = float(match.group(3))
    if sorted(slacks) != list(range(32)):
        sys.exit(f"clamp reserve: {path}: {len(slacks)} of the 32 accumulate result bits")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clamp_reserve.py BASE.txt TRIAL.txt ROUTED.txt")
    base, trial, routed = (endpoints(path) for path in sys.argv[1:])
    delay = min(base.values()) - min(trial.values())
    reserve = min(routed.values())
    # A trial loop faster than the base's measures synthesis, not the clamp.
    verdict = "pass" if delay >= 0.0 and reserve >= delay else "FAIL"
    print(f"clamp reserve: clamp adds {delay:.1f} ps to the loop "
          f"(worst slack {min(base.values()):.1f} ps in the base netlist, "
          f"{min(trial.values()):.1f} ps with the clamp); routed worst slack "
          f"{reserve:.1f} ps: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
