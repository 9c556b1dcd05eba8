#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "mutants")
LMS = os.path.join(ROOT, "rtl", "carrier", "lms.sv")
SUM = ": cosine_product + sine_product;"

# survivor: bit 15 of the sum inverted; bad input: the sign bit inverted
CASES = [("bit 15", "23'sh008000", "SUCCESS"), ("bit 22", "23'sh400000", "FAIL")]


def prove(work, mask):
    text = open(LMS).read()
    if text.count(SUM) != 1:
        raise RuntimeError(f"the sum of the back-rotation is not found exactly once in {LMS}")
    mutant = os.path.join(work, "lms_mutant.sv")
    with open(mutant, "w") as file:
        file.write(text.replace(SUM, f": (cosine_product + sine_product) ^ {mask};").replace("module lms", "module lms_mutant", 1))
    script = os.path.join(work, "proof.ys")
    with open(script, "w") as file:
        file.write(f"read_slang {HERE}/gate_cell.sv {ROOT}/rtl/common/clock_gate.sv {LMS} {mutant} --top lms --top lms_mutant\n"
                   "proc\n"
                   "async2sync\n"
                   "miter -equiv -flatten -make_assert lms lms_mutant miter\n"
                   "hierarchy -top miter\n"
                   "opt\n"
                   "sat -tempinduct -prove-asserts -set-init-zero miter\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "proof.log"), script],
                            capture_output=True, text=True, timeout=600)
    log = open(os.path.join(work, "proof.log")).read()
    if re.search(r"Induction step proven: SUCCESS", log):
        return "SUCCESS"
    if re.search(r"model found for base case: FAIL", log):
        return "FAIL"
    raise RuntimeError(f"no verdict from the prover (exit status {result.returncode})\n{log[-2000:]}")


failures = 0
for name, mask, expected in CASES:
    with tempfile.TemporaryDirectory() as work:
        try:
            verdict = prove(work, mask)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            print(f"lms back-rotation, {name} inverted: ERROR {error}")
            sys.exit(2)
    outcome = "equal outputs" if verdict == "SUCCESS" else "outputs differ"
    print(f"lms back-rotation, {name} inverted: {outcome}")
    failures += verdict != expected

if failures:
    print("survivor proof: FAIL")
    sys.exit(1)
print("survivor proof: PASS")
