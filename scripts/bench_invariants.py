import argparse
import concurrent.futures
import glob
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build", "invariants")
EXTRA = ["tb/kit_cells.sv", "tb/kersey_pbm_invariants.sv"]
PERIOD_NS = "1.06667"


def fail(message):
    print("INVARIANTS FAIL " + message)
    sys.stdout.flush()
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as output:
        output.write("# " + " ".join(map(shlex.quote, command)) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="the bench with the design's invariants bound in, every test")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each test")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds for the bench's build")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="compile COPY in place of the design file FILE")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every test")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    replaced = dict(item.split("=", 1) for item in arguments.replace)
    for path in replaced:
        if path not in design["files"]:
            fail(path + " is not a design file")
    sources = [os.path.abspath(replaced.get(path, os.path.join(ROOT, path))) for path in design["files"]]
    macros = sorted(glob.glob(os.path.join(ROOT, "model", "macros", "*.v")))
    if not macros:
        fail("no memory models in model/macros")
    sources = macros + sources + [os.path.join(ROOT, path) for path in bench["files"] + EXTRA]
    for path in sources:
        if not os.path.isfile(path):
            fail("no file " + path)

    os.makedirs(arguments.build, exist_ok=True)
    objects = os.path.join(arguments.build, "obj")
    image = os.path.join(objects, "bench")
    if os.path.exists(image):
        os.remove(image)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--binary", "--Mdir", objects,
               "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-j", str(arguments.jobs), "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "rtl")] + sources
    start = time.time()
    status = run(command, os.path.join(arguments.build, "build.log"), arguments.build_timeout)
    if status != 0 or not os.path.isfile(image):
        fail("the bench did not build, see " + os.path.join(arguments.build, "build.log"))
    print("built in %d s" % (time.time() - start))

    def test(index, plusargs):
        log = os.path.join(arguments.build, "test_%02d.log" % index)
        command = [image, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=" + PERIOD_NS] + arguments.plusarg
        began = time.time()
        status = run(command, log, arguments.timeout)
        with open(log) as output:
            text = output.read()
        failures = [line for line in text.splitlines() if "BENCH FAIL" in line]
        if status is None:
            verdict = "timed out"
        elif failures:
            verdict = failures[0].strip()
        elif status != 0:
            verdict = "exit %d" % status
        elif "BENCH PASS" not in text:
            verdict = "no BENCH PASS line"
        else:
            verdict = None
        return plusargs, verdict, time.time() - began, log

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: test(*item), enumerate(bench["plusargs"])))

    missed = 0
    for plusargs, verdict, seconds, log in results:
        if verdict is None:
            print("pass %-50s %5.0f s" % (plusargs, seconds))
        else:
            missed += 1
            print("FAIL %-50s %5.0f s  %s (%s)" % (plusargs, seconds, verdict, log))
    if missed:
        fail("%d of %d tests" % (missed, len(results)))
    print("INVARIANTS PASS %d tests with the invariants bound in" % len(results))


main()
