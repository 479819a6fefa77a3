"""Compare the hand-off views (LEF and late Liberty models) of two builds of one block."""

import argparse
import os
import re
import statistics
import sys


CORNERS = ("ss", "ff")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
SUPPLY_USES = ("POWER", "GROUND")
THRESHOLDS = (1.0, 5.0, 20.0)
TOP_COUNT = 25
CAPACITANCE_STEP = 0.1
LIST_LIMIT = 8
PORT_COUNT = 4
CAPACITANCE_LINES = 5
TIME_SCALES = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_SCALES = {"ff": 1.0, "pf": 1000.0, "nf": 1.0e6}
GROUPS = ("clock-to-output", "setup", "hold", "combinational", "clock insertion", "other")


class ViewError(Exception):
    pass


def group_of(pin_direction, timing_type):
    if timing_type in ("rising_edge", "falling_edge"):
        return "clock-to-output" if pin_direction in ("output", "inout") else "other"
    if timing_type.startswith("setup"):
        return "setup"
    if timing_type.startswith("hold"):
        return "hold"
    if timing_type in ("combinational", "combinational_rise", "combinational_fall"):
        return "combinational"
    if timing_type.endswith("clock_tree_path"):
        return "clock insertion"
    return "other"


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# liberty

GROUP_LINE = re.compile(r"^(\w+)\s*\(([^()]*)\)\s*\{$")
COMPLEX_LINE = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
# semicolon optional: views_model.tcl writes area without one
SIMPLE_LINE = re.compile(r"^(\w+)\s*:\s*([^;{}]+?)\s*;?$")


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def split_arguments(text):
    return [part.strip('"') for part in re.findall(r'"[^"]*"|[^,\s]+', text)]


def liberty_lines(path):
    # comments dropped, backslash continuations joined, (line number, text)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    pending, start = "", 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if stripped.endswith("\\"):
            pending, start = pending + stripped[:-1], start or number
            continue
        if pending:
            yield start, pending + stripped
            pending, start = "", 0
        elif stripped:
            yield number, stripped
    if pending:
        yield start, pending


def parse_liberty(path):
    name = os.path.basename(path)
    root = Group("root", [], 0)
    stack = [root]
    for number, line in liberty_lines(path):
        if line in ("}", "};"):
            if len(stack) == 1:
                raise ViewError(f"{path}:{number}: closing brace without an open group")
            stack.pop()
            continue
        found = GROUP_LINE.match(line)
        if found:
            group = Group(found.group(1), split_arguments(found.group(2)), number)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        found = COMPLEX_LINE.match(line)
        if found:
            stack[-1].complex.setdefault(found.group(1), []).append((split_arguments(found.group(2)), number))
            continue
        found = SIMPLE_LINE.match(line)
        if found:
            stack[-1].simple[found.group(1)] = (found.group(2).strip('"'), number)
            continue
        raise ViewError(f"{path}:{number}: cannot parse: {line[:80]}")
    if len(stack) != 1:
        raise ViewError(f"{path}: ends inside {stack[-1].kind} ({', '.join(stack[-1].arguments)}) opened at line "
                        f"{stack[-1].line}; the file is truncated")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, one expected")
    return name, libraries[0]


def numbers(text, path, number):
    try:
        return tuple(float(value) for value in re.split(r"[\s,]+", text.strip()) if value)
    except ValueError:
        raise ViewError(f"{path}:{number}: not a list of numbers: {text[:60]}") from None


def unit_scale(text, scales, what, path):
    found = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not found or found.group(2).lower() not in scales:
        raise ViewError(f"{path}: {what} {text!r} not understood")
    return float(found.group(1)) * scales[found.group(2).lower()]


def read_liberty(path, cell_name):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    name, library = parse_liberty(path)
    if "time_unit" not in library.simple:
        raise ViewError(f"{path}: no time_unit")
    time_text = library.simple["time_unit"][0]
    time_scale = unit_scale(time_text, TIME_SCALES, "time_unit", path)
    if "capacitive_load_unit" not in library.complex:
        raise ViewError(f"{path}: no capacitive_load_unit")
    load = library.complex["capacitive_load_unit"][0][0]
    capacitance_text = "".join(load)
    capacitance_scale = unit_scale(capacitance_text, CAPACITANCE_SCALES, "capacitive_load_unit", path)

    def axis_scale(variable):
        if "capacitance" in variable:
            return capacitance_scale
        if "transition" in variable or "time" in variable:
            return time_scale
        return 1.0

    templates = {}
    for template in library.find("lu_table_template"):
        axes = {}
        for axis in ("1", "2"):
            variable = template.simple.get(f"variable_{axis}", ("", 0))[0]
            values = template.complex.get(f"index_{axis}")
            axes[axis] = (axis_scale(variable), numbers(values[0][0][0], path, values[0][1]) if values else ())
        templates[template.arguments[0]] = axes

    cells = [cell for cell in library.find("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {cell_name}, one expected")
    cell = cells[0]
    if "area" not in cell.simple:
        raise ViewError(f"{path}: cell {cell_name} has no area")
    area = numbers(cell.simple["area"][0], path, cell.simple["area"][1])
    if len(area) != 1:
        raise ViewError(f"{path}:{cell.simple['area'][1]}: area not one number")

    pins, buses, arcs = {}, {}, {}

    def table(group):
        template = group.arguments[0] if group.arguments else "scalar"
        if template != "scalar" and template not in templates:
            raise ViewError(f"{path}:{group.line}: template {template} not defined")
        indexes = []
        for axis in ("1", "2"):
            scale, default = templates[template][axis] if template != "scalar" else (1.0, ())
            given = group.complex.get(f"index_{axis}")
            values = numbers(given[0][0][0], path, given[0][1]) if given else default
            indexes.append(tuple(round(value * scale, 6) for value in values))
        if "values" not in group.complex:
            raise ViewError(f"{path}:{group.line}: {group.kind} has no values")
        arguments, number = group.complex["values"][0]
        rows = [tuple(value * time_scale for value in numbers(row, path, number)) for row in arguments]
        width = max(len(indexes[0]), 1)
        height = max(len(indexes[1]), 1)
        if indexes[1]:
            shape_ok = len(rows) == width and all(len(row) == height for row in rows)
        else:
            shape_ok = len(rows) == 1 and len(rows[0]) == width
        if not shape_ok:
            raise ViewError(f"{path}:{number}: {group.kind} values do not fit its index")
        return {"indexes": tuple(indexes), "rows": rows}

    def add_pin(group, bus_direction=None):
        pin = group.arguments[0]
        direction = group.simple.get("direction", (bus_direction, 0))[0]
        capacitance = None
        if "capacitance" in group.simple:
            value, number = group.simple["capacitance"]
            capacitance = numbers(value, path, number)[0] * capacitance_scale
        pins[pin] = {"direction": direction, "capacitance": capacitance}
        for timing in group.find("timing"):
            timing_type = timing.simple.get("timing_type", ("combinational", 0))[0]
            key = (pin, timing.simple.get("related_pin", ("", 0))[0], timing_type,
                   timing.simple.get("timing_sense", ("", 0))[0])
            if key in arcs:
                raise ViewError(f"{path}:{timing.line}: second timing group for {' '.join(filter(None, key))}")
            arcs[key] = {"group": group_of(direction, timing_type),
                         "tables": {child.kind: table(child) for child in timing.children if child.kind in TABLES}}

    for group in cell.children:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            direction = group.simple.get("direction", (None, 0))[0]
            buses[group.arguments[0]] = direction
            for member in group.find("pin"):
                add_pin(member, direction)
            if group.find("timing"):
                add_pin(group)
    return {"name": name, "time_unit": time_text, "capacitance_unit": capacitance_text, "area": area[0],
            "pins": pins, "buses": buses, "arcs": arcs}


def table_changes(base, other):
    # [(change, base value, other value)] at every index, or None when the indexes differ
    if base["indexes"] != other["indexes"]:
        return None
    return [(other_value - base_value, base_value, other_value) for base_row, other_row in zip(base["rows"], other["rows"])
            for base_value, other_value in zip(base_row, other_row)]


def insertion_lines(base_arcs, other_arcs, shared):
    # one line a clock: min and max tree path, rise/fall, base -> other
    clocks = {}
    for key in shared:
        if base_arcs[key]["group"] != "clock insertion":
            continue
        pin, _, timing_type, _ = key
        values = []
        for arcs in (base_arcs, other_arcs):
            tables = arcs[key]["tables"]
            values.append("/".join(f"{tables[kind]['rows'][0][0]:.1f}" for kind in ("cell_rise", "cell_fall") if kind in tables))
        clocks.setdefault(pin, []).append(f"{timing_type.split('_')[0]} {values[0]} -> {values[1]}")
    return [f"      {pin} rise/fall: {', '.join(sorted(parts, reverse=True))}" for pin, parts in sorted(clocks.items())]


def arc_label(key):
    pin, related, timing_type, sense = key
    label = f"{pin} <- {related}" if related else pin
    return f"{label} {timing_type}" + (f" {sense}" if sense else "")


def span(values, digits=1, unit=""):
    if not values:
        return "none"
    return f"{min(values):+.{digits}f} .. {max(values):+.{digits}f}{unit}"


def compare_liberty(corner, base, other, report):
    report.append("")
    report.append(f"Liberty {corner}: {base['name']}, time unit {base['time_unit']} / {other['time_unit']}, "
                  f"capacitance unit {base['capacitance_unit']} / {other['capacitance_unit']}, shown in ps and fF")
    change = other["area"] - base["area"]
    area = f"area {base['area']:.3f} -> {other['area']:.3f} um2 ({change:+.3f}, {100 * change / base['area']:+.1f}%)"

    base_pins, other_pins = base["pins"], other["pins"]
    only_base = sorted(set(base_pins) - set(other_pins))
    only_other = sorted(set(other_pins) - set(base_pins))
    turned = sorted(pin for pin in set(base_pins) & set(other_pins)
                    if base_pins[pin]["direction"] != other_pins[pin]["direction"])
    if not only_base and not only_other and not turned and base["buses"] == other["buses"]:
        report.append(f"  {area}; pins: the same {len(base_pins)}, same directions")
    else:
        report.append(f"  {area}")
        report.append(f"  pins DIFFER: {len(base_pins)} / {len(other_pins)}, only in base {len(only_base)} "
                      f"{' '.join(only_base[:4])}, only in other {len(only_other)} {' '.join(only_other[:4])}, "
                      f"direction changed {len(turned)} {' '.join(turned[:4])}")

    base_arcs, other_arcs = base["arcs"], other["arcs"]
    shared = sorted(set(base_arcs) & set(other_arcs))
    lone_arcs = [f"only in {side}: {arc_label(key)}" for side, keys in
                 (("base", set(base_arcs) - set(other_arcs)), ("other", set(other_arcs) - set(base_arcs))) for key in sorted(keys)]

    moved = []
    by_group = {group: {"arcs": 0, "delay": [], "transition": [], "constraint": []} for group in GROUPS}
    reindexed = []
    lone_tables = []
    for key in shared:
        group = base_arcs[key]["group"]
        by_group[group]["arcs"] += 1
        largest = None
        base_tables, other_tables = base_arcs[key]["tables"], other_arcs[key]["tables"]
        for kind in TABLES:
            if (kind in base_tables) != (kind in other_tables):
                lone_tables.append(f"{arc_label(key)} {kind}")
                continue
            if kind not in base_tables:
                continue
            changes = table_changes(base_tables[kind], other_tables[kind])
            if changes is None:
                reindexed.append(f"{arc_label(key)} {kind}")
                continue
            family = "delay" if kind.startswith("cell") else "transition" if kind.endswith("transition") else "constraint"
            by_group[group][family].extend(change for change, _, _ in changes)
            peak = max(changes, key=lambda item: abs(item[0]))
            if largest is None or abs(peak[0]) > abs(largest[0]):
                largest = (peak[0], kind, changes[0])
        if largest is not None:
            moved.append((abs(largest[0]), key, group, largest))

    report.append(f"  arcs: base {len(base_arcs)}, other {len(other_arcs)}, in both {len(shared)}, "
                  f"only in base {len(set(base_arcs) - set(other_arcs))}, only in other {len(set(other_arcs) - set(base_arcs))}; "
                  f"tables not compared: {len(reindexed)} on other indexes, {len(lone_tables)} in one build only")
    notes = lone_arcs + [f"other indexes: {text}" for text in reindexed] + [f"in one build only: {text}" for text in lone_tables]
    report.extend(f"    {text}" for text in notes[:4])
    if len(notes) > 4:
        report.append(f"    and {len(notes) - 4} more")
    report.append("  arcs whose largest change is " + ", ".join(
        f">= {threshold:g} ps: {sum(1 for size, *_ in moved if size >= threshold)}" for threshold in THRESHOLDS))

    report.append("  change by group, other minus base (ps), over every table value; most moved ports (arcs) by each arc's largest change:")
    for group in GROUPS:
        entry = by_group[group]
        if not entry["arcs"]:
            if group != "other":
                report.append(f"    {group:<16} no arcs")
            continue
        count = sum(1 for size, _, arc_group, _ in moved if arc_group == group and size >= THRESHOLDS[0])
        parts = [f"{family} {span(entry[family])}" for family in ("delay", "transition", "constraint") if entry[family]]
        report.append(f"    {group:<16} {entry['arcs']:4d} arcs, {count:4d} moved >= 1 ps; {'; '.join(parts)}")
        if group == "clock insertion":
            report.extend(insertion_lines(base_arcs, other_arcs, shared))
            continue
        ports = {}
        for _, key, arc_group, (peak, *_) in moved:
            if arc_group == group:
                ports.setdefault(bus_of(key[0]), []).append(peak)
        ranked = sorted(ports.items(), key=lambda item: -max(abs(peak) for peak in item[1]))
        report.append("      most moved: " + ", ".join(
            f"{port} ({len(peaks)}) {span(peaks)}" for port, peaks in ranked[:PORT_COUNT]))

    top = sorted(moved, key=lambda item: -item[0])[:TOP_COUNT]
    report.append(f"  {len(top)} largest changes by group: table, base -> other and change at its first index "
                  "(smallest load), the arc's largest change")
    for group in GROUPS:
        rows = [item for item in top if item[2] == group]
        if not rows:
            continue
        report.append(f"    {group}")
        for size, key, _, (peak, kind, (first_change, first_base, first_other)) in rows:
            report.append(f"      {arc_label(key):<44} {kind:<15} {first_base:9.1f} -> {first_other:9.1f} "
                          f"{first_change:+7.1f}   largest {peak:+7.1f}")

    inputs = sorted(pin for pin in set(base_pins) & set(other_pins) if base_pins[pin]["direction"] in ("input", "inout"))
    unknown = [pin for pin in inputs if base_pins[pin]["capacitance"] is None or other_pins[pin]["capacitance"] is None]
    if unknown:
        raise ViewError(f"{base['name']}: {len(unknown)} input pins without a capacitance in one build, such as {unknown[0]}")
    changed = [(pin, other_pins[pin]["capacitance"] - base_pins[pin]["capacitance"]) for pin in inputs
               if abs(other_pins[pin]["capacitance"] - base_pins[pin]["capacitance"]) >= CAPACITANCE_STEP - 1e-9]
    report.append(f"  input capacitance changed by >= {CAPACITANCE_STEP} fF: {len(changed)} of {len(inputs)} inputs")
    families = {}
    for pin, delta in changed:
        families.setdefault(bus_of(pin), []).append((pin, delta))
    lines = []
    for family, members in sorted(families.items(), key=lambda item: -max(abs(delta) for _, delta in item[1])):
        if len(members) == 1:
            pin, delta = members[0]
            lines.append(f"    {pin}: {base_pins[pin]['capacitance']:.3f} -> {other_pins[pin]['capacitance']:.3f} fF ({delta:+.3f})")
        else:
            lines.append(f"    {family}: {len(members)} bits, {span([delta for _, delta in members], 3, ' fF')}")
    report.extend(lines[:CAPACITANCE_LINES])
    if len(lines) > CAPACITANCE_LINES:
        report.append(f"    and {len(lines) - CAPACITANCE_LINES} more ports: "
                      + ", ".join(family for family, _ in sorted(families.items(), key=lambda item: -max(
                          abs(delta) for _, delta in item[1]))[CAPACITANCE_LINES:]))


# lef

def read_lef(path, macro_name):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    size = origin = None
    pins = {}
    section = pin = layer = None
    in_macro = ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                in_macro = len(words) > 1 and words[1] == macro_name
                continue
            if not in_macro:
                continue
            try:
                if key == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    section, pin, layer = "pin", words[1], None
                    pins[pin] = {"use": "SIGNAL", "shapes": []}
                elif key == "OBS":
                    section = "obs"
                elif key == "USE" and section == "pin":
                    pins[pin]["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON") and section == "pin":
                    values = [float(value) for value in words[3 if words[1] == "MASK" else 1:]]
                    if key == "RECT" and len(values) != 4:
                        raise ValueError
                    xs, ys = values[0::2], values[1::2]
                    pins[pin]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                elif key == "END" and len(words) > 1 and words[1] == pin and section == "pin":
                    section = None
                elif key == "END" and len(words) > 1 and words[1] == macro_name:
                    in_macro, ended = False, True
            except (IndexError, ValueError):
                raise ViewError(f"{path}:{number}: cannot parse: {line.strip()[:80]}") from None
    if not ended:
        raise ViewError(f"{path}: no complete MACRO {macro_name}; the file is missing it or is truncated")
    if size is None:
        raise ViewError(f"{path}: MACRO {macro_name} has no SIZE")
    shift = origin or (0.0, 0.0)
    signals = {}
    supplies = {}
    for name, entry in pins.items():
        if entry["use"] in SUPPLY_USES:
            supplies[name] = entry
            continue
        if len(entry["shapes"]) != 1 or entry["shapes"][0][0] is None:
            raise ViewError(f"{path}: pin {name} has {len(entry['shapes'])} shapes, one shape on one layer expected")
        layer, (left, bottom, right, top) = entry["shapes"][0]
        x, y = (left + right) / 2 + shift[0], (bottom + top) / 2 + shift[1]
        distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
        edge = min(distances, key=distances.get)
        along = x if edge in ("north", "south") else y
        signals[name] = {"layer": layer, "centre": (x, y), "edge": edge, "along": along}
    return {"name": os.path.basename(path), "size": size, "pins": signals, "supplies": supplies}


def edge_order(pins, names, edge):
    return [name for name in sorted(names, key=lambda name: (pins[name]["along"], name)) if pins[name]["edge"] == edge]


def compare_lef(base, other, report, pin_table):
    report.append(f"LEF {base['name']}")
    (base_width, base_height), (other_width, other_height) = base["size"], other["size"]
    report.append(f"  die: base {base_width:.3f} x {base_height:.3f} um, other {other_width:.3f} x {other_height:.3f} um "
                  f"({other_width - base_width:+.3f} x {other_height - base_height:+.3f})")
    for name in sorted(set(base["supplies"]) | set(other["supplies"])):
        sides = [view["supplies"].get(name) for view in (base, other)]
        text = [f"{len(entry['shapes'])} shapes on {','.join(sorted({layer for layer, _ in entry['shapes']}))}"
                if entry else "absent" for entry in sides]
        report.append(f"  supply {name}: base {text[0]}, other {text[1]}")

    base_pins, other_pins = base["pins"], other["pins"]
    shared = sorted(set(base_pins) & set(other_pins))
    only_base = sorted(set(base_pins) - set(other_pins))
    only_other = sorted(set(other_pins) - set(base_pins))
    report.append(f"  signal pins: base {len(base_pins)}, other {len(other_pins)}, in both {len(shared)}"
                  + (f"; only in base {len(only_base)} {' '.join(only_base[:4])}" if only_base else "")
                  + (f"; only in other {len(only_other)} {' '.join(only_other[:4])}" if only_other else ""))

    problems = []
    for name in shared:
        if base_pins[name]["layer"] != other_pins[name]["layer"]:
            problems.append(f"{name} layer {base_pins[name]['layer']} -> {other_pins[name]['layer']}")
        if base_pins[name]["edge"] != other_pins[name]["edge"]:
            problems.append(f"{name} edge {base_pins[name]['edge']} -> {other_pins[name]['edge']}")
    kept = [name for name in shared if base_pins[name]["edge"] == other_pins[name]["edge"]]
    for edge in ("north", "south", "east", "west"):
        base_order = edge_order(base_pins, kept, edge)
        other_order = edge_order(other_pins, kept, edge)
        base_count = sum(1 for entry in base_pins.values() if entry["edge"] == edge)
        other_count = sum(1 for entry in other_pins.values() if entry["edge"] == edge)
        layers = ",".join(sorted({base_pins[name]["layer"] for name in base_order})) or "-"
        shifts = [other_pins[name]["along"] - base_pins[name]["along"] for name in base_order]
        mean = f", mean {statistics.mean(shifts):+.3f}" if shifts else ""
        report.append(f"  {edge:<5}: base {base_count:4d} pins, other {other_count:4d}, on {layers}; "
                      f"shift along the edge {span(shifts, 3, ' um')}{mean}")
        if base_order != other_order:
            ranks = {name: rank for rank, name in enumerate(other_order)}
            swapped = [name for rank, name in enumerate(base_order) if ranks[name] != rank]
            problems.append(f"{edge} order differs for {len(swapped)} pins, first {swapped[0]} "
                            f"(rank {base_order.index(swapped[0])} -> {ranks[swapped[0]]})")
    if problems:
        report.append(f"  pins DIFFER: {len(problems)} changes of edge, layer or order")
        report.extend(f"    {text}" for text in problems[:LIST_LIMIT])
        if len(problems) > LIST_LIMIT:
            report.append(f"    and {len(problems) - LIST_LIMIT} more")
    else:
        report.append("  pins: same edge, layer and order")

    if pin_table:
        with open(pin_table, "w") as handle:
            handle.write("pin edge layer base_x base_y other_x other_y shift_along\n")
            for name in sorted(shared, key=lambda name: (base_pins[name]["edge"], base_pins[name]["along"], name)):
                before, after = base_pins[name], other_pins[name]
                edge = before["edge"] if before["edge"] == after["edge"] else f"{before['edge']}->{after['edge']}"
                layer = before["layer"] if before["layer"] == after["layer"] else f"{before['layer']}->{after['layer']}"
                handle.write(f"{name} {edge} {layer} {before['centre'][0]:.3f} {before['centre'][1]:.3f} "
                             f"{after['centre'][0]:.3f} {after['centre'][1]:.3f} {after['along'] - before['along']:+.3f}\n")
        report.append(f"  every pin's layer, edge and centres: {pin_table}")


def clock_means(path):
    # the views' func SDC notes each clock's mean arrival at its registers
    if not os.path.isfile(path):
        return "no func SDC"
    with open(path) as handle:
        found = re.findall(r"#\s*(\w+) reaches its registers at a mean of ([\d.]+) ps \(slow\) and ([\d.]+) ps \(fast\)",
                           handle.read())
    if not found:
        return "func SDC notes no clock means"
    return ", ".join(f"{clock} {slow} / {fast} ps" for clock, slow, fast in found)


def main():
    parser = argparse.ArgumentParser(description="compare the hand-off views of two builds of one block")
    parser.add_argument("--base", required=True, help="folder of the reference views, such as views")
    parser.add_argument("--other", required=True, help="folder of the views to compare with them")
    parser.add_argument("--name", default="kersey_pbm", help="block name: cell, macro and file prefix")
    parser.add_argument("--pins", help="write every pin's layer, edge and centres to this file")
    arguments = parser.parse_args()

    try:
        for folder in (arguments.base, arguments.other):
            if not os.path.isdir(folder):
                raise ViewError(f"{folder}: no such folder")
        path = lambda folder, suffix: os.path.join(folder, arguments.name + suffix)
        lefs = [read_lef(path(folder, ".lef"), arguments.name) for folder in (arguments.base, arguments.other)]
        libraries = {corner: [read_liberty(path(folder, f"_{corner}.lib"), arguments.name)
                              for folder in (arguments.base, arguments.other)] for corner in CORNERS}
        report = [f"views of {arguments.name}: base {arguments.base}, other {arguments.other}", ""]
        compare_lef(*lefs, report, arguments.pins)
        report.append("clock means at the registers, slow / fast, from the func SDC's notes: "
                      + "; ".join(f"{label} {clock_means(path(folder, '_func.sdc'))}"
                                  for label, folder in (("base", arguments.base), ("other", arguments.other))))
        for corner in CORNERS:
            compare_liberty(corner, *libraries[corner], report)
    except (ViewError, OSError) as error:
        print(f"compare_views: {error}", file=sys.stderr)
        sys.exit(2)
    print("\n".join(report))


main()
