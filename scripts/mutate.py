#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FIELDS = ["id", "file", "line", "operator", "text_sha1", "check", "status", "note"]

# fixed operator list: name, file kind, pattern, replacement
OPERATORS = [
    ("rel_eq", "rtl", r"==", "!="),
    ("rel_ne", "rtl", r"!=", "=="),
    ("rel_lt", "rtl", r"(?<=\s)<(?=\s)", "<="),
    ("logic_and", "rtl", r"&&", "||"),
    ("logic_or", "rtl", r"\|\|", "&&"),
    ("arith_add", "rtl", r"(?<=\w|\)|\]) \+ (?=\w|\(|\{)", " - "),
    ("arith_sub", "rtl", r"(?<=\w|\)|\]) - (?=\w|\(|\{)", " + "),
    ("const_inc", "rtl", r"(?<!['\w])\d+(?!['\w.])", None),
    ("bool_flip", "rtl", r"1'b[01]", None),
    ("cond_negate", "rtl", r"\bif \((.*)\)\s*(begin)?\s*$", None),
    ("lpf_freq", "lpf", r"FREQUENCY (PORT|NET) \"[^\"]+\" ([0-9.]+) MHZ", None),
    ("lpf_iotype", "lpf", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lpf_site", "lpf", r"LOCATE COMP \"[^\"]+\" SITE \"([A-Z]+)([0-9]+)\"", None),
]

# compiler messages that end a build, as opposed to a check that ran and failed
BUILD_ERRORS = ("%Error: Exiting due to", "ERROR: ", "syntax error")

# the check that must catch a fault in each part of the tree
CHECKS = [("constraints/", "pin-check"), ("rtl/clock/", "unit-clock"), ("rtl/reg/", "unit-test"),
          ("rtl/monitor/", "unit-test"), ("rtl/", "sim-short")]


def sha1(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:12]


def kind_of(path):
    if path.startswith("rtl/") and path.endswith(".sv"):
        return "rtl"
    if path.startswith("constraints/") and path.endswith(".lpf"):
        return "lpf"
    return None


def tracked_files(root):
    out = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True, check=True)
    return [f for f in out.stdout.split() if kind_of(f)]


def sim_only_lines(lines):
    # lines inside `ifdef CORVINA_INJECT blocks are not part of the design
    skip = set()
    depth = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("`ifdef CORVINA_INJECT") or stripped.startswith("`ifndef SYNTHESIS"):
            depth = 1
        elif depth and stripped.startswith("`else"):
            depth = 0
        elif depth and stripped.startswith("`endif"):
            depth = 0
        if depth:
            skip.add(number)
    return skip


def candidates(root):
    result = []
    for path in tracked_files(root):
        kind = kind_of(path)
        with open(os.path.join(root, path)) as handle:
            lines = handle.read().split("\n")
        skip = sim_only_lines(lines) if kind == "rtl" else set()
        for number, line in enumerate(lines, 1):
            code = line.split("//")[0]
            if number in skip or not code.strip() or code.lstrip().startswith(("`", "import", "module", "package")):
                continue
            for name, op_kind, pattern, _ in OPERATORS:
                if op_kind == kind and re.search(pattern, code):
                    result.append((path, number, name, sha1(line)))
    return result


def mutate_line(line, operator):
    name, _, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    code, sep, comment = line.partition("//")
    match = re.search(pattern, code)
    if not match:
        return None
    if name == "const_inc":
        new = str(int(match.group(0)) + 1)
    elif name == "bool_flip":
        new = "1'b1" if match.group(0) == "1'b0" else "1'b0"
    elif name == "cond_negate":
        new = "if (!(" + match.group(1) + "))" + (" begin" if match.group(2) else "")
    elif name == "lpf_freq":
        value = float(match.group(2)) / 2
        new = match.group(0).replace(match.group(2), f"{value:g}")
    elif name == "lpf_site":
        new = match.group(0).replace(match.group(1) + match.group(2), match.group(1) + str(int(match.group(2)) + 1))
    else:
        new = replacement
    return code[:match.start()] + new + code[match.end():] + sep + comment


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return [row for row in csv.DictReader(row for row in handle if not row.startswith("#"))]


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        handle.write("# planted faults, drawn by scripts/mutate.py draw or stated and recorded by scripts/mutate.py add;"
                     " rows are only ever added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed)
    pool = candidates(args.root)
    taken = {(row["file"], row["text_sha1"], row["operator"]) for row in rows}
    pool = [c for c in pool if (c[0], c[3], c[2]) not in taken]
    if args.files:
        pool = [c for c in pool if c[0] in args.files]
    wanted = [("rtl", args.rtl), ("lpf", args.constraints)]
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    if args.files:
        wanted = [(path, 1) for path in args.files]
    for kind, count in wanted:
        choices = [c for c in pool if kind_of(c[0]) == kind or c[0] == kind]
        rng.shuffle(choices)
        for path, number, operator, digest in choices[:count]:
            rows.append({"id": f"M{next_id:03d}", "file": path, "line": str(number), "operator": operator,
                         "text_sha1": digest, "check": next(check for prefix, check in CHECKS if path.startswith(prefix)), "status": "active", "note": ""})
            print(f"drew M{next_id:03d} {path}:{number} {operator}")
            next_id += 1
    write_table(args.table, rows)


def add(args):
    # a stated fault, recorded like a drawn one: the operator's first match on the line
    rows = read_table(args.table)
    with open(os.path.join(args.root, args.file)) as handle:
        lines = handle.read().split("\n")
    if kind_of(args.file) is None or not 1 <= args.line <= len(lines):
        print(f"{args.file}:{args.line}: not a line of a design or constraint file")
        return 1
    line = lines[args.line - 1]
    changed = mutate_line(line, args.operator)
    if changed is None or changed == line:
        print(f"{args.file}:{args.line}: operator {args.operator} does not apply")
        return 1
    digest = sha1(line)
    if any((row["file"], row["text_sha1"], row["operator"]) == (args.file, digest, args.operator) for row in rows):
        print(f"{args.file}:{args.line}: already in the table")
        return 1
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    check = args.check or next(check for prefix, check in CHECKS if args.file.startswith(prefix))
    rows.append({"id": f"M{next_id:03d}", "file": args.file, "line": str(args.line), "operator": args.operator,
                 "text_sha1": digest, "check": check, "status": "active", "note": args.note})
    write_table(args.table, rows)
    print(f"added M{next_id:03d} {args.file}:{args.line} {args.operator}")
    print(f"    {changed.strip()}")
    return 0


def locate(lines, row):
    # the line is found by its text, near its recorded number
    number = int(row["line"])
    order = sorted(range(len(lines)), key=lambda i: abs(i + 1 - number))
    for index in order:
        if sha1(lines[index]) == row["text_sha1"]:
            return index
    return None


def plant(args, row):
    tree = os.path.join(args.work, row["id"])
    shutil.rmtree(tree, ignore_errors=True)
    for path in subprocess.run(["git", "ls-files"], cwd=args.root, capture_output=True,
                               text=True, check=True).stdout.split():
        os.makedirs(os.path.dirname(os.path.join(tree, path)) or tree, exist_ok=True)
        source = os.path.join(args.root, path)
        if os.path.isfile(source):
            shutil.copy2(source, os.path.join(tree, path))
    target = os.path.join(tree, row["file"])
    with open(target) as handle:
        lines = handle.read().split("\n")
    index = locate(lines, row)
    if index is None:
        return [], f"{row['id']}: line gone from {row['file']}"
    changed = mutate_line(lines[index], row["operator"])
    if changed is None or changed == lines[index]:
        return [], f"{row['id']}: operator {row['operator']} no longer applies"
    lines[index] = changed
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    build = os.path.join(args.work, row["id"] + "-build")
    shutil.rmtree(build, ignore_errors=True)
    if kind_of(row["file"]) == "lpf" and args.reuse:
        # The design is untouched, so the netlist of the clean tree stands. Only the netlist
        # and its stamp are copied, because the netlist check writes into the same folder meanwhile.
        synth = os.path.join(build, "flow", "synth")
        os.makedirs(synth)
        for name in ("inputs", "corvina_top.json"):
            shutil.copy2(os.path.join(args.reuse, "flow", "synth", name), os.path.join(synth, name))
    start = time.time()
    log = os.path.join(args.work, row["id"] + ".log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["make", "--no-print-directory", "-j", str(args.check_jobs), row["check"],
                                     "BUILD=" + build],
                                    cwd=tree, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start
    # A fault that stops the compiler was not caught by the check, it only failed to build.
    with open(log) as handle:
        unbuilt = status not in (None, 0) and any(marker in line for line in handle for marker in BUILD_ERRORS)
    if status is None:
        verdict = f"timed out after {args.timeout} s"
    elif unbuilt:
        verdict = "DOES NOT BUILD"
    else:
        verdict = "killed" if status != 0 else "SURVIVED"
    report = [f"{row['id']} {row['file']}:{index + 1} {row['operator']} -> {row['check']}: {verdict} ({seconds:.0f} s)",
              f"    {changed.strip()}"]
    if status is None:
        return report, f"{row['id']} timed out in {row['check']}"
    if unbuilt:
        return report, f"{row['id']} does not build, so {row['check']} did not judge it"
    if status == 0:
        return report, f"{row['id']} survived {row['check']}"
    return report, None


def run(args):
    rows = read_table(args.table)
    active = [row for row in rows if row["status"] == "active"]
    kinds = {kind_of(row["file"]) for row in active}
    failures = []
    if len(active) < 3 or "lpf" not in kinds:
        failures.append("fewer than three active faults, or none in the constraints")
    chosen = [row for row in active if not args.only or row["id"] in args.only]

    # each fault has its own tree and build folder, so they run side by side
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda row: plant(args, row), chosen))
    killed = 0
    for report, failure in outcomes:
        for line in report:
            print(line)
        if failure:
            failures.append(failure)
        else:
            killed += 1
    for failure in failures:
        print("mutant campaign: " + failure)
    print(f"mutants: {killed} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--table", default="tests/cases/mutants.csv")
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--files", nargs="*", help="draw only from these files, one fault each when given")
    add_parser = sub.add_parser("add")
    add_parser.add_argument("--file", required=True)
    add_parser.add_argument("--line", type=int, required=True)
    add_parser.add_argument("--operator", required=True, choices=[op[0] for op in OPERATORS])
    add_parser.add_argument("--check", help="the check that must catch it, by default the one for its part of the tree")
    add_parser.add_argument("--note", default="")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", required=True)
    run_parser.add_argument("--timeout", type=int, default=3600)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=1)
    run_parser.add_argument("--check-jobs", type=int, default=3, help="make jobs inside each check")
    run_parser.add_argument("--reuse", help="build folder of the clean tree")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "add":
        return add(args)
    os.makedirs(args.work, exist_ok=True)
    args.work = os.path.abspath(args.work)
    if args.reuse:
        args.reuse = os.path.abspath(args.reuse)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
