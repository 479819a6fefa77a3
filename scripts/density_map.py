import argparse
import bisect
import math
import os
import struct
import sys
import traceback
import zlib

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-threads", "1", "-python", os.path.abspath(__file__)] + sys.argv[1:])


PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
SUPPLY = ("POWER", "GROUND")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

RAMP = [
    (0.0, (20, 20, 90)),
    (0.25, (30, 110, 220)),
    (0.5, (40, 190, 120)),
    (0.75, (240, 210, 40)),
    (1.0, (220, 40, 30)),
]
MACRO_FILL = (70, 70, 70)
MACRO_LINE = (200, 200, 200)
TEXT = (255, 255, 255)
LEGEND_WIDTH = 76

FONT = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
    "%": ("101", "001", "010", "100", "101"),
}


class MapError(Exception):
    pass


class Bins:
    def __init__(self, die, step):
        self.origin = die[:2]
        self.step = step
        self.columns = max(1, math.ceil((die[2] - die[0]) / step))
        self.rows = max(1, math.ceil((die[3] - die[1]) / step))
        self.x = [die[0] + index * step for index in range(self.columns)] + [die[2]]
        self.y = [die[1] + index * step for index in range(self.rows)] + [die[3]]
        self.die = die

    def empty(self):
        return [0.0] * (self.columns * self.rows)

    def column(self, x):
        return min(max(int((x - self.origin[0]) // self.step), 0), self.columns - 1)

    def row(self, y):
        return min(max(int((y - self.origin[1]) // self.step), 0), self.rows - 1)

    def spread(self, grid, box, amount):
        x0, y0 = max(box[0], self.die[0]), max(box[1], self.die[1])
        x1, y1 = min(box[2], self.die[2]), min(box[3], self.die[3])
        area = (box[2] - box[0]) * (box[3] - box[1])
        if x1 <= x0 or y1 <= y0 or area <= 0:
            return
        for column in range(self.column(x0), self.column(x1 - 1) + 1):
            width = min(x1, self.x[column + 1]) - max(x0, self.x[column])
            for row in range(self.row(y0), self.row(y1 - 1) + 1):
                height = min(y1, self.y[row + 1]) - max(y0, self.y[row])
                if width > 0 and height > 0:
                    grid[row * self.columns + column] += amount * width * height / area


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getType().startswith(PHYSICAL)


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return 0.0
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(first, second))
    return RAMP[-1][1]


def macro_boxes(block):
    return [box_tuple(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]


def density_map(block, bins, unit):
    core = box_tuple(block.getCoreArea())
    macros = macro_boxes(block)

    # free area within the core
    free = bins.empty()
    bins.spread(free, core, (core[2] - core[0]) * (core[3] - core[1]))
    blocked = bins.empty()
    for box in macros:
        bins.spread(blocked, box, (box[2] - box[0]) * (box[3] - box[1]))
    free = [max(0.0, total - macro) for total, macro in zip(free, blocked)]

    # cell area per bin
    cells = bins.empty()
    count = 0
    total = 0
    for inst in block.getInsts():
        if not is_standard_cell(inst) or not inst.isPlaced():
            continue
        box = box_tuple(inst.getBBox())
        area = (box[2] - box[0]) * (box[3] - box[1])
        bins.spread(cells, box, area)
        count += 1
        total += area
    if count == 0:
        raise MapError("no placed standard cells")

    # density summary
    residue = 1e-6 * bins.step * bins.step
    shares = [cell / room if room > residue else None for cell, room in zip(cells, free)]
    values = [share for share in shares if share is not None]
    print(f"cells {count}, {total / unit / unit:.1f} um2, {len(values)} bins with free area")
    print(f"density mean {100 * sum(values) / len(values):.1f}%, 95th percentile {100 * percentile(values, 0.95):.1f}%, "
          f"maximum {100 * max(values):.1f}%")
    print(f"bins above 80%: {sum(1 for share in values if share > 0.8)}, above 95%: {sum(1 for share in values if share > 0.95)}")
    return [MACRO_FILL if share is None else colour(share) for share in shares], macros


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in SUPPLY]


def wire_segments(net):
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
                yield shape.getTechLayer(), box_tuple(shape)


def capacity(block, layer, bins):
    horizontal = layer.getDirection() == "HORIZONTAL"
    grid = block.findTrackGrid(layer)
    tracks = sorted(grid.getGridY() if horizontal else grid.getGridX()) if grid else []
    edges = bins.y if horizontal else bins.x

    # track count per bin
    counts = []
    for low, high in zip(edges, edges[1:]):
        if tracks:
            counts.append(bisect.bisect_left(tracks, high) - bisect.bisect_left(tracks, low))
        else:
            counts.append((high - low) / layer.getPitch())
    result = bins.empty()
    for row in range(bins.rows):
        for column in range(bins.columns):
            width = bins.x[column + 1] - bins.x[column]
            height = bins.y[row + 1] - bins.y[row]
            result[row * bins.columns + column] = counts[row] * width if horizontal else counts[column] * height
    return result


def wires_map(block, tech, bins):
    layers = {}
    for name in SIGNAL_LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            raise MapError(f"no layer {name} in the technology")
        layers[name] = layer
    usage = {name: bins.empty() for name in SIGNAL_LAYERS}
    nets = signal_nets(block)

    # detailed wires or guides
    wired = [net for net in nets if net.getWire() is not None]
    if wired:
        print(f"source detailed wires of {len(wired)} of {len(nets)} signal nets")
        for net in wired:
            for layer, box in wire_segments(net):
                grid = usage.get(layer.getName())
                if grid is None:
                    continue
                # the segment box reaches half a width past each end point
                length = max(box[2] - box[0], box[3] - box[1]) - min(box[2] - box[0], box[3] - box[1])
                if length > 0:
                    bins.spread(grid, box, length)
    else:
        guided = 0
        for net in nets:
            guides = net.getGuides()
            if guides:
                guided += 1
            for guide in guides:
                layer = guide.getLayer()
                grid = usage.get(layer.getName()) if layer else None
                if grid is None:
                    continue
                box = box_tuple(guide.getBox())
                along, across = box[2] - box[0], box[3] - box[1]
                if layer.getDirection() != "HORIZONTAL":
                    along, across = across, along
                # a guide covers whole gcells, so its wire runs between the centres of its end gcells
                length = along - across
                if length > 0:
                    bins.spread(grid, box, length)
        if guided == 0:
            raise MapError("no detailed wires and no global routing guides")
        print(f"source global routing guides of {guided} of {len(nets)} signal nets, no detailed wires")

    # share of track capacity
    peak = [0.0] * (bins.columns * bins.rows)
    for name, layer in layers.items():
        room = capacity(block, layer, bins)
        shares = [used / total for used, total in zip(usage[name], room) if total > 0]
        if not shares:
            raise MapError(f"layer {name} has no tracks")
        print(f"layer {name}: mean {100 * sum(shares) / len(shares):.1f}%, 99th percentile {100 * percentile(shares, 0.99):.1f}%")
        for index, (used, total) in enumerate(zip(usage[name], room)):
            if total > 0:
                peak[index] = max(peak[index], used / total)
    print(f"maximum over layers: mean {100 * sum(peak) / len(peak):.1f}%, 99th percentile {100 * percentile(peak, 0.99):.1f}%, "
          f"maximum {100 * max(peak):.1f}%")
    return [colour(share) for share in peak], macro_boxes(block)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(width * height * 3)

    def put(self, column, row, rgb):
        if 0 <= column < self.width and 0 <= row < self.height:
            index = (row * self.width + column) * 3
            self.pixels[index:index + 3] = bytes(rgb)

    def text(self, column, row, label, size=2):
        for glyph in label:
            for line, bits in enumerate(FONT[glyph]):
                for offset, bit in enumerate(bits):
                    if bit == "1":
                        for dx in range(size):
                            for dy in range(size):
                                self.put(column + offset * size + dx, row + line * size + dy, TEXT)
            column += 4 * size


def draw(bins, colours, macros, size):
    die = bins.die
    scale = size / max(die[2] - die[0], die[3] - die[1])
    width = max(1, round((die[2] - die[0]) * scale))
    height = max(1, round((die[3] - die[1]) * scale))
    picture = Picture(width + LEGEND_WIDTH, height)

    # bins, north up
    columns = [bins.column(die[0] + (column + 0.5) / scale) for column in range(width)]
    swatches = [bytes(rgb) for rgb in colours]
    for row in range(height):
        offset = bins.row(die[3] - (row + 0.5) / scale) * bins.columns
        line = b"".join(swatches[offset + column] for column in columns)
        start = row * picture.width * 3
        picture.pixels[start:start + width * 3] = line

    # macro outlines
    for box in macros:
        left = int((box[0] - die[0]) * scale)
        right = min(int((box[2] - die[0]) * scale), width - 1)
        top = height - 1 - min(int((box[3] - die[1]) * scale), height - 1)
        bottom = height - 1 - int((box[1] - die[1]) * scale)
        for column in range(left, right + 1):
            picture.put(column, top, MACRO_LINE)
            picture.put(column, bottom, MACRO_LINE)
        for row in range(top, bottom + 1):
            picture.put(left, row, MACRO_LINE)
            picture.put(right, row, MACRO_LINE)

    # legend bar and scale
    first, last = 12, height - 13
    for row in range(first, last + 1):
        rgb = colour((last - row) / max(1, last - first))
        for column in range(width + 8, width + 24):
            picture.put(column, row, rgb)
    for label, row in (("100%", first), ("50%", (first + last) // 2 - 5), ("0%", last - 9)):
        picture.text(width + 30, row, label)
    return picture


def make_map(arguments):
    if not os.path.isfile(arguments.database) or not os.access(arguments.database, os.R_OK):
        raise MapError(f"cannot read database {arguments.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise MapError(f"no block in database {arguments.database}")
    unit = database.getDbuPerMicron()
    step = round(arguments.bin * unit)
    if step <= 0:
        raise MapError(f"bin of {arguments.bin} um is too small")
    if arguments.size < 100:
        raise MapError(f"image of {arguments.size} pixels is too small")
    # bins over the die
    die = box_tuple(block.getDieArea())
    if die[2] <= die[0] or die[3] <= die[1]:
        raise MapError(f"no die area in database {arguments.database}")
    bins = Bins(die, step)

    print(f"database {arguments.database}")
    print(f"map {arguments.map}, bin {step / unit:g} um, {bins.columns} x {bins.rows} bins")
    if arguments.map == "density":
        colours, macros = density_map(block, bins, unit)
    else:
        colours, macros = wires_map(block, database.getTech(), bins)
    print("scale 0% to 100%, clipped above, written beside the legend bar")

    picture = draw(bins, colours, macros, arguments.size)
    try:
        write_png(arguments.output, picture.width, picture.height, picture.pixels)
    except OSError as error:
        raise MapError(f"cannot write {arguments.output}: {error.strerror}")
    print(f"image {arguments.output}, {picture.width} x {picture.height} pixels")


def main():
    parser = argparse.ArgumentParser(description="heat map of cell density or routing use from an OpenROAD database")
    parser.add_argument("database")
    parser.add_argument("--map", choices=("density", "wires"), required=True)
    parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--size", type=int, default=800, help="pixels along the longer die edge")
    arguments = parser.parse_args()

    # read_db aborts the whole process on a file it cannot parse, so a child
    # reads and draws, and this process outlives it to say so
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        code = 2
        try:
            make_map(arguments)
            code = 0
        except MapError as error:
            print(f"DENSITY MAP FAILED: {error}")
            code = 1
        except Exception:
            traceback.print_exc()
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(code)

    _, status = os.waitpid(child, 0)
    code = os.WEXITSTATUS(status) if os.WIFEXITED(status) else None
    if code == 2:
        print("DENSITY MAP FAILED: unexpected error, see above")
    elif code != 0 and code != 1:
        reason = f"signal {os.WTERMSIG(status)}" if os.WIFSIGNALED(status) else f"exit code {code}"
        print(f"DENSITY MAP FAILED: cannot read database {arguments.database}, the reader stopped with {reason}")
    sys.stdout.flush()
    os._exit(1 if code != 0 else 0)


if __name__ == "__main__":
    main()
