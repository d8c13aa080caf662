# GDS from a routed DEF
#
# Run in KLayout: klayout -zz -r scripts/stream_gds.py -rd def=D -rd lyt=T -rd lefs="A B"
#   -rd cell_gds="G ..." -rd out=O

import os
import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = [67, 68, 69, 70, 71, 72]  # li1, met1 to met5


def setting(name):
    value = globals().get(name)
    if not value:
        sys.exit(f"stream_gds: -rd {name}=... is required")
    return value


def main():
    def_path = os.path.abspath(setting("def"))
    lyt_path = setting("lyt")
    lefs = [os.path.abspath(path) for path in setting("lefs").split()]
    cell_gds = [os.path.abspath(path) for path in setting("cell_gds").split()]
    out_path = setting("out")

    # Read the DEF with the flow's layer map
    # The .lyt names its LEFs relative to the DEF's folder, and a LEF that is not found
    # costs the signal vias with only a warning. The LEFs are therefore given in full here.
    technology = pya.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"stream_gds: read {def_path}, top cell {top.name}")

    # Count the via cells, which must be there
    vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if not vias:
        sys.exit("stream_gds: the DEF gave no via cells; check the LEF paths")
    print(f"stream_gds: {len(vias)} via cells")

    # Replace the LEF views of the cells by the kit's layout
    masters = {cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}
    for name in masters:
        layout.cell(name).clear()
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, gds_options)
    empty = [name for name in masters if layout.cell(name).is_empty()]
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {sorted(empty)[:5]}")
    print(f"stream_gds: {len(masters)} cells from {' '.join(cell_gds)}")

    # Drop the kit's cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Copy the top cell's pin shapes onto the drawing layers
    # The router of the parent ends its wires on drawn metal, so a pin that exists only as
    # a pin shape can be left short of a wire.
    copied = 0
    for number in METAL_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        copied += shapes.size()
        top.shapes(drawing_layer).insert(shapes)
    print(f"stream_gds: copied {copied} pin shapes to datatype {DRAWING_DATATYPE}")

    # Write without time stamps, so that the same DEF gives the same file
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(out_path, save_options)
    print(f"stream_gds: wrote {out_path}")


main()
