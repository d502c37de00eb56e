# Grade 7, logic regions for the large units

On the grade-8 release netlist routed on grade 7 (runs/pnr-grade7-start),
every accumulator engine's block RAMs and multipliers sat within x 4 to 37,
while its 8,100 logic cells spread over most of the die, and the acc
clock's worst path inside one engine was 88 % routing. `flow/floorplan.py`
therefore gained the plan "regions": the engines' block RAMs move to the
free row 82 and their multipliers to row 58, one band of columns per
engine, fitter 4 and parameter calculator 1 move their multipliers to make
room, and each large unit's logic is kept in a rectangle that grows from
an anchor row until it holds the unit's measured cells at a set fill (55 %
for the engines, 45 % for the others).

## 1. Placement trials

The trials placed the netlist of 961d80e (that of the starting run) on
grade 7, seed 1, with `make probe` or the same nextpnr command (static
placer, no timing weights). Each is given in the following table.

| Plan | Regions | Placer | Result |
|---|---|---|---|
| regions | 5 fitters, 2 fill units, 4 engines, 2 ports | static | stopped after about 10 minutes in "Strict legalising 70783 cells" |
| regions, LUT and flip-flop pairs across a region edge left free (1,358 cells) | same | static | stopped after about 8 minutes in the same step |
| regions, every packer cluster across a unit edge left free or joined whole (23 cells free) | same | static | stopped after about 6 minutes in the same step |
| regions | same | HeAP | ERROR: unable to find legal placement for a fill unit 0 cell |
| engines | 4 engines | static | legalised, placement 234.59 s, wire length 627,427 |
| engines and fitters | 4 engines, 5 fitters | static | stopped after about 12 minutes in "Strict legalising" |

The static placer solves without regard to regions, and its strict
legaliser then searches from each cell's solved place, in a radius that
grows slowly, for a free site that the cell's region allows. A unit whose
solved cells already lie round its region, such as the constant cache or
the engines once their sites are spread, legalises in the usual time. The
fitter regions overlap the constant cache's region (x 60 to 105,
y 2 to 45), and with them the search did not end in the time given.

The wire length of "engines" (627,427, no timing weights) compares with
672,337 at the end of the timing-driven placement of the starting run, seed 1;
the two are not measured alike, so the comparison is only a sign.

## 2. Decision

The next full round routes the plan "engines" beside the plan "rows", two
seeds each. The fitters keep their locked sites without logic regions,
because their cells already gather round them (80 % of each fitter's
cells within about 30 columns of its sites in the starting run). The
regions for the fitters, fill units and ports remain open, with the cause
above.
