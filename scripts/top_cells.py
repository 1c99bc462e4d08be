#!/usr/bin/env python3
import collections
import os
import re
import statistics

from layout_read import cell_lefs, read_def, read_lef, stop

TOP_DEF = os.environ.get("TOP_DEF", "build/sas_link/final.def")
PLACED_DEF = os.environ.get("PLACED_DEF", "build/sas_link/placed.def")
LANE_LEF = os.environ.get("LANE_LEF", "build/sas_lane/views/sas_lane.lef")
BIN = float(os.environ.get("BIN", "20"))                 # width of a density bin along the strip, um
WINDOWS = os.environ.get("WINDOWS", "99-115 210-226")   # x ranges in the strip whose free area is listed, um
KINDS = 6                                                # counted events of each lane

lef = read_lef(cell_lefs() + [LANE_LEF])
top = read_def(TOP_DEF, nets=True)
units = top["units"]
site = next(macro["size"] for macro in lef.values() if macro.get("site"))
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")


# FUNCTION OF A NAMED INSTANCE
def function(name):
    match = re.match(r"u_port_map\.(g_eg_channel|g_in_channel|g_in_slot|g_lane)\[(\d+)\]", name)
    if match:
        kind, index = match.group(1), int(match.group(2))
        return {"g_eg_channel": f"port map egress channel {index}",
                "g_in_channel": f"port map ingress channel {index}",
                "g_in_slot": f"port map ingress buffers lane {index // 2}",
                "g_lane": f"port map egress arbiter lane {index}"}[kind]
    match = re.match(r"u_port_map\.(u_credit|u_table|u_steer|g_group)", name)
    if match:
        return {"u_credit": "port map credits", "u_table": "port map table", "u_steer": "port map steering",
                "g_group": "port map wide ports"}[match.group(1)]
    match = re.match(r"u_lane_counters\.(g_count|event_pulse)\[(\d+)\]", name)
    if match:
        return f"lane counters lane {int(match.group(2)) // KINDS}"
    for prefix, label in (("u_ahb_regs.", "AHB registers"), ("u_cfg_cross.", "configuration crossing"),
                          ("u_stat_cross.", "status crossing"), ("u_core_reset", "resets"),
                          ("u_fab_reset", "resets")):
        if name.startswith(prefix):
            return label
    return None


# INSTANCES
cells = {}
for component in top["components"]:
    master = component["master"]
    if master.startswith(PHYSICAL) or master == "sas_lane":
        continue
    width, height = lef[master]["size"]
    name = component["name"]
    if re.match(r"clkbuf_|clock_\w+_buffer$|clock_root_buffer$", name):
        label = "clock tree"
    elif re.match(r"(input|output)\d+$|scan_(in|out)_buffer_\d+$", name):
        label = "port buffers"
    else:
        label = function(name)
    cells[name] = {"master": master, "label": label, "area": width * height,
                   "x": component["x"] / units + width / 2, "y": component["y"] / units + height / 2,
                   "register": bool(SEQUENTIAL.match(master)) and label is not None}
    if cells[name]["register"] is False and SEQUENTIAL.match(master) and not master.startswith("ICG"):
        stop(f"register {name} belongs to no known module")

# NETS: DRIVER AND LOADS
lanes = {component["name"]: component for component in top["components"] if component["master"] == "sas_lane"}
driver = {}
loads = collections.defaultdict(list)
clock_input = {}
for net_name, net in top["nets"].items():
    for instance, pin in net["connections"]:
        if instance == "PIN":
            continue
        if instance in lanes:
            continue
        if instance not in cells:
            continue
        if pin in lef[cells[instance]["master"]]["outputs"]:
            driver[net_name] = instance
        else:
            loads[instance].append(net_name)
            if pin in ("CLK", "A"):
                clock_input.setdefault(instance, {})[pin] = net_name

# Each cell without a name of its own takes the function of the nearest register, lane pin or output port that it
# feeds, by a search backwards from all of them at once.
queue = collections.deque()
for net_name, net in top["nets"].items():
    for instance, pin in net["connections"]:
        if instance == "PIN" and pin.startswith(("sd_", "tp_", "ahb_", "scan_")):
            label = {"sd": "to SerDes ports", "tp": "to transport ports", "ah": "to AHB ports",
                     "sc": "to scan ports"}[pin[:2]]
            queue.append((net_name, label))
        elif instance in lanes:
            lane = re.search(r"\[(\d+)\]", instance).group(1)
            queue.append((net_name, f"to lane {lane} pins"))
        elif instance in cells and cells[instance]["register"] and pin not in ("CLK",):
            queue.append((net_name, cells[instance]["label"]))
# The search passes through port buffers, which keep their own label, and stops at registers and the clock tree.
searched = set()
while queue:
    net_name, label = queue.popleft()
    instance = driver.get(net_name)
    if instance is None or instance in searched:
        continue
    searched.add(instance)
    cell = cells[instance]
    if cell["label"] is None:
        cell["label"] = label
    elif cell["label"] != "port buffers":
        continue
    for input_net in loads[instance]:
        queue.append((input_net, label))
unplaced = [name for name, cell in cells.items() if cell["label"] is None]
for name in unplaced:
    cells[name]["label"] = "feeds only clock pins or nothing"

# FUNCTIONS ALONG THE STRIP
die = [value / units for value in top["die"]]
front = [lane for lane in lanes.values() if lane["y"] == max(lane["y"] for lane in lanes.values())]
if "sas_lane" not in lef:
    stop(f"no sas_lane macro in {LANE_LEF}")
strip_y = max(lane["y"] for lane in front) / units + lef["sas_lane"]["size"][1]
east_x = max(lane["x"] for lane in lanes.values()) / units + lef["sas_lane"]["size"][0]


def region(cell):
    if cell["y"] >= strip_y:
        return "strip"
    if cell["x"] >= east_x:
        return "east channel"
    return "elsewhere"


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


groups = collections.defaultdict(list)
for cell in cells.values():
    groups[cell["label"]].append(cell)
print("function\tcells\tregisters\tarea um2\tx p10\tx median\tx p90\ty median\tstrip\teast channel\telsewhere")
for label, members in sorted(groups.items(), key=lambda item: -len(item[1])):
    xs = [cell["x"] for cell in members]
    places = collections.Counter(region(cell) for cell in members)
    print("\t".join(str(value) for value in (
        label, len(members), sum(cell["register"] for cell in members), f"{sum(cell['area'] for cell in members):.1f}",
        f"{percentile(xs, 0.1):.1f}", f"{statistics.median(xs):.1f}", f"{percentile(xs, 0.9):.1f}",
        f"{statistics.median(cell['y'] for cell in members):.1f}",
        places["strip"], places["east channel"], places["elsewhere"])))

# KINDS OF CELL BY REGION
print()
print("cell kind\tstrip\teast channel\telsewhere")
kinds = collections.defaultdict(collections.Counter)
for name, cell in cells.items():
    kind = re.match(r"[a-z_]+", name)
    kind = kind.group(0).rstrip("_") if kind and not name.startswith("_") else "synthesized"
    if name.startswith("u_"):
        kind = "synthesized"
    kinds[kind][region(cell)] += 1
for kind, places in sorted(kinds.items(), key=lambda item: -sum(item[1].values())):
    print(f"{kind}\t{places['strip']}\t{places['east channel']}\t{places['elsewhere']}")

# CLOCK COLUMN OF EACH REGISTER
# The trunk puts each sink of the clock port on the column whose centre lies nearest, at the placement that the tree
# is built on. Registers and clock gates are followed up the tree to their column buffer and held to where they sit now
# and where they sat at that placement.
column_centres = sorted(lane["x"] / units + lef["sas_lane"]["size"][0] / 2 for lane in lanes.values()
                        if lane["y"] == max(other["y"] for other in lanes.values()))


def nearest(x):
    return min(range(len(column_centres)), key=lambda index: abs(x - column_centres[index]))


def clock_column(instance):
    for _ in range(40):
        pins = clock_input.get(instance, {})
        net_name = pins.get("CLK") or pins.get("A")
        upstream = driver.get(net_name)
        if upstream is None:
            return None
        match = re.match(r"clock_column_(\d+)_buffer$", upstream)
        if match:
            return int(match.group(1))
        instance = upstream
    return None


placed = {component["name"]: component for component in read_def(PLACED_DEF)["components"]}
sink_columns = collections.Counter()
elsewhere = collections.Counter()
moves = collections.defaultdict(list)
for name, cell in cells.items():
    if not cell["register"] or not name.startswith("u_"):
        continue
    column = clock_column(name)
    if column is None:
        sink_columns[("other", None)] += 1
        continue
    kind = "clock gates" if cell["master"].startswith("ICG") else "registers"
    sink_columns[(kind, column)] += 1
    if name in placed:
        moves[kind].append(abs(cell["x"] - placed[name]["x"] / units - lef[cell["master"]]["size"][0] / 2)
                     + abs(cell["y"] - placed[name]["y"] / units - lef[cell["master"]]["size"][1] / 2))
    if nearest(cell["x"]) != column:
        elsewhere[(kind, "now")] += 1
        if name in placed and nearest(placed[name]["x"] / units + lef[cell["master"]]["size"][0] / 2) == column:
            elsewhere[(kind, "moved")] += 1
print()
for kind in ("registers", "clock gates"):
    total = sum(count for (other, _), count in sink_columns.items() if other == kind)
    print(f"top {kind} on columns 0 to {len(column_centres) - 1}: "
          + ", ".join(str(sink_columns[(kind, column)]) for column in range(len(column_centres)))
          + f"; {elsewhere[(kind, 'now')]} of {total} now nearer another column's centre, "
          f"{elsewhere[(kind, 'moved')]} of them nearest their own at placement")
print(f"top registers and clock gates on no column (fab_clk): {sink_columns[('other', None)]}")
for kind, distances in sorted(moves.items()):
    print(f"top {kind} moved since placement: median {statistics.median(distances):.1f} um, "
          f"largest {max(distances):.1f} um")

# CLOCK TRUNK
print()
for name in sorted(cells):
    if re.match(r"clock_\w+_buffer$|clock_root_buffer$", name):
        print(f"trunk {name} at x {cells[name]['x']:.1f}, y {cells[name]['y']:.1f}")
print(f"strip from y {strip_y:.2f} to {die[3]:.2f}, east channel from x {east_x:.2f}")

# DENSITY ALONG THE STRIP
# Row area in each bin against the area of the cells placed there. Taps count as used, filler and decap as free.
row_area = collections.Counter()
used_area = collections.Counter()
bins = int(die[2] // BIN) + 1
for row in top["rows"]:
    y = row["y"] / units
    if y < strip_y:
        continue
    start = row["x"] / units
    end = start + row["sites"] * row["step"] / units
    for index in range(int(start // BIN), int(end // BIN) + 1):
        low = max(start, index * BIN)
        high = min(end, (index + 1) * BIN)
        if high > low:
            row_area[index] += (high - low) * site[1]
windows = [tuple(float(value) for value in window.split("-")) for window in WINDOWS.split()]
window_rows = collections.Counter()
window_used = collections.Counter()
for row in top["rows"]:
    y = row["y"] / units
    if y < strip_y:
        continue
    start = row["x"] / units
    end = start + row["sites"] * row["step"] / units
    for window in windows:
        low = max(start, window[0])
        high = min(end, window[1])
        if high > low:
            window_rows[window] += (high - low) * site[1]
for component in top["components"]:
    master = component["master"]
    if master.startswith(("FILLER", "DECAP")) or master == "sas_lane":
        continue
    x = component["x"] / units
    y = component["y"] / units
    if y < strip_y:
        continue
    width, height = lef[master]["size"]
    for index in range(int(x // BIN), int((x + width) // BIN) + 1):
        low = max(x, index * BIN)
        high = min(x + width, (index + 1) * BIN)
        if high > low:
            used_area[index] += (high - low) * height
    for window in windows:
        low = max(x, window[0])
        high = min(x + width, window[1])
        if high > low:
            window_used[window] += (high - low) * height
print()
print("strip x from\tto\trow area um2\tused um2\tfree um2\tdensity")
for index in range(bins):
    if not row_area[index]:
        continue
    free = row_area[index] - used_area[index]
    print(f"{index * BIN:.0f}\t{(index + 1) * BIN:.0f}\t{row_area[index]:.1f}\t{used_area[index]:.1f}\t{free:.1f}\t"
          f"{used_area[index] / row_area[index]:.1%}")
for window in windows:
    if not window_rows[window]:
        stop(f"no rows in the strip between x {window[0]} and {window[1]}")
    free = window_rows[window] - window_used[window]
    print(f"window {window[0]:.0f}-{window[1]:.0f}\trow area {window_rows[window]:.1f}\tused "
          f"{window_used[window]:.1f}\tfree {free:.1f}\tdensity {window_used[window] / window_rows[window]:.1%}")
