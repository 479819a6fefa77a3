import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "four_state")
PERIOD_NS = 1.06667

# inputs that idle high
IDLE_HIGH = ("dram_wr_ready", "dram_rd_req_ready", "axi_bready", "axi_rready")
CLOCKS = ("core_clk", "scan_clk")
RESETS = ("core_rst_n", "cfg_rst_n")
RTL_CELLS = ("ICGx2_ASAP7_75t_L", "INVx2_ASAP7_75t_L", "AO22x2_ASAP7_75t_L")


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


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


def top_ports(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    header = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % top, text, re.S)
    if not header:
        fail("no module %s in %s" % (top, path))
    ports = []
    pattern = r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header.group(0)):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, name, width))
    if not ports:
        fail("no ports parsed from " + path)
    return ports


def is_control(name, width):
    return width == 1 or name.startswith("scan_") or re.search(r"_(valid|ready|last)$", name) is not None


def write_testbench(path, top, ports, reset_cycles, settle_cycles, check_cycles):
    lines = ["`timescale 1ns/1fs", "module four_state_tb;", ""]
    lines.append("    localparam real PERIOD = %s;" % PERIOD_NS)
    lines.append("")
    for direction, name, width in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "output":
            lines.append("    wire %s%s;" % (vector, name))
        else:
            value = "1'b1" if name in IDLE_HIGH + RESETS else "'0"
            lines.append("    reg  %s%s = %s;" % (vector, name, value))
    lines.append("")
    lines.append("    %s dut (" % top)
    lines.append(",\n".join("        .%s(%s)" % (name, name) for _, name, _ in ports))
    lines.append("    );")
    lines.append("")
    lines.append("    always #(PERIOD / 2) core_clk = ~core_clk;")
    lines.append("")

    # inputs change after the falling edge and outputs are sampled a quarter period before the rising one
    lines.append("    initial begin")
    lines.append("        repeat (3) @(negedge core_clk);")
    lines.append("        core_rst_n = 1'b0;")
    lines.append("        cfg_rst_n = 1'b0;")
    lines.append("        $display(\"ASSERT %0.3f\", $realtime);")
    lines.append("        repeat (%d) @(negedge core_clk);" % reset_cycles)
    lines.append("        core_rst_n = 1'b1;")
    lines.append("        cfg_rst_n = 1'b1;")
    lines.append("        $display(\"RELEASE %0.3f\", $realtime);")
    lines.append("        repeat (%d) @(negedge core_clk);" % settle_cycles)
    lines.append("        $display(\"CHECK %0.3f\", $realtime);")
    lines.append("        repeat (%d) begin" % check_cycles)
    lines.append("            @(negedge core_clk);")
    lines.append("            #(PERIOD / 4);")
    for direction, name, width in ports:
        if direction == "output" and is_control(name, width):
            lines.append("            if ((^%s) === 1'bx) $display(\"UNKNOWN %s %%b %%0.3f\", %s, $realtime);"
                         % (name, name, name))
    lines.append("        end")
    for direction, name, width in ports:
        if direction == "output" and is_control(name, width):
            lines.append("        $display(\"FINAL %s %%b\", %s);" % (name, name))
    lines.append("        $display(\"DONE %0.3f\", $realtime);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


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


def netlist_masters(path):
    masters = set()
    modules = set()
    instances = set()
    nets = set()
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                modules.add(found.group(1))
                continue
            found = re.match(r"\s*wire\s+(?:\[[^]]*\]\s*)?(\\?\S+?)\s*;", line)
            if found:
                nets.add(found.group(1))
                continue
            found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\?\S+)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "assign", "inout"):
                masters.add(found.group(1))
                instances.add(found.group(2))
    clashes = sorted(instances & nets)
    if clashes:
        fail("%d instances share their name with a net, which is not legal Verilog, first %s"
             % (len(clashes), clashes[0]))
    return masters - modules


def main():
    parser = argparse.ArgumentParser()
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--rtl", action="store_true")
    target.add_argument("--netlist")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reset-cycles", type=int, default=24)
    parser.add_argument("--settle-cycles", type=int, default=100)
    parser.add_argument("--check-cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, arguments.design)) as design_file:
        design = json.load(design_file)
    top = design["top"]
    top_file = [path for path in design["files"] if os.path.basename(path).startswith(top + ".")]
    if len(top_file) != 1:
        fail("cannot tell the top file from " + arguments.design)
    defines = ["-D%s=%s" % item for item in (design.get("defines") or {}).items()]
    ports = top_ports(os.path.join(ROOT, top_file[0]), top)
    names = [name for _, name, _ in ports]
    for name in CLOCKS + RESETS + IDLE_HIGH:
        if name not in names:
            fail("port %s not found on %s" % (name, top))
    controls = [name for direction, name, width in ports if direction == "output" and is_control(name, width)]

    build = os.path.join(arguments.build, "netlist" if arguments.netlist else "rtl")
    os.makedirs(build, exist_ok=True)
    macros = sorted(glob.glob(os.path.join(ROOT, "model", "macros", "*.v")))
    if not macros:
        fail("no memory models in model/macros")

    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            fail("no netlist " + netlist)
        masters = netlist_masters(netlist)
        flavours = {found.group(1) for found in map(re.compile(r"_ASAP7_75t_([A-Z]+)$").search, masters) if found}
        libraries, cells = write_cell_library(build, flavours or {"L"})
        check_cell_models(build, libraries, sorted(flavours or {"L"})[0])
        known = {cell + "_ASAP7_75t_" + flavour for cell in cells for flavour in flavours}
        known |= {os.path.splitext(os.path.basename(path))[0] for path in macros}
        missing = sorted(master for master in masters - known if not master.startswith("\\"))
        if missing:
            fail("no model for " + ", ".join(missing[:10]))
        sources = [netlist] + macros + libraries
    else:
        libraries, cells = write_cell_library(build, {"L"})
        check_cell_models(build, libraries, "L")
        for cell in RTL_CELLS:
            if cell.rsplit("_ASAP7", 1)[0] not in cells:
                fail("no kit model for " + cell)
        sources = [os.path.join(ROOT, path) for path in design["files"]] + macros + libraries

    bench = os.path.join(build, "four_state_tb.v")
    write_testbench(bench, top, ports, arguments.reset_cycles, arguments.settle_cycles, arguments.check_cycles)

    image = os.path.join(build, "four_state.vvp")
    compile_time = run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", image] + defines + [bench] + sources,
                       os.path.join(build, "compile.log"), arguments.timeout)
    simulation_log = os.path.join(build, "simulation.log")
    simulation_time = run(["vvp", "-n", image], simulation_log, arguments.timeout)

    markers = {}
    final = {}
    unknown = {}
    with open(simulation_log) as log:
        for line in log:
            fields = line.split()
            if fields and fields[0] in ("ASSERT", "RELEASE", "CHECK", "DONE"):
                markers[fields[0]] = float(fields[1])
            elif fields and fields[0] == "FINAL":
                final[fields[1]] = fields[2]
            elif fields and fields[0] == "UNKNOWN":
                unknown.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
    for marker in ("ASSERT", "RELEASE", "CHECK", "DONE"):
        if marker not in markers:
            fail("simulation did not reach %s, see %s" % (marker, simulation_log))

    target = arguments.netlist or "rtl"
    print("target %s" % target)
    print("reset asserted at %.3f ns, released at %.3f ns, checked from %.3f ns to %.3f ns"
          % tuple(markers[key] for key in ("ASSERT", "RELEASE", "CHECK", "DONE")))
    print("control outputs at the end: %s" % " ".join("%s=%s" % (name, final.get(name, "?")) for name in controls))
    print("compile %.1f s, simulation %.1f s" % (compile_time, simulation_time))
    for name in controls:
        if name in unknown:
            samples = unknown[name]
            print("FAIL %s unknown in %d of %d cycles, first %s at %.3f ns, last at %.3f ns"
                  % (name, len(samples), arguments.check_cycles, samples[0][1], samples[0][0], samples[-1][0]))
    if unknown:
        fail("%d of %d control outputs unknown after reset" % (len(unknown), len(controls)))
    print("PASS every control output known in all %d cycles" % arguments.check_cycles)


if __name__ == "__main__":
    main()
