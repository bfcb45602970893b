#!/usr/bin/env python3
"""Cells of each unit in a hierarchical netlist from synthesis, buffers and ties aside."""
import re
import sys
from collections import defaultdict

UNITS_UNDER = "baddeck_core"
SKIP = re.compile(r"^sg13g2_(buf|tie)")


def parse(path):
    modules = {}
    name = None
    instances = []
    statement = ""
    for line in open(path):
        line = line.split("//")[0].strip()
        if not line or line.startswith("(*"):
            continue
        if line.startswith("module "):
            name = line.split()[1].split("(")[0].lstrip("\\")
            instances = []
            statement = ""
            continue
        if line.startswith("endmodule"):
            modules[name] = instances
            name = None
            continue
        if name is None:
            continue
        statement += " " + line
        if not statement.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\(", statement)
        if match and match.group(1) not in ("wire", "input", "output", "inout", "assign", "reg"):
            instances.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
        statement = ""
    return modules


def count(modules, module, memo):
    if module in memo:
        return memo[module]
    total = defaultdict(int)
    for cell, _ in modules.get(module, []):
        if cell in modules:
            for key, value in count(modules, cell, memo).items():
                total[key] += value
        elif SKIP.match(cell):
            total["buffers_ties"] += 1
        else:
            total["cells"] += 1
            if re.match(r"^sg13g2_s?df", cell):
                total["registers"] += 1
    memo[module] = total
    return total


def main():
    modules = parse(sys.argv[1])
    memo = {}
    core = [m for m in modules if m.startswith(UNITS_UNDER)]
    if not core:
        sys.exit(f"no {UNITS_UNDER} module in {sys.argv[1]}")
    print(f"{'unit':28} {'cells':>7} {'registers':>9}")
    grand = defaultdict(int)
    for cell, instance in modules[core[0]]:
        if cell not in modules:
            continue
        figures = count(modules, cell, memo)
        print(f"{instance:28} {figures['cells']:7d} {figures['registers']:9d}")
    used = {cell for instances in modules.values() for cell, _ in instances}
    top = [m for m in modules if m not in used]
    for module in top:
        figures = count(modules, module, memo)
        print(f"{'chip ' + module:28} {figures['cells']:7d} {figures['registers']:9d}  buffers and ties {figures['buffers_ties']}")


if __name__ == "__main__":
    main()
