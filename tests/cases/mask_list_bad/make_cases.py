# Mask list test layouts

import os
import sys

import pya


def stop(message):
    print(f"mask cases: FAIL {message}")
    sys.exit(1)


def place(layout, top, library, words):
    name, x, y = words[0], float(words[1]), float(words[2])
    if layout.cell(name) is None:
        source = library.get(name)
        if source is None:
            stop(f"no cell {name} in the kit's GDS")
        layout.create_cell(name).copy_tree(source)
    mirror = len(words) > 3 and words[3] == "MX"
    top.insert(pya.DCellInstArray(layout.cell(name).cell_index(), pya.DTrans(0, mirror, x, y)))


def draw(layout, top, kind, words):
    layer, datatype = (int(field) for field in words[0].split("/"))
    shapes = top.shapes(layout.layer(layer, datatype))
    if kind == "box":
        shapes.insert(pya.DBox(*(float(field) for field in words[1:5])))
    else:
        shapes.insert(pya.DText(words[3], float(words[1]), float(words[2])))


def move(top, words):
    for instance in top.each_inst():
        if instance.cell.name == words[0]:
            instance.transform(pya.DTrans(float(words[1]), float(words[2])))
            return
    stop(f"no instance of {words[0]} to move")


# Read the kit's cells
library = {}
libraries = []
for path in cell_gds.split():
    layout = pya.Layout()
    layout.read(path)
    libraries.append(layout)
    for cell in layout.each_cell():
        library[cell.name] = cell
dbu = libraries[0].dbu

# Split the description into the release and its cases
sections = {"old": []}
current = "old"
with open(description) as handle:
    for line in handle:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "case":
            current = words[1]
            sections[current] = []
        else:
            sections[current].append(words)

# Write the release and each case on top of it
os.makedirs(out_dir, exist_ok=True)
for case in sections:
    layout = pya.Layout()
    layout.dbu = dbu
    top = layout.create_cell("mask_case")
    for words in sections["old"] + (sections[case] if case != "old" else []):
        if words[0] == "cell":
            place(layout, top, library, words[1:])
        elif words[0] in ("box", "text"):
            draw(layout, top, words[0], words[1:])
        elif words[0] == "move":
            move(top, words[1:])
        else:
            stop(f"line '{' '.join(words)}' not understood")
    path = os.path.join(out_dir, f"{case}.gds")
    layout.write(path)
    print(f"mask cases: wrote {path}, {top.child_instances()} cells")
