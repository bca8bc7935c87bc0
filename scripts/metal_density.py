#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_density.py : metal density of the block's GDS by layer
# -----------------------------------------------------------------------------
"""Measure the metal density of each routing layer of a GDS over the die and
over the kit's density windows, and compare it with the kit's density rules."""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# The kit's density deck takes drawing and fill, less slits (datatype 24).
SLIT_DATATYPE = 24


def layer_numbers(layermap):
    """Drawing and fill (layer, datatype) of each metal from the flow's layer map."""
    numbers = {}
    for line in Path(layermap).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] in LAYERS:
            purposes = words[1].split(",")
            if "NET" in purposes:
                numbers.setdefault(words[0], {})["drawing"] = (int(words[2]), int(words[3]))
            elif purposes == ["FILL"]:
                numbers.setdefault(words[0], {})["fill"] = (int(words[2]), int(words[3]))
    missing = [name for name in LAYERS if set(numbers.get(name, {})) != {"drawing", "fill"}]
    if missing:
        raise ValueError(f"{layermap}: no drawing or fill layer for {', '.join(missing)}")
    return numbers


def limits(rules_file):
    """Global and windowed density bounds of each layer, as fractions."""
    rules = json.loads(Path(rules_file).read_text())["drc_rules"]
    bounds = {}
    for name in LAYERS:
        if name.startswith("Metal"):
            bounds[name] = {"global": (rules["Mn_j"], rules["Mn_k"]), "window": (rules["MFil_h"], rules["MFil_k"]),
                            "rules": "Mn.j, Mn.k, MFil.h, MFil.k"}
        else:
            short = "TM1" if name == "TopMetal1" else "TM2"
            bounds[name] = {"global": (rules[f"{short}_c"], rules[f"{short}_d"]), "window": None,
                            "rules": f"{short}.c, {short}.d"}
    return bounds, float(rules["MFil_h_w"])


def windows(die, size, dbu):
    """Windows of the kit's size at half-size steps, the last ones flush with the top and right edges."""
    def starts(low, high):
        width = high - low
        if width <= size:
            return [low]
        step = size // 2
        points = list(range(low, high - size + 1, step))
        if points[-1] + size < high:
            points.append(high - size)
        return points
    size = int(round(size / dbu))
    return [db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layermap", required=True, help="the flow's LEF to GDS layer map")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (sg13g2_tech_default.json)")
    options = parser.parse_args()

    try:
        numbers = layer_numbers(options.layermap)
        bounds, window_size = limits(options.rules)
    except (OSError, ValueError, KeyError) as error:
        print(f"DENSITY FAIL {error}")
        return 1
    if not Path(options.gds).is_file():
        print(f"DENSITY FAIL {options.gds} is missing")
        return 1

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    die = top.bbox()
    boundary = layout.find_layer(189, 0)
    if boundary is not None and not top.bbox_per_layer(boundary).empty():
        die = top.bbox_per_layer(boundary)
    die_area = die.width() * die.height()
    boxes = windows(die, window_size, layout.dbu)

    print(f"{options.gds}: top cell {top.name}, die {die.width() * layout.dbu:.2f} um x "
          f"{die.height() * layout.dbu:.2f} um, {len(boxes)} windows of {window_size:.0f} um")
    print()
    print("=========  ========  ===========  ============  ===========  ================  ======")
    print("Layer      Global    Rule bounds  Window min    Window max   Window bounds     State")
    print("=========  ========  ===========  ============  ===========  ================  ======")
    failed = 0
    for name in LAYERS:
        region = db.Region()
        for purpose in ("drawing", "fill"):
            index = layout.find_layer(*numbers[name][purpose])
            if index is not None:
                region.insert(db.Region(top.begin_shapes_rec(index)))
        slit = layout.find_layer(numbers[name]["drawing"][0], SLIT_DATATYPE)
        if slit is not None:
            region -= db.Region(top.begin_shapes_rec(slit))
        region.merge()
        density = region.area(die) / die_area
        low, high = bounds[name]["global"]
        ok = low <= density <= high
        window_text = ("-", "-", "-")
        if bounds[name]["window"]:
            shares = [region.area(box) / (box.width() * box.height()) for box in boxes]
            window_low, window_high = bounds[name]["window"]
            window_text = (f"{100 * min(shares):.1f}%", f"{100 * max(shares):.1f}%",
                           f"{100 * window_low:.0f}% to {100 * window_high:.0f}%")
            ok = ok and window_low <= min(shares) and max(shares) <= window_high
        failed += not ok
        bounds_text = f"{100 * low:.0f}% to {100 * high:.0f}%"
        print(f"{name:<9}  {100 * density:>7.1f}%  {bounds_text:<11}  "
              f"{window_text[0]:>12}  {window_text[1]:>11}  {window_text[2]:<16}  {'met' if ok else 'missed'}")
    print("=========  ========  ===========  ============  ===========  ================  ======")
    print()
    print(f"DENSITY {'PASS' if not failed else 'MISSED'} {len(LAYERS) - failed} of {len(LAYERS)} layers within "
          f"the kit's density rules, without metal fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
