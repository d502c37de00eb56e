# ============================================================================
# clock_insertion.py  Routed clock delays to the SDRAM I/O cells
# ============================================================================
#
# nextpnr-ecp5 --post-route tb/sdram/clock_insertion.py, with
# CLOCK_INSERTION naming the output file. Writes, for each clock of the SDRAM
# interface and the quad-SPI port, the routed delay from its source to the
# global buffer and the smallest and largest from there to its loads of each
# cell type. The buffer's own delay is not included.

import os

path = os.environ.get("CLOCK_INSERTION")
if not path:
    raise RuntimeError("clock_insertion.py: CLOCK_INSERTION is not set")

# Clock, and the net from its source to the global buffer
CLOCKS = {"sdram_core_clock": "sdram_core_clock",
          "sdram_pin_clock": "sdram_pin_clock",
          "qspi_sck": "qspi_sck$TRELLIS_IO_IN"}

nets = {}
for item in ctx.nets:
    nets[str(item.first)] = item.second


# Route delays are in picoseconds
def delays(net):
    by_type = {}
    for user in net.users:
        by_type.setdefault(str(user.cell.type), []).append(ctx.getNetinfoRouteDelay(net, user) / 1000.0)
    return by_type


rows = []
for clock, feed in CLOCKS.items():
    network = nets.get("$glbnet$" + feed)
    if feed not in nets or network is None:
        raise RuntimeError("clock_insertion.py: %s is not on a global network" % clock)
    to_buffer = max(max(values) for values in delays(nets[feed]).values())
    for kind, values in sorted(delays(network).items()):
        rows.append((clock, kind, len(values), to_buffer, min(values), max(values)))

with open(path, "w") as listing:
    listing.write("clock\tload\tcount\tto_buffer_ns\tnetwork_min_ns\tnetwork_max_ns\n")
    for clock, kind, count, to_buffer, low, high in rows:
        listing.write("%s\t%s\t%d\t%.3f\t%.3f\t%.3f\n" % (clock, kind, count, to_buffer, low, high))
