import argparse
import os
import re
import sys
import traceback
from dataclasses import dataclass, field

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-threads", "1", "-python", os.path.abspath(__file__)] + sys.argv[1:])


PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
UNITS = ("tail", "dram", "head", "sched", "cfg")
UNIT = re.compile(r"u_([^/.]+)[/.](.*)")
SPARE = re.compile(r"spare_\d+_(tie|[a-z0-9]+_\d+)")
SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+")
GATE = re.compile(r"u_clocking/u_gate_([^/]+)/u_cell")


@dataclass
class Unit:
    name: str
    cells: int = 0
    spares: int = 0
    # (flop, clock net, unit of the gate it traces to or None, where the trace stopped)
    flops: list = field(default_factory=list)
    gate: bool = False
    gate_net: str = None

    def share(self):
        # The share is of all the unit's cells, spares included. The top-up in
        # spares.tcl counts against the other cells instead.
        total = self.cells + self.spares
        return 100.0 * self.spares / total if total else 0.0


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def split_name(name):
    found = UNIT.fullmatch(plain_name(name))
    return (found.group(1), found.group(2)) if found else (None, name)


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getType().startswith(PHYSICAL)


def clock_source(net):
    # back through single-input cells, the tree's buffers, to the first other driver
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, f"net {net.getName()} with {len(drivers)} drivers"
        inst = drivers[0].getInst()
        pin = drivers[0].getMTerm().getName()
        gate = GATE.fullmatch(plain_name(inst.getName()))
        if gate and pin == "GCLK":
            return gate.group(1), f"{inst.getName()} {pin}"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None, f"{inst.getName()} {pin} ({inst.getMaster().getName()})"
        net = inputs[0].getNet()
    return None, "an open input" if net is None else f"a loop at net {net.getName()}"


def count_units(insts, names):
    units = {name: Unit(name) for name in names}
    gates = {}
    for inst in insts:
        # regional gates
        gate = GATE.fullmatch(plain_name(inst.getName()))
        if gate:
            iterm = inst.findITerm("GCLK")
            gates[gate.group(1)] = iterm.getNet().getName() if iterm and iterm.getNet() else "an open GCLK"

        # cells, spares and spare flops
        unit, rest = split_name(inst.getName())
        if unit not in units or not is_standard_cell(inst):
            continue
        if SPARE_FLOP.fullmatch(rest):
            iterm = inst.findITerm("CLK")
            net = iterm.getNet() if iterm else None
            source, stop = clock_source(net) if net else (None, "no clock net")
            units[unit].flops.append((inst.getName(), net.getName() if net else None, source, stop))
            units[unit].spares += 1
        elif SPARE.fullmatch(rest):
            units[unit].spares += 1
        else:
            units[unit].cells += 1

    for unit in units.values():
        unit.gate = unit.name in gates
        unit.gate_net = gates.get(unit.name)
    return list(units.values())


def judge(unit, min_pct):
    if unit.cells + unit.spares == 0:
        return [f"{unit.name}: no cells"]
    failures = []
    if unit.share() < min_pct:
        failures.append(f"{unit.name}: {unit.spares} spare cells of {unit.cells + unit.spares} cells, "
                        f"{unit.share():.2f}% below {min_pct}%")
    if not unit.flops:
        failures.append(f"{unit.name}: no spare flop")

    # Without the unit's gate in the database the trace has no end to reach,
    # and the clock nets are only reported.
    gate = f"u_clocking/u_gate_{unit.name}/u_cell"
    astray = [flop for flop in unit.flops if flop[2] != unit.name]
    if not unit.gate:
        astray = [flop for flop in astray if flop[1] is None or flop[2] is not None]
    if astray:
        name, net, source, stop = astray[0]
        example = f"{name} on net {net}, traced to {stop}" if net else f"{name} without a clock net"
        failures.append(f"{unit.name}: {len(astray)} spare flops not clocked from {gate} GCLK, such as {example}")
    return failures


def clock_text(unit):
    if not unit.flops:
        return "-"
    if all(flop[2] == unit.name for flop in unit.flops):
        return f"{unit.gate_net} (u_gate_{unit.name} GCLK)"
    nets = sorted({str(flop[1]) for flop in unit.flops})
    text = ", ".join(nets[:2]) + (f" and {len(nets) - 2} more" if len(nets) > 2 else "")
    return text if unit.gate else text + " (not traced, no regional gate)"


def report(units, min_pct):
    print(f"{'unit':<8} {'cells':>8} {'spares':>7} {'share':>8} {'flops':>6}  clock")
    for unit in units:
        print(f"{unit.name:<8} {unit.cells:>8} {unit.spares:>7} {unit.share():>7.2f}% {len(unit.flops):>6}  {clock_text(unit)}")
    failures = [failure for unit in units for failure in judge(unit, min_pct)]
    for failure in failures:
        print("FAIL " + failure)
    return failures


def summary(failures):
    print(f"check_spares: FAIL ({failures} failures)" if failures else "check_spares: PASS")
    sys.stdout.flush()


def check(arguments):
    if not os.path.isfile(arguments.database) or not os.access(arguments.database, os.R_OK):
        print(f"FAIL cannot read database {arguments.database}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"FAIL no block in database {arguments.database}")
        return 1
    names = list(dict.fromkeys(arguments.units))
    return len(report(count_units(block.getInsts(), names), arguments.min_pct))


def main():
    parser = argparse.ArgumentParser(description="checks each unit's share of spare cells and its spare flops' clock")
    parser.add_argument("database")
    parser.add_argument("--units", nargs="+", default=list(UNITS))
    parser.add_argument("--min-pct", type=float, default=1.0)
    arguments = parser.parse_args()

    # read_db aborts the whole process on a file it cannot parse, so a child
    # reads and checks, and this process outlives it to say so
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        code = 2
        try:
            failures = check(arguments)
            summary(failures)
            code = 1 if failures else 0
        except Exception:
            traceback.print_exc()
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(code)

    _, status = os.waitpid(child, 0)
    if os.WIFEXITED(status) and os.WEXITSTATUS(status) in (0, 1):
        sys.exit(os.WEXITSTATUS(status))
    reason = f"signal {os.WTERMSIG(status)}" if os.WIFSIGNALED(status) else f"exit code {os.WEXITSTATUS(status)}"
    print(f"FAIL cannot check database {arguments.database}, the reader stopped with {reason}")
    summary(1)
    sys.exit(1)


if __name__ == "__main__":
    main()
