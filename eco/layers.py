#!/usr/bin/env python3
"""Which routing layers a metal-only change touched, from two DEF files."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)((?:\s+-?\d+){0,2})\s*\)")
LAYER = re.compile(r"^(M\d|V\d)$")
VIA = re.compile(r"^VIA(\d)(\d)", re.IGNORECASE)


def sections(path):
    """Statements of the NETS and SPECIALNETS sections, by net name."""
    text = open(path).read()
    found = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            sys.exit(f"layers: {path} has no {section} section")
        nets = {}
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if not statement.startswith("- "):
                sys.exit(f"layers: unparsed statement in {section} of {path}: {statement[:80]}")
            name = statement.split()[1]
            nets[name] = statement
        found[section] = nets
    return found


def pieces(statement, via_layers):
    """Routing pieces of one net by layer: wire segments and vias."""
    by_layer = defaultdict(set)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s", statement)[1:]
    for block in routing:
        for step in re.split(r"\bNEW\b", block):
            tokens = POINT.sub(lambda m: " (" + ",".join([m.group(1), m.group(2)] + m.group(3).split()) + ") ", step).split()
            tokens = [t for t in tokens if not t.startswith("+")]
            if not tokens:
                continue
            layer = tokens[0]
            if not LAYER.match(layer):
                sys.exit(f"layers: unparsed routing step '{step.strip()[:80]}'")
            rest = tokens[1:]
            points = [t for t in rest if t.startswith("(")]
            names = [t for t in rest if not t.startswith("(") and not t.isdigit()
                     and t not in ("RECT", "MASK", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "RING",
                                   "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "DRCFILL", "FILLWIRE",
                                   "FILLWIREOPC")]
            # a lone point on a layer only places a via there
            if len(points) > 1 or "RECT" in rest:
                by_layer[layer].add(" ".join(points))
            for name in names:
                cut = via_layers.get(name)
                if cut is None:
                    match = VIA.match(name)
                    if not match:
                        sys.exit(f"layers: via '{name}' of unknown layers")
                    cut = f"V{match.group(1)}"
                by_layer[cut].add(f"{name} {points[-1] if points else ''}")
    return by_layer


def via_definitions(path):
    """Cut layer of each via that the DEF defines."""
    text = open(path).read()
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    layers = {}
    if match:
        for statement in match.group(1).split(";"):
            words = statement.split()
            if len(words) < 2:
                continue
            cuts = [w for w in words if re.match(r"^V\d$", w)]
            if not cuts:
                sys.exit(f"layers: via {words[1]} in {path} names no cut layer")
            layers[words[1]] = cuts[0]
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="file for the names of the changed signal nets")
    args = parser.parse_args()

    via_layers = via_definitions(args.before)
    via_layers.update(via_definitions(args.after))
    before = sections(args.before)
    after = sections(args.after)

    changed_nets = defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        old, new = before[section], after[section]
        for name in sorted(set(old) | set(new)):
            if old.get(name) == new.get(name):
                continue
            old_pieces = pieces(old.get(name, ""), via_layers)
            new_pieces = pieces(new.get(name, ""), via_layers)
            for layer in set(old_pieces) | set(new_pieces):
                if old_pieces.get(layer, set()) != new_pieces.get(layer, set()):
                    changed_nets[(section, layer)].add(name)
            if name not in old or name not in new:
                changed_nets[(section, "net")].add(name)

    order = [f"{kind}{n}" for n in range(10) for kind in ("V", "M")]
    print(f"{'section':<12} {'layer':<6} {'nets changed':>12}")
    for section in ("NETS", "SPECIALNETS"):
        rows = [key for key in changed_nets if key[0] == section]
        for key in sorted(rows, key=lambda k: order.index(k[1]) if k[1] in order else -1):
            print(f"{section:<12} {key[1]:<6} {len(changed_nets[key]):>12}")
        if not rows:
            print(f"{section:<12} {'none':<6} {0:>12}")
    nets = set()
    for (section, layer), names in changed_nets.items():
        if section == "NETS":
            nets |= names
    print(f"signal nets changed: {len(nets)}")
    if args.nets:
        with open(args.nets, "w") as out:
            out.writelines(f"{name}\n" for name in sorted(nets))


if __name__ == "__main__":
    main()
