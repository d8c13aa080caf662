#!/usr/bin/env python3
# Wiring of a metal-only change against its base

import argparse
import collections
import pathlib
import sys

from def_wiring import Geometry, ParseError, Section, Technology, read_nets
from eco_hold_nets import read_net_list

FROZEN_LAYERS = "met4 via3 met5 via4"


def frozen_shapes(geometry, nets, frozen):
    """Multisets of wire rectangles and vias on the frozen layers, by layer."""
    shapes = collections.defaultdict(collections.Counter)
    for net in nets:
        rects, vias = geometry.shapes(net)
        for rect in rects:
            if rect[0] in frozen:
                shapes[rect[0]][(net.name,) + rect[1:]] += 1
        for _, name, x, y in vias:
            for layer in set(geometry.vias[name]) & frozen:
                shapes[layer][(net.name, name, x, y)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Compare a changed DEF's wiring with its base")
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--result", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--frozen-layers", default=FROZEN_LAYERS)
    args = parser.parse_args()

    print(f"eco_compare: reading {args.base} and {args.result}", flush=True)
    base_text = pathlib.Path(args.base).read_text()
    result_text = pathlib.Path(args.result).read_text()
    changed = set(read_net_list(args.nets))
    technology = Technology(args.tech_lef)
    frozen = set(args.frozen_layers.split())
    failures = []

    # Supply nets, cells and ports
    for name in ("SPECIALNETS", "COMPONENTS", "PINS"):
        if Section(base_text, name).entries != Section(result_text, name).entries:
            failures.append(f"{name} differ")
        else:
            print(f"eco_compare: {name} identical")

    # Every unlisted net's statement, and the listed nets' pins
    _, base_nets = read_nets(base_text)
    _, result_nets = read_nets(result_text)
    base_by_name = {net.name: net for net in base_nets}
    result_by_name = {net.name: net for net in result_nets}
    if base_by_name.keys() != result_by_name.keys():
        failures.append("the two DEFs hold different nets")
    same = 0
    rerouted = 0
    for name in base_by_name.keys() & result_by_name.keys():
        before, after = base_by_name[name], result_by_name[name]
        if name in changed:
            if sorted(before.connections) != sorted(after.connections) or not after.wiring:
                failures.append(f"changed net {name} lost pins or has no wiring")
            elif before.wiring != after.wiring:
                rerouted += 1
        elif before.tokens != after.tokens:
            failures.append(f"net {name} differs")
        else:
            same += 1
    print(f"eco_compare: {same} unlisted nets identical, {rerouted} of {len(changed)} changed nets routed anew")

    # Shapes on the frozen layers
    before_shapes = frozen_shapes(Geometry(technology, base_text), base_nets, frozen)
    after_shapes = frozen_shapes(Geometry(technology, result_text), result_nets, frozen)
    for layer in sorted(frozen):
        before, after = before_shapes[layer], after_shapes[layer]
        if before != after:
            failures.append(f"{layer}: {sum((before - after).values())} shapes gone, "
                            f"{sum((after - before).values())} new")
        else:
            print(f"eco_compare: {layer} identical, {sum(before.values())} wire shapes and vias of signal nets")

    for line in failures[:50]:
        print(f"FAIL {line}")
    print(f"eco_compare: {'FAIL' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, ValueError, IndexError, OSError) as error:
        print(f"FAIL eco_compare: {error}")
        sys.exit(1)
