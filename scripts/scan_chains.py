#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, NetlistError, read_directions, read_netlists  # noqa: E402

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
TIE = re.compile(r"TIE(LO|HI)")


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.connectivity = {}
        self.traces = {}
        self.used_flops = {}

    def net_of(self, module_name):
        if module_name not in self.connectivity:
            self.connectivity[module_name] = Connectivity(
                self.modules[module_name], self.directions, self.modules)
        return self.connectivity[module_name]

    def trace(self, module_name, out_bit):
        """Follow one chain back from an output port bit to an input port bit"""
        key = (module_name, out_bit)
        if key in self.traces:
            return self.traces[key]
        net = self.net_of(module_name)
        bit = out_bit
        length = 0
        invert = False
        flops = []
        parts = []
        seen = set()
        result = None
        while result is None:
            if bit in seen:
                result = {"error": f"loop at net {bit}"}
                break
            seen.add(bit)
            if bit.startswith("const"):
                result = {"error": f"tied to {bit[5]} after {length} flops"}
                break
            source = net.drivers.get(bit)
            if source is None:
                result = {"error": f"net {bit} has no driver after {length} flops"}
                break
            kind, name, pin = source
            if kind == "port":
                result = {"start": bit}
                break
            if kind == "assign":
                bit = name
                continue
            cell, pins = net.instance_by_name[name]
            if cell in self.modules:
                inner = self.trace(cell, pin)
                if "error" in inner:
                    result = {"error": f"{name} ({cell} {pin}): {inner['error']}"}
                    break
                length += inner["length"]
                invert ^= inner["invert"]
                parts.append(f"{name} {inner['length']}")
                bit = net.pin_net(name, inner["start"])
                if bit is None:
                    result = {"error": f"{name}.{inner['start']} is open"}
                continue
            if SCAN_FLOP.match(cell) and pin == "QN":
                if name in self.used_flops.setdefault(module_name, {}):
                    result = {"error": f"{name} is on two chains"}
                    break
                self.used_flops[module_name][name] = out_bit
                flops.append(name)
                length += 1
                invert = not invert
                bit = net.pin_net(name, "SI")
                if bit is None:
                    result = {"error": f"SI of {name} is open"}
                continue
            if BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    invert = not invert
                bit = net.pin_net(name, "A")
                if bit is None:
                    result = {"error": f"A of {name} is open"}
                continue
            kind = "tie" if TIE.match(cell) else "cell"
            result = {"error": f"driven by {kind} {name} ({cell}.{pin}) after {length} flops"}
        result.update(length=length, invert=invert, flops=flops, parts=parts)
        self.traces[key] = result
        return result

    def enable_ok(self, module_name, bit, port="scan_en"):
        """Follow an enable back through buffers to its port"""
        net = self.net_of(module_name)
        invert = False
        for _ in range(1000):
            source = net.drivers.get(bit)
            if source is None:
                return False
            kind, name, pin = source
            if kind == "port":
                return bit == port and not invert
            if kind == "assign":
                bit = name
                continue
            cell, pins = net.instance_by_name[name]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return False
            invert ^= bool(INVERTER.match(cell))
            bit = net.pin_net(name, "A")
            if bit is None:
                return False
        return False

    def check_module(self, module_name):
        """Scan flops off every chain, and scan enables not from scan_en"""
        module = self.modules[module_name]
        net = self.net_of(module_name)
        flops = [name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)]
        unchained = [name for name in flops if name not in self.used_flops.get(module_name, {})]
        bad_enables = []
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell) or cell.startswith("ICG"):
                if not self.enable_ok(module_name, net.pin_net(name, "SE")):
                    bad_enables.append(name)
            elif cell in self.modules and "scan_en" in pins:
                if not self.enable_ok(module_name, net.pin_net(name, "scan_en")):
                    bad_enables.append(name)
        return len(flops), unchained, bad_enables


def trace_level(args):
    modules = read_netlists(args.netlists)
    directions = read_directions(args.models)
    if args.level not in modules:
        raise NetlistError(f"no module {args.level} in the netlists")
    tracer = Tracer(modules, directions)
    top = modules[args.level]
    outputs = top.port_bits("scan_out")
    chains = []
    failed = False
    for index in range(len(outputs)):
        out_bit = f"scan_out[{index}]"
        result = tracer.trace(args.level, out_bit)
        error = result.get("error")
        if error is None and result["start"] != f"scan_in[{index}]":
            error = f"starts at {result['start']}"
        chain = {"index": index, "length": result["length"] if error is None else -1,
                 "invert": result["invert"], "error": error, "parts": result["parts"],
                 "flops": result["flops"]}
        chains.append(chain)
        if error:
            failed = True
            print(f"chain {index:2d}: BROKEN, {error}")
        else:
            via = f" ({', '.join(result['parts'])} inside)" if result["parts"] else ""
            print(f"chain {index:2d}: {result['length']} flops, "
                  f"{'inverting' if result['invert'] else 'non-inverting'}{via}")
    for module_name in sorted({args.level} | {cell for cell, name, pins in top.instances
                                               if cell in modules}):
        count, unchained, bad_enables = tracer.check_module(module_name)
        print(f"{module_name}: {count} scan flops, {count - len(unchained)} on chains")
        if unchained:
            failed = True
            print(f"{module_name}: {len(unchained)} scan flops on no chain, "
                  f"first {unchained[0]}")
        if bad_enables:
            failed = True
            print(f"{module_name}: {len(bad_enables)} scan enables not driven from scan_en, "
                  f"first {bad_enables[0]}")
    write_bench_files(args, top, chains)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(chains, handle, indent=1)
    print("trace: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def write_bench_files(args, top, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(int(chain["invert"])) for chain in chains)
    longest = max([chain["length"] for chain in chains] + [1])
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
    connections = []
    for name in top.port_order:
        direction, msb, lsb = top.ports[name]
        if name in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")
    with open(os.path.join(args.out, "scan_dut.svh"), "w") as handle:
        handle.write(f"{args.level} dut (\n" + ",\n".join(connections) + "\n);\n")


def stubs(args):
    """Empty modules for physical-only cells, which have no Liberty function"""
    modules = read_netlists(args.netlists)
    directions = read_directions(args.models)
    missing = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in modules and cell not in directions:
                missing.setdefault(cell, 0)
                if any(bits for bits in pins.values()):
                    missing[cell] += 1
    wired = [cell for cell, count in missing.items() if count]
    if wired:
        raise NetlistError(f"no model for connected cells: {' '.join(sorted(wired))}")
    with open(args.out, "w") as handle:
        for cell in sorted(missing):
            handle.write(f"module {cell};\nendmodule\n")
    print(f"stubs: {len(missing)} physical-only cells {' '.join(sorted(missing))}".rstrip())
    return 0


def instance_span(text, name):
    escaped = name if re.match(r"[A-Za-z_]\w*$", name) else name + " "
    start = text.find(f" {escaped} (")
    if start < 0:
        raise NetlistError(f"instance {name} not found")
    return start, text.index(";", start)


def break_chain(args):
    """Copy a netlist with one chain broken: a scan flop's SI on a new tie
    cell, or the flop after it fed from its SI net, which drops it from the
    chain"""
    modules = read_netlists(args.netlists)
    directions = read_directions(args.models)
    tracer = Tracer(modules, directions)
    result = tracer.trace(args.level, f"scan_out[{args.chain}]")
    if "error" in result or len(result["flops"]) < 2:
        raise NetlistError(f"chain {args.chain} of {args.level} has too few own flops to break")
    flops = result["flops"]
    middle = len(flops) // 2
    victim = flops[middle]
    with open(args.netlists[0]) as handle:
        text = handle.read()
    start, end = instance_span(text, victim)
    old_si = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if old_si is None:
        raise NetlistError(f"no SI pin on {victim}")
    if args.mode == "tie":
        target = victim
        new_net = "scan_break_low"
    else:
        target = flops[middle - 1]
        new_net = old_si.group(1).strip() + " "
    start, end = instance_span(text, target)
    instance, count = re.subn(r"\.SI\([^()]*\)", lambda match: f".SI({new_net})", text[start:end])
    if count != 1:
        raise NetlistError(f"no single SI pin on {target}")
    text = text[:start] + instance + text[end:]
    if args.mode == "tie":
        body = text.index(";", text.index(f"module {args.level}")) + 1
        tie = "\n wire scan_break_low;\n TIELOx1_ASAP7_75t_L scan_break_tie (.L(scan_break_low));\n"
        text = text[:body] + tie + text[body:]
        print(f"break: chain {args.chain}, SI of {victim} (flop {middle + 1} of {len(flops)} "
              f"from the chain's end) now on a TIELO")
    else:
        print(f"break: chain {args.chain}, SI of {target} now on the SI net of {victim}, "
              f"which leaves the chain")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["trace", "stubs", "break"])
    parser.add_argument("--level", default="foe_part")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--mode", choices=["tie", "bypass"], default="tie")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        return {"trace": trace_level, "stubs": stubs, "break": break_chain}[args.command](args)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
