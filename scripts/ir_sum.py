import argparse
import csv
import fnmatch
import hashlib
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top-run", required=True, help="the top's sign-off run folder, build/signoff/NAME")
parser.add_argument("--group-run", required=True, help="the group's sign-off run folder")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--groups", default="u_group*", help="pattern of the group instances in the top")
parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"ir_sum: {len(failures)} failures")
        sys.exit(1)
    print("ir_sum: all checks passed")
    sys.exit(0)


# RUN RECORD
# A run whose database has changed since is stale, and its drop says nothing about the current layout. Paths in
# the record are relative to the project, where this script runs.
def check_run(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{folder} holds no report.json, so no IR run can be read there")
        return []
    record = json.loads(report.read_text())
    check = record.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "not run", "skipped"):
        fail(f"{folder}: the run has no ir result")
    for name, digest in record.get("inputs", {}).items():
        if not name.endswith(".odb"):
            continue
        path = pathlib.Path(name)
        if not path.is_file():
            fail(f"{folder}: the database it judged, {name}, is gone")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            fail(f"{folder}: {name} has changed since the run, so its IR figures are stale")
    return (check or {}).get("notes", [])


# FEED
# Only a run fed at its sources counts. Sign-off states each net's feed in a note of its ir check, and a net fed
# over its whole pins or straps reads like "static, with ideal supplies: VDD over its 57 pin shapes on M6".
def feed_of(folder, notes, net):
    parts = [part.strip() for note in notes for part in note.split(";")]
    stated = [part for part in parts if re.search(rf"\b{net}\b", part)]
    if not stated:
        fail(f"{folder}: no note of the ir check states how {net} was fed")
        return False
    for part in stated:
        if re.search(r"pin shapes|over its", part):
            fail(f"{folder}: {net} was fed over its pins, not at its sources ({part})")
            return False
        if not re.search(r"source", part):
            fail(f"{folder}: the note on {net}'s feed names no sources ({part})")
            return False
    return True


# IR LOG
def read_log(folder, net):
    path = folder / "ir" / f"{net}.log"
    if not path.is_file():
        fail(f"no IR report {path}")
        return None
    text = path.read_text()
    found = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(label + r"\s*:\s*(\S+)", text)
        if not match:
            fail(f"{path} has no line '{label}'")
            return None
        found[key] = float(match.group(1))
    return found


# TOP DROP AT THE GROUP PINS
# The worst drop at any node on a group's supply pins, from the top's voltage report.
def top_drop_at_groups(folder, net, supply):
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"no voltage report {path}")
        return None
    worst = None
    nodes = 0
    with path.open() as table:
        for row in csv.DictReader(table):
            if not fnmatch.fnmatchcase(row.get("Instance", ""), arguments.groups):
                continue
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            nodes += 1
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        fail(f"{path} has no node on an instance matching {arguments.groups}")
    return worst, nodes


top = pathlib.Path(arguments.top_run)
group = pathlib.Path(arguments.group_run)
notes = {top: check_run(top), group: check_run(group)}

logs = {}
for net in arguments.nets:
    logs[net] = (read_log(top, net), read_log(group, net))
supplies = [log["supply"] for pair in logs.values() for log in pair if log]
if not supplies or max(supplies) <= 0:
    fail("no supply voltage found in the IR reports")
    finish()
supply = max(supplies)

# SUM PER RAIL
for net, (top_log, group_log) in logs.items():
    if not top_log or not group_log:
        continue
    at_groups = top_drop_at_groups(top, net, top_log["supply"])
    if at_groups is None or at_groups[0] is None:
        continue
    top_drop, nodes = at_groups
    total = top_drop + group_log["worst"]
    percent = 100.0 * total / supply
    message = (f"{net}: top {1000 * top_drop:.2f} mV at the group pins ({nodes} nodes, top's worst anywhere "
               f"{1000 * top_log['worst']:.2f} mV) plus group {1000 * group_log['worst']:.2f} mV is "
               f"{1000 * total:.2f} mV, {percent:.2f}% of {supply} V (at most {arguments.limit}%)")
    fed = [feed_of(folder, notes[folder], net) for folder in (top, group)]
    if not all(fed):
        fail(f"{message}, not counted, since a level was not fed at its sources")
    elif percent > arguments.limit:
        fail(message)
    else:
        print(f"PASS {message}")
finish()
