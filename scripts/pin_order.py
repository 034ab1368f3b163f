#!/usr/bin/env python3
# ==============================================================================
# pin_order.py - partition pin order and its top positions
# ==============================================================================

import argparse
import fnmatch
import re
import sys

PARTITION = "nfhd_part"

# DEF orientation and the same placement in the names of the plan
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def fail(text):
    print(f"pin_order: {text}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def read_abstract(path):
    with open(path) as file:
        text = file.read()
    macro = re.search(rf"^MACRO {PARTITION}\b(.*?)^END {PARTITION}\b", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no macro {PARTITION}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: {PARTITION} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "none",
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        })
    if not pins:
        fail(f"{path}: {PARTITION} has no pins")
    return width, height, pins


# ------------------------------------------------------------------------------
# Budget groups
# ------------------------------------------------------------------------------

# The group table of the partition's constraints, as group, direction, share
# and a braced list of port patterns
def read_budgets(path):
    with open(path) as file:
        text = file.read()
    table = re.search(r"set budgets \{(.*?)^\}", text, re.M | re.S)
    if not table:
        fail(f"{path} holds no budget table")
    groups = []
    for line in table.group(1).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        row = re.fullmatch(r"(\w+)\s+(\w+)\s+([\d.]+)\s+\{([^}]*)\}", line)
        if not row:
            fail(f"{path}: budget row '{line}' is not group, direction, share, ports")
        groups.append((row.group(1), row.group(4).split()))
    return groups


def group_of(pin, groups):
    for group, patterns in groups:
        for pattern in patterns:
            if fnmatch.fnmatchcase(pin, pattern.replace("[*]", "[[]*[]]")):
                return group
    return None


# ------------------------------------------------------------------------------
# Instances at the top
# ------------------------------------------------------------------------------

def read_instances(path):
    units = None
    instances = []
    with open(path) as file:
        in_components = False
        for line in file:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(rf"\s*-\s+(\S+)\s+{PARTITION}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 line)
                if found:
                    name, x, y, orient = found.groups()
                    instances.append((name, int(x), int(y), orient))
    if units is None:
        fail(f"{path} has no UNITS")
    if not instances:
        fail(f"{path} places no instance of {PARTITION}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in sorted(instances)]


# A point of the partition's frame at the top, for a placement whose DEF
# location is the lower left corner of the placed outline
def place(x, y, width, height, origin_x, origin_y, orient):
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "FS":
        return origin_x + x, origin_y + height - y
    if orient == "FN":
        return origin_x + width - x, origin_y + y
    if orient == "S":
        return origin_x + width - x, origin_y + height - y
    fail(f"orientation {orient} is not handled")


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def title(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height, pins = read_abstract(arguments.lef)
    groups = read_budgets(arguments.sdc)
    instances = read_instances(arguments.top_def)

    # Signal pins and their centres
    signals = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        x = (min(s[1] for s in pin["shapes"]) + max(s[3] for s in pin["shapes"])) / 2
        y = (min(s[2] for s in pin["shapes"]) + max(s[4] for s in pin["shapes"])) / 2
        group = group_of(pin["name"], groups)
        if group is None:
            if pin["name"] != "clk":
                fail(f"pin {pin['name']} is in no budget group")
            group = "clock"
        signals.append({**pin, "layer": ",".join(layers), "x": x, "y": y, "group": group})

    # The pin edge is the one that every signal pin touches
    edges = {
        "south": all(abs(pin["y"]) < 1.0 for pin in signals),
        "north": all(abs(pin["y"] - height) < 1.0 for pin in signals),
        "west": all(abs(pin["x"]) < 1.0 for pin in signals),
        "east": all(abs(pin["x"] - width) < 1.0 for pin in signals),
    }
    edge = next((name for name, holds in edges.items() if holds), None)
    if edge is None:
        fail("the signal pins do not share one edge")
    along = "x" if edge in ("south", "north") else "y"
    signals.sort(key=lambda pin: (pin[along], pin["name"]))

    grouped = {}
    for pin in signals:
        grouped.setdefault(pin["group"], []).append(pin)

    lines = title("Partition pin order", "=")
    lines += [".. sectnum::", ""]
    lines += [
        f"This document is generated by ``scripts/pin_order.py`` (``make pin-order``) from the partition's "
        f"abstract (``{arguments.lef}``), the budget groups of its constraints (``{arguments.sdc}``) and the "
        f"top's placement (``{arguments.top_def}``). It is not edited by hand.",
        "",
    ]

    # Pin edge
    lines += title("Pin edge", "=")
    layers = sorted({pin["layer"] for pin in signals})
    pitches = [round(b[along] - a[along], 3) for a, b in zip(signals, signals[1:])]
    # Bit order of each bus along the edge
    buses = {}
    for pin in signals:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
    reversed_buses = [name for name, bits in buses.items() if bits != sorted(bits)]
    low_end = "west" if along == "x" else "south"
    if reversed_buses:
        bus_text = (f"These buses do not run from bit 0 at the {low_end} end: "
                    f"{', '.join(f'``{name}``' for name in sorted(reversed_buses))}.")
    else:
        bus_text = f"All {len(buses)} buses run in bit order, with bit 0 at the {low_end} end."

    lines += [
        f"``{PARTITION}`` is {width:.3f} um by {height:.3f} um. Its {len(signals)} signal pins lie on the "
        f"{edge} edge on {', '.join(layers)}, from {signals[0][along]:.3f} um to {signals[-1][along]:.3f} um "
        f"along it, at least {min(pitches):.3f} um apart. The supply pins "
        f"({', '.join(pin['name'] for pin in supplies)}) are stripes on "
        f"{', '.join(sorted({s[0] for pin in supplies for s in pin['shapes']}))} across the block. {bus_text}",
        "",
        "The budget groups take these spans of the edge, in the partition's own frame (um):",
        "",
    ]
    rows = []
    for group, members in sorted(grouped.items(), key=lambda item: item[1][0][along]):
        rows.append((group, members[0]["direction"], len(members),
                     f"{min(p[along] for p in members):.3f}", f"{max(p[along] for p in members):.3f}"))
    lines += table(("Group", "Direction", "Pins", "First", "Last"), rows)
    lines.append("")

    # Instances
    lines += title("Instances at the top", "=")
    lines += [
        "The four instances are placed as follows. Mirroring about X keeps the position along the edge, so "
        "the pin order is the same in every instance, and turns the pin edge to face the strip (um):",
        "",
    ]
    rows = []
    for name, origin_x, origin_y, orient in instances:
        first = place(signals[0]["x"], signals[0]["y"], width, height, origin_x, origin_y, orient)
        last = place(signals[-1]["x"], signals[-1]["y"], width, height, origin_x, origin_y, orient)
        rows.append((name, ORIENTATIONS.get(orient, orient), orient, f"{origin_x:.3f}", f"{origin_y:.3f}",
                     f"{first[0]:.3f}, {first[1]:.3f}", f"{last[0]:.3f}, {last[1]:.3f}"))
    lines += table(("Instance", "Orientation", "DEF", "Origin x", "Origin y",
                    f"First pin ({signals[0]['name']})", f"Last pin ({signals[-1]['name']})"), rows)
    lines.append("")

    # Pins
    lines += title("Pins", "=")
    lines += [
        f"Every signal pin is listed below in order along the edge, with its centre in the partition's frame "
        f"and at each instance (um).",
        "",
    ]
    header = ["No.", "Pin", "Direction", "Group", "Layer", "x", "y"]
    header += [name for name, *_ in instances]
    rows = []
    for number, pin in enumerate(signals, 1):
        row = [number, pin["name"], pin["direction"], pin["group"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
        for name, origin_x, origin_y, orient in instances:
            top_x, top_y = place(pin["x"], pin["y"], width, height, origin_x, origin_y, orient)
            row.append(f"{top_x:.3f}, {top_y:.3f}")
        rows.append(row)
    lines += table(header, rows)

    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
