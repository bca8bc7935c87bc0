#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_item.py : own check with a miss listed as pending
# ----------------------------------------------------------------------------
"""Run one of the project's own checks and let a failure through only where
every failing item is one that signoff/pending lists under the given key, and
its figure lies on the listed side of the bound and near the listed figure.
A listed key whose check passes fails, so that its row is removed."""

import argparse
import re
import subprocess
import sys

# Verdict lines of the checks that this runs, and the items each one names.
# Only the last line of a check's output is read, so a failure printed before
# a crash is not taken for the verdict.
VERDICTS = [
    (re.compile(r"^floorplan check FAILED: (.+)$"), lambda match: set(match.group(1).split())),
    (re.compile(r"^UTILIZATION FAIL cells and macros fill "), lambda match: {"utilization"}),
]

# The figure of a failing item, from its verdict line or its own FAIL line
FIGURE = re.compile(r"^(?:UTILIZATION FAIL|FAIL +(\S+)) +cells and macros fill (\d+\.\d)% of the core")


def pending_reason(path, key):
    """Reason of the row under key, or None where the key is not listed."""
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


def failing_items(output):
    """Items of the verdict on the output's last line, or an empty set."""
    lines = output.strip().splitlines()
    for pattern, items in VERDICTS:
        match = pattern.match(lines[-1]) if lines else None
        if match:
            return items(match)
    return set()


def item_figure(output, item):
    """Figure that the output gives for the failing item, or None."""
    figures = []
    for line in output.strip().splitlines():
        match = FIGURE.match(line)
        if match and match.group(1) in (None, item):
            figures.append(float(match.group(2)))
    return figures[-1] if len(figures) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", required=True)
    parser.add_argument("--items", nargs="+", required=True)
    parser.add_argument("--figure", type=float, required=True, help="listed figure, in percent")
    parser.add_argument("--below", type=float, required=True, help="bound that the listed figure is under")
    parser.add_argument("--within", type=float, required=True, help="distance allowed from the listed figure")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no check command given")

    reason = pending_reason(args.pending, args.key)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)

    if result.returncode == 0:
        if reason is not None:
            print(f"OPEN ITEM FAIL {args.key} is listed in {args.pending}, but its check passes: remove the row")
            return 1
        return 0

    items = failing_items(result.stdout)
    if reason is None:
        return result.returncode
    if not items:
        print("OPEN ITEM FAIL the check failed without a verdict that could be read")
        return 1
    others = sorted(items - set(args.items))
    if others:
        print(f"OPEN ITEM FAIL {', '.join(others)} failed, which {args.key} does not list")
        return 1
    if f"{args.figure:.1f}%" not in reason:
        print(f"OPEN ITEM FAIL the row {args.key} does not give the listed figure {args.figure:.1f}%")
        return 1
    for item in sorted(items):
        figure = item_figure(result.stdout, item)
        if figure is None:
            print(f"OPEN ITEM FAIL no single figure of {item} could be read")
            return 1
        if not (figure < args.below and abs(figure - args.figure) <= args.within + 1e-9):
            print(f"OPEN ITEM FAIL {item} reads {figure:.1f}%, where {args.key} lists {args.figure:.1f}% "
                  f"under {args.below:.1f}%, within {args.within:.1f} points")
            return 1
    print(f"OPEN {args.key}: {', '.join(sorted(items))} fails as listed in {args.pending}: {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
