#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------
"""Trace the scan chains of a placed netlist, shift a pattern through each in
simulation, and check that every scan output returns it after its chain's length."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 8
PATTERN_MARGIN = 64
TRANSPARENT = re.compile(r"_(buf|inv)_\d+$|_dlygate")
ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    """Cell instances as {name: (master, {pin: net})} and the assigns as {port: net}."""
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s+\w+", text, re.M) or "endmodule" not in text:
        raise CheckError(f"{path}: no whole module")
    body = text[text.index(";", re.search(r"^\s*module", text, re.M).end()) + 1:text.rindex("endmodule")]
    instances, assigns = {}, {}
    declaration = re.compile(r"(input|output|inout|wire)\b")
    instance = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or declaration.match(statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
            if not match:
                raise CheckError(f"{path}: cannot read '{statement[:80]}'")
            assigns[match.group(1)] = match.group(2)
            continue
        match = instance.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot read '{statement[:80]}'")
        pins = {name: net for name, net in pin.findall(match.group(3)) if net}
        instances[match.group(2)] = (match.group(1), pins)
    if not instances:
        raise CheckError(f"{path}: no cell instance")
    return instances, assigns


def module_ports(text):
    """Pin directions of every module of a Verilog model file."""
    directions = {}
    for module in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
        directions[module.group(1)] = dict(
            (name, kind) for kind, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)",
                                                     module.group(0), re.M))
    return directions


# ============================================================================
# Chains
# ============================================================================

def trace_chains(instances, assigns, directions):
    """Follow scan_in[i] through buffers, inverters and scan data pins to scan_out[i]."""
    loads = defaultdict(list)
    output_net = {}
    for name, (master, pins) in instances.items():
        for pin_name, net in pins.items():
            kind = directions.get(master, {}).get(pin_name)
            if kind == "input":
                loads[net].append((name, pin_name))
            elif kind == "output":
                output_net[name] = net
    port_of = defaultdict(list)
    for port, net in assigns.items():
        port_of[net].append(port)

    scan_flops = {name for name, (master, pins) in instances.items() if "SCD" in directions.get(master, {})}

    def ends(net):
        """Scan data pins and scan outputs behind a net, with the inversions on the way."""
        found, pending = [], [(net, False, 0)]
        while pending:
            current, inverted, depth = pending.pop()
            if depth > 64:
                raise CheckError(f"buffer path from {net} does not end")
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inverted))
            found += [("port", port, inverted) for port in port_of.get(current, []) if port.startswith("scan_out")]
            for instance, pin_name in loads.get(current, []):
                master = instances[instance][0]
                if pin_name == "SCD":
                    found.append(("flop", instance, inverted))
                elif pin_name == "A" and TRANSPARENT.search(master) and instance in output_net:
                    pending.append((output_net[instance], inverted ^ ("_inv_" in master), depth + 1))
        return found

    chains, faults, seen = {}, [], set()
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        members, inverted = [], False
        while True:
            found = ends(net)
            if len(found) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                faults.append(f"chain {chain}: {len(found)} scan loads after {where}")
                break
            kind, name, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                if name != port:
                    faults.append(f"chain {chain}: reaches {name}")
                elif inverted:
                    faults.append(f"chain {chain}: returns the pattern inverted")
                else:
                    chains[chain] = members
                break
            if name in seen or len(members) > len(scan_flops):
                faults.append(f"chain {chain}: loops at {name}")
                break
            members.append(name)
            seen.add(name)
            net = instances[name][1].get("Q")
            if net is None:
                faults.append(f"chain {chain}: {name} has no Q net")
                break
    return chains, faults, scan_flops - seen, len(scan_flops)


# ============================================================================
# Simulation
# ============================================================================

def run(command, log, limit, cwd=None):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} did not finish in {limit} s (log {log})") from None
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}") from None
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} exited {result.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return time.monotonic() - start


def cell_models(work, liberty, macro_liberty, used):
    """Cell models from Liberty, and empty shells of the macros, for the masters in use."""
    cells = work / "cells.v"
    macros = work / "macros.v"
    read = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path};"
                    for path in liberty)
    run(["yosys", "-q", "-p", f"{read} write_verilog -noattr {cells}"], work / "cells.log", 120)
    read = " ".join(f"read_liberty -lib {path};" for path in macro_liberty)
    run(["yosys", "-q", "-p", f"{read} write_verilog -blackboxes -noattr {macros}"], work / "macros.log", 120)

    directions = module_ports(cells.read_text())
    hand = module_ports((ROOT / "tb/scan/sg13g2_slgcp_1.v").read_text())
    shells = module_ports(macros.read_text())
    for name in hand:
        directions.pop(name, None)
    missing = sorted(used - set(directions) - set(hand) - set(shells))
    if missing:
        raise CheckError(f"no model for {' '.join(missing)}")
    directions.update(hand)
    directions.update(shells)
    return [cells, macros], directions


def simulate(work, netlist, models, patterns, cycles, seed, threads, limit):
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    sources = [ROOT / "tb/scan/scan_shift_tb.sv", ROOT / "tb/scan/sg13g2_slgcp_1.v", *models, netlist]
    seconds = run(["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                   "--Mdir", str(build), "-o", "scan_shift", *map(str, sources)],
                  work / "build.log", limit)
    print(f"      netlist compiled in {seconds:.0f} s")

    pattern_file = work / "pattern.hex"
    pattern_file.write_text("".join(f"{sum(bit << chain for chain, bit in enumerate(row)):02x}\n" for row in patterns))
    output_file = work / "scan_out.hex"
    output_file.unlink(missing_ok=True)
    seconds = run([str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                   f"+pattern={pattern_file}", f"+out={output_file}", f"+cycles={cycles}"],
                  work / "run.log", limit)
    if "SCAN DONE" not in (work / "run.log").read_text():
        raise CheckError(f"the shift run did not finish (log {work / 'run.log'})")
    print(f"      {cycles} shift cycles simulated in {seconds:.0f} s")

    lines = output_file.read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"{output_file}: {len(lines)} samples for {cycles} cycles")
    try:
        return [int(line, 16) for line in lines]
    except ValueError:
        raise CheckError(f"{output_file}: a sample is not hexadecimal") from None


def latency(pattern, samples, chain):
    """Offsets at which scan_out[chain] returns the whole pattern."""
    stream = [(sample >> chain) & 1 for sample in samples]
    size = len(pattern)
    return [offset for offset in range(0, len(stream) - size + 1)
            if all(stream[offset + k] == pattern[k] for k in range(size))]


# ============================================================================
# Main
# ============================================================================

def add_netlist_arguments(parser, work):
    parser.add_argument("--liberty", nargs="+",
                        default=[str(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")],
                        help="cell Liberty views, for the cell models")
    parser.add_argument("--macro-liberty", nargs="+",
                        default=[str(KIT / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in SRAMS],
                        help="macro Liberty views, for their port lists")
    parser.add_argument("--work", default=work, help="working folder")


def traced_chains(options):
    """Cell models and the chains traced through the netlist of the options."""
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    instances, assigns = read_netlist(options.netlist)
    used = {master for master, _ in instances.values()}
    models, directions = cell_models(work, options.liberty, options.macro_liberty, used)
    return (models, *trace_chains(instances, assigns, directions))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="build/bru/4_placed.v", help="placed netlist with stitched chains")
    add_netlist_arguments(parser, "build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for each of compile and run")
    options = parser.parse_args()

    work = Path(options.work)
    try:
        # Chains by tracing
        models, chains, faults, left, scan_count = traced_chains(options)
        for fault in faults:
            print(f"SCAN FAIL {fault}")
        if left:
            print(f"SCAN FAIL {len(left)} scan flops on no chain, such as {sorted(left)[0]}")

        # Shift
        longest = max((len(members) for members in chains.values()), default=0)
        size = longest + PATTERN_MARGIN
        cycles = size + longest + 2
        generator = random.Random(options.seed)
        streams = [[generator.getrandbits(1) for _ in range(size)] for _ in range(CHAINS)]
        rows = [[streams[chain][k] if k < size else 0 for chain in range(CHAINS)] for k in range(cycles)]
        samples = simulate(work, Path(options.netlist), models, rows, cycles, options.seed,
                           options.threads, options.time_limit)
    except (CheckError, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1

    # Chains by shifting
    failed = bool(faults or left)
    passed = 0
    print(f"{'Chain':<7} {'Traced':>7} {'Shifted':>8}  Result")
    for chain in range(CHAINS):
        length = len(chains[chain]) if chain in chains else None
        offsets = latency(streams[chain], samples, chain)
        shifted = offsets[0] if len(offsets) == 1 else None
        if length is None:
            result = "FAIL chain not traced" + (f", pattern returned after {shifted} cycles" if shifted else "")
        elif shifted is None:
            stream = [(sample >> chain) & 1 for sample in samples]
            wrong = next((k for k in range(size) if stream[length + k] != streams[chain][k]), None)
            result = (f"FAIL pattern not returned, first wrong bit {wrong} at cycle {length + wrong}"
                      if wrong is not None else f"FAIL pattern found at {len(offsets)} offsets")
        elif shifted != length:
            result = f"FAIL returned after {shifted} cycles, traced {length} registers"
        else:
            result = "pass"
            passed += length
        failed |= result != "pass"
        print(f"{chain:<7} {length if length is not None else '-':>7} {shifted if shifted is not None else '-':>8}  {result}")

    if failed:
        print(f"SCAN FAIL {passed} of {scan_count} scan flops on chains that pass")
        return 1
    print(f"SCAN PASS {CHAINS} chains hold all {scan_count} scan flops and return a pattern of {size} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
