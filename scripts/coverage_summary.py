#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# The input is the lcov tracefile that verilator_coverage --write-info makes from merged
# data. Its DA count for a line is nonzero when any coverage point on that line, in any
# instance, was reached, so a line is hit exactly when its count is nonzero.

# macros whose conditional code only one of the two builds compiles
SIMULATION_MACROS = {"CORVINA_INJECT"}
SYNTHESIS_MACROS = {"SYNTHESIS"}
KNOWN_MACROS = SIMULATION_MACROS | SYNTHESIS_MACROS

DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")
COUNT = r"(\d+|-)"
RECORDS = {
    "TN": re.compile(r"[^\n]*"),
    "SF": re.compile(r"\S.*"),
    "DA": re.compile(r"(\d+),(\d+)(,\S+)?"),
    "BRDA": re.compile(rf"(\d+),(\d+),(\d+),{COUNT}"),
    "BRF": re.compile(r"\d+"),
    "BRH": re.compile(r"\d+"),
    "LF": re.compile(r"\d+"),
    "LH": re.compile(r"\d+"),
    "FN": re.compile(r"(\d+,)?(\d+,)?\S+"),
    "FNDA": re.compile(r"\d+,\S+"),
    "FNF": re.compile(r"\d+"),
    "FNH": re.compile(r"\d+"),
}


class InputError(Exception):
    pass


def read_tracefile(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise InputError(f"{path}: empty")

    counts = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}: line {number}"
        if line == "end_of_record":
            if current is None:
                raise InputError(f"{where}: cannot parse, end_of_record outside a record")
            current = None
            continue
        key, colon, value = line.partition(":")
        pattern = RECORDS.get(key)
        if not colon or pattern is None or not pattern.fullmatch(value):
            raise InputError(f"{where}: cannot parse {line[:60]!r}")
        if key == "SF":
            if current is not None:
                raise InputError(f"{where}: cannot parse, SF inside the record of {current}")
            current = os.path.relpath(os.path.normpath(value)) if os.path.isabs(value) else os.path.normpath(value)
            counts.setdefault(current, {})
        elif key == "TN":
            continue
        elif current is None:
            raise InputError(f"{where}: cannot parse, {key} outside a record")
        elif key == "DA":
            match = pattern.fullmatch(value)
            line_number, hits = int(match[1]), int(match[2])
            counts[current][line_number] = counts[current].get(line_number, 0) + hits
    if current is not None:
        raise InputError(f"{path}: cannot parse, the record of {current} has no end_of_record")
    if not counts:
        raise InputError(f"{path}: no source file records")
    return counts


# lines that the simulation build compiles and synthesis never sees, and the reverse
def conditional_lines(path):
    simulation_only = set()
    synthesis_only = set()
    stack = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = DIRECTIVE.match(line)
        if match:
            directive, macro = match[1], match[2]
            if directive in ("ifdef", "ifndef", "elsif"):
                if macro not in KNOWN_MACROS:
                    raise InputError(f"{path}: line {number}: conditional on unknown macro {macro!r}")
                simulation = (macro in SIMULATION_MACROS) == (directive != "ifndef")
                synthesis = (macro in SYNTHESIS_MACROS) == (directive != "ifndef")
                if directive == "elsif":
                    if not stack:
                        raise InputError(f"{path}: line {number}: `elsif without `ifdef")
                    taken = stack.pop()
                    stack.append((simulation and not taken[2], synthesis and not taken[3],
                                  taken[2] or simulation, taken[3] or synthesis))
                else:
                    stack.append((simulation, synthesis, simulation, synthesis))
            elif directive == "else":
                if not stack:
                    raise InputError(f"{path}: line {number}: `else without `ifdef")
                taken = stack.pop()
                stack.append((not taken[2], not taken[3], True, True))
            else:
                if not stack:
                    raise InputError(f"{path}: line {number}: `endif without `ifdef")
                stack.pop()
            continue
        in_simulation = all(level[0] for level in stack)
        in_synthesis = all(level[1] for level in stack)
        if in_simulation and not in_synthesis:
            simulation_only.add(number)
        elif in_synthesis and not in_simulation:
            synthesis_only.add(number)
    if stack:
        raise InputError(f"{path}: `ifdef without `endif")
    return simulation_only, synthesis_only


def ranges(numbers):
    groups = []
    for number in sorted(numbers):
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ", ".join(str(first) if first == last else f"{first}-{last}" for first, last in groups)


def percent(hit, total):
    return f"{100.0 * hit / total:6.1f}%" if total else "      -"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tracefile", type=Path, help="lcov output of verilator_coverage --write-info")
    parser.add_argument("--root", default="rtl", help="source folder whose files are counted")
    parser.add_argument("--list", type=Path, help="file list, so that files without coverage points are shown")
    parser.add_argument("--threshold", type=float, default=90.0, help="minimum total percent of lines hit")
    parser.add_argument("--output", type=Path, help="copy of the summary")
    args = parser.parse_args()

    if args.output is not None and args.output.exists():
        args.output.unlink()

    try:
        counts = read_tracefile(args.tracefile)
        prefix = os.path.normpath(args.root) + os.sep
        design = {name: lines for name, lines in counts.items() if name.startswith(prefix)}
        if not design:
            raise InputError(f"{args.tracefile}: no file under {prefix}")
        listed = []
        if args.list is not None:
            if not args.list.is_file():
                raise InputError(f"{args.list}: no such file")
            for line in args.list.read_text().splitlines():
                line = line.split("#", 1)[0].strip()
                if line:
                    listed.append(os.path.normpath(line))
        rows = []
        for name in sorted(set(design) | {name for name in listed if name.startswith(prefix)}):
            source = Path(name)
            if not source.is_file():
                raise InputError(f"{name}: source file missing")
            simulation_only, synthesis_only = conditional_lines(source)
            lines = design.get(name, {})
            extra = [line for line in lines if line > len(source.read_text().splitlines())]
            if extra:
                raise InputError(f"{name}: coverage on line {extra[0]}, past the end of the file")
            rows.append((name, lines, simulation_only, synthesis_only))
    except (InputError, OSError) as error:
        sys.exit(f"coverage_summary: {error}")

    report = []
    report.append(f"line coverage of {prefix} from {args.tracefile}")
    report.append("")
    report.append(f"{'file':<34} {'hit':>5} {'lines':>5} {'percent':>7}   {'simulation only':>15}")
    total_hit = total_lines = only_hit = only_lines = uncompiled = 0
    uncovered = []
    for name, lines, simulation_only, synthesis_only in rows:
        seen = {line: hits for line, hits in lines.items() if line not in simulation_only}
        only = {line: hits for line, hits in lines.items() if line in simulation_only}
        hit = sum(1 for hits in seen.values() if hits)
        hit_only = sum(1 for hits in only.values() if hits)
        total_hit += hit
        total_lines += len(seen)
        only_hit += hit_only
        only_lines += len(only)
        uncompiled += len(synthesis_only)
        note = f"{hit_only}/{len(only)}" if only else ""
        if not lines:
            note = "no coverage points"
        report.append(f"{name:<34} {hit:>5} {len(seen):>5} {percent(hit, len(seen))}   {note:>15}")
        missed = [line for line, hits in seen.items() if not hits]
        if missed:
            uncovered.append(f"{name}: {ranges(missed)}")
        missed = [line for line, hits in only.items() if not hits]
        if missed:
            uncovered.append(f"{name}: {ranges(missed)} (simulation only)")

    report.append("")
    report.append(f"{'total, lines synthesis sees':<34} {total_hit:>5} {total_lines:>5} {percent(total_hit, total_lines)}")
    report.append(f"{'total, with simulation-only lines':<34} {total_hit + only_hit:>5} {total_lines + only_lines:>5} "
                  f"{percent(total_hit + only_hit, total_lines + only_lines)}")
    report.append(f"{uncompiled} source lines are compiled only by synthesis and carry no coverage points.")
    report.append("")
    report.append("lines never reached")
    report.extend(uncovered or ["none"])

    figure = 100.0 * total_hit / total_lines if total_lines else 0.0
    passed = total_lines > 0 and figure >= args.threshold
    report.append("")
    if passed:
        report.append(f"coverage {figure:.1f}% meets the threshold of {args.threshold:g}%")
    else:
        report.append(f"coverage {figure:.1f}% is below the threshold of {args.threshold:g}%")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.output is not None:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
