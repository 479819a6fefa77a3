import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "scan_shift")
PERIOD_NS = 10.0
REGIONS = ("u_tail", "u_dram", "u_head", "u_sched", "u_cfg", "u_clocking")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_[A-Z]+$")
OTHER_STATE = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")
SCAN_OUT_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_[A-Z]+$")
SYNC_FIRST = re.compile(r"u_(core|cfg)_reset_sync.*stage_1")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.S | re.X)


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.driver = {}
        self.alias = {}
        self.declared = set()


def tokens(text):
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise ValueError("unexpected character %r at offset %d" % (found.group(), found.start()))
        value = found.group()
        if kind == "escaped":
            plain = value[1:]
            value = plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else value
            kind = "name"
        yield kind, value


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position][1] if self.position < len(self.stream) else None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise ValueError("unexpected end of netlist")
        value = self.stream[self.position][1]
        if expected is not None and value != expected:
            raise ValueError("expected %r, found %r (token %d)" % (expected, value, self.position))
        self.position += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, netlist):
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits(netlist)
                if self.take() == "}":
                    return result
        value = self.take()
        if value[0].isdigit() or value[0] == "'":
            found = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(\S+)", value)
            if not found:
                return ["1'b%s" % (int(value) & 1)]
            width = int(found.group(1) or 32)
            digits = found.group(3).replace("_", "")
            if found.group(2) in "bB":
                text = digits.rjust(width, "0")[-width:]
            elif found.group(2) in "hH" and re.fullmatch(r"[0-9a-fA-F]+", digits):
                text = bin(int(digits, 16))[2:].rjust(width, "0")[-width:]
            elif found.group(2) in "dD" and digits.isdigit():
                text = bin(int(digits))[2:].rjust(width, "0")[-width:]
            else:
                text = "x" * width
            return ["1'b" + bit for bit in text]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
        if value in netlist.vectors:
            high, low = netlist.vectors[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
        return [value]

    def module(self):
        netlist = Netlist()
        while self.peek() is not None and self.peek() != "module":
            self.take()
        self.take("module")
        netlist.top = self.take()
        self.skip_to(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                declared = self.range()
                while True:
                    name = self.take()
                    netlist.declared.add(name)
                    if declared:
                        netlist.vectors[name] = declared
                    if word in ("input", "output", "inout"):
                        netlist.ports[name] = (word, declared)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.bits(netlist)
                self.take("=")
                right = self.bits(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError("assign of unequal widths near token %d" % self.position)
                for target, source in zip(left, right):
                    netlist.alias[target] = source
            else:
                master = word
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        value = self.take()
                        depth += value == "("
                        depth -= value == ")"
                        if depth == 0:
                            break
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.bits(netlist) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances[name] = (master, pins)
        self.take("endmodule")
        if self.peek() is not None:
            raise ValueError("more than one module in the netlist")
        return netlist


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    try:
        netlist = Parser(text).module()
    except (ValueError, IndexError) as error:
        fail("cannot parse %s: %s" % (path, error))
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin.endswith("_out"):
                for net in nets:
                    netlist.driver[net] = (name, pin)
    return netlist


def port_bits(netlist, name):
    direction, declared = netlist.ports[name]
    if not declared:
        return [name]
    high, low = declared
    return ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]


def trace_back(netlist, net, inputs):
    # walk from a net against the signal flow through buffers and inverters
    inversions = 0
    buffers = 0
    seen = set()
    while True:
        if net in seen:
            return ("loop", net), inversions, buffers
        seen.add(net)
        if net in netlist.alias:
            net = netlist.alias[net]
            continue
        if net in inputs:
            return ("port", net), inversions, buffers
        if net.startswith("1'b"):
            return ("constant", net), inversions, buffers
        if net not in netlist.driver:
            return ("undriven", net), inversions, buffers
        instance, pin = netlist.driver[net]
        master = netlist.instances[instance][0]
        if SCAN_FLOP.match(master) and pin == "QN":
            return ("flop", instance), inversions, buffers
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            buffers += 1
            source = netlist.instances[instance][1].get("A", [])
            if len(source) != 1:
                return ("cell", instance), inversions, buffers
            net = source[0]
            continue
        if SCAN_OUT_GATE.match(master) and "scan_mode" in inputs:
            # a scan output held low outside scan mode
            sides = [netlist.instances[instance][1].get(name, []) for name in ("A", "B")]
            if all(len(side) == 1 for side in sides):
                modes = [trace_back(netlist, side[0], inputs)[0] == ("port", "scan_mode") for side in sides]
                if modes.count(True) == 1:
                    buffers += 1
                    net = sides[modes.index(False)][0]
                    continue
        return ("cell", instance), inversions, buffers


def describe(netlist, source):
    kind, name = source
    if kind == "cell":
        return "cell %s (%s)" % (name, netlist.instances[name][0])
    return "%s %s" % (kind, name)


def region(name):
    found = re.match(r"^\\?(\w+?)[./]", name)
    return found.group(1) if found and found.group(1) in REGIONS else "other"


def find_chains(netlist, count, failures):
    for port in ("scan_in", "scan_out", "scan_en", "scan_clk", "scan_mode"):
        if port not in netlist.ports:
            failures.append("no port " + port)
    if failures:
        return []
    scan_in = port_bits(netlist, "scan_in")
    scan_out = port_bits(netlist, "scan_out")
    for name in ("scan_in", "scan_out"):
        if netlist.ports[name][1] != (count - 1, 0):
            failures.append("%s is not [%d:0]" % (name, count - 1))
    if failures:
        return []
    inputs = {bit for name, (direction, _) in netlist.ports.items() if direction == "input"
              for bit in port_bits(netlist, name)}

    flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    others = sorted(name for name, (master, _) in netlist.instances.items()
                    if OTHER_STATE.match(master) and not SCAN_FLOP.match(master))
    if not flops:
        failures.append("no SDFH flops in the netlist")
        return []
    for name in others[:10]:
        failures.append("flop %s (%s) is not an SDFH scan flop" % (name, netlist.instances[name][0]))
    if len(others) > 10:
        failures.append("%d more flops are not scan flops" % (len(others) - 10))

    # scan enable of every flop
    enable = port_bits(netlist, "scan_en")[0]
    bad_enable = []
    for name in flops:
        pins = netlist.instances[name][1]
        if len(pins.get("SE", [])) != 1:
            bad_enable.append(name)
            continue
        source, inversions, _ = trace_back(netlist, pins["SE"][0], inputs)
        if source != ("port", enable) or inversions % 2:
            bad_enable.append(name)
    for name in bad_enable[:10]:
        failures.append("SE of %s does not come from scan_en" % name)
    if len(bad_enable) > 10:
        failures.append("SE of %d more flops does not come from scan_en" % (len(bad_enable) - 10))

    # predecessor of every scan input
    previous = {}
    for name in flops:
        pins = netlist.instances[name][1]
        if len(pins.get("SI", [])) != 1:
            previous[name] = (("unconnected", name), 0, 0)
            continue
        previous[name] = trace_back(netlist, pins["SI"][0], inputs)

    chains = []
    owner = {}
    for index in range(count):
        source, inversions, buffers = trace_back(netlist, scan_out[index], inputs)
        members = []
        visited = set()
        while source[0] == "flop" and source[1] not in visited:
            flop = source[1]
            members.append(flop)
            visited.add(flop)
            inversions += 1
            source, extra_inversions, extra_buffers = previous[flop]
            inversions += extra_inversions
            buffers += extra_buffers
        members.reverse()
        chain = {"index": index, "flops": members, "inversions": inversions, "buffers": buffers}
        if source != ("port", scan_in[index]):
            failures.append("chain %d from scan_out[%d] reaches %s instead of scan_in[%d]"
                            % (index, index, describe(netlist, source), index))
        elif not members:
            failures.append("chain %d has no flops" % index)
        elif SYNC_FIRST.search(members[-1]):
            failures.append("chain %d ends on synchroniser stage %s" % (index, members[-1]))
        for flop in members:
            if flop in owner:
                failures.append("flop %s is on chains %d and %d" % (flop, owner[flop], index))
            owner[flop] = index
        chains.append(chain)

    unchained = [name for name in flops if name not in owner]
    for name in unchained[:10]:
        failures.append("flop %s is on no chain, its SI comes from %s" % (name, describe(netlist, previous[name][0])))
    if len(unchained) > 10:
        failures.append("%d more flops are on no chain" % (len(unchained) - 10))
    print("%d scan flops, %d on chains, %d on no chain" % (len(flops), len(owner), len(unchained)))
    return chains


def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        fail("no ASAP7 cell models under " + folder)
    physical = os.path.join(folder, "empty.v")
    if os.path.exists(physical):
        files.append(physical)
    return files


def write_cell_library(build, flavours):
    # The kit ships RVT models only, so each threshold flavour is a renamed copy.
    # Flop outputs get 10 ps so that a zero-delay clock tree cannot race the data.
    text = ""
    for path in kit_models():
        with open(path) as model:
            text += model.read() + "\n"
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    paths = []
    for flavour in sorted(flavours):
        path = os.path.join(build, "asap7_cells_%s.v" % flavour)
        with open(path, "w") as library:
            library.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
        paths.append(path)
    return paths, set(re.findall(r"^\s*module\s+(\w+)_ASAP7_75t_R\b", text, re.M))


def make_patterns(count, length, seed):
    patterns = []
    for index in range(count):
        generator = random.Random(seed * 100 + index)
        while True:
            bits = [generator.randint(0, 1) for _ in range(length)]
            text = "".join(map(str, bits))
            if "01" in text and "10" in text:
                break
        patterns.append(bits)
    return patterns


def write_testbench(path, netlist, patterns, memory):
    length = len(patterns[0])
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, (direction, declared) in sorted(netlist.ports.items()):
        vector = "[%d:%d] " % declared if declared else ""
        if direction == "output":
            lines.append("    wire %s%s;" % (vector, name))
        else:
            value = "1'b1" if name in ("scan_mode", "scan_en") else "'0"
            lines.append("    reg  %s%s = %s;" % (vector, name, value))
    lines.append("    reg  [%d:0] pattern [0:%d];" % (len(patterns) - 1, length - 1))
    lines.append("    integer cycle;")
    lines.append("")
    lines.append("    %s dut (" % netlist.top)
    lines.append(",\n".join("        .%s(%s)" % (name, name) for name in sorted(netlist.ports)))
    lines.append("    );")
    lines.append("")
    lines.append("    always #(%.3f) scan_clk = ~scan_clk;" % (PERIOD_NS / 2))
    lines.append("")

    # scan_in changes at the falling edge, scan_out is read a quarter period before the rising one
    lines.append("    initial begin")
    lines.append("        $readmemb(\"%s\", pattern);" % memory)
    lines.append("        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % length)
    lines.append("            scan_in = pattern[cycle];")
    lines.append("            #(%.3f);" % (PERIOD_NS / 4))
    lines.append("            $display(\"OUT %0d %b\", cycle, scan_out);")
    lines.append("            #(%.3f);" % (PERIOD_NS * 3 / 4))
    lines.append("        end")
    lines.append("        $display(\"DONE %0d\", cycle);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    with open(memory, "w") as words:
        for cycle in range(length):
            words.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(patterns)))) + "\n")


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("%s timed out after %d s, see %s" % (command[0], timeout, log))
        except FileNotFoundError:
            fail(command[0] + " not found")
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-20:]
        print("\n".join(line for line in tail if "Timing checks" not in line))
        fail("%s exited with %d, see %s" % (command[0], result.returncode, log))
    return time.time() - start


CELL_TEST = """`timescale 1ns/1ps
module cell_test;
    reg clk = 0, d = 0, se = 0, si = 1, enable = 0;
    wire qn, gated;
    SDFHx1_ASAP7_75t_%(flavour)s flop (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn));
    ICGx2_ASAP7_75t_%(flavour)s gate (.CLK(clk), .ENA(enable), .SE(se), .GCLK(gated));
    initial begin
        #1 clk = 1;
        #1 clk = 0; se = 1;
        #1 clk = 1;
        #0.5 $display("CELLS %%b %%b", qn, gated);
        $finish;
    end
endmodule
"""


def check_cell_models(build, libraries, flavour):
    # Icarus before version 13 leaves the delayed timing-check nets of the kit's models undriven,
    # which makes every flop and clock gate X whatever the design does.
    bench = os.path.join(build, "cell_test.v")
    with open(bench, "w") as source:
        source.write(CELL_TEST % {"flavour": flavour})
    image = os.path.join(build, "cell_test.vvp")
    log = os.path.join(build, "cell_test.log")
    run(["iverilog", "-g2012", "-s", "cell_test", "-o", image, bench] + libraries, log, 600)
    run(["vvp", "-n", image], log, 600)
    with open(log) as output:
        if "CELLS 0 1" not in output.read():
            fail("the kit's SDFH and ICG models do not simulate in this iverilog, see " + log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--extra-cycles", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    path = os.path.abspath(arguments.netlist)
    if not os.path.isfile(path):
        fail("no netlist " + path)
    os.makedirs(arguments.build, exist_ok=True)

    start = time.time()
    netlist = read_netlist(path)
    print("netlist %s, top %s, %d instances, read in %.1f s"
          % (path, netlist.top, len(netlist.instances), time.time() - start))

    failures = []
    chains = find_chains(netlist, arguments.chains, failures)
    clashes = sorted(set(netlist.instances) & netlist.declared)
    if clashes:
        failures.append("%d instances share their name with a net, which is not legal Verilog, first %s"
                        % (len(clashes), clashes[0]))
    for chain in chains:
        regions = Counter(region(name) for name in chain["flops"])
        print("chain %d: %d flops, %d buffers, %d inversions, regions %s"
              % (chain["index"], len(chain["flops"]), chain["buffers"], chain["inversions"],
                 ", ".join("%s %d" % item for item in sorted(regions.items())) or "none"))
        if chain["flops"]:
            print("    from %s to %s" % (chain["flops"][0], chain["flops"][-1]))
    if failures:
        for message in failures:
            print("FAIL " + message)
        fail("%d structural faults, shift not simulated" % len(failures))

    # cell models
    masters = {master for master, _ in netlist.instances.values()}
    flavours = {found.group(1) for found in map(re.compile(r"_ASAP7_75t_([A-Z]+)$").search, masters) if found}
    if not flavours:
        fail("no ASAP7 cells in the netlist")
    libraries, cells = write_cell_library(arguments.build, flavours)
    check_cell_models(arguments.build, libraries, sorted(flavours)[0])
    macros = sorted(glob.glob(os.path.join(ROOT, "model", "macros", "*.v")))
    known = {cell + "_ASAP7_75t_" + flavour for cell in cells for flavour in flavours}
    known |= {os.path.splitext(os.path.basename(macro))[0] for macro in macros}
    missing = sorted(masters - known)
    if missing:
        fail("no model for " + ", ".join(missing[:10]))

    longest = max(len(chain["flops"]) for chain in chains)
    length = longest + arguments.extra_cycles
    patterns = make_patterns(arguments.chains, length, arguments.seed)
    bench = os.path.join(arguments.build, "scan_shift_tb.v")
    memory = os.path.join(arguments.build, "pattern.mem")
    write_testbench(bench, netlist, patterns, memory)

    image = os.path.join(arguments.build, "scan_shift.vvp")
    compile_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench, path] + macros + libraries,
                       os.path.join(arguments.build, "compile.log"), arguments.timeout)
    simulation_log = os.path.join(arguments.build, "simulation.log")
    simulation_time = run(["vvp", "-n", image], simulation_log, arguments.timeout)
    print("shifted %d cycles, compile %.1f s, simulation %.1f s" % (length, compile_time, simulation_time))

    samples = {}
    done = False
    with open(simulation_log) as log:
        for line in log:
            fields = line.split()
            if fields and fields[0] == "OUT":
                samples[int(fields[1])] = fields[2][::-1]
            elif fields and fields[0] == "DONE":
                done = True
    if not done or len(samples) != length:
        fail("simulation ended early, %d of %d cycles, see %s" % (len(samples), length, simulation_log))

    bad = 0
    for chain in chains:
        index = chain["index"]
        delay = len(chain["flops"])
        parity = chain["inversions"] % 2
        mismatches = []
        unknown = 0
        for cycle in range(delay, length):
            expected = str(patterns[index][cycle - delay] ^ parity)
            seen = samples[cycle][index]
            if seen != expected:
                mismatches.append((cycle, expected, seen))
                unknown += seen not in "01"
        checked = length - delay
        if mismatches:
            bad += 1
            cycle, expected, seen = mismatches[0]
            print("FAIL chain %d: %d of %d cycles wrong (%d unknown), first at cycle %d, expected %s, saw %s"
                  % (index, len(mismatches), checked, unknown, cycle, expected, seen))
        else:
            print("chain %d: pattern seen after %d cycles, %s, %d cycles checked"
                  % (index, delay, "inverted" if parity else "not inverted", checked))
    if bad:
        fail("%d of %d chains failed the shift" % (bad, len(chains)))
    print("PASS %d chains, %d flops shifted" % (len(chains), sum(len(chain["flops"]) for chain in chains)))


if __name__ == "__main__":
    main()
