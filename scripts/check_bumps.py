# ==============================================================================
# check_bumps.py - power sources against the grid's straps
# ==============================================================================

# Run as: openroad -python -no_init -exit scripts/check_bumps.py GRID.odb CONFIG.toml
# Sign-off feeds a net only at source points that lie on its own wires, so
# every point of [power.sources] must lie on a strap of its own rail.

import os
import sys
import tomllib

import odb


class CannotRun(Exception):
    pass


def straps_of(block, net_name):
    """{layer: [(x0, y0, x1, y1), ...]} of a net's special wires, vias left out."""
    net = block.findNet(net_name)
    if net is None:
        raise CannotRun(f"the grid has no net {net_name}")
    boxes = {}
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            layer = wire.getTechLayer().getName()
            boxes.setdefault(layer, []).append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    return boxes


def covers(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def listed(items):
    shown = items[:10]
    if len(items) > 10:
        shown.append(f"and {len(items) - 10} more")
    return "; ".join(shown)


def main(grid_path, config_path):
    with open(config_path, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    if not sources:
        raise CannotRun(f"{config_path} has no [power.sources]")

    # read_db aborts the process on a missing file
    if not os.path.isfile(grid_path):
        raise CannotRun(f"{grid_path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, grid_path) is None:
        raise CannotRun(f"{grid_path} cannot be read")
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    straps = {net: straps_of(block, net) for net in sources}

    failures = 0
    for net, points in sources.items():
        if not points:
            print(f"FAIL sources/{net}: no source points")
            failures += 1
            continue
        off = []
        crossed = 0
        for layer, x, y in points:
            at = (round(x * micron), round(y * micron))
            if covers(straps[net].get(layer, []), *at):
                continue
            others = [other for other in straps if other != net and covers(straps[other].get(layer, []), *at)]
            if others:
                crossed += 1
            off.append(f"({x}, {y}) on {layer}" + (f", on {', '.join(others)}" if others else ""))
        if off:
            print(f"FAIL sources/{net}: {len(off)} of {len(points)} points off the {net} straps, "
                  f"{crossed} of them on another rail's strap: {listed(off)}")
            failures += 1
        else:
            layers = ", ".join(sorted({layer for layer, _, _ in points}))
            print(f"pass sources/{net}: {len(points)} points, each on a {net} strap ({layers})")

    print(f"check_bumps: {grid_path}, {len(sources)} rails, {failures} failures")
    return 1 if failures else 0


if len(sys.argv) != 3:
    print("check_bumps: arguments GRID.odb CONFIG.toml")
    sys.exit(2)
try:
    sys.exit(main(sys.argv[1], sys.argv[2]))
except (CannotRun, OSError, tomllib.TOMLDecodeError) as error:
    print(f"FAIL check_bumps: {error}")
    sys.exit(2)
