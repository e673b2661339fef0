# =============================================================================
# handoff_gds.py    The hand-off GDS read back against the abstract
# =============================================================================

import os
import re
import sys

import pya

gds_file = os.environ["HANDOFF_GDS"]
lef_file = os.environ["HANDOFF_LEF"]
top_name = os.environ["TOP"]

# Routing layers of the kit's map, with their pin and label datatypes
metal_layers     = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
drawing_datatype = 20
pin_datatype     = 16
label_datatype   = 5

failures = 0


def judge(item, offenders, what):
    global failures
    print(f"{'FAIL' if offenders else 'PASS'} {item:<18} {what}")
    for offender in offenders[:10]:
        print(f"     {offender}")
    if len(offenders) > 10:
        print(f"     and {len(offenders) - 10} more")
    if offenders:
        failures += 1


# =============================================================================
# Abstract
# =============================================================================

with open(lef_file) as handle:
    lef_text = handle.read()
size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", lef_text, re.MULTILINE)
if not size:
    sys.exit(f"no SIZE in {lef_file}")
lef_width, lef_height = float(size.group(1)), float(size.group(2))
lef_pins = set(re.findall(r"^  PIN (\S+)", lef_text, re.MULTILINE))

# =============================================================================
# GDS
# =============================================================================

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
top  = layout.cell(top_name)

offenders = []
if [cell.name for cell in tops] != [top_name]:
    offenders.append(f"top cells {' '.join(cell.name for cell in tops)}")
box = top.dbbox() if top else pya.DBox()
if top and (abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6
            or abs(box.width() - lef_width) > 1e-6 or abs(box.height() - lef_height) > 1e-6):
    offenders.append(f"bounding box {box} against the abstract's 0,0 to {lef_width},{lef_height}")
judge("gds/top", offenders, f"top cell {top_name}, bounding box {box}, {layout.cells()} cells")

# Every pin of the abstract has its label on a pin shape, and metal drawn
# under it, so that the SoC's wires and the decks see the same pin
labels    = {}
offenders = []
for name, number in metal_layers.items():
    label_layer = layout.find_layer(number, label_datatype)
    if label_layer is None:
        continue
    pin_layer   = layout.layer(number, pin_datatype)
    drawn_layer = layout.layer(number, drawing_datatype)
    for shape in top.shapes(label_layer).each():
        if not shape.is_text():
            continue
        text = shape.text
        labels.setdefault(text.string, []).append(name)
        spot = pya.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)
        if top.begin_shapes_rec_touching(pin_layer, spot).at_end():
            offenders.append(f"label {text.string} on {name} lies on no pin shape")
        elif top.begin_shapes_rec_touching(drawn_layer, spot).at_end():
            offenders.append(f"label {text.string} on {name} has no drawn metal under it")
for name in sorted(lef_pins - set(labels)):
    offenders.append(f"pin {name} of the abstract has no label")
for name in sorted(set(labels) - lef_pins):
    offenders.append(f"label {name} is no pin of the abstract")
judge("gds/pins", offenders, f"{sum(len(layers) for layers in labels.values())} labels for {len(lef_pins)} pins of the abstract")

print(f"READ {gds_file} klayout: top cell {top_name}, bounding box {box}, {len(labels)} pin labels")
print(f"GDS CHECK {'FAIL (%d)' % failures if failures else 'PASS'}")
sys.exit(1 if failures else 0)
