#!/usr/bin/env python3
"""Rerouted nets between two DEFs"""

import argparse
import re
import sys


def section(path, keyword):
    """Yield the lines of one section of a DEF."""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(keyword + " "):
                inside = True
            elif line.startswith("END " + keyword):
                return
            elif inside:
                yield line


def read_nets(path):
    """Return each regular net's connections and wiring, as text."""
    nets = {}
    name = None
    lines = []
    for line in section(path, "NETS"):
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            lines = [text]
        elif name is not None:
            lines.append(text)
        if name is not None and text.endswith(";"):
            whole = " ".join(lines)
            split = whole.find("+ ROUTED")
            pins = whole if split < 0 else whole[:split]
            wiring = "" if split < 0 else whole[split:]
            nets[name] = (pins, wiring)
            name = None
    if not nets:
        sys.exit(f"rerouted: FAIL no NETS section in {path}")
    return nets


def read_places(path, pattern):
    """Return the placed origin of each component whose name matches, in DEF units."""
    places = []
    for line in section(path, "COMPONENTS"):
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-" and pattern.match(fields[1]):
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not found:
                sys.exit(f"rerouted: FAIL no place for {fields[1]} on one line of {path}")
            places.append((int(found.group(1)), int(found.group(2))))
    return places


def units_per_micron(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
    sys.exit(f"rerouted: FAIL no units in {path}")


def changed_points(before, after):
    """Points of a net's new wiring that its old wiring does not have."""
    # A patch gives its rectangle as offsets from the point before it, so it is left out.
    point = re.compile(r"\( (-?\d+) (-?\d+)")
    patch = re.compile(r"RECT \([^)]*\)")
    old = set(point.findall(patch.sub("", before)))
    return [(int(x), int(y)) for x, y in point.findall(patch.sub("", after)) if (x, y) not in old]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--new", default=r"^spare_c\d+_tie_\d+$", help="names of the nets that the ECO adds")
    parser.add_argument("--cells", default=r"^spare_c\d+_", help="names of the cells that the ECO adds")
    parser.add_argument("--list", type=int, default=40, help="nets to name in each group")
    options = parser.parse_args()

    print(f"rerouted: reading {options.start} and {options.final}")
    start = read_nets(options.start)
    final = read_nets(options.final)
    new_pattern = re.compile(options.new)

    # Sort the differences
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    unexpected = [name for name in added if not new_pattern.match(name)]
    rewired = []
    rerouted = []
    for name, (pins, wiring) in start.items():
        if name not in final:
            continue
        final_pins, final_wiring = final[name]
        if final_pins != pins:
            rewired.append(name)
        elif final_wiring != wiring:
            rerouted.append(name)

    # Measure how far each rerouted net's new wiring lies from the nearest added cell
    places = read_places(options.final, re.compile(options.cells))
    units = units_per_micron(options.final)
    distances = {}
    patched = 0
    for name in rerouted:
        points = changed_points(start[name][1], final[name][1]) or changed_points(final[name][1], start[name][1])
        if not points:
            patched += 1
        elif places:
            distances[name] = min(abs(x - px) + abs(y - py) for x, y in points for px, py in places) / units

    # Report
    print(f"rerouted: {len(start)} nets before, {len(final)} after")
    print(f"rerouted: {len(added)} nets added, {len(unexpected)} of them not named as new nets")
    print(f"rerouted: {len(removed)} nets removed, {len(rewired)} with other connections")
    print(f"rerouted: {len(rerouted)} nets with the same connections routed again")
    if patched:
        print(f"rerouted: {patched} of them differ only in their patches")
    if distances:
        farthest = max(distances, key=distances.get)
        print(f"rerouted: the changed wiring of each of the other {len(distances)} passes within {distances[farthest]:.1f} um of "
              f"one of the {len(places)} added cells, {farthest} the farthest")
    for label, names in (("added", unexpected), ("removed", removed), ("rewired", rewired), ("rerouted", rerouted)):
        for name in sorted(names)[:options.list]:
            print(f"rerouted: {label} {name}")
        if len(names) > options.list:
            print(f"rerouted: {label} and {len(names) - options.list} more")
    return 1 if unexpected or removed or rewired else 0


if __name__ == "__main__":
    sys.exit(main())
