#!/usr/bin/env python3
"""Writes a spare patch of spare_patch.py as Tcl lists for the database stage."""

import json
import sys


def word(text):
    if any(char in text for char in "{}") or text.endswith("\\"):
        sys.exit(f"spare patch: a name that Tcl braces can't hold: {text}")
    return "{" + text + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_patch_tcl.py PATCH.json PATCH.tcl")
    with open(sys.argv[1]) as stream:
        patch = json.load(stream)
    if patch.get("format") != "spare_patch 1":
        sys.exit(f"spare patch: unknown format {patch.get('format')}")
    if not patch.get("rewires"):
        sys.exit("spare patch: it moves no register pin")
    out = open(sys.argv[2], "w")
    out.write(f"# written by flow/obe_slice/spare_patch_tcl.py from {sys.argv[1]}\n")

    # spare, master, then pin and net pairs; each input leaves the cluster's low net
    out.write("set spare_cells {\n")
    for cell in patch["cells"]:
        pins = " ".join(f"{word(pin)} {word(net)}" for pin, net in sorted(cell["pins"].items()))
        out.write(f"  {{{word(cell['name'])} {word(cell['master'])} {{{pins}}}}}\n")
    out.write("}\n")

    # base pins that move: instance, pin, old net, new net
    out.write("set spare_rewires {\n")
    for rewire in patch["rewires"]:
        out.write(f"  {{{word(rewire['instance'])} {word(rewire['pin'])} {word(rewire['old_net'])} {word(rewire['net'])}}}\n")
    out.write("}\n")

    # every net touched: new, gains, loses, or gains and loses
    out.write("set spare_nets {\n")
    for net in patch["nets"]:
        out.write(f"  {{{word(net['name'])} {word(net['change'])}}}\n")
    out.write("}\n")


if __name__ == "__main__":
    main()
