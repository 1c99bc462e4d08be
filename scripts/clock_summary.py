#!/usr/bin/env python3
import collections
import csv
import os
import re
import statistics

from layout_read import cell_lefs, need, read_def, read_lef, stop

MARGINS = os.environ.get("MARGINS", "build/margins")
FLAT = os.environ.get("FLAT", "build/flat")
TOP_DEF = os.environ.get("TOP_DEF", "build/sas_link/final.def")
LANE_LEF = os.environ.get("LANE_LEF", "build/sas_lane/views/sas_lane.lef")
COLUMNS = int(os.environ.get("COLUMNS", "2"))           # lane columns from the west whose strip is searched for leaves


def table(path):
    with open(need(path)) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    return rows


def column(branch):
    match = re.search(r"clock_column_(\d+)_buffer", branch)
    if not match:
        stop(f"no column buffer on the clock path {branch}")
    return int(match.group(1))


def gate(branch):
    gates = re.findall(r"(\S+)\.u_icg", branch)
    return gates[-1] if gates else "none"


def unit(name):
    match = re.match(r"(g_lane\[\d+\])\.u_lane/(u_\w+)", name)
    if match:
        return f"{match.group(1)} {match.group(2)}"
    match = re.match(r"u_port_map\.(g_\w+\[\d+\])", name)
    if match:
        return f"port map {match.group(1)}"
    return name.split(".")[0]


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}"


# SKEW ACROSS A LANE'S EDGE
skew_rows = table(f"{MARGINS}/slow/skew_paths.tsv")
fast_skew = table(f"{MARGINS}/fast/skew_paths.tsv")
groups = collections.defaultdict(list)
for row in skew_rows:
    key = (row["way"], row["check"], unit(row["launch"]), column(row["launch_clock"]), unit(row["capture"]),
           column(row["capture_clock"]))
    groups[key].append(row)
print(f"skew over the floor: {len(skew_rows)} paths at SS, {len(fast_skew)} at FF")
print("way\tcheck\tlaunch\tcolumn\tcapture\tcolumn\tpaths\tskew\tlaunch ps\tcapture ps\tcrpr ps\tslack min")
for key, rows in sorted(groups.items(), key=lambda item: -max(abs(float(row["skew_ps"])) for row in item[1])):
    print("\t".join(str(value) for value in key) + "\t" + "\t".join((
        str(len(rows)), span([abs(float(row["skew_ps"])) for row in rows]),
        span([float(row["launch_ps"]) for row in rows]), span([float(row["capture_ps"]) for row in rows]),
        span([float(row["crpr_ps"]) for row in rows]), f"{min(float(row['slack_ps']) for row in rows):+.1f}")))

# WORST HOLD PATHS
print()
print("slack\tlaunch\tcapture\tlaunch ps\tcapture ps\tcrpr ps\tdata ps\tlaunch column, gate\tcapture column, gate")
for row in table(f"{MARGINS}/fast/hold_paths.tsv"):
    launch = "port" if row["launch_clock"] == "port" else \
        f"{column(row['launch_clock'])}, {gate(row['launch_clock'])}"
    print("\t".join((row["slack_ps"], row["launch"], row["capture"], row["launch_ps"], row["capture_ps"],
                     row["crpr_ps"], row["data_ps"], launch,
                     f"{column(row['capture_clock'])}, {gate(row['capture_clock'])}")))

# TRUNK
print()
trunk = {corner: {row["buffer"]: row for row in table(f"{MARGINS}/{corner}/trunk.tsv")} for corner in ("slow", "fast")}
for buffer in sorted(trunk["slow"]):
    slow = trunk["slow"][buffer]
    fast = trunk["fast"][buffer]
    print(f"trunk {buffer}\tSS {slow['early_ps']} / {slow['late_ps']}\tFF {fast['early_ps']} / {fast['late_ps']}")

# TOP'S REGISTERS BY COLUMN
registers = collections.Counter()
for row in table(f"{MARGINS}/slow/leaves.tsv"):
    registers[column(row["clock"])] += int(row["sinks"])
print("top's registers on each column: " + ", ".join(f"{key}: {value}" for key, value in sorted(registers.items())))

# SINKS OF THE FLAT RUNS
sinks = {}
for corner in ("slow", "fast"):
    sinks[corner] = {}
    for line in open(need(f"{FLAT}/{corner}/sinks.txt")):
        if line.startswith("#"):
            continue
        pin, early, late = line.split()
        sinks[corner][pin] = (float(early), float(late))
reference = None
for line in open(need(f"{FLAT}/slow/flat_timing.log")):
    match = re.match(r"port budgets of core_clk count from (\S+)", line)
    if match:
        reference = match.group(1)
if reference is None or reference not in sinks["slow"]:
    stop(f"no reference register of the port budgets in {FLAT}/slow/flat_timing.log")
print(f"\nport budget reference {reference}: SS {sinks['slow'][reference][0]:.1f} / {sinks['slow'][reference][1]:.1f}")
print("registers\tsinks\tSS early median\tSS late median\tFF early median\tFF late median")
for label, pattern in (("egress channel 2", r"u_port_map\.g_eg_channel\[2\]"),
                       ("egress channel 3", r"u_port_map\.g_eg_channel\[3\]"),
                       ("ingress channel 2", r"u_port_map\.g_in_channel\[2\]"),
                       ("ingress channel 3", r"u_port_map\.g_in_channel\[3\]"),
                       ("credits", r"u_port_map\.u_credit\."), ("all of the top", r"u_|g_group")):
    pins = [pin for pin in sinks["slow"] if re.match(pattern, pin)]
    if not pins:
        stop(f"no sink of {label}")
    values = [statistics.median(sinks[corner][pin][side] for pin in pins) for corner in ("slow", "fast")
              for side in (0, 1)]
    print(f"{label}\t{len(pins)}\t" + "\t".join(f"{value:.1f}" for value in values))

# LEAVES IN THE STRIP
lef = read_lef(cell_lefs() + [LANE_LEF])
if "sas_lane" not in lef:
    stop(f"no sas_lane macro in {LANE_LEF}")
top = read_def(TOP_DEF)
units = top["units"]
lanes = sorted((component for component in top["components"] if component["master"] == "sas_lane"),
               key=lambda component: (-component["y"], component["x"]))
lane_width, lane_height = lef["sas_lane"]["size"]
strip_y = lanes[0]["y"] / units + lane_height
west_edges = sorted({lane["x"] / units for lane in lanes})
if len(west_edges) <= COLUMNS:
    stop(f"only {len(west_edges)} lane columns")
east_limit = (west_edges[COLUMNS - 1] + lane_width + west_edges[COLUMNS]) / 2
places = {}
for component in top["components"]:
    width, height = lef.get(component["master"], {"size": (0.0, 0.0)})["size"]
    places[component["name"]] = (component["x"] / units + width / 2, component["y"] / units + height / 2)
leaves = {corner: {row["driver"]: row for row in table(f"{MARGINS}/{corner}/leaves.tsv")} for corner in
          ("slow", "fast")}
print(f"\nleaves in the strip (y from {strip_y:.1f}) west of x {east_limit:.1f}")
print("leaf\tcell\tx\ty\tcolumn\tsinks\tSS early\tSS late\tFF early\tFF late\tSS setup\tFF hold\tmodules")
found = 0
gated = 0
for driver, row in sorted(leaves["slow"].items(), key=lambda item: places.get(item[0], (0, 0))):
    if driver not in places:
        stop(f"no placement for {driver}")
    x, y = places[driver]
    if y < strip_y or x > east_limit:
        continue
    # A gated leaf serves the registers of its own enable, so a new flop takes an ungated one
    if gate(row["clock"]) != "none":
        gated += 1
        continue
    fast = leaves["fast"][driver]
    found += 1
    print("\t".join((driver, row["cell"].split("_")[0], f"{x:.1f}", f"{y:.1f}", str(column(row["clock"])), row["sinks"],
                     f"{row['early_min_ps']}-{row['early_max_ps']}", f"{row['late_min_ps']}-{row['late_max_ps']}",
                     f"{fast['early_min_ps']}-{fast['early_max_ps']}", f"{fast['late_min_ps']}-{fast['late_max_ps']}",
                     row["setup_ps"], fast["hold_ps"], row["modules"])))
if not found:
    stop("no ungated leaf in the strip over the western columns")
print(f"{found} ungated and {gated} gated leaves, of {len(leaves['slow'])} leaves with at most "
      f"{max(int(row['sinks']) for row in leaves['slow'].values())} registers")
