#!/usr/bin/env python3
import argparse
import json
import sys
from fractions import Fraction

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
COUNTED = ("cells_added", "cells_moved")
SHOWN = ("cells_removed", "cells_resized", "nets_rerouted")


class InputError(Exception):
    pass


def base_cells(path, blocks):
    """Counts of the DEF's components: own logic cells, ties, hardened blocks and physical-only cells."""
    counts = {"logic": 0, "ties": 0, "blocks": 0, "physical": 0}
    declared = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise InputError(f"{path}: unread component '{' '.join(statement[:4])}'")
                master = statement[2]
                if master in blocks:
                    counts["blocks"] += 1
                elif master.startswith(PHYSICAL):
                    counts["physical"] += 1
                elif master.startswith("TIE"):
                    counts["ties"] += 1
                else:
                    counts["logic"] += 1
                statement = []
        else:
            raise InputError(f"{path}: no complete COMPONENTS section")
    if statement:
        raise InputError(f"{path}: component without its end: {' '.join(statement[:4])}")
    total = sum(counts.values())
    if total != declared:
        raise InputError(f"{path}: {total} components read, {declared} declared")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report of the ECO layout")
    parser.add_argument("--base-def", required=True, help="routed base layout")
    parser.add_argument("--share", default="3", help="largest share of the base's own cells in percent")
    parser.add_argument("--blocks", nargs="+", default=["sas_lane"], help="masters of the hardened partitions")
    arguments = parser.parse_args()

    try:
        counts = base_cells(arguments.base_def, set(arguments.blocks))
        with open(arguments.report) as report_file:
            report = json.load(report_file)
        if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
            raise InputError(f"{arguments.report} has no figures")
    except (OSError, ValueError, IndexError, InputError) as error:
        print(f"FAIL cannot check: {error}")
        return 1

    own = counts["logic"] + counts["ties"]
    limit = int(own * Fraction(arguments.share) / 100)
    print(f"base {arguments.base_def}: {own} cells of its own ({counts['logic']} logic, {counts['ties']} ties); "
          f"{counts['blocks']} partitions and {counts['physical']} tap, filler and decap cells left out")
    print(f"limit: {arguments.share}% of {own} is {limit} cells added or moved")

    figures = report["figures"]
    shown = [f"{name} {figures[name]}" for name in COUNTED + SHOWN if name in figures]
    print(f"{arguments.report} ({report.get('name', 'unnamed')}, {report.get('verdict', 'no verdict')}): "
          + (", ".join(shown) or "no frozen figures"))
    missing = [name for name in COUNTED if not isinstance(figures.get(name), (int, float))
               or isinstance(figures.get(name), bool) or figures[name] < 0]
    if missing:
        print(f"FAIL no count {' or '.join(missing)} in {arguments.report}")
        return 1

    changed = sum(figures[name] for name in COUNTED)
    if changed > limit:
        print(f"FAIL {changed:g} cells added or moved, over {limit}")
        return 1
    print(f"PASS {changed:g} cells added or moved, at most {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
