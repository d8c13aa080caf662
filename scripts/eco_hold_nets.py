#!/usr/bin/env python3
# Scratch DEF for routing a metal-only change

import argparse
import pathlib
import sys

from def_wiring import Geometry, ParseError, Section, Technology, read_nets

ALLOWED_LAYERS = "li1 mcon met1 via met2 via2 met3"
# Output pins of the kit's cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def read_net_list(path):
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    if not names:
        raise ParseError(f"{path} lists no net")
    if len(set(names)) != len(names):
        raise ParseError(f"{path} lists a net twice")
    return names


def even_rects(rect):
    """The rectangle as one or two overlapping ones that each have an even side.

    The router's DEF reader refuses a special net's rectangle whose sides are both
    odd, which some of the router's own patches are. Two overlapping rectangles,
    one unit narrower each, cover exactly the same area.
    """
    layer, x0, y0, x1, y1 = rect
    if (x1 - x0) % 2 == 0 or (y1 - y0) % 2 == 0:
        return [rect]
    if x1 - x0 > 1:
        return [(layer, x0, y0, x1 - 1, y1), (layer, x0 + 1, y0, x1, y1)]
    if y1 - y0 > 1:
        return [(layer, x0, y0, x1, y1 - 1), (layer, x0, y0 + 1, x1, y1)]
    raise ParseError(f"rectangle {rect} is one unit square")


def component_places(text):
    """Each placed component's origin, by name."""
    places = {}
    for entry in Section(text, "COMPONENTS").entries:
        tokens = entry["tokens"]
        for index, token in enumerate(tokens[:-4]):
            if token in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                places[entry["name"]] = (int(tokens[index + 2]), int(tokens[index + 3]))
    return places


def branch_split(net, base_connections, places):
    """A net that only gains pins: its old pins but one, which keep its wiring, and a
    branch from that pin, the driver or else the old pin nearest the new ones, to the
    new pins."""
    new = [pin for pin in net.connections if pin not in base_connections]
    old = [pin for pin in net.connections if pin in base_connections]
    points = [places[instance] for instance, _ in new if instance in places]
    if not new or not old or not points:
        raise ParseError(f"net {net.name}: no branch can be split off")
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    # The driver's pin first: an input pin's access points can all lie under the
    # net's own held wiring, which left the router none (run mo-4)
    drivers = [pin for pin in old if pin[1] in OUTPUT_PINS and pin[0] in places]
    anchor = min(drivers or [pin for pin in old if pin[0] in places],
                 key=lambda pin: abs(places[pin[0]][0] - x) + abs(places[pin[0]][1] - y))
    return [pin for pin in old if pin != anchor], [anchor] + new


def special_statement(net, rects, vias, connections=None):
    """The net as a special net with exactly the given shapes."""
    lines = net.header()
    if connections is not None:
        lines = [lines[0]] + [f"      ( {instance} {pin} )" for instance, pin in connections] + \
            [line for line in lines[1:] if not line.strip().startswith("(")]
    lines = [line for line in lines if not line.strip().startswith("+ NONDEFAULTRULE")]
    for layer, x0, y0, x1, y1 in (piece for rect in rects for piece in even_rects(rect)):
        lines.append(f"      + ROUTED + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
    for index, (layer, name, x, y) in enumerate(vias):
        lead = "+ ROUTED" if index == 0 else "  NEW"
        lines.append(f"      {lead} {layer} 0 ( {x} {y} ) {name}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold every net but the changed ones as special nets")
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--allowed-layers", default=ALLOWED_LAYERS,
                        help="layers, cuts included, that a changed net's old wiring may use")
    parser.add_argument("--base", help="the routed DEF before the change, whose nets that only gain pins keep "
                        "their wiring and get a branch to the new pins where it runs outside the allowed layers")
    parser.add_argument("--route-nets", help="the nets that the router lays, branches included")
    parser.add_argument("--out", required=True, help="scratch DEF")
    args = parser.parse_args()

    # Read the DEF and the list
    print(f"eco_hold_nets: reading {args.def_path}", flush=True)
    text = pathlib.Path(args.def_path).read_text()
    technology = Technology(args.tech_lef)
    geometry = Geometry(technology, text)
    nets_section, nets = read_nets(text)
    special_section = Section(text, "SPECIALNETS")
    changed = read_net_list(args.nets)
    by_name = {net.name: net for net in nets}
    missing = [name for name in changed if name not in by_name]
    if missing:
        raise ParseError(f"changed nets not in the DEF's NETS: {' '.join(missing[:10])}")
    if special_section.by_name().keys() & set(changed):
        raise ParseError("a changed net is a special net")
    allowed = set(args.allowed_layers.split())

    # Check the changed nets' old wiring. A net whose old wiring runs outside the
    # allowed layers and that only gains pins keeps that wiring, held, and the
    # router lays a branch from its nearest old pin to the new ones.
    failures = []
    branches = {}
    base_nets = {}
    places = {}
    if args.base:
        base_text = pathlib.Path(args.base).read_text()
        base_nets = {net.name: net for net in read_nets(base_text)[1]}
        places = component_places(text)
    for name in changed:
        outside = sorted(geometry.layers(by_name[name]) - allowed)
        if not outside:
            continue
        base = base_nets.get(name)
        if base is not None and set(base.connections) <= set(by_name[name].connections):
            branches[name] = branch_split(by_name[name], set(base.connections), places)
            print(f"eco_hold_nets: net {name} keeps its wiring on {' '.join(outside)} and gets a branch to "
                  f"{len(branches[name][1]) - 1} new pins from {' '.join(branches[name][1][0])}")
        else:
            failures.append(f"FAIL net {name}: old wiring on {' '.join(outside)}, outside {args.allowed_layers}")
    for line in failures:
        print(line)
    if failures:
        print(f"eco_hold_nets: {len(failures)} changed nets would change layers outside the allowed list")
        return 1

    # Hold every other wired net as a special net
    # The router moves regular nets' wires to make way for new ones, whatever their
    # wire type, but never a special net's shapes.
    held = []
    kept = []
    rect_count = 0
    via_count = 0
    for net in nets:
        if net.name in branches:
            rects, vias = geometry.shapes(net)
            held.append(special_statement(net, rects, vias, branches[net.name][0]))
            rect_count += len(rects)
            via_count += len(vias)
            continue
        if net.name in changed:
            continue
        if net.wiring:
            rects, vias = geometry.shapes(net)
            held.append(special_statement(net, rects, vias))
            rect_count += len(rects)
            via_count += len(vias)
        elif len(net.connections) > 1:
            raise ParseError(f"net {net.name} has {len(net.connections)} pins and no wiring, and is not listed")
        else:
            kept.append(net.text)
    changed_text = ["\n".join(by_name[name].header()) + " ;\n" for name in changed if name not in branches]
    for name, (_, pins) in branches.items():
        lines = [f"    - {name}__branch"] + [f"      ( {instance} {pin} )" for instance, pin in pins] + \
            ["      + USE SIGNAL"]
        changed_text.append("\n".join(lines) + " ;\n")
    route_nets = [name for name in changed if name not in branches] + [f"{name}__branch" for name in branches]
    if args.route_nets:
        pathlib.Path(args.route_nets).write_text("\n".join(route_nets) + "\n")
    print(f"eco_hold_nets: {len(held)} nets held as special nets with {rect_count} rectangles and {via_count} vias")
    print(f"eco_hold_nets: {len(changed)} changed nets without wiring, {len(kept)} nets of one pin left as they are")

    # Write the scratch DEF, the sections in the input's order
    special_body = text[special_section.body_start:special_section.body_end] + "".join(held)
    special_count = special_section.count + len(held)
    nets_body = "".join(kept + changed_text)
    nets_count = len(kept) + len(changed_text)
    replacements = sorted([
        (special_section.span, f"SPECIALNETS {special_count} ;\n{special_body}END SPECIALNETS"),
        (nets_section.span, f"NETS {nets_count} ;\n{nets_body}END NETS"),
    ])
    pieces = []
    position = 0
    for (start, end), replacement in replacements:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    pathlib.Path(args.out).write_text("".join(pieces))
    print(f"eco_hold_nets: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, ValueError, IndexError, OSError) as error:
        print(f"FAIL eco_hold_nets: {error}")
        sys.exit(1)
