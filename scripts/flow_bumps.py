#!/usr/bin/env python3
import argparse
import sys

try:
    import odb
except ImportError:
    sys.exit("flow_bumps.py needs OpenROAD's odb module: run it with openroad -python")

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
LAYER = "M9"
# The pad contacts each strap along its whole 16 um, so a strap gets a source point every 4 um under it.
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def strap_centres(block, net_name):
    scale = block.getDbUnitsPerMicron()
    centres = set()
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"no net {net_name}")
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != LAYER:
                continue
            centres.add(round((wire.xMin() + wire.xMax()) / 2 / scale, 3))
    return sorted(centres)


def main():
    parser = argparse.ArgumentParser(description="Print the bumps as source points on the M9 straps under each pad.")
    parser.add_argument("odb", help="the top's database with its power grid")
    parser.add_argument("out", help="TOML lines to write")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / scale, die.yMax() / scale
    straps = {net: strap_centres(block, net) for net in ("VDD", "VSS")}

    # The bump array covers the die on a 50 um grid centred on it, VDD where column and row add up to an even number.
    points = {"VDD": [], "VSS": []}
    columns = max(1, round(width / BUMP_PITCH))
    rows = max(1, round(height / BUMP_PITCH))
    first_x = (width - (columns - 1) * BUMP_PITCH) / 2
    first_y = (height - (rows - 1) * BUMP_PITCH) / 2
    for column in range(columns):
        for row in range(rows):
            x = first_x + column * BUMP_PITCH
            y = first_y + row * BUMP_PITCH
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [centre for centre in straps[net] if abs(centre - x) <= PAD_SIZE / 2]
            if not under:
                sys.exit(f"no {net} strap on {LAYER} under the bump at ({x}, {y})")
            for centre in under:
                for offset in POINT_OFFSETS:
                    points[net].append((centre, y + offset))

    with open(args.out, "w") as toml:
        toml.write(f"# Written by scripts/flow_bumps.py from the top's power grid: {columns} x {rows} bumps at {BUMP_PITCH:g} um.\n")
        toml.write("[power]\n")
        for net in ("VDD", "VSS"):
            items = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
            toml.write(f"sources.{net} = [{items}]\n")
    print(f"{args.out}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS source points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
