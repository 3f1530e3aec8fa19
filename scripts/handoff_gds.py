import os

import pya

# sky130 GDS layers of met1 to met5 and their LEF names
METALS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
LABEL_DATATYPE = 5


def lef_pins(path):
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[name].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] == "OBS":
                break
    return size, pins


layout = pya.Layout()
layout.read(gds)
facts = []

tops = [cell.name for cell in layout.top_cells()]
facts.append("top_cells " + " ".join(tops))
block = layout.cell(top)
if block is None:
    raise SystemExit(f"no cell {top} in {gds}")
box = block.dbbox()
facts.append(f"bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

size, pins = lef_pins(lef)
if size is None or not pins:
    raise SystemExit(f"no SIZE or no PIN in {lef}")
facts.append(f"lef_size {size[0]:.3f} {size[1]:.3f}")

# cells without layout
used = {layout.cell(index).name for index in block.called_cells()}
empty = sorted(name for name in used if not name.startswith("VIA") and layout.cell(name).is_empty())
facts.append(f"empty_cells {len(empty)} " + " ".join(empty[:20]))
count = sum(1 for instance in block.each_inst() if instance.cell.name == macro)
shapes = 0
if layout.cell(macro) is not None:
    shapes = sum(layout.cell(macro).shapes(index).size() for index in layout.layer_indexes())
facts.append(f"macro {macro} instances {count} top_shapes {shapes}")

# port labels on the abstract's pins
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != LABEL_DATATYPE or info.layer not in METALS:
        continue
    for shape in block.shapes(index).each(pya.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((METALS[info.layer], text.x, text.y))
off_pin = []
for name, places in sorted(labels.items()):
    for layer, x, y in places:
        if not any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]
                   for rect in pins.get(name, [])):
            off_pin.append(name)
unlabelled = sorted(set(pins) - set(labels))
unknown = sorted(set(labels) - set(pins))
facts.append(f"labels {sum(len(places) for places in labels.values())} pins {len(pins)}")
facts.append(f"labels_off_pin {len(off_pin)} " + " ".join(off_pin[:20]))
facts.append(f"pins_unlabelled {len(unlabelled)} " + " ".join(unlabelled[:20]))
facts.append(f"labels_unknown {len(unknown)} " + " ".join(unknown[:20]))

with open(result + ".part", "w") as out:
    out.write("\n".join(facts) + "\n")
os.replace(result + ".part", result)
