#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_item.py : own check with a miss listed as pending
# ----------------------------------------------------------------------------
"""Run one of the project's own checks and let a failure through only where
every failing item is one that signoff/pending lists under the given key.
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", required=True)
    parser.add_argument("--items", nargs="+", required=True)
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
    print(f"OPEN {args.key}: {', '.join(sorted(items))} fails as listed in {args.pending}: {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
