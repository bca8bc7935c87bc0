#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_table.py : power and IR drop tables from a sign-off run
# -----------------------------------------------------------------------------
"""Print the power and static IR drop of a sign-off run with the power and ir
groups, in the form of the integration notes."""

import argparse
import json
import re
import sys
from pathlib import Path

POWER_ROWS = (
    ("Internal", "internal_power_mw"),
    ("Switching", "switching_power_mw"),
    ("Leakage", "leakage_power_mw"),
    ("Total", "power_mw"),
)
GROUP_ROWS = (
    ("Clock network", "clock_power_mw"),
    ("Registers", "sequential_power_mw"),
    ("Logic", "combinational_power_mw"),
    ("SRAM macros", "macro_power_mw"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="the specification's static IR drop per rail")
    options = parser.parse_args()

    try:
        report = json.loads(Path(options.report).read_text())
        figures = report["figures"]
        checks = report["checks"]
        total = checks["power"]["items"]
        drops = {item["name"].split("/", 1)[1]: item["text"] for item in checks["ir"]["items"]}
        for _, key in POWER_ROWS + GROUP_ROWS:
            float(figures[key])
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"POWER FAIL {options.report}: cannot read ({error})")
        return 1
    if checks["power"]["status"] != "pass" or checks["ir"]["status"] != "pass":
        print("POWER FAIL the run's power or ir group did not pass")
        return 1

    condition = next((item["text"] for item in total if item["name"] == "total"), "")
    layout = ", ".join(f"{path} {digest[:12]}" for path, digest in report["inputs"].items() if path.endswith(".def"))
    print(f"Run {options.report}: {condition}; layout {layout}")
    print()
    rule = "===================  ==========="
    print(rule)
    print("Component            Power (mW)")
    print(rule)
    for name, key in POWER_ROWS:
        print(f"{name:<19}  {figures[key]:>11.2f}")
    print(rule)
    print()
    print(rule)
    print("Group                Power (mW)")
    print(rule)
    for name, key in GROUP_ROWS:
        print(f"{name:<19}  {figures[key]:>11.2f}")
    print(rule)
    print()

    rule = "=====  =========  =========  ========================"
    print(rule)
    print("Rail   Drop (mV)  Drop (%)   Left to the chip (%)")
    print(rule)
    for rail, text in sorted(drops.items()):
        found = re.match(r"([\d.]+) % .*?, ([\d.]+) mV", text)
        if not found:
            print(f"POWER FAIL cannot read the drop of {rail}: {text}")
            return 1
        percent, millivolts = float(found.group(1)), float(found.group(2))
        print(f"{rail:<5}  {millivolts:>9.3f}  {percent:>8.3f}   {options.limit_pct - percent:>8.3f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
