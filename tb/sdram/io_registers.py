# ============================================================================
# io_registers.py  Registers placed in the I/O cells of a run
# ============================================================================
#
# nextpnr-ecp5 --pre-place or --pre-route tb/sdram/io_registers.py, with
# IO_REGISTERS naming the output file. Writes one line per IOLOGIC or SIOLOGIC
# cell (type, site, pad, mode, input, output and tristate register). The run
# goes on unless IO_REGISTERS_STOP is set.

import os

path = os.environ.get("IO_REGISTERS")
if not path:
    raise RuntimeError("io_registers.py: IO_REGISTERS is not set")


def parameter(cell, name):
    for key, value in cell.params:
        if key == name:
            return str(value)
    return "-"


rows = []
for name, cell in ctx.cells:
    if cell.type not in ("IOLOGIC", "SIOLOGIC"):
        continue

    # The packer fixes every I/O logic cell to its pad's site
    site = None
    for key, value in cell.attrs:
        if key == "BEL":
            site = str(value)
    if site is None and cell.bel is not None:
        place = ctx.getBelLocation(cell.bel)
        site = "X%d/Y%d/%d" % (place.x, place.y, place.z)
    if site is None:
        raise RuntimeError("io_registers.py: %s has no site" % name)
    pad = name.split("$")[0]
    rows.append((cell.type, site, pad,
                 parameter(cell, "MODE"), parameter(cell, "FF.INREGMODE"),
                 parameter(cell, "OUTREG.OUTREGMODE"), parameter(cell, "TSREG.OUTREGMODE")))
if not rows:
    raise RuntimeError("io_registers.py: no I/O logic cell is placed")

with open(path, "w") as listing:
    listing.write("type\tsite\tpad\tmode\tinput\toutput\ttristate\n")
    for row in sorted(rows, key=lambda row: row[2]):
        listing.write("\t".join(row) + "\n")

if os.environ.get("IO_REGISTERS_STOP"):
    os._exit(0)
