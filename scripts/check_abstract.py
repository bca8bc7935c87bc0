#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_abstract.py : abstract LEF read back against the routed DEF
# -----------------------------------------------------------------------------
"""Compare the block's abstract with the layout it was written from: outline,
every pin's name, direction, layer, shapes and edge, the supply pins and the
obstructions. Shapes must agree to the DEF's database unit."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("North", "South", "West", "East")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


# =============================================================================
# Abstract
# =============================================================================

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LEF_MACRO = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
           "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
           "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
           "ANTENNAPARTIALCUTAREA", "TAPERRULE", "NETEXPR", "MUSTJOIN", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY"}


def read_lef(path, design):
    """Macro size, pins {name: {direction, use, shapes}} and obstructions {layer: [rects]}."""
    macro = None
    pins = {}
    obstructions = defaultdict(list)
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        where = f"{path}:{number}"
        try:
            if state == "top":
                if key in LEF_HEADER or (key == "UNITS"):
                    state = "units" if key == "UNITS" else "top"
                elif key == "MACRO":
                    if words[1] != design:
                        raise ParseError(f"macro {words[1]}, expected {design}")
                    macro = {"size": None, "origin": (0.0, 0.0), "class": None}
                    state = "macro"
                elif key == "END" and words[1:] == ["LIBRARY"]:
                    state = "done"
                else:
                    raise ParseError(line)
            elif state == "units":
                if key == "END" and words[1:] == ["UNITS"]:
                    state = "top"
                elif key not in {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE",
                                 "FREQUENCY"}:
                    raise ParseError(line)
            elif state == "macro":
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif key in LEF_MACRO:
                    pass
                elif key == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    pins[words[1].replace("\\", "")] = pin
                    state = "pin"
                elif key == "OBS":
                    state = "obs"
                elif key == "END" and words[1:] == [design]:
                    state = "top"
                else:
                    raise ParseError(line)
            elif state == "pin":
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key in LEF_PIN:
                    pass
                elif key == "PORT":
                    state = "port"
                elif key == "END":
                    state = "macro"
                else:
                    raise ParseError(line)
            elif state in ("port", "obs"):
                target = pin["shapes"] if state == "port" else None
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    x1, y1, x2, y2 = (float(value) for value in words[-4:])
                    rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if target is None:
                        obstructions[layer].append(rect)
                    else:
                        target.append((layer, rect))
                elif key == "CLASS" and state == "port":
                    pass
                elif key == "END":
                    state = "pin" if state == "port" else "macro"
                else:
                    raise ParseError(line)
            elif state == "done":
                raise ParseError(f"text after END LIBRARY: {line}")
        except (IndexError, ValueError) as error:
            raise ParseError(f"{where}: cannot read '{line}' ({error})") from None
        except ParseError as error:
            raise ParseError(f"{where}: cannot read '{error}'") from None
    if macro is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO {design} with a SIZE")
    if state != "done":
        raise ParseError(f"{path}: ends inside a {state} section")
    return macro, pins, obstructions


# =============================================================================
# Layout
# =============================================================================

def transform(rect, origin, orient):
    """A pin shape relative to its placement point, moved into die coordinates."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]
        turned.append((x + origin[0], y + origin[1]))
    (ax, ay), (bx, by) = turned
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_def(path):
    """Units, die area, pins with their shapes, and the routing layers that wiring uses."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ParseError(f"{path}: UNITS, DIEAREA or PINS not found")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: cannot read pin statement '{statement.strip()[:80]}'")
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        try:
            while index < len(words):
                word = words[index]
                if word != "+":
                    raise ParseError(word)
                key = words[index + 1]
                if key in ("NET", "DIRECTION", "USE"):
                    if key != "NET":
                        pin[key.lower()] = words[index + 2]
                    index += 3
                elif key == "SPECIAL":
                    index += 2
                elif key == "PORT":
                    ports.append({"layers": [], "origin": (0, 0), "orient": "N"})
                    index += 2
                elif key == "LAYER":
                    if not ports:
                        ports.append({"layers": [], "origin": (0, 0), "orient": "N"})
                    numbers = [int(value) for value in words[index + 3:index + 12] if value.lstrip("-").isdigit()]
                    ports[-1]["layers"].append((words[index + 2], tuple(numbers[:4])))
                    index += 11
                elif key in ("PLACED", "FIXED", "COVER"):
                    if not ports:
                        ports.append({"layers": [], "origin": (0, 0), "orient": "N"})
                    ports[-1]["origin"] = (int(words[index + 3]), int(words[index + 4]))
                    orient = words[index + 6]
                    if orient not in ORIENTS:
                        raise ParseError(orient)
                    ports[-1]["orient"] = orient
                    index += 7
                else:
                    raise ParseError(key)
        except (IndexError, ValueError, ParseError) as error:
            raise ParseError(f"{path}: cannot read pin {name} near '{error}'") from None
        for port in ports:
            for layer, rect in port["layers"]:
                if len(rect) != 4:
                    raise ParseError(f"{path}: pin {name} has a shape without two corners")
                pin["shapes"].append((layer, transform(rect, port["origin"], port["orient"])))
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise ParseError(f"{path}: PINS says {section.group(1)}, {len(pins)} read")

    # Layers that wires and vias of the layout use
    wired = set()
    for block in ("NETS", "SPECIALNETS"):
        found = re.search(rf"^{block}\s+\d+\s*;(.*?)^END\s+{block}", text, re.M | re.S)
        if found:
            wired.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", found.group(1)))
    return scale, die_box, pins, wired


# =============================================================================
# Comparison
# =============================================================================

def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    left, bottom, right, top = die
    touching = [name for name, hit in zip(EDGES, (y2 == top, y1 == bottom, x1 == left, x2 == right)) if hit]
    return touching[0] if len(touching) == 1 else ("inside" if not touching else "corner")


def to_dbu(rect, scale, origin):
    return tuple(round((value + origin[index % 2]) * scale) for index, value in enumerate(rect))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF the abstract was written from")
    parser.add_argument("--design", default="bru")
    parser.add_argument("--top-layer", default="TopMetal2", help="the chip's layer, which the block leaves free")
    options = parser.parse_args()

    faults = []
    try:
        for path in (options.lef, options.def_file):
            if not Path(path).is_file():
                raise ParseError(f"{path} is missing")
        macro, lef_pins, obstructions = read_lef(options.lef, options.design)
        scale, die, def_pins, wired = read_def(options.def_file)
    except (ParseError, OSError) as error:
        print(f"ABSTRACT FAIL {error}")
        return 1

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    size = tuple(round(value * scale) for value in macro["size"])
    if size != (width, height):
        faults.append(f"outline {macro['size'][0]} x {macro['size'][1]} um, DEF die {width / scale} x {height / scale} um")
    if macro["class"] != "BLOCK":
        faults.append(f"macro class {macro['class']}, expected BLOCK")
    origin = tuple(die[index] / scale - macro["origin"][index] for index in range(2))

    # Pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF but not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the abstract but not in the DEF")
    rows = defaultdict(lambda: {"pins": 0, "centres": []})
    supplies = defaultdict(list)
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if (lef_pin[key] or "").upper() != (def_pin[key] or "").upper():
                faults.append(f"pin {name}: {key} {lef_pin[key]} in the abstract, {def_pin[key]} in the DEF")
        lef_shapes = sorted((layer, to_dbu(rect, scale, origin)) for layer, rect in lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if lef_shapes != def_shapes:
            faults.append(f"pin {name}: {len(lef_shapes)} shapes in the abstract differ from the DEF's {len(def_shapes)}")
            continue
        if not def_shapes:
            faults.append(f"pin {name} has no shape")
            continue
        if def_pin["use"] in ("POWER", "GROUND"):
            supplies[name] += def_shapes
            continue
        edges = {edge_of(rect, die) for _, rect in def_shapes}
        layers = {layer for layer, _ in def_shapes}
        if len(edges) != 1 or len(layers) != 1 or edges & {"inside", "corner"}:
            faults.append(f"pin {name} lies on {sorted(edges)} in {sorted(layers)}, not on one edge in one layer")
            continue
        edge, layer = edges.pop(), layers.pop()
        x1, y1, x2, y2 = def_shapes[0][1]
        centre = (x1 + x2) / 2 if edge in ("North", "South") else (y1 + y2) / 2
        rows[(edge, layer)]["pins"] += 1
        rows[(edge, layer)]["centres"].append(centre / scale)

    # Obstructions
    die_um = tuple(value / scale for value in die)
    outline = (die_um[0] - origin[0], die_um[1] - origin[1], die_um[2] - origin[0], die_um[3] - origin[1])
    for layer in sorted(wired):
        if layer == options.top_layer:
            faults.append(f"the layout has wiring on {layer}, which is the chip's")
        elif layer not in obstructions:
            faults.append(f"{layer} carries wiring but is not obstructed")
    for layer, rects in sorted(obstructions.items()):
        if layer == options.top_layer:
            faults.append(f"{layer} is obstructed, but is left to the chip")
        elif not any(rect == outline for rect in rects):
            faults.append(f"{layer} is not obstructed over the whole outline")
    for name, shapes in supplies.items():
        for layer, _ in shapes:
            if layer not in obstructions:
                faults.append(f"supply pin {name} on {layer}, which has no obstruction")

    # Tables in the form of the integration notes
    print(f"Outline {width / scale:.2f} um x {height / scale:.2f} um, "
          f"{sum(row['pins'] for row in rows.values())} signal pins, "
          f"{sum(len(shapes) for shapes in supplies.values())} supply pin shapes")
    print()
    print("=====  =====  =========  ==========================")
    print("Edge   Pins   Layer      Pin centres (um)")
    print("=====  =====  =========  ==========================")
    for edge in EDGES:
        for (row_edge, layer), row in sorted(rows.items()):
            if row_edge == edge:
                axis = "x" if edge in ("North", "South") else "y"
                span = f"{axis} = {min(row['centres']):.1f} to {max(row['centres']):.1f}"
                print(f"{edge:<5}  {row['pins']:>5}  {layer:<9}  {span}")
    print("=====  =====  =========  ==========================")
    print()
    rule = "======  ======  =========  ==========  ==========  ======================  ===================="
    print(rule)
    print("Net     Straps  Layer      Width (um)  Pitch (um)  Centres x (um)          Extent y (um)")
    print(rule)
    for name, shapes in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in shapes})
        widths = sorted({(rect[2] - rect[0]) / scale for _, rect in shapes})
        centres = sorted((rect[0] + rect[2]) / 2 / scale for _, rect in shapes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        bottom = min(rect[1] for _, rect in shapes) / scale
        top = max(rect[3] for _, rect in shapes) / scale
        width_text = "/".join(f"{value:.2f}" for value in widths)
        pitch_text = "/".join(f"{value:.2f}" for value in pitches) or "-"
        span = f"{centres[0]:.2f} to {centres[-1]:.2f}"
        print(f"{name:<6}  {len(shapes):>6}  {','.join(layers):<9}  {width_text:<10}  {pitch_text:<10}  "
              f"{span:<22}  {bottom:.2f} to {top:.2f}")
    print(rule)
    print()
    obstructed = [layer for layer in obstructions if any(rect == outline for rect in obstructions[layer])]
    print(f"Obstructed over the whole outline: {', '.join(obstructed)}")
    print(f"Wired in the layout: {', '.join(sorted(wired))}")
    print()

    for fault in faults:
        print(f"fail {fault}")
    pins_total = len(def_pins)
    if faults:
        print(f"ABSTRACT FAIL {len(faults)} differences between {options.lef} and {options.def_file}")
        return 1
    print(f"ABSTRACT PASS outline, {pins_total} pins and {len(obstructions)} obstructed layers match {options.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
