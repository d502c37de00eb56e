# ============================================================================
# write_cells.py  Placed cells of a nextpnr run, for the placement picture
# ============================================================================
#
# nextpnr-ecp5 --pre-route flow/write_cells.py, with CELLS_TSV naming the
# output file. Writes one line per placed cell (type, x, y, z, name), the
# format that flow/placement_picture.py --cells reads, and lets routing go on.

import os

path = os.environ.get("CELLS_TSV")
if not path:
    raise RuntimeError("write_cells.py: CELLS_TSV is not set")
placed = 0
with open(path, "w") as cells:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        place = ctx.getBelLocation(cell.bel)
        cells.write("%s\t%d\t%d\t%d\t%s\n" % (cell.type, place.x, place.y, place.z, name))
        placed += 1
if placed == 0:
    raise RuntimeError("write_cells.py: no placed cell")
