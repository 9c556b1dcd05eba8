#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser(
    description="Times the top with its partition copies flat, in every mode at the slow and fast corners.")
parser.add_argument("--top", default="build/signoff/numfor_demod",
                    help="the top's sign-off folder, with layout/final.v and parasitics/CORNER.spef")
parser.add_argument("--partition", default="build/signoff/carrier_demod",
                    help="the partition's sign-off folder")
parser.add_argument("--flow", action="store_true",
                    help="time the flow's 6_final.v and 6_final.spef of both levels instead, at nominal RC")
parser.add_argument("--cell-libs", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib"),
                    help="folder of the cells' Liberty, sg13g2_stdcell_CORNER.lib (default: the flow platform's, "
                    "which sign-off reads)")
parser.add_argument("--sdc-dir", default="constraints/numfor_demod", help="folder with MODE.sdc")
parser.add_argument("--out", default="build/flat", help="logs and reports")
parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each session")
options = parser.parse_args()


def sources(corner):
    if options.flow:
        top = ROOT / "build/numfor_demod"
        partition = ROOT / "build/carrier_demod"
        return {"TOP_NETLIST": top / "6_final.v", "TOP_SPEF": top / "6_final.spef",
                "PARTITION_NETLIST": partition / "6_final.v", "PARTITION_SPEF": partition / "6_final.spef"}
    top = ROOT / options.top
    partition = ROOT / options.partition
    return {"TOP_NETLIST": top / "layout/final.v", "TOP_SPEF": top / f"parasitics/{CORNERS[corner]}.spef",
            "PARTITION_NETLIST": partition / "layout/final.v",
            "PARTITION_SPEF": partition / f"parasitics/{CORNERS[corner]}.spef"}


def run(mode, corner):
    out = ROOT / options.out
    environment = dict(os.environ, MODE=mode, CORNER=corner, REPORTS=str(out), CELL_LIB_DIR=str(ROOT / options.cell_libs),
                       SDC=str(ROOT / options.sdc_dir / f"{mode}.sdc"))
    environment.update({name: str(path) for name, path in sources(corner).items()})
    log = out / f"{mode}_{corner}.log"
    command = ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timed out"
    text = log.read_text(errors="replace")
    result = re.findall(r"^result (\S+) (\S+) (.*)$", text, re.M)
    failures = re.findall(r"^FAIL: (.*)$", text, re.M)
    copies = re.findall(rf"^flat {mode} {corner}: \d+ instances, partitions (.*)$", text, re.M)
    crossings = {}
    for copy, check, slack, startpoint, endpoint in re.findall(
            rf"^crossing {mode} {corner} (\S+) (setup|hold) (\S+) (\S+) (\S+)$", text, re.M):
        crossings[copy, check] = (slack, startpoint, endpoint)
    return {"mode": mode, "corner": corner, "status": status, "seconds": time.monotonic() - start,
            "result": result[-1] if result else None, "failures": failures, "log": log,
            "copies": copies[-1].split() if copies else [], "crossings": crossings}


def problems(session, fields):
    found = []
    status = session["status"]
    if status == "timed out":
        found.append(f"timed out after {options.timeout:.0f} s")
    elif status < 0:
        found.append(f"sta ended by signal {-status}")
    elif status != 0 and not session["failures"]:
        found.append(f"sta exit status {status}")
    if found or session["failures"]:
        return session["failures"] + [f"flat {session['mode']} {session['corner']}: {text}" for text in found]
    if not fields:
        found.append("no result line")
    elif fields.get("verdict") != "PASS":
        found.append(f"verdict {fields.get('verdict')}")
    if not session["copies"]:
        found.append("no partition copies named")
    for copy in session["copies"]:
        for check in ("setup", "hold"):
            if session["crossings"].get((copy, check), ("none",))[0] == "none":
                found.append(f"no {check} path through the ports of {copy}")
    return [f"flat {session['mode']} {session['corner']}: {text}" for text in found]


(ROOT / options.out).mkdir(parents=True, exist_ok=True)
runs = [(mode, corner) for mode in MODES for corner in CORNERS]
with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
    done = list(pool.map(lambda pair: run(*pair), runs))

lines = [f"{'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'cross setup':>12} {'cross hold':>11} "
         f"{'unconstrained':>13} {'time':>6}  status"]
paths = [f"{'mode':6} {'corner':6} {'copy':10} {'check':5} {'slack':>9}  path"]
failed = 0
for session in done:
    fields = {}
    if session["result"] and session["result"][:2] == (session["mode"], session["corner"]):
        words = session["result"][2].split()
        fields = dict(zip(words[0:-1:2], words[1:-1:2]))
        fields["verdict"] = words[-1]
    faults = problems(session, fields)
    failed += bool(faults)
    lines.append(f"{session['mode']:6} {session['corner']:6} {fields.get('setup', '-'):>9} {fields.get('hold', '-'):>9} "
                 f"{fields.get('crossing_setup', '-'):>12} {fields.get('crossing_hold', '-'):>11} "
                 f"{fields.get('unconstrained', '-'):>13} {session['seconds']:5.0f}s  {'FAIL' if faults else 'PASS'}")
    lines.extend(f"FAIL: {fault}, see {session['log']}" for fault in faults)
    for (copy, check), (slack, startpoint, endpoint) in sorted(session["crossings"].items()):
        paths.append(f"{session['mode']:6} {session['corner']:6} {copy:10} {check:5} {slack:>9}  {startpoint} to {endpoint}")

lines.append("")
lines.extend(paths)
lines.append("")
lines.append("flat timing: " + ("PASS" if not failed else f"FAIL in {failed} of {len(runs)} sessions"))
text = "\n".join(lines) + "\n"
(ROOT / options.out / "results.txt").write_text(text)
print(text, end="")
sys.exit(1 if failed else 0)
