# ============================================================================
# handoff_gds.py : empty cells of the hand-off GDS and their placements
# ============================================================================

import re
import sys

import klayout.db as db

ORIENTATIONS = {
    (0, False): "R0",
    (1, False): "R90",
    (2, False): "R180",
    (3, False): "R270",
    (0, True): "MX",
    (1, True): "MXR90",
    (2, True): "MY",
    (3, True): "MYR90",
}


def fail(message):
    print(f"HANDOFF-ERROR: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds} has top cells {tops}, not {top} alone")

# ============================================================================
# Empty cells
# ============================================================================

allowed = re.compile(empty)
empty_cells = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty_cells if not allowed.fullmatch(name)]
if unexpected:
    fail(f"{gds} has empty cells that chip assembly does not replace: {' '.join(unexpected)}")
if not empty_cells:
    fail(f"{gds} has no empty cell matching {empty}")

# ============================================================================
# Placements in the top's frame
# ============================================================================


def placements(cell):
    """Transformations of every placement of a cell into the top's frame"""
    if cell.name == top:
        return [db.ICplxTrans()]
    found = []
    for parent_instance in cell.each_parent_inst():
        parent = layout.cell(parent_instance.parent_cell_index())
        instance = parent_instance.child_inst().cell_inst
        for outer in placements(parent):
            for element in instance.each_cplx_trans():
                found.append(outer * element)
    return found


merged_cell = layout.cell(merged)
if merged_cell is None or merged_cell.is_empty():
    fail(f"{gds} does not hold the layout of {merged}")
merged_count = len(placements(merged_cell))

rows = []
for name in empty_cells:
    for transform in placements(layout.cell(name)):
        orientation = ORIENTATIONS[(round(transform.angle) // 90 % 4, transform.is_mirror())]
        rows.append((name, transform.disp.x * layout.dbu, transform.disp.y * layout.dbu, orientation))
rows.sort()

with open(out, "w") as stream:
    stream.write(f"# Empty cells of {top}.gds, to be replaced in chip assembly\n")
    stream.write(f"# {'cell':<22} {'x (um)':>10} {'y (um)':>10}  orientation\n")
    for name, x, y, orientation in rows:
        stream.write(f"{name:<24} {x:>10.3f} {y:>10.3f}  {orientation}\n")

counts = {name: sum(1 for row in rows if row[0] == name) for name in empty_cells}
for name in empty_cells:
    if counts[name] == 0:
        fail(f"{gds}: empty cell {name} is never placed")
print(f"{merged} placed {merged_count} times")
print("empty cells: " + ", ".join(f"{name} x{counts[name]}" for name in empty_cells))
