#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
masters = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s", text, re.M)
logic = [master for master in masters if not master.startswith(PHYSICAL)]
if not logic:
    print(f"FAIL no kit cells found in {arguments.netlist}")
    sys.exit(1)

slvt = sum(master.endswith("_SL") for master in logic)
share = 100.0 * slvt / len(logic)
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"{verdict} {slvt} of {len(logic)} cells are SLVT ({share:.1f}%, at most {arguments.limit:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
