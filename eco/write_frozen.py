#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO revision's sign-off from the base's and the ECO's routed DEFs.

Usage: write_frozen.py BASE_DEF ECO_DEF LOGIC_ENDS OUT_TOML

The table starts from the base DEF. Its exceptions are the cells that the ECO moved or removed (fill, decap and tap
cells are not judged), the pins that it moved, the pins whose west neighbour along the edge changed with them, and the
registers whose next-state logic the ECO rewrote with the same function, which LOGIC_ENDS lists by instance (written
by eco/logic.tcl) and the table names as sign-off does, without the register's cell suffix ($_DFF_P_ and the like).
"""

import re
import sys

SKIPPED = ("FILLER", "DECAP", "TAPCELL")
KEEP = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
REASON = (
    "the late change moves the pins of transport channels 2 and 3 west, so their west neighbours along the edge "
    "change, and the ECO places the port buffers under the moved pins and legalizes the cells that it sizes; "
    "it rewrites the logic after the late transport inputs so that each input comes last, with the same next state "
    "of every register, which changes the logic before the registers listed and behind the clock gates whose enables "
    "it rewrites, and the equivalence proof of the ECO netlist against the RTL checks those functions"
)


def components(path):
    cells = {}
    inside = False
    place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                name, master = words[1].replace("\\", ""), words[2]
                if master.startswith(SKIPPED):
                    continue
                match = place.search(line)
                if not match:
                    sys.exit(f"{path}: component {name} has no place")
                cells[name] = (master, match.groups())
    if not cells:
        sys.exit(f"{path}: no COMPONENTS")
    return cells


def pins(path):
    found = {}
    inside = False
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        if not match:
            sys.exit(f"{path}: pin {words[1]} has no place")
        found[words[1].replace("\\", "")] = (int(match.group(1)), int(match.group(2)))
    if not found:
        sys.exit(f"{path}: no PINS")
    return found


def west_neighbours(places):
    order = sorted(places, key=lambda name: (places[name][0], name))
    return {name: (order[index - 1] if index else None) for index, name in enumerate(order)}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base_def, eco_def, logic_ends, out = sys.argv[1:]
    base, eco = components(base_def), components(eco_def)
    moved = sorted(name for name in base if name in eco and base[name][1] != eco[name][1])
    removed = sorted(name for name in base if name not in eco)
    base_pins, eco_pins = pins(base_def), pins(eco_def)
    if set(base_pins) != set(eco_pins):
        sys.exit("the ECO's ports differ from the base's")
    moved_pins = sorted(name for name in base_pins if base_pins[name] != eco_pins[name])
    before, after = west_neighbours(base_pins), west_neighbours(eco_pins)
    reordered = sorted(name for name in base_pins if name not in moved_pins and before[name] != after[name])
    registers = set()
    with open(logic_ends) as file:
        for line in file:
            name = line.strip().replace("\\", "")
            if not name or name.startswith("#"):
                continue
            if name not in eco:
                sys.exit(f"{logic_ends}: {name} is no cell of the ECO layout")
            registers.add(name.split("$")[0])
    if not registers:
        sys.exit(f"{logic_ends}: no register")
    rewritten = sorted(registers)
    names = moved_pins + reordered + moved + removed + rewritten

    with open(out, "w") as file:
        file.write("# Written by eco/write_frozen.py from the base's and the ECO revision's routed DEFs; edit the script, not this file.\n")
        file.write(f"# {len(moved_pins)} moved pins, {len(reordered)} pins with a new west neighbour, {len(moved)} moved cells, "
                   f"{len(removed)} removed cells, {len(rewritten)} registers with rewritten logic.\n\n")
        file.write("[frozen]\n")
        file.write(f'start = "{base_def}"\n')
        file.write("keep = [" + ", ".join(f'"{kind}"' for kind in KEEP) + "]\n")
        file.write("except = [" + ", ".join(f'"{name}"' for name in names) + "]\n")
        file.write(f'reason = "{REASON}"\n')
    print(f"{out}: {len(moved_pins)} moved pins, {len(reordered)} reordered pins, {len(moved)} moved and {len(removed)} removed "
          f"cells, {len(rewritten)} registers with rewritten logic")


if __name__ == "__main__":
    main()
