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

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: wrote {args.out}")


if __name__ == "__main__":
    main()
