#!/usr/bin/env python3
"""Prints the verdict of each sign-off report that make signoff wrote, with the checks that did not
pass, and fails unless every configuration is SIGNOFF PASS or SIGNOFF OPEN. It judges nothing
itself: the verdicts and statuses are the sign-off command's."""
import json
import os
import sys

ACCEPTED = {"PASS", "OPEN"}

if len(sys.argv) < 2:
    print("usage: signoff_verdicts.py REPORT.json ...")
    sys.exit(2)

failed = []
print(f"{'configuration':<20} {'verdict':<8} checks not passed")
for path in sys.argv[1:]:
    name = os.path.basename(os.path.dirname(path))
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{name:<20} {'none':<8} no readable report at {path}: {error}")
        failed.append(name)
        continue
    other = [f"{check} {result.get('status', '?')}" for check, result in checks.items()
             if result.get("status") not in ("pass", "n/a")]
    not_run = report.get("not_run") or []
    if not_run:
        other.append(f"not run: {', '.join(not_run)}")
    print(f"{name:<20} {verdict:<8} {'; '.join(other) if other else '-'}")
    if verdict not in ACCEPTED or not_run:
        failed.append(name)

if failed:
    print(f"signoff: not signed off or open: {', '.join(failed)}")
    sys.exit(1)
print("signoff: every configuration signed off or open")
