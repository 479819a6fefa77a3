#!/usr/bin/env python3
"""Timing arcs and pin capacitances that moved between two Liberty views of the block."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(message):
    sys.exit(f"views diff: {message}")


def read_view(path):
    """Values of every table, keyed by pin, related pin, timing type and table."""
    text = open(path).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"{path} is not in ps")
    figures = {}
    pin = related = kind = table = None
    collecting = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        if re.match(r"\s*timing\(\)", line):
            related = kind = None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)", line)
        if match and pin:
            figures[(pin, "", "", "capacitance")] = [float(match.group(1))]
            continue
        match = re.match(r"\s*(\w+)\(", line)
        if match and match.group(1) in TABLES:
            table = match.group(1)
            continue
        if "values(" in line:
            collecting = ""
        if collecting is not None:
            collecting += line
            if ");" in line:
                if None in (pin, kind, table):
                    fail(f"{path}: values outside a timing arc near pin {pin}")
                numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", collecting.split("values(", 1)[1])
                key = (pin, related or "", kind, table)
                if key in figures:
                    fail(f"{path}: two tables {key}")
                figures[key] = [float(number) for number in numbers]
                collecting = None
    if not figures:
        fail(f"{path} has no timing arc")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.5, help="ps or fF below which a change is not listed")
    parser.add_argument("--show", type=int, default=12)
    args = parser.parse_args()

    before = read_view(args.before)
    after = read_view(args.after)
    if set(before) != set(after):
        only_before = sorted(set(before) - set(after))[:5]
        only_after = sorted(set(after) - set(before))[:5]
        fail(f"the views have different arcs: only before {only_before}, only after {only_after}")

    moved = []
    for key in before:
        if len(before[key]) != len(after[key]):
            fail(f"table sizes differ at {key}")
        change = max((b - a for a, b in zip(before[key], after[key])), key=abs)
        if abs(change) >= args.threshold:
            moved.append((abs(change), change, key))
    arcs = {key[:3] for key in before if key[3] != "capacitance"}
    moved_arcs = {key[:3] for _, _, key in moved if key[3] != "capacitance"}
    print(f"{args.before} -> {args.after}")
    print(f"tables {len(before)}, arcs {len(arcs)}, arcs moved by {args.threshold} or more: {len(moved_arcs)}")
    largest = max((abs(b - a) for key in before for a, b in zip(before[key], after[key])), default=0.0)
    print(f"largest change {largest:.3f}")
    for _, change, (pin, related, kind, table) in sorted(moved, reverse=True)[:args.show]:
        print(f"{change:+9.3f}  {pin} {related} {kind} {table}")


if __name__ == "__main__":
    main()
