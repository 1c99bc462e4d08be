#!/usr/bin/env python3
"""Holds the pins of a DEF to a level's pin order file and prints one line for each fault.

Usage: check_pin_order.py DEF ORDER_CSV
"""

import csv
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}
SIDES = ("north", "south", "east", "west")


class DefError(Exception):
    pass


def read_order(path):
    rows = []
    with open(path, newline="") as file:
        lines = [line for line in file if not line.startswith("#")]
    reader = csv.DictReader(lines)
    missing = {"order", "port", "group", "side", "layer"} - set(reader.fieldnames or [])
    if missing:
        raise DefError(f"{path}: no column {', '.join(sorted(missing))}")
    for number, row in enumerate(reader, start=1):
        if row["side"] not in SIDES:
            raise DefError(f"{path}: row {number} has side '{row['side']}'")
        if int(row["order"]) != number:
            raise DefError(f"{path}: row {number} has order {row['order']}")
        rows.append(row)
    names = [row["port"] for row in rows]
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a port is named twice")
    return rows


def def_sections(path):
    """Returns the die area, the tracks by layer and direction, and the tokens of the PINS section."""
    die = None
    tracks = {}
    tokens = []
    in_pins = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    return die, tracks, tokens
                tokens.extend(words)
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(points) != 4:
                    raise DefError(f"die area is not a rectangle: {line.strip()}")
                die = points
            elif words[0] == "TRACKS":
                if len(words) < 10 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                    raise DefError(f"unread track line: {line.strip()}")
                for layer in words[8:-1]:
                    tracks.setdefault((layer, words[1]), set()).add((int(words[2]), int(words[6])))
            elif words[0] == "PINS":
                in_pins = True
    raise DefError("no PINS section")


def parse_pins(tokens):
    """Returns each pin's name, use and list of ports; a port is its shapes (layer, box) and its placement."""
    pins = {}
    statements = []
    statement = []
    for token in tokens:
        if token == ";":
            statements.append(statement)
            statement = []
        else:
            statement.append(token)
    if statement:
        raise DefError(f"pin statement without its end: {' '.join(statement[:6])}")

    for words in statements:
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"unread pin statement: {' '.join(words[:6])}")
        name = words[1]
        pin = {"use": "SIGNAL", "ports": []}
        port = None
        index = 2

        def new_port():
            pin["ports"].append({"shapes": [], "place": None})
            return pin["ports"][-1]

        def point(at):
            if words[at] != "(" or words[at + 3] != ")":
                raise DefError(f"pin {name}: unread point at '{' '.join(words[at:at + 4])}'")
            return int(words[at + 1]), int(words[at + 2])

        while index < len(words):
            if words[index] != "+":
                raise DefError(f"pin {name}: unread word '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "USE":
                pin["use"] = words[index]
                index += 1
            elif keyword == "PORT":
                port = new_port()
            elif keyword == "LAYER":
                port = port or new_port()
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                (x0, y0), (x1, y1) = point(index), point(index + 4)
                index += 8
                port["shapes"].append((layer, (x0, y0, x1, y1)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port = port or new_port()
                x, y = point(index)
                port["place"] = (x, y, words[index + 4])
                if words[index + 4] not in ORIENTATIONS:
                    raise DefError(f"pin {name}: orientation '{words[index + 4]}'")
                index += 5
            else:
                raise DefError(f"pin {name}: unread keyword '{keyword}'")
        pins[name] = pin
    return pins


def absolute_box(box, place):
    x, y, orientation = place
    corners = [ORIENTATIONS[orientation](box[0], box[1]), ORIENTATIONS[orientation](box[2], box[3])]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def side_of(box, die):
    x0, y0, x1, y1 = box
    touching = []
    if y1 == die[3]:
        touching.append("north")
    if y0 == die[1]:
        touching.append("south")
    if x1 == die[2]:
        touching.append("east")
    if x0 == die[0]:
        touching.append("west")
    return touching


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    def_path, order_path = sys.argv[1:]
    failures = []

    def fail(text):
        failures.append(text)

    try:
        order = read_order(order_path)
        die, tracks, tokens = def_sections(def_path)
        if die is None:
            raise DefError("no die area before the pins")
        pins = parse_pins(tokens)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        print("PIN ORDER CHECK FAILED")
        return 1

    signal = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal - {row["port"] for row in order}):
        fail(f"pin {name} is in the layout but not in the order")

    # EDGE AND LAYER
    placed = {}
    for row in order:
        name = row["port"]
        pin = pins.get(name)
        if pin is None:
            fail(f"pin {name} is missing")
            continue
        if len(pin["ports"]) != 1 or pin["ports"][0]["place"] is None or len(pin["ports"][0]["shapes"]) != 1:
            fail(f"pin {name} is not one placed shape")
            continue
        port = pin["ports"][0]
        layer, box = port["shapes"][0]
        box = absolute_box(box, port["place"])
        sides = side_of(box, die)
        if row["side"] not in sides:
            fail(f"pin {name} is on the {' and '.join(sides) or 'inside'} edge, not the {row['side']}")
            continue
        if layer != row["layer"]:
            fail(f"pin {name} is on {layer}, not {row['layer']}")
            continue
        placed[name] = (layer, box)

    # ORDER AND SLOTS
    # Pins along an edge sit on the tracks that cross it, one pin per track at most and with a free track between two.
    for side in SIDES:
        rows = [row for row in order if row["side"] == side and row["port"] in placed]
        axis = "X" if side in ("north", "south") else "Y"
        centres = {}
        for row in rows:
            layer, (x0, y0, x1, y1) = placed[row["port"]]
            centres[row["port"]] = (x0 + x1) // 2 if axis == "X" else (y0 + y1) // 2
        out_of_order = [(before, after) for before, after in zip(rows, rows[1:])
                        if centres[before["port"]] >= centres[after["port"]]]
        for before, after in out_of_order[:20]:
            fail(f"pin {after['port']} (order {after['order']}) stands at or {'west' if axis == 'X' else 'south'} "
                 f"of {before['port']} (order {before['order']}) on the {side} edge")
        if len(out_of_order) > 20:
            fail(f"{len(out_of_order) - 20} more pins out of order on the {side} edge")

        for layer in sorted({placed[row["port"]][0] for row in rows}):
            grids = tracks.get((layer, axis))
            if not grids or len(grids) != 1:
                fail(f"layer {layer} has {len(grids or [])} track grids in {axis}, not one")
                continue
            start, step = next(iter(grids))
            on_layer = sorted((centres[row["port"]], row["port"]) for row in rows
                              if placed[row["port"]][0] == layer)
            for centre, name in on_layer:
                if (centre - start) % step:
                    fail(f"pin {name} at {centre} is off the {layer} tracks ({start} + n x {step})")
            crowded = [(first, second) for first, second in zip(on_layer, on_layer[1:])
                       if second[0] - first[0] < 2 * step]
            for (x0, first), (x1, second) in crowded[:20]:
                gap = (x1 - x0) / step
                fail(f"pins {first} and {second} on {layer} stand {gap:g} track{'' if gap == 1 else 's'} apart")
            if len(crowded) > 20:
                fail(f"{len(crowded) - 20} more pairs of pins on {layer} without a free track between them")

    for text in failures:
        print(f"FAIL {text}")
    print(f"{def_path}: {len(placed)} of {len(order)} pins in the order checked, {len(signal)} signal pins in the layout")
    if failures:
        print(f"PIN ORDER CHECK FAILED: {len(failures)}")
        return 1
    print("PIN ORDER CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
