#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

# units of the customer's breakdown, with its estimates (LUTs, block RAMs, multipliers)
UNITS = [
    ("bus", "Host register bus", 800, 0, 0),
    ("receivers", "Tributary receivers", 16 * 600, 0, 0),
    ("mappers", "Low-order mappers and elastic stores", 16 * 800, 16 * 3, 0),
    ("loops", "Phase and rate loops", 20 * 250, 0, 20 * 4),
    ("containers", "Container multiplexers", 4 * 1500, 4 * 8, 0),
    ("outer", "Outer framer, lane distribution and gearbox", 3000, 8, 0),
    ("tmr", "Triplicated timing, control and register state, voters", 9000, 0, 0),
    ("ecc", "SEC-DED encoders and decoders, scrubber", 2500, 0, 0),
    ("monitor", "Performance monitor and event trace", 1500, 24, 0),
    ("other", "Clocks, resets and other", None, None, None),
]

TRIB = r"trib\[\d+\]"
CONT = r"cont\[\d+\]"
ECC_NAMES = r"(codeword|stored|syndrome|checked|rd_data|rd_sec|rd_ded|ecc_sec|ecc_ded|sec_class|ded_class|sec_flags|ded_flags|time_code|event_code)"

# First match wins. A rule can be limited to some cell types or leave some out, so that
# the block RAM behind an encoder stays with the unit that owns the store. Cells without a
# hierarchical name are glue logic of the top, named after one of its nets.
RULES = [
    ("other", r".*", {"$scopeinfo"}, None),
    ("tmr", r".*", {"tmr_copy", "tmr_vote", "tmr_majority"}, None),
    ("tmr", rf"({CONT}\.timer|outer_timer)\.", None, None),
    ("ecc", rf"({TRIB}\.store|{CONT}\.mux|gear|monitoring\.(monitor|trace))\.{ECC_NAMES}", None, {"DP16KD"}),
    ("ecc", r"gear\.staged_syndrome|monitoring\.\w+\.(host|sweep)_syndrome|monitoring\.scrubber\.", None, {"DP16KD"}),
    ("bus", r"(bus|bus_stub|clear_(rxa|rxb|core)_xing)\.", None, None),
    ("receivers", rf"({TRIB}\.(receiver|sampler|rate_cross)|gate)\b", None, None),
    ("mappers", rf"{TRIB}\.(store\.|fill)", None, None),
    ("loops", rf"({TRIB}|{CONT})\.loop\.|{CONT}\.engine\.|outer_engine\.", None, None),
    ("tmr", r"(control[0-2]|check)\b", None, None),
    ("containers", rf"{CONT}\.mux\.", None, None),
    ("outer", r"(framer\.|gear\.|lane\[\d+\]\.|forward_clock$)", None, None),
    ("monitor", r"(monitoring|sources)\.", None, None),
    ("other", r"(clocks|time_base|monitor|timing)\.", None, None),
    ("other", r"(alarm_(rxa|rxb|reg|core)_reg|alarm_pin|alarm_view_sync|group_edge|\w+_collect|\w+_flags)\.", None, None),
    ("other", r"[^.]+$", None, None),
]

def base_type(cell_type):
    # $paramod\tmr_copy\W=... and $paramod$<hash>\tmr_copy both name the module second
    return cell_type.split("\\")[1] if cell_type.startswith("$paramod") else cell_type


def module_counts(modules, name, memo):
    if name in memo:
        return memo[name]
    counts = Counter()
    for cell in modules[name]["cells"].values():
        counts += leaf_counts(modules, cell["type"], memo)
    memo[name] = counts
    return counts


def leaf_counts(modules, cell_type, memo):
    module = modules.get(cell_type)
    if module is None or module["attributes"].get("blackbox") or module["attributes"].get("whitebox") \
            or not module["cells"]:
        return Counter({base_type(cell_type): 1})
    return module_counts(modules, cell_type, memo)


def classify(name, cell_type, rules):
    kind = base_type(cell_type)
    for unit, pattern, only, never in rules:
        if only is not None and kind not in only:
            continue
        if never is not None and kind in never:
            continue
        if pattern.match(name):
            return unit
    return None


def lut_equivalent(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]


def read_resources(path):
    text = open(path).read()
    match = re.search(r"LUT4 equivalent (\d+)", text)
    flops = re.search(r"TRELLIS_FF (\d+), DP16KD (\d+), MULT18X18D (\d+)", text)
    if not match or not flops:
        sys.exit(f"unit-utilization: no totals found in {path}")
    return int(match[1]), int(flops[1]), int(flops[2]), int(flops[3])


def number(value):
    return "" if value is None else f"{value:,}"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="corvina_top")
    parser.add_argument("--resources", help="resources.txt of the same synthesis, whose totals must match")
    parser.add_argument("--output")
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]
    if args.top not in modules:
        sys.exit(f"unit-utilization: no module {args.top} in {args.netlist}")
    rules = [(unit, re.compile(pattern), only, never) for unit, pattern, only, never in RULES]

    # sum every cell of the top into its unit
    memo = {}
    totals = {unit[0]: Counter() for unit in UNITS}
    unmatched = []
    for name, cell in modules[args.top]["cells"].items():
        unit = classify(name, cell["type"], rules)
        if unit is None:
            unmatched.append(f"{name} ({base_type(cell['type'])})")
            continue
        totals[unit] += leaf_counts(modules, cell["type"], memo)

    if unmatched:
        print(f"unit-utilization: FAIL {len(unmatched)} cells match no unit")
        for name in sorted(unmatched)[:200]:
            print(f"  {name}")
        if len(unmatched) > 200:
            print(f"  and {len(unmatched) - 200} more")
        sys.exit(1)

    whole = sum(totals.values(), Counter())
    if args.resources:
        expected = read_resources(args.resources)
        found = (lut_equivalent(whole), whole["TRELLIS_FF"], whole["DP16KD"], whole["MULT18X18D"])
        if found != expected:
            sys.exit(f"unit-utilization: FAIL unit sums {found} differ from the synthesis totals {expected}")

    # table beside the estimates
    rows = []
    for key, title, luts, rams, multipliers in UNITS:
        counts = totals[key]
        rows.append((title, number(lut_equivalent(counts)), number(luts), number(counts["TRELLIS_FF"]),
                     number(counts["DP16KD"]), number(rams), number(counts["MULT18X18D"]), number(multipliers)))
    estimates = [unit for unit in UNITS if unit[2] is not None]
    rows.append(("Total", number(lut_equivalent(whole)), number(sum(unit[2] for unit in estimates)),
                 number(whole["TRELLIS_FF"]), number(whole["DP16KD"]), number(sum(unit[3] for unit in estimates)),
                 number(whole["MULT18X18D"]), number(sum(unit[4] for unit in estimates))))
    header = ("Unit", "LUT4 eq.", "Estimate", "FFs", "DP16KD", "Estimate", "MULT18", "Estimate")
    text = table(rows, header) + "\n"

    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
