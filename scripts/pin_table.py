#!/usr/bin/env python3
"""Pin and supply tables of a final layout"""

import argparse
import hashlib
import os
import sys
import textwrap

INTERFACES = [
    ("samples and neighbor bits", lambda name: name.startswith(("smp_", "nbr_"))),
    ("detector", lambda name: name.startswith("det_")),
    ("APB and interrupt", lambda name: name.startswith("apb_") or name == "irq"),
    ("scan", lambda name: name.startswith("scan_")),
    ("clocks and resets", lambda name: name in ("clk", "pclk", "rst_n", "presetn")),
]
EDGES = ["west", "north", "east", "south"]
SUPPLIES = [("VDD", "POWER"), ("VSS", "GROUND")]
SUPPLY_LAYERS = ["M8", "M9"]
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")

# Pin shape transforms of the DEF orientations
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise Fault(f"{where}: cannot parse {token!r} as a coordinate")


# Read a point "( x y )" at index, return it and the next index
def point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise Fault(f"{where}: cannot parse the point at {' '.join(tokens[index:index + 4])!r}")
    return (integer(tokens[index + 1], where), integer(tokens[index + 2], where)), index + 4


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = "none"
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    def supply(self):
        return self.special or self.use in ("POWER", "GROUND")


# Parse one pin statement of the PINS section, whose words come with their line numbers
def parse_pin(tokens, numbers, path):
    line = numbers[0]
    where = f"{path} line {line}"
    if len(tokens) < 2 or tokens[0] != "-":
        raise Fault(f"{where}: cannot parse {' '.join(tokens[:6])!r}, a pin must begin with '- NAME'")
    pin = Pin(tokens[1], line)
    port = None
    index = 2
    while index < len(tokens):
        where = f"{path} line {numbers[index]}"
        if tokens[index] != "+":
            raise Fault(f"{where}: cannot parse {tokens[index]!r} in the pin {pin.name}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET" and index < len(tokens):
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION" and index < len(tokens):
            pin.direction = tokens[index].lower()
            index += 1
        elif keyword == "USE" and index < len(tokens):
            pin.use = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "status": None}
            pin.ports.append(port)
        elif keyword == "LAYER" and index < len(tokens):
            if port is None:
                port = {"shapes": [], "status": None}
                pin.ports.append(port)
            layer = tokens[index]
            index += 1
            where = f"{path} line {numbers[min(index, len(tokens) - 1)]}"
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                integer(tokens[index + 1] if index + 1 < len(tokens) else "", where)
                index += 2
            low, index = point(tokens, index, where)
            high, index = point(tokens, index, where)
            port["shapes"].append((layer, low, high))
        elif keyword in STATUSES:
            if port is None:
                port = {"shapes": [], "status": None}
                pin.ports.append(port)
            port["status"] = keyword
            if keyword != "UNPLACED":
                port["origin"], index = point(tokens, index, where)
                if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                    raise Fault(f"{where}: cannot parse the orientation of the pin {pin.name}")
                port["orientation"] = tokens[index]
                index += 1
        else:
            raise Fault(f"{where}: cannot parse '+ {keyword}' in the pin {pin.name}")
    return pin


# Read the units, die and pins of a DEF, line by line because a final DEF is large
def read_def(path):
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    design = None
    units = None
    die = None
    pins = []
    declared = None
    statement = []
    numbers = []
    section = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            if not section:
                words = text.replace("(", " ( ").replace(")", " ) ").split()
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = integer(words[3], f"{path} line {number}")
                elif words[0] == "DIEAREA":
                    corners = []
                    index = 1
                    while index < len(words) and words[index] == "(":
                        corner, index = point(words, index, f"{path} line {number}")
                        corners.append(corner)
                    if len(corners) != 2:
                        raise Fault(f"{path} line {number}: the DIEAREA is not a rectangle of two corners")
                    die = (min(c[0] for c in corners), min(c[1] for c in corners),
                           max(c[0] for c in corners), max(c[1] for c in corners))
                elif words[0] == "PINS":
                    if len(words) != 3 or words[2] != ";":
                        raise Fault(f"{path} line {number}: cannot parse {text!r}")
                    declared = integer(words[1], f"{path} line {number}")
                    section = True
                continue

            # Collect the statements of the PINS section
            if text.startswith("END PINS"):
                if statement:
                    raise Fault(f"{path} line {numbers[0]}: cannot parse the pin statement, it has no closing ';'")
                section = False
                break
            words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            for word in words:
                if word == ";":
                    pins.append(parse_pin(statement, numbers or [number], path))
                    statement = []
                    numbers = []
                else:
                    statement.append(word)
                    numbers.append(number)
        else:
            if declared is not None:
                raise Fault(f"{path}: the PINS section has no END PINS")

    if declared is None:
        raise Fault(f"{path} has no PINS section")
    if units is None:
        raise Fault(f"{path} states no UNITS DISTANCE MICRONS")
    if die is None:
        raise Fault(f"{path} has no DIEAREA")
    if len(pins) != declared:
        raise Fault(f"{path} declares {declared} pins and lists {len(pins)}")
    return {"path": path, "design": design, "units": units, "die": die, "pins": pins}


# Place the shapes of every port and find the pin's edge, layer and center
def locate(layout):
    faults = []
    x_low, y_low, x_high, y_high = layout["die"]
    signals = {}
    for pin in layout["pins"]:
        if not pin.ports:
            faults.append(f"{layout['path']} line {pin.line}: "
                          f"the pin {pin.name} has no shape and is not PLACED or FIXED")
            continue
        unplaced = [port for port in pin.ports if port["status"] not in ("PLACED", "FIXED")]
        if unplaced:
            faults.append(f"{layout['path']} line {pin.line}: the pin {pin.name} is "
                          f"{unplaced[0]['status'] or 'without placement'}, not PLACED or FIXED")
            continue
        if pin.supply():
            continue
        boxes = []
        layers = []
        for port in pin.ports:
            transform = ORIENTATIONS[port["orientation"]]
            origin = port["origin"]
            for layer, low, high in port["shapes"]:
                corners = [transform(*low), transform(*high)]
                boxes.append((min(c[0] for c in corners) + origin[0], min(c[1] for c in corners) + origin[1],
                              max(c[0] for c in corners) + origin[0], max(c[1] for c in corners) + origin[1]))
                if layer not in layers:
                    layers.append(layer)
        if not boxes:
            faults.append(f"{layout['path']} line {pin.line}: the pin {pin.name} has no shape")
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        touched = [edge for edge, touches in (("west", box[0] <= x_low), ("north", box[3] >= y_high),
                                               ("east", box[2] >= x_high), ("south", box[1] <= y_low)) if touches]
        if not touched:
            faults.append(f"{layout['path']} line {pin.line}: the pin {pin.name} lies on no die edge")
            continue
        if len(touched) > 1:
            faults.append(f"{layout['path']} line {pin.line}: the pin {pin.name} lies in a corner, on the "
                          f"{' and '.join(touched)} edges")
            continue

        # Keep doubled coordinates in database units, so that a center is exact
        edge = touched[0]
        center = (box[0] + box[2] - 2 * x_low, box[1] + box[3] - 2 * y_low)
        signals[pin.name] = {
            "direction": pin.direction,
            "edge": edge,
            "layer": "/".join(layers),
            "center": center,
            "along": center[1] if edge in ("west", "east") else center[0],
            "interface": next((label for label, member in INTERFACES if member(pin.name)), None),
        }
        if signals[pin.name]["interface"] is None:
            faults.append(f"{layout['path']} line {pin.line}: the pin {pin.name} belongs to no interface")
    return signals, faults


def edge_lists(signals):
    lists = {}
    for name, signal in signals.items():
        lists.setdefault(signal["edge"], []).append(name)
    for names in lists.values():
        names.sort(key=lambda name: (signals[name]["along"], name))
    return lists


# Read the block macro: its size and supply pins
def read_lef(path, design):
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    statements = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            for part in raw.split("#", 1)[0].split(";"):
                words = part.split()
                if words:
                    statements.append((number, words))

    macros = [words[1] for _, words in statements if words[0] == "MACRO" and len(words) > 1]
    name = design if design in macros else (macros[0] if len(macros) == 1 else None)
    if name is None:
        raise Fault(f"{path} has no MACRO {design}" if macros else f"{path} has no MACRO")
    size = None
    supplies = {}
    inside = False
    pin = None
    layer = None
    for number, words in statements:
        where = f"{path} line {number}"
        if words[:2] == ["MACRO", name]:
            inside = True
        elif not inside:
            continue
        elif words == ["END", name]:
            break
        elif pin is None:
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Fault(f"{where}: cannot parse {' '.join(words)!r}")
                try:
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise Fault(f"{where}: cannot parse {' '.join(words)!r}")
            elif words[0] == "PIN" and len(words) == 2 and words[1] in dict(SUPPLIES):
                pin = {"name": words[1], "use": None, "shapes": [], "line": number}
                layer = None
        elif words == ["END", pin["name"]]:
            supplies[pin["name"]] = pin
            pin = None
        elif words[0] == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            try:
                low_x, low_y, high_x, high_y = (float(value) for value in values)
            except ValueError:
                raise Fault(f"{where}: cannot parse {' '.join(words)!r} in the pin {pin['name']}")
            if layer is None:
                raise Fault(f"{where}: a RECT of the pin {pin['name']} before any LAYER")
            pin["shapes"].append((layer, min(low_x, high_x), min(low_y, high_y), max(low_x, high_x),
                                  max(low_y, high_y)))
        elif words[0] in ("DIRECTION", "SHAPE", "PORT", "END") or words == ["CLASS", "CORE"]:
            continue
        else:
            raise Fault(f"{where}: cannot parse {' '.join(words)!r} in the pin {pin['name']}")
    if not inside:
        raise Fault(f"{path} has no MACRO {name}")
    if size is None:
        raise Fault(f"{path}: the MACRO {name} has no SIZE")
    return {"path": path, "macro": name, "size": size, "supplies": supplies}


def check_supplies(lef):
    faults = []
    for net, use in SUPPLIES:
        pin = lef["supplies"].get(net)
        if pin is None:
            faults.append(f"{lef['path']} has no {net} supply pin")
            continue
        if pin["use"] != use:
            faults.append(f"{lef['path']} line {pin['line']}: the pin {net} is USE {pin['use'] or 'none'}, "
                          f"not USE {use}")
        for layer in SUPPLY_LAYERS:
            if not any(shape[0] == layer for shape in pin["shapes"]):
                faults.append(f"{lef['path']} has no {net} supply pin on {layer}")
    return faults


def compare(signals, reference_signals, path, reference_path):
    faults = []
    for name in sorted(set(reference_signals) - set(signals)):
        faults.append(f"the port {name} of {reference_path} is missing from {path}")
    for name in sorted(set(signals) - set(reference_signals)):
        faults.append(f"the port {name} of {path} is missing from {reference_path}")
    for name in sorted(set(signals) & set(reference_signals)):
        if signals[name]["edge"] != reference_signals[name]["edge"]:
            faults.append(f"the port {name} is on the {signals[name]['edge']} edge in {path} and on the "
                          f"{reference_signals[name]['edge']} edge in {reference_path}")
    if faults:
        return faults
    ours = edge_lists(signals)
    theirs = edge_lists(reference_signals)
    for edge in EDGES:
        for position, (name, other) in enumerate(zip(ours.get(edge, []), theirs.get(edge, [])), 1):
            if name != other:
                faults.append(f"the {edge} edge is out of order: pin {position} is {name} in {path} and {other} "
                              f"in {reference_path}")
                break
    return faults


def microns(doubled, units):
    return f"{doubled / (2 * units):.3f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def write(out, layout, lef, signals, reference):
    units = layout["units"]
    lists = edge_lists(signals)
    x_low, y_low, x_high, y_high = layout["die"]
    lines = [f".. Generated by scripts/pin_table.py from {layout['path']} (sha256 {sha256(layout['path'])}) and "
             f"{lef['path']} (sha256 {sha256(lef['path'])}). Do not edit.", ""]

    # Outline
    text = (f"The die measures {(x_high - x_low) / units:.3f} x {(y_high - y_low) / units:.3f} um, and the abstract "
            f"of the macro ``{lef['macro']}`` has the same size. Every coordinate is the center of a pin or strap "
            "in um from the lower left corner of the die. A position along an edge is x on the north and south edges "
            "and y on the west and east edges.")
    if reference:
        text += (f" Every port is on the same edge and in the same order along it as in {reference['path']} "
                 f"(sha256 {sha256(reference['path'])}).")
    lines += textwrap.wrap(text, 116) + [""]

    # Interfaces
    rows = []
    for label, _ in INTERFACES:
        names = [name for edge in EDGES for name in lists.get(edge, []) if signals[name]["interface"] == label]
        if not names:
            continue
        along = [signals[name]["along"] for name in names]
        steps = [second - first for first, second in zip(along, along[1:])]
        layers = sorted({signals[name]["layer"] for name in names})
        rows.append((label, signals[names[0]]["edge"], ", ".join(layers), len(names), microns(along[0], units),
                     microns(along[-1], units), microns(min(steps), units) if steps else "none"))
    lines += table("Pins by interface", ["Interface", "Edge", "Layer", "Pins", "First (um)", "Last (um)",
                                         "Pitch (um)"], rows)

    # Pins in edge order
    rows = []
    for edge in EDGES:
        for name in lists.get(edge, []):
            signal = signals[name]
            rows.append((f"``{name}``", signal["direction"], edge, signal["layer"], microns(signal["center"][0], units),
                         microns(signal["center"][1], units)))
    lines += table("Signal pins", ["Port", "Direction", "Edge", "Layer", "x (um)", "y (um)"], rows)

    # Supply straps
    counts = []
    rows = []
    for net, _ in SUPPLIES:
        for layer in SUPPLY_LAYERS:
            straps = []
            for _, low_x, low_y, high_x, high_y in (s for s in lef["supplies"][net]["shapes"] if s[0] == layer):
                if high_x - low_x > high_y - low_y:
                    straps.append(("horizontal", (low_y + high_y) / 2, high_y - low_y,
                                   f"x {low_x:.3f} to {high_x:.3f}"))
                else:
                    straps.append(("vertical", (low_x + high_x) / 2, high_x - low_x,
                                   f"y {low_y:.3f} to {high_y:.3f}"))
            straps.sort(key=lambda strap: (strap[0], strap[1]))
            counts.append((f"``{net}``", layer, len(straps)))
            for direction, center, width, extent in straps:
                axis = "y" if direction == "horizontal" else "x"
                rows.append((f"``{net}``", layer, direction, f"{axis} {center:.3f}", f"{width:.3f}", extent))
    lines += table("Supply pins per net and layer", ["Net", "Layer", "Straps"], counts)
    lines += table("Supply straps", ["Net", "Layer", "Direction", "Center (um)", "Width (um)", "Extent (um)"], rows)

    directory = os.path.dirname(out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(out + ".next", "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(out + ".next", out)


def fail(faults):
    for fault in dict.fromkeys(faults):
        print(f"pin table: FAIL {fault}")
    sys.exit(1)


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        fail([f"{message} (usage: pin_table.py DEF LEF OUT.rst [--reference OTHER.def])"])


def main():
    parser = Arguments(description="Pin and supply tables of a final layout")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef_file", metavar="LEF")
    parser.add_argument("out", metavar="OUT.rst")
    parser.add_argument("--reference", metavar="OTHER.def")
    options = parser.parse_args()

    try:
        # Read the layout and its abstract
        print(f"pin table: reading {options.def_file}")
        layout = read_def(options.def_file)
        signals, faults = locate(layout)
        print(f"pin table: reading {options.lef_file}")
        lef = read_lef(options.lef_file, layout["design"])

        # Check the outline, the supply pins and the edge of every interface
        x_low, y_low, x_high, y_high = layout["die"]
        die = ((x_high - x_low) / layout["units"], (y_high - y_low) / layout["units"])
        if any(round(side * 1000) != round(size * 1000) for side, size in zip(die, lef["size"])):
            faults.append(f"the LEF SIZE {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um of {lef['path']} differs "
                          f"from the DEF die {die[0]:.3f} x {die[1]:.3f} um of {layout['path']}")
        faults += check_supplies(lef)
        for label, _ in INTERFACES:
            edges = sorted({signal["edge"] for signal in signals.values() if signal["interface"] == label},
                           key=EDGES.index)
            if len(edges) > 1:
                faults.append(f"the interface {label} is on two edges or more: {', '.join(edges)}")
        if faults:
            fail(faults)
        edges = edge_lists(signals)
        supplies = sum(pin.supply() for pin in layout["pins"])
        print(f"pin table: {len(signals)} pins on {len(edges)} edges "
              f"({', '.join(f'{edge} {len(edges[edge])}' for edge in EDGES if edge in edges)}), "
              f"{supplies} supply pins left to the LEF")

        # Compare with the reference layout
        reference = None
        if options.reference:
            print(f"pin table: reading {options.reference}")
            reference = read_def(options.reference)
            reference_signals, faults = locate(reference)
            if faults:
                fail(faults)
            faults = compare(signals, reference_signals, options.def_file, options.reference)
            if faults:
                fail(faults)
            print(f"pin table: edges and order as in {options.reference}")

        write(options.out, layout, lef, signals, reference)
    except Fault as fault:
        fail([str(fault)])
    except OSError as error:
        fail([f"cannot read or write a file: {error}"])
    print(f"pin table: wrote {options.out}")


if __name__ == "__main__":
    main()
