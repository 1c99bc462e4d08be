import os
import re
import sys


def stop(text):
    sys.exit(f"ERROR {text}")


def need(path):
    if not path or not os.path.isfile(path):
        stop(f"cannot read {path}")
    return path


def plain(name):
    """A name without the escapes that DEF and Verilog put before brackets and other characters."""
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    """Size and output pins of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "outputs": set(), "site": True}
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "outputs": set()}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not macros:
        stop(f"no macro in {' '.join(paths)}")
    return macros


# DEF
def statements(lines, end):
    """Statements of one DEF section, each as its list of words, up to the line that ends the section."""
    words = []
    for line in lines:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def route_length(words):
    """Length of a net's routed wires in database units: the sum of every segment between two points."""
    total = 0
    previous = None
    skip = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            index = close + 1
            if skip:
                skip = False
                continue
            if previous is not None:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            else:
                previous = (int(values[0]), int(values[1]))
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "VIRTUAL"):
            previous = None
        elif word == "RECT":
            skip = True
        index += 1
    return total


def read_def(path, nets=False):
    """Components, pins and die of a DEF, and with nets=True each net's connections and routed length."""
    layout = {"components": [], "pins": {}, "nets": {}, "rows": []}
    with open(need(path)) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                layout["die"] = tuple(int(value) for value in values[:4])
            elif line.startswith("ROW "):
                words = line.split()
                layout["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "sites": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS"):
                for words in statements(lines, "END COMPONENTS"):
                    component = {"name": plain(words[1]), "master": words[2], "source": "", "x": None, "y": None,
                                 "orient": "N"}
                    for index, word in enumerate(words):
                        if word == "SOURCE":
                            component["source"] = words[index + 1]
                        elif word in ("PLACED", "FIXED"):
                            component["x"] = int(words[index + 2])
                            component["y"] = int(words[index + 3])
                            component["orient"] = words[index + 5]
                    layout["components"].append(component)
            elif line.startswith("PINS"):
                for words in statements(lines, "END PINS"):
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED"):
                            layout["pins"][plain(words[1])] = (int(words[index + 2]), int(words[index + 3]))
            elif line.startswith("NETS") and nets:
                for words in statements(lines, "END NETS"):
                    connections = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        connections.append((plain(words[index + 1]), plain(words[index + 2])))
                        index += 4
                    layout["nets"][plain(words[1])] = {"connections": connections,
                                                       "length": route_length(words[index:])}
    for key in ("units", "die"):
        if key not in layout:
            stop(f"no {key} in {path}")
    if not layout["components"]:
        stop(f"no components in {path}")
    if nets and not layout["nets"]:
        stop(f"no nets in {path}")
    return layout


# SYNTHESIZED NETLIST
def netlist_instances(path):
    """Instance names and cells of a flat gate netlist."""
    pattern = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
    instances = {}
    for line in open(need(path)):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances[plain(match.group(2))] = match.group(1)
    if not instances:
        stop(f"no instances in {path}")
    return instances


# KIT FILES
def cell_lefs():
    """The kit's technology and cell LEFs, as the Makefile names them."""
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs.append(f"{platform}/lef/fakeregfile_128x64.lef")
    return lefs
