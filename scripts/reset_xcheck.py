#!/usr/bin/env python3
import argparse
import os
import re
import sys

import simulation

BENCH = os.path.join(simulation.ROOT, "tests", "xcheck", "reset_xcheck_tb.sv")

parser = argparse.ArgumentParser(
    description="Four-state simulation of numfor_demod from an unknown start: no control output may be "
                "unknown once the resets have acted.")
source = parser.add_mutually_exclusive_group()
source.add_argument("--netlist", nargs="+", metavar="FILE",
                    help="netlists of the top and the partition (default: the RTL)")
source.add_argument("-f", "--files", metavar="LIST", help="file list of the design, one source a line")
parser.add_argument("--ref-phase", type=float, default=31.0, help="first clk_ref rising edge, ns")
parser.add_argument("--timeout", type=float, default=900.0, help="seconds")
options = parser.parse_args()

name = "netlist" if options.netlist else "files" if options.files else "rtl"
work = os.path.join(simulation.BUILD, "xcheck", name)
file_list = os.path.join(work, "files.f")
log = os.path.join(work, "sim.log")
try:
    if options.netlist:
        design = simulation.netlist_files(options.netlist)
    elif options.files:
        design = simulation.read_file_list(options.files) + simulation.sram_models()
    else:
        design = simulation.rtl_files()
    simulation.write_file_list(file_list, design + [BENCH], defines=["FUNCTIONAL"])
except simulation.SetupError as error:
    print(f"reset check: {error}")
    sys.exit(2)

subject = {"netlist": "the netlist", "files": f"the sources in {options.files}", "rtl": "the RTL"}[name]
print(f"reset check on {subject}, log in {os.path.relpath(log, simulation.ROOT)}")
status, output = simulation.run(file_list, "reset_xcheck_tb", log, gates=bool(options.netlist),
                                timeout=options.timeout, plusargs=[f"+ref_phase_ns={options.ref_phase}"])

report = [line for line in output.splitlines()
          if re.match(r"(resets from|checked at|  \S|activity:|XCHECK|simulation:)", line)]
print("\n".join(report))
verdicts = [line for line in report if line.startswith("XCHECK")]
if status != 0 or not verdicts or verdicts[-1] != "XCHECK PASS":
    if not verdicts:
        print("\n".join(output.splitlines()[-20:]))
        print(f"reset check: the simulation gave no verdict (exit status {status})")
    elif status != 0:
        print("reset check: the simulation failed, see the log")
    sys.exit(1)
