import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--tolerance", type=float, required=True)
args = parser.parse_args()


def read(path):
    if not os.path.exists(path):
        return None
    figures = {}
    with open(path) as file:
        for line in file:
            check, _, boundary, _, everywhere = line.split()
            figures[check] = (float(boundary), float(everywhere))
    return figures if set(figures) == {"setup", "hold"} else None


failures = 0
for run in args.runs.split():
    mode, corner = run.split("-")
    views = {view: read(os.path.join(args.results, f"{run}.{view}.txt")) for view in ("abstract", "flat")}
    lost = [view for view, figures in views.items() if figures is None]
    if lost:
        print(f"FAIL {mode} {corner}: no {' or '.join(lost)} timing ({run}.{lost[0]}.log)")
        failures += 1
        continue
    for check in ("setup", "hold"):
        abstract, flat = views["abstract"][check][0], views["flat"][check][0]
        difference = abstract - flat
        message = (f"{mode} {corner} {check} across the group boundary: {abstract:.1f} ps with the group's view, "
                   f"{flat:.1f} ps flat, {difference:+.1f} ps (within {args.tolerance:g})")
        if abs(difference) > args.tolerance:
            print(f"FAIL {message}")
            failures += 1
        else:
            print(f"PASS {message}")
if failures:
    print(f"abstract_check: {failures} failures")
    sys.exit(1)
print("abstract_check: all checks passed")
