#!/usr/bin/env python3
# Layers of two GDS files compared by XOR

import argparse
import sys

import klayout.db as kdb

# sky130 drawing layers of the routing, name and GDS layer/datatype
LAYERS = {
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44),
    "met5": (72, 20),
}


def layer_region(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description="XOR the routing layers of two GDS files")
    parser.add_argument("--base", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--frozen", default="met4 via3 met5 via4", help="layers that must not differ")
    parser.add_argument("--layers", default=" ".join(LAYERS), help="layers to compare")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.result):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"gds_compare: read {path}, top cell {layout.top_cell().name}", flush=True)
    frozen = args.frozen.split()
    compared = args.layers.split()
    unknown = [name for name in frozen + compared if name not in LAYERS]
    if unknown:
        print(f"FAIL gds_compare: no GDS layer known for {' '.join(unknown)}")
        return 1
    if not set(frozen) <= set(compared):
        print("FAIL gds_compare: every frozen layer must be compared")
        return 1

    # XOR each layer over the whole hierarchy
    failures = []
    for name in compared:
        number, datatype = LAYERS[name]
        before = layer_region(layouts[0], number, datatype)
        after = layer_region(layouts[1], number, datatype)
        difference = before ^ after
        area = difference.area() * layouts[0].dbu ** 2
        kind = "frozen" if name in frozen else "free"
        print(f"gds_compare: {name} ({number}/{datatype}, {kind}): XOR {difference.count()} polygons, {area:.4f} um2",
              flush=True)
        if name in frozen and before.is_empty():
            print(f"FAIL gds_compare: the base has no shape on frozen layer {name}")
            failures.append(name)
        elif name in frozen and not difference.is_empty():
            failures.append(name)
    if failures:
        print(f"FAIL gds_compare: frozen layers differ: {' '.join(failures)}")
        return 1
    print("gds_compare: passed, the frozen layers are identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
