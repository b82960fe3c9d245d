#!/usr/bin/env python3
"""Compare each net's total capacitance in two SPEF files of the same netlist
(the flow's estimate after global route and an extraction of the routed
database), summed by net class (clock or signal) and by the extracted
capacitance. Fails on a file without *C_UNIT or *D_NET, on a unit it does not
know, and when the files share no net."""
import re
import sys
from collections import defaultdict

UNITS = {"FF": 1.0, "PF": 1000.0}


def read(path):
    names, caps, unit = {}, {}, None
    with open(path) as f:
        in_map = False
        for line in f:
            if line.startswith("*C_UNIT"):
                _, value, u = line.split()
                if u.upper() not in UNITS:
                    sys.exit(f"{path}: unknown unit {line.strip()}")
                unit = float(value) * UNITS[u.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                m = re.match(r"^\*(\d+)\s+(\S+)", line)
                if m:
                    names["*" + m.group(1)] = m.group(2).replace("\\", "")
                elif line.strip() and not line.startswith("*PORTS") and not line.startswith("*POWER") and not line.startswith("*GROUND"):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                _, name, cap = line.split()[:3]
                caps[names.get(name, name.replace("\\", ""))] = float(cap)
    if unit is None or not caps:
        sys.exit(f"{path}: no *C_UNIT or no *D_NET")
    return {k: v * unit for k, v in caps.items()}


def net_class(name):
    if name.startswith("clknet") or name == "clk" or "_clk" in name or name.startswith("clkbal") or name.startswith("delaynet"):
        return "clock"
    return "signal"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_compare.py ESTIMATE.spef EXTRACTED.spef")
    est, ext = read(sys.argv[1]), read(sys.argv[2])
    common = sorted(set(est) & set(ext))
    print(f"nets: estimate {len(est)}, extraction {len(ext)}, both {len(common)}")
    if not common:
        sys.exit("no net in both files")
    buckets = defaultdict(list)
    edges = [0, 2, 5, 10, 20, 50, 1e9]
    for n in common:
        c = ext[n]
        b = next(i for i in range(len(edges) - 1) if edges[i] <= c < edges[i + 1])
        buckets[(net_class(n), b)].append((est[n], c))
    print(f"{'class':7} {'extracted fF':>14} {'nets':>7} {'sum est':>10} {'sum ext':>10} {'est/ext':>8} {'median':>7}")
    for key in sorted(buckets):
        cls, b = key
        rows = buckets[key]
        se = sum(r[0] for r in rows)
        sx = sum(r[1] for r in rows)
        ratios = sorted(r[0] / r[1] for r in rows if r[1] > 0)
        med = ratios[len(ratios) // 2] if ratios else float("nan")
        print(f"{cls:7} {edges[b]:6g} - {edges[b+1]:<6g} {len(rows):7d} {se:10.1f} {sx:10.1f} {se/sx:8.3f} {med:7.3f}")


if __name__ == "__main__":
    main()
