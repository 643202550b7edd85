#!/usr/bin/env python3
"""Write the supply feed points of both levels for the static IR runs.

The top is fed where the SoC's M8 straps cross its M7 straps, every 30 um
along each strap. A slice is fed where the top's M7 straps cross its M6
straps, which are its supply pins. Both come from the final DEFs:

    python3 signoff/feed_points.py build/qau_top/final.def build/qau_slice/final.def
"""

import argparse
import re
import sys

FEED_PITCH_UM = 30.0
NETS = ("VDD", "VSS")
STRIPE = re.compile(r"(?:NEW|\+ ROUTED) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS", start)
    stripes = {net: [] for net in NETS}
    net = None
    for line in text[start:end].splitlines():
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found.group(1)
        found = STRIPE.search(line)
        if found and net in stripes:
            layer, _, x0, y0, x1, y1 = found.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            box = [int(value) / units for value in (x0, y0, x1, y1)]
            stripes[net].append((layer, *box))
    for net in NETS:
        if not stripes[net]:
            raise SystemExit(f"feed_points: no stripes of {net} in {path}")
    return text, units, stripes


def slice_origin(text, units):
    found = re.search(r"^\s*- \S+ qau_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;", text, re.M)
    if not found:
        raise SystemExit("feed_points: no slice placed in R0 in the top's DEF")
    return int(found.group(1)) / units, int(found.group(2)) / units


def top_points(stripes):
    points = {}
    for net in NETS:
        points[net] = []
        for layer, x0, y0, x1, y1 in stripes[net]:
            if layer != "M7" or x0 != x1:
                continue
            y = y0 + FEED_PITCH_UM / 2
            while y < y1:
                points[net].append(("M7", x0, round(y, 3)))
                y += FEED_PITCH_UM
    return points


def slice_points(top_stripes, slice_stripes, origin):
    points = {}
    for net in NETS:
        columns = sorted(x0 - origin[0] for layer, x0, y0, x1, y1 in top_stripes[net]
                         if layer == "M7" and x0 == x1)
        points[net] = []
        for layer, x0, y0, x1, y1 in slice_stripes[net]:
            if layer != "M6" or y0 != y1:
                continue
            for x in columns:
                if x0 <= x <= x1:
                    points[net].append(("M6", round(x, 3), y0))
    return points


def write_toml(path, heading, points):
    with open(path, "w") as handle:
        handle.write(heading)
        handle.write("# Written by signoff/feed_points.py from the final DEFs; do not edit.\n")
        handle.write("[power.sources]\n")
        for net in NETS:
            if not points[net]:
                raise SystemExit(f"feed_points: no feed point of {net} for {path}")
            rows = ",\n".join(f'  ["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
            handle.write(f"{net} = [\n{rows},\n]\n")
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("slice_def")
    parser.add_argument("--top-out", default="signoff/qau_top_feed.toml")
    parser.add_argument("--slice-out", default="signoff/qau_slice_feed.toml")
    args = parser.parse_args()

    top_text, top_units, top_stripes = read_def(args.top_def)
    _, _, slice_stripes = read_def(args.slice_def)
    origin = slice_origin(top_text, top_units)

    top = top_points(top_stripes)
    write_toml(args.top_out, "# Feed points of the top, where the SoC's M8 straps cross its M7 straps\n", top)
    slices = slice_points(top_stripes, slice_stripes, origin)
    write_toml(args.slice_out, "# Feed points of the slice, where the top's M7 straps cross its M6 straps\n", slices)
    for name, points in (("top", top), ("slice", slices)):
        print(f"{name}: " + ", ".join(f"{net} {len(points[net])} points" for net in NETS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
