# ============================================================================
# floorplan.py  Regions for the fitters, fill units and engines
# ============================================================================
#
# nextpnr-ecp5 --pre-place flow/floorplan.py
# The multipliers sit in three rows (y = 10, 34, 58) and the block RAMs in
# four (y = 22, 46, 70, 82). Without regions the static placer spread each
# fitter over half of the die and interleaved the five of them, so their
# wide stage registers were driven across it. The two fill units share one
# region, because a region of half that size held 76 % of its flip-flop
# sites and the strict legaliser did not finish in 25 minutes.

import collections

REGIONS = [
    # cell path prefix, x0, y0, x1, y1
    ("fitters.fitter[0].",        0,  0,  41, 27),
    ("fitters.fitter[1].",       42,  0,  83, 27),
    ("fitters.fitter[2].",       84,  0, 126, 27),
    ("fitters.fitter[3].",        0, 28,  41, 55),
    ("fitters.fitter[4].",       42, 28,  83, 55),
    ("fitters.fill",             84, 28, 126, 55),
    ("accumulators.engine[0].",   0, 56,  31, 95),
    ("accumulators.engine[1].",  32, 56,  63, 95),
    ("accumulators.engine[2].",  64, 56,  95, 95),
    ("accumulators.engine[3].",  96, 56, 126, 95),
]

# ----------------------------------------------------------------------------
# Sites per region
# ----------------------------------------------------------------------------
LIMITED = ("MULT18X18D", "DP16KD")
sites = collections.Counter()
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in LIMITED:
        continue
    place = ctx.getBelLocation(bel)
    for prefix, x0, y0, x1, y1 in REGIONS:
        if x0 <= place.x <= x1 and y0 <= place.y <= y1:
            sites[(prefix, kind)] += 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
for prefix, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(prefix, x0, y0, x1, y1)

region = {}
for name, cell in ctx.cells:
    region[name] = next((prefix for prefix, _, _, _, _ in REGIONS if name.startswith(prefix)), None)

# Cells that the packer keeps in one slice must share a region. Synthesis
# merges equivalent registers of different instances, so a flip-flop can
# take its data from a LUT of another unit. Such a group gets the region
# that most of its cells have.
parent = dict((name, name) for name in region)


def root(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


SLICE_INPUTS = {
    "TRELLIS_FF": ("DI",),
    "TRELLIS_COMB": ("CIN", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK"),
}
for name, cell in ctx.cells:
    for port in SLICE_INPUTS.get(str(cell.type), ()):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        driver = cell.ports[port].net.driver.cell
        if driver is None or str(driver.type) not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            continue
        if port == "WCK" or port == "WRE":
            continue
        parent[root(name)] = root(driver.name)

groups = collections.defaultdict(list)
for name in region:
    groups[root(name)].append(name)
moved = 0
for members in groups.values():
    votes = collections.Counter(region[name] for name in members if region[name] is not None)
    if not votes:
        continue
    chosen = votes.most_common(1)[0][0]
    for name in members:
        if region[name] != chosen:
            region[name] = chosen
            moved += 1

cells = collections.Counter()
needed = collections.Counter()
for name, cell in ctx.cells:
    prefix = region[name]
    if prefix is None:
        continue
    ctx.constrainCellToRegion(name, prefix)
    cells[prefix] += 1
    if str(cell.type) in LIMITED:
        needed[(prefix, str(cell.type))] += 1
print("floorplan: %d cells take the region of their slice group" % moved)

for prefix, _, _, _, _ in REGIONS:
    if cells[prefix] == 0:
        raise RuntimeError("floorplan: no cell of %s" % prefix)
    for kind in LIMITED:
        if needed[(prefix, kind)] > sites[(prefix, kind)]:
            raise RuntimeError("floorplan: %s needs %d %s, its region has %d"
                               % (prefix, needed[(prefix, kind)], kind, sites[(prefix, kind)]))
    print("floorplan: %-26s %6d cells, %2d of %2d multipliers, %2d of %2d block RAMs"
          % (prefix, cells[prefix], needed[(prefix, "MULT18X18D")], sites[(prefix, "MULT18X18D")],
             needed[(prefix, "DP16KD")], sites[(prefix, "DP16KD")]))
