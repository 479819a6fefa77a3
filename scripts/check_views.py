import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-threads", "1", "-python", os.path.abspath(__file__)] + sys.argv[1:])


DESIGN = "kersey_pbm"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
MODEL_PERIOD = 1000.0
TOLERANCE = 2.0
LEF_WORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "MACRO", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "PORT", "END")
SESSION_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "::")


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


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            found = pattern.match(line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def bits(name, direction, width):
    # {bit name: direction}, with width as (msb, lsb) or None
    if width is None:
        return {name: direction}
    low, high = sorted(width)
    return {f"{name}[{index}]": direction for index in range(low, high + 1)}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^module\s+{DESIGN}\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        return None
    ports = {}
    widths = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for match in pattern.finditer(found.group(1)):
        width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        for name in match.group(4).split(","):
            name = name.strip()
            ports.update(bits(name, match.group(1), width))
            if width:
                widths[name] = width
    return ports, widths


def read_lef(path):
    lef = {"units": None, "size": None, "pins": {}, "obstructions": {}, "unread": []}
    section = None
    layer = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if key == "DATABASE" and words[1] == "MICRONS":
                lef["units"] = int(words[2])
            elif key == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section, pin = "pin", words[1]
                lef["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                section = "obs"
            elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
            elif key == "DIRECTION" and section == "pin":
                lef["pins"][pin]["direction"] = words[1].lower()
            elif key == "USE" and section == "pin":
                lef["pins"][pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(round(float(value) * lef["units"]) for value in words[1:5])
                if section == "pin":
                    lef["pins"][pin]["shapes"].append((layer, box))
                elif section == "obs":
                    lef["obstructions"].setdefault(layer, []).append(box)
            elif key not in LEF_WORDS:
                lef["unread"].append(line.strip())
    return lef


def liberty_groups(text):
    # [kind, arguments, attributes, groups] from Liberty text, comments removed
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ["root", [], {}, []]
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1][2][token] = " ".join(part.strip('"') for part in tokens[index + 2:end])
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [part.strip('"') for part in tokens[index + 2:end] if part != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = [token, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        index += 1
    return root


def read_liberty(path):
    with open(path) as handle:
        root = liberty_groups(handle.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        return None
    library = libraries[0]
    types = {group[1][0]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [DESIGN]]
    if len(cells) != 1:
        return None

    ports = {}
    widths = {}
    arcs = {}

    def timing(bit, group):
        for timing_group in group[3]:
            if timing_group[0] != "timing":
                continue
            values = [float(value) for table in timing_group[3] if table[0] in ("cell_rise", "cell_fall")
                      for value in re.split(r"[\s,]+", " ".join(" ".join(item) for item in table[2].get("values", []))) if value]
            arcs.setdefault(bit, []).append((timing_group[2].get("timing_type", "combinational"),
                                             timing_group[2].get("related_pin", ""), values))

    for group in cells[0][3]:
        if group[0] == "pin":
            name = group[1][0]
            ports[name] = group[2].get("direction")
            timing(name, group)
        elif group[0] == "bus":
            name = group[1][0]
            kind = types.get(group[2].get("bus_type"), {})
            width = (int(kind.get("bit_from", -1)), int(kind.get("bit_to", -1)))
            widths[name] = width
            ports.update(bits(name, group[2].get("direction"), width))
            timing(name, group)
            for member in group[3]:
                if member[0] == "pin":
                    ports[member[1][0]] = member[2].get("direction", group[2].get("direction"))
                    timing(member[1][0], member)
    return ports, widths, arcs


def bus_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def check_ports(check, name, ports, widths, reference, reference_widths):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    check.expect(not missing, f"{name}: {len(missing)} ports of the netlist missing, such as {', '.join(missing[:3])}")
    check.expect(not extra, f"{name}: {len(extra)} ports not in the netlist, such as {', '.join(extra[:3])}")
    turned = sorted(bit for bit in set(ports) & set(reference) if ports[bit] != reference[bit])
    check.expect(not turned, f"{name}: {len(turned)} ports with another direction, such as "
                 + ", ".join(f"{bit} {ports[bit]} not {reference[bit]}" for bit in turned[:3]))
    if widths is not None:
        wrong = sorted(bus for bus in set(widths) | set(reference_widths) if widths.get(bus) != reference_widths.get(bus))
        check.expect(not wrong, f"{name}: {len(wrong)} buses of another range, such as "
                     + ", ".join(f"{bus} {widths.get(bus)} not {reference_widths.get(bus)}" for bus in wrong[:3]))


def run_sta(script, label):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return None, f"{label}: sta timed out"
    finally:
        os.unlink(handle.name)
    return result, None


def after_marker(output, marker):
    return output.split(marker, 1)[1] if marker in output else None


def problems(text):
    return [line for line in text.splitlines() if re.match(r"\s*(\[?(error|warning)|Error|Warning)", line, re.I)]


def check_sdc(check, path, libraries, netlist):
    name = os.path.basename(path)
    with open(path) as handle:
        text = handle.read()

    # stands alone
    sourced = [line.strip() for line in text.splitlines() if re.search(r"(^|[;\[{])\s*source\s", re.sub(r"#.*", "", line))]
    check.expect(not sourced, f"{name} sources a file: {'; '.join(sourced)}")
    paths = sorted(set(re.findall(r"(?<![\w\]}])(/[\w.+-]+(?:/[\w.+-]+)+)", re.sub(r"#.*", "", text))))
    check.expect(not paths, f"{name} names files: {', '.join(paths[:3])}")
    words = [word for word in SESSION_WORDS if word in re.sub(r"#.*", "", text)]
    check.expect(not words, f"{name} relies on the flow's session: {', '.join(words)}")

    # read back on the netlist in a plain OpenSTA
    marker = "views check: constraints"
    script = "".join(f"read_liberty {{{library}}}\n" for library in libraries)
    script += f"read_verilog {{{netlist}}}\nlink_design {DESIGN}\nputs \"{marker}\"\n"
    script += f"if {{[catch {{read_sdc {{{path}}}}} message]}} {{ puts \"Error: $message\"; exit 1 }}\n"
    script += "puts \"views check: read\"\n"
    result, failure = run_sta(script, name)
    if failure:
        check.expect(False, failure)
        return
    tail = after_marker(result.stdout + result.stderr, marker)
    check.expect(tail is not None and "views check: read" in tail and result.returncode == 0,
                 f"{name}: OpenSTA did not read it back (exit {result.returncode})")
    found = problems(tail or "")
    check.expect(not found, f"{name}: OpenSTA reports {len(found)} errors or warnings, such as {'; '.join(found[:2])}")
    print(f"{name}: read back by OpenSTA on the netlist, {len(found)} errors or warnings")


def top_netlist(ports, widths):
    declared = {}
    for bit, direction in ports.items():
        declared.setdefault(bus_of(bit) if bus_of(bit) in widths else bit, direction)
    lines = [f"module views_top ({', '.join(sorted(declared))});"]
    for port in sorted(declared):
        width = f"[{widths[port][0]}:{widths[port][1]}] " if port in widths else ""
        lines.append(f"  {declared[port]} {width}{port};")
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{port}({port})' for port in sorted(declared))});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Worst slack from each input and to each output, under the same plain
# constraints for the models in a top and for the block's own netlist. Clocks
# are propagated, because with ideal clocks OpenSTA takes the models' clock
# tree delay out of their arcs.
TIMING = """
create_clock -name {clock} -period {period} [get_ports {clock}]
set_propagated_clock [all_clocks]
{cases}
set_input_delay 0 -clock {clock} [delete_from_list [all_inputs] [get_ports {clock}]]
set_output_delay 0 -clock {clock} [all_outputs]
puts "views check: timing"
foreach {{side objects}} [list -from [delete_from_list [all_inputs] [get_ports {clock}]] -to [all_outputs]] {{
    foreach delay {{max min}} {{
        foreach path_end [find_timing_paths $side $objects -path_delay $delay -group_path_count 1000000 -endpoint_path_count 4] {{
            puts "views $side $delay [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
        }}
    }}
}}
puts "views check: sample"
report_checks -path_delay max -group_path_count 1 -from [delete_from_list [all_inputs] [get_ports {clock}]]
report_checks -path_delay min -group_path_count 1 -to [all_outputs]
"""


def port_slacks(output):
    # {(side, delay): {port: worst slack}}
    slacks = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) != 6 or words[0] != "views":
            continue
        side, delay, slack, start, end = words[1:]
        port = start if side == "-from" else end
        table = slacks.setdefault((side, delay), {})
        table[port] = min(float(slack), table.get(port, float("inf")))
    return slacks


def read_model(check, path, ports, widths, clock):
    # the model's arcs, with its ports held against the netlist's
    name = os.path.basename(path)
    model = read_liberty(path)
    check.expect(model is not None, f"{name}: no library with one cell {DESIGN}")
    if model is None:
        return None
    model_ports, model_widths, arcs = model
    check_ports(check, name, model_ports, model_widths, ports, widths)

    insertion = {}
    for kind, related, values in arcs.get(clock, []):
        if kind in ("max_clock_tree_path", "min_clock_tree_path") and values:
            insertion[kind] = max(values) if kind.startswith("max") else min(values)
    check.expect(len(insertion) == 2 and min(insertion.values()) > 0,
                 f"{name}: {clock} has no min and max clock tree path with a positive delay")
    print(f"{name}: {clock} insertion "
          + ", ".join(f"{kind.split('_')[0]} {value:.1f} ps" for kind, value in sorted(insertion.items())))

    timed = {
        "setup": {bit for bit, timings in arcs.items() if any(kind.startswith("setup") for kind, _, _ in timings)},
        "hold": {bit for bit, timings in arcs.items() if any(kind.startswith("hold") for kind, _, _ in timings)},
        "output": {bit for bit, timings in arcs.items() if model_ports.get(bit) == "output"
                   and any(kind in ("rising_edge", "falling_edge", "combinational") for kind, _, _ in timings)},
    }
    untimed = sorted(bit for bit in model_ports if bit != clock and bit not in timed["setup"] | timed["output"])
    print(f"{name}: {len(timed['setup'])} inputs with setup, {len(timed['hold'])} with hold, {len(timed['output'])} timed outputs, "
          f"untimed: {', '.join(untimed) if untimed else 'none'}")
    check.expect(timed["setup"] and timed["output"], f"{name}: no setup arcs or no timed outputs")
    return timed


def time_model(check, late, early, ports, widths, clock, timed):
    # the late and early models in a small top, every arc timed
    name = f"{os.path.basename(late)} with {os.path.basename(early)}"
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
        handle.write(top_netlist(ports, widths))
        top = handle.name
    timing = TIMING.format(clock=clock, period=MODEL_PERIOD, cases="")
    script = f"read_liberty -max {{{late}}}\nread_liberty -min {{{early}}}\nread_verilog {top}\nlink_design views_top\n{timing}"
    result, failure = run_sta(script, name)
    os.unlink(top)
    if failure:
        check.expect(False, failure)
        return None
    output = result.stdout + result.stderr
    done = result.returncode == 0 and "views check: sample" in output
    check.expect(done, f"{name}: OpenSTA did not time the models in a top (exit {result.returncode})")
    if not done:
        print(output[-2000:])
        return None
    found = problems(output.split("views check: timing", 1)[0])
    check.expect(not found, f"{name}: OpenSTA reports {len(found)} errors or warnings on reading, such as {'; '.join(found[:2])}")
    slacks = port_slacks(output)
    for label, key, expected in (("setup", ("-from", "max"), timed["setup"]), ("hold", ("-from", "min"), timed["hold"]),
                                 ("late output", ("-to", "max"), timed["output"]), ("early output", ("-to", "min"), timed["output"])):
        lost = sorted(expected - set(slacks.get(key, {})))
        check.expect(not lost, f"{name}: {len(lost)} ports with {label} arcs not timed in a top, such as {', '.join(lost[:3])}")
    print(output.split("views check: sample", 1)[1].strip())
    return slacks


def time_netlist(check, label, clock, cases, netlist, spef, libraries):
    timing = TIMING.format(clock=clock, period=MODEL_PERIOD, cases="\n".join(cases))
    script = "".join(f"read_liberty {{{library}}}\n" for library in libraries)
    script += f"read_verilog {{{netlist}}}\nlink_design {DESIGN}\nread_spef {{{spef}}}\n{timing}"
    result, failure = run_sta(script, label)
    if failure:
        check.expect(False, failure)
        return None
    output = result.stdout + result.stderr
    done = result.returncode == 0 and "views check: sample" in output
    check.expect(done, f"{label}: OpenSTA did not time the netlist (exit {result.returncode})")
    if not done:
        print(output[-2000:])
        return None
    return port_slacks(output)


def compare(check, name, key, model, netlist):
    # An output's slack must match. The netlist's slack from an input comes
    # from the worst paths to each endpoint only, so it is an upper bound, and
    # the model may be lower than it but never higher.
    ours, theirs = model.get(key, {}), netlist.get(key, {})
    shared = sorted(set(ours) & set(theirs))
    gaps = sorted(((ours[port] - theirs[port], port) for port in shared), reverse=True)
    exact = key[0] == "-to"
    off = [(gap, port) for gap, port in gaps if gap > TOLERANCE or (exact and gap < -TOLERANCE)]
    label = f"{'inputs' if key[0] == '-from' else 'outputs'}, {'late' if key[1] == 'max' else 'early'}"
    high = gaps[0][0] if gaps else 0.0
    low = gaps[-1][0] if gaps else 0.0
    print(f"{name}: {label}: {len(shared)} ports timed in both, model slack minus netlist slack {low:+.2f} to {high:+.2f} ps, "
          f"{len(set(ours) - set(theirs))} in the model only, {len(set(theirs) - set(ours))} in the netlist only")
    check.expect(shared and not off, f"{name}: {label}: {len(off)} of {len(shared)} ports off the netlist's slack by more than "
                 f"{TOLERANCE} ps{'' if exact else ' on the optimistic side'}, such as "
                 + ", ".join(f"{port} {gap:+.1f} ps" for gap, port in off[:3]))


def check_corner(check, corner, views, ports, widths, clock, cases, libraries):
    late, early = views(f"_{corner}.lib"), views(f"_{corner}_early.lib")
    timed = [read_model(check, path, ports, widths, clock) if os.path.isfile(path) else None for path in (late, early)]
    if None in timed:
        return
    check.expect(timed[0] == timed[1], f"{os.path.basename(early)}: arcs on other ports than {os.path.basename(late)}")
    model = time_model(check, late, early, ports, widths, clock, timed[0])
    netlist = time_netlist(check, f"{DESIGN}.v at {corner}", clock, cases, views(".v"), views(f"_{corner}.spef"), libraries)
    if model is None or netlist is None:
        return
    for key in (("-from", "max"), ("-from", "min"), ("-to", "max"), ("-to", "min")):
        compare(check, f"{DESIGN} models at {corner}", key, model, netlist)


def reserved_tracks(block, settings):
    layer = block.getDataBase().getTech().findLayer("M7")
    tracks = block.findTrackGrid(layer).getGridX()
    period = int(settings["RESERVED_M7_PERIOD"])
    return layer, sorted(tracks[index] for index in range(0, len(tracks), period))


def layer_shapes(block, layer):
    # every shape of the block's nets on one layer, vias split into their layer boxes
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if not shape.isVia():
                        if shape.getTechLayer() == layer:
                            yield net.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                        continue
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer() == layer:
                            yield net.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    if box.getTechLayer() == layer:
                        yield net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer() == layer:
                        yield net.getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)


def covered(box, rects, starts):
    # inside one rectangle of rects, which are sorted by their west edge
    index = bisect.bisect_right(starts, box[0])
    return any(rect[0] <= box[0] and rect[1] <= box[1] and box[2] <= rect[2] and box[3] <= rect[3]
               for rect in rects[max(0, index - 64):index])


def check_lef(check, lef, ports, block, settings):
    check.expect(not lef["unread"], f"LEF: {len(lef['unread'])} statements not understood, such as {'; '.join(lef['unread'][:3])}")
    unit = block.getDataBase().getDbuPerMicron()
    check.expect(lef["units"] == unit, f"LEF: {lef['units']} database units a micron, the layout {unit}")
    die = block.getDieArea()
    size = (die.dx() / unit, die.dy() / unit)
    check.expect(lef["size"] is not None and all(abs(a - b) < 0.5 / unit for a, b in zip(lef["size"], size)),
                 f"LEF: size {lef['size']}, the layout {size[0]:.3f} by {size[1]:.3f}")

    # pins
    signals = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in SUPPLIES}
    check_ports(check, "LEF", signals, None, ports, {})
    for name, kind in SUPPLIES.items():
        pin = lef["pins"].get(name)
        check.expect(pin is not None and pin["use"] == kind, f"LEF: no {name} pin of use {kind}")
        if pin is None:
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        straps = [pin_box for bterm in ([block.findBTerm(name)] if block.findBTerm(name) else []) for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        check.expect(layers == {"M9"} and len(pin["shapes"]) == len(straps),
                     f"LEF: {name} has {len(pin['shapes'])} shapes on {sorted(layers)}, the layout {len(straps)} M9 straps")

    # reserved M7 tracks stay free with their spacing
    layer, tracks = reserved_tracks(block, settings)
    half = layer.getWidth() // 2
    space = layer.getSpacing()
    marked = sorted((box.xMin() + box.xMax()) // 2 for box in (obstruction.getBBox() for obstruction in block.getObstructions())
                    if box.getTechLayer() == layer)
    check.expect(marked == tracks, f"LEF: the layout marks {len(marked)} M7 tracks as reserved, planned {len(tracks)}")
    rects = sorted(lef["obstructions"].get("M7", []))
    starts = [rect[0] for rect in rects]
    reach = []
    for rect in rects:
        reach.append(max(rect[2], reach[-1]) if reach else rect[2])
    blocked = []
    for x in tracks:
        index = bisect.bisect_left(starts, x + half + space)
        if index and reach[index - 1] > x - half - space:
            blocked.append(x)
    check.expect(rects and not blocked, f"LEF: {len(blocked)} of {len(tracks)} reserved M7 tracks under an M7 obstruction or within "
                 f"{space / unit:.3f} um of one, such as x = {', '.join(f'{x / unit:.3f}' for x in blocked[:3])} um")
    print(f"LEF: {len(tracks)} reserved M7 tracks, {len(blocked)} blocked, {len(rects)} M7 obstructions")

    # the block's own metal on M7 and M8 lies under the obstructions
    for name in ("M7", "M8"):
        layer = block.getDataBase().getTech().findLayer(name)
        rects = sorted(lef["obstructions"].get(name, []))
        starts = [rect[0] for rect in rects]
        bare = [(net, box) for net, box in layer_shapes(block, layer) if not covered(box, rects, starts)]
        check.expect(not bare, f"LEF: {len(bare)} {name} shapes of the block outside the obstructions, such as "
                     + ", ".join(f"{net} at {box[0] / unit:.3f} {box[1] / unit:.3f}" for net, box in bare[:3]))

    # M1 to M6 obstructed but for the pins' own clearance
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    for level in range(1, 7):
        layer = block.getDataBase().getTech().findRoutingLayer(level)
        space = layer.getSpacing()
        holes = [(box[0] - space, box[1] - space, box[2] + space, box[3] + space)
                 for pin in lef["pins"].values() for pin_layer, box in pin["shapes"] if pin_layer == layer.getName()]
        open_area = area(outline) - union_area(lef["obstructions"].get(layer.getName(), []) + holes, outline)
        check.expect(open_area == 0, f"LEF: {open_area / unit / unit:.3f} um2 of {layer.getName()} is neither obstructed nor a pin's clearance")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(rects, outline):
    # area of the rectangles' union inside the outline, column by column
    rects = [(max(r[0], outline[0]), max(r[1], outline[1]), min(r[2], outline[2]), min(r[3], outline[3])) for r in rects]
    rects = sorted(r for r in rects if r[0] < r[2] and r[1] < r[3])
    edges = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0
    active = []
    next_rect = 0
    for left, right in zip(edges, edges[1:]):
        while next_rect < len(rects) and rects[next_rect][0] <= left:
            active.append(rects[next_rect])
            next_rect += 1
        active = [r for r in active if r[2] > left]
        covered_length = 0
        top = None
        for low, high in sorted((r[1], r[3]) for r in active):
            if top is None or low > top:
                covered_length += high - low
                top = high
            elif high > top:
                covered_length += high - top
                top = high
        total += covered_length * (right - left)
    return total


def main():
    parser = argparse.ArgumentParser(description="checks that the hand-off views agree")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--routed", required=True, help="the routed database they were written from")
    parser.add_argument("--slow-libraries", required=True, help="file listing the slow corner's Liberty files")
    parser.add_argument("--fast-libraries", required=True, help="file listing the fast corner's Liberty files")
    parser.add_argument("--config", action="append", help="layout settings, later files overriding earlier ones")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    check = Checker()
    settings = {}
    for path in arguments.config or ["flow/layout.mk"]:
        settings.update(read_settings(path))
    path = lambda suffix: os.path.join(arguments.views, DESIGN + suffix)
    expected = [".gds", ".v", ".lef"] + [f"_{corner}{kind}" for corner in CORNERS for kind in (".lib", "_early.lib", ".spef")] \
        + [f"_{mode}.sdc" for mode in MODES]
    missing = [path(suffix) for suffix in expected if not os.path.isfile(path(suffix)) or os.path.getsize(path(suffix)) == 0]
    check.expect(not missing, f"views missing or empty: {', '.join(missing)}")

    netlist = read_netlist(path(".v")) if os.path.isfile(path(".v")) else None
    check.expect(netlist is not None, f"no module {DESIGN} in the netlist")
    ports, widths = netlist if netlist else ({}, {})
    print(f"netlist: {len(ports)} port bits, {len(widths)} buses")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.routed)
    block = database.getChip().getBlock()
    if os.path.isfile(path(".lef")):
        check_lef(check, read_lef(path(".lef")), ports, block, settings)

    libraries = {}
    for corner, listing in zip(CORNERS, (arguments.slow_libraries, arguments.fast_libraries)):
        with open(listing) as handle:
            libraries[corner] = handle.read().split()
    check.expect(all(libraries.values()), "no Liberty files listed for a corner")

    # func mode's case analysis holds in the models too
    cases = []
    if os.path.isfile(path("_func.sdc")):
        with open(path("_func.sdc")) as handle:
            cases = [line.strip() for line in handle if line.strip().startswith("set_case_analysis")]
    for corner in CORNERS:
        check_corner(check, corner, path, ports, widths, arguments.clock, cases, libraries[corner])
    for mode in MODES:
        if os.path.isfile(path(f"_{mode}.sdc")):
            check_sdc(check, path(f"_{mode}.sdc"), libraries["ss"], path(".v"))

    if check.failures:
        print(f"VIEWS CHECK FAILED: {len(check.failures)} of {len(check.failures) + check.passes} checks")
        sys.stdout.flush()
        os._exit(1)
    print(f"VIEWS CHECK PASSED: {check.passes} checks")
    sys.stdout.flush()
    os._exit(0)


main()
