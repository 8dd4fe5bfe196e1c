#!/usr/bin/env python3
"""Writes a copy of an abstract LEF whose VDD pin has lost its M8 shapes."""
import sys

source, target = sys.argv[1], sys.argv[2]
pin = None
layer = None
dropped = 0
with open(source) as read, open(target, "w") as write:
    for line in read:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin == "VDD":
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            if layer == "M8":
                dropped += 1
                continue
        write.write(line)
if not dropped:
    sys.exit("drop_supply_layer: VDD has no M8 shape in " + source)
