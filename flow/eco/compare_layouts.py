#!/usr/bin/env python3
"""Cells added, removed and moved between two DEFs of one design.

A cell counts as moved when its place, orientation or master differs.
Fillers are counted apart, since they are laid again after each route.
With --nets, the nets whose routing differs are counted too.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}", text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section")
    return text[start.end():end.start()]


def components(text):
    cells = {}
    for entry in section(text, "COMPONENTS").split(";")[:-1]:
        match = COMPONENT.match(entry + ";")
        if not match:
            continue
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        where = place.groups() if place else ("UNPLACED",)
        cells[name.replace("\\", "")] = (master, where)
    return cells


def nets(text):
    wiring = {}
    for entry in section(text, "NETS").split(";")[:-1]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        routed = entry.find("ROUTED")
        wiring[words[1].replace("\\", "")] = entry[routed:] if routed >= 0 else ""
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("revision", help="DEF after the change")
    parser.add_argument("--fillers", default="FILLER", help="start of the fillers' masters")
    parser.add_argument("--nets", action="store_true", help="also count nets with new routing")
    parser.add_argument("--list", action="store_true", help="list the cells that differ")
    args = parser.parse_args()

    with open(args.base) as file:
        base_text = file.read()
    with open(args.revision) as file:
        revision_text = file.read()
    base = components(base_text)
    revision = components(revision_text)

    def filler(cell):
        return cell[0].startswith(args.fillers)

    counts = {}
    changed = []
    for name in sorted(set(base) | set(revision)):
        before = base.get(name)
        after = revision.get(name)
        kind = "filler" if filler(before or after) else "cell"
        if before is None:
            change = "added"
        elif after is None:
            change = "removed"
        elif before != after:
            change = "moved"
        else:
            continue
        counts[(kind, change)] = counts.get((kind, change), 0) + 1
        if kind == "cell":
            changed.append((change, name, before, after))

    for kind in ("cell", "filler"):
        print(f"{kind}s: " + ", ".join(f"{counts.get((kind, change), 0)} {change}"
                                       for change in ("added", "removed", "moved")))
    if args.list:
        for change, name, before, after in changed:
            print(f"  {change} {name} {before} -> {after}")

    if args.nets:
        base_nets = nets(base_text)
        revision_nets = nets(revision_text)
        rerouted = [name for name in revision_nets if base_nets.get(name) != revision_nets[name]]
        gone = [name for name in base_nets if name not in revision_nets]
        print(f"nets: {len(rerouted)} new or rerouted, {len(gone)} removed")
        if args.list:
            for name in rerouted:
                print(f"  rerouted {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
