#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim
from gatesim import fail

BUFFER = re.compile(r"^(BUF|HB\d)x\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)x\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
LOCKUP = re.compile(r"^(DLL|DHL)x\w*_ASAP7_75t_")


class Chains:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.summaries = {}
        self.views = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        if cell not in self.directions:
            fail(f"no LEF or netlist gives the pins of {cell}")
        return self.directions[cell].get(pin)

    # CONNECTIVITY
    def view(self, module):
        if module.name in self.views:
            return self.views[module.name]
        driver = {}
        loads = {}
        for index, (cell, _, pins) in enumerate(module.insts):
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                for position, net in enumerate(bits):
                    if direction == "output":
                        driver[net] = (index, pin)
                    elif direction == "input":
                        loads.setdefault(net, []).append((index, pin, position))
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                loads.setdefault(right, []).append((None, left, 0))
                driver[left] = (None, right)
        self.views[module.name] = (driver, loads)
        return driver, loads

    def port_bit(self, module, port, position):
        # Position counts from the left of the connection, as the netlist lists the bits.
        msb, lsb = module.widths.get(port, (0, 0))
        return msb - position if msb >= lsb else msb + position

    def next_stops(self, module, net):
        # Scan inputs reached through buffers, inverters, lockup latches and assigns, with the inversion
        driver, loads = self.view(module)
        outputs = set(module.bits("scan_out"))
        stops = []
        seen = {net}
        queue = deque([(net, 0)])
        while queue:
            net, parity = queue.popleft()
            if net in outputs:
                stops.append((("port", int(net[net.index("[") + 1:-1]) if "[" in net else 0), parity))
            for index, pin, position in loads.get(net, []):
                if index is None:
                    follow = [(pin, parity)]
                else:
                    cell, _, pins = module.insts[index]
                    follow = []
                    if BUFFER.match(cell) and pin == "A":
                        follow = [(pins["Y"][0], parity)]
                    elif INVERTER.match(cell) and pin == "A":
                        follow = [(pins["Y"][0], parity ^ 1)]
                    elif LOCKUP.match(cell) and pin == "D":
                        follow = [(pins["Q"][0], parity)]
                    elif SCAN_FLOP.match(cell) and pin == "SI":
                        stops.append((("flop", index), parity))
                    elif cell in self.modules and pin == "scan_in":
                        stops.append((("block", index, self.port_bit(self.modules[cell], pin, position)), parity))
                for target, target_parity in follow:
                    if target not in seen:
                        seen.add(target)
                        queue.append((target, target_parity))
        return stops

    # CHAINS
    def trace(self, module, chain):
        net = f"scan_in[{chain}]" if "scan_in" in module.widths else "scan_in"
        length = 0
        parity = 0
        flops = []
        where = "scan_in"
        visited = set()
        while True:
            stops = self.next_stops(module, net)
            if not stops:
                fail(f"{module.name} chain {chain}: nothing on the scan path after {where} ({length} flops)")
            if len(stops) > 1:
                fail(f"{module.name} chain {chain}: {where} reaches {len(stops)} scan inputs")
            (kind, *place), step = stops[0]
            parity ^= step
            if kind == "port":
                return place[0], length, parity, flops
            index = place[0]
            if index in visited:
                fail(f"{module.name} chain {chain}: loops back at {module.insts[index][1]}")
            visited.add(index)
            cell, name, pins = module.insts[index]
            if kind == "flop":
                length += 1
                parity ^= 1
                flops.append(name)
                net = (pins.get("QN") or [None])[0]
                where = name
                if net is None:
                    fail(f"{module.name} chain {chain}: {name} has no QN connection")
            else:
                block = self.modules[cell]
                end, block_length, block_parity, block_flops = self.summary(block, place[1])
                length += block_length
                parity ^= block_parity
                flops += [f"{name}/{flop}" for flop in block_flops]
                position = self.port_bit(block, "scan_out", 0) - end
                net = pins["scan_out"][position]
                where = f"{name}/scan_out[{end}]"

    def summary(self, module, chain):
        key = (module.name, chain)
        if key not in self.summaries:
            self.summaries[key] = self.trace(module, chain)
        return self.summaries[key]

    # SCAN ENABLE
    def enable_source(self, module, net):
        driver, _ = self.view(module)
        seen = set()
        while net not in module.ports:
            if net in seen or net not in driver:
                return None
            seen.add(net)
            index, pin = driver[net]
            if index is None:
                net = pin
                continue
            cell, _, pins = module.insts[index]
            if not BUFFER.match(cell):
                return cell
            net = pins["A"][0]
        return net

    def enables(self, module):
        bad = []
        count = 0
        for cell, name, pins in module.insts:
            if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
                pin = "SE"
            elif cell in self.modules and "scan_en" in pins:
                pin = "scan_en"
            else:
                continue
            count += 1
            source = self.enable_source(module, (pins.get(pin) or [None])[0])
            if source != "scan_en":
                bad.append(f"{name}.{pin} ({source or 'undriven'})")
        return count, bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="the design's, then each hard block's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    testbench = os.path.join(gatesim.ROOT, "tb", "gate", f"{args.design}_scan_tb.sv")
    if not os.path.isfile(testbench):
        fail(f"no scan testbench for {args.design}")

    # CHAIN TRACE
    modules = {}
    for path in args.netlist:
        modules.update(gatesim.read_netlist(path))
    if args.design not in modules:
        fail(f"{args.design} is not defined in {' '.join(args.netlist)}")
    top = modules[args.design]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        fail(f"{args.design} has no scan_in or scan_out port")
    tracer = Chains(modules, gatesim.lef_directions())

    chain_count = len(top.bits("scan_in"))
    lengths = []
    inverts = []
    on_chain = set()
    for chain in range(chain_count):
        end, length, parity, flops = tracer.trace(top, chain)
        if end != chain:
            fail(f"chain {chain} leaves at scan_out[{end}]")
        if length > args.max_length:
            fail(f"chain {chain} holds {length} flops, over the limit of {args.max_length}")
        lengths.append(length)
        inverts.append(parity)
        on_chain.update(flops)
        print(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")

    # Every scan flop, in the design and in each copy of a hard block, lies on exactly one chain.
    def scan_flops(module, prefix):
        names = []
        for cell, name, _ in module.insts:
            if SCAN_FLOP.match(cell):
                names.append(prefix + name)
            elif cell in modules:
                names += scan_flops(modules[cell], f"{prefix}{name}/")
        return names

    every = scan_flops(top, "")
    if len(on_chain) != sum(lengths):
        fail(f"{sum(lengths) - len(on_chain)} flops sit on two chains")
    missing = sorted(set(every) - on_chain)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    print(f"{len(every)} scan flops on {chain_count} chains")

    for module in [top] + [modules[c] for c in {cell for cell, _, _ in top.insts if cell in modules}]:
        count, bad = tracer.enables(module)
        if bad:
            fail(f"{len(bad)} scan enable pins in {module.name} are not driven from scan_en, first {bad[0]}")
        print(f"{module.name}: scan_en reaches all {count} flops, clock gates and blocks")

    # SHIFT SIMULATION
    shift_cycles = max(lengths) + 256
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {chain_count};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {shift_cycles};\n")
        handle.write(f"localparam [CHAINS*32-1:0] CHAIN_LENGTH = {{{', '.join(f'32d{n}' for n in reversed(lengths))}}};\n"
                     .replace("32d", "32'd"))
        handle.write(f"localparam [CHAINS-1:0] CHAIN_INVERTS = {chain_count}'b{''.join(str(p) for p in reversed(inverts))};\n")

    sources = [gatesim.kit_models(args.out), os.path.join(gatesim.ROOT, "tb", "gate", "fakeram_256x64.v")]
    sources += args.netlist + [testbench]
    includes = [args.out, os.path.join(gatesim.ROOT, "tb", "gate")]
    lines = gatesim.icarus(args.out, f"{args.design}_scan_tb", sources, includes, [], "scan_shift", args.timeout)
    gatesim.verdict(lines, "SCAN", os.path.join(args.out, "scan_shift.log"))
    print(f"PASS scan shift of {args.design}: {chain_count} chains, {sum(lengths)} flops, longest {max(lengths)}")


if __name__ == "__main__":
    gatesim.run_main(main)
