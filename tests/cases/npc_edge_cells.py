#!/usr/bin/env python3
"""NPC edge cells, test library"""

import os
import sys

import klayout.db as kdb

NPC = (95, 20)
BOUNDARY = (236, 0)
HEIGHT = 2.72

# Cells in um: name, width, npc rectangles
# The edge cell has npc at both edges. Its right shape steps 0.14 um back from
# the edge above y = 1.345, so a copy on its right (with npc at the edge up to
# y = 1.705) leaves a notch 0.14 um wide. The inner cell keeps 0.30 um clear.
CELLS = [
    ("npc_case__inner_4", 1.84, [(0.30, 0.975, 1.54, 1.345)]),
    ("npc_case__edge_4", 1.84, [(0.00, 0.975, 0.60, 1.705),
                                (1.20, 0.975, 1.84, 1.345),
                                (1.20, 1.345, 1.70, 1.900)]),
    ("npc_case__fill_1", 0.46, []),
]

# Placement in um: instance, master, x, y, orientation
# The bottom row has a padded edge cell and two inner cells that abut safely,
# the top row two edge cells that abut.
COMPONENTS = [
    ("clear_left", "npc_case__inner_4", 0.00, 0.00, "N"),
    ("clear_right", "npc_case__inner_4", 1.84, 0.00, "FN"),
    ("gap_left", "npc_case__fill_1", 3.68, 0.00, "N"),
    ("padded", "npc_case__edge_4", 4.14, 0.00, "N"),
    ("gap_right", "npc_case__fill_1", 5.98, 0.00, "N"),
    ("notch_left", "npc_case__edge_4", 0.00, 2.72, "FS"),
    ("notch_right", "npc_case__edge_4", 1.84, 2.72, "FS"),
]

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# Write the cells
layout = kdb.Layout()
layout.dbu = 0.001
npc = layout.layer(*NPC)
boundary = layout.layer(*BOUNDARY)
for name, width, shapes in CELLS:
    cell = layout.create_cell(name)
    cell.shapes(boundary).insert(kdb.DBox(0, 0, width, HEIGHT))
    for left, bottom, right, top in shapes:
        cell.shapes(npc).insert(kdb.DBox(left, bottom, right, top))
layout.write(os.path.join(out, "npc_edge_cells.gds"))
print(f"wrote {out}/npc_edge_cells.gds with {len(CELLS)} cells")

# Write the placement
with open(os.path.join(out, "npc_edge_cells.def"), "w") as stream:
    stream.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN npc_case ;\n')
    stream.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20240 5440 ) ;\n\n")
    stream.write("ROW ROW_0 unithd 0 0 N DO 44 BY 1 STEP 460 0 ;\n")
    stream.write("ROW ROW_1 unithd 0 2720 FS DO 44 BY 1 STEP 460 0 ;\n\n")
    stream.write(f"COMPONENTS {len(COMPONENTS)} ;\n")
    for name, master, x, y, orient in COMPONENTS:
        stream.write(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;\n")
    stream.write("END COMPONENTS\n\nEND DESIGN\n")
print(f"wrote {out}/npc_edge_cells.def with {len(COMPONENTS)} cells")
