#!/usr/bin/env python3
"""Routed slack and router markers of a level, against signoff/pending."""

import argparse
import re
import sys

SLACK = re.compile(r"^extracted (slow|fast) (setup|hold) (-?[0-9.]+)\s*$")
MARKERS = re.compile(r"Number of violations = ([0-9]+)\.")


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def read_log(path):
    slacks = {}
    markers = None
    with open(path) as handle:
        for line in handle:
            found = SLACK.match(line.strip())
            if found:
                corner, check, value = found.groups()
                slacks[(corner, check)] = float(value)
            found = MARKERS.search(line)
            if found:
                markers = int(found.group(1))
    return slacks, markers


def main():
    # pending keys have no colon: LEVEL.flow.setup, LEVEL.flow.hold, LEVEL.flow.drc
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    try:
        slacks, markers = read_log(args.log)
    except OSError as error:
        print(f"flow gate: cannot read {args.log}: {error.strerror}")
        print("FLOW GATE FAIL")
        return 1
    failures = []

    # every corner and check must be there, or the stage did not finish
    for corner, check in [("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")]:
        if (corner, check) not in slacks:
            failures.append(f"no extracted {corner} {check} slack in {args.log}")
    if markers is None:
        failures.append(f"no router marker count in {args.log}")

    worst_setup = min((v for (c, k), v in slacks.items() if k == "setup"), default=None)
    worst_hold = min((v for (c, k), v in slacks.items() if k == "hold"), default=None)
    items = [("setup", worst_setup, "ps"), ("hold", worst_hold, "ps"), ("drc", markers, "markers")]
    for name, value, unit in items:
        if value is None:
            continue
        bad = value < 0 if name != "drc" else value > 0
        key = f"{args.level}.flow.{name}"
        state = "ok"
        if bad:
            state = "pending" if key in pending else "FAIL"
            if state == "FAIL":
                failures.append(f"{key} {value} {unit} is not listed in {args.pending}")
        elif key in pending:
            # A row that covers nothing must go, as the sign-off command asks of its own rows.
            state = "FAIL"
            failures.append(f"{key} {value} {unit} is met, so its row in {args.pending} must be removed")
        print(f"FIGURE {key} {value} {unit} {state}")

    for failure in failures:
        print(f"flow gate: {failure}")
    print("FLOW GATE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
