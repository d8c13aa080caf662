#!/usr/bin/env python3
# Antenna areas for an abstract LEF

import argparse
import pathlib
import re
import sys


def cell_pin_areas(lef_paths):
    """ANTENNAGATEAREA and ANTENNADIFFAREA of each cell pin, by (cell, pin)."""
    areas = {}
    for path in lef_paths:
        text = pathlib.Path(path).read_text()
        for cell, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s+PIN (\S+)\n(.*?)^\s+END \1", body, re.M | re.S):
                gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body))
                diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body))
                areas[(cell, pin)] = (gate, diff)
    return areas


def port_areas(def_path, areas):
    """Gate and diffusion area on the net of each port of a DEF."""
    text = pathlib.Path(def_path).read_text()
    components = dict(re.findall(r"^\s+- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    ports = {}
    for item in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M):
        members = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        pins = [pin for owner, pin in members if owner == "PIN"]
        if not pins:
            continue
        gate = diff = 0.0
        for owner, pin in members:
            if owner == "PIN":
                continue
            master = components.get(owner.replace("\\", ""), components.get(owner))
            if master is None:
                sys.exit(f"lef_antenna: no component {owner} in {def_path}")
            cell_gate, cell_diff = areas.get((master, pin), (0.0, 0.0))
            gate += cell_gate
            diff += cell_diff
        for pin in pins:
            ports[pin] = (gate, diff)
    return ports


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"lef_antenna: no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF to extend in place")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the cells")
    parser.add_argument("--least-gate-area", type=float, default=0.06,
                        help="least gate area given to an input, in um2")
    args = parser.parse_args()

    ports = port_areas(args.def_path, cell_pin_areas(args.cell_lef))
    lef = pathlib.Path(args.lef)
    lines = lef.read_text().splitlines()
    out = []
    pin = direction = None
    inputs = outputs = 0
    for line in lines:
        if line.strip().startswith("ANTENNA"):
            continue
        out.append(line)
        match = re.match(r"^\s+PIN (\S+)$", line)
        if match:
            pin, direction = match.group(1), None
            continue
        match = re.match(r"^\s+DIRECTION (\w+) ;$", line)
        if match and pin:
            direction = match.group(1)
            continue
        if re.match(r"^\s+USE (SIGNAL|CLOCK) ;$", line) and pin:
            if pin not in ports:
                sys.exit(f"lef_antenna: pin {pin} has no net in {args.def_path}")
            gate, diff = ports[pin]
            indent = re.match(r"^(\s+)", line).group(1)
            if direction == "INPUT":
                out.append(f"{indent}ANTENNAGATEAREA {max(gate, args.least_gate_area):.4f} ;")
                inputs += 1
            if diff > 0:
                out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;")
            if direction == "OUTPUT":
                outputs += 1
            pin = None
    lef.write_text("\n".join(out) + "\n")
    print(f"lef_antenna: {inputs} inputs with gate area, {outputs} outputs, in {lef}")


if __name__ == "__main__":
    main()
