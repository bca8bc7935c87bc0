#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_copy.py : design file of the patched copy
# ----------------------------------------------------------------------------
"""Write the design file of an ECO's copy: design.json with every RTL, bench,
case and model path moved into the copy, so that the two cannot drift apart."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    design = json.load(open("design.json"))
    prefix = options.copy.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    with open(options.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
