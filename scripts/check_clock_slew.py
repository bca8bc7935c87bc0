#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock_slew.py : clock network transition at every corner
# ----------------------------------------------------------------------------
"""Time sign-off's layout and parasitics in each mode and corner, and hold the
transition at every pin of the clock network to the limit on clock nets."""

import argparse
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TIMER = "openroad"


class CheckError(Exception):
    pass


# ============================================================================
# Timer session
# ============================================================================

SESSION = """\
foreach lib {{{libraries}}} {{
  read_liberty $lib
}}
read_db {{{odb}}}
read_spef {{{spef}}}

set ::env(SIGNOFF_CORNER) {corner}
set ::env(SIGNOFF_ROLE)   {role}
set ::env(SIGNOFF_MODE)   {mode}
set ::clock_tree_built 1
read_sdc {{{sdc}}}

set pins [get_pins -hierarchical *]
foreach pin $pins {{
  if {{[sta::is_clock $pin]}} {{
    puts [format "CLOCKPIN %s %.6f" [get_full_name $pin] [get_property $pin slew_max]]
  }}
}}
puts "CLOCKPINS DONE"
"""


def time_corner(job):
    """Slew of every clock network pin of one mode and corner, as {pin: ns}."""
    mode, sdc, corner, role, libraries, odb, spef = job
    if not spef.is_file():
        raise CheckError(f"{mode}/{corner}: no parasitics at {spef}")
    script = SESSION.format(libraries=" ".join(str(lib) for lib in libraries), odb=odb, spef=spef,
                            corner=corner, role=role, mode=mode, sdc=Path(sdc).resolve())
    with tempfile.TemporaryDirectory() as work:
        path = Path(work) / "clock_slew.tcl"
        path.write_text(script)
        result = subprocess.run([TIMER, "-no_splash", "-no_init", "-threads", "1", "-exit", str(path)],
                                capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "CLOCKPINS DONE" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise CheckError(f"{mode}/{corner}: the timer stopped (exit {result.returncode})\n{tail}")

    slews = {}
    for line in lines:
        if not line.startswith("CLOCKPIN "):
            continue
        words = line.split()
        if len(words) != 3:
            raise CheckError(f"{mode}/{corner}: unparsed line: {line}")
        slews[words[1]] = float(words[2])
    if not slews:
        raise CheckError(f"{mode}/{corner}: no pin of the clock network found")
    return slews


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off's output folder of the level")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs="+", action="append", required=True,
                        metavar="NAME ROLE LIB", help="corner name, its role and its Liberty files")
    parser.add_argument("--limit", type=float, required=True, help="maximum transition on clock nets, ns")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    run = Path(args.run).resolve()
    odb = run / "layout" / "final.odb"
    jobs = []
    for corner in args.corner:
        if len(corner) < 3:
            parser.error("--corner takes a name, a role and at least one Liberty file")
        name, role, libraries = corner[0], corner[1], [Path(lib) for lib in corner[2:]]
        for mode, sdc in args.mode:
            jobs.append((mode, sdc, name, role, libraries, odb, run / "parasitics" / f"{name}.spef"))

    status = 0
    try:
        if not odb.is_file():
            raise CheckError(f"no layout at {odb}")
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = list(pool.map(time_corner, jobs))
    except CheckError as error:
        print(f"FAIL  clock slew: {error}")
        return 1

    for job, slews in zip(jobs, results):
        mode, corner = job[0], job[2]
        over = sorted(((slew, pin) for pin, slew in slews.items() if slew > args.limit), reverse=True)
        worst_slew, worst_pin = max((slew, pin) for pin, slew in slews.items())
        verdict = "FAIL" if over else "PASS"
        print(f"{verdict}  clock slew {mode}/{corner}: {len(over)} of {len(slews)} clock pins over;"
              f" worst {worst_pin} {worst_slew:.4f} ns (at most {args.limit})")
        for slew, pin in over:
            print(f"      {pin} {slew:.4f} ns")
        if over:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
