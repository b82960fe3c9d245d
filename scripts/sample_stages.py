#!/usr/bin/env python3
"""Sample bus register stages"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, NetlistError, read_directions, read_netlists  # noqa: E402

BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
FLOP = re.compile(r"(SDFH|DFFH)")
STAGES = ("u_smp_stage1", "u_smp_stage2")


class Walker:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.connectivity = {}
        self.cache = {}

    def net_of(self, module_name):
        if module_name not in self.connectivity:
            self.connectivity[module_name] = Connectivity(
                self.modules[module_name], self.directions, self.modules)
        return self.connectivity[module_name]

    def clock_ok(self, module_name, bit):
        """The clock pin reaches the clk port through buffers alone"""
        net = self.net_of(module_name)
        invert = False
        for _ in range(100):
            kind, name, pin = net.drivers.get(bit, (None, None, None))
            if kind == "port":
                return bit == "clk" and not invert
            if kind == "assign":
                bit = name
                continue
            if kind != "cell":
                return False
            cell, pins = net.instance_by_name[name]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return False
            invert ^= bool(INVERTER.match(cell))
            bit = net.pin_net(name, "A")
        return False

    def walk(self, module_name, bit):
        """Follow a bit back to an input port through buffers, inverters and
        flops' data pins; any other cell on the way ends the walk"""
        key = (module_name, bit)
        if key in self.cache:
            return self.cache[key]
        net = self.net_of(module_name)
        stages = []
        invert = False
        result = None
        for _ in range(10000):
            if bit.startswith("const"):
                result = {"error": f"tied to {bit[5]}"}
                break
            kind, name, pin = net.drivers.get(bit, (None, None, None))
            if kind is None:
                result = {"error": f"net {bit} has no driver"}
                break
            if kind == "port":
                result = {"source": bit}
                break
            if kind == "assign":
                bit = name
                continue
            cell, pins = net.instance_by_name[name]
            if cell in self.modules:
                inner = self.walk(cell, pin)
                if "error" in inner:
                    result = {"error": f"{name}: {inner['error']}"}
                    break
                stages += [f"{name}/{stage}" for stage in inner["stages"]]
                invert ^= inner["invert"]
                bit = net.pin_net(name, inner["source"])
            elif FLOP.match(cell):
                if not self.clock_ok(module_name, net.pin_net(name, "CLK")):
                    result = {"error": f"{name} is not clocked from clk through buffers"}
                    break
                stages.append(name)
                invert ^= pin == "QN"
                bit = net.pin_net(name, "D")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                invert ^= bool(INVERTER.match(cell))
                bit = net.pin_net(name, "A")
            else:
                result = {"error": f"logic cell {name} ({cell}) on the path"}
                break
            if bit is None:
                result = {"error": f"open input on {name}"}
                break
        if result is None:
            result = {"error": "no end after 10000 cells"}
        result.update(stages=stages, invert=invert)
        self.cache[key] = result
        return result


def check(args):
    modules = read_netlists(args.netlists)
    directions = read_directions(args.models)
    if args.level not in modules:
        raise NetlistError(f"no module {args.level} in the netlists")
    top = modules[args.level]
    if "smp_in" not in top.ports or "smp_out" not in top.ports:
        raise NetlistError(f"{args.level} has no smp_in or smp_out port")
    walker = Walker(modules, directions)
    outputs = top.port_bits("smp_out")
    counts = {}
    failures = []
    for out_bit in outputs:
        index = re.search(r"\[(\d+)\]$", out_bit).group(1)
        result = walker.walk(args.level, out_bit)
        problem = result.get("error")
        stages = list(reversed(result["stages"]))
        if problem is None:
            counts[len(stages)] = counts.get(len(stages), 0) + 1
            if result["source"] != f"smp_in[{index}]":
                problem = f"comes from {result['source']}"
            elif len(stages) != 2:
                problem = f"{len(stages)} register stages"
            elif result["invert"]:
                problem = "inverted"
            elif not all(f"{STAGES[order]}/" in stage for order, stage in enumerate(stages)):
                problem = f"stages are {' and '.join(stages)}"
        if problem:
            failures.append(f"{out_bit}: {problem}")
        elif args.verbose:
            print(f"{out_bit}: {' -> '.join(stages)}")
    summary = ", ".join(f"{count} bits with {stages} stages" for stages, count in sorted(counts.items()))
    print(f"sample stages: {args.level}, {len(outputs)} bits of smp_out: {summary or 'none traced'}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if failures or not outputs:
        print(f"SAMPLE STAGES FAIL: {len(failures)} of {len(outputs)} bits")
        return 1
    print(f"SAMPLE STAGES PASS: every bit through {STAGES[0]} then {STAGES[1]}, no bypass")
    return 0


def instance_span(text, name):
    escaped = name if re.match(r"[A-Za-z_]\w*$", name) else name + " "
    start = text.find(f" {escaped} (")
    if start < 0:
        raise NetlistError(f"instance {name} not found")
    return start, text.index(";", start)


def break_stage(args):
    """Copy a netlist with one bit's path cut short: the second stage fed
    from the first stage's input (skip), or the output's driver fed from it
    with no register at all (wire)"""
    modules = read_netlists(args.netlists)
    directions = read_directions(args.models)
    walker = Walker(modules, directions)
    out_bit = f"smp_out[{args.bit}]"
    result = walker.walk(args.level, out_bit)
    if "error" in result or len(result["stages"]) != 2:
        raise NetlistError(f"{out_bit} has no two stages to break")
    second, first = result["stages"]
    if any("/" in name.lstrip("\\").split("u_smp_stage")[0] for name in (first, second)):
        raise NetlistError("the stages are inside an instance: break the partition's netlist")
    with open(args.netlists[0]) as handle:
        text = handle.read()
    first_d = re.search(r"\.D\(([^()]*)\)", text[slice(*instance_span(text, first))])
    if first_d is None:
        raise NetlistError(f"no D pin on {first}")
    if args.mode == "skip":
        target, pin = second, "D"
    else:
        kind, target, pin = walker.net_of(args.level).drivers[out_bit]
        cell = walker.net_of(args.level).instance_by_name[target][0] if kind == "cell" else ""
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            raise NetlistError(f"{out_bit} is not driven by a buffer")
        pin = "A"
    start, end = instance_span(text, target)
    instance, count = re.subn(rf"\.{pin}\([^()]*\)",
                              lambda match: f".{pin}({first_d.group(1).strip()} )", text[start:end])
    if count != 1:
        raise NetlistError(f"no single {pin} pin on {target}")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + instance + text[end:])
    print(f"break: {pin} of {target} now on the D net of {first}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "break"])
    parser.add_argument("--level", default="foe_part")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--mode", choices=["skip", "wire"], default="skip")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        return {"check": check, "break": break_stage}[args.command](args)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
