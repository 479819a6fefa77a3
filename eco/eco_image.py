#!/usr/bin/env python3
"""Draw the nets and spare cells of a metal-only change over the block's outline, as a PNG."""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from region_image import write_png  # noqa: E402

LAYER_COLOURS = {
    "M2": (60, 140, 240),
    "M3": (230, 80, 60),
    "M4": (240, 200, 40),
    "M5": (80, 200, 90),
    "M6": (200, 90, 220),
    "M7": (255, 255, 255),
}
MACRO = (70, 70, 90)
SPARE = (255, 255, 255)
OUTLINE = (120, 120, 120)


def macro_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "fake*.lef")):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit("eco image: no macro LEF under FLOW_HOME")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("spares")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=800)
    args = parser.parse_args()

    text = open(args.def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    size = args.size
    scale = (size - 1) / max(die[2], die[3])
    pixels = bytearray(size * size * 3)

    def put(x, y, colour):
        column = int(x * scale)
        row = size - 1 - int(y * scale)
        if 0 <= column < size and 0 <= row < size:
            index = (row * size + column) * 3
            pixels[index:index + 3] = bytes(colour)

    def box(x0, y0, x1, y1, colour, filled):
        steps = int(max(x1 - x0, y1 - y0) * scale) + 2
        if filled:
            for i in range(int((y1 - y0) * scale) + 1):
                y = y0 + i / scale
                for j in range(int((x1 - x0) * scale) + 1):
                    put(x0 + j / scale, y, colour)
        else:
            for i in range(steps + 1):
                t = i / steps
                put(x0 + t * (x1 - x0), y0, colour)
                put(x0 + t * (x1 - x0), y1, colour)
                put(x0, y0 + t * (y1 - y0), colour)
                put(x1, y0 + t * (y1 - y0), colour)

    def line(x0, y0, x1, y1, colour):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
        for i in range(steps + 1):
            t = i / steps
            put(x0 + t * (x1 - x0), y0 + t * (y1 - y0), colour)

    box(die[0], die[1], die[2], die[3], OUTLINE, False)

    # macros
    sizes = macro_sizes()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        places[name.replace("\\", "")] = (float(x) / unit, float(y) / unit)
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box(float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height, MACRO, True)

    # the changed nets, by layer
    wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    drawn = 0
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[1].replace("\\", "") not in wanted:
            continue
        drawn += 1
        for step in re.split(r"\bNEW\b|\+ ROUTED", statement)[1:]:
            match = re.match(r"\s*(M\d)\s+(.*)", step, re.S)
            if not match or match.group(1) not in LAYER_COLOURS:
                continue
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", match.group(2))
            if len(points) < 2:
                continue
            x0, y0 = float(points[0][0]), float(points[0][1])
            x1 = x0 if points[1][0] == "*" else float(points[1][0])
            y1 = y0 if points[1][1] == "*" else float(points[1][1])
            line(x0 / unit, y0 / unit, x1 / unit, y1 / unit, LAYER_COLOURS[match.group(1)])
    if drawn != len(wanted):
        sys.exit(f"eco image: {len(wanted) - drawn} of the listed nets are not in {args.def_file}")

    # spares taken, as small squares
    for row in open(args.spares):
        fields = row.split()
        if len(fields) != 4:
            continue
        if fields[3] not in places:
            sys.exit(f"eco image: no placement for {fields[3]}")
        x, y = places[fields[3]]
        box(x - 0.8, y - 0.8, x + 0.8, y + 0.8, SPARE, True)

    write_png(args.png, size, size, pixels)
    print(f"eco image: {drawn} nets, {args.png}")


if __name__ == "__main__":
    main()
