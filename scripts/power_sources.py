"""Feed points of the block's supplies for sign-off's drop check, read from a database.

The chip reaches the met5 straps only at the die's west and east edges, so each strap gets one feed point at each
end, half a strap width in from the edge. Prints the [power] sources lines of the sign-off configuration.

Run: openroad -python -exit scripts/power_sources.py build/flow/results/sky130hd/stanger_et/base/2_floorplan.odb
"""
import argparse
import sys

import odb

NETS = ("VDD", "VSS")
LAYER = "met5"


def straps(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"power_sources: no net {net_name}")
    die = block.getDieArea()
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            if box.xMin() != die.xMin() or box.xMax() != die.xMax():
                raise SystemExit(f"power_sources: a {LAYER} shape of {net_name} at y {box.yMin()} does not span the die")
            found.append(box)
    if not found:
        raise SystemExit(f"power_sources: no {LAYER} straps on {net_name}")
    return sorted(found, key=lambda box: box.yMin())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args(sys.argv[1:])

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    for net_name in NETS:
        points = []
        for box in straps(block, net_name):
            inset = (box.yMax() - box.yMin()) / 2
            y = (box.yMin() + box.yMax()) / 2 / unit
            for x in ((box.xMin() + inset) / unit, (box.xMax() - inset) / unit):
                points.append(f'["{LAYER}", {x:.2f}, {y:.2f}]')
        lines = ",\n    ".join(", ".join(points[i:i + 4]) for i in range(0, len(points), 4))
        print(f"sources.{net_name} = [\n    {lines}\n]")


if __name__ == "__main__":
    main()
