#!/usr/bin/env python3
"""Threshold-voltage mix of a placed DEF or a gate-level Verilog netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PERCENT = 28.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ["LVT", "RVT", "SLVT", "SRAM"]
CELL_NAME = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# physical cells without logic, counted apart
PHYSICAL_KINDS = [
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^FILLER")),
    ("decap", re.compile(r"^DECAP")),
]


class NetlistError(Exception):
    pass


def classify(master):
    """Flavour of a standard cell, or the kind of cell that is left out."""
    for kind, pattern in PHYSICAL_KINDS:
        if pattern.match(master):
            return None, kind
    match = CELL_NAME.search(master)
    if match:
        return FLAVOURS[match.group(1)], None
    return None, "macro"


def def_masters(text):
    """Master of every component in a DEF, with its count."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise NetlistError("no COMPONENTS section")
    masters = Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[2]] += 1
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        raise NetlistError(f"COMPONENTS declares {declared} but lists {sum(masters.values())}")
    return masters


KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "logic", "parameter", "localparam", "defparam", "specify", "initial", "always"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", re.S)


def verilog_masters(text, top=None):
    """Leaf cells of a structural netlist, counted through its hierarchy."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        children = Counter()
        for statement in body[header_end + 1:].split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                children[found.group(1)] += 1
        modules[name] = children
    if not modules:
        raise NetlistError("no module")

    if top is None:
        used = set()
        for children in modules.values():
            used.update(child for child in children if child in modules)
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise NetlistError(f"cannot tell the top among {', '.join(sorted(roots))}; give --top")
        top = roots[0]
    elif top not in modules:
        raise NetlistError(f"module {top} is not in the netlist")

    masters = Counter()

    def expand(module, multiple, path):
        if module in path:
            raise NetlistError(f"module {module} instantiates itself")
        for child, count in modules[module].items():
            if child in modules:
                expand(child, multiple * count, path | {module})
            else:
                masters[child] += multiple * count

    expand(top, 1, frozenset())
    return masters


def read_masters(path, top=None):
    text = Path(path).read_text()
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        return def_masters(text)
    if re.search(r"\bmodule\b", text):
        return verilog_masters(text, top)
    raise NetlistError("neither a DEF nor a Verilog netlist")


def vt_mix(masters):
    flavours = Counter()
    excluded = Counter()
    macros = Counter()
    for master, count in masters.items():
        flavour, kind = classify(master)
        if flavour:
            flavours[flavour] += count
        else:
            excluded[kind] += count
            if kind == "macro":
                macros[master] += count
    return flavours, excluded, macros


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="DEF or structural Verilog")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PERCENT,
                        help="largest SLVT share in percent of the counted cells")
    args = parser.parse_args(argv)

    try:
        masters = read_masters(args.netlist, args.top)
    except (OSError, NetlistError) as error:
        print(f"VT MIX FAIL: {args.netlist}: {error}")
        return 1

    flavours, excluded, macros = vt_mix(masters)
    total = sum(flavours.values())
    print(f"{args.netlist}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in FLAVOUR_ORDER:
        if flavour in flavours or flavour != "SRAM":
            share = 100.0 * flavours[flavour] / total if total else 0.0
            print(f"{flavour:<8} {flavours[flavour]:>8} {share:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    print("not counted: " + ", ".join(f"{kind} {excluded[kind]}" for kind in ("macro", "tap", "fill", "decap")))
    for master, count in sorted(macros.items()):
        print(f"  macro {master} x{count}")

    if total == 0:
        print("VT MIX FAIL: no standard cell found")
        return 1
    slvt = 100.0 * flavours["SLVT"] / total
    print(f"FIGURE slvt_percent {slvt:.2f}")
    if flavours["SLVT"] * 100.0 > args.limit * total:
        print(f"VT MIX FAIL: SLVT is {slvt:.2f}% of {total} cells, over the limit of {args.limit:g}%")
        return 1
    print(f"VT MIX PASS: SLVT is {slvt:.2f}% of {total} cells, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
