# Holes in the top's routing that are smaller than the kit's least hole area
#
# Run in KLayout: klayout -zz -r scripts/small_holes.py -rd gds=G -rd def=D -rd out=O
# Writes one line per hole, "LAYER X0 Y0 X1 Y1 AREA NET" in um, for the repair stage.
# Only the top cell's own wires and vias are merged: standard cells, SRAMs and the
# partition keep their own layouts. The net is the one whose routed segments in
# the DEF touch the hole, and there must be exactly one.

import re
import sys

import pya

# layer, GDS layer and datatype, least hole area in um2, as the kit's rules give it
METALS = [("met2", 69, 20, 0.14), ("met3", 70, 20, 0.2), ("met4", 71, 20, 0.2), ("met5", 72, 20, 0.14)]
# least wire width of each layer in um, the width of a routed segment
WIDTHS = {"met2": 0.14, "met3": 0.3, "met4": 0.3, "met5": 1.6}
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def routed_shapes(def_path, layers):
    """{layer: [(x0, y0, x1, y1, net)]} of every signal net's routed segments and patches, in um."""
    shapes = {layer: [] for layer in layers}
    units = None
    net = None
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"(?:ROUTED|NEW) (\w+) (.*)", line)
            if not found or found.group(1) not in shapes:
                continue
            layer, rest = found.group(1), found.group(2)
            half = WIDTHS[layer] / 2
            points = []
            for x, y in POINT.findall(rest.split("RECT")[0]):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                shapes[layer].append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half,
                                      max(ya, yb) + half, net))
            rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", rest)
            if rect and points:
                x, y = points[0]
                dx0, dy0, dx1, dy1 = (float(value) / units for value in rect.groups())
                shapes[layer].append((x + dx0, y + dy0, x + dx1, y + dy1, net))
    if units is None:
        sys.exit(f"small_holes: {def_path} gives no units")
    return shapes
BLOCK_PREFIXES = ("sky130_fd_sc_hd__", "sky130_ef_sc_hd__", "sky130_sram_", "gdr_chain")


def setting(name):
    value = globals().get(name)
    if not value:
        sys.exit(f"small_holes: -rd {name}=... is required")
    return value


def main():
    gds_path = setting("gds")
    def_path = setting("def")
    out_path = setting("out")
    layout = pya.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"small_holes: {gds_path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # The top's own shapes and its via cells, which stand for the routing
    block_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(BLOCK_PREFIXES)]
    print(f"small_holes: {top.name}, {len(block_cells)} block cells left out")

    routed = None
    lines = []
    for name, number, datatype, least_area in METALS:
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"small_holes: {gds_path} has no {name} ({number}/{datatype})")
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(block_cells)
        region = pya.Region(shapes)
        holes = region.merged().holes().with_area(0, int(least_area / dbu / dbu) + 1, False)
        count = 0
        for hole in holes.each():
            box = hole.bbox()
            area = hole.area() * dbu * dbu
            if area >= least_area:
                continue
            x0, y0, x1, y1 = box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu
            if routed is None:
                routed = routed_shapes(def_path, WIDTHS)
            nets = sorted({net for sx0, sy0, sx1, sy1, net in routed[name]
                           if sx0 <= x1 + 0.001 and sx1 >= x0 - 0.001 and sy0 <= y1 + 0.001 and sy1 >= y0 - 0.001})
            if len(nets) != 1:
                sys.exit(f"small_holes: the {name} hole at ({x0:.3f}, {y0:.3f}) touches the routing of "
                         f"{len(nets)} nets ({' '.join(nets)})")
            lines.append(f"{name} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {area:.4f} {nets[0]}")
            count += 1
        print(f"small_holes: {name}: {count} holes under {least_area} um2")

    with open(out_path, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    print(f"small_holes: wrote {len(lines)} holes to {out_path}")


main()
