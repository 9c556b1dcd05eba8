#!/usr/bin/env python3
import argparse
import os
import re
import sys

import simulation

LIMIT = 22

parser = argparse.ArgumentParser(
    description="Cycles from the synchronized hop event to the last partition's hop_done, over a test case.")
parser.add_argument("-f", "--files", metavar="LIST", help="file list of the design (default: the RTL)")
parser.add_argument("--case", default="workload", help="test case in tests/cases")
parser.add_argument("--bench", default=os.path.join(simulation.ROOT, "tests", "top", "numfor_demod_tb.sv"),
                    help="top-level testbench (default: tests/top/numfor_demod_tb.sv)")
parser.add_argument("--timeout", type=float, default=1800.0, help="seconds")
options = parser.parse_args()
BENCH = [os.path.abspath(options.bench), os.path.join(simulation.ROOT, "tests", "latency", "hop_latency_tb.sv")]

work = os.path.join(simulation.BUILD, "latency")
file_list = os.path.join(work, "files.f")
log = os.path.join(work, "sim.log")
try:
    if not os.path.isdir(os.path.join(simulation.ROOT, "tests", "cases", options.case)):
        raise simulation.SetupError(f"no test case {options.case}")
    if not os.path.isfile(BENCH[0]):
        raise simulation.SetupError(f"no testbench {options.bench}")
    design = simulation.read_file_list(options.files) + simulation.sram_models() if options.files \
        else simulation.rtl_files()
    simulation.write_file_list(file_list, design + BENCH, defines=["FUNCTIONAL"])
except simulation.SetupError as error:
    print(f"hop latency: {error}")
    sys.exit(2)

print(f"hop latency over the case {options.case}, log in {os.path.relpath(log, simulation.ROOT)}")
status, output = simulation.run(file_list, "hop_latency_tb", log, timeout=options.timeout,
                                plusargs=["+test=workload", f"+case={options.case}"])

hops = []
problems = []
finished = False
for line in output.splitlines():
    match = re.match(r"LATENCY hop (\d+) event (\d+) done (\d+) (\d+) (\d+) (\d+) worst (\d+)$", line)
    if match:
        hops.append([int(value) for value in match.groups()])
    elif line.startswith("LATENCY end"):
        finished = True
    elif line.startswith("LATENCY"):
        problems.append(line[len("LATENCY "):])
bench_passed = "BENCH PASS" in output.splitlines()

print(f"{'hop':>4} {'event cycle':>12} {'carrier 0':>10} {'carrier 1':>10} {'carrier 2':>10} {'carrier 3':>10}"
      f" {'last':>6}")
for number, event, *done, worst in hops:
    flag = "  over the limit" if worst > LIMIT else ""
    print(f"{number:>4} {event:>12} " + " ".join(f"{value:>10}" for value in done) + f" {worst:>6}{flag}")
for problem in problems:
    print(problem)
for line in output.splitlines():
    if line.startswith("simulation:") or line.startswith("BENCH FAIL"):
        print(line)

worst = max((hop[-1] for hop in hops), default=None)
failures = []
if not finished:
    failures.append(f"the simulation did not finish (exit status {status})")
if not hops:
    failures.append("no hop was measured")
if problems:
    failures.append("hops without an answer or answers without a hop")
if worst is not None and worst > LIMIT:
    failures.append(f"{sum(hop[-1] > LIMIT for hop in hops)} hop(s) over {LIMIT} cycles")
if not bench_passed:
    failures.append("the testbench did not pass")
elif status != 0:
    failures.append(f"the simulation ended with exit status {status}")

if worst is not None:
    print(f"maximum {worst} cycles over {len(hops)} hops, limit {LIMIT}")
if failures:
    print("hop latency: FAIL, " + "; ".join(failures))
    sys.exit(1)
print("hop latency: PASS")
