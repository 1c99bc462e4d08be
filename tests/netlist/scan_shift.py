import argparse
import os
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL)\s")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PATTERN = 2048


def read_chains(path):
    """Chains of a chain file: index to (flops, steps), each step (position, inversions, kind, name)."""
    chains = {}
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = (int(fields[fields.index("flops") + 1]), [])
            else:
                position, inversions, kind = fields[:3]
                chains[current][1].append((int(position), int(inversions), kind, " ".join(fields[3:])))
    return chains


def escaped(name):
    return "\\" + name + " "


def trace(index, steps, lane_chains, scope="", parity=0):
    """Flops of a chain in shift order, each (path, parity at its SI), and the parity at scan_out.

    Raises ValueError for a chain that does not reach its own scan_out port.
    """
    flops = []
    for position, count, kind, name in steps:
        if kind == "flop":
            flops.append((scope + escaped(name), (parity + count) % 2))
        elif kind == "block":
            instance, _, pin = name.rpartition(" ")
            lane_index = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if lane_chains is None or lane_index is None or int(lane_index.group(1)) not in lane_chains:
                raise ValueError(f"passes block {name} without its chains")
            lane_steps = lane_chains[int(lane_index.group(1))][1]
            lane_flops, parity = trace(int(lane_index.group(1)), lane_steps, None, scope + escaped(instance) + ".",
                                       parity + count)
            flops += lane_flops
        elif kind == "port":
            if name != f"scan_out[{index}]":
                raise ValueError(f"ends on {name}")
            return flops, (parity + count) % 2
        else:
            raise ValueError(f"is {kind} after step {position}")
    raise ValueError("has no end")


def test_enables(path):
    """Clock gates and scan flops whose SE is not scan_en through buffers and inverter pairs, and the count of each."""
    with open(path) as text:
        instances = [(cell, name, dict(CONNECTION.findall(pins))) for cell, name, pins in INSTANCE.findall(text.read())]
    drivers = {}
    for cell, name, pins in instances:
        if re.match(r"(BUF|HB)\w+_ASAP7", cell):
            drivers[pins["Y"]] = (pins["A"], 0)
        elif re.match(r"(CK)?INV\w+_ASAP7", cell):
            drivers[pins["Y"]] = (pins["A"], 1)
    wrong = []
    counts = {"ICG": 0, "SDF": 0}
    for cell, name, pins in instances:
        kind = cell[:3]
        if kind not in counts:
            continue
        counts[kind] += 1
        net = pins.get("SE", "")
        inversions = 0
        for _ in range(64):
            if net not in drivers:
                break
            net, inverted = drivers[net]
            inversions += inverted
        if net != "scan_en" or inversions % 2:
            wrong.append(f"{name.strip()} ({pins.get('SE')})")
    return wrong, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    passed = 0
    failed = 0

    def result(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    # CHAIN FILE AGAINST NETLIST
    chains = read_chains(options.chains)
    lane_chains = read_chains(options.lane_chains) if options.lane_chains else None
    with open(options.netlist) as text:
        scan_flops = sum(1 for line in text if SCAN_FLOP.match(line))
    listed = sum(flops for flops, steps in chains.values())
    result(listed == scan_flops and scan_flops > 0,
           f"{listed} flops on {len(chains)} chains, {scan_flops} scan flops in the netlist")

    wrong, counts = test_enables(options.netlist)
    result(not wrong, f"{counts['ICG']} clock gates and {counts['SDF']} scan flops take SE from scan_en"
                      + (f", except {len(wrong)}: {', '.join(wrong[:5])}" if wrong else ""))

    ports = netlist.module_ports(options.netlist, options.level)
    scan_width = ports["scan_out"][1]
    result(sorted(chains) == list(range(scan_width)), f"chains {sorted(chains)} for {scan_width} scan_out ports")

    shapes = {}
    for index, (flops, steps) in sorted(chains.items()):
        try:
            shapes[index] = trace(index, steps, lane_chains)
        except ValueError as reason:
            result(False, f"chain {index} {reason}")
    if not shapes:
        print(f"{passed} passed, {failed} failed")
        return 1

    # BENCH
    # A chain that does not trace is left out of the simulation, since it has failed above.
    lengths = [len(shapes[index][0]) if index in shapes else 0 for index in range(scan_width)]
    parities = [shapes[index][1] if index in shapes else 0 for index in range(scan_width)]
    traced = [int(index in shapes) for index in range(scan_width)]
    pattern = max(PATTERN, max(lengths) + 64)
    with open(os.path.join(options.out, "scan_chains.svh"), "w") as header:
        header.write(f"localparam int CHAINS = {scan_width};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit PARITY [CHAINS] = '{{{', '.join(map(str, parities))}}};\n")
        header.write(f"localparam bit TRACED [CHAINS] = '{{{', '.join(map(str, traced))}}};\n")
        header.write(f"localparam int PATTERN = {pattern};\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n")
    with open(os.path.join(options.out, "dut.svh"), "w") as header:
        header.write(netlist.instance(options.level, ports, {"core_clk", "fab_clk", "scan_en", "scan_in"}))

    # After PATTERN cycles the flop at position p holds pattern bit PATTERN-1-p, passed through the inversions before
    # its SI, and drives its complement on QN.
    with open(os.path.join(options.out, "scan_order.svh"), "w") as header:
        header.write("task automatic check_order();\n")
        for index, (flops, parity) in sorted(shapes.items()):
            for position, (path, inverted) in enumerate(flops):
                header.write(f"  if (dut.{path}.QN !== ~(stream({index}, {pattern - 1 - position}) ^ 1'b{inverted})) "
                             f"order_error({index}, {position});\n")
        header.write("endtask\n")

    # At the top the lanes run from their own netlist, so that a lane chain is checked from pin to pin.
    sources = netlist.cell_models(options.cells) + [options.netlist]
    if lane_chains is not None:
        sources.append(options.lane_netlist)
    sources.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.sv"))

    # SIMULATION
    status, log = netlist.simulate(options.out, sources, "scan_tb")
    reported = set()
    for line in log.splitlines():
        match = re.match(r"SCAN (PASS|FAIL) chain (\d+): (.*)", line)
        if match:
            index = int(match.group(2))
            reported.add(index)
            kind = "inverting" if shapes[index][1] else "true"
            result(match.group(1) == "PASS", f"chain {index} ({lengths[index]} flops, {kind}): {match.group(3)}")
    if status != 0 or reported != set(shapes):
        result(False, f"simulator exit {status}, {len(reported)} of {len(shapes)} chains reported; "
                      f"see {options.out}/sim.log")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
