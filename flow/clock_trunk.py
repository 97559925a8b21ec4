"""Clock nets above the leaf buffers of a routed database, and the other nets on met3 over their cells.

Prints one line a net: 'trunk NAME' for each clock net that drives a buffer, inverter or clock gate of the tree
(and each clock port's own net), 'offending NAME' for a trunk net with met1 or met2 metal outside the cells on it,
'route NAME' for each net to be routed again (every trunk net, or with --offending only the offending ones), and
'blocker NAME' for a signal net with met3 metal, or a via to met3, over a cell on a net to be routed again.

Run: openroad -python -exit -no_splash flow/clock_trunk.py DATABASE [--offending] [--clocks clk,pclk]
"""
import argparse
import sys

import odb

LOW_LAYERS = {"li1", "met1", "met2"}


def signal_terms(master):
    return [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]


def is_buffer(master):
    terms = signal_terms(master)
    inputs = [term for term in terms if term.getIoType() == "INPUT"]
    outputs = [term for term in terms if term.getIoType() == "OUTPUT"]
    return master.isCore() and len(terms) == 2 and len(inputs) == 1 and len(outputs) == 1


def driven_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet()]


def has_loads(net):
    return len(net.getBTerms()) > 0 or any(iterm.getIoType() == "INPUT" for iterm in net.getITerms())


def reaches_clock_pin(net, seen):
    if net.getId() in seen:
        return False
    seen.add(net.getId())
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        if iterm.getMTerm().getSigType() == "CLOCK":
            return True
        if is_buffer(iterm.getInst().getMaster()):
            if any(reaches_clock_pin(next_net, seen) for next_net in driven_nets(iterm.getInst())):
                return True
    return False


def trunk_nets(root):
    # a clock gate passes the clock on when its output reaches further clock pins; a buffer whose output has no
    # load is a dummy load of the tree builder
    found = {}
    pending = [root]
    while pending:
        net = pending.pop()
        if net.getId() in found:
            continue
        trunk = net.getId() == root.getId()
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if is_buffer(inst.getMaster()):
                loaded = [next_net for next_net in driven_nets(inst) if has_loads(next_net)]
                trunk = trunk or bool(loaded)
                pending.extend(loaded)
            elif iterm.getMTerm().getSigType() == "CLOCK":
                pending.extend(next_net for next_net in driven_nets(inst) if reaches_clock_pin(next_net, set()))
        found[net.getId()] = (net, trunk)
    return [net for net, trunk in found.values() if trunk]


def wire_shapes(net):
    # layer names and box of every segment and via of the net's wire
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                centre = (step.point.x(), step.point.y(), step.point.x(), step.point.y())
            else:
                layers = {shape.getTechLayer().getName()}
                half = min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()) // 2
                centre = (shape.xMin() + half, shape.yMin() + half, shape.xMax() - half, shape.yMax() - half)
            yield layers, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), centre


def inside(box, outlines):
    return any(o.xMin() <= box[0] and o.yMin() <= box[1] and box[2] <= o.xMax() and box[3] <= o.yMax()
               for o in outlines)


def offending(net):
    outlines = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    return any(layers & LOW_LAYERS and not inside(centre, outlines) for layers, _, centre in wire_shapes(net))


def main():
    parser = argparse.ArgumentParser(prog="clock_trunk.py")
    parser.add_argument("database")
    parser.add_argument("--offending", action="store_true")
    parser.add_argument("--clocks", default="clk,pclk")
    args = parser.parse_args(sys.argv[1:])

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()

    trunks = []
    for name in args.clocks.split(","):
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            raise SystemExit(f"clock_trunk: no clock port {name}")
        trunks.extend(trunk_nets(port.getNet()))
    trunk_names = {net.getName() for net in trunks}
    offending_names = {net.getName() for net in trunks if offending(net)}
    routed = [net for net in trunks if net.getName() in offending_names or not args.offending]

    # outlines of the cells on the nets to be routed, binned by 10 um
    bin_size = 10 * block.getDbUnitsPerMicron()
    bins = {}
    for net in routed:
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            for x in range(box.xMin() // bin_size, box.xMax() // bin_size + 1):
                for y in range(box.yMin() // bin_size, box.yMax() // bin_size + 1):
                    bins.setdefault((x, y), []).append(box)

    def over_trunk_cell(box):
        for x in range(box[0] // bin_size, box[2] // bin_size + 1):
            for y in range(box[1] // bin_size, box[3] // bin_size + 1):
                for cell in bins.get((x, y), ()):
                    if box[0] < cell.xMax() and box[2] > cell.xMin() and box[1] < cell.yMax() and box[3] > cell.yMin():
                        return True
        return False

    for net in trunks:
        print(f"trunk {net.getName()}")
        if net.getName() in offending_names:
            print(f"offending {net.getName()}")
    for net in routed:
        print(f"route {net.getName()}")
    for net in block.getNets():
        if net.isSpecial() or net.getName() in trunk_names:
            continue
        if any("met3" in layers and over_trunk_cell(box) for layers, box, _ in wire_shapes(net)):
            print(f"blocker {net.getName()}")


if __name__ == "__main__":
    main()
