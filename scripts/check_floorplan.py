#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

SPARE_PREFIX = "spare_"

# ============================================================================
# Readers
# ============================================================================


def read_settings(paths):
    """Scalar and list settings of the block's Tcl files (set NAME VALUE)."""
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            value = match.group(2).strip("{}")
            settings[match.group(1)] = value
        for match in re.finditer(r"^set_routing_layers\s+(.*)$", text, re.M):
            settings["set_routing_layers"] = match.group(1)
        for match in re.finditer(r"^set scan_clock_chains \{(.*?)^\}", text, re.M | re.S):
            chains = {}
            for line in match.group(1).strip().splitlines():
                words = line.replace("{", " ").replace("}", " ").split()
                chains[words[0]] = [int(word) for word in words[1:]]
            settings["scan_clock_chains"] = chains
    return settings


def read_lef(paths):
    """Macro sizes, classes and pin directions."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "use": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                macros[name]["use"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    layout = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / units for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
        rows.append((x / units, y / units, (x + count * step) / units))
    layout["rows"] = rows

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)(.*?);", re.S)
    for match in pattern.finditer(section):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units)
            components[match.group(1)] = {"master": match.group(2), "status": place.group(1),
                                          "location": location, "orient": place.group(4)}
        else:
            components[match.group(1)] = {"master": match.group(2), "status": "UNPLACED",
                                          "location": None, "orient": None}
    layout["components"] = components

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\S+)", body)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    layout["pins"] = pins

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"- (\S+)((?:\s*\( \S+ \S+ \))*)(.*?);", section, re.S):
        nets[match.group(1)] = {
            "terms": re.findall(r"\( (\S+) (\S+) \)", match.group(2)),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(3))),
        }
    layout["nets"] = nets

    layout["tracks"] = {(m.group(3), m.group(1)): int(m.group(2)) / units for m in
                        re.finditer(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", text, re.M)}

    special_layers = set()
    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (\S+) \d+", section))
    layout["special_layers"] = special_layers
    return layout


# ============================================================================
# Checks
# ============================================================================


class Findings:
    def __init__(self):
        self.failed = []

    def check(self, group, ok, message):
        print(f"{'pass' if ok else 'FAIL'}  {group:<14} {message}")
        if not ok:
            self.failed.append(group)


def orient_size(size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def macro_boxes(layout, lef):
    boxes = {}
    for name, component in layout["components"].items():
        master = lef.get(component["master"])
        if master and master["class"] == "BLOCK" and component["location"]:
            width, height = orient_size(master["size"], component["orient"])
            x, y = component["location"]
            wrapper = re.sub(r"[./]u_macro$", "", name.replace("\\", ""))
            boxes[wrapper] = (x, y, x + width, y + height, component["orient"], component["status"])
    return boxes


def check_outline(layout, lef, settings, findings):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows))
    row_height = min(lef[m]["size"][1] for m in lef if lef[m]["class"] == "CORE" and lef[m]["size"][1] > 0)
    core = (core[0], core[1], core[2], core[3] + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings.get("aspect_ratio", 4.0))
    findings.check("outline", abs(width / height - aspect) / aspect < 0.05,
                   f"core {width:.1f} x {height:.1f} um, aspect {width / height:.2f} (target {aspect:.1f})")

    area = 0.0
    for component in layout["components"].values():
        master = lef.get(component["master"])
        if master and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += master["size"][0] * master["size"][1]
    target = float(settings["utilization_target"])
    utilization = area / (width * height)
    findings.check("utilization", target - 0.01 <= utilization <= target + 0.15,
                   f"cells and macros fill {100 * utilization:.1f}% of the core "
                   f"(sized at {100 * target:.0f}%, at most {100 * (target + 0.15):.0f}% after repair)")
    return core


def check_macros(layout, lef, settings, core, findings):
    boxes = macro_boxes(layout, lef)
    north = settings["north_row"].split()
    south = settings["south_row"].split()
    halo = float(settings["macro_halo"])
    missing = [name for name in north + south if name not in boxes]
    findings.check("macros", not missing and len(boxes) == len(north) + len(south),
                   f"{len(boxes)} macros placed" + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        return boxes

    wrong = [name for name in north if boxes[name][4] != "N"]
    wrong += [name for name in south if boxes[name][4] != "FS"]
    findings.check("orientation", not wrong,
                   "north row R0 and south row MX, pins toward the band"
                   + (f"; wrong: {' '.join(wrong)}" if wrong else ""))

    loose = [name for name, box in boxes.items() if box[5] not in ("FIXED", "FIRM")]
    findings.check("macros", not loose, "every macro fixed" + (f"; loose: {' '.join(loose)}" if loose else ""))

    rows_ok = all(abs(boxes[name][3] - core[3]) < 4.0 for name in north)
    rows_ok &= all(abs(boxes[name][1] - core[1]) < 0.01 for name in south)
    order_ok = all(boxes[a][0] < boxes[b][0] for row in (north, south) for a, b in zip(row, row[1:]))
    west_ok = abs(boxes[north[0]][0] - core[0]) < 0.01 and abs(boxes[south[0]][0] - core[0]) < 0.01
    findings.check("macro rows", rows_ok and order_ok and west_ok,
                   "north row on the north edge, south row on the south edge, in order from the west end")

    context = settings["context_macros"].split()
    banks = settings["bank_macros"].split()
    channel = min(boxes[name][0] for name in banks) - max(boxes[name][2] for name in context)
    least = float(settings["io_channel_width"])
    findings.check("io channel", least - 1.0 <= channel <= 1.2 * least,
                   f"I/O channel {channel:.1f} um wide between context section and banks (planned {least:.0f})")

    inside = [name for name, box in boxes.items()
              if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01
              or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01]
    findings.check("macros", not inside, "every macro inside the core"
                   + (f"; outside: {' '.join(inside)}" if inside else ""))

    intruders = []
    for name, component in layout["components"].items():
        master = lef.get(component["master"])
        if not master or master["class"] != "CORE" or not component["location"]:
            continue
        x, y = component["location"]
        width, height = orient_size(master["size"], component["orient"])
        for macro, box in boxes.items():
            if (x < box[2] + halo and box[0] - halo < x + width
                    and y < box[3] + halo and box[1] - halo < y + height):
                intruders.append(f"{name} near {macro}")
                break
    findings.check("keep-outs", not intruders,
                   f"no cell within the {halo:.0f} um halo of a macro"
                   + (f"; {len(intruders)} cells, such as {intruders[0]}" if intruders else ""))
    return boxes


def port_group(name, settings):
    base = name.split("[")[0]
    for side in ("north", "south", "west"):
        for pattern in settings[f"{side}_ports"].split():
            if re.fullmatch(pattern.replace("*", ".*"), base):
                return side
    return None


def check_pins(layout, settings, boxes, findings):
    die = layout["die"]
    context = settings["context_macros"].split()
    banks = settings["bank_macros"].split()
    channel = (max(boxes[name][2] for name in context), min(boxes[name][0] for name in banks))
    layers = {"north": settings["pin_layer_north_south"], "south": settings["pin_layer_north_south"],
              "west": settings["pin_layer_west"]}
    wrong = []
    counted = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = port_group(name, settings)
        if side is None:
            wrong.append(f"{name} belongs to no edge")
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        counted += 1
        if side == "north":
            ok = abs(y - die[3]) < 1.0 and channel[0] <= x <= channel[1]
        elif side == "south":
            ok = abs(y - die[1]) < 1.0 and channel[0] <= x <= channel[1]
        else:
            ok = abs(x - die[0]) < 1.0
        if not ok:
            wrong.append(f"{name} at ({x:.1f}, {y:.1f}) is off its {side} edge")
        elif pin["layer"] != layers[side]:
            wrong.append(f"{name} on {pin['layer']}, not {layers[side]}")
    findings.check("pin sides", not wrong and counted > 0,
                   f"{counted} signal pins on their edges" + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


def check_layers(layout, lef, settings, findings):
    routing = settings.get("set_routing_layers", "")
    signal = settings.get("signal_layers", "")
    top = signal.split("-")[-1] if signal else ""
    findings.check("routing layers", top == "Metal5" and "$signal_layers" in routing,
                   f"signal layers {signal} set for routing")
    used = set()
    for net in layout["nets"].values():
        used |= net["layers"]
    used |= {pin["layer"] for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    high = sorted(layer for layer in used if layer.startswith("TopMetal"))
    findings.check("routing layers", not high, "no signal wire or pin above Metal5"
                   + (f"; found {' '.join(high)}" if high else ""))
    findings.check("routing layers", "TopMetal2" not in layout["special_layers"],
                   "TopMetal2 left to the chip")
    site = min((m["size"] for m in lef.values() if m["class"] == "CORE" and m["size"][0] > 0), key=lambda size: size[0])
    wrong = [layer for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
             if abs(layout["tracks"].get((layer, "X"), 0) - site[0]) > 1e-6
             or abs(layout["tracks"].get((layer, "Y"), 0) - float(settings["track_pitch_y"])) > 1e-6]
    findings.check("tracks", not wrong, f"Metal1 to Metal5 tracks at the site pitch {site[0]:.2f} um "
                   f"and {settings['track_pitch_y']} um"
                   + (f"; wrong on {' '.join(wrong)}" if wrong else ""))
    supply_layers = {pin["layer"] for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    findings.check("routing layers", supply_layers == {"TopMetal1"},
                   f"block supply pins on {' '.join(sorted(supply_layers)) or 'nothing'}")


# ============================================================================
# Scan chains
# ============================================================================


def check_scan(layout, lef, settings, findings):
    components = layout["components"]
    nets = layout["nets"]
    scan_masters = set(re.findall(r"sg13g2_sdf\w+", settings.get("scan_flop_map", ""))) | {"sg13g2_sdfbbp_1"}
    plain_masters = set(re.findall(r"sg13g2_df\w+", settings.get("scan_flop_map", "")))

    net_of = {}
    driver = {}
    for name, net in nets.items():
        for instance, pin in net["terms"]:
            net_of[(instance, pin)] = name
            if instance == "PIN":
                master = None
            else:
                master = lef.get(components.get(instance, {}).get("master"))
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("use", "SIGNAL") == "SIGNAL" and not pin.startswith("scan_out"):
                    driver.setdefault(name, ("PIN", pin))
            elif master and master["pins"].get(pin) == "OUTPUT":
                driver[name] = (instance, pin)

    # Spare flip-flops stay plain and off the chains, with every input tied
    spares = {name for name, c in components.items()
              if name.startswith(SPARE_PREFIX) and c["master"] in plain_masters}
    plain = [name for name, c in components.items() if c["master"] in plain_masters and name not in spares]
    findings.check("scan", not plain, "every flop is a scan flop, spares aside"
                   + (f"; {len(plain)} plain, such as {plain[0]}" if plain else ""))
    flops = {name for name, c in components.items() if c["master"] in scan_masters}

    def clock_root(instance, pin):
        for _ in range(64):
            net = net_of.get((instance, pin))
            if net is None or net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return pin
            master = components[instance]["master"]
            pin = "CLK" if (instance, "CLK") in net_of and "lgcp" in master else "A"
        return None

    def data_source(instance):
        net = net_of.get((instance, "D"))
        for _ in range(32):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return ("port", pin)
            master = components[source]["master"]
            if re.search(r"_(buf|inv)_\d+$|_dlygate", master):
                net = net_of.get((source, "A"))
                continue
            return ("cell", source)
        return None

    domain = {flop: clock_root(flop, "CLK") for flop in flops}

    def first_stage(flop):
        source = data_source(flop)
        if source is None:
            return False
        kind, name = source
        if kind == "port":
            return True
        if "tie" in components[name]["master"]:
            return True
        return name in domain and domain[name] != domain[flop]

    output_net = {}
    for name, net in nets.items():
        for instance, pin in net["terms"]:
            if pin in ("X", "Y"):
                output_net[instance] = name

    def chain_loads(net):
        """Scan data pins and scan outputs behind a net, through buffers and inverter pairs."""
        found = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for instance, pin in nets.get(current, {"terms": []})["terms"]:
                master = components.get(instance, {}).get("master", "")
                if pin == "SCD" or (instance == "PIN" and pin.startswith("scan_out")):
                    found.append((instance, pin, inverted))
                elif pin == "A" and re.search(r"_(buf|inv)_\d+$|_dlygate", master) and instance in output_net:
                    pending.append((output_net[instance], inverted ^ ("_inv_" in master)))
        return [(instance, pin) for instance, pin, inverted in found if not inverted] + \
               [(instance, "inverted " + pin) for instance, pin, inverted in found if inverted]

    expected = settings["scan_clock_chains"]
    seen = set()
    faults = []
    for clock, chains in expected.items():
        for chain in chains:
            net = net_of.get(("PIN", f"scan_in[{chain}]"))
            members = []
            ends_at_port = False
            for _ in range(len(flops) + 1):
                loads = chain_loads(net)
                if loads == [("PIN", f"scan_out[{chain}]")]:
                    ends_at_port = True
                    break
                if len(loads) != 1 or loads[0][1] != "SCD":
                    faults.append(f"chain {chain} forks or stops after {len(members)} registers")
                    break
                flop = loads[0][0]
                if flop in seen or flop in members:
                    faults.append(f"chain {chain} loops at {flop}")
                    break
                members.append(flop)
                net = net_of.get((flop, "Q"))
            if not members:
                faults.append(f"chain {chain} is empty")
                continue
            if not ends_at_port:
                faults.append(f"chain {chain} does not reach scan_out[{chain}]")
            clocks = {domain[m] for m in members}
            if clocks != {clock}:
                faults.append(f"chain {chain} holds registers of {' '.join(sorted(map(str, clocks)))}, not only {clock}")
            if first_stage(members[-1]):
                faults.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
            seen.update(members)
            print(f"      chain {chain}  {clock:<9} {len(members):5d} registers")
    left = flops - seen
    findings.check("scan chains", not faults and not left,
                   f"{sum(len(c) for c in expected.values())} chains cover {len(seen)} of {len(flops)} scan flops"
                   + (f"; {'; '.join(faults[:4])}" if faults else "")
                   + (f"; {len(left)} flops in no chain" if left else ""))

    untied = []
    for spare in sorted(spares):
        for pin in ("D", "CLK", "RESET_B"):
            source = driver.get(net_of.get((spare, pin)))
            if source is None or "tie" not in components.get(source[0], {}).get("master", ""):
                untied.append(f"{spare}/{pin}")
    findings.check("spares", not untied, f"{len(spares)} spare flip-flops, off the chains, inputs on tie cells"
                   + (f"; {len(untied)} pins not tied, such as {untied[0]}" if untied else ""))

    enable = nets.get("scan_en", {"terms": []})["terms"]
    direct = [t for t in enable if t[0] != "PIN"]
    findings.check("scan enable", 0 < len(direct) <= 16,
                   f"scan_en port drives {len(direct)} pins, through a buffer tree")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="block Tcl settings files")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = read_lef(args.lef)
    layout = read_def(args.def_file)
    findings = Findings()

    core = check_outline(layout, lef, settings, findings)
    boxes = check_macros(layout, lef, settings, core, findings)
    if len(boxes) == len(settings["north_row"].split()) + len(settings["south_row"].split()):
        check_pins(layout, settings, boxes, findings)
    check_layers(layout, lef, settings, findings)
    check_scan(layout, lef, settings, findings)

    if findings.failed:
        print(f"floorplan check FAILED: {' '.join(sorted(set(findings.failed)))}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
