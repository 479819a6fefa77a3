import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-python", os.path.abspath(__file__)] + sys.argv[1:])


PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
SUPPLY = ("POWER", "GROUND")

# planned pin sides, first match binds
SIDES = [
    ("in_*", "west"),
    ("eg_*", "east"),
    ("dq_*", "east"),
    ("dram_*", "south"),
    ("core_clk", "north centre"),
    ("scan_*", "north centre"),
    ("axi_*", "north"),
    ("cfg_phase", "north"),
    ("*_rst_n", "north"),
]


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            found = pattern.match(line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print("FAIL " + message)


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getType().startswith(PHYSICAL)


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(inst):
    # the side of the placed macro on which its signal pins lie
    box = box_tuple(inst.getBBox())
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY:
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else "mixed"


def find_macro(block, pattern):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and fnmatch.fnmatch(inst.getName(), pattern)]
    return found[0] if len(found) == 1 else None


def check_outline(check, block, settings, unit):
    core = box_tuple(block.getCoreArea())
    width = (core[2] - core[0]) / unit
    height = (core[3] - core[1]) / unit
    cells = sum(area(inst) for inst in block.getInsts() if is_standard_cell(inst))
    macros = sum(area(inst) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1]))
    target = float(settings["CORE_UTILIZATION"])
    print(f"core {width:.3f} x {height:.3f} um, utilization {utilization:.2f}%")
    check.expect(abs(utilization - target) <= 0.25, f"utilization {utilization:.2f}% at the floorplan, planned {target}%")
    aspect = max(width / height, height / width)
    check.expect(aspect <= float(settings["CORE_ASPECT_LIMIT"]), f"aspect {aspect:.3f} above {settings['CORE_ASPECT_LIMIT']}")


def check_macros(check, block, settings, unit):
    core = box_tuple(block.getCoreArea())
    halo_limit = round(float(settings["MACRO_HALO"]) * unit)
    rows = block.getRows()
    site = rows[0].getSite()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(macros) == 12, f"{len(macros)} macros, planned 12")

    # legal and on the placement grid, each with its halo
    for inst in macros:
        name = inst.getName()
        box = box_tuple(inst.getBBox())
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is {inst.getPlacementStatus()}, not fixed")
        check.expect(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3], f"{name} lies outside the core")
        check.expect((box[0] - core[0]) % site.getWidth() == 0 and (box[1] - core[1]) % site.getHeight() == 0,
                     f"{name} is off the placement grid")
        for other in macros:
            if other.getName() > name and overlaps(box, box_tuple(other.getBBox())):
                check.expect(False, f"{name} overlaps {other.getName()}")
        halo = inst.getHalo()
        sizes = box_tuple(halo) if halo else (0, 0, 0, 0)
        check.expect(halo is not None and all(0 < size <= halo_limit for size in sizes), f"{name} has no halo of at most {settings['MACRO_HALO']} um")

    half = (core[0] + core[2]) / 2
    caches = {"tail": ("west", "east"), "head": ("east", "west")}
    for cache, (side, centre_side) in caches.items():
        banks = [find_macro(block, f"*u_{cache}*u_bank_{index}*") for index in range(4)]
        links = find_macro(block, f"*u_{cache}*u_links*")
        if None in banks or links is None:
            check.expect(False, f"{cache} memories not found")
            continue
        boxes = [box_tuple(bank.getBBox()) for bank in banks]
        outer, inner = (boxes[0], boxes[2])

        # two-bank columns, pair A outside
        for low, high, pair in ((0, 1, "A"), (2, 3, "B")):
            check.expect(boxes[low][0] == boxes[high][0], f"{cache} pair {pair} is not one column")
            gap = boxes[high][1] - boxes[low][3]
            check.expect(0 <= gap <= halo_limit, f"{cache} pair {pair} banks are {gap / unit:.2f} um apart")
        if side == "west":
            check.expect(outer[2] < inner[0], f"{cache} pair A is not west of pair B")
            check.expect(outer[0] - core[0] <= 0.1 * (core[2] - core[0]), f"{cache} banks are not near the west edge")
            check.expect(inner[2] < half, f"{cache} banks cross the centre")
        else:
            check.expect(outer[0] > inner[2], f"{cache} pair A is not east of pair B")
            check.expect(core[2] - outer[2] <= 0.1 * (core[2] - core[0]), f"{cache} banks are not near the east edge")
            check.expect(inner[0] > half, f"{cache} banks cross the centre")
        check.expect(core[3] - max(box[3] for box in boxes) <= 2 * halo_limit, f"{cache} banks are not at the north edge")

        # pin edges face the shared channel, which opens south
        for index, bank in enumerate(banks):
            facing = centre_side if index < 2 else side
            check.expect(pin_edge(bank) == facing, f"{bank.getName()} pins face {pin_edge(bank)}, planned {facing}")
        channel = (min(outer[2], inner[2]), core[1], max(outer[0], inner[0]), min(box[1] for box in boxes))
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and overlaps(channel, box_tuple(inst.getBBox())):
                check.expect(False, f"{inst.getName()} closes the {cache} channel")

        # egress registers need a strip between the head banks and the east edge
        if cache == "head":
            check.expect(core[2] - outer[2] >= 4 * unit, "no strip for the egress registers east of the head banks")

        # slot memory beside the banks, pins toward the centre
        slot = box_tuple(links.getBBox())
        block_box = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
        beside = slot[0] - block_box[2] if side == "west" else block_box[0] - slot[2]
        check.expect(0 <= beside <= halo_limit, f"{links.getName()} is not beside the {cache} banks toward the centre")
        check.expect(slot[1] >= block_box[1] and slot[3] <= block_box[3], f"{links.getName()} reaches beyond the {cache} banks")
        check.expect(pin_edge(links) == centre_side, f"{links.getName()} pins face {pin_edge(links)}, planned {centre_side}")

    # pointer register files at the south centre
    for name in ("tail_pointers", "head_pointers"):
        inst = find_macro(block, f"*u_dram*u_{name}*")
        if inst is None:
            check.expect(False, f"{name} register file not found")
            continue
        box = box_tuple(inst.getBBox())
        middle = (box[0] + box[2]) / 2
        check.expect(abs(middle - half) <= 0.15 * (core[2] - core[0]), f"{inst.getName()} is not at the south centre")
        check.expect(box[3] - core[1] <= 0.3 * (core[3] - core[1]), f"{inst.getName()} is not in the south")


def check_halos(check, block):
    keep_out = []
    for inst in block.getInsts():
        halo = inst.getHalo() if inst.getMaster().isBlock() else None
        if halo is not None:
            box = box_tuple(inst.getBBox())
            keep_out.append((inst.getName(), (box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax())))
    inside = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_tuple(inst.getBBox())
        for name, region in keep_out:
            if overlaps(box, region):
                inside[name] = inside.get(name, 0) + 1
    for name, count in inside.items():
        check.expect(False, f"{count} cells inside the halo of {name}")
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    check.expect(unplaced == 0, f"{unplaced} instances are not placed")


def check_pins(check, block, settings, unit):
    die = box_tuple(block.getDieArea())
    centre = (die[0] + die[2]) / 2
    reach = float(settings["PIN_CENTRE_SPAN"]) / 2 * unit
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName()
        planned = next((side for pattern, side in SIDES if fnmatch.fnmatch(name, pattern)), None)
        check.expect(planned is not None, f"port {name} has no planned side")
        pins = bterm.getBPins()
        if not pins or not all(pin.getPlacementStatus() != "NONE" for pin in pins):
            check.expect(False, f"port {name} is not placed")
            continue
        box = box_tuple(pins[0].getBBox())
        if box[0] == die[0]:
            actual = "west"
        elif box[2] == die[2]:
            actual = "east"
        elif box[1] == die[1]:
            actual = "south"
        elif box[3] == die[3]:
            actual = "north"
        else:
            actual = "inside"
        if actual == "north" and abs((box[0] + box[2]) / 2 - centre) <= reach:
            actual = "north centre" if planned == "north centre" else "north"
        check.expect(actual == planned, f"port {name} is on the {actual} side, planned {planned}")


def check_layers(check, block, settings):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(settings["MAX_ROUTING_LAYER"])
    limit = tech.findLayer("M7")
    check.expect(top is not None and top.getRoutingLevel() <= limit.getRoutingLevel(),
                 f"signal routing up to {settings['MAX_ROUTING_LAYER']}, above M7")
    routing_top = block.getMaxRoutingLayer()
    check.expect(routing_top <= limit.getRoutingLevel(), f"the database routes signals up to level {routing_top}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                check.expect(layer.getRoutingLevel() <= limit.getRoutingLevel(), f"port {bterm.getName()} pin on {layer.getName()}")
    high = 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY or net.getWire() is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(net.getWire())
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                high += 1
    check.expect(high == 0, f"{high} signal wire shapes above M7")


def check_reserved_tracks(check, block, settings):
    tech = block.getDataBase().getTech()
    layer = tech.findLayer("M7")
    die = box_tuple(block.getDieArea())
    period = int(settings["RESERVED_M7_PERIOD"])
    half = layer.getWidth() // 2
    tracks = block.findTrackGrid(layer).getGridX()
    planned = {tracks[index] for index in range(0, len(tracks), period)}
    found = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != layer:
            continue
        centre = (box.xMin() + box.xMax()) // 2
        full = box.yMin() <= die[1] and box.yMax() >= die[3] and box.xMax() - box.xMin() == 2 * half
        found[centre] = found.get(centre, False) or full
    missing = [x for x in planned if not found.get(x)]
    stray = [x for x in found if x not in planned]
    check.expect(not missing, f"{len(missing)} reserved M7 tracks without a full-height obstruction")
    check.expect(not stray, f"{len(stray)} M7 obstructions off the reserved tracks")

    # no power straps on M7 and no supply metal on a reserved track
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        wide = 0
        blocked = 0
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() != layer:
                    continue
                if box.getDX() > layer.getWidth() or box.getDY() > 4 * layer.getWidth():
                    wide += 1
                for x in planned:
                    if box.xMin() < x + half and box.xMax() > x - half:
                        blocked += 1
                        break
        check.expect(wide == 0, f"{wide} {name} shapes on M7 larger than a via landing")
        check.expect(blocked == 0, f"{blocked} {name} shapes on reserved M7 tracks")


def check_supplies(check, block):
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(name)
        check.expect(net is not None and net.getSigType() == kind, f"no {kind.lower()} net {name}")
        if net is None:
            continue
        pins = [pin for bterm in net.getBTerms() for pin in bterm.getBPins()]
        layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
        check.expect(pins and layers == {"M9"}, f"{name} pins on {sorted(layers)}, planned M9 straps")
    floating = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in SUPPLY:
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    floating += 1
    check.expect(floating == 0, f"{floating} supply pins unconnected")


def check_grid(check, path):
    # every shape of each supply net must reach its pins
    script = "\n".join([
        f"read_db {path}",
        "set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um -current mA -voltage V -power mW",
        "foreach net {VDD VSS} { check_power_grid -net $net }",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script + "\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", handle.name], capture_output=True, text=True)
    os.unlink(handle.name)
    for name in ("VDD", "VSS"):
        check.expect(f"All shapes on net {name} are connected" in result.stdout, f"{name} grid is not connected (check_power_grid)")


def main():
    parser = argparse.ArgumentParser(description="checks the floorplan and placement against the plan")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    check = Checker()

    database, block = read_block(arguments.floorplan)
    unit = database.getDbuPerMicron()
    check_outline(check, block, settings, unit)

    database, block = read_block(arguments.placed)
    check_macros(check, block, settings, unit)
    check_halos(check, block)
    check_pins(check, block, settings, unit)
    check_layers(check, block, settings)
    check_reserved_tracks(check, block, settings)
    check_supplies(check, block)
    check_grid(check, os.path.abspath(arguments.placed))

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} of {len(check.failures) + check.passes} checks")
        sys.stdout.flush()
        os._exit(1)
    print(f"FLOORPLAN CHECK PASSED: {check.passes} checks")
    sys.stdout.flush()
    os._exit(0)


main()
