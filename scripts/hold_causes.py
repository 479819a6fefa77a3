#!/usr/bin/env python3
import argparse
import collections
import math
import statistics
import sys

TERMS = ["slack_ps", "need_ps", "required_ps", "launch_ps", "capture_ps", "skew_ps", "offset_ps", "spread_ps", "data_ps", "hold_ps",
         "clock_terms_ps"]
READ = ["slack_ps", "launch_ps", "capture_ps", "skew_ps", "data_ps", "hold_ps", "clock_terms_ps"]
CLASSES = ["port_input", "sram_input", "flop", "scan_input", "sram_output", "clock_gate", "output_port"]
STEPS = [5, 10, 20, 40, 60]


def number(text):
    return math.inf if text == "inf" else float(text)


def read_table(name):
    rows = []
    header = None
    with open(name) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    return rows


def read_paths(prefix, target):
    rows = read_table(prefix + ".paths.tsv")
    for row in rows:
        for key in READ:
            row[key] = float(row[key])
        # the skew splits into the capture pin's own early-to-late spread
        # and the offset of its early arrival from the launch
        early = math.nan if row["capture_early_ps"] == "-" else float(row["capture_early_ps"])
        row["spread_ps"] = row["capture_ps"] - early
        row["offset_ps"] = early - row["launch_ps"]
        row["need_ps"] = max(0.0, target - row["slack_ps"])
        row["required_ps"] = row["skew_ps"] + row["hold_ps"] + row["clock_terms_ps"] + target
        row["same_leaf"] = row["same_leaf"] == "1"
        row["buffers"] = [] if row["buffers"] == "-" else row["buffers"].split(",")
    return rows


def read_cells(prefix):
    cells = {}
    for row in read_table(prefix + ".cells.tsv"):
        for key in ("in_hold_ps", "in_setup_ps", "scan_hold_ps", "out_hold_ps", "out_setup_ps"):
            row[key] = number(row[key])
        cells[row["cell"]] = row
    return cells


def quantile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    index = min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))
    return ordered[index]


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def print_terms(title, groups):
    print(title)
    print(f"  {'class':<12} {'count':>6} " + " ".join(f"{term[:-3]:>15}" for term in TERMS) + f" {'same leaf':>10}")
    print(f"  {'':<12} {'':>6} " + " ".join(f"{'median p90':>15}" for _ in TERMS))
    for name in CLASSES:
        rows = groups.get(name, [])
        if not rows:
            continue
        cells = []
        for term in TERMS:
            values = [row[term] for row in rows if not math.isnan(row[term])]
            if values:
                cells.append(f"{statistics.median(values):7.1f} {quantile(values, 0.9):7.1f}")
            else:
                cells.append(f"{'-':>15}")
        same = sum(row["same_leaf"] for row in rows)
        print(f"  {name:<12} {len(rows):>6} " + " ".join(cells) + f" {same:>10}")
    print()


def by_class(rows):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["class"]].append(row)
    return groups


def explained(rows, term):
    need = sum(row["need_ps"] for row in rows)
    if need == 0:
        return 0.0
    part = sum(min(row["need_ps"], max(0.0, row[term])) for row in rows if not math.isnan(row[term]))
    return 100.0 * part / need


def region_pairs(rows, count=6):
    pairs = collections.Counter(f"{row['launch_region']}>{row['capture_region']}" for row in rows)
    return ", ".join(f"{pair} {number}" for pair, number in pairs.most_common(count))


def print_causes(name, rows):
    groups = by_class(rows)
    print(f"causes, {name}: share of the summed need that would go if that term alone were zero")
    for cls in CLASSES:
        members = groups.get(cls, [])
        if not members:
            continue
        need = sum(row["need_ps"] for row in members)
        print(f"  {cls}: {len(members)} endpoints, need {need:.0f} ps in all; skew {explained(members, 'skew_ps'):.0f}% "
              f"(offset {explained(members, 'offset_ps'):.0f}%, derate spread {explained(members, 'spread_ps'):.0f}%), "
              f"library hold {explained(members, 'hold_ps'):.0f}%, clock terms {explained(members, 'clock_terms_ps'):.0f}%")
        margin_only = sum(1 for row in members if 0 <= row["slack_ps"])
        late = sum(1 for row in members if row["skew_ps"] > 0)
        early = sum(1 for row in members if row["offset_ps"] > 0)
        print(f"    {margin_only} under the target only (slack 0 or more), {late} with the capture later than the launch, "
              f"{early} of them later at equal derate")
        if cls == "flop":
            for label, same in (("same leaf", True), ("other leaf", False)):
                part = [row for row in members if row["same_leaf"] == same]
                if part:
                    skews = [row["skew_ps"] for row in part]
                    cross = sum(row["launch_region"] != row["capture_region"] for row in part)
                    print(f"    {label}: {len(part)}, skew median {statistics.median(skews):.1f} p90 {quantile(skews, 0.9):.1f} ps, "
                          f"{cross} between regions")
        print(f"    regions: {region_pairs(members)}")
    print()


def print_shift(func_rows, shift_rows, title):
    func = {row["endpoint"]: row for row in func_rows}
    shift = {row["endpoint"]: row for row in shift_rows}
    print(f"shift against func, {title}: {len(shift)} endpoints in shift, {len(func)} in func, "
          f"{len(set(shift) & set(func))} in both")
    groups = by_class(shift_rows)
    print(f"  {'class':<12} {'shift':>6} {'only':>6} " +
          " ".join(f"{'d_' + key[:-3]:>15}" for key in ("slack_ps", "launch_ps", "capture_ps", "skew_ps", "data_ps", "hold_ps")))
    print(f"  {'':<12} {'':>6} {'':>6} " + " ".join(f"{'median p90':>15}" for _ in range(6)))
    for cls in CLASSES:
        members = groups.get(cls, [])
        if not members:
            continue
        both = [row for row in members if row["endpoint"] in func]
        cells = []
        for key in ("slack_ps", "launch_ps", "capture_ps", "skew_ps", "data_ps", "hold_ps"):
            values = [row[key] - func[row["endpoint"]][key] for row in both]
            cells.append(f"{statistics.median(values):7.1f} {quantile(values, 0.9):7.1f}" if values else f"{'-':>15}")
        print(f"  {cls:<12} {len(members):>6} {len(members) - len(both):>6} " + " ".join(cells))
    only = [row for row in shift_rows if row["endpoint"] not in func]
    starts = collections.Counter((row["class"], row["launch_clock"] + ">" + row["capture_clock"], row["launch_region"],
                                  row["capture_region"]) for row in only)
    print("  in shift only, by class, clocks and regions: " +
          "; ".join(f"{' '.join(key)} {count}" for key, count in starts.most_common(8)))
    print()


def buffer_owners(need_rows, final_rows):
    # Each buffer goes to the endpoint with the most need among those whose
    # worst final path holds it, as hold-buffers counts a buffer once.
    need = {}
    for row in need_rows:
        need[row["endpoint"]] = max(need.get(row["endpoint"], 0.0), row["need_ps"])
    owner = {}
    for row in final_rows:
        for buffer in row["buffers"]:
            current = owner.get(buffer)
            if current is None or need.get(row["endpoint"], 0.0) > need.get(current, 0.0):
                owner[buffer] = row["endpoint"]
    counts = collections.Counter(owner.values())
    return need, counts, len(owner)


def print_fixes(need, counts, covered, classes, need_rows, tree_only):
    needed = sum(count for pin, count in counts.items() if need.get(pin, 0.0) > 0)
    print(f"buffers by endpoint: {covered} hold buffers on the final worst paths, {needed} of them on endpoints with need")
    kinds = {}
    for row in need_rows:
        kinds.setdefault(row["endpoint"], row)
    owned = collections.Counter()
    for pin, count in counts.items():
        if pin in kinds and need.get(pin, 0.0) > 0:
            owned[kinds[pin]["class"]] += count
    print("  by class: " + ", ".join(f"{cls} {owned[cls]}" for cls in CLASSES if owned[cls]))

    def removed(members, step):
        total = 0.0
        for pin in members:
            if need.get(pin, 0.0) <= 0:
                continue
            total += counts.get(pin, 0) * min(1.0, step / need[pin])
        return total

    fixes = [
        ("earlier clock at port capture registers", lambda row: row["class"] == "port_input"),
        ("earlier SRAM clock pins", lambda row: row["class"] == "sram_input"),
        ("smaller tree-stage margin, every class", lambda row: True),
    ]
    for title, test in fixes:
        members = [pin for pin, row in kinds.items() if test(row)]
        members = [pin for pin in members if need.get(pin, 0.0) > 0]
        buffers = sum(counts.get(pin, 0) for pin in members)
        needs = [need[pin] for pin in members]
        if not needs:
            continue
        line = ", ".join(f"{step} ps: {removed(members, step):.0f}" for step in STEPS)
        print(f"  {title}: {len(members)} endpoints, {buffers} buffers, need median {statistics.median(needs):.1f} "
              f"p90 {quantile(needs, 0.9):.1f} max {max(needs):.1f} ps; buffers gone if the need fell by {line}")
    if tree_only:
        gone = sum(counts.get(pin, 0) for pin in tree_only)
        print(f"  one corner a session in the tree stage: {len(tree_only)} endpoints need less, "
              f"{gone} buffers on them")
    flops = [row for row in kinds.values() if row["class"] == "flop" and not row["same_leaf"] and row["skew_ps"] > 0
             and row["endpoint"] not in tree_only]
    if flops:
        gone = sum(counts.get(row["endpoint"], 0) * min(1.0, row["skew_ps"] / need[row["endpoint"]])
                   for row in flops if need.get(row["endpoint"], 0.0) > 0)
        print(f"  flop pairs on different leaves with a later capture: {len(flops)}, "
              f"buffers gone if their skew fell to 0: {gone:.0f}")
    print()


def print_cells(title, pins, cells, keys):
    found = [cells[name] for name in sorted({cell_of(pin) for pin in pins}) if name in cells]
    print(f"  {title}: {len(found)} cells")
    for key in keys:
        values = [row[key] for row in found if row[key] != math.inf]
        if values:
            print(f"    {key}: least {min(values):.1f}, p10 {quantile(values, 0.1):.1f}, median {statistics.median(values):.1f} ps")


def read_from(prefix):
    rows = {}
    for row in read_table(prefix + ".from.tsv"):
        for key in ("hold_scan_ps", "hold_other_ps", "setup_ps"):
            row[key] = number(row[key])
        rows[row["cell"]] = row
    return rows


def print_tree(tree_rows, single):
    # The tree stage times both corners in one session, where cfg_clk takes
    # the other corner's latency up to its gate.
    best = {}
    for rows in single:
        for row in rows:
            best[row["endpoint"]] = max(best.get(row["endpoint"], 0.0), row["need_ps"])
    extra = [row for row in tree_rows if row["need_ps"] > best.get(row["endpoint"], 0.0) + 1.0]
    added = sum(row["need_ps"] - best.get(row["endpoint"], 0.0) for row in extra)
    clocks = collections.Counter(f"{row['class']} {row['launch_clock']}>{row['capture_clock']} "
                                 f"{row['launch_region']}>{row['capture_region']}" for row in extra)
    print(f"tree stage's own view against one corner a session: {len(extra)} endpoints need more, "
          f"{added:.0f} ps more in all; " + "; ".join(f"{key} {count}" for key, count in clocks.most_common(6)))
    print()
    return {row["endpoint"] for row in extra}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stripped", action="append", default=[], metavar="NAME=PREFIX",
                        help="session on the tree stage's database with its hold buffers removed")
    parser.add_argument("--final", action="append", default=[], metavar="NAME=PREFIX",
                        help="session on the final database as it stands")
    parser.add_argument("--setup", metavar="PREFIX", help="final session at SS in func mode, for setup slack")
    parser.add_argument("--hold-cells", metavar="PREFIX", help="final session at FF, for hold slack of outgoing paths")
    parser.add_argument("--target", type=float, default=10.0, help="slack that the need is counted to")
    parser.add_argument("--captures", metavar="FILE",
                        help="write the port capture registers and the SRAMs with need, one a line")
    parser.add_argument("--from-paths", metavar="PREFIX", help="final session at FF with paths from the captures")
    args = parser.parse_args()

    stripped = {}
    for item in args.stripped:
        name, prefix = item.split("=", 1)
        stripped[name] = read_paths(prefix, args.target)
        print_terms(f"hold buffers removed, {name}, endpoints under {args.target:g} ps", by_class(stripped[name]))
    for name, rows in stripped.items():
        print_causes(name, rows)

    finals = {}
    for item in args.final:
        name, prefix = item.split("=", 1)
        finals[name] = read_paths(prefix, args.target)
        print_terms(f"final database as it stands, {name}, worst endpoints", by_class(finals[name]))

    for suffix in ("fast", "slow"):
        func = [rows for name, rows in stripped.items() if name == f"func_{suffix}"]
        shift = [rows for name, rows in stripped.items() if name == f"shift_{suffix}"]
        if func and shift:
            print_shift(func[0], shift[0], f"hold buffers removed, {suffix}")
        func = [rows for name, rows in finals.items() if name == f"func_{suffix}"]
        shift = [rows for name, rows in finals.items() if name == f"shift_{suffix}"]
        if func and shift:
            print_shift(func[0], shift[0], f"final database, {suffix}")

    tree_only = set()
    if "tree" in stripped:
        single = [rows for name, rows in stripped.items() if name.startswith("func_")]
        tree_only = print_tree(stripped["tree"], single)

    need_rows = [row for rows in stripped.values() for row in rows]
    final_rows = [row for rows in finals.values() for row in rows]
    if need_rows and final_rows:
        need, counts, covered = buffer_owners(need_rows, final_rows)
        print_fixes(need, counts, covered, CLASSES, need_rows, tree_only)

    port_pins = [row["endpoint"] for row in need_rows if row["class"] == "port_input" and row["need_ps"] > 0]
    sram_pins = [row["endpoint"] for row in need_rows if row["class"] == "sram_input" and row["need_ps"] > 0]
    if args.captures:
        with open(args.captures, "w") as handle:
            for name in sorted({cell_of(pin) for pin in port_pins + sram_pins}):
                print(name, file=handle)

    if args.setup or args.hold_cells:
        print("registers and macros that an earlier clock would move")
        if args.setup:
            cells = read_cells(args.setup)
            print(" setup at the final database, SS func")
            print_cells("port capture registers", port_pins, cells, ["in_setup_ps", "out_setup_ps"])
            print_cells("SRAMs with need", sram_pins, cells, ["in_setup_ps", "out_setup_ps"])
        if args.hold_cells:
            cells = read_cells(args.hold_cells)
            print(" hold at the final database, FF")
            print_cells("port capture registers", port_pins, cells, ["in_hold_ps", "out_hold_ps"])
            print_cells("SRAMs with need", sram_pins, cells, ["in_hold_ps", "out_hold_ps"])
        if args.from_paths:
            paths = read_from(args.from_paths)
            print(" paths that leave them, final database, FF")
            print_cells("port capture registers", port_pins, paths, ["hold_scan_ps", "hold_other_ps", "setup_ps"])
            print_cells("SRAMs with need", sram_pins, paths, ["hold_other_ps", "setup_ps"])
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
