#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_pin_order import DefError, absolute_box, def_sections, parse_pins, read_order  # noqa: E402

SHOWN = 30


def read_layout(path):
    """The DEF's units per micron, die area and each pin's shapes as (layer, absolute box), sorted."""
    units = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                break
            if words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None:
        raise DefError(f"{path}: no units ahead of the pins")
    die, _, tokens = def_sections(path)
    if die is None:
        raise DefError(f"{path}: no die area ahead of the pins")
    shapes = {}
    for name, pin in parse_pins(tokens).items():
        boxes = []
        for port in pin["ports"]:
            if port["place"] is None:
                raise DefError(f"{path}: pin {name} has a port without a place")
            boxes += [(layer, absolute_box(box, port["place"])) for layer, box in port["shapes"]]
        if not boxes:
            raise DefError(f"{path}: pin {name} has no shape")
        shapes[name] = sorted(boxes)
    return units, die, shapes


def centre(shapes):
    layer, (x0, y0, x1, y1) = shapes[0]
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--order", required=True, help="pin order file of the base revision, which names the groups")
    parser.add_argument("--groups", required=True, nargs="+", help="groups that move west")
    parser.add_argument("--shift", required=True, nargs=2, type=float, metavar=("LEAST", "MOST"),
                        help="westward shift of the moved groups in um")
    arguments = parser.parse_args()
    failures = []

    def fail(text):
        failures.append(text)

    try:
        rows = read_order(arguments.order)
        base_units, base_die, base = read_layout(arguments.base)
        eco_units, eco_die, eco = read_layout(arguments.eco)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL cannot check: {error}")
        print("PIN MOVE CHECK FAILED")
        return 1

    members = {group: [row["port"] for row in rows if row["group"] == group] for group in arguments.groups}
    for group, ports in members.items():
        if not ports:
            fail(f"group {group} has no pins in {arguments.order}")
    moved = {port for ports in members.values() for port in ports}
    if base_units != eco_units:
        fail(f"the layouts have {base_units} and {eco_units} units per um")
    if base_die != eco_die:
        fail(f"die area {eco_die} differs from the base's {base_die}")

    for name in sorted(set(base) - set(eco)):
        fail(f"pin {name} of the base is missing")
    for name in sorted(set(eco) - set(base)):
        fail(f"pin {name} is not in the base")

    # MOVED PINS
    # Every shape of a pin moves by the same distance along x alone.
    least, most = (round(-limit * base_units) for limit in sorted(arguments.shift))
    shifts = {}
    for name in sorted(moved):
        if name not in base or name not in eco:
            if name not in base and name not in eco:
                fail(f"pin {name} of {arguments.order} is in neither layout")
            continue
        before, after = base[name], eco[name]
        shift = after[0][1][0] - before[0][1][0]
        expected = sorted((layer, (x0 + shift, y0, x1 + shift, y1)) for layer, (x0, y0, x1, y1) in before)
        if after != expected:
            fail(f"pin {name} changes its layer, shape or y: {before[0]} in the base, {after[0]}")
        elif not most <= shift <= least:
            fail(f"pin {name} moves {-shift / base_units:g} um west, not {min(arguments.shift):g} to "
                 f"{max(arguments.shift):g}")
        else:
            shifts[name] = shift

    # ORDER IN EACH GROUP
    for group, ports in members.items():
        placed = [port for port in ports if port in base and port in eco]
        before = sorted(placed, key=lambda port: centre(base[port]))
        after = sorted(placed, key=lambda port: centre(eco[port]))
        for first, second in zip(before, after):
            if first != second:
                fail(f"group {group} changes its order west to east, first at {second} where the base has {first}")
                break

    # OTHER PINS
    kept = 0
    for name in sorted((set(base) & set(eco)) - moved):
        if base[name] == eco[name]:
            kept += 1
        else:
            (x0, y0), (x1, y1) = centre(base[name]), centre(eco[name])
            fail(f"pin {name} moves from ({x0 / base_units:g}, {y0 / base_units:g}) to "
                 f"({x1 / base_units:g}, {y1 / base_units:g}) um, or changes its shapes")

    for text in failures[:SHOWN]:
        print(f"FAIL {text}")
    if len(failures) > SHOWN:
        print(f"FAIL and {len(failures) - SHOWN} more")
    for group, ports in members.items():
        moves = [shifts[port] / base_units for port in ports if port in shifts]
        span = f" {-max(moves):g} to {-min(moves):g} um west" if moves else ""
        print(f"{group}: {len(moves)} of {len(ports)} pins moved{span}")
    print(f"{kept} of {len(set(base) - moved)} other pins unchanged")
    if failures:
        print(f"PIN MOVE CHECK FAILED: {len(failures)}")
        return 1
    print("PIN MOVE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
