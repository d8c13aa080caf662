#!/usr/bin/env python3
"""Design file of an ECO's patched sources"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the released design file")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float,
                        help="core clock period in ns of a speed grade, for the clocks and every bench run")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    # Point every source, bench and include path at the patched copy
    def moved(path):
        target = os.path.join(args.prefix, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} does not exist")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    if "model" in design:
        design["model"] = moved(design["model"])
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key]]

    # Run the design and its bench at the grade's period
    if args.period is not None:
        for clock in design.get("clocks", []):
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
        if "plusargs" in bench:
            bench["plusargs"] = [f"{line} +period_ns={args.period}" for line in bench["plusargs"]]

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: wrote {args.out}")


if __name__ == "__main__":
    main()
