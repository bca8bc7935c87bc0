#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : scan chain table of a netlist
# -----------------------------------------------------------------------------
"""Trace every scan chain of a netlist and print its length and its first and
last registers, in the form of the integration notes."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan_shift import CheckError, add_netlist_arguments, traced_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    add_netlist_arguments(parser, "build/checks/scan_chains")
    options = parser.parse_args()

    try:
        _, chains, faults, left, scan_count = traced_chains(options)
    except (CheckError, OSError) as error:
        print(f"CHAINS FAIL {error}")
        return 1

    rule = "=====  ==========  ==================================================  =================================================="
    print(rule)
    print("Chain  Registers   First register (next to scan_in)                    Last register (drives scan_out)")
    print(rule)
    for chain, members in sorted(chains.items()):
        first, last = (name.lstrip("\\") for name in (members[0], members[-1]))
        print(f"{chain:<5}  {len(members):>9}   {first:<50}  {last}")
    print(rule)
    print()
    for fault in faults:
        print(f"fail {fault}")
    if left:
        print(f"fail {len(left)} scan registers on no chain")
    if faults or left:
        print("CHAINS FAIL")
        return 1
    print(f"CHAINS PASS {len(chains)} chains hold all {scan_count} scan registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
