import json
import math
import os
import re
import sys

core_clock = os.environ.get("CORVINA_CORE_CLOCK", "clk_core")
record = os.environ.get("CORVINA_FLOORPLAN", "floorplan.json")
gap = int(os.environ.get("CORVINA_REGION_GAP", "4"))
density = float(os.environ.get("CORVINA_REGION_DENSITY", "0.9"))
per_tile = int(os.environ.get("CORVINA_FLOPS_PER_TILE", "8"))
margin = int(os.environ.get("CORVINA_REGION_MARGIN", "12"))
copy_regions = os.environ.get("CORVINA_COPY_REGIONS", "0") == "1"
domains = [name for name in os.environ.get("CORVINA_DOMAINS", "clk_rxa,clk_rxb,clk_tx").split(",") if name]
domain_density = float(os.environ.get("CORVINA_DOMAIN_DENSITY", "0.4"))
domain_reach = int(os.environ.get("CORVINA_DOMAIN_REACH", "8"))
domain_mode = os.environ.get("CORVINA_DOMAIN_MODE", "bind")
domain_logic = os.environ.get("CORVINA_DOMAIN_LOGIC", "1") == "1" and domain_mode == "region"
domain_per_tile = int(os.environ.get("CORVINA_DOMAIN_FLOPS_PER_TILE", "4"))
domain_band = int(os.environ.get("CORVINA_DOMAIN_BAND", "10"))
# the cells of a domain that go to its region, by name (for example only the receivers)
domain_match = re.compile(os.environ.get("CORVINA_DOMAIN_MATCH", ""))

if gap < 3:
    raise RuntimeError(f"floorplan: gap of {gap} tiles, at least 3 needed")

copy_pattern = re.compile(r"\.copy([0-2])\.|\.chain\[([0-2])\]\.")
fixed = sys.modules[type(ctx).__module__].STRENGTH_FIXED


def net_of(cell, port):
    try:
        return cell.ports[port].net
    except (IndexError, KeyError):
        return None


def on_core_clock(cell):
    clock = net_of(cell, "CLK")
    return clock is not None and (clock.name == core_clock or clock.name.startswith(f"$glbnet${core_clock}"))


def chained(cell):
    return any(net_of(cell, port) is not None for port in ("FCI", "FCO", "OFX", "FXA", "FXB"))


# cells that the packer tied together: a flip-flop on DI with its LUT, carry chains, wide multiplexers
parent = {}


def find(name):
    while parent.setdefault(name, name) != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def join(a, b):
    parent[find(a)] = find(b)


for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        data = net_of(cell, "DI")
        if data is not None and data.driver.cell is not None:
            join(name, data.driver.cell.name)
    elif cell.type == "TRELLIS_COMB":
        for port in ("FCO", "OFX"):
            net = net_of(cell, port)
            if net is not None:
                for user in net.users:
                    join(name, user.cell.name)

clusters = {}
for name in parent:
    clusters.setdefault(find(name), []).append(name)

# The control block of copy k is its copy flip-flops on the core clock that share the commonest
# reset net, which is the core domain reset. Crossings and synchronizers have reset nets of their
# own and stay beside the logic they serve.
by_reset = [{}, {}, {}]
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not on_core_clock(cell):
        continue
    match = copy_pattern.search(name)
    reset = net_of(cell, "LSR")
    if match and reset is not None:
        by_reset[int(match.group(1) or match.group(2))].setdefault(reset.name, []).append(name)
if not all(by_reset):
    raise RuntimeError(f"floorplan: no core-domain copies on {core_clock}")
reset_nets = [max(groups, key=lambda net: len(groups[net])) for groups in by_reset]
members = [by_reset[k][reset_nets[k]] for k in range(3)]
cluster_copies = {}
for k in range(3):
    for name in members[k]:
        if name in parent:
            cluster_copies.setdefault(find(name), set()).add(k)

# Placement units are single flip-flops and LUT and flip-flop pairs. A carry chain or wide
# multiplexer can hold flip-flops of two copies, so larger clusters are left to the placer.
units = [[], [], []]
left_free = [0, 0, 0]
for k in range(3):
    for name in sorted(members[k]):
        if name not in parent:
            units[k].append((name,))
            continue
        cells = clusters[find(name)]
        lut = [other for other in cells if ctx.cells[other].type == "TRELLIS_COMB"]
        if len(cells) == 2 and len(lut) == 1 and not chained(ctx.cells[lut[0]]) and cluster_copies[find(name)] == {k}:
            units[k].append((lut[0], name))
        else:
            left_free[k] += 1

# tiles with flip-flop sites, and the slots of each tile
slots = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        slots.setdefault((location.x, location.y), {})[(kind, location.z)] = bel
sites = {tile: 1 for tile, bels in slots.items() if any(kind == "TRELLIS_FF" for kind, _ in bels)}
xs = [x for x, _ in sites]
ys = [y for _, y in sites]
centre_x = (min(xs) + max(xs)) // 2
centre_y = (min(ys) + max(ys)) // 2

# logic tiles below and left of each tile, for quick region sums
width_total = max(xs) + 2
height_total = max(ys) + 2
table = [[0] * (height_total + 1) for _ in range(width_total + 1)]
for x in range(width_total):
    for y in range(height_total):
        table[x + 1][y + 1] = sites.get((x, y), 0) + table[x][y + 1] + table[x + 1][y] - table[x][y]


def capacity(x0, y0, x1, y1):
    x0, y0 = max(x0, 0), max(y0, 0)
    x1, y1 = min(x1, width_total - 1), min(y1, height_total - 1)
    if x1 < x0 or y1 < y0:
        return 0
    return table[x1 + 1][y1 + 1] - table[x0][y1 + 1] - table[x1 + 1][y0] + table[x0][y0]


def try_bind(pairs):
    done = []
    for bel, name in pairs:
        ctx.bindBel(bel, ctx.cells[name], fixed)
        done.append(bel)
    if all(ctx.isBelLocationValid(bel, False) for bel in done):
        return True
    for bel in done:
        ctx.unbindBel(bel)
    return False


def flops_used(tile):
    return sum(1 for (kind, _), bel in tile.items() if kind == "TRELLIS_FF" and not ctx.checkBelAvail(bel))


def bind_in_tile(tile, unit):
    # a unit is a lone flip-flop or a LUT with the flip-flop it feeds, bound to one slice half
    for z in range(0, 32, 4):
        comb, flop = tile.get(("TRELLIS_COMB", z)), tile.get(("TRELLIS_FF", z + 1))
        if flop is None or not ctx.checkBelAvail(flop):
            continue
        if len(unit) == 2 and (comb is None or not ctx.checkBelAvail(comb)):
            continue
        pairs = [(flop, unit[-1])] if len(unit) == 1 else [(comb, unit[0]), (flop, unit[1])]
        if try_bind(pairs):
            return True
    return False


# Domain regions. The receivers sit against the left I/O beside their banks and the transmit
# side against the right I/O. A cell goes to its domain's region when every register that feeds
# it or that it feeds is clocked in that domain, so crossings and the core stay free.
def clock_domain(cell):
    clock = net_of(cell, "CLK")
    if clock is None:
        return None
    return clock.name.replace("$glbnet$", "").split("$")[0]


domain_of_ff = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        domain_of_ff[name] = clock_domain(cell)

OUTPUTS = ("F", "OFX", "FCO", "F0", "F1", "OFX0", "OFX1")
forward_memo = {}
backward_memo = {}


def logic_cell(cell):
    # distributed RAM halves are written on a clock, so they end a cone like a register
    return cell.type == "TRELLIS_COMB" and net_of(cell, "WCK") is None and net_of(cell, "WRE") is None


def reach(name, memo, step):
    # iterative depth-first walk through combinational cells, so deep cones do not recurse
    if name in memo:
        return memo[name]
    stack = [(name, False)]
    open_cells = set()
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        neighbours = step(ctx.cells[current])
        pending = [other for kind, other in neighbours
                   if kind == "comb" and other not in memo and other != current and other not in open_cells]
        if pending and not expanded:
            open_cells.add(current)
            stack.append((current, True))
            stack.extend((other, False) for other in pending)
            continue
        open_cells.discard(current)
        found = set()
        for kind, other in neighbours:
            if kind == "comb":
                found |= memo.get(other, {"?"})
            else:
                found.add(other)
        memo[current] = found
    return memo[name]


def ports(cell):
    # the port map iterator of the python bindings has no __iter__ of its own
    result = []
    walker = iter(cell.ports)
    while True:
        try:
            item = next(walker)
        except StopIteration:
            return result
        result.append((item.first, item.second))


def sinks(cell):
    result = []
    for port_name, port in ports(cell):
        if port_name not in OUTPUTS or port.net is None:
            continue
        for user in port.net.users:
            target = user.cell
            if target.type == "TRELLIS_FF":
                result.append(("domain", domain_of_ff[target.name]))
            elif logic_cell(target):
                result.append(("comb", target.name))
            else:
                result.append(("domain", "other"))
    return result


def sources(cell):
    result = []
    for port_name, port in ports(cell):
        if port_name in OUTPUTS or port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell
        if driver.type == "TRELLIS_FF":
            result.append(("domain", domain_of_ff[driver.name]))
        elif logic_cell(driver):
            result.append(("comb", driver.name))
        elif driver.type in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
            continue
        else:
            result.append(("domain", "other"))
    return result


# region boxes from the pads of each domain, grown inward until they hold the domain's cells
pads = {}
for name, cell in ctx.cells:
    if cell.type in ("IOLOGIC", "SIOLOGIC") and name.endswith("$IOL"):
        # pads are bound from their BEL attribute only when placement starts
        pad = ctx.cells[name[:-len("$IOL")]]
        site = re.match(r"X(\d+)/Y(\d+)/", pad.attrs["BEL"] if "BEL" in pad.attrs else "")
        domain = clock_domain(cell)
        if domain is not None and site:
            pads.setdefault(domain, []).append((int(site.group(1)), int(site.group(2))))

domain_cells = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        domain = domain_of_ff[name]
    elif logic_cell(cell) and domain_logic:
        touched = reach(name, forward_memo, sinks) | reach(name, backward_memo, sources)
        domain = next(iter(touched)) if len(touched) == 1 else None
    else:
        continue
    if domain in domains and domain_match.search(name):
        domain_cells.setdefault(domain, []).append(name)

domain_boxes = {}
domain_bound = {}
domain_constrained = {}
for domain in domains:
    spots = pads.get(domain)
    if not spots or domain not in domain_cells:
        raise RuntimeError(f"floorplan: no pads or cells for domain {domain}")
    kinds = [ctx.cells[name].type for name in domain_cells[domain]]
    need_tiles = max(kinds.count("TRELLIS_FF"), kinds.count("TRELLIS_COMB")) / 8 / domain_density
    low = max(min(y for _, y in spots) - domain_reach, min(ys))
    high = min(max(y for _, y in spots) + domain_reach, max(ys))
    left_side = spots[0][0] < centre_x
    for width in range(8, max(xs)):
        x0, x1 = (min(xs), min(xs) + width - 1) if left_side else (max(xs) - width + 1, max(xs))
        if capacity(x0, low, x1, high) >= need_tiles:
            break
    domain_boxes[domain] = (x0, low, x1, high)
    region = f"domain_{domain}"
    ctx.createRectangularRegion(region, x0, low, x1, high)
    if domain_mode == "region":
        for name in domain_cells[domain]:
            ctx.constrainCellToRegion(name, region)
        domain_constrained[domain] = domain_cells[domain]
        continue

    # Both placers left cells far outside a region constraint and then failed to legalise,
    # so the domain's flip-flops are bound here instead, tributary by tributary in pad order,
    # column by column from the pad side within bands of a few rows, so each tributary takes a
    # compact block. A flip-flop fed by a LUT of its own is bound together with that LUT,
    # because the placers move such a pair as one cluster and a lone bound flip-flop broke the
    # annealer's refinement. Flip-flops in larger clusters and the logic between the bound
    # cells are left to the placer.
    def order(unit):
        match = re.match(r"trib\[(\d+)\]\.", unit[-1])
        return (int(match.group(1)) if match else 99, unit[-1])

    domain_units = []
    for name in domain_cells[domain]:
        if name not in parent:
            domain_units.append((name,))
            continue
        cells = clusters[find(name)]
        lut = [other for other in cells if ctx.cells[other].type == "TRELLIS_COMB"]
        if len(cells) == 1:
            domain_units.append((name,))
        elif len(cells) == 2 and len(lut) == 1 and not chained(ctx.cells[lut[0]]):
            domain_units.append((lut[0], name))

    columns = range(x0, x1 + 1) if left_side else range(x1, x0 - 1, -1)
    tiles = [slots[(x, y)] for band in range(low, high + 1, domain_band) for x in columns
             for y in range(band, min(band + domain_band, high + 1)) if (x, y) in sites]
    tile_index = 0
    domain_bound[domain] = 0
    for unit in sorted(domain_units, key=order):
        placed = False
        while tile_index < len(tiles) and not placed:
            tile = tiles[tile_index]
            placed = flops_used(tile) < domain_per_tile and bind_in_tile(tile, unit)
            if not placed:
                tile_index += 1
        if not placed:
            raise RuntimeError(f"floorplan: domain {domain} ran out of tiles")
        for name in unit:
            ctx.constrainCellToRegion(name, region)
        domain_constrained.setdefault(domain, []).extend(unit)
        domain_bound[domain] += 1
print(f"floorplan: domain regions {domain_boxes}, {domain_mode} mode, "
      f"cells {dict((d, len(c)) for d, c in domain_cells.items())}, bound units {domain_bound}")


# The copy regions are optional, because the image with them bound has not routed.
boxes, bound = [], [0, 0, 0]
if copy_regions:
    # Three equal slabs stacked in the centre, each as wide as the die less a margin at either
    # side for the receivers and the transmit side. Copies of one register are bound at the same
    # place in each slab, so they lie one slab pitch apart and their voter can sit between them.
    need = max(math.ceil(len(units[k]) / 8) for k in range(3)) / density
    left, right = min(xs) + margin, max(xs) - margin
    boxes = None
    for height in range(2, (max(ys) - min(ys) + 1 - 2 * gap) // 3 + 1):
        bottom = centre_y - (3 * height + 2 * gap) // 2
        trial = [(left, bottom + k * (height + gap), right, bottom + k * (height + gap) + height - 1) for k in range(3)]
        if min(capacity(*box) for box in trial) >= need:
            boxes = trial
            break
    if boxes is None:
        raise RuntimeError(f"floorplan: three slabs of {need:.0f} tiles do not fit in the die")

    # The analytical placers legalize a region cell only near its solved position and fail when that
    # lies far outside the region, and weak bindings did not hold, so every unit is bound here firmly,
    # in name order so that the bits of one register sit together. The placer then treats the
    # control block as fixed.
    bound = [0, 0, 0]
    for k, (x0, y0, x1, y1) in enumerate(boxes):
        region = f"tmr_copy{k}"
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        tiles = [slots[(x, y)] for x in range(x0, x1 + 1) for y in range(y0, y1 + 1) if (x, y) in sites]
        tile_index = 0
        for unit in units[k]:
            while tile_index < len(tiles):
                tile = tiles[tile_index]
                if flops_used(tile) < per_tile and bind_in_tile(tile, unit):
                    break
                tile_index += 1
            if tile_index >= len(tiles):
                raise RuntimeError(f"floorplan: region {k} ran out of tiles after {bound[k]} units")
            for name in unit:
                ctx.constrainCellToRegion(name, region)
            bound[k] += 1

# Control block regions. The three kept instances of the core control block get three equal
# squares around the die centre, two side by side and one below, so that no two lie more than
# one square and a gap apart. Every flip-flop of instance k is bound in square k, with the LUT
# that feeds it where the two form a pair, spread evenly over the square. The solver then draws
# the rest of the instance's logic towards its own flip-flops, and that logic is constrained to
# the square as well (CORVINA_CONTROL_LOGIC=free leaves it to the placer, for comparison).
control_regions = os.environ.get("CORVINA_CONTROL_REGIONS", "0") == "1"
control_density = float(os.environ.get("CORVINA_CONTROL_DENSITY", "0.6"))
control_logic = os.environ.get("CORVINA_CONTROL_LOGIC", "region")
control_boxes, control_cells, control_bound = [], [[], [], []], [0, 0, 0]
if control_regions:
    control_pattern = re.compile(r"^control([0-2])\.")
    for name, cell in ctx.cells:
        match = control_pattern.match(name)
        if match and cell.type in ("TRELLIS_FF", "TRELLIS_COMB"):
            control_cells[int(match.group(1))].append(name)
    if not all(control_cells):
        raise RuntimeError("floorplan: no control block instances control0 to control2 in the netlist")
    counts = [(sum(1 for n in cells if ctx.cells[n].type == "TRELLIS_FF"),
               sum(1 for n in cells if ctx.cells[n].type == "TRELLIS_COMB")) for cells in control_cells]
    need = max(max(pair) for pair in counts) / 8 / control_density
    for side in range(8, (min(max(xs) - min(xs), max(ys) - min(ys)) - gap) // 2):
        left = centre_x - (2 * side + gap) // 2
        top = centre_y - (2 * side + gap) // 2
        trial = [(left, top, left + side - 1, top + side - 1),
                 (left + side + gap, top, left + 2 * side + gap - 1, top + side - 1),
                 (centre_x - side // 2, top + side + gap, centre_x - side // 2 + side - 1, top + 2 * side + gap - 1)]
        if min(capacity(*box) for box in trial) >= need:
            control_boxes = trial
            break
    if not control_boxes:
        raise RuntimeError(f"floorplan: three control squares of {need:.0f} tiles do not fit in the die")

    for k, (x0, y0, x1, y1) in enumerate(control_boxes):
        region = f"control{k}"
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        flops = sorted(n for n in control_cells[k] if ctx.cells[n].type == "TRELLIS_FF")
        own = set(control_cells[k])
        units_k = []
        for name in flops:
            cells = clusters.get(find(name), [name]) if name in parent else [name]
            lut = [other for other in cells if ctx.cells[other].type == "TRELLIS_COMB"]
            if len(cells) == 2 and len(lut) == 1 and not chained(ctx.cells[lut[0]]) and lut[0] in own:
                units_k.append((lut[0], name))
            elif len(cells) == 1:
                units_k.append((name,))
        # A flip-flop that the packer tied to a carry chain or a wider cluster is left to the
        # placer inside the square. Bound one by one at spread tiles, such flip-flops pinned
        # their chain to slices that no run of whole slices could reach, and neither placer
        # legalised it (runs/2026-12-21-pnr-regions-980b8ef.md).
        tiles = [slots[(x, y)] for y in range(y0, y1 + 1) for x in range(x0, x1 + 1) if (x, y) in sites]
        share = min(8, math.ceil(len(units_k) / len(tiles)) + 1)
        tile_index = 0
        for unit in units_k:
            placed = False
            for attempt in range(len(tiles)):
                tile = tiles[(tile_index + attempt) % len(tiles)]
                placed = flops_used(tile) < share and bind_in_tile(tile, unit)
                if placed:
                    tile_index = (tile_index + attempt + 1) % len(tiles)
                    break
            if not placed:
                raise RuntimeError(f"floorplan: control region {k} ran out of sites after {control_bound[k]} units")
            control_bound[k] += 1
        bound_names = {name for unit in units_k for name in unit}
        for name in control_cells[k]:
            if name in bound_names or ctx.cells[name].type == "TRELLIS_FF" or control_logic == "region":
                ctx.constrainCellToRegion(name, region)
    print(f"floorplan: control regions {control_boxes}, flip-flops and LUTs {counts}, "
          f"bound units {control_bound}, other logic {control_logic}")

with open(record, "w") as handle:
    json.dump({"clock": core_clock, "resets": reset_nets, "gap": gap, "margin": margin, "density": density,
               "regions": [{"copy": k, "box": boxes[k], "flops": len(members[k]), "bound": bound[k],
                            "left_free": left_free[k], "tiles": capacity(*boxes[k]),
                            "cells": [name for unit in units[k] for name in unit]}
                           for k in range(len(boxes))],
               "domains": [{"domain": domain, "box": domain_boxes[domain], "cells": domain_constrained.get(domain, [])}
                           for domain in domains],
               "controls": [{"copy": k, "box": control_boxes[k], "bound": control_bound[k],
                             "cells": control_cells[k] if control_logic == "region" else []}
                            for k in range(len(control_boxes))]}, handle)
if copy_regions:
    print(f"floorplan: regions {boxes}, copy flip-flops {[len(m) for m in members]}, bound {bound}, "
          f"left in larger clusters {left_free}")
