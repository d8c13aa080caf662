#!/usr/bin/env python3
# Scratch DEF for routing a metal-only change

import argparse
import pathlib
import sys

from def_wiring import Geometry, ParseError, Section, Technology, read_nets

ALLOWED_LAYERS = "li1 mcon met1 via met2 via2 met3"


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


def special_statement(net, rects, vias):
    """The net as a special net with exactly the given shapes."""
    lines = net.header()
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

    # Check the changed nets' old wiring
    failures = []
    for name in changed:
        outside = sorted(geometry.layers(by_name[name]) - allowed)
        if outside:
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
    changed_text = ["\n".join(by_name[name].header()) + " ;\n" for name in changed]
    print(f"eco_hold_nets: {len(held)} nets held as special nets with {rect_count} rectangles and {via_count} vias")
    print(f"eco_hold_nets: {len(changed)} changed nets without wiring, {len(kept)} nets of one pin left as they are")

    # Write the scratch DEF, the sections in the input's order
    special_body = text[special_section.body_start:special_section.body_end] + "".join(held)
    special_count = special_section.count + len(held)
    nets_body = "".join(kept + changed_text)
    nets_count = len(kept) + len(changed)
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
