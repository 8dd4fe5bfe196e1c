"""Registers and cells by unit in two routed netlists, from their instance names."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(")
KEYWORDS = {"module", "input", "output", "wire", "assign"}


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    if parts[0].startswith("g_merge["):
        return "g_merge[*].u_merge"
    if parts[0] in ("u_dfi0", "u_dfi1"):
        return "u_dfi*." + parts[1] if len(parts) > 2 else "u_dfi* (channel)"
    return parts[0]


def count(path):
    cells = collections.Counter()
    registers = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if "FILLER" in cell or "TAPCELL" in cell:
                continue
            unit = unit_of(name)
            cells[unit] += 1
            if "DFF" in cell or cell.startswith("SDF"):
                registers[unit] += 1
    if not cells:
        sys.exit(f"register_units: no instances read from {path}")
    return cells, registers


if len(sys.argv) != 5:
    sys.exit("usage: register_units.py NAME NETLIST NAME NETLIST")
before, after = count(sys.argv[2]), count(sys.argv[4])
units = sorted(set(before[1]) | set(after[1]), key=lambda unit: (-after[1].get(unit, 0), unit))
print(f"{'unit':24s} {'registers ' + sys.argv[1]:>16s} {'registers ' + sys.argv[3]:>16s}")
for unit in units:
    print(f"{unit:24s} {before[1].get(unit, 0):16,d} {after[1].get(unit, 0):16,d}")
print(f"{'all registers':24s} {sum(before[1].values()):16,d} {sum(after[1].values()):16,d}")
print(f"{'all cells':24s} {sum(before[0].values()):16,d} {sum(after[0].values()):16,d}")
