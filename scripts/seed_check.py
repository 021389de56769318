#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_summary(directory):
    # a failing run leaves its summary in timing.txt.tmp
    for name in ("timing.txt", "timing.txt.tmp"):
        path = Path(directory) / name
        if path.exists():
            lines = path.read_text().splitlines()
            verdicts = [line for line in lines if line.startswith("timing-summary: ")]
            if len(verdicts) != 1:
                return None, f"{path}: no verdict line"
            clocks = [line.split(",") for line in lines[1:] if line.count(",") == 4]
            worst = min((float(row[2]) / float(row[1]) for row in clocks), default=None)
            return verdicts[0].split()[-1], worst
    return None, f"{directory}: no timing summary"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="place and route directories, committed seed first")
    args = parser.parse_args()

    failures = []
    passed = []
    print("run,verdict,worst_achieved_over_constraint")
    for index, run in enumerate(args.runs):
        verdict, detail = read_summary(run)
        if verdict is None:
            failures.append(detail)
            print(f"{run},MISSING,")
            continue
        print(f"{run},{verdict},{detail:.3f}" if detail is not None else f"{run},{verdict},")
        if verdict == "PASS":
            passed.append(index)
    if len(args.runs) < 2:
        failures.append("fewer than two seeds")
    if 0 not in passed:
        failures.append(f"committed seed {args.runs[0]} does not meet every clock")
    if not any(index > 0 for index in passed):
        failures.append("no other seed meets every clock")
    for failure in failures:
        print(f"FAIL {failure}")
    print("seed-check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
