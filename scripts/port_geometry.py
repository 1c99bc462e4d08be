#!/usr/bin/env python3
import csv
import os
import statistics

from layout_read import cell_lefs, need, plain, read_def, read_lef, stop

PORT_PATHS = need(os.environ.get("PORT_PATHS", "build/ports/slow/port_paths.tsv"))
TOP_DEF = os.environ.get("TOP_DEF", "build/sas_link/final.def")
LANE_DEF = os.environ.get("LANE_DEF", "build/sas_lane/final.def")
PIN_ORDER = need(os.environ.get("PIN_ORDER", "constraints/sas_link.pins.csv"))
BUDGETS = {"serdes": 250, "egress": 285, "ingress": 285}
RAISED = {"egress": 370, "ingress": 370}                   # transport budgets after the ECO, ps

# LAYOUTS
sizes = {name: macro["size"] for name, macro in read_lef(cell_lefs()).items()}
top = read_def(TOP_DEF, nets=True)
lane = read_def(LANE_DEF, nets=True)
units = top["units"]


def centres(layout):
    placed = {}
    for component in layout["components"]:
        width, height = sizes.get(component["master"], (0.0, 0.0))
        placed[component["name"]] = (component["x"] / units + width / 2, component["y"] / units + height / 2)
    return placed


top_cells = centres(top)
lane_cells = centres(lane)
lane_origins = {component["name"]: (component["x"] / units, component["y"] / units)
                for component in top["components"] if component["master"] == "sas_lane"}


def locate(instance):
    if "/" in instance:
        lane_name, inner = instance.split("/", 1)
        if lane_name not in lane_origins or inner not in lane_cells:
            stop(f"no placement for {instance}")
        x, y = lane_cells[inner]
        return lane_origins[lane_name][0] + x, lane_origins[lane_name][1] + y
    if instance not in top_cells:
        stop(f"no placement for {instance}")
    return top_cells[instance]


def wire(net):
    if "/" in net:
        inner = net.split("/", 1)[1]
        if inner not in lane["nets"]:
            stop(f"no routed net {net} in {LANE_DEF}")
        return lane["nets"][inner]["length"] / units
    if net not in top["nets"]:
        stop(f"no routed net {net} in {TOP_DEF}")
    return top["nets"][net]["length"] / units


# PORT GROUPS
groups = {}
with open(PIN_ORDER) as file:
    for row in csv.DictReader(line for line in file if not line.startswith("#")):
        groups[row["port"]] = row["group"]

# PATHS
results = {}
with open(PORT_PATHS) as file:
    for row in csv.DictReader(file, delimiter="\t"):
        port = row["port"]
        if port not in groups:
            stop(f"{port} is in no group of {PIN_ORDER}")
        if port not in top["pins"]:
            stop(f"no pin {port} in {TOP_DEF}")
        pin_x, pin_y = (value / units for value in top["pins"][port])
        register_x, register_y = locate(plain(row["register"]))
        nets = [plain(net) for net in row["nets"].split(",") if net]
        results.setdefault((groups[port], row["direction"]), []).append({
            "slack": float(row["slack_ps"]), "delay": float(row["delay_ps"]), "clock": float(row["clock_ps"]),
            "distance": abs(pin_x - register_x) + abs(pin_y - register_y), "wire": sum(wire(net) for net in nets),
            "pin_x": pin_x, "register": (register_x, register_y), "port": port,
        })
if not results:
    stop(f"no paths in {PORT_PATHS}")

# Ports whose slack the raised budget would take below zero, all else unchanged
def raised_short(group, budget, slacks):
    raised = next((value for prefix, value in RAISED.items() if group.startswith(prefix)), None)
    if raised is None:
        return "-"
    return str(sum(slack < raised - budget for slack in slacks))


# TABLE
header = ("group", "way", "ports", "budget", "pin x", "slack worst", "slack median", "delay worst", "delay median",
          "distance median", "distance max", "wire median", "wire max", "register x median", "clock median",
          "short at raised budget")
print("\t".join(header))
order = list(dict.fromkeys(groups.values()))
for group in order:
    for direction in ("input", "output"):
        paths = results.get((group, direction))
        if not paths:
            continue
        budget = next((value for prefix, value in BUDGETS.items() if group.startswith(prefix)), None)
        if budget is None:
            stop(f"no budget for group {group}")
        slacks = [path["slack"] for path in paths]
        delays = [path["delay"] for path in paths]
        distances = [path["distance"] for path in paths]
        wires = [path["wire"] for path in paths]
        pins = [path["pin_x"] for path in paths]
        print("\t".join(str(value) for value in (
            group, "in" if direction == "input" else "out", len(paths), budget,
            f"{min(pins):.1f}-{max(pins):.1f}",
            f"{min(slacks):+.1f}", f"{statistics.median(slacks):+.1f}",
            f"{max(delays):.1f}", f"{statistics.median(delays):.1f}",
            f"{statistics.median(distances):.1f}", f"{max(distances):.1f}",
            f"{statistics.median(wires):.1f}", f"{max(wires):.1f}",
            f"{statistics.median(path['register'][0] for path in paths):.1f}",
            f"{statistics.median(path['clock'] for path in paths):.1f}",
            raised_short(group, budget, slacks))))
