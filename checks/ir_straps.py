#!/usr/bin/env python3
"""Static drop along the top's M7 straps, with each slice's current where it
leaves the top's grid.

Sign-off charges each hardened slice's power at one node at its centre, so
its top-level run reads the drop of that model. This check takes the current
that a slice's own IR run draws at each crossing of the top's M7 straps with
its M6 straps (its feed points), places it under every slice copy, and solves
the mesh of the top's M7 straps, fed at the top's feed points and joined at
each slice's M6 strap heights by those straps. The strip's own current is
spread evenly along the straps that cross the strip. The vias between M7 and
M6 are left out.
"""

import argparse
import csv
import json
import re
import sys
import tomllib

import numpy

NETS = ("VDD", "VSS")
SUPPLY_V = 0.7
# sheet resistances as sign-off takes them from the kit, and the slice's M6
# straps, 0.288 um wide, which join crossings on neighbouring M7 straps
M7_OHMS_PER_SQUARE = 0.401
M6_OHMS_PER_UM = 0.38 / 0.288
M6_LINK_MAX_UM = 12.0
MATCH_UM = 0.33
STRIPE = re.compile(r"(?:NEW|\+ ROUTED) M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)")


class InputError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")


def read_top_def(path):
    """M7 straps of each net as (x, y0, y1, width) and the slices' origins, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    slices = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"^\s*- \S+ qau_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;", text, re.M)]
    if not slices:
        raise InputError(f"{path}: no slice placed in R0")
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS", start)
    straps = {net: [] for net in NETS}
    net = None
    for line in text[start:end].splitlines():
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found.group(1)
        found = STRIPE.search(line)
        if found and net in straps:
            width, x0, y0, x1, y1 = found.groups()
            if x1 not in ("*", x0):
                continue
            straps[net].append((int(x0) / units, int(y0) / units, int(y1) / units, int(width) / units))
    for net in NETS:
        if not straps[net]:
            raise InputError(f"{path}: no M7 strap of {net}")
    return straps, slices


def crossing_currents(run, net, points):
    """Current in A that a slice run draws at each of its feed points."""
    path = f"{run}/ir/{net}.current.csv"
    nodes = {}
    try:
        with open(path) as handle:
            rows = csv.reader(handle)
            next(rows)
            for row in rows:
                if len(row) != 7:
                    raise InputError(f"{path}: line not understood: {row}")
                layer0, x0, y0, layer1, x1, y1, current = row
                for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
                    if layer == "M6":
                        key = (float(x), float(y))
                        nodes[key] = nodes.get(key, 0.0) + abs(float(current))
    except (OSError, ValueError, StopIteration) as error:
        raise InputError(f"{path}: {error}")
    by_row = {}
    for (x, y), current in nodes.items():
        by_row.setdefault(round(y, 3), []).append((x, current))
    currents = []
    for _, x, y in points:
        row = by_row.get(round(y, 3), [])
        near = [current for node_x, current in row if abs(node_x - x) <= MATCH_UM]
        if not near:
            raise InputError(f"{path}: no M6 node at the feed point ({x}, {y})")
        currents.append((x, y, max(near)))
    return currents


def mesh_drop(straps, feeds, loads):
    """Worst drop in V over the top's M7 straps of one rail, joined by the
    slices' M6 straps, with the feed points held at the supply.

    straps: [(x, y0, y1, width)]; feeds: {x: [y]}; loads: [(x, y, A)] on the
    straps; the M6 links join loads of one height on neighbouring straps."""
    nodes = {}
    heights = {}
    for x, y0, y1, width in straps:
        points = {y for y in feeds.get(x, []) if y0 <= y <= y1}
        points.update(y for load_x, y, _ in loads if load_x == x)
        heights[x] = sorted(points)
        for y in heights[x]:
            nodes[(x, y)] = len(nodes)
    size = len(nodes)
    conductance = numpy.zeros((size, size))
    current = numpy.zeros(size)

    def link(a, b, ohms):
        i, j = nodes[a], nodes[b]
        conductance[i, i] += 1 / ohms
        conductance[j, j] += 1 / ohms
        conductance[i, j] -= 1 / ohms
        conductance[j, i] -= 1 / ohms

    for x, y0, y1, width in straps:
        for lower, upper in zip(heights[x], heights[x][1:]):
            link((x, lower), (x, upper), (upper - lower) * M7_OHMS_PER_SQUARE / width)
    rows = {}
    for x, y, amps in loads:
        current[nodes[(x, y)]] += amps
        rows.setdefault(y, set()).add(x)
    for y, columns in rows.items():
        columns = sorted(columns)
        for west, east in zip(columns, columns[1:]):
            if east - west <= M6_LINK_MAX_UM:
                link((west, y), (east, y), (east - west) * M6_OHMS_PER_UM)

    fed = sorted({nodes[(x, y)] for x, ys in feeds.items() for y in ys if (x, y) in nodes})
    if not fed:
        raise InputError("no feed point lies on a strap")
    free = numpy.setdiff1d(numpy.arange(size), fed)
    drops = numpy.zeros(size)
    drops[free] = numpy.linalg.solve(conductance[numpy.ix_(free, free)], current[free])
    return float(drops.max())


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-feed", required=True, help="feed points of the top (TOML)")
    parser.add_argument("--slice-feed", required=True, help="feed points of the slice (TOML)")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run, for the strip's power")
    parser.add_argument("--slice-power-run", required=True, help="the slice run whose power the top's run counts")
    parser.add_argument("--slice", required=True, action="append", dest="slices",
                        help="a slice run with its ir/ folder, once for each workload")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--slice-limits", required=True)
    args = parser.parse_args(argv)

    failures = []
    try:
        top_share = read_toml(args.top_limits).get("limits", {}).get("ir_drop_pct")
        slice_share = read_toml(args.slice_limits).get("limits", {}).get("ir_drop_pct")
        if not isinstance(top_share, (int, float)) or not isinstance(slice_share, (int, float)):
            raise InputError("no [limits] ir_drop_pct in the limits files")
        straps, origins = read_top_def(args.top_def)
        top_feed = read_toml(args.top_feed).get("power", {}).get("sources", {})
        slice_feed = read_toml(args.slice_feed).get("power", {}).get("sources", {})
        try:
            top_report = json.load(open(f"{args.top_run}/report.json"))
        except (OSError, ValueError) as error:
            raise InputError(f"{args.top_run}/report.json: {error}")
        top_power = top_report.get("figures", {}).get("power_mw")
        if not isinstance(top_power, (int, float)):
            raise InputError(f"{args.top_run}/report.json: no power_mw")
        try:
            counted = json.load(open(f"{args.slice_power_run}/report.json"))["figures"]["power_mw"]
        except (OSError, ValueError, KeyError) as error:
            raise InputError(f"{args.slice_power_run}/report.json: {error}")
        # the top's power counts each slice at its own main run's power
        strip_amps = (top_power - len(origins) * counted) / 1e3 / SUPPLY_V
        if strip_amps < 0:
            raise InputError(f"the top's {top_power} mW is less than its slices' {len(origins)} x {counted} mW")
        print(f"{'rail':5} {'slice run':40} {'straps %':>9} {'slice %':>8} {'sum %':>7}")
        for run in args.slices:
            try:
                report = json.load(open(f"{run}/report.json"))
            except (OSError, ValueError) as error:
                raise InputError(f"{run}/report.json: {error}")
            slice_drops = {}
            for item in report.get("checks", {}).get("ir", {}).get("items", []):
                found = re.match(r"drop/(\S+)", item.get("name", ""))
                value = re.match(r"\s*(\d+(?:\.\d+)?) %", item.get("text", ""))
                if found and value:
                    slice_drops[found.group(1)] = float(value.group(1))
            for net in NETS:
                if net not in slice_drops:
                    raise InputError(f"{run}: no drop/{net} in its ir check")
                if net not in top_feed or net not in slice_feed:
                    raise InputError(f"no feed points of {net}")
                crossings = crossing_currents(run, net, slice_feed[net])
                # A feed point between two mesh nodes can count current that
                # only passes a node, so the currents are scaled to the run's
                # power, keeping their spread.
                slice_power = report.get("figures", {}).get("power_mw")
                if not isinstance(slice_power, (int, float)):
                    raise InputError(f"{run}/report.json: no power_mw")
                drawn = sum(amps for _, _, amps in crossings)
                slice_amps = slice_power / 1e3 / SUPPLY_V
                crossings = [(x, y, amps * slice_amps / drawn) for x, y, amps in crossings]
                # the strip's current goes to the straps that cross the whole strip
                strip_top = min(y for _, y in origins)
                strip_bottom = min(y0 for _, y0, _, _ in straps[net])
                strip_straps = [strap for strap in straps[net] if strap[1] <= strip_bottom + 1.0]
                loads = []
                feeds = {}
                for strap in straps[net]:
                    x, y0, y1, width = strap
                    feeds[x] = [point[2] for point in top_feed[net] if abs(point[1] - x) <= MATCH_UM]
                    if not feeds[x]:
                        raise InputError(f"no feed point on the {net} strap at x {x}")
                    for origin_x, origin_y in origins:
                        for cx, cy, amps in crossings:
                            if abs(origin_x + cx - x) <= MATCH_UM:
                                loads.append((x, round(origin_y + cy, 3), amps))
                    if strap in strip_straps:
                        steps = 20
                        for step in range(steps):
                            y = round(y0 + (strip_top - y0) * (step + 0.5) / steps, 3)
                            loads.append((x, y, strip_amps / len(strip_straps) / steps))
                worst = mesh_drop(straps[net], feeds, loads)
                strap_pct = worst / SUPPLY_V * 100
                total = strap_pct + slice_drops[net]
                print(f"{net:5} {run:40} {strap_pct:9.3f} {slice_drops[net]:8.3f} {total:7.3f}"
                      f"   ({slice_amps * 1e3:.1f} mA a slice, {drawn * 1e3:.1f} mA read at its crossings)")
                if strap_pct > top_share:
                    failures.append(f"{net}: {strap_pct:.3f}% along the straps, over the top's {top_share}%, with {run}")
                if total > top_share + slice_share:
                    failures.append(f"{net}: {total:.3f}% in all, over {top_share + slice_share}%, with {run}")
                print(f"FIGURE ir_straps_{net}_pct {strap_pct:.4f}")
    except InputError as error:
        print(f"FAIL {error}")
        print("IR STRAPS FAIL")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    print("IR STRAPS FAIL" if failures else "IR STRAPS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
