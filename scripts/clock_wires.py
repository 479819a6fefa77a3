import argparse
import collections
import os
import sys

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-python", os.path.abspath(__file__)] + sys.argv[1:])


def segments(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def main():
    parser = argparse.ArgumentParser(description="wire pieces of the clock nets that carry a non-default rule")
    parser.add_argument("odb")
    parser.add_argument("--layer", default="M6")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    unit = database.getDbuPerMicron()
    layer = database.getTech().findLayer(arguments.layer)
    if layer is None:
        print(f"CLOCK WIRES FAILED: no layer {arguments.layer}")
        sys.stdout.flush()
        os._exit(1)
    horizontal = layer.getDirection() == "HORIZONTAL"
    minimum = layer.getWidth()

    nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None]
    if not nets:
        print("CLOCK WIRES FAILED: no net carries a non-default rule")
        sys.stdout.flush()
        os._exit(1)
    unrouted = [net.getName() for net in nets if net.getWire() is None]

    pieces = 0
    wrong_way = []
    short_pieces = []
    widths = collections.Counter()
    short = collections.Counter()
    for net in nets:
        for shape_layer, x0, y0, x1, y1 in segments(net):
            if shape_layer.getName() != layer.getName():
                continue
            pieces += 1
            along, across = (x1 - x0, y1 - y0) if horizontal else (y1 - y0, x1 - x0)
            if along < across:
                wrong_way.append((net.getName(), x0 / unit, y0 / unit, x1 / unit, y1 / unit))
                along, across = across, along
            widths[across] += 1
            if along < 0.641 * unit:
                short[across] += 1
                short_pieces.append((net.getName(), x0 / unit, y0 / unit, x1 / unit, y1 / unit))

    print(f"nets with a non-default rule: {len(nets)}, unrouted: {len(unrouted)}")
    print(f"{layer.getName()} pieces: {pieces}, wrong-way: {len(wrong_way)}")
    for width in sorted(widths):
        print(f"  width {width / unit:.3f} um ({width / minimum:.2f} x minimum): {widths[width]} pieces, "
              f"{short[width]} shorter than 0.641 um")
    for name, x0, y0, x1, y1 in wrong_way[:20]:
        print(f"  wrong-way on {name}: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    for name, x0, y0, x1, y1 in short_pieces[:20]:
        print(f"  shorter than 0.641 um on {name}: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    if unrouted:
        print("CLOCK WIRES FAILED: unrouted " + " ".join(unrouted[:10]))
        sys.stdout.flush()
        os._exit(1)
    sys.stdout.flush()
    os._exit(0)


main()
