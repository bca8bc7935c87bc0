#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_antenna_gds.py : antenna ratios of the merged GDS, diodes by metal level
# -----------------------------------------------------------------------------
"""Run the kit's antenna rule deck on the block's merged GDS with its diode
test made per metal level, and fail on any marker.

The kit's deck asks once, over the whole net, whether a diode is connected,
and then takes the diode rule at every metal level. A net whose driver is
joined only by a higher metal is unprotected while its lower metals are
etched, so the deck passes it on the lower levels. This check writes a copy
of the deck into the work folder in which a net's ratio at each level counts
as protected only where a diode of more than 0.16 um2 is joined by the
metals up to that level. The copy is made at run time and not kept in the
repository.

The layout's own antenna check reads the SRAMs' abstract; this one reads the
SRAMs' full layouts in the merged GDS, and is therefore a second view of the
same rule, not a replacement.

With --control the check first runs the deck on three small layouts that it
draws, a gate on a Metal2 plate of 1,000 um2: without a diode it must give
markers on every level from Metal2 up, with a diode joined on Metal1 none,
and with a diode joined only through Metal3 the same markers as without,
where the kit's own deck gives none.
"""

import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

# Each edit of the kit's deck: pattern, replacement, expected count.
EDITS = (
    # No whole-net diode flag: the flag would take the diode rule everywhere.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each cumulative ratio sees the diodes joined up to its own level ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and is zero where one of more than 0.16 um2 is joined.
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
)

# Diode rules of the levels from Metal2 up, each of which a gate on a
# Metal2 plate without a diode breaks.
UPPER = {"Ant.b_Metal2", "Ant.b_Metal3", "Ant.b_Metal4", "Ant.b_Metal5", "Ant.b_TopMetal1", "Ant.b_TopMetal2"}

# Rules that a run must report, diodes or not: every level.
REQUIRED = ("Ant.a", "Ant.b_Metal1", *sorted(UPPER))

# Drawn layouts, their diode and the rules that must mark them.
CONTROLS = (
    ("control_bare", None, UPPER),
    ("control_low_diode", "low", set()),
    # The ratios add up over the levels, so a diode joined after Metal2
    # protects nothing that Metal2 collected.
    ("control_high_diode", "high", UPPER),
)


def deck_layers(kit_deck):
    """(layer, datatype) of each drawing layer that the kit's deck reads, by its name."""
    found = re.findall(r"(?m)^\s*(\w+)_drw = get_polygons\((\d+), (\d+)\)", Path(kit_deck).read_text())
    return {name: (int(layer), int(datatype)) for name, layer, datatype in found}


def write_deck(kit_deck, out):
    """The kit's deck with the edits above; each must match exactly as often as expected."""
    text = Path(kit_deck).read_text()
    for pattern, replacement, count in EDITS:
        text, found = re.subn(pattern, replacement, text)
        if found != count:
            raise RuntimeError(f"{kit_deck}: '{pattern}' matched {found} times, expected {count}")
    # The copy lives elsewhere, so its rule values are read from the kit's folder.
    text, found = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{Path(kit_deck).resolve().parent}'", text)
    if found != 1:
        raise RuntimeError(f"{kit_deck}: script_dir set {found} times, expected 1")
    Path(out).write_text(text)


def run_deck(deck, gds, top, report, threads, log):
    # The deck writes its report and log relative to another folder: give it whole paths.
    deck, gds, report, log = (Path(p).resolve() for p in (deck, gds, report, log))
    cmd = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
           "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}"]
    with open(f"{log}.out", "w") as out:
        rc = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT).returncode
    if rc != 0:
        raise RuntimeError(f"klayout stopped with {rc} on {gds}: see {log}.out")


def read_report(report):
    """Markers by rule, with every rule of the report listed."""
    path = Path(report)
    if not path.is_file():
        raise RuntimeError(f"{report}: no report written")
    root = ET.parse(path).getroot()
    counts = {}
    for cat in root.iter("category"):
        name = cat.findtext("name")
        if name:
            counts[name.strip()] = 0
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in counts:
            raise RuntimeError(f"{report}: marker of unknown rule '{name}'")
        counts[name] += 1
    missing = [name for name in REQUIRED if name not in counts]
    if missing:
        raise RuntimeError(f"{report}: rules missing: {', '.join(missing)}")
    return counts


def draw_control(path, diode, layers):
    """A 0.13 um2 gate joined through Metal1 to a Metal2 plate of 1,000 um2,
    with no diode, a diode on Metal1 ('low') or one joined through Metal3 ('high').
    The shapes go on the layers that the kit's deck reads (deck_layers)."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("control")
    um = lambda x0, y0, x1, y1: db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))
    shapes = {
        "activ": [um(0, 0, 2, 1)],
        "gatpoly": [um(0.935, -0.5, 1.065, 2.6)],       # across it, 0.13 um wide
        "cont": [um(0.92, 2.3, 1.08, 2.46)],            # on the poly over field
        "metal1": [um(0.8, 2.2, 1.2, 3.2)],
        "via1": [um(0.905, 2.9, 1.095, 3.09)],
        "metal2": [um(0, 2.8, 10, 102.8)],              # the plate, 10 x 100 um
    }
    if diode == "low":
        shapes["activ"].append(um(3, 2.2, 4, 3.2))        # a 1 um2 n diffusion ...
        shapes["cont"].append(um(3.42, 2.62, 3.58, 2.78))  # ... contacted ...
        shapes["metal1"].append(um(1.2, 2.2, 4, 3.2))     # ... and joined on Metal1
    elif diode == "high":
        shapes["activ"].append(um(12, 2.2, 13, 3.2))      # the diffusion beside the plate ...
        shapes["cont"].append(um(12.42, 2.62, 12.58, 2.78))
        shapes["metal1"].append(um(12, 2.2, 13, 3.2))
        shapes["via1"].append(um(12.4, 2.6, 12.59, 2.79))
        shapes["metal2"].append(um(12, 2.2, 13, 4.0))     # ... up to a Metal2 island ...
        shapes["via2"] = [um(12.4, 3.5, 12.59, 3.69), um(6.4, 3.5, 6.59, 3.69)]
        shapes["metal3"] = [um(6, 3.0, 13, 4.0)]          # ... and over Metal3 to the plate
    missing = sorted(name for name in shapes if name not in layers)
    if missing:
        raise RuntimeError(f"the kit's deck has no drawing layer for {', '.join(missing)}")
    for name, boxes in shapes.items():
        index = layout.layer(*layers[name])
        for box in boxes:
            top.shapes(index).insert(box)
    layout.write(str(path))


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    ap.add_argument("--gds", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
    ap.add_argument("--work", required=True)
    ap.add_argument("--threads", type=int, default=8)
    ap.add_argument("--control", action="store_true", help="first prove the deck on the three drawn layouts of CONTROLS")
    args = ap.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "antenna_by_level.drc"
    try:
        write_deck(args.kit_deck, deck)
        if args.control:
            # All three are drawn before the first run, so a missing layer stops the check at once.
            layers = deck_layers(args.kit_deck)
            for name, diode, _ in CONTROLS:
                draw_control(work / f"{name}.gds", diode, layers)
            for name, _, expected in CONTROLS:
                gds = work / f"{name}.gds"
                report = work / f"{name}.lyrdb"
                report.unlink(missing_ok=True)
                run_deck(deck, gds, "control", report, 1, work / f"{name}.log")
                marked = {rule for rule, n in read_report(report).items() if n}
                print(f"control {name}: markers on {', '.join(sorted(marked)) or 'no rule'}")
                if marked != expected:
                    print(f"FAIL: the control {name} gave markers on {sorted(marked)}, expected {sorted(expected)}")
                    return 1
        report = work / f"{args.top}.lyrdb"
        report.unlink(missing_ok=True)
        run_deck(deck, args.gds, args.top, report, args.threads, work / f"{args.top}.log")
        counts = read_report(report)
    except (RuntimeError, ET.ParseError, OSError) as err:
        print(f"FAIL: {err}")
        return 1
    failed = {name: n for name, n in counts.items() if n}
    for name, n in sorted(failed.items()):
        print(f"  {name}: {n} markers")
    if failed:
        print(f"FAIL: {sum(failed.values())} antenna markers in {len(failed)} of {len(counts)} rules on {args.gds}")
        return 1
    print(f"PASS: 0 antenna markers in {len(counts)} rules on {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
