#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))
import simulation

HERE = os.path.join(simulation.ROOT, "tests", "context")
BENCH = [os.path.join(HERE, "context_model_pkg.sv"), os.path.join(HERE, "context_ctrl_tb.sv")]
DESIGN = [os.path.join(simulation.ROOT, "rtl", "common", "clock_gate.sv"),
          os.path.join(simulation.ROOT, "rtl", "common", "sram_256x64.sv"),
          os.path.join(simulation.ROOT, "rtl", "carrier", "context_bank.sv")]

parser = argparse.ArgumentParser(
    description="Context controller bench: configuration commits swept across a prefetch, and streams of"
                " commits across the dwell switch.")
parser.add_argument("--controller", default=os.path.join(simulation.ROOT, "rtl", "carrier", "context_ctrl.sv"),
                    help="context controller source (default: the RTL)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=float, default=300.0, help="seconds")
options = parser.parse_args()

work = os.path.join(simulation.BUILD, "context")
file_list = os.path.join(work, "files.f")
log = os.path.join(work, "sim.log")
try:
    if not os.path.isfile(options.controller):
        raise simulation.SetupError(f"controller {options.controller} is missing")
    simulation.write_file_list(file_list, DESIGN + [os.path.abspath(options.controller)] + simulation.sram_models()
                               + BENCH, defines=["FUNCTIONAL"])
except simulation.SetupError as error:
    print(f"context bench: {error}")
    sys.exit(2)

print(f"context bench on {os.path.relpath(os.path.abspath(options.controller), simulation.ROOT)}, seed {options.seed},"
      f" log in {os.path.relpath(log, simulation.ROOT)}")
try:
    status, output = simulation.run(file_list, "context_ctrl_tb", log, seed=options.seed, timeout=options.timeout)
except OSError as error:
    print(f"context bench: FAIL, the simulator did not start: {error}")
    sys.exit(2)

lines = output.splitlines()
reported = [line for line in lines if "CONTEXT" in line or line.startswith("simulation:")]
for line in reported:
    print(line)
if not any("CONTEXT" in line for line in reported):
    print("\n".join(lines[-5:]))

passed = [line for line in lines if re.match(r"CONTEXT PASS \d+ trials", line)]
failed = any("CONTEXT FAIL" in line or "CONTEXT ERROR" in line for line in lines)
if status == 124:
    print(f"context bench: FAIL, time-out after {options.timeout:.0f} s")
    sys.exit(1)
if failed or status != 0:
    print(f"context bench: FAIL (exit status {status})")
    sys.exit(1)
if len(passed) != 1:
    print("context bench: FAIL, no result line from the bench")
    sys.exit(1)
print("context bench: PASS")
