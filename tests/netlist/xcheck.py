import argparse
import os
import re
import sys

import netlist

# Output classes by level. A control output must be known in every cycle after the reset pins rise. A data output is
# checked only in cycles where the output that qualifies it is 1, and one qualified by None is not checked, since the
# bench makes no access that would drive it. Every output port must match one rule.
RULES = {
    "sas_lane": [
        (r"sd_tx_data|eg_credit|in_valid|st_\w+|scan_out", "control"),
        (r"in_(data|slot|sof|eof|err|half)", "in_valid"),
    ],
    "sas_link": [
        (r"sd_tx_data|tp_eg\d_ready|tp_eg\d_credit|tp_in\d_valid|ahb_hreadyout|ahb_hresp|ahb_irq|scan_out", "control"),
        (r"tp_in(\d)_(data|conn|sof|eof|half|err)", r"tp_in\1_valid"),
        (r"ahb_hrdata", None),
    ],
}

DRIVEN = {
    "sas_lane": {"core_clk", "rst_n", "sd_tx_strobe", "sd_rx_strobe", "sd_rx_data", "in_ready", "cfg_replay_timeout"},
    "sas_link": {"core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "sd_tx_strobe", "sd_rx_strobe", "sd_rx_data",
                 "tp_in0_ready", "tp_in1_ready", "tp_in2_ready", "tp_in3_ready", "ahb_hready"},
}


def classify(level, ports):
    """Each output's qualifier ("control", a valid output, or None), and the outputs that match no rule."""
    classes = {}
    unmatched = []
    for name, (direction, width) in ports.items():
        if direction != "output":
            continue
        for pattern, qualifier in RULES[level]:
            match = re.fullmatch(pattern, name)
            if match:
                classes[name] = match.expand(qualifier) if qualifier and qualifier != "control" else qualifier
                break
        else:
            unmatched.append(name)
    return classes, unmatched


def check_task(classes):
    names = ", ".join(f'"{name}"' for name, qualifier in classes.items() if qualifier is not None)
    lines = [f"string output_names [] = '{{{names}}};", "", "task automatic check_outputs();"]
    for name, qualifier in classes.items():
        if qualifier == "control":
            lines.append(f"  sample(\"{name}\", $countbits({name}, 1'bx, 1'bz));")
        elif qualifier is not None:
            lines.append(f"  if ({qualifier} === 1'b1) sample(\"{name}\", $countbits({name}, 1'bx, 1'bz));")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist")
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

    ports = netlist.module_ports(options.netlist, options.level)
    classes, unmatched = classify(options.level, ports)
    for name in unmatched:
        result(False, f"output {name} has no class")
    unchecked = [name for name, qualifier in classes.items() if qualifier is None]
    if unchecked:
        print(f"Not checked, no access drives them: {', '.join(unchecked)}")

    with open(os.path.join(options.out, "dut.svh"), "w") as header:
        header.write(netlist.instance(options.level, ports, DRIVEN[options.level]))
    with open(os.path.join(options.out, "outputs.svh"), "w") as header:
        header.write(check_task(classes))

    sources = netlist.cell_models(options.cells) + [options.netlist]
    if options.lane_netlist:
        sources.append(options.lane_netlist)
    bench = "xcheck_lane_tb" if options.level == "sas_lane" else "xcheck_link_tb"
    sources.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), bench + ".sv"))

    status, log = netlist.simulate(options.out, sources, bench)
    reported = set()
    for line in log.splitlines():
        match = re.match(r"XCHECK (PASS|FAIL) (\w+): (.*)", line)
        if match:
            name = match.group(2)
            reported.add(name)
            if name not in classes:
                label = name
            elif classes[name] == "control":
                label = f"{name} (control)"
            else:
                label = f"{name} (while {classes[name]})"
            result(match.group(1) == "PASS", f"{label}: {match.group(3)}")
    expected = {name for name, qualifier in classes.items() if qualifier is not None}
    if options.level == "sas_lane":
        expected.add("link")
    if status != 0 or reported != expected:
        result(False, f"simulator exit {status}, {len(reported)} of {len(expected)} outputs reported; "
                      f"see {options.out}/sim.log")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
