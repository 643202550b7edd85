#!/usr/bin/env python3
"""Job file of an equivalence check, after a look at the reference's memories."""

import argparse
import os
import re
import sys

CELL = re.compile(r"^\s*\\(\$\w+)\s")
ARRAY = re.compile(r"^\s*reg\s+(\[[^\]]*\]\s*)?\\?\S+\s*\[")
CONSTANT_INPUT = re.compile(r"^\s*\.A\(\d+'[bhd][0-9a-fA-FxXzZ_]+\)")


def reference_memories(path):
    """Counts memory cells, arrays and constant tables in a reference."""
    memories = 0
    tables = 0
    shift = False
    with open(path) as reference:
        for line in reference:
            cell = CELL.match(line)
            if cell:
                shift = cell.group(1) == "$shiftx"
                if cell.group(1).startswith("$mem"):
                    memories += 1
            elif ARRAY.match(line):
                memories += 1
            elif shift and CONSTANT_INPUT.match(line):
                tables += 1
                shift = False
    return memories, tables


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder in which the check runs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", nargs="+", required=True,
                        help="folders of synthesis stages; an ECO gives its patched RTL's and the base's")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    parser.add_argument("--memory", type=int, required=True, help="budget in GB")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = os.path.realpath(args.work)

    def inside(path):
        return os.path.relpath(os.path.realpath(path), work)

    # The case tables must reach the check as plain logic. A ROM in the
    # reference would be read by another model than the gates are.
    memories, tables = reference_memories(args.reference)
    print(f"reference {inside(args.reference)}: {memories} memories, {tables} constant tables")
    if memories:
        print("the reference holds memories, which the check would not read as gates")
        return 1

    reference = inside(args.reference)
    boxes = reference + ".boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (constant.split("=") for constant in args.constant))
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([inside(args.netlist), boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks need the control rule off. Glitches and crossings are
    # then not looked at here, and the sign-off crossing check covers them.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        f"hints: {quoted(inside(hints) for hints in args.hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    with open(args.out, "w") as job:
        job.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
