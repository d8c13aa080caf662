#!/usr/bin/env python3
"""Check that each listed net of a DEF holds a pin of a cell of a given master"""

import argparse
import re
import sys


def read_def(path):
    """Components' masters and each net's (component, pin) pairs"""
    with open(path) as handle:
        text = handle.read()
    components = {}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"def pins: no COMPONENTS section in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        components[match.group(1)] = match.group(2)
    nets = {}
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"def pins: no NETS section in {path}")
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*(?:NETS \d+\s*)?-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        head = match.group(2).split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--master", required=True)
    args = parser.parse_args()
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise SystemExit(f"def pins: no net listed in {args.nets}")
    components, nets = read_def(args.def_path)
    failed = 0
    for name in names:
        if name not in nets:
            print(f"def pins: FAIL net {name} is not in {args.def_path}")
            failed += 1
            continue
        found = [f"{c}/{p}" for c, p in nets[name] if components.get(c) == args.master]
        if found:
            print(f"def pins: net {name} holds {' '.join(found)}")
        else:
            print(f"def pins: FAIL net {name} holds no pin of a {args.master}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
