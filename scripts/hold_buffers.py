#!/usr/bin/env python3
"""Hold buffers of a routed database by stage, endpoint kind and binding mode and corner."""

import argparse
import re
import sys
from collections import Counter, defaultdict

KINDS = ("scan_input", "sram_input", "flop_input", "clock_gate", "output_port", "none")
SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")


def fail(message):
    sys.exit(f"hold buffers: {message}")


def read_names(path):
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        fail(f"{path} lists no buffer")
    return names


def read_session(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[2] not in KINDS:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, start, kind, slack, pin = fields
            rows[name] = (start, kind, float(slack), pin)
    if not rows:
        fail(f"{path} has no buffer")
    return rows


def eco_passes(changes, repair):
    """ECO stage buffers by pass, from the order of the added cells."""
    passes = []
    with open(repair) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s+(\w+)\s+(\w+)\s+added (\d+) resized \d+ removed \d+ nets \d+$", line.strip())
            if not match:
                fail(f"unparsed line in {repair}: {line.strip()}")
            passes.append((f"eco {match.group(1)} {match.group(2)} {match.group(3)}", int(match.group(4))))
    with open(changes) as handle:
        added = [line.split()[1] for line in handle if line.startswith("cell ")]
    if sum(count for _, count in passes) != len(added):
        fail(f"{repair} adds {sum(count for _, count in passes)} cells, {changes} lists {len(added)}")
    owner = {}
    position = 0
    for name, count in passes:
        for cell in added[position:position + count]:
            owner[cell] = name
        position += count
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="hold buffers of the tree stage's database")
    parser.add_argument("--grt", required=True, help="hold buffers of the global-route stage's database")
    parser.add_argument("--eco-changes", required=True)
    parser.add_argument("--eco-repair", required=True)
    parser.add_argument("--session", action="append", required=True, help="MODE_CORNER=FILE")
    parser.add_argument("--limit", type=int, help="most hold buffers that the routed database may hold")
    args = parser.parse_args()

    sessions = {}
    for item in args.session:
        key, _, path = item.partition("=")
        if key not in SESSIONS:
            fail(f"unknown session {key}")
        sessions[key] = read_session(path)
    missing = set(SESSIONS) - set(sessions)
    if missing:
        fail(f"no session {', '.join(sorted(missing))}")
    names = set(sessions["func_fast"])
    for key, rows in sessions.items():
        if set(rows) != names:
            fail(f"session {key} lists other buffers")

    tree = read_names(args.tree)
    grt = read_names(args.grt)
    eco = eco_passes(args.eco_changes, args.eco_repair)

    def stage(name):
        if name in tree:
            return "tree"
        if name in grt:
            return "global route"
        if name in eco:
            return eco[name]
        return "unknown"

    by_stage = defaultdict(Counter)
    binding = defaultdict(Counter)
    port_paths = Counter()
    for name in sorted(names):
        where = stage(name)
        # the endpoint kind where the buffer's slack is least over both modes
        timed = [(sessions[key][name][2], key) for key in SESSIONS if sessions[key][name][1] != "none"]
        if timed:
            slack, key = min(timed)
            kind = sessions[key][name][1]
        else:
            key, kind = "untimed", "none"
        by_stage[where][kind] += 1
        binding[where][key] += 1
        if any(sessions[key][name][0] == "input_port" for key in SESSIONS):
            port_paths[where] += 1

    stages = sorted(by_stage, key=lambda s: (s != "tree", s != "global route", s))
    print(f"{'stage':<24} {'total':>6} " + " ".join(f"{kind:>11}" for kind in KINDS) + f" {'from_port':>9}")
    for where in stages + ["all"]:
        counts = sum(by_stage.values(), Counter()) if where == "all" else by_stage[where]
        ports = sum(port_paths.values()) if where == "all" else port_paths[where]
        print(f"{where:<24} {sum(counts.values()):>6} " + " ".join(f"{counts[kind]:>11}" for kind in KINDS)
              + f" {ports:>9}")
    print()
    columns = SESSIONS + ("untimed",)
    print(f"{'least slack in':<24} " + " ".join(f"{key:>11}" for key in columns))
    for where in stages + ["all"]:
        counts = sum(binding.values(), Counter()) if where == "all" else binding[where]
        print(f"{where:<24} " + " ".join(f"{counts[key]:>11}" for key in columns))
    if "unknown" in by_stage:
        fail(f"{sum(by_stage['unknown'].values())} buffers of no known stage")
    if args.limit is not None:
        print()
        if len(names) > args.limit:
            fail(f"{len(names)} hold buffers, limit {args.limit}")
        print(f"{len(names)} hold buffers, limit {args.limit}")


if __name__ == "__main__":
    main()
