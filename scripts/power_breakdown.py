#!/usr/bin/env python3
"""Power at TT on the workload by group, from a signoff run's report and its per-instance power."""

import argparse
import json
import re
import sys

HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")


def fail(message):
    sys.exit(f"power breakdown: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default="build/signoff/kersey_pbm/report.json")
    parser.add_argument("--instances", default="build/signoff/kersey_pbm/power/instances.tsv")
    arguments = parser.parse_args()

    try:
        figures = json.load(open(arguments.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no figures in {arguments.report}: {error}")
    keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{arguments.report} lacks {', '.join(missing)}")

    # hold buffers are a part of the combinational logic
    hold_mw = 0.0
    hold_count = 0
    try:
        with open(arguments.instances) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                fail(f"unexpected header in {arguments.instances}: {header}")
            total = header.index("total_w")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{arguments.instances}:{number}: {len(fields)} fields")
                if HOLD_BUFFER.search(fields[0]):
                    hold_mw += float(fields[total]) * 1e3
                    hold_count += 1
    except OSError as error:
        fail(str(error))
    if hold_count == 0:
        fail(f"no hold buffer in {arguments.instances}")

    rows = [
        ("clock network", figures["clock_power_mw"]),
        ("registers", figures["sequential_power_mw"]),
        ("combinational logic, hold buffers aside", figures["combinational_power_mw"] - hold_mw),
        (f"hold buffers ({hold_count})", hold_mw),
        ("macros (estimate)", figures["macro_power_mw"]),
    ]
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value:8.3f} mW  {100.0 * value / figures['power_mw']:5.1f}%")
    print(f"{'total':<{width}}  {figures['power_mw']:8.3f} mW")
    parts = sum(value for _, value in rows)
    if abs(parts - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the groups add up to {parts:.3f} mW, not {figures['power_mw']:.3f} mW")


main()
