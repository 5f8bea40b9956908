# Usage: klayout -zz -r scripts/handoff/check_gds.py -rd gds=GDS -rd lef=LEF -rd top=NAME
# Reads a hand-off GDS in a fresh session and holds its top cell to the LEF: outline, pin names, and a label of
# every pin on one of its own shapes.
import re
import sys

import pya

faults = []


def finish():
    if faults:
        print(f"HANDOFF GDS FAIL: {top}: " + "; ".join(faults))
        sys.exit(1)
    print(f"HANDOFF GDS PASS: {top}")
    sys.exit(0)


# LEF
# A pin's shapes by layer, from PORT ... END, in microns.
try:
    text = open(lef).read()
except OSError as error:
    faults.append(f"cannot read {lef}: {error}")
    finish()
macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
if not macro:
    faults.append(f"{lef} holds no MACRO ... END block")
    finish()
name, body = macro.group(1), macro.group(2)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
if not size:
    faults.append(f"{lef} gives {name} no SIZE")
    finish()
width, height = float(size.group(1)), float(size.group(2))
origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

pins = {}
for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
    shapes = []
    layer = None
    for line in pin.group(2).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, *map(float, words[1:5])))
        elif words[0] in ("POLYGON", "PATH"):
            faults.append(f"LEF pin {pin.group(1)} has a {words[0]}, which this check does not read")
    if not shapes:
        faults.append(f"LEF pin {pin.group(1)} has no RECT")
    pins[pin.group(1)] = shapes
print(f"lef: {name}, {width:.3f} x {height:.3f} um, origin {origin_x:g} {origin_y:g}, {len(pins)} pins")

# GDS
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    faults.append(f"cannot read {gds}: {error}")
    finish()
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    faults.append(f"top cells {tops}, not [{top}]")
    finish()
if name != top:
    faults.append(f"the LEF describes {name}, not {top}")
cell = layout.cell(top)
box = cell.dbbox()
print(f"gds: {top}, {box.width():.3f} x {box.height():.3f} um from ({box.left:g}, {box.bottom:g}), dbu {layout.dbu:g}")

# OUTLINE
# The LEF's origin moves the cell, so the cell's lower left corner lands on minus the origin.
expected = pya.DBox(-origin_x, -origin_y, -origin_x + width, -origin_y + height)
step = layout.dbu
for label, have, want in (("left", box.left, expected.left), ("bottom", box.bottom, expected.bottom),
                          ("right", box.right, expected.right), ("top", box.top, expected.top)):
    if abs(have - want) > step / 2:
        faults.append(f"outline {label} edge at {have:.4f} um, LEF at {want:.4f} um")

# PINS
# Labels sit on each metal's label layer in the kit's layer map, and a pin's label must lie on one of its own
# LEF shapes on that metal.
label_layers = {(19, 2): "M1", (20, 2): "M2", (30, 2): "M3", (40, 2): "M4", (50, 2): "M5", (60, 2): "M6",
                (70, 2): "M7", (80, 2): "M8", (90, 2): "M9"}
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    metal = label_layers.get((info.layer, info.datatype))
    if metal is None:
        continue
    for shape in cell.shapes(index).each():
        if shape.is_text():
            point = shape.dtext.trans.disp
            labels.setdefault(shape.text_string, []).append((metal, point.x + origin_x, point.y + origin_y))
print(f"gds: {sum(len(places) for places in labels.values())} pin labels, {len(labels)} names")

unknown = sorted(set(labels) - set(pins))
unlabeled = sorted(set(pins) - set(labels))
if unknown:
    faults.append(f"{len(unknown)} labels name no LEF pin, first {unknown[0]}")
if unlabeled:
    faults.append(f"{len(unlabeled)} LEF pins have no label, first {unlabeled[0]}")
misplaced = []
for pin, shapes in pins.items():
    if pin not in labels:
        continue
    placed = any(metal == layer and left - step <= x <= right + step and bottom - step <= y <= top_edge + step
                 for metal, x, y in labels[pin] for layer, left, bottom, right, top_edge in shapes)
    if not placed:
        misplaced.append(pin)
if misplaced:
    faults.append(f"{len(misplaced)} pins have no label on their own LEF shapes, first {misplaced[0]}")
print(f"pins: {len(pins)} in the LEF, {len(labels)} labelled, {len(unknown)} unknown, {len(unlabeled)} unlabelled, "
      f"{len(misplaced)} off their shapes")
finish()
