#!/usr/bin/env python3
"""Static IR drop of the slice and the top added up, rail by rail."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

DROP_TEXT = re.compile(r"^\s*(\d+(?:\.\d+)?) %")


class InputError(Exception):
    pass


def read_report(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if report.get("top") != level:
        raise InputError(f"{path}: a report of {report.get('top')!r}, expected {level}")
    return report


def read_share(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise InputError(f"{path}: no [limits] ir_drop_pct")
    return float(share)


def rail_drops(path, report):
    """Drop in percent of each supply net, from the items drop/NET of the ir check."""
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise InputError(f"{path}: no ir check")
    if ir.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the ir check ended as {ir.get('status')!r}")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: {name} not understood: {item.get('text')!r}")
        drops[name.removeprefix("drop/")] = float(match.group(1))
    if not drops:
        raise InputError(f"{path}: the ir check lists no drop/NET item")

    # The figure is the worst rail, so it must agree with the items.
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise InputError(f"{path}: no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 0.001:
        raise InputError(f"{path}: ir_drop_pct {figure:.4f} is not the worst rail, {max(drops.values()):.4f}")
    return drops


def older_inputs(path, report, root):
    """Built files that the run read and that have been rebuilt since."""
    older = []
    for name, digest in sorted(report.get("inputs", {}).items()):
        built = Path(root) / name
        if name.startswith("build/") and built.exists():
            if hashlib.sha256(built.read_bytes()).hexdigest() != digest:
                older.append(f"{path} read an older {name}")
    return older


def differing_inputs(first_path, first, second_path, second):
    """Files that both runs read must be equal, or the drops belong to different layouts."""
    ours = first.get("inputs", {})
    theirs = second.get("inputs", {})
    shared = sorted(set(ours) & set(theirs))
    if not shared:
        print(f"note: {first_path} and {second_path} read no file in common, so their layouts are not compared")
    return [f"{name} differs between {first_path} and {second_path}" for name in shared if ours[name] != theirs[name]]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's run")
    parser.add_argument("--slice", required=True, action="append", dest="slices",
                        help="report.json of a slice run, once for each workload")
    parser.add_argument("--top-limits", required=True, help="limits file with the top's share")
    parser.add_argument("--slice-limits", required=True, help="limits file with the slice's share")
    parser.add_argument("--root", default=".", help="project folder that the runs' inputs are named from")
    args = parser.parse_args(argv)

    failures = []
    try:
        top_share = read_share(args.top_limits)
        slice_share = read_share(args.slice_limits)
        top_report = read_report(args.top, "qau_top")
        top = rail_drops(args.top, top_report)
        failures += older_inputs(args.top, top_report, args.root)
        slices = []
        for path in args.slices:
            report = read_report(path, "qau_slice")
            slices.append((path, rail_drops(path, report)))
            failures += older_inputs(path, report, args.root)
            failures += differing_inputs(path, report, args.top, top_report)
            if len(slices) > 1:
                failures += differing_inputs(path, report, args.slices[0], first_report)
            else:
                first_report = report
    except InputError as error:
        print(f"FAIL {error}")
        print("IR SUM FAIL")
        return 1

    # The two shares make up the whole budget of a rail.
    total_limit = slice_share + top_share
    print(f"{'rail':6} {'slice run':48} {'slice %':>8} {'top %':>8} {'sum %':>8}")
    totals = []
    for path, drops in slices:
        for rail in sorted(set(drops) | set(top)):
            if rail not in drops or rail not in top:
                failures.append(f"{rail}: no drop in {args.top if rail not in top else path}")
                continue
            total = drops[rail] + top[rail]
            totals.append(total)
            print(f"{rail:6} {path:48} {drops[rail]:8.3f} {top[rail]:8.3f} {total:8.3f}")
            if drops[rail] > slice_share:
                failures.append(f"{rail}: slice drop {drops[rail]:.3f}% over its share of {slice_share}% in {path}")
            if total > total_limit:
                failures.append(f"{rail}: slice and top {total:.3f}% over {total_limit}% with {path}")
    for rail, drop in sorted(top.items()):
        if drop > top_share:
            failures.append(f"{rail}: top drop {drop:.3f}% over its share of {top_share}%")

    if totals:
        print(f"FIGURE ir_sum_pct {max(totals):.4f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("IR SUM FAIL" if failures else "IR SUM PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
