#!/usr/bin/env python3
"""Committed testbench vectors against a fresh run of their generators."""

import argparse
import filecmp
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# generated files in tests/cases, by the generator that writes them
GENERATORS = (
    (("model/vectors.py",), ("slice_*.stim", "slice_*.expect")),
    (("tests/gen_top_cases.py",), ("top_*.stim", "top_*.expect", "top_*.sums")),
)


def generated_names(folder):
    names = set()
    for _, patterns in GENERATORS:
        for pattern in patterns:
            names.update(path.name for path in Path(folder).glob(pattern))
    return names


def compare(committed, generated):
    """Lines naming each file that is missing, left over or different."""
    committed_names = generated_names(committed)
    generated_names_ = generated_names(generated)
    problems = []
    if not generated_names_:
        problems.append(f"the generators wrote no vectors into {generated}")
    for name in sorted(generated_names_ - committed_names):
        problems.append(f"{name}: generated, not committed")
    for name in sorted(committed_names - generated_names_):
        problems.append(f"{name}: committed, not generated")
    for name in sorted(committed_names & generated_names_):
        if not filecmp.cmp(Path(committed) / name, Path(generated) / name, shallow=False):
            problems.append(f"{name}: differs from the generator's output")
    return problems


def generate(out):
    for script, _ in GENERATORS:
        command = [sys.executable, str(REPO / script[0]), "--out", str(out)]
        result = subprocess.run(command, cwd=REPO, capture_output=True, text=True)
        if result.returncode != 0:
            return f"{script[0]} exited with {result.returncode}: {result.stderr.strip()[-400:]}"
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(REPO / "tests" / "cases"), help="committed vectors")
    parser.add_argument("--generated", help="compare with this folder instead of running the generators")
    args = parser.parse_args(argv)

    with tempfile.TemporaryDirectory() as scratch:
        generated = args.generated
        if generated is None:
            generated = scratch
            failure = generate(generated)
            if failure:
                print(failure)
                print("VECTORS FAIL")
                return 1
        problems = compare(args.cases, generated)
        count = len(generated_names(generated))
    for line in problems:
        print(line)
    if problems:
        print(f"VECTORS FAIL: {len(problems)} files missing, left over or different")
        return 1
    print(f"{count} vector files equal their generators' output")
    print("VECTORS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
