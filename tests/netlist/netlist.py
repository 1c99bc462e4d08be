import os
import re
import subprocess
import sys

SRAM_MODEL = "rtl/macros/fakeregfile_128x64.v"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def module_ports(path, module):
    """Direction and width of each port of module, in declaration order."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(r"\s*module\s+" + re.escape(module) + r"\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = DECLARATION.match(line)
            if match is None:
                continue
            direction, high, low, names = match.groups()
            width = 1 if high is None else abs(int(high) - int(low)) + 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
    if not ports:
        sys.exit(f"{path} has no module {module}")
    return ports


def instance(module, ports, driven):
    """The design under test, with inputs named in driven on testbench signals and every other input at 0."""
    lines = []
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in driven:
            lines.append(f"  wire [{width - 1}:0] {name} = '0;")
        elif direction != "input":
            lines.append(f"  wire [{width - 1}:0] {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {module} dut (\n{connections}\n  );")
    return "\n".join(lines) + "\n"


def cell_models(folder):
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))
    if not files:
        sys.exit(f"no cell models in {folder}")
    return files + [SRAM_MODEL]


def simulate(out_dir, sources, top):
    """Run the four-state simulator on sources and return its exit status and log."""
    arguments = ["tools/sim4_netlist", "--top", top, "-I", out_dir] + sources
    log_path = os.path.join(out_dir, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        return status, log.read()
