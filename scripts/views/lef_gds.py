#!/usr/bin/env python3
"""LEF abstract against the GDS: die size, pin names and pins on the bond pads."""

import sys

import klayout.db as db

lef_path, gds_path = sys.argv[1:3]
top_name = "baddeck_pg"
bond_pad = "bondpad_70x70"
failures = 0


def verdict(ok, text):
    global failures
    print(("PASS  " if ok else "FAIL  ") + text)
    failures += not ok


# LEF macro
size = None
pins = {}
pin = None
with open(lef_path) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] != top_name:
            sys.exit(f"FAIL  LEF macro {words[1]}, expected {top_name}")
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "RECT" and pin is not None:
            pins[pin].append(tuple(round(float(word) * 1000) for word in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None

verdict(size is not None and pins, f"LEF {lef_path} has macro {top_name} with {len(pins)} pins")
if failures:
    sys.exit(1)

# GDS top cell
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
verdict(top is not None, f"GDS {gds_path} has cell {top_name}")
if failures:
    sys.exit(1)
box = top.bbox()
dbu = layout.dbu

# Die
lef_size = f"{size[0]:g} x {size[1]:g} um"
gds_size = f"{box.width() * dbu:g} x {box.height() * dbu:g} um"
verdict(box.left == 0 and box.bottom == 0 and lef_size == gds_size,
        f"die: LEF {lef_size}, GDS {gds_size} from ({box.left * dbu:g}, {box.bottom * dbu:g})")

# Bond pads and labels
# Coordinates are compared in nanometres, the GDS grid.
scale = round(1 / dbu / 1000) or 1
pads = set()
for inst in top.each_inst():
    if inst.cell.name == bond_pad:
        pad = inst.bbox()
        pads.add((pad.left // scale, pad.bottom // scale, pad.right // scale, pad.top // scale))
labels = {}
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append((text.x // scale, text.y // scale))
print(f"INFO  GDS: {len(pads)} {bond_pad} instances, {sum(map(len, labels.values()))} labels in {top_name}")

# Pins
ports = sum(len(rects) for rects in pins.values())
off_pad = [f"{name} {rect}" for name, rects in pins.items() for rect in rects if rect not in pads]
verdict(not off_pad, f"{ports - len(off_pad)} of {ports} LEF pin shapes are exactly a bond pad"
        + "".join(f"\n      off a bond pad: {one}" for one in off_pad[:10]))

unlabelled = []
for name, rects in pins.items():
    for left, bottom, right, top_edge in rects:
        if not any(left <= x <= right and bottom <= y <= top_edge for x, y in labels.get(name, [])):
            unlabelled.append(f"{name} ({left / 1000:g}, {bottom / 1000:g})")
verdict(not unlabelled, f"{ports - len(unlabelled)} of {ports} LEF pin shapes hold a GDS label of their name"
        + "".join(f"\n      no label: {one}" for one in unlabelled[:10]))

missing = sorted(set(labels) - set(pins))
verdict(not missing, f"{len(labels)} GDS label names, {len(missing)} of them not LEF pins"
        + "".join(f"\n      not in LEF: {one}" for one in missing[:10]))

empty = sorted(pad for pad in pads if pad not in {rect for rects in pins.values() for rect in rects})
verdict(not empty, f"{len(pads) - len(empty)} of {len(pads)} bond pads carry a LEF pin"
        + "".join(f"\n      bond pad without pin at ({pad[0] / 1000:g}, {pad[1] / 1000:g})" for pad in empty[:10]))

sys.exit(1 if failures else 0)
