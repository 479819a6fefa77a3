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


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
          "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
# net attributes that may follow the routing
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                  "FREQUENCY", "VOLTAGE", "NONDEFAULTRULE", "SHIELDNET", "SUBNET", "VPIN", "XTALK"}


class Unparsed(Exception):
    pass


def tokenize(text):
    """Words of a routing block, with each point as one token '(x,y[,ext])'."""
    return POINT.sub(lambda m: " (" + ",".join([m.group(1), m.group(2)] + m.group(3).split()) + ") ", text).split()


def take(tokens, position, what, test):
    if position >= len(tokens) or not test(tokens[position]):
        found = tokens[position] if position < len(tokens) else "end of step"
        raise Unparsed(f"expected {what}, found '{found}'")
    return tokens[position], position + 1


def step_pieces(tokens, special, via_layers, by_layer):
    """One routing step: layer, its options, then points, vias and rectangles.
    Returns True when net attributes follow, which end the routing."""
    layer, position = take(tokens, 0, "a layer", LAYER.match)
    options = []
    if special:
        width, position = take(tokens, position, "a wire width", str.isdigit)
        options.append(width)
    points, rects = [], []
    via_point = None
    while position < len(tokens):
        word = tokens[position]
        position += 1
        if word.startswith("("):
            points.append(word)
            via_point = word
        elif word == "+" and special and position < len(tokens) and tokens[position] in ("SHAPE", "STYLE", "MASK"):
            keyword = tokens[position]
            value, position = take(tokens, position + 1, f"a value after {keyword}",
                                   (lambda t: t in SHAPES) if keyword == "SHAPE" else str.isdigit)
            options.append(f"{keyword}={value}")
        elif word == "+" and position < len(tokens) and tokens[position] in NET_ATTRIBUTES:
            record(layer, options, points, rects, by_layer)
            return True
        elif word == "TAPER" and not special and not points:
            options.append(word)
        elif word in ("TAPERRULE", "STYLE") and not points:
            value, position = take(tokens, position, f"a value after {word}",
                                   (lambda t: not t.startswith("(")) if word == "TAPERRULE" else str.isdigit)
            options.append(f"{word}={value}")
        elif word == "MASK":
            value, position = take(tokens, position, "a mask number", str.isdigit)
            options.append(f"MASK={value}")
        elif word == "RECT":
            rect, position = take(tokens, position, "a rectangle", lambda t: t.startswith("("))
            rects.append(rect)
        elif word == "VIRTUAL":
            point, position = take(tokens, position, "a virtual point", lambda t: t.startswith("("))
            points.append("VIRTUAL" + point)
            via_point = point
        else:
            cut = via_layers.get(word)
            if cut is None:
                match = VIA.match(word)
                if not match:
                    raise Unparsed(f"unknown word '{word}'")
                cut = f"V{match.group(1)}"
            orient = ""
            if position < len(tokens) and tokens[position] in ORIENTS:
                orient = tokens[position]
                position += 1
            if position < len(tokens) and tokens[position] == "DO":
                array = tokens[position:position + 8]
                if len(array) < 8 or array[2] != "BY" or array[4] != "STEP":
                    raise Unparsed(f"unparsed via array after '{word}'")
                orient += " " + " ".join(array)
                position += 8
            by_layer[cut].add(f"{word} {orient} {via_point or ''}")
    record(layer, options, points, rects, by_layer)
    return False


def record(layer, options, points, rects, by_layer):
    # a lone point on a layer only places a via there
    if len(points) > 1 or rects:
        by_layer[layer].add(" ".join(options + points + [f"RECT{rect}" for rect in rects]))


def pieces(statement, via_layers, special=False):
    """Routing pieces of one net by layer: wire segments and vias."""
    by_layer = defaultdict(set)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)\s", statement)[1:]
    for block in routing:
        for step in re.split(r"\bNEW\b", block):
            tokens = tokenize(step)
            if not tokens:
                raise Unparsed("empty routing step")
            try:
                if step_pieces(tokens, special, via_layers, by_layer):
                    break
            except Unparsed as error:
                sys.exit(f"layers: unparsed routing step '{step.strip()[:80]}': {error}")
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
            special = section == "SPECIALNETS"
            old_pieces = pieces(old.get(name, ""), via_layers, special)
            new_pieces = pieces(new.get(name, ""), via_layers, special)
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
