#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from collections import defaultdict

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
# the majority LUTs of a voter, not its disagreement flag
VOTER = re.compile(r"(_vote|\.voter)\.(?!err)")
REGISTERS = ("TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW")


def main():
    parser = argparse.ArgumentParser(description="distance from the datapath voters of the control copies to the registers they feed")
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("--source", default=r"^control[0-2]\.", help="cells whose copies the voters read")
    parser.add_argument("--far", type=int, default=12, help="distance in tiles counted as far")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    with open(args.routed) as handle:
        netlist = json.load(handle)
    modules = list(netlist["modules"].values())
    if len(modules) != 1:
        sys.exit(f"voter-distance: FAIL expected one flattened module, found {len(modules)}")
    cells = modules[0]["cells"]

    drivers, users, where = {}, defaultdict(list), {}
    for name, cell in cells.items():
        bel = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if bel:
            where[name] = (int(bel.group(1)), int(bel.group(2)))
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    users[bit].append((name, port))
    if not where:
        sys.exit("voter-distance: FAIL no placed cell (NEXTPNR_BEL) in the netlist")

    source = re.compile(args.source)

    def inputs(name):
        cell = cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input" for bit in bits if isinstance(bit, int)]

    def outputs(name):
        cell = cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "output" for bit in bits if isinstance(bit, int)]

    voters = [name for name, cell in cells.items() if VOTER.search(name) and not source.match(name)
              and cell["type"] == "TRELLIS_COMB"
              and any(bit in drivers and source.match(drivers[bit]) for bit in inputs(name))]
    if not voters:
        sys.exit("voter-distance: FAIL no voter reads the control copies")

    # registers reached from each voter through logic only
    pairs, nearest = [], []
    for voter in voters:
        seen, frontier, reached = {voter}, [voter], set()
        while frontier:
            current = frontier.pop()
            for bit in outputs(current):
                for user, _ in users.get(bit, []):
                    if user in seen:
                        continue
                    seen.add(user)
                    if cells[user]["type"] == "TRELLIS_COMB" and "WCK" not in cells[user]["connections"]:
                        frontier.append(user)
                    elif cells[user]["type"] in REGISTERS:
                        reached.add(user)
        own = [(abs(where[voter][0] - where[register][0]) + abs(where[voter][1] - where[register][1]), voter, register)
               for register in reached if voter in where and register in where]
        pairs.extend(own)
        if own:
            nearest.append(min(own))
    if not pairs:
        sys.exit("voter-distance: FAIL no register reached from the voters")

    distances = sorted(pair[0] for pair in pairs)
    per_unit = defaultdict(list)
    for distance, voter, _ in pairs:
        per_unit[re.sub(r"\[\d+\]", "[]", voter.split(".")[0])].append(distance)
    print(f"voter-distance: {len(voters)} voters of the control copies feed {len(pairs)} registers")
    print(f"voter-distance: tiles from voter to register: median {statistics.median(distances)}, "
          f"90th percentile {distances[int(0.9 * (len(distances) - 1))]}, worst {distances[-1]}, "
          f"beyond {args.far}: {sum(1 for d in distances if d > args.far)}")
    for unit, values in sorted(per_unit.items()):
        print(f"voter-distance:   {unit:<12} pairs {len(values):5d}  median {statistics.median(values):5.1f}  worst {max(values)}")
    far = [entry for entry in nearest if entry[0] > args.far]
    print(f"voter-distance: voters whose nearest register is beyond {args.far} tiles: {len(far)} of {len(nearest)}")
    for distance, voter, register in sorted(far, reverse=True)[:args.worst]:
        print(f"voter-distance:   nearest {distance:3d} tiles  {voter} {where[voter]} -> {register} {where[register]}")
    print("voter-distance: worst pairs")
    for distance, voter, register in sorted(pairs, reverse=True)[:args.worst]:
        print(f"voter-distance:   {distance:3d} tiles  {voter} {where[voter]} -> {register} {where[register]}")


if __name__ == "__main__":
    main()
