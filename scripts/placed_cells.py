#!/usr/bin/env python3
import os
import re

from layout_read import netlist_instances, read_def, stop

LANES = 8

# Kinds in the order in which they are tried. Masters decide first, then the synthesized netlist, then the names that
# the flow gives to the cells it adds.
KINDS = [
    ("lane", "lane instances", lambda name, master: master == "sas_lane"),
    ("sram", "SRAM macros", lambda name, master: master.startswith("fakeregfile")),
    ("filler", "filler", lambda name, master: master.startswith("FILLER")),
    ("decap", "decap", lambda name, master: master.startswith("DECAP")),
    ("tap", "tap cells in the rows", lambda name, master: master.startswith("TAPCELL") and name.startswith("TAP_")),
    ("endcap", "tap cells at row ends", lambda name, master: master.startswith("TAPCELL") and name.startswith("PHY_")),
    ("logic", "logic from synthesis", None),
    ("tie", "tie cells added by layout", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("clock", "clock tree buffers", lambda name, master: re.match(r"clkbuf_|clock_\w+_buffer$|clock_root_buffer$|"
                                                                  r"sram_clock_buffer_", name)),
    ("port", "port buffers", lambda name, master: re.match(r"(input|output)\d+$|scan_(in|out)_buffer_\d+$", name)),
    ("hold", "hold repair buffers", lambda name, master: re.match(r"hold\d+$", name)),
    ("setup", "setup repair buffers", lambda name, master: re.match(r"(rebuffer|split)\d+$", name)),
    ("remap", "gates remapped by repair", lambda name, master: re.match(r"remap\d+$", name)),
    ("electrical", "slew, load and length repair buffers",
     lambda name, master: re.match(r"(load_slew|wire|max_length)\d+$", name)),
]
PHYSICAL = ("filler", "decap", "tap", "endcap")
DESIGN = ("logic", "tie", "clock", "port", "hold", "setup", "remap", "electrical")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")


def classify(layout, synthesized):
    counts = {key: 0 for key, _, _ in KINDS}
    registers = 0
    gates = 0
    unknown = []
    for component in layout["components"]:
        name = component["name"]
        master = component["master"]
        for key, _, rule in KINDS:
            if rule is None:
                if name in synthesized:
                    break
            elif rule(name, master):
                break
        else:
            unknown.append(f"{name} ({master})")
            continue
        counts[key] += 1
        if key == "logic" and SEQUENTIAL.match(master):
            if master.startswith("ICG"):
                gates += 1
            else:
                registers += 1
    if unknown:
        stop(f"{len(unknown)} components fit no kind, such as {unknown[0]}")
    return counts, registers, gates


# INPUTS
levels = {}
for level, default in (("lane", "sas_lane"), ("top", "sas_link")):
    def_path = os.environ.get(f"{level.upper()}_DEF", f"build/{default}/final.def")
    netlist_path = os.environ.get(f"{level.upper()}_NETLIST", f"build/{default}/synth/synth.v")
    synthesized = netlist_instances(netlist_path)
    layout = read_def(def_path)
    counts, registers, gates = classify(layout, synthesized)
    placed_names = {component["name"] for component in layout["components"]}
    levels[level] = {
        "def": def_path, "netlist": netlist_path, "counts": counts, "registers": registers, "gates": gates,
        "synthesized": len(synthesized),
        "synthesized_macros": sum(cell in ("sas_lane",) or cell.startswith("fakeregfile")
                                  for cell in synthesized.values()),
        "lost": len(set(synthesized) - placed_names),
        "components": len(layout["components"]),
    }
    print(f"{level}: {def_path} ({len(layout['components'])} components), {netlist_path} ({len(synthesized)} instances)")

# COUNTS
lane = levels["lane"]
top = levels["top"]
if top["counts"]["lane"] != LANES:
    stop(f"the top places {top['counts']['lane']} lanes, not {LANES}")
rows = []
for key, label, _ in KINDS:
    block = LANES * lane["counts"][key] + top["counts"][key]
    rows.append((label, lane["counts"][key], top["counts"][key], block))


def total(keys, level):
    return sum(level["counts"][key] for key in keys)


design_lane = total(DESIGN, lane)
design_top = total(DESIGN, top)
physical_lane = total(PHYSICAL, lane)
physical_top = total(PHYSICAL, top)
rows.append(("cells of the design (logic, tie, clock, port, repair)", design_lane, design_top,
             LANES * design_lane + design_top))
rows.append(("same, with the tap cells", design_lane + total(("tap", "endcap"), lane),
             design_top + total(("tap", "endcap"), top),
             LANES * (design_lane + total(("tap", "endcap"), lane)) + design_top + total(("tap", "endcap"), top)))
rows.append(("physical only (taps, filler, decap)", physical_lane, physical_top, LANES * physical_lane + physical_top))
rows.append(("all components of the DEF", lane["components"], top["components"],
             LANES * lane["components"] + top["components"]))
rows.append(("synthesized instances (netlist)", lane["synthesized"], top["synthesized"],
             LANES * lane["synthesized"] + top["synthesized"]))
rows.append(("  of them macros (SRAMs, lanes)", lane["synthesized_macros"], top["synthesized_macros"],
             LANES * lane["synthesized_macros"] + top["synthesized_macros"]))
rows.append(("  of them not in the DEF", lane["lost"], top["lost"], LANES * lane["lost"] + top["lost"]))
rows.append(("registers from synthesis (scan flops)", lane["registers"], top["registers"],
             LANES * lane["registers"] + top["registers"]))
rows.append(("clock gates from synthesis", lane["gates"], top["gates"], LANES * lane["gates"] + top["gates"]))

width = max(len(row[0]) for row in rows)
print(f"{'kind':<{width}}  {'lane':>8}  {'top':>8}  {'block':>9}")
for label, lane_count, top_count, block_count in rows:
    print(f"{label:<{width}}  {lane_count:>8,}  {top_count:>8,}  {block_count:>9,}")
