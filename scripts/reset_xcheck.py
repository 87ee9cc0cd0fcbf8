#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim
from gatesim import fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="the design's, then each hard block's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    testbench = os.path.join(gatesim.ROOT, "tb", "gate", f"{args.design}_reset_tb.sv")
    if not os.path.isfile(testbench):
        fail(f"no reset testbench for {args.design}")
    for path in args.netlist:
        if not os.path.isfile(path):
            fail(f"netlist {path} does not exist")

    sources = [gatesim.kit_models(args.out), os.path.join(gatesim.ROOT, "tb", "gate", "fakeram_256x64.v")]
    sources += args.netlist + [testbench]
    lines = gatesim.icarus(args.out, f"{args.design}_reset_tb", sources, [], [], "reset_xcheck", args.timeout)
    gatesim.verdict(lines, "XCHECK", os.path.join(args.out, "reset_xcheck.log"))
    print(f"PASS four-state reset of {args.design}")


if __name__ == "__main__":
    gatesim.run_main(main)
