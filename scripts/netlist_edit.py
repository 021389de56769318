#!/usr/bin/env python3
import argparse
import json
import re
import sys


def pick(cells, pattern, what):
    matches = sorted(name for name in cells if re.search(pattern, name))
    if not matches:
        sys.exit(f"netlist-edit: no cell matches {what} pattern {pattern}")
    return matches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="nextpnr --write JSON")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="regular expression, the first matching cell is edited")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--clock-of", help="give the cell the clock of the first cell matching this expression")
    action.add_argument("--input-from", help="drive the cell's data input from the first matching cell's output")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            data = json.load(handle)
        module = next(module for module in data["modules"].values()
                      if str(module.get("attributes", {}).get("top", "0")).strip("0 ") != "")
        cells = module["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"netlist-edit: {args.netlist}: {error}")

    target = pick(cells, args.cell, "--cell")
    if args.clock_of:
        donor = pick(cells, args.clock_of, "--clock-of")
        cells[target]["connections"]["CLK"] = list(cells[donor]["connections"]["CLK"])
        change = f"{target} now clocked like {donor}"
    else:
        donor = pick(cells, args.input_from, "--input-from")
        port = next((port for port in ("M", "DI") if cells[target]["connections"].get(port)), None)
        if port is None:
            sys.exit(f"netlist-edit: {target} has no connected data input")
        cells[target]["connections"][port] = list(cells[donor]["connections"]["Q"])
        change = f"{target} {port} now driven by {donor} Q"

    with open(args.output, "w") as handle:
        json.dump(data, handle)
    print(f"netlist-edit: {change}")


if __name__ == "__main__":
    main()
