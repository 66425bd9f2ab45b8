#!/usr/bin/env python3
"""Liberty port figures of two releases"""

import hashlib
import math
import os
import re
import sys

GROUPS = [
    ("det_*", lambda name: name.startswith("det_")),
    ("smp_*", lambda name: name.startswith("smp_")),
    ("nbr_*", lambda name: name.startswith("nbr_")),
    ("apb_*", lambda name: name.startswith("apb_")),
    ("irq", lambda name: name == "irq"),
    ("scan_*", lambda name: name.startswith(("scan_in", "scan_out")) or name == "scan_en"),
]
RESETS = ("rst_n", "presetn")
SETUP_TYPES = ("setup_rising", "setup_falling")
HOLD_TYPES = ("hold_rising", "hold_falling")
EDGE_TYPES = ("rising_edge", "falling_edge")
INSERTION_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}

# Figures of a port group, in table order: key, label, unit
FIGURES = [
    ("setup_rise", "setup, rise, largest", "ps"),
    ("setup_fall", "setup, fall, largest", "ps"),
    ("hold_rise", "hold, rise, largest", "ps"),
    ("hold_fall", "hold, fall, largest", "ps"),
    ("output_max", "clock to output, largest", "ps"),
    ("output_min", "clock to output, smallest", "ps"),
    ("capacitance", "input capacitance, largest", "fF"),
]
INSERTION_FIGURES = [
    ("insertion_min", "clock insertion, smallest of the min tree path", "ps"),
    ("insertion_max", "clock insertion, largest of the max tree path", "ps"),
]

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\(?:.|\n))*")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


# Split a file into tokens with their line numbers
def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"{path} line {line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1].replace("\\\r\n", "").replace("\\\n", ""), line))
        elif kind in ("punctuation", "word"):
            tokens.append((kind if kind == "word" else value, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


# Build the tree of groups and attributes
def parse(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    tokens = tokenize(text, path)
    index = 0

    def expect(kind):
        nonlocal index
        token = tokens[index]
        if token[0] != kind:
            wanted = "a name or value" if kind == "word" else repr(kind)
            found = "the end of the file" if token[0] == "end" else repr(token[1])
            raise Fault(f"{path} line {token[2]}: expected {wanted}, found {found}")
        index += 1
        return token

    def statements(parent, closing):
        nonlocal index
        while tokens[index][0] != closing:
            _, name, line = expect("word")
            if tokens[index][0] == ":":
                index += 1
                words = []
                while tokens[index][0] == "word" and tokens[index][2] == line:
                    words.append(tokens[index][1])
                    index += 1
                if not words:
                    raise Fault(f"{path} line {line}: attribute {name} has no value")
                parent.attributes[name] = (" ".join(words), line)
            elif tokens[index][0] == "(":
                index += 1
                arguments = []
                while tokens[index][0] != ")":
                    arguments.append(expect("word")[1])
                    if tokens[index][0] == ",":
                        index += 1
                    elif tokens[index][0] != ")":
                        expect(")")
                index += 1
                if tokens[index][0] == "{":
                    index += 1
                    group = Group(name, arguments, line)
                    statements(group, "}")
                    expect("}")
                    parent.groups.append(group)
                else:
                    parent.complex[name] = (arguments, line)
            else:
                expect(":")
            if tokens[index][0] == ";":
                index += 1

    top = Group("file", [], 1)
    statements(top, "end")
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise Fault(f"{path} holds {len(libraries)} library groups and {len(top.groups)} groups in all, "
                    "not one library")
    return libraries[0]


def numbers(text, where):
    values = []
    for field in text.split(","):
        try:
            value = float(field)
        except ValueError:
            raise Fault(f"{where}: {field.strip()!r} is not a number")
        if not math.isfinite(value):
            raise Fault(f"{where}: {field.strip()!r} is not a finite number")
        values.append(value)
    return values


def unit_scale(text, units, what, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match[2].lower() not in units:
        raise Fault(f"{path}: {what} {text!r} not understood")
    return float(match[1]) * units[match[2].lower()]


class Model:
    """The port figures that one Liberty file states."""

    def __init__(self, path):
        self.path = path
        library = parse(path)
        self.library = library.name()
        self.corner = self.library.rsplit("_", 1)[-1].upper()

        # Read the units
        if "time_unit" not in library.attributes:
            raise Fault(f"{path} states no time_unit")
        if "capacitive_load_unit" not in library.complex:
            raise Fault(f"{path} states no capacitive_load_unit")
        self.time_scale = unit_scale(library.attributes["time_unit"][0], TIME_UNITS, "time_unit", path)
        self.capacitance_scale = unit_scale("".join(library.complex["capacitive_load_unit"][0]), CAPACITANCE_UNITS,
                                            "capacitive_load_unit", path)

        # Collect the table templates
        self.templates = {}
        for template in library.children("lu_table_template"):
            sizes = []
            for variable in ("index_1", "index_2", "index_3"):
                if variable in template.complex:
                    arguments, line = template.complex[variable]
                    sizes.append(len(numbers(",".join(arguments), f"{path} line {line}: {template.name()} {variable}")))
            self.templates[template.name()] = sizes

        # Find the block's cell and its pins
        cells = library.children("cell")
        if len(cells) != 1:
            raise Fault(f"{path} holds {len(cells)} cells, not one")
        self.pins = {}
        for group in cells[0].children("pin", "bus", "bundle"):
            if group.kind == "pin":
                self.add_pin(group, None)
                continue
            members = group.children("pin")
            if not members:
                raise Fault(f"{path} line {group.line}: {group.kind} {group.name()} lists no pin groups")
            for member in members:
                self.add_pin(member, group)

    def add_pin(self, group, bus):
        inherited = bus.attributes if bus else {}
        direction = group.attributes.get("direction", inherited.get("direction", ("", 0)))[0]
        capacitance = []
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if attribute in group.attributes:
                value, line = group.attributes[attribute]
                capacitance += numbers(value, f"{self.path} line {line}: {attribute}")
        for attribute in ("rise_capacitance_range", "fall_capacitance_range"):
            if attribute in group.complex:
                arguments, line = group.complex[attribute]
                capacitance += numbers(",".join(arguments), f"{self.path} line {line}: {attribute}")
        pin = {
            "direction": direction,
            "clock": group.attributes.get("clock", ("false", 0))[0] == "true",
            "capacitance": [value * self.capacitance_scale for value in capacitance],
            "arcs": [],
        }
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", ("combinational", 0))[0]
            related = timing.attributes.get("related_pin", ("", 0))[0]
            tables = {table.kind: self.table(table, timing, group.name()) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
            pin["arcs"].append((kind, related, tables))
        for name in group.arguments:
            if name in self.pins:
                raise Fault(f"{self.path} line {group.line}: pin {name} is described twice")
            self.pins[name] = pin

    # Read one table and check its size against the template
    def table(self, table, timing, pin):
        where = f"{self.path} line {table.line}: {pin} {timing.attributes.get('timing_type', ('', 0))[0]} {table.kind}"
        template = table.name()
        if template == "scalar":
            sizes = [1]
        elif template in self.templates:
            sizes = list(self.templates[template])
        else:
            raise Fault(f"{where}: template {template!r} is not defined")
        for number, variable in enumerate(("index_1", "index_2", "index_3")):
            if variable in table.complex:
                arguments, line = table.complex[variable]
                size = len(numbers(",".join(arguments), f"{where} {variable}"))
                if number < len(sizes):
                    sizes[number] = size
                else:
                    sizes.append(size)
        if not sizes:
            raise Fault(f"{where}: template {template!r} has no index")
        if "values" not in table.complex:
            raise Fault(f"{where}: no values")
        rows = table.complex["values"][0]
        expected_rows = math.prod(sizes[:-1]) if len(sizes) > 1 else 1
        if len(rows) != expected_rows:
            raise Fault(f"{where}: {plural(len(rows), 'row')} of values, the template gives {expected_rows}")
        values = []
        for row in rows:
            row_values = numbers(row, where)
            if len(row_values) != sizes[-1]:
                raise Fault(f"{where}: a row of {plural(len(row_values), 'value')}, the template gives {sizes[-1]}")
            values += row_values
        return [value * self.time_scale for value in values]


def group_of(name, pin):
    for label, member in GROUPS:
        if member(name):
            return label
    if pin["clock"]:
        return "clock"
    if name in RESETS:
        return "reset"
    return None


# Worst figures of each group, with the pin that gives each
def figures(model):
    found = {label: {"pins": 0, "clocks": set()} for label, _ in GROUPS}
    clocks = {}
    faults = []

    def keep(entry, key, value, name, larger):
        if key not in entry or (value > entry[key][0] if larger else value < entry[key][0]):
            entry[key] = (value, name)

    for name, pin in model.pins.items():
        label = group_of(name, pin)
        if label is None:
            faults.append(f"{model.path} pin {name} is in no port group and is neither a clock nor a reset")
            continue
        if label == "clock":
            entry = clocks.setdefault(name, {})
            for kind, _, tables in pin["arcs"]:
                if kind in INSERTION_TYPES:
                    values = tables.get("cell_rise", []) + tables.get("cell_fall", [])
                    if kind == "min_clock_tree_path" and values:
                        keep(entry, "insertion_min", min(values), name, False)
                    if kind == "max_clock_tree_path" and values:
                        keep(entry, "insertion_max", max(values), name, True)
            continue
        if label == "reset":
            continue

        entry = found[label]
        entry["pins"] += 1
        if pin["direction"] in ("input", "inout") and pin["capacitance"]:
            keep(entry, "capacitance", max(pin["capacitance"]), name, True)
        for kind, related, tables in pin["arcs"]:
            entry["clocks"].add(related)
            if kind in SETUP_TYPES or kind in HOLD_TYPES:
                check = "setup" if kind in SETUP_TYPES else "hold"
                for edge in ("rise", "fall"):
                    values = tables.get(f"{edge}_constraint", [])
                    if values:
                        keep(entry, f"{check}_{edge}", max(values), name, True)
            elif kind in EDGE_TYPES:
                # The model writes its early and late clock to output arcs as separate groups, the early ones with
                # an sdf_cond, so both ends are taken over every group.
                values = tables.get("cell_rise", []) + tables.get("cell_fall", [])
                if values:
                    keep(entry, "output_max", max(values), name, True)
                    keep(entry, "output_min", min(values), name, False)
            else:
                faults.append(f"{model.path} pin {name} has a {kind} arc, which the comparison does not cover")

    for label, entry in found.items():
        if entry["pins"] == 0:
            faults.append(f"{model.path} has no pin of the group {label}")
    return found, clocks, faults


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def text(value, unit, absent="none"):
    if value is None:
        return absent
    return f"{value:.2f}" if unit == "ps" else f"{value:.4f}"


def change(before, after, unit, labels):
    if before is None and after is None:
        return ""
    if before is None or after is None:
        return f"only in {labels[1] if before is None else labels[0]}"
    step = text(after - before, unit)
    return step if float(step) == 0 else ("+" + step).replace("+-", "-")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def fail(faults):
    for fault in dict.fromkeys(faults):
        print(f"lib ports: FAIL {fault}")
    sys.exit(1)


def arguments():
    if len(sys.argv) < 4 or (len(sys.argv) - 2) % 2:
        fail(["usage: lib_ports.py OUT.rst BEFORE=FILE.lib AFTER=FILE.lib [BEFORE=FILE.lib AFTER=FILE.lib ...]"])
    pairs = []
    for first, second in zip(sys.argv[2::2], sys.argv[3::2]):
        files = []
        for argument in (first, second):
            label, _, path = argument.partition("=")
            if not label or not path:
                fail([f"{argument} is not LABEL=FILE"])
            files.append((label, path))
        pairs.append(files)
    labels = (pairs[0][0][0], pairs[0][1][0])
    if labels[0] == labels[1] or any((files[0][0], files[1][0]) != labels for files in pairs):
        fail([f"every pair must compare {labels[0]} with {labels[1]}, and the two labels must differ"])
    return sys.argv[1], labels, [(files[0][1], files[1][1]) for files in pairs]


def match_pins(before, after):
    faults = []
    for first, second in ((before, after), (after, before)):
        missing = sorted(set(first.pins) - set(second.pins))
        if missing:
            shown = ", ".join(missing[:8]) + (f" and {len(missing) - 8} more" if len(missing) > 8 else "")
            verb = "is" if len(missing) == 1 else "are"
            faults.append(f"{plural(len(missing), 'pin')} of {first.path} {verb} missing from {second.path}: {shown}")
    for name in sorted(set(before.pins) & set(after.pins)):
        if before.pins[name]["direction"] != after.pins[name]["direction"]:
            faults.append(f"{name} is {before.pins[name]['direction']} in {before.path} "
                          f"and {after.pins[name]['direction']} in {after.path}")
    return faults


# Rows of one corner, with a line for each group and clock
def compare(corner, before, after, labels):
    before_groups, before_clocks, _ = before
    after_groups, after_clocks, _ = after
    entries = [(label, before_groups[label], after_groups[label], FIGURES) for label, _ in GROUPS]
    entries += [(name, before_clocks.get(name, {}), after_clocks.get(name, {}), INSERTION_FIGURES)
                for name in sorted(set(before_clocks) | set(after_clocks))]
    rows = []
    largest = (0.0, "")
    for label, old, new, table_figures in entries:
        absent = "not stated" if table_figures is INSERTION_FIGURES else "none"
        group_largest = (0.0, "")
        for key, figure, unit in table_figures:
            old_value = old.get(key, (None,))[0]
            new_value = new.get(key, (None,))[0]
            rows.append((corner, label, f"{figure} ({unit})", text(old_value, unit, absent),
                         text(new_value, unit, absent), change(old_value, new_value, unit, labels)))
            if old_value is None or new_value is None or unit != "ps":
                continue
            step = new_value - old_value
            if abs(step) > abs(group_largest[0]):
                group_largest = (step, f"{figure}, {old_value:.2f} to {new_value:.2f} ps, {new[key][1]}")
            if abs(step) > abs(largest[0]):
                largest = (step, f"{corner} {label} {figure}")

        if table_figures is INSERTION_FIGURES:
            stated = []
            for side, release in ((old, labels[0]), (new, labels[1])):
                low, high = (side.get(key, (None,))[0] for key in ("insertion_min", "insertion_max"))
                if low is None and high is None:
                    stated.append(f"not stated in {release}")
                else:
                    stated.append(f"{text(low, 'ps', 'not stated')} to {text(high, 'ps', 'not stated')} ps "
                                  f"in {release}")
            print(f"lib ports: {corner} {label}: clock insertion {stated[0]}, {stated[1]}")
            continue
        clocks = ", ".join(sorted(clock for clock in new["clocks"] if clock)) or "no clock"
        detail = (f"largest change {group_largest[0]:+.2f} ps ({group_largest[1]})" if group_largest[1]
                  else "no change in ps")
        capacitance = [side.get("capacitance", (None,))[0] for side in (old, new)]
        if capacitance != [None, None]:
            detail += f", input capacitance {text(capacitance[0], 'fF')} to {text(capacitance[1], 'fF')} fF"
        print(f"lib ports: {corner} {label}, {plural(new['pins'], 'pin')} on {clocks}: {detail}")
    return rows, largest


def main():
    out, labels, pairs = arguments()

    # Read every file first, so that all faults of a run are reported
    models = {}
    faults = []
    for files in pairs:
        for label, path in zip(labels, files):
            print(f"lib ports: reading {label} {path}")
            try:
                models[path] = Model(path)
            except Fault as fault:
                faults.append(str(fault))
    if faults:
        fail(faults)

    # Check each pair, then compare it
    results = []
    corners = []
    for before_path, after_path in pairs:
        before, after = models[before_path], models[after_path]
        if before.library != after.library:
            faults.append(f"{before_path} is the library {before.library} and {after_path} is {after.library}")
            continue
        if before.corner in corners:
            faults.append(f"the corner {before.corner} is compared twice")
            continue
        corners.append(before.corner)
        before_figures, after_figures = figures(before), figures(after)
        pair_faults = match_pins(before, after) + before_figures[2] + after_figures[2]
        faults += pair_faults
        if not pair_faults:
            results.append((before.corner, before_path, after_path, before_figures, after_figures))
    if faults:
        fail(faults)

    rows = []
    notes = []
    largest = (0.0, "")
    for corner, before_path, after_path, before_figures, after_figures in results:
        notes.append(f".. {corner}: {labels[0]} {before_path}, sha256 {sha256(before_path)}, against {labels[1]} "
                     f"{after_path}, sha256 {sha256(after_path)}.")
        corner_rows, corner_largest = compare(corner, before_figures, after_figures, labels)
        rows += corner_rows
        if abs(corner_largest[0]) > abs(largest[0]):
            largest = corner_largest

    # Write the table
    lines = [".. Generated by scripts/lib_ports.py (make lib-ports). Do not edit.", *notes, "",
             "Each figure is the largest or smallest value of any table of the group's pins, over every input",
             "transition and load, and none where no pin of the group has such a table. The clock rows give the",
             "clock insertion that the model states as its minimum and maximum clock tree path.",
             "", ".. list-table::", "   :header-rows: 1", "   :widths: 8 12 44 12 12 12", "",
             f"   * - Corner\n     - Group\n     - Figure\n     - {labels[0]}\n     - {labels[1]}\n     - Change"]
    for corner, label, figure, old_text, new_text, step in rows:
        lines.append(f"   * - {corner}\n     - ``{label}``\n     - {figure}\n     - {old_text}\n     - {new_text}\n"
                     f"     - {step}".rstrip())
    directory = os.path.dirname(out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(out + ".next", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(out + ".next", out)
    summary = f", the largest change {largest[0]:+.2f} ps ({largest[1]})" if largest[1] else ", no change in ps"
    print(f"lib ports: wrote {out}, {plural(len(corners), 'corner')} of {labels[0]} against {labels[1]}{summary}")


if __name__ == "__main__":
    main()
