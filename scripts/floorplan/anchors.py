# nextpnr-ecp5 --pre-place script for the whole image on the LFE5U-85F.
# The multipliers and block RAMs of every unit are fixed to sites chosen
# here, so the placer gathers each unit around its own hard blocks; left
# free, they land on whatever sites are spare and pull their unit apart.
# The static placer honours regions only when it legalises, which took
# longer than the whole placement for region-bound engines, so only the
# small frame collector is held to a region.
import os
import re

beams = int(os.environ.get("NUM_BEAMS", "12"))
collector_region = os.environ.get("FLOORPLAN_COLLECTOR", "1") == "1"
link_region = os.environ.get("FLOORPLAN_LINKS", "1") == "1"
leaf_regions = os.environ.get("FLOORPLAN_LEAVES", "1") == "1"
engine_regions = os.environ.get("FLOORPLAN_ENGINES", "0") == "1"
host_region = os.environ.get("FLOORPLAN_HOST", "1") == "1"

# multiplier rows 10, 34 and 58, block RAM rows 22, 46, 70 and 82; the
# element links enter on the left edge (rows 17 to 86), the beam link leaves
# on the right (rows 14 to 38) and RGMII at the top (columns 56 to 80)
ram_row_below = {10: 22, 34: 46, 58: 70}

# engine slots: multiplier row and the columns of its sites, eight sites
# or a few more each, so that no engine takes a spare site across the die.
# The three beams of one crossbar branch sit in one column or side by side.
# Columns 2 to 20 are left to the link receivers and the timebase, and the
# top middle to the host port
engine_slots = [
    (10, 36, 54), (34, 22, 36), (58, 22, 36),
    (34, 40, 54), (58, 40, 54), (34, 58, 74),
    (58, 58, 74), (34, 78, 92), (58, 78, 92),
    (10, 100, 119), (34, 96, 119), (58, 96, 119),
    (10, 58, 92),
]
if beams > len(engine_slots):
    raise RuntimeError("floorplan: no engine slot for %d beams" % beams)

# other hard blocks: name pattern, cell type, row, centre column
# calibration sits in row 10 and above, right of the link columns; held
# beside them, it left the link region no room to legalise at 85 % of the
# LUTs
unit_anchors = [
    (r"^link_a\.payload", "DP16KD", 22, 4),
    (r"^link_b\.payload", "DP16KD", 70, 4),
    (r"^calibration\.c1_", "MULT18X18D", 10, 25),
    (r"^calibration\.p0_", "MULT18X18D", 10, 21),
    (r"^calibration\.estimator\.", "MULT18X18D", 10, 29),
    (r"^calibration\.", "DP16KD", 22, 26),
    (r"^adaptation\.", "MULT18X18D", 58, 11),
    (r"^adaptation\.", "DP16KD", 82, 26),
    (r"^host_port\.", "DP16KD", 22, 62),
    (r"^telemetry\.", "DP16KD", 22, 56),
    (r"^flash\.", "DP16KD", 82, 12),
]

sites = {"MULT18X18D": [], "DP16KD": []}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind].append((loc.x, loc.y, loc.z, bel))
taken = set()


def fix(names, kind, row, column, first=0, last=999):
    pool = [s for s in sites[kind] if s[1] == row and first <= s[0] <= last and s[3] not in taken]
    pool.sort(key=lambda s: (abs(s[0] - column), s[0], s[2]))
    if len(pool) < len(names):
        raise RuntimeError("floorplan: %d free %s sites in row %d for %d cells" % (len(pool), kind, row, len(names)))
    for name, site in zip(sorted(names), sorted(pool[:len(names)])):
        ctx.cells[name].setAttr("BEL", str(site[3]))
        taken.add(site[3])


hard = []
for name, cell in ctx.cells:
    if cell.type in sites:
        hard.append((name, cell.type))
placed = set()

for beam in range(beams):
    row, first, last = engine_slots[beam]
    prefix = "engine[%d]." % beam
    for kind, site_row in (("MULT18X18D", row), ("DP16KD", ram_row_below[row])):
        names = [n for n, k in hard if k == kind and n.startswith(prefix)]
        if not names:
            raise RuntimeError("floorplan: engine %d has no %s" % (beam, kind))
        fix(names, kind, site_row, (first + last) // 2, first, last)
        placed.update(names)
    print("floorplan: engine %2d at row %d, columns %d to %d" % (beam, row, first, last))

for pattern, kind, row, column in unit_anchors:
    names = [n for n, k in hard if k == kind and n not in placed and re.match(pattern, n)]
    if not names:
        raise RuntimeError("floorplan: no %s matches %s" % (kind, pattern))
    fix(names, kind, row, column)
    placed.update(names)
    print("floorplan: %-20s %2d %-10s at row %d, column %d" % (pattern, len(names), kind, row, column))

# snapshot memory, one block RAM per bit of its word, in halves under the
# host port (row 22) and on the row below the engine grid's first row (46),
# between the calibration output that writes it and the host port that reads it
snapshot = sorted(n for n, k in hard if k == "DP16KD" and n.startswith("snapshot.") and n not in placed)
if snapshot:
    half = len(snapshot) // 2
    fix(snapshot[:half], "DP16KD", 22, 84)
    fix(snapshot[half:], "DP16KD", 46, 84)
    placed.update(snapshot)
    print("floorplan: snapshot            %2d DP16KD     at rows 22 and 46" % len(snapshot))

loose = [n for n, _ in hard if n not in placed]
if loose:
    raise RuntimeError("floorplan: hard blocks without a site: " + ", ".join(loose))

# collector by the beam pins; its first register stage stays free to sit
# between the engines and the collector. The framer is not held: the static
# placer ignores regions until it legalises, and the legaliser searched for
# hours for the framer cells that the global placement had put far away
if collector_region:
    ctx.createRectangularRegion("collector", 100, 14, 124, 40)
    pattern = re.compile(r"^output_link\.core\.collector\.(?!data_near|valid_near)")
    count = 0
    for name, cell in ctx.cells:
        if pattern.match(name):
            ctx.constrainCellToRegion(name, "collector")
            count += 1
    if count == 0:
        raise RuntimeError("floorplan: no collector cell")
    print("floorplan: collector region, %d cells" % count)

    # the clk_out reset copy of the output link (copy 0 of out_tree) with
    # it; free, it sat 65 columns from the framer's enables and the route
    # alone took 5.2 ns of the 8.14 ns period
    count = 0
    for name, cell in ctx.cells:
        if name.startswith("out_tree.g_copy[0]."):
            ctx.constrainCellToRegion(name, "collector")
            count += 1
    if count == 0:
        raise RuntimeError("floorplan: no clk_out reset copy")
    print("floorplan: clk_out reset copy, %d cells" % count)

# link receivers, timebase and the link domains' reset synchronizers and
# copies by the link pins on the left edge; free, the timebase drifts to the
# centre of the die and drags the receivers with it, and the reset copies
# sat 45 columns from their loads (routed runs of e34a65b)
if link_region:
    ctx.createRectangularRegion("links", 2, 14, 24, 90)
    pattern = re.compile(r"^(link_a|link_b|timebase|la_reset|lb_reset|la_tree|lb_tree)\.")
    count = 0
    for name, cell in ctx.cells:
        if pattern.match(name):
            ctx.constrainCellToRegion(name, "links")
            count += 1
    if count == 0:
        raise RuntimeError("floorplan: no link receiver or timebase cell")
    print("floorplan: link and timebase region, %d cells" % count)

# each crossbar leaf by its engine's multipliers; free, the legaliser put
# the leaf of a crowded engine 100 columns away
if leaf_regions:
    for beam in range(beams):
        row, first, last = engine_slots[beam]
        region = "leaf%d" % beam
        ctx.createRectangularRegion(region, first, max(row - 6, 2), last, row + 6)
        prefix = "crossbar.g_leaf[%d]." % beam
        count = 0
        for name, cell in ctx.cells:
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, region)
                count += 1
        if count == 0:
            raise RuntimeError("floorplan: no cell of crossbar leaf %d" % beam)
    print("floorplan: %d crossbar leaves held by their engines" % beams)

# each engine within 15 rows of its multiplier row and a few columns of its
# window; regions overlap, and other units may still use their sites
if engine_regions:
    for beam in range(beams):
        row, first, last = engine_slots[beam]
        region = "engine%d" % beam
        ctx.createRectangularRegion(region, max(first - 6, 2), max(row - 15, 2), min(last + 6, 124), min(row + 15, 93))
        prefix = "engine[%d]." % beam
        count = 0
        for name, cell in ctx.cells:
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, region)
                count += 1
        if count == 0:
            raise RuntimeError("floorplan: no cell of engine %d" % beam)
    print("floorplan: %d engines held to regions" % beams)

# host port logic under the RGMII pins; free, its command logic drifted
# towards the register decoder and its clk_eth paths crossed 45 columns
# twice (routed runs of c741bfe, seeds 1, 3 and 4)
if host_region:
    ctx.createRectangularRegion("host", 54, 2, 100, 24)
    count = 0
    for name, cell in ctx.cells:
        if name.startswith("host_port.") and cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            ctx.constrainCellToRegion(name, "host")
            count += 1
    if count == 0:
        raise RuntimeError("floorplan: no host port cell")
    print("floorplan: host port region, %d cells" % count)
