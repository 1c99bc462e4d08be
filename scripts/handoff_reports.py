#!/usr/bin/env python3
"""Copies the timing and IR reports of a sign-off run, after checking that the run judged the layout handed off.

Usage: handoff_reports.py RUN OUT --modes M.. --corners C.. --rails R.. --layout FILE..
"""
import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("run", type=Path, help="the sign-off run's output folder")
parser.add_argument("out", type=Path)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--rails", nargs="+", required=True)
parser.add_argument("--layout", nargs="+", required=True, help="files that the run must have read, as its "
                    "configuration names them")
args = parser.parse_args()

# LAYOUT JUDGED
summary = args.run / "report.json"
if not summary.is_file():
    fail(f"{args.run} holds no report.json")
report = json.loads(summary.read_text())
for path in args.layout:
    judged = report.get("inputs", {}).get(path)
    if judged is None:
        fail(f"the run in {args.run} did not read {path}")
    if judged != digest(path):
        fail(f"the run in {args.run} judged another {path} than the one handed off")

# REPORTS
files = [summary]
for mode in args.modes:
    for corner in args.corners:
        folder = args.run / "timing" / mode / corner
        for name in ("setup.rpt", "hold.rpt"):
            if not (folder / name).is_file():
                fail(f"{folder} holds no {name}")
        files += sorted(folder.glob("*.rpt"))
for rail in args.rails:
    for name in (f"{rail}.log", f"{rail}.voltage.csv"):
        if not (args.run / "ir" / name).is_file():
            fail(f"{args.run / 'ir'} holds no {name}")
        files.append(args.run / "ir" / name)

for path in files:
    target = args.out / path.relative_to(args.run)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(path, target)
print(f"PASS {len(files)} reports of {args.run}, verdict {report.get('verdict')}")
