#!/usr/bin/env python3
"""Parasitics of the cited clock reports"""

import argparse
import glob
import re
import sys

from flat_clocks import SOURCE_INTRO
from flat_inputs import CORNERS, LEVELS

HEX = r"([0-9a-f]{12})"
SIGNOFF = re.compile(r"^sign-off extraction of (\S+), SPEF sha256 "
                     + " and ".join(rf"{HEX} at {corner}" for corner in CORNERS)
                     + rf", for the DEF with sha256 {HEX}\.$")
OWN = re.compile(r"^own extraction \(.*\)")
ITEM = re.compile(r"^\* ``(\w+)``: (.*)$")


def read_sources(path):
    """{level: statement} from the list that follows the document's source sentence."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if SOURCE_INTRO not in lines:
        raise ValueError("states no parasitics source")
    items = []
    start = lines.index(SOURCE_INTRO) + 1
    for number, line in enumerate(lines[start:], start + 1):
        if not line.strip():
            if items:
                break
        elif line.startswith("* "):
            items.append((number, line))
        elif line.startswith("  ") and items:
            items[-1] = (items[-1][0], items[-1][1] + " " + line.strip())
        else:
            raise ValueError(f"line {number}: unparsed line in the list of parasitics")

    sources = {}
    for number, item in items:
        found = ITEM.match(item)
        if not found or found[1] not in LEVELS:
            raise ValueError(f"line {number}: unparsed item '{item[:60]}'")
        if found[1] in sources:
            raise ValueError(f"line {number}: a second source for {found[1]}")
        sources[found[1]] = found[2]
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", action="append",
                        help="a clock report document; the default is every doc/clock_report*.rst")
    args = parser.parse_args()
    documents = args.doc or sorted(glob.glob("doc/clock_report*.rst"))

    failures = []
    if not documents:
        failures.append("no clock report documents under doc/")
    for path in documents:
        try:
            sources = read_sources(path)
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")
            continue
        for level in LEVELS:
            text = sources.get(level)
            if text is None:
                failures.append(f"{path}: no parasitics source for {level}")
            elif found := SIGNOFF.match(text):
                print(f"ok   {path} {level}: sign-off extraction of {found[1]}, DEF {found[len(CORNERS) + 2]}")
            elif OWN.match(text):
                failures.append(f"{path}: {level} rests on own extraction, not on sign-off's")
            else:
                failures.append(f"{path}: {level}: unparsed source '{text[:60]}'")

    for failure in failures:
        print(f"FAIL {failure}")
    count = f"{len(documents)} document{'' if len(documents) == 1 else 's'}"
    print(f"cited reports: {'FAIL' if failures else 'PASS'}, {count}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
