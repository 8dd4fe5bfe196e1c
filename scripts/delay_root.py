#!/usr/bin/env python3
"""Copy an SDF with extra delay on every arc of one instance, as a bad input for the edge check."""
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: delay_root.py IN.sdf OUT.sdf INSTANCE EXTRA_PS")
source, target, instance, extra = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
header = "(INSTANCE " + instance.replace(".", "\\.") + ")"
triple = re.compile(r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)")

found = False
inside = False
with open(source) as sdf_in, open(target, "w") as sdf_out:
    for line in sdf_in:
        if line.strip() == header:
            inside = found = True
        elif inside and line.strip().startswith("(INSTANCE"):
            inside = False
        if inside and "IOPATH" in line:
            line = triple.sub(lambda m: "(" + ":".join(f"{float(v) + extra:.4f}" for v in m.groups()) + ")", line)
        sdf_out.write(line)
if not found:
    sys.exit(f"delay_root: no instance {instance} in {source}")
