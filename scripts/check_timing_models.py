#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_timing_models.py : timing models against the block's own timing
# -----------------------------------------------------------------------------
"""Compare the figures of each corner's timing model with those of the block
timed on its final netlist and parasitics, and each mode's written
constraints with the committed ones, and fail on a difference beyond
tolerance, a port that one side lacks or a line that cannot be read."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# Tolerances in ns, as the least and most that a model figure may exceed the
# block's. The model's tables are read at the comparison's slew and load by
# interpolation, so its figures may stray by a few ps. Its clock-to-output
# arcs are derated at the top by the grade's cell derate alone, which also
# falls on the wires inside the block that the block derates less, so the
# late ones are longer by a share of the wire delay and are held only from
# below. The same arcs without derates on either side must agree.
TOLERANCE_NS = {
    "setup": (-0.005, 0.005),
    "hold": (-0.005, 0.005),
    "output_max": (-0.005, math.inf),
    "output_plain": (-0.005, 0.005),
    "output_min": (-0.005, 0.005),
    "tree_min": (-0.005, 0.005),
    "tree_max": (-0.005, 0.005),
}

NAMES = {
    "setup": "Input setup",
    "hold": "Input hold",
    "output_max": "Clock to output, late",
    "output_plain": "Late, without derates",
    "output_min": "Clock to output, early",
}
QUANTITIES = {f"{kind}_{edge}": f"{name}, {edge}" for kind, name in NAMES.items() for edge in ("rise", "fall")}
QUANTITIES.update({"tree_min": "Clock tree, minimum", "tree_max": "Clock tree, maximum"})


def tolerance(kind):
    return TOLERANCE_NS[kind.rsplit("_", 1)[0] if kind.endswith(("_rise", "_fall")) else kind]


# Arcs that the model has and the block's functional timing has not. The
# model leaves out exceptions given with -to, so the false path to the scan
# outputs does not reach it.
MODEL_ONLY = {f"output_{bound}_{edge}": ["scan_out*"] for bound in ("max", "plain", "min") for edge in ("rise", "fall")}

# Figures of the block session that are printed but not compared
BLOCK_ONLY_KINDS = {"tree_min_derated", "tree_max_derated"}

LINE = re.compile(r"^(\w+) (\S+) (\w+) (none|-?\d+\.\d+)$")


class ReadError(Exception):
    pass


def read_figures(path, session, corner):
    """{(kind, port): value or None} from one session's figure file."""
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"session {session} {corner}":
        raise ReadError(f"{path}: first line is not 'session {session} {corner}'")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        found = LINE.match(line)
        if not found:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        kind, port, _clock, value = found.groups()
        if kind not in QUANTITIES and kind not in BLOCK_ONLY_KINDS:
            raise ReadError(f"{path}:{number}: unknown figure '{kind}'")
        if (kind, port) in figures:
            raise ReadError(f"{path}:{number}: {kind} of {port} given twice")
        figures[(kind, port)] = None if value == "none" else float(value)
    if not any(kind.startswith("tree_") for kind, _ in figures):
        raise ReadError(f"{path}: no clock tree figures")
    return figures


SDC_LINE = re.compile(r"^(setup_slack|hold_slack) (-?\d+\.\d+)$")
SDC_TOLERANCE_NS = 0.001


def read_slacks(path, mode):
    """{'setup_slack': value, 'hold_slack': value} from one constraint session."""
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"session sdc {mode}":
        raise ReadError(f"{path}: first line is not 'session sdc {mode}'")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        found = SDC_LINE.match(line)
        if not found:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        slacks[found.group(1)] = float(found.group(2))
    if set(slacks) != {"setup_slack", "hold_slack"}:
        raise ReadError(f"{path}: setup or hold slack missing")
    return slacks


def model_only(kind, port):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in MODEL_ONLY.get(kind, []))


def compare(block, model):
    """Faults, and per quantity (arcs compared, largest difference, its port, model-only arcs)."""
    faults = []
    results = {kind: {"count": 0, "largest": 0.0, "port": "-", "model_only": 0} for kind in QUANTITIES}
    keys = {key for key in block if key[0] in QUANTITIES} | set(model)
    for kind, port in sorted(keys):
        if (kind, port) not in block:
            faults.append(f"{kind} of {port}: in the model only, the block session has no such port")
            continue
        if (kind, port) not in model:
            faults.append(f"{kind} of {port}: the model session has no such port")
            continue
        ours, theirs = block[(kind, port)], model[(kind, port)]
        if ours is None and theirs is None:
            continue
        if ours is None:
            if model_only(kind, port):
                results[kind]["model_only"] += 1
            else:
                faults.append(f"{kind} of {port}: arc in the model, no path in the block")
            continue
        if theirs is None:
            faults.append(f"{kind} of {port}: path in the block ({ours:.4f} ns), no arc in the model")
            continue
        difference = theirs - ours
        results[kind]["count"] += 1
        if abs(difference) > abs(results[kind]["largest"]) or results[kind]["port"] == "-":
            results[kind]["largest"] = difference
            results[kind]["port"] = port
        low, high = tolerance(kind)
        if not low <= difference <= high:
            faults.append(f"{kind} of {port}: model {theirs:.4f} ns, block {ours:.4f} ns, "
                          f"difference {difference:+.4f} ns outside {low:+.3f} to {high:+.3f} ns")
    return faults, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, help="folder of the block_CORNER.txt and model_CORNER.txt files")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="*", default=[], help="modes whose written constraints are compared")
    options = parser.parse_args()
    folder = Path(options.folder)

    faults = []
    tables = {}
    trees = {}
    for corner in options.corners:
        try:
            block = read_figures(folder / f"block_{corner}.txt", "block", corner)
            model = read_figures(folder / f"model_{corner}.txt", "model", corner)
        except ReadError as error:
            faults.append(str(error))
            continue
        corner_faults, tables[corner] = compare(block, model)
        faults += [f"{corner}: {fault}" for fault in corner_faults]
        trees[corner] = block

    # Comparison table, both edges of a port together
    print("Largest difference of the timing models from the block, model less block, in ns, "
          "at an input slew of 0.1 ns and a load of 20 fF.")
    print()
    kinds = list(TOLERANCE_NS)
    labels = {kind: NAMES.get(kind, QUANTITIES.get(kind)) for kind in kinds}
    rule = "======================  =====  ================  " + "  ".join("=" * 16 for _ in tables)
    print(rule)
    print((f"{'Quantity':<22}  {'Arcs':>5}  {'Tolerance (ns)':<16}  " + "  ".join(f"{corner:<16}" for corner in tables)).rstrip())
    print(rule)
    overall = (0.0, "-", "-", "-")
    for kind in kinds:
        cells = []
        count = 0
        for corner, table in tables.items():
            rows = [row for name, row in table.items() if name == kind or name.rsplit("_", 1)[0] == kind]
            count = sum(row["count"] for row in rows)
            worst = max(rows, key=lambda row: abs(row["largest"]))
            cells.append(f"{worst['largest']:+.4f}")
            if abs(worst["largest"]) > abs(overall[0]):
                overall = (worst["largest"], corner, labels[kind], worst["port"])
        low, high = TOLERANCE_NS[kind]
        bounds = f"{low:+.3f} or more" if high == math.inf else f"{low:+.3f} to {high:+.3f}"
        print((f"{labels[kind]:<22}  {count:>5}  {bounds:<16}  " + "  ".join(f"{cell:<16}" for cell in cells)).rstrip())
    print(rule)
    print()
    print(f"Largest difference {overall[0]:+.4f} ns: {overall[2].lower()} of {overall[3]} at {overall[1]}")
    skipped = sum(row["model_only"] for table in tables.values() for row in table.values())
    if skipped:
        print(f"{skipped} model arcs without a functional path in the block, all on scan_out, are not compared")
    print()

    # Insertion delay of the block, derated as the arcs are
    print("Clock insertion delay of the block, at the grade's derates and without them.")
    print()
    print("================  ========  ====================  ======  ====================  ======")
    print("Corner            Clock     Derated (ns)          Spread  Nominal (ns)          Spread")
    print("================  ========  ====================  ======  ====================  ======")
    for corner, block in trees.items():
        for clock in sorted({port for kind, port in block if kind == "tree_min"}):
            low, high = block.get(("tree_min_derated", clock)), block.get(("tree_max_derated", clock))
            nominal_low, nominal_high = block[("tree_min", clock)], block[("tree_max", clock)]
            if low is None or high is None:
                faults.append(f"{corner}: no derated clock tree figure of {clock}")
                continue
            print(f"{corner:<16}  {clock:<8}  {low:.3f} to {high:.3f}        {high - low:.3f}   "
                  f"{nominal_low:.3f} to {nominal_high:.3f}        {nominal_high - nominal_low:.3f}")
    print("================  ========  ====================  ======  ====================  ======")
    print()

    # Written constraints against the committed ones
    if options.modes:
        print("Worst slack of each mode's constraints, committed and as written, on the slow corner's SPEF.")
        print()
        rule = "=====  ==================  ==================  ==================  =================="
        print(rule)
        print("Mode   Setup, committed    Setup, written      Hold, committed     Hold, written")
        print(rule)
        for mode in options.modes:
            try:
                committed = read_slacks(folder / f"sdc_{mode}_committed.txt", mode)
                written = read_slacks(folder / f"sdc_{mode}_view.txt", mode)
            except ReadError as error:
                faults.append(str(error))
                continue
            for kind in ("setup_slack", "hold_slack"):
                if abs(written[kind] - committed[kind]) > SDC_TOLERANCE_NS:
                    faults.append(f"{mode}: {kind} {written[kind]:.4f} ns with the written constraints, "
                                  f"{committed[kind]:.4f} ns with the committed ones")
            print(f"{mode:<5}  {committed['setup_slack']:>+15.3f} ns  {written['setup_slack']:>+15.3f} ns  "
                  f"{committed['hold_slack']:>+15.3f} ns  {written['hold_slack']:>+15.3f} ns")
        print(rule)
        print()

    for fault in faults:
        print(f"fail {fault}")
    if faults:
        print(f"MODELS FAIL {len(faults)} faults in {len(options.corners)} corners")
        return 1
    print(f"MODELS PASS {len(options.corners)} corners and {len(options.modes)} modes within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
