#!/usr/bin/env python3
"""Writes an ECO patch of eco_patch.py as Tcl lists for the database stage."""

import json
import sys


def word(text):
    if any(char in text for char in "{}") or text.endswith("\\"):
        sys.exit(f"eco patch: a name that Tcl braces can't hold: {text}")
    return "{" + text + "}"


def main():
    patch = json.load(open(sys.argv[1]))
    if patch.get("format") != "eco_patch 1":
        sys.exit(f"eco patch: unknown format {patch.get('format')}")
    if patch.get("self_check", {}).get("failures", 1) != 0:
        sys.exit("eco patch: its self-check failed")
    if patch.get("ports"):
        sys.exit("eco patch: port rewires are not handled by the database stage")
    out = open(sys.argv[2], "w")
    out.write(f"# written by flow/obe_slice/eco_patch_tcl.py from {sys.argv[1]}\n")
    out.write("set eco_cells {\n")
    for cell in patch["cells"]:
        pins = " ".join(f"{word(pin)} {word(net)}" for pin, net in sorted(cell["pins"].items()))
        out.write(f"  {{{word(cell['name'])} {word(cell['master'])} {{{pins}}}}}\n")
    out.write("}\nset eco_rewires {\n")
    for rewire in patch["rewires"]:
        out.write(f"  {{{word(rewire['instance'])} {word(rewire['pin'])} {word(rewire['net'])}}}\n")
    out.write("}\nset eco_registers {\n")
    for register in patch["registers"]:
        if register.get("scan_inverter"):
            sys.exit(f"eco patch: {register['name']} needs a scan inverter, which the stage does not build")
        peers = " ".join(word(name) for name in register["clock_peers"])
        out.write(f"  {{{word(register['name'])} {word(register['master'])} {word(register['d'])} "
                  f"{word(register['qn'])} {{{peers}}}}}\n")
    out.write("}\nset eco_unloaded {\n")
    for name in patch["unloaded"]:
        out.write(f"  {word(name)}\n")
    out.write("}\n")


if __name__ == "__main__":
    main()
