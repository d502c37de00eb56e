# ============================================================================
# floorplan.py  Fixed multiplier and block RAM sites per unit
# ============================================================================
#
# nextpnr-ecp5 --pre-place flow/floorplan.py
# The multipliers sit in three rows (y = 10, 34, 58) of 52 sites and the
# block RAMs in four (y = 22, 46, 70, 82). Left alone, the placer spread
# each fitter's multipliers along a row among those of the others, and the
# logic followed them, so the fitters interleaved over half of the die.
# Here every multiplier and block RAM of the fitters, fill units, parameter
# calculators and accumulator engines is locked to a run of sites of its
# own, and the logic is left free to gather round them. Region constraints
# on the logic itself kept the strict legaliser from finishing. The two
# fill units, which every fitter feeds, sit in different rows, so that
# their wiring does not pile up in one place.

import collections
import os
import re


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

# unit prefix, cell type, row y, first block of four sites in the row, and
# optionally the first and the number of the unit's cells of that type that
# go there (all of them when left out).
# Four multiplier sites form one DSP block, whose registers share four
# clock enables, so every unit starts on a block, and a fitter's
# multipliers fill its blocks in order, four per x-load enable.
#
# FLOORPLAN_PLAN selects the plan. "rows" (the default) gives each fitter a
# run of one multiplier row. "stacked" splits each fitter's multipliers
# over the two upper rows, eight above and five below in the same columns,
# with its block RAMs in the row between, so that a fitter takes a block
# about as tall as it is wide; the fill units and parameter calculators
# sit in the middle columns of the same two rows and the accumulator
# engines keep the lower rows. It answers the router2 congestion maps of
# the "rows" plan, where after three iterations 5.1 % of the six-tile
# horizontal wires (H06) were overused against 0.6 % of the vertical ones
# (V06); the short wires were overused in both directions. It routed worse than "rows" (32,453 against
# 25,566 overused wires after five router2 iterations, seed 1, recorded in
# runs/pnr-grade8-route) and is kept so that the run can be rebuilt. It
# leaves room for six block RAMs per fitter, the count before the seed,
# request and set memories moved into block RAM, so it places only the
# netlists of that time.
PLANS = {
    "rows": [
        ("fitters.fitter[0].",          "MULT18X18D", 10,  0),
        ("fitters.fitter[1].",          "MULT18X18D", 10,  5),
        ("fitters.parameters_unit0.",   "MULT18X18D", 10, 12),
        ("fitters.fitter[2].",          "MULT18X18D", 34,  0),
        ("fitters.fill0.",              "MULT18X18D", 34,  5),
        ("fitters.fitter[3].",          "MULT18X18D", 34,  9),
        ("accumulators.engine[0].",     "MULT18X18D", 58,  0),
        ("accumulators.engine[1].",     "MULT18X18D", 58,  1),
        ("accumulators.engine[2].",     "MULT18X18D", 58,  2),
        ("accumulators.engine[3].",     "MULT18X18D", 58,  3),
        ("fitters.fill1.",              "MULT18X18D", 58,  5),
        ("fitters.parameters_unit1.",   "MULT18X18D", 58,  7),
        ("fitters.fitter[4].",          "MULT18X18D", 58,  9),
        ("fitters.fitter[0].",          "DP16KD",     22,  0),
        ("fitters.fitter[1].",          "DP16KD",     22,  5),
        ("fitters.parameters_unit0.",   "DP16KD",     22, 11),
        ("fitters.fitter[2].",          "DP16KD",     46,  0),
        ("fitters.fitter[3].",          "DP16KD",     46,  9),
        ("accumulators.engine[0].",     "DP16KD",     70,  0),
        ("accumulators.engine[1].",     "DP16KD",     70,  1),
        ("accumulators.engine[2].",     "DP16KD",     70,  2),
        ("accumulators.engine[3].",     "DP16KD",     70,  3),
        ("fitters.parameters_unit1.",   "DP16KD",     70,  6),
        ("fitters.fitter[4].",          "DP16KD",     70,  9),
    ],
    "stacked": [
        ("fitters.fitter[0].",          "MULT18X18D", 10,  0, 0, 8),
        ("fitters.fitter[0].",          "MULT18X18D", 34,  0, 8, 5),
        ("fitters.fitter[1].",          "MULT18X18D", 10,  2, 0, 8),
        ("fitters.fitter[1].",          "MULT18X18D", 34,  2, 8, 5),
        ("fitters.fill0.",              "MULT18X18D", 10,  4),
        ("fitters.parameters_unit0.",   "MULT18X18D", 10,  6),
        ("fitters.fill1.",              "MULT18X18D", 34,  4),
        ("fitters.parameters_unit1.",   "MULT18X18D", 34,  6),
        ("fitters.fitter[2].",          "MULT18X18D", 10,  7, 0, 8),
        ("fitters.fitter[2].",          "MULT18X18D", 34,  7, 8, 5),
        ("fitters.fitter[3].",          "MULT18X18D", 10,  9, 0, 8),
        ("fitters.fitter[3].",          "MULT18X18D", 34,  9, 8, 5),
        ("fitters.fitter[4].",          "MULT18X18D", 10, 11, 0, 8),
        ("fitters.fitter[4].",          "MULT18X18D", 34, 11, 8, 5),
        ("accumulators.engine[0].",     "MULT18X18D", 58,  0),
        ("accumulators.engine[1].",     "MULT18X18D", 58,  3),
        ("accumulators.engine[2].",     "MULT18X18D", 58,  6),
        ("accumulators.engine[3].",     "MULT18X18D", 58,  9),
        ("fitters.fitter[0].",          "DP16KD",     22,  0),
        ("fitters.fitter[1].",          "DP16KD",     22,  2),
        ("fitters.parameters_unit0.",   "DP16KD",     22,  5),
        ("fitters.fitter[2].",          "DP16KD",     22,  7),
        ("fitters.fitter[3].",          "DP16KD",     22,  9),
        ("fitters.fitter[4].",          "DP16KD",     22, 11),
        ("fitters.parameters_unit1.",   "DP16KD",     46,  5),
        ("accumulators.engine[0].",     "DP16KD",     70,  0),
        ("accumulators.engine[1].",     "DP16KD",     70,  3),
        ("accumulators.engine[2].",     "DP16KD",     70,  6),
        ("accumulators.engine[3].",     "DP16KD",     70,  9),
    ],
}
# "open" is "rows" with fitter 1 moved from the middle of the top row to
# its right half, beside parameter calculator 0, so that the space above
# fill unit 0 stays free. In the congestion map of "rows" after 20 router2
# iterations (seed 1), 30 % of the overuse lay in x 40 to 80, y 10 to 40,
# whose logic cells were 62 % fill unit 0 and 19 % fitter 1. It routed
# better than "rows" on the same seed but not better than the best seeds
# of "rows" (runs/pnr-grade8-route).
PLANS["open"] = [entry for entry in PLANS["rows"] if not entry[0].startswith("fitters.fitter[1].")] + [
    ("fitters.fitter[1].",          "MULT18X18D", 10,  8),
    ("fitters.fitter[1].",          "DP16KD",     22,  7),
]
# The constant cache's line memory sits in one run of row 22, between
# fitter 1 and parameter calculator 0 and beside the bank state. Left free,
# the placer split its six blocks between x 40 and x 96, and the cache
# logic spread between them (runs/pnr-grade8-closure, section 2).
PLANS["rows"].append(("cache.",                "DP16KD",     22,  9))
# The quad-SPI loader FIFO takes each table word on the SCK edge that
# samples its last nibble, straight from the pads, so its block RAM sits in
# the left end of row 82, the row nearest bank 8. Left free, the placer put
# it in row 22, and the write path from the pads routed 10.35 to 10.51 ns
# against a budget of 5.3 ns (runs/release-1.0, section 4).
PLANS["rows"].append(("table_store.loader_fifo.", "DP16KD",   82,  0))
# "regions" is "rows" with the accumulator engines' sites spread along the
# bottom of the die, one band of columns per engine, and the logic of every
# large unit kept in a region (section "Regions" below). In "rows" the four
# engines' sites shared x 4 to 37, so each engine's 8,100 logic cells spread
# over most of the die, and on grade 7 the acc clock's worst path, inside
# one engine's extraction, was 88 % routing (runs/pnr-grade7-start). The
# engines' block RAMs move to the free row 82, one run per band, and their
# multipliers to row 58 blocks in their bands. Fitter 4's multipliers move
# one block left to make room for engine 3, and fill unit 1's one block
# left, so that parameter calculator 1's sit right above its block RAMs at
# x 58 to 64. With parameter calculator 1's multipliers at x 40 to 46 instead,
# 18 columns from its block RAMs, its multiplier inputs were the fit
# clock's worst paths (11.07 ns, runs/pnr-grade7-round1).
PLANS["regions"] = [entry for entry in PLANS["rows"]
                    if not entry[0].startswith("accumulators.")
                    and not (entry[0] in ("fitters.fitter[4].", "fitters.parameters_unit1.", "fitters.fill1.")
                             and entry[1] == "MULT18X18D")] + [
    ("accumulators.engine[0].",     "MULT18X18D", 58,  0),
    ("accumulators.engine[1].",     "MULT18X18D", 58,  3),
    ("fitters.fill1.",              "MULT18X18D", 58,  4),
    ("fitters.parameters_unit1.",   "MULT18X18D", 58,  6),
    ("accumulators.engine[2].",     "MULT18X18D", 58,  7),
    ("fitters.fitter[4].",          "MULT18X18D", 58,  8),
    ("accumulators.engine[3].",     "MULT18X18D", 58, 12),
    ("accumulators.engine[0].",     "DP16KD",     82,  1),
    ("accumulators.engine[1].",     "DP16KD",     82,  4),
    ("accumulators.engine[2].",     "DP16KD",     82,  7),
    ("accumulators.engine[3].",     "DP16KD",     82, 11),
]
# "sites" has the sites of "regions" without its logic regions, and
# "engines" keeps only the accumulator engines' regions. The static placer
# solves without regions, and its strict legaliser then searches outward
# from each cell's solved place for a site in the cell's region. With the
# engines' regions alone it legalised within the usual time. With every
# region of "regions", or with the fitters' regions added to the engines',
# it had not legalised after 10 to 14 minutes and was stopped, and the HeAP
# placer stopped with no legal place for a fill unit cell
# (runs/pnr-grade7-floorplan).
PLANS["sites"] = PLANS["regions"]
PLANS["engines"] = PLANS["regions"]
# "receivers" keeps the sites of "rows" and gives only the two input ports
# regions, beside their banks on the left edge. In "rows" the parts of
# port B ended far apart (record check at x 27 to 42, y 25 to 31, block
# builder at x 84 to 101, y 78 to 91, training at x 4 to 16, y 20 to 64,
# rows seed 4 of runs/pnr-grade7-round3), and the rx_b paths between them
# were 78 to 87 % routing.
PLANS["receivers"] = PLANS["rows"]
# "spread" has the sites of "regions", no logic regions, and a wider
# region for the constant cache. In "rows" the engines' 8,500 cells each spread
# over x 4 to 115 round their sites at x 4 to 37, and the four routes of
# 669904a placed at 834,000 to 895,000 of wirelength, too much to route in
# four hours. With the engines' sites spread, seeds 2 and 3 placed at
# 797,548 and 809,253, while seeds 1 and 4 did not leave the strict
# legaliser within 30 minutes. Seed 1 legalised at once without the cache's
# region and placed at 788,253, and not without the quad-SPI region, so the
# cache's region is what the legaliser could not fill. The legaliser
# searches for each cell round the place the solver gave it, which ignores
# regions, in a radius that grows by one every ten tries per tile of
# radius, so a region far from its cells' solved places takes hours. Seed
# 1 of 669904a placed without the cache's region missed fit at 91.44 MHz in
# the cache's queue and descriptor, with its cells spread over a standard
# deviation of 24.7 rows against 11.0 in its region. The wider region,
# x 48 to 117 and y 2 to 52, legalised at once on seeds 1 and 4
# (runs/pnr-grade7-round6).
PLANS["spread"] = PLANS["regions"]
PLAN_NAME = os.environ.get("FLOORPLAN_PLAN", "rows")
if PLAN_NAME not in PLANS:
    raise RuntimeError("floorplan: unknown plan %s" % PLAN_NAME)
PLAN = [entry if len(entry) == 6 else entry + (0, None) for entry in PLANS[PLAN_NAME]]

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
rows = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in ("MULT18X18D", "DP16KD"):
        place = ctx.getBelLocation(bel)
        rows[(kind, place.y)].append((place.x, place.z, str(bel)))
for key in rows:
    rows[key].sort()

# ----------------------------------------------------------------------------
# Cells of each unit
# ----------------------------------------------------------------------------
members = collections.defaultdict(list)
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind not in ("MULT18X18D", "DP16KD"):
        continue
    for prefix, planned_kind, _, _, _, _ in PLAN:
        if planned_kind == kind and name.startswith(prefix):
            members[(prefix, kind)].append(name)
            break

# ----------------------------------------------------------------------------
# Locks
# ----------------------------------------------------------------------------
taken = set()
placed = collections.Counter()
for prefix, kind, row, first, start, count in PLAN:
    cells = sorted(members[(prefix, kind)], key=natural)
    if not cells:
        raise RuntimeError("floorplan: no %s in %s" % (kind, prefix))
    cells = cells[start:] if count is None else cells[start:start + count]
    if not cells or (count is not None and len(cells) != count):
        raise RuntimeError("floorplan: %s has no %s number %d to %d"
                           % (prefix, kind, start, start + (count or 1) - 1))
    placed[(prefix, kind)] += len(cells)
    sites = rows[(kind, row)][4 * first:4 * first + len(cells)]
    if len(sites) < len(cells):
        raise RuntimeError("floorplan: %s needs %d %s sites from block %d of row %d"
                           % (prefix, len(cells), kind, first, row))
    for name, (_, _, site) in zip(cells, sites):
        if site in taken:
            raise RuntimeError("floorplan: site %s planned twice" % site)
        taken.add(site)
        ctx.cells[name].setAttr("BEL", site)
    print("floorplan: %-28s %2d %-10s row %2d, x %3d to %3d"
          % (prefix, len(cells), kind, row, sites[0][0], sites[-1][0]))

for key, names in members.items():
    if placed[key] != len(names):
        raise RuntimeError("floorplan: %d of the %d %s of %s placed"
                           % (placed[key], len(names), key[1], key[0]))
print("floorplan: plan %s" % PLAN_NAME)

# ----------------------------------------------------------------------------
# Quad-SPI front end
# ----------------------------------------------------------------------------
# Every SCK flip-flop is kept in the corner beside bank 8. With only the
# loader FIFO locked there, the attempt and drop counts, which count an item
# on the edge of its last nibble straight from the pads, were pulled to y 8
# to 20 by their synchronizers and routed 7.06 to 7.35 ns from the pads.
QSPI_X = (2, 30)
QSPI_Y = (66, 94)
ctx.createRectangularRegion("qspi_front", QSPI_X[0], QSPI_Y[0], QSPI_X[1], QSPI_Y[1])
front = []
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or "CLK" not in cell.ports:
        continue
    net = cell.ports["CLK"].net
    if net is not None and "qspi_sck" in str(net.name):
        front.append(name)
if not front:
    raise RuntimeError("floorplan: no flip-flop on the quad-SPI clock")
for name in front:
    ctx.constrainCellToRegion(name, "qspi_front")
print("floorplan: %d quad-SPI flip-flops in x %d to %d, y %d to %d"
      % ((len(front),) + QSPI_X + QSPI_Y))

# ----------------------------------------------------------------------------
# Constant cache
# ----------------------------------------------------------------------------
# The cache's logic is kept round its line memory in row 22. Left free, its
# slot buffer went to x 13 to 24 beside the fitters and its resolver and
# queue to x 64 to 100, and the fit clock's longest paths crossed that gap
# two or three times (runs/pnr-grade8-loader-push, section 2).
CACHE_X = (48, 117) if PLAN_NAME == "spread" else (60, 105)
CACHE_Y = (2, 52) if PLAN_NAME == "spread" else (2, 45)
ctx.createRectangularRegion("cache_logic", CACHE_X[0], CACHE_Y[0], CACHE_X[1], CACHE_Y[1])
cache_cells = []
for name, cell in ctx.cells:
    if name.startswith("cache.") and str(cell.type) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        cache_cells.append(name)
if not cache_cells:
    raise RuntimeError("floorplan: no logic cell in cache")
for name in cache_cells:
    ctx.constrainCellToRegion(name, "cache_logic")
print("floorplan: %d constant cache cells in x %d to %d, y %d to %d"
      % ((len(cache_cells),) + CACHE_X + CACHE_Y))

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# In the "regions" plan every fitter gets a region round its multiplier and
# block RAM sites, and every other unit of more than 3,000 logic cells one
# round its memories or, for the input ports, round their pins. Each region
# spans the given columns and grows from its anchor row until its logic
# tiles, at 16 cells a tile, hold the unit's cells at the given fill, so the
# regions follow the netlist's own cell counts. The other units, the fit
# cluster's buses among them, stay free and fill the space that is left.
# (unit prefix, first and last column, anchor row, direction, fill)
REGIONS = [
    ("fitters.fitter[0].",          2,  39, 16, "both", 0.45),
    ("fitters.fitter[1].",         47,  86, 16, "both", 0.45),
    ("fitters.fitter[2].",          2,  39, 40, "both", 0.45),
    ("fitters.fitter[3].",         85, 124, 40, "both", 0.45),
    ("fitters.fitter[4].",         76, 124, 64, "both", 0.45),
    ("fitters.fill0.",             44,  72, 36, "both", 0.45),
    ("fitters.fill1.",             44,  72, 58, "both", 0.45),
    ("accumulators.engine[0].",     2,  31, 93, "up",   0.55),
    ("accumulators.engine[1].",    32,  62, 93, "up",   0.55),
    ("accumulators.engine[2].",    63,  93, 93, "up",   0.55),
    ("accumulators.engine[3].",    94, 124, 93, "up",   0.55),
    ("port_a.",                     2,  36, 32, "both", 0.45),
    ("port_b.",                     2,  36, 65, "both", 0.45),
]
MEMORY_ROWS = {10, 22, 34, 46, 58, 70, 82}
LOGIC_ROWS = (2, 93)
LOGIC_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")



def logic_rows(top, bottom, memory_rows):
    count = 0
    for y in range(top, bottom + 1):
        if y not in memory_rows:
            count += 1
    return count


if PLAN_NAME == "engines":
    REGIONS = [entry for entry in REGIONS if entry[0].startswith("accumulators.")]
if PLAN_NAME == "receivers":
    REGIONS = [entry for entry in REGIONS if entry[0].startswith("port_")]
if PLAN_NAME in ("regions", "engines", "receivers"):
    region_cells = collections.defaultdict(list)
    for name, cell in ctx.cells:
        if str(cell.type) not in LOGIC_CELLS:
            continue
        for prefix, _, _, _, _, _ in REGIONS:
            if name.startswith(prefix):
                region_cells[prefix].append(name)
                break
    # nextpnr packs a LUT with the flip-flop it feeds, the cells of a carry
    # chain, and a LUT RAM's write port with its LUTs into clusters that are
    # placed as one. A cluster whose cells belong to different units is
    # left free, because the strict legaliser cannot place a cluster split
    # between regions, or between a region and free logic, and does not end.
    owner = {}
    for prefix, names in region_cells.items():
        for name in names:
            owner[name] = prefix
    for name in cache_cells:
        owner[name] = "cache."
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    def join(first, second):
        first, second = root(first), root(second)
        if first != second:
            parent[first] = second

    links = {"TRELLIS_FF": ("DI",), "TRELLIS_COMB": ("FCI", "WD", "WAD0", "WAD1", "WAD2", "WAD3")}
    for name, cell in ctx.cells:
        for port_name in links.get(str(cell.type), ()):
            if port_name not in cell.ports:
                continue
            net = cell.ports[port_name].net
            if net is not None and net.driver.cell is not None:
                join(name, net.driver.cell.name)
    # A cluster of one unit's cells and free cells (a carry chain that the
    # packer named after itself, say) joins that unit's region whole.
    members = collections.defaultdict(set)
    for name in parent:
        members[root(name)].add(owner.get(name))
    freed = set()
    joined = collections.defaultdict(list)
    for name in parent:
        units = members[root(name)] - {None}
        if len(units) > 1:
            if name in owner:
                freed.add(name)
        elif units and name not in owner:
            unit = units.pop()
            if unit in region_cells:
                joined[unit].append(name)
    for prefix in region_cells:
        kept = joined[prefix]
        for name in region_cells[prefix]:
            if name not in freed:
                kept.append(name)
        region_cells[prefix] = kept
    print("floorplan: %d cells in clusters that cross a unit's edge left free" % len(freed))

    for prefix, first_x, last_x, anchor, direction, fill in REGIONS:
        cells = region_cells[prefix]
        if not cells:
            raise RuntimeError("floorplan: no logic cell in %s" % prefix)
        width = last_x - first_x + 1
        needed = len(cells) / (16.0 * fill)
        top = bottom = anchor
        while logic_rows(top, bottom, MEMORY_ROWS) * width < needed:
            grown = False
            if direction in ("up", "both") and top > LOGIC_ROWS[0]:
                top -= 1
                grown = True
            if logic_rows(top, bottom, MEMORY_ROWS) * width >= needed:
                break
            if direction in ("down", "both") and bottom < LOGIC_ROWS[1]:
                bottom += 1
                grown = True
            if not grown:
                raise RuntimeError("floorplan: %s needs %d tiles, more than columns %d to %d hold"
                                   % (prefix, needed, first_x, last_x))
        region = "region_" + re.sub(r"\W", "_", prefix)
        ctx.createRectangularRegion(region, first_x, top, last_x, bottom)
        for name in cells:
            ctx.constrainCellToRegion(name, region)
        print("floorplan: %-28s %5d cells in x %3d to %3d, y %2d to %2d, %3.0f %% of its tiles"
              % (prefix, len(cells), first_x, last_x, top, bottom,
                 100.0 * len(cells) / (16.0 * logic_rows(top, bottom, MEMORY_ROWS) * width)))
