#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_pins.py : pins of two abstracts of the block compared
# -----------------------------------------------------------------------------
"""Compare the outline and every pin of two abstracts of the block: name,
direction, use, layer and shapes must be equal, so that a new revision drops
into the place of an older one."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_abstract import ParseError, read_lef  # noqa: E402


def describe(pin):
    return pin["direction"], pin["use"], sorted(pin["shapes"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract under check")
    parser.add_argument("--reference", required=True, help="abstract of the earlier revision")
    parser.add_argument("--design", default="bru")
    options = parser.parse_args()

    try:
        macro, pins, _ = read_lef(options.lef, options.design)
        reference_macro, reference_pins, _ = read_lef(options.reference, options.design)
    except (OSError, ParseError) as error:
        print(f"PINS FAIL cannot read the abstracts: {error}")
        return 1

    faults = []
    if macro["size"] != reference_macro["size"]:
        faults.append(f"outline {macro['size']} against {reference_macro['size']}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} added")
    shapes = 0
    for name in sorted(set(pins) & set(reference_pins)):
        shapes += len(pins[name]["shapes"])
        if describe(pins[name]) != describe(reference_pins[name]):
            direction, use, rects = describe(pins[name])
            old_direction, old_use, old_rects = describe(reference_pins[name])
            faults.append(f"pin {name}: {direction} {use} {len(rects)} shapes, "
                          f"against {old_direction} {old_use} {len(old_rects)} shapes")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"PINS FAIL {len(faults)} differences from {options.reference}")
        return 1
    print(f"PINS PASS outline {macro['size'][0]} x {macro['size'][1]} um and {len(pins)} pins "
          f"({shapes} shapes) equal to {options.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
