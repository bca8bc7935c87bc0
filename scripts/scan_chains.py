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
from check_scan_shift import KIT, SRAMS, CheckError, cell_models, read_netlist, trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+",
                        default=[str(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")])
    parser.add_argument("--macro-liberty", nargs="+",
                        default=[str(KIT / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in SRAMS])
    parser.add_argument("--work", default="build/checks/scan_chains")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        instances, assigns = read_netlist(options.netlist)
        used = {master for master, _ in instances.values()}
        _, directions = cell_models(work, options.liberty, options.macro_liberty, used)
        chains, faults, left, scan_count = trace_chains(instances, assigns, directions)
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
