# Layer table of the block's GDS

import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

base_names = {"well", "p_sub", "fin", "active", "dummy", "gate", "gcut", "nselect", "pselect", "slvt", "lvt",
              "sramvt", "sdt", "lig", "lisd", "v0", "boundary", "sramdrc"}
marker_names = {"DIEAREA": "block outline", "REGIONS": "region boxes", "PLACEMENT_BLK": "placement blockages",
                "COMP": "instance names", "TEXT": "text"}
suffix_purposes = {"": "drawing", "PIN": "pin", "LABEL": "label"}


def fail(message):
    print(f"layers: FAIL {message}")
    # KLayout ends with status 0 when sys.exit is given a message, so the status is given as a number.
    sys.exit(1)


def text(number):
    return f"{number[0]}/{number[1]}"


def used_layers(layout, top_only=False):
    cells = [layout.top_cell()] if top_only else list(layout.each_cell())
    used = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in cells):
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def same_layer(first, second):
    return first[0].lower() == second[0].lower() and first[1].lower() == second[1].lower()


# Read the kit's layer map
kit = {}
kit_numbers = {}
with open(layermap) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        number = (int(fields[2]), int(fields[3]))
        name, purpose = fields[0], fields[1].lower()
        if number in kit and kit[number][0] != name:
            fail(f"{layermap} names {text(number)} both {kit[number][0]} and {name}")
        kit.setdefault(number, (name, purpose))
        kit_numbers[(name.lower(), purpose)] = number
print(f"layers: {len(kit)} layer numbers named in {layermap}")

# Check the flow's LEF/DEF layer map
technology = ElementTree.parse(lyt)
agreed = 0
mapping = technology.findtext("reader-options/lefdef/layer-map")
for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping):
    number = (int(layer), int(datatype))
    base, _, suffix = name.partition(".")
    expected = kit_numbers.get((base.lower(), suffix_purposes.get(suffix, suffix.lower())))
    if expected is None:
        known = f", which the kit names {' '.join(kit[number])}" if number in kit else ""
        print(f"layers: {os.path.basename(lyt)} writes {name} on {text(number)}{known}")
    elif expected != number:
        fail(f"{os.path.basename(lyt)} writes {name} on {text(number)}, the kit's map on {text(expected)}")
    else:
        agreed += 1
print(f"layers: {agreed} layers of {os.path.basename(lyt)} agree with the kit's map")

# Check the layer properties
properties = os.path.join(os.path.dirname(lyt), technology.findtext("layer-properties_file"))
agreed = 0
for entry in ElementTree.parse(properties).iter("properties"):
    match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)", entry.findtext("name") or "")
    if not match or (int(match[1]), int(match[2])) not in kit:
        continue
    number = (int(match[1]), int(match[2]))
    if not same_layer(kit[number], (match[3], match[4])):
        fail(f"{os.path.basename(properties)} names {text(number)} {match[3]} {match[4]}, "
             f"the kit's map {' '.join(kit[number])}")
    agreed += 1
print(f"layers: {agreed} layers of {os.path.basename(properties)} agree with the kit's map")

# Check the cell libraries
for path in cell_gds.split():
    layout = pya.Layout()
    layout.read(path)
    unnamed = sorted(set(used_layers(layout)) - set(kit))
    if unnamed:
        fail(f"{os.path.basename(path)} draws on {', '.join(text(number) for number in unnamed)}, "
             "which the kit's map does not name")
    print(f"layers: every layer of {os.path.basename(path)} is named in the kit's map")

# Name the layers that the flow writes from the DEF
# The technology gives the DEF reader's region and blockage layers a name and no number, and the reader takes
# the next free number as it meets them. The DEF is read again with the same options to learn those numbers.
reader = pya.Technology()
reader.load(lyt)
options = reader.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
from_def = pya.Layout()
from_def.read(def_file, options)
flow = {}
for number, index in used_layers(from_def, top_only=True).items():
    base, _, suffix = from_def.get_info(index).name.partition(".")
    name = (base, suffix_purposes.get(suffix, suffix.lower()))
    if number in kit:
        if not same_layer(kit[number], name):
            fail(f"the flow writes {' '.join(name)} on {text(number)}, "
                 f"which the kit's map names {' '.join(kit[number])}")
    else:
        flow[number] = (name, from_def.top_cell().bbox_per_layer(index))
added = ", ".join(f"{flow[number][0][0]} on {text(number)}" for number in sorted(flow)) or "nothing"
print(f"layers: {def_file} read, the flow adds {added}")

# Read the block's layers
digest = hashlib.sha256()
with open(gds, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
block_layout = pya.Layout()
block_layout.read(gds)
present = used_layers(block_layout)
print(f"layers: {len(present)} layers in {gds}, sha256 {digest.hexdigest()[:16]}")

# Name every layer present
unnamed = []
names = {}
for number in sorted(present):
    if number in kit:
        names[number] = kit[number]
    elif number in flow:
        name, box = flow[number]
        if block_layout.top_cell().bbox_per_layer(present[number]) != box:
            fail(f"{name[0]} on {text(number)} differs between {gds} and {def_file}")
        names[number] = (name[0], marker_names.get(name[0], name[1]))
    else:
        unnamed.append(text(number))
if unnamed:
    fail(f"{gds} holds {', '.join(unnamed)}, named by neither the kit's map nor the flow")

# Classify by name
signal_low, signal_high = (int(level) for level in re.fullmatch(r"M(\d+)-M(\d+)", signal_layers).groups())


def classify(name, purpose):
    metal = re.fullmatch(r"([MV])(\d+)", name)
    if metal and int(metal[2]) >= 1:
        level = int(metal[2])
        if purpose in ("pin", "label"):
            return "metal", f"yes, but the {purpose} shapes stay"
        if name == "M1":
            routing = f", and the router draws none, since signals start on M{signal_low}" if signal_low > 1 else ""
            return "metal", f"only outside the cells{routing}"
        if name == "V1":
            return "metal", "yes, vias from M2 down to the cells' M1 pins"
        upper = level if metal[1] == "M" else level + 1
        if signal_low <= level and upper <= signal_high:
            return "metal", "yes, signal routing" if metal[1] == "M" else "yes, signal vias"
        return "metal", "yes, but it carries the power grid only"
    if name.lower() in base_names:
        return "base", "no"
    if name in marker_names:
        return "marker", "no, not a mask layer"
    return None


rows = []
unclassified = []
for number, (name, purpose) in sorted(names.items()):
    result = classify(name, purpose)
    if result is None:
        unclassified.append(f"{name} {purpose} on {text(number)}")
    else:
        rows.append((text(number), name, purpose) + result)
if unclassified:
    fail(f"cannot classify {', '.join(unclassified)}")

# Write the table
with open(out, "w") as handle:
    handle.write(f".. Generated by scripts/gds_layers.py (make gds-layers) from {gds}, sha256 "
                 f"{digest.hexdigest()[:16]}. Do not edit.\n")
    handle.write(f".. Layer names from the PDK's {os.path.basename(layermap)} and the flow's DEF reader.\n\n")
    handle.write(".. list-table::\n   :header-rows: 1\n   :widths: 10 14 16 10 50\n\n")
    for row in [("GDS layer", "Name", "Purpose", "Class", "Metal-only change")] + rows:
        handle.write(f"   * - {row[0]}\n" + "".join(f"     - {field}\n" for field in row[1:]))
counts = {kind: sum(1 for row in rows if row[3] == kind) for kind in ("metal", "base", "marker")}
print(f"layers: wrote {out}, {counts['metal']} metal, {counts['base']} base and {counts['marker']} marker layers")
