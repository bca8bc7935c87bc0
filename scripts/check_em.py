#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_em.py : power-grid DC current against the graded limits
# -----------------------------------------------------------------------------
"""Judge the DC current of every power-grid wire and via against the graded limits."""

import argparse
import csv
import glob
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
VIA_REACH_UM = 5.0


class InputError(Exception):
    pass


# =============================================================================
# Limits
# =============================================================================

def read_limits(path):
    try:
        table = json.loads(Path(path).read_text())
        layers, vias = table["layers"], table.get("vias", {})
        for name, entry in layers.items():
            float(entry["limit_dc_ma"])
            if entry["kind"] == "routing":
                float(entry["min_width_um"])
            elif entry["kind"] == "cut":
                if not entry["below"] or not entry["above"]:
                    raise ValueError(f"{name} joins no two layers")
            else:
                raise KeyError("kind")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: cannot read the limits ({error})") from None
    return layers, vias


def stack_order(layers):
    """Routing layers bottom up, and the cut above each."""
    above = {entry["below"]: (name, entry["above"]) for name, entry in layers.items() if entry["kind"] == "cut"}
    bottom = set(above) - {upper for _, upper in above.values()}
    if len(bottom) != 1:
        raise InputError("the limits do not describe one stack of layers")
    order, cuts = [bottom.pop()], []
    while order[-1] in above:
        cut, upper = above[order[-1]]
        cuts.append(cut)
        order.append(upper)
    return order, cuts


# =============================================================================
# Routed DEF
# =============================================================================

def read_def(path, layers, fixed_vias):
    """Grid wires as boxes by layer, and grid vias as {(cut layer, x, y): cuts}, in microns."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    cut_layers = {name for name, entry in layers.items() if entry["kind"] == "cut"}

    # Via definitions
    cuts_of = {name: entry["cuts"] for name, entry in fixed_vias.items()}
    cut_layer_of = {name: entry["cut_layer"] for name, entry in fixed_vias.items()}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.M | re.S)
    for body in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", body)
        if not name:
            continue
        rule_layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        rects = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", body)
        if rule_layers:
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
            cuts_of[name.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            cut_layer_of[name.group(1)] = rule_layers.group(2)
        elif rects:
            on_cuts = [layer for layer in rects if layer in cut_layers]
            if on_cuts:
                cuts_of[name.group(1)] = len(on_cuts)
                cut_layer_of[name.group(1)] = on_cuts[0]

    # Special wiring
    boxes, vias = defaultdict(list), {}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no SPECIALNETS section")
    for net in section.group(1).split(";"):
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", net)[1:]:
            head = re.match(r"(\S+)\s+(\d+)", part)
            if not head:
                continue
            layer, width = head.group(1), float(head.group(2)) / scale
            last, points = None, []
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w\[\]./$]*)", part[head.end():]):
                if token.group(3):
                    word = token.group(3)
                    if word in cuts_of and last:
                        key = (cut_layer_of[word], round(last[0], 3), round(last[1], 3))
                        vias[key] = vias.get(key, 0) + cuts_of[word]
                    continue
                x = last[0] if token.group(1) == "*" else float(token.group(1)) / scale
                y = last[1] if token.group(2) == "*" else float(token.group(2)) / scale
                last = (x, y)
                points.append(last)
            if layer in layers and width > 0:
                for start, end in zip(points, points[1:]):
                    half = width / 2
                    box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                           max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                    boxes[layer].append((box, width))
    return boxes, vias


def index_boxes(boxes):
    grid = defaultdict(list)
    for layer, entries in boxes.items():
        for box, width in entries:
            for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    grid[layer, column, row].append((box, width))
    return grid


def wire_width(grid, layer, start, end):
    """The width of the grid wire that holds both ends of the segment, or None."""
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    found = []
    for box, width in grid.get((layer, int(middle[0] // BIN_UM), int(middle[1] // BIN_UM)), []):
        if all(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3 for x, y in (start, end)):
            found.append(width)
    # Where straps cross, the narrowest carries the current.
    return min(found) if found else None


# =============================================================================
# Currents
# =============================================================================

def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if [field.strip() for field in header or []] != HEADER:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                amperes = float(row[6])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {','.join(row)}") from None
            rows.append((number, row[0].strip(), start, row[3].strip(), end, amperes))
    return rows


def nearest_via(vias, cut, start, end):
    """The grid via of this cut nearest the segment, within VIA_REACH_UM."""
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    column, row = int(middle[0] // BIN_UM), int(middle[1] // BIN_UM)
    best = None
    for key in (key for dx in (-1, 0, 1) for dy in (-1, 0, 1) for key in vias.get((cut, column + dx, row + dy), [])):
        distance = abs(key[1] - middle[0]) + abs(key[2] - middle[1])
        if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
            best = (distance, key)
    return best[1] if best else None


def judge(rows, path, layers, order, cuts, grid, vias, have_def):
    """Each wire segment, and each via with the summed current of its segments, as
    (place, layer, milliamperes, limit or None, basis)."""
    results, through = [], defaultdict(lambda: [0.0, None])
    level = {name: index for index, name in enumerate(order)}
    binned = defaultdict(list)
    for key in vias:
        binned[key[0], int(key[1] // BIN_UM), int(key[2] // BIN_UM)].append(key)

    for number, lower, start, upper, end, amperes in rows:
        place = f"{path}:{number}"
        milliamperes = abs(amperes) * 1e3
        for layer in (lower, upper):
            if layer not in level:
                raise InputError(f"{place}: layer {layer} has no graded limit")

        # Wire
        if lower == upper:
            entry = layers[lower]
            width = wire_width(grid, lower, start, end) if have_def else entry["min_width_um"]
            if width is None:
                # A cell or macro pin, not a grid wire: its width is unknown here,
                # so it is judged at the layer's minimum width, a bound.
                width = entry["min_width_um"]
                results.append((place, lower, milliamperes, entry["limit_dc_ma"] * width,
                                f"{width:g} um (minimum width, on no grid wire)"))
                continue
            basis = f"{width:g} um wide" + ("" if have_def else " (minimum width)")
            results.append((place, lower, milliamperes, entry["limit_dc_ma"] * width, basis))
            continue

        # Via
        if abs(level[lower] - level[upper]) != 1:
            raise InputError(f"{place}: a segment joins {lower} and {upper}, which are not adjacent")
        cut = cuts[min(level[lower], level[upper])]
        if not have_def:
            results.append((place, cut, milliamperes, layers[cut]["limit_dc_ma"], "1 cut (assumed)"))
            continue
        key = nearest_via(binned, cut, start, end)
        if key is None:
            # Not a grid via: judged as a single cut, a bound.
            results.append((place, cut, milliamperes, layers[cut]["limit_dc_ma"], "1 cut (on no grid via)"))
            continue
        through[key][0] += milliamperes
        through[key][1] = through[key][1] or place

    # The solver may split one via array into several resistors, so their currents add up.
    for (cut, x, y), (milliamperes, place) in through.items():
        count = vias[cut, x, y]
        basis = f"{count} cut{'s' if count > 1 else ''} at ({x:g}, {y:g})"
        results.append((place, cut, milliamperes, layers[cut]["limit_dc_ma"] * count, basis))
    return results


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("currents", nargs="*", help="NET.current.csv files (default: build/signoff/bru/ir/*.current.csv)")
    parser.add_argument("--limits", default="build/grade/em_limits.json", help="the grade's halved DC limits")
    parser.add_argument("--def", dest="layout", default="build/bru/final.def", help="routed DEF, for wire widths and cut counts")
    parser.add_argument("--no-def", action="store_true", help="judge every segment at minimum width and one cut")
    parser.add_argument("--report", help="write every segment with its limit to this CSV file")
    options = parser.parse_args()

    files = options.currents or sorted(glob.glob("build/signoff/bru/ir/*.current.csv"))
    try:
        if not files:
            raise InputError("no current file given or found under build/signoff/bru/ir")
        layers, fixed_vias = read_limits(options.limits)
        order, cuts = stack_order(layers)
        if options.no_def:
            options.layout = None
        grid, vias = {}, {}
        if options.layout:
            boxes, vias = read_def(options.layout, layers, fixed_vias)
            grid = index_boxes(boxes)
        results = []
        for path in files:
            results += judge(read_currents(path), path, layers, order, cuts, grid, vias, bool(options.layout))
    except (InputError, OSError) as error:
        print(f"EM FAIL {error}")
        return 1
    if not results:
        print("EM FAIL the current files hold no segment")
        return 1

    if options.report:
        with open(options.report, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["place", "layer", "current_ma", "limit_ma", "ratio", "basis"])
            for place, layer, current, limit, basis in results:
                writer.writerow([place, layer, f"{current:.6g}", f"{limit:.6g}", f"{current / limit:.4f}", basis])

    # Summary by layer
    summary = defaultdict(lambda: [0, 0.0, None, 0])
    stubs = [result for result in results if "on no grid" in result[4]]
    for place, layer, current, limit, basis in results:
        entry = summary[layer]
        entry[0] += 1
        entry[3] += "on no grid" in basis
        if entry[2] is None or current / limit > entry[1]:
            entry[1], entry[2] = current / limit, place
    print(f"{'Layer':<18} {'Judged':>8} {'Worst':>8} {'Pin stubs':>11}  Worst at")
    for layer, (count, worst, place, stub_count) in sorted(summary.items()):
        print(f"{layer:<18} {count:>8} {worst:>7.1%} {stub_count:>11}  {place or '-'}")

    excess = [result for result in results if result[2] > result[3]]
    for place, layer, current, limit, basis in excess:
        print(f"EXCESS {place} {layer} {current:.4g} mA, limit {limit:.4g} mA ({basis})")
    if stubs:
        print(f"note: {len(stubs)} segments lie on no grid wire or via of the DEF (cell and macro pins)"
              " and are judged at the layer's minimum width or as one cut")
    for title, chosen in (("grid wires and vias", [r for r in results if "on no grid" not in r[4]]),
                          ("pin stubs (bound)", stubs)):
        if chosen:
            worst = max(chosen, key=lambda r: r[2] / r[3])
            print(f"worst on {title}: {worst[2] / worst[3]:.1%} of the halved limit, {worst[1]} at {worst[0]}")
    judged = len(results)
    if excess:
        print(f"EM FAIL {len(excess)} of {judged} wire segments and vias exceed half of the DC current limit")
        return 1
    print(f"EM PASS {judged} wire segments and vias within half of the DC current limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
