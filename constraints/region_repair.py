import json
import os
import sys

# nextpnr's annealing refinement checks the region of the cell it moves but not of the cell it
# swaps into the old site, so a few region cells end just outside their region. Each is moved
# back to the nearest free site of its region where the tile stays legal.
record = os.environ.get("CORVINA_FLOORPLAN", "floorplan.json")
with open(record) as handle:
    plan = json.load(handle)
weak = sys.modules[type(ctx).__module__].STRENGTH_WEAK


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        sites.setdefault(kind, []).append((location.x, location.y, bel))


def chained(cell):
    for port in ("FCI", "FCO", "OFX", "WCK", "WRE"):
        try:
            if cell.ports[port].net is not None:
                return True
        except (IndexError, KeyError):
            pass
    return False


moved, stuck = 0, []
groups = [(f"control square {entry['copy']}", entry) for entry in plan["controls"]] + \
         [(f"receiver box {entry['bank']}", entry) for entry in plan["receivers"]]
for label, entry in groups:
    box = entry["box"]
    own_sites = {kind: [site for site in found if inside(site[0], site[1], box)] for kind, found in sites.items()}
    for name in entry["cells"]:
        cell = ctx.cells[name]
        old = cell.bel
        here = ctx.getBelLocation(old)
        if inside(here.x, here.y, box):
            continue
        if chained(cell):
            stuck.append(name)
            continue
        candidates = sorted((abs(x - here.x) + abs(y - here.y), x, y, bel) for x, y, bel in own_sites[cell.type]
                            if ctx.checkBelAvail(bel))
        done = False
        for _, _, _, bel in candidates[:400]:
            ctx.unbindBel(old)
            ctx.bindBel(bel, cell, weak)
            if ctx.isBelLocationValid(bel, False):
                done = True
                break
            ctx.unbindBel(bel)
            ctx.bindBel(old, cell, weak)
        if done:
            moved += 1
        else:
            stuck.append(name)
print(f"region-repair: {moved} cells moved back into their regions, {len(stuck)} left outside")
for name in stuck[:20]:
    print(f"region-repair: left outside {name}")
