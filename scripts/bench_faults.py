"""Replays one-line RTL faults against the top's testbench.

Each file in tests/bench_faults names one line of the RTL, its text, its faulty text and the
bench runs that must fail on it. The script builds the bench with Verilator once on the RTL as
it is, where every named run must end BENCH PASS, and once for each fault on a copy of the RTL
with that line changed, where every named run must end BENCH FAIL. A fault whose line no longer
reads as stated, a build that stops, a run that crashes or prints neither verdict, and a run
past its time-out all fail the script.

    python3 scripts/bench_faults.py [--out build/bench_faults] [--jobs 3] [--threads 2]
"""
import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SEEDS = [1, 2]
RUN_SECONDS = 120
BUILD_SECONDS = 1200


def read_fault(path):
    fault = {"name": os.path.splitext(os.path.basename(path))[0]}
    for raw in open(path):
        line = raw.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        key, sep, value = line.partition(": ")
        if not sep or key not in ("file", "line", "old", "new", "tests"):
            raise SystemExit(f"FAIL {path}: unread line {line!r}")
        fault[key] = value
    for key in ("file", "line", "old", "new", "tests"):
        if key not in fault:
            raise SystemExit(f"FAIL {path}: no {key}")
    fault["line"] = int(fault["line"])
    fault["tests"] = fault["tests"].split()
    return fault


def apply_fault(fault, rtl_copy):
    path = os.path.join(rtl_copy, os.path.relpath(os.path.join(ROOT, fault["file"]), os.path.join(ROOT, "rtl")))
    lines = open(path).read().split("\n")
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].strip() != fault["old"]:
        found = lines[index].strip() if index < len(lines) else "(past the end)"
        raise RuntimeError(f"{fault['file']} line {fault['line']} reads {found!r}, not {fault['old']!r}")
    lines[index] = lines[index].replace(fault["old"], fault["new"])
    open(path, "w").write("\n".join(lines))


def build(work, rtl, design, threads):
    os.makedirs(work, exist_ok=True)
    sources = [os.path.join(rtl, os.path.relpath(os.path.join(ROOT, f), os.path.join(ROOT, "rtl")))
               for f in design["files"]]
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(work, "obj"), "--top-module", bench["top"], "-o", "bench",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0",
               f"-I{rtl}"] + [f"-I{os.path.join(ROOT, d)}" for d in bench["inc"]]
    command += [os.path.join(ROOT, "tb", "gate", "fakeram_256x64.v"),
                os.path.join(ROOT, "tests", "bench_faults", "icg_model.sv")] + sources
    command += [os.path.join(ROOT, f) for f in bench["files"]]
    log = os.path.join(work, "build.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"build ran past {BUILD_SECONDS} s, see {log}")
    binary = os.path.join(work, "obj", "bench")
    if status != 0 or not os.path.exists(binary):
        raise RuntimeError(f"build stopped with exit {status}, see {log}")
    return binary


def run(binary, work, test, seed, period):
    log = os.path.join(work, f"test={test},seed={seed}.log")
    command = [binary, f"+verilator+seed+{seed}", f"+test={test}", f"+period_ns={period}"]
    with open(log, "w") as out:
        try:
            subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return "TIMEOUT", log
    text = open(log).read()
    if "BENCH FAIL" in text:
        return "FAIL", log
    if "BENCH PASS" in text:
        return "PASS", log
    return "NO VERDICT", log


def judge(name, rtl, design, tests, expected, out, period, threads):
    work = os.path.join(out, name)
    lines, wrong = [], 0
    try:
        binary = build(work, rtl, design, threads)
    except RuntimeError as error:
        return [f"WRONG  {name:34s} {error}"], 1
    for test in tests:
        for seed in SEEDS:
            verdict, log = run(binary, work, test, seed, period)
            ok = verdict == expected
            wrong += not ok
            first = ""
            if verdict == "FAIL":
                errors = [l.strip() for l in open(log) if l.startswith("ERROR")]
                first = errors[0] if errors else ""
            lines.append(f"{'ok' if ok else 'WRONG':6s} {name:34s} test={test} seed={seed}: expected {expected}, "
                         f"got {verdict}" + (f"; {first}" if first else ""))
    return lines, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bench_faults"))
    parser.add_argument("--jobs", type=int, default=3, help="builds side by side")
    parser.add_argument("--threads", type=int, default=2, help="threads of each build")
    args = parser.parse_args()
    for tool in ("verilator", "make", "g++"):
        if shutil.which(tool) is None:
            print(f"FAIL missing tool: {tool}")
            return 1
    design = json.load(open(os.path.join(ROOT, "designs", "glen_spm.json")))
    period = design["clocks"][0]["period_ns"]
    faults = [read_fault(p) for p in sorted(glob.glob(os.path.join(ROOT, "tests", "bench_faults", "*.txt")))]
    if not faults:
        print("FAIL no faults in tests/bench_faults")
        return 1
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    jobs = []
    control_tests = sorted({t for f in faults for t in f["tests"]})
    jobs.append(("control", os.path.join(ROOT, "rtl"), control_tests, "PASS"))
    for fault in faults:
        copy = os.path.join(args.out, fault["name"], "rtl")
        shutil.copytree(os.path.join(ROOT, "rtl"), copy)
        try:
            apply_fault(fault, copy)
        except RuntimeError as error:
            print(f"FAIL {fault['name']}: {error}")
            return 1
        jobs.append((fault["name"], copy, fault["tests"], "FAIL"))
    wrong = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = [pool.submit(judge, name, rtl, design, tests, expected, args.out, period, args.threads)
                   for name, rtl, tests, expected in jobs]
        for result in results:
            lines, count = result.result()
            print("\n".join(lines))
            wrong += count
    print(f"{'PASS' if wrong == 0 else 'FAIL'}: {len(faults)} faults, {wrong} wrong verdicts")
    return 0 if wrong == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
