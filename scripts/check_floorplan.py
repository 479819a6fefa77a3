import argparse
import bisect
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
CHAINS = 8
REGIONS = {"u_tail": "tail", "u_dram": "dram", "u_head": "head", "u_sched": "sched", "u_cfg": "cfg", "u_clocking": "cfg"}
SYNCHRONISERS = ("u_core_reset_sync", "u_cfg_reset_sync")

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
        self.stage = ""

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            message = self.stage + message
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


def wire_shapes(net):
    # segments as they are, vias split into their layer boxes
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
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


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


def check_pin_file(check, block, path):
    # every signal pin where the pin file puts it, with its layer and shape
    planned = {}
    with open(path) as pin_file:
        for line in pin_file:
            if not line.strip() or line.startswith("#"):
                continue
            name, layer, *box = line.split()
            planned[name] = (layer, tuple(int(value) for value in box))
    check.expect(len(planned) > 0, f"no pins in {path}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName()
        if name not in planned:
            check.expect(False, f"port {name} is not in the pin file")
            continue
        shapes = [(box.getTechLayer().getName(), box_tuple(box)) for pin in bterm.getBPins() for box in pin.getBoxes()]
        wanted = planned.pop(name)
        check.expect(shapes == [wanted], f"port {name} has {shapes}, the pin file {wanted}")
    check.expect(not planned, f"{len(planned)} pins of the pin file have no port, such as {sorted(planned)[:3]}")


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
        if net.getSigType() in SUPPLY:
            continue
        for layer, box in wire_shapes(net):
            if layer.getRoutingLevel() > limit.getRoutingLevel():
                high += 1
    check.expect(high == 0, f"{high} signal wire shapes above M7")


def reserved_tracks(block, settings):
    layer = block.getDataBase().getTech().findLayer("M7")
    tracks = block.findTrackGrid(layer).getGridX()
    period = int(settings["RESERVED_M7_PERIOD"])
    return layer, layer.getWidth() // 2, sorted(tracks[index] for index in range(0, len(tracks), period))


def check_reserved_tracks(check, block, settings):
    layer, half, planned = reserved_tracks(block, settings)
    die = box_tuple(block.getDieArea())
    found = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != layer:
            continue
        centre = (box.xMin() + box.xMax()) // 2
        full = box.yMin() <= die[1] and box.yMax() >= die[3] and box.xMax() - box.xMin() == 2 * half
        found[centre] = found.get(centre, False) or full
    missing = [x for x in planned if not found.get(x)]
    stray = set(found) - set(planned)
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


def check_track_wires(check, block, settings):
    layer, half, planned = reserved_tracks(block, settings)
    blocked = 0
    nets = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        count = 0
        for shape_layer, box in wire_shapes(net):
            if shape_layer != layer:
                continue
            index = bisect.bisect_right(planned, box[0] - half)
            if index < len(planned) and planned[index] < box[2] + half:
                count += 1
        if count:
            blocked += count
            nets.append(net.getName())
    check.expect(blocked == 0, f"{blocked} signal wire shapes of {len(nets)} nets on reserved M7 tracks, such as {', '.join(nets[:3])}")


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


def check_slvt(check, block):
    # standard cells only, so macros, taps, end caps and fill (decaps included) are not counted
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst)]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    print(f"{check.stage}slvt {slvt} of {len(cells)} cells, {share:.3f}%")
    check.expect(cells and 4 * slvt <= len(cells), f"{slvt} of {len(cells)} cells are SLVT, limit {len(cells) // 4} (25%)")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_buffer(inst):
    return re.match(r"(BUF|HB)\w*_ASAP7_75t_", inst.getMaster().getName()) is not None


def buffer_pin(inst, output):
    for iterm in inst.getITerms():
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            return iterm
    return None


def driving_port(net):
    # the block pin that drives a net through buffers, if any
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return None
        net = buffer_pin(drivers[0].getInst(), False).getNet()
    return None


def is_scan_out_gate(inst, iterm):
    # the AND2 that holds a scan output low outside scan mode
    if not inst.getMaster().getName().startswith("AND2") or not iterm.isInputSignal():
        return False
    others = [other for other in inst.getITerms() if other.isInputSignal() and other.getMTerm().getName() != iterm.getMTerm().getName()]
    return len(others) == 1 and driving_port(others[0].getNet()) == "scan_mode"


def region_of(inst):
    top = re.split(r"[/.]", inst.getName().replace("\\", ""), maxsplit=1)[0]
    return REGIONS.get(top)


def scan_loads(net):
    # SI pins and scan outputs that a net reaches through buffers
    loads = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        loads += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                loads.append(iterm)
            elif is_buffer(inst) and iterm.isInputSignal() and buffer_pin(inst, True):
                pending.append(buffer_pin(inst, True).getNet())
            elif is_scan_out_gate(inst, iterm):
                pending.append(inst.findITerm("Y").getNet())
    return loads


def trace_chain(block, index):
    flops = []
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    if net is None:
        return flops, "unconnected input"
    seen = set()
    while True:
        loads = scan_loads(net)
        if not loads:
            return flops, f"dead end at net {net.getName()}"
        if len(loads) > 1:
            return flops, f"fork at net {net.getName()} into {len(loads)} loads"
        if isinstance(loads[0], odb.dbBTerm):
            return flops, f"reaches {loads[0].getName()}"
        inst = loads[0].getInst()
        if inst.getId() in seen:
            return flops, f"loop back to {inst.getName()}"
        seen.add(inst.getId())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            return flops, f"open QN on {inst.getName()}"


def scan_enable_sources(flops):
    # walk back through buffers from each SE net, once per net
    sources = {}
    for inst in flops:
        net = inst.findITerm("SE").getNet()
        path = []
        while net is not None and net.getId() not in sources and net.getId() not in path:
            path.append(net.getId())
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not is_buffer(drivers[0].getInst()) or not buffer_pin(drivers[0].getInst(), False):
                break
            net = buffer_pin(drivers[0].getInst(), False).getNet()
        source = sources.get(net.getId(), net.getId()) if net is not None else None
        for step in path:
            sources[step] = source
        yield inst, source


def check_scan(check, block, settings):
    regions = settings.get("SCAN_CHAIN_REGIONS", "").split()
    names = sorted(set(REGIONS.values()))
    check.expect(len(regions) == CHAINS and set(regions) <= set(names),
                 f"SCAN_CHAIN_REGIONS '{' '.join(regions)}' does not name {CHAINS} regions of {' '.join(names)}")
    ports = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"scan_(in|out)\[\d+\]", bterm.getName())]
    check.expect(len(ports) == 2 * CHAINS, f"{len(ports)} scan_in and scan_out ports, planned {2 * CHAINS} for {CHAINS} chains")

    insts = list(block.getInsts())
    flops = [inst for inst in insts if is_scan_flop(inst)]
    plain = [inst.getName() for inst in insts if re.match(r"(DFF|SDFL)", inst.getMaster().getName())]
    check.expect(flops, "no SDFH scan flops")
    check.expect(not plain, f"{len(plain)} flops without scan, such as {', '.join(plain[:3])}")

    # chains from scan_in to scan_out
    chained = {}
    for index in range(CHAINS):
        members, end = trace_chain(block, index)
        region = regions[index] if index < len(regions) else None
        print(f"{check.stage}scan chain {index} ({region}): {len(members)} flops, {end}")
        check.expect(end == f"reaches scan_out[{index}]", f"scan chain {index} does not reach scan_out[{index}], {end} after {len(members)} flops")
        check.expect(members, f"scan chain {index} holds no flops")
        for inst in members:
            chained[inst.getId()] = chained.get(inst.getId(), 0) + 1
        if region is not None:
            strays = [inst.getName() for inst in members if region_of(inst) != region]
            check.expect(not strays, f"{len(strays)} flops of scan chain {index} outside region {region}, such as {', '.join(strays[:3])}")
        last = members[-1].getName() if members else ""
        check.expect(not (any(sync in last for sync in SYNCHRONISERS) and "stage_1" in last),
                     f"scan chain {index} ends on the synchroniser stage {last}")
    missing = sum(1 for inst in flops if inst.getId() not in chained)
    shared = sum(1 for count in chained.values() if count > 1)
    check.expect(missing == 0, f"{missing} of {len(flops)} scan flops on no chain")
    check.expect(shared == 0, f"{shared} scan flops on more than one chain")

    # scan enable
    port = block.findBTerm("scan_en")
    enable = port.getNet() if port else None
    check.expect(enable is not None, "no scan_en net")
    loose = [inst.getName() for inst, source in scan_enable_sources(flops) if enable is None or source != enable.getId()]
    check.expect(not loose, f"{len(loose)} SE pins off scan_en, such as {', '.join(loose[:3])}")


def clock_nets(block):
    # nets from the clock pins through the trunk, gates and trees
    names = set()
    pending = [block.findBTerm(name).getNet() for name in ("core_clk", "scan_clk") if block.findBTerm(name)]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in names:
            continue
        names.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                continue
            if re.match(r"(BUF|HB|INV|ICG|AO22)\w*_ASAP7_75t_", master):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return names


def check_fanout(check, block, settings):
    limit = int(settings["MAX_FANOUT"])
    clocks = clock_nets(block)
    over = []
    largest = (0, "")
    for net in block.getNets():
        if net.getSigType() in SUPPLY or net.getName() in clocks:
            continue
        loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        loads += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        largest = max(largest, (loads, net.getName()))
        if loads > limit:
            over.append((loads, net.getName()))
    print(f"{check.stage}largest fanout {largest[0]} ({largest[1]}), {len(clocks)} clock nets left out, limit {limit}")
    for loads, name in sorted(over, reverse=True)[:10]:
        print(f"{check.stage}  {name}: {loads} loads")
    check.expect(not over, f"{len(over)} signal nets above the fanout limit of {limit}")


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
    parser.add_argument("--config", action="append", help="layout settings, later files overriding earlier ones")
    parser.add_argument("--routed")
    parser.add_argument("--pins", default="flow/pins.txt")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.config or ["flow/layout.mk"]:
        settings.update(read_settings(path))
    check = Checker()

    database, block = read_block(arguments.floorplan)
    unit = database.getDbuPerMicron()
    check_outline(check, block, settings, unit)

    database, block = read_block(arguments.placed)
    check_macros(check, block, settings, unit)
    check_halos(check, block)
    check_pins(check, block, settings, unit)
    check_pin_file(check, block, arguments.pins)
    check_layers(check, block, settings)
    check_reserved_tracks(check, block, settings)
    check_supplies(check, block)
    check_grid(check, os.path.abspath(arguments.placed))
    check_slvt(check, block)
    check_scan(check, block, settings)
    check_fanout(check, block, settings)

    if arguments.routed:
        database, block = read_block(arguments.routed)
        check.stage = "routed: "
        check_pin_file(check, block, arguments.pins)
        check_layers(check, block, settings)
        check_reserved_tracks(check, block, settings)
        check_track_wires(check, block, settings)
        check_slvt(check, block)
        check_scan(check, block, settings)
        check_fanout(check, block, settings)

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} of {len(check.failures) + check.passes} checks")
        sys.stdout.flush()
        os._exit(1)
    print(f"FLOORPLAN CHECK PASSED: {check.passes} checks")
    sys.stdout.flush()
    os._exit(0)


main()
