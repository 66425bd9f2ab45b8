# Mask list of a metal-only change

import collections
import hashlib
import re
import sys
import time

import pya

started = time.time()
threads = int(globals().get("threads", "4"))
tile = float(globals().get("tile", "20"))
diff = globals().get("diff", "")
faults = []
kinds = {}


def fail(message):
    print(f"masks: FAIL {message}")
    # KLayout ends with status 0 when sys.exit is given a message, so the status is given as a number.
    sys.exit(1)


def text(number):
    return f"{number[0]}/{number[1]}"


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def refuse(message):
    print(f"masks: FAIL {message}")
    faults.append(message)


def holds(number, kind):
    return any(kind in kinds.get((path,) + number, set()) for path in (old, new))


def texts(layout, used, number):
    found = collections.Counter()
    if number in used and holds(number, "texts"):
        shapes = layout.top_cell().begin_shapes_rec(used[number])
        shapes.shape_flags = pya.Shapes.STexts
        for label_text in pya.Texts(shapes).each():
            found[(label_text.string, label_text.x, label_text.y)] += 1
    return found


# Read the layer table
digests = {path: sha256(path) for path in (old, new, table)}
header = ["GDS layer", "Name", "Purpose", "Class", "Metal-only change"]
rows = []
list_tables = 0
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        item = re.fullmatch(r"   \* - (.*)", line)
        field = re.fullmatch(r"     - (.*)", line)
        if not line.strip():
            continue
        if line == ".. list-table::":
            list_tables += 1
        elif line.startswith(".. ") and not list_tables:
            continue
        elif re.fullmatch(r"   :(header-rows|widths): [0-9 ]+", line) and list_tables and not rows:
            continue
        elif item and list_tables:
            rows.append([item[1]])
        elif field and rows:
            rows[-1].append(field[1])
        else:
            fail(f"{table} line {number} not understood: {line.strip()}")
if list_tables != 1 or not rows or rows[0] != header:
    fail(f"{table} has no single list-table headed {', '.join(header)}")


# Turn the last column into a rule
# A pin or label layer is part of a metal mask, but the block's pins must stay where the abstract puts them.
def rule(change):
    if change == "no" or change.startswith("no, "):
        return "fixed"
    if re.fullmatch(r"yes, but the (pin|label) shapes stay", change):
        return "kept"
    if change == "yes" or change.startswith("yes, "):
        return "free"
    if change.startswith("only outside the cells"):
        return "outside"
    return None


classes = {}
for row in rows[1:]:
    number = re.fullmatch(r"(\d+)/(\d+)", row[0])
    if len(row) != len(header) or not number:
        fail(f"{table} row {' | '.join(row)} not understood")
    number = (int(number[1]), int(number[2]))
    name, purpose, kind, change = row[1:]
    if number in classes:
        fail(f"{table} lists {text(number)} twice")
    if kind not in ("base", "metal", "marker") or rule(change) is None:
        fail(f"{table} row {' | '.join(row)} not understood")
    if kind != "metal" and rule(change) != "fixed":
        fail(f"{table} lets a metal-only change alter {kind} layer {text(number)}")
    classes[number] = {"name": name, "purpose": purpose, "class": kind, "rule": rule(change)}
print(f"masks: {len(classes)} layers in {table}, "
      + ", ".join(f"{sum(1 for entry in classes.values() if entry['class'] == kind)} {kind}"
                  for kind in ("base", "metal", "marker")))


# Read both layouts
def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    used = {}
    for index in layout.layer_indexes():
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        labels = sum(1 for cell in layout.each_cell() for _ in cell.shapes(index).each(pya.Shapes.STexts))
        if shapes:
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
            kinds[(path, info.layer, info.datatype)] = {"polygons"} if shapes > labels else set()
            kinds[(path, info.layer, info.datatype)] |= {"texts"} if labels else set()
    print(f"masks: {path}, sha256 {digests[path]}, top cell {layout.top_cell().name}, {layout.cells()} cells, "
          f"{len(used)} layers")
    return layout, used


old_layout, old_used = read(old)
new_layout, new_used = read(new)
if old_layout.dbu != new_layout.dbu:
    fail(f"database units differ, {old_layout.dbu} in {old} and {new_layout.dbu} in {new}")
dbu = old_layout.dbu
unknown = [f"{text(number)} of {path}" for present, path in ((old_used, old), (new_used, new))
           for number in sorted(present) if number not in classes]
if unknown:
    fail(f"{', '.join(unknown)} not in the layer table")
layers = sorted(set(old_used) | set(new_used))


# Compare the placements of cells that draw base layers
# Via cells and the SRAM abstracts draw metal only, and an ECO may add or drop their instances.
def placements(layout, used):
    base = [index for number, index in used.items() if classes[number]["class"] == "base"]
    relevant = {cell.cell_index() for cell in layout.each_cell()
                if any(not cell.bbox(index).empty() for index in base)}
    found = collections.Counter()
    boxes = pya.Region()
    for instance in layout.top_cell().each_inst():
        if instance.cell_index not in relevant:
            continue
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        found[(instance.cell.name, str(instance.dcplx_trans)) + array] += 1
        boxes.insert(instance.bbox())
    return found, boxes


old_places, old_cells = placements(old_layout, old_used)
new_places, new_cells = placements(new_layout, new_used)
only_old = sorted((old_places - new_places).elements())
only_new = sorted((new_places - old_places).elements())
print(f"masks: {sum(old_places.values())} placements of cells with base layers in {old}, "
      f"{sum(new_places.values())} in {new}")
if only_old or only_new:
    first, path = (only_old[0], old) if only_old else (only_new[0], new)
    refuse(f"cell placements differ, {len(only_old)} only in {old} and {len(only_new)} only in {new}, "
           f"first {first[0]} at {first[1]} in {path}")
cell_area = old_cells + new_cells

# Compare each layer flat, tile by tile
frame = old_layout.top_cell().dbbox() + new_layout.top_cell().dbbox()
differences = pya.Layout()
differences.dbu = dbu
difference_cell = differences.create_cell(old_layout.top_cell().name + "_XOR")
results = []
for number in layers:
    entry = classes[number]
    label = f"{text(number)} {entry['name']} {entry['purpose']} ({entry['class']})"
    xor = pya.Region()
    if holds(number, "polygons"):
        processor = pya.TilingProcessor()
        processor.threads = threads
        processor.tile_size(tile, tile)
        processor.frame = frame
        processor.dbu = dbu
        for name, layout, used in (("a", old_layout, old_used), ("b", new_layout, new_used)):
            if number in used:
                processor.input(name, layout.top_cell().begin_shapes_rec(used[number]))
            else:
                processor.input(name, pya.Region())
        processor.output("x", xor)
        processor.queue("_output(x, _tile & (a ^ b))")
        processor.execute(f"XOR of {text(number)}")
        xor.merge()
    polygons = xor.count()
    area = xor.area() * dbu * dbu
    if not xor.is_empty():
        difference_cell.shapes(differences.layer(number[0], number[1])).insert(xor)

    # Compare texts by string and position
    old_texts = texts(old_layout, old_used, number)
    new_texts = texts(new_layout, new_used, number)
    text_changes = sum((old_texts - new_texts).values()) + sum((new_texts - old_texts).values())

    # Judge the layer by its rule
    only = "" if number in old_used and number in new_used else old if number in old_used else new
    change = f"{count(polygons, 'polygon')} of {area:.4f} um2 and {count(text_changes, 'text')}" + \
        (f", only in {only}" if only else "")
    fault = None
    if not polygons and not text_changes:
        result = "same"
    elif entry["rule"] == "fixed":
        fault = f"{entry['class']} layer {text(number)} {entry['name']} differs, {change}"
    elif entry["rule"] == "kept":
        fault = f"{entry['purpose']} shapes on {text(number)} {entry['name']} differ, {change}"
    # A V1 via's M1 enclosure lies within the cell's own M1 pin, as for every via of release 1.2, so a new via
    # leaves M1 unchanged and any change of M1 over a cell is refused.
    elif entry["rule"] == "outside" and not (inside := (xor & cell_area).merged()).is_empty():
        fault = f"{text(number)} {entry['name']} differs inside the cells, {count(inside.count(), 'polygon')} " \
                f"of {inside.area() * dbu * dbu:.4f} um2"
    elif entry["purpose"] == "drawing":
        result = "new mask"
    else:
        result = "changed"
    if fault:
        result = "refused"
    results.append((number, entry, result, area, polygons, text_changes, only))
    print(f"masks: {label}: {result}" + (f", {change}" if result != "same" else ""), flush=True)
    if fault:
        refuse(fault)

# Keep the differences for viewing
if diff:
    differences.write(diff)
    print(f"masks: wrote the differences to {diff}")

# Write the table
with open(out, "w") as handle:
    handle.write(f".. Generated by scripts/mask_list.py (make mask-doc) from {old}, sha256 {digests[old]}, "
                 f"against {new}, sha256 {digests[new]}. Do not edit.\n")
    handle.write(f".. Layer classes from {table}, sha256 {digests[table]}.\n\n")
    handle.write(".. list-table::\n   :header-rows: 1\n   :widths: 10 12 14 10 14 14 12 10\n\n")
    table_rows = [("GDS layer", "Name", "Purpose", "Class", "Result", "Area (um2)", "Polygons", "Texts")]
    for number, entry, result, area, polygons, text_changes, only in results:
        where = "" if not only else " (only in old)" if only == old else " (only in new)"
        table_rows.append((text(number), entry["name"], entry["purpose"], entry["class"], result + where,
                           f"{area:.4f}", str(polygons), str(text_changes)))
    for row in table_rows:
        handle.write(f"   * - {row[0]}\n" + "".join(f"     - {field}\n" for field in row[1:]))
print(f"masks: wrote {out}")

# Summarize
masks = [f"{entry['name']} {text(number)}" for number, entry, result, *_ in results if result == "new mask"]
print(f"masks: {len(layers)} layers compared in {time.time() - started:.0f} s with {threads} threads, "
      f"new masks: {', '.join(masks) or 'none'}")
if faults:
    fail(f"{count(len(faults), 'fault')}, the change is not metal-only")
print("masks: PASS")
