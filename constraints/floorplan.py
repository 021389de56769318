import json
import os
import re
import sys

record = os.environ.get("CORVINA_FLOORPLAN", "floorplan.json")
gap = int(os.environ.get("CORVINA_REGION_GAP", "4"))
if gap < 3:
    raise RuntimeError(f"floorplan: gap of {gap} tiles, at least 3 needed")


def ports(cell):
    # the port map iterator of the python bindings has no __iter__ of its own
    result = []
    walker = iter(cell.ports)
    while True:
        try:
            item = next(walker)
        except StopIteration:
            return result
        result.append((item.first, item.second.net))


def users_of(net):
    result = []
    walker = net.users if hasattr(net.users, "__next__") else iter(net.users)
    while True:
        try:
            result.append(next(walker).cell)
        except StopIteration:
            return result


def net_of(cell, port):
    for name, net in ports(cell):
        if name == port:
            return net
    return None


locked = sys.modules[type(ctx).__module__].STRENGTH_LOCKED

# logic tiles and their slots
slots = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        slots.setdefault((location.x, location.y), {})[(kind, location.z)] = bel
sites = {tile for tile, bels in slots.items() if any(kind == "TRELLIS_FF" for kind, _ in bels)}
xs = sorted({x for x, _ in sites})
ys = sorted({y for _, y in sites})


def capacity(x0, y0, x1, y1):
    return sum(1 for x, y in sites if x0 <= x <= x1 and y0 <= y <= y1)


def control_set(cell):
    return tuple(net.name if net is not None else "" for net in (net_of(cell, port) for port in ("CLK", "LSR", "CE")))


def tiles_needed(names, density):
    # the two flip-flops of a slice share one clock, reset and enable
    kinds = [ctx.cells[name].type for name in names]
    sets = {}
    for name in names:
        if ctx.cells[name].type == "TRELLIS_FF":
            key = control_set(ctx.cells[name])
            sets[key] = sets.get(key, 0) + 1
    flop_slices = sum((count + 1) // 2 for count in sets.values())
    return max(flop_slices / 4, kinds.count("TRELLIS_COMB") / 8) / density, len(sets), flop_slices


def unit_of(name):
    # a lone flip-flop, or a flip-flop with the one LUT that feeds it and nothing else
    data = net_of(ctx.cells[name], "DI")
    if data is None or data.driver.cell is None:
        return (name,)
    lut = data.driver.cell
    if lut.type != "TRELLIS_COMB" or len(users_of(data)) != 1:
        return None
    if any(net_of(lut, port) is not None for port in ("FCI", "FCO", "OFX", "WCK")):
        return None
    return (lut.name, name)


def bind_anchor(tile, unit):
    # slice D only, so that slices A to C of the tile stay free for a carry chain
    for z in (28, 24):
        comb, flop = tile.get(("TRELLIS_COMB", z)), tile.get(("TRELLIS_FF", z + 1))
        if flop is None or not ctx.checkBelAvail(flop) or (len(unit) == 2 and not ctx.checkBelAvail(comb)):
            continue
        pairs = [(flop, unit[-1])] if len(unit) == 1 else [(comb, unit[0]), (flop, unit[1])]
        for bel, name in pairs:
            ctx.bindBel(bel, ctx.cells[name], locked)
        if all(ctx.isBelLocationValid(bel, False) for bel, _ in pairs):
            return True
        for bel, _ in pairs:
            ctx.unbindBel(bel)
    return False


def anchor(names, box, pitch):
    # one unit on every pitch-th tile of a grid, in name order, so the solver starts inside the box
    if pitch <= 0:
        return 0
    x0, y0, x1, y1 = box
    grid = [slots[(x, y)] for y in range(y0 + pitch // 2, y1 + 1, pitch)
            for x in range(x0 + pitch // 2, x1 + 1, pitch) if (x, y) in sites]
    units = [unit for unit in (unit_of(name) for name in sorted(names) if ctx.cells[name].type == "TRELLIS_FF") if unit]
    if not grid or not units:
        return 0
    step = max(1, len(units) // len(grid))
    bound = 0
    for tile, unit in zip(grid, units[::step]):
        bound += bind_anchor(tile, unit)
    return bound


def constrain(names, region, box):
    ctx.createRectangularRegion(region, *box)
    for name in names:
        ctx.constrainCellToRegion(name, region)


# Control block regions. Each kept instance of the core control block goes in a square of its
# own, two side by side and one below, around a point beside the loop engines and multiplexers
# that the copies steer. Every logic cell of the instance is constrained to its square.
control_density = float(os.environ.get("CORVINA_CONTROL_DENSITY", "0.7"))
control_pitch = int(os.environ.get("CORVINA_CONTROL_ANCHORS", "0"))
centre = [int(value) for value in os.environ.get("CORVINA_CONTROL_CENTRE", "78,47").split(",")]
controls = []
if os.environ.get("CORVINA_CONTROL_REGIONS", "1") == "1":
    pattern = re.compile(r"^control([0-2])\.")
    # cells left out of the regions by name, for trials
    exclude = re.compile(os.environ.get("CORVINA_CONTROL_EXCLUDE", "^$"))
    cells = [[], [], []]
    for name, cell in ctx.cells:
        match = pattern.match(name)
        if match and cell.type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW") and not exclude.search(name):
            cells[int(match.group(1))].append(name)
    if not all(cells):
        raise RuntimeError("floorplan: no control block instances control0 to control2 in the netlist")
    needs = [tiles_needed(names, control_density) for names in cells]
    need = max(entry[0] for entry in needs)
    boxes = None
    # tall stripes side by side, so that each copy faces the others along a long edge
    shape = os.environ.get("CORVINA_CONTROL_SHAPE", "squares")
    height = int(os.environ.get("CORVINA_CONTROL_HEIGHT", "70"))
    for width in range(2, len(xs) // 3) if shape == "stripes" else []:
        left = centre[0] - (3 * width + 2 * gap) // 2
        top = centre[1] - height // 2
        trial = [(left + k * (width + gap), top, left + k * (width + gap) + width - 1, top + height - 1) for k in range(3)]
        if min(capacity(*box) for box in trial) >= need:
            boxes = trial
            break
    for side in range(8, (min(len(xs), len(ys)) - gap) // 2 + 1) if shape == "squares" else []:
        left = centre[0] - (2 * side + gap) // 2
        top = centre[1] - (2 * side + gap) // 2
        trial = [(left, top, left + side - 1, top + side - 1),
                 (left + side + gap, top, left + 2 * side + gap - 1, top + side - 1),
                 (centre[0] - side // 2, top + side + gap, centre[0] - side // 2 + side - 1, top + 2 * side + gap - 1)]
        if min(capacity(*box) for box in trial) >= need:
            boxes = trial
            break
    if boxes is None or min(min(box) for box in boxes) < min(xs) or max(box[2] for box in boxes) > max(xs) \
            or max(box[3] for box in boxes) > max(ys):
        raise RuntimeError(f"floorplan: three control regions of {need:.0f} tiles do not fit around {centre}")
    for k, box in enumerate(boxes):
        bound = anchor(cells[k], box, control_pitch)
        constrain(cells[k], f"control{k}", box)
        kinds = [ctx.cells[name].type for name in cells[k]]
        controls.append({"copy": k, "box": box, "cells": cells[k], "anchors": bound,
                         "flip_flops": kinds.count("TRELLIS_FF"), "luts": kinds.count("TRELLIS_COMB"),
                         "control_sets": needs[k][1], "flip_flop_slices": needs[k][2], "tiles": capacity(*box)})
    print(f"floorplan: control regions {boxes} of {[c['tiles'] for c in controls]} logic tiles, density {control_density}, "
          f"flip-flops, LUTs, control sets and flip-flop slices "
          f"{[(c['flip_flops'], c['luts'], c['control_sets'], c['flip_flop_slices']) for c in controls]}, "
          f"anchors {[c['anchors'] for c in controls]}")

# Receiver regions. The receivers of each bank go in a box against the left edge, over the rows
# of their pads and a few more, as wide as their cells need at the given density.
receiver_density = float(os.environ.get("CORVINA_RECEIVER_DENSITY", "0.5"))
receiver_reach = int(os.environ.get("CORVINA_RECEIVER_REACH", "4"))
receivers = []
if os.environ.get("CORVINA_RECEIVER_REGIONS", "1") == "1":
    pattern = re.compile(os.environ.get("CORVINA_RECEIVER_MATCH", r"^trib\[(\d+)\]\.(receiver|sampler)\."))
    by_bank = {}
    for name, cell in ctx.cells:
        match = pattern.match(name)
        if not match:
            continue
        if cell.type in ("IOLOGIC", "SIOLOGIC"):
            continue
        if cell.type in ("TRELLIS_FF", "TRELLIS_COMB"):
            by_bank.setdefault(int(match.group(1)) // 8, {"cells": [], "rows": []})["cells"].append(name)
    # pad rows from the tributary data pads, which carry their BEL before placement starts
    for name, cell in ctx.cells:
        site = re.match(r"X(\d+)/Y(\d+)/", cell.attrs["BEL"]) if "BEL" in cell.attrs else None
        match = re.match(r"^trib_(?:p|n|in)\[(\d+)\]", name) if site else None
        if match and int(match.group(1)) // 8 in by_bank:
            by_bank[int(match.group(1)) // 8]["rows"].append(int(site.group(2)))
    for bank, entry in sorted(by_bank.items()):
        if not entry["rows"]:
            raise RuntimeError(f"floorplan: no pads found for the receivers of tributaries {8 * bank} to {8 * bank + 7}")
        low = max(min(entry["rows"]) - receiver_reach, min(ys))
        high = min(max(entry["rows"]) + receiver_reach, max(ys))
        need = tiles_needed(entry["cells"], receiver_density)[0]
        box = None
        for width in range(2, len(xs)):
            trial = (min(xs), low, min(xs) + width - 1, high)
            if capacity(*trial) >= need:
                box = trial
                break
        region = f"receivers{bank}"
        constrain(entry["cells"], region, box)
        receivers.append({"bank": bank, "box": box, "cells": entry["cells"], "tiles": capacity(*box)})
    print(f"floorplan: receiver boxes {[r['box'] for r in receivers]}, cells {[len(r['cells']) for r in receivers]}")

with open(record, "w") as handle:
    json.dump({"gap": gap, "controls": controls, "receivers": receivers}, handle)
