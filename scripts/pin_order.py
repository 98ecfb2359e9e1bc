#!/usr/bin/env python3
import argparse
import os
import re
import sys

EDGES = ("north", "east", "south", "west")

# West and east edges run south to north, north and south edges west to east.
ALONG = {"north": "x", "south": "x", "east": "y", "west": "y"}

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")


class DefError(Exception):
    pass


def read_pins(path):
    """Return the die box in um and the signal pins (name, direction, layer, x, y)."""
    units = None
    die = None
    pins = []
    current = None
    with open(path) as handle:
        in_pins = False
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN.match(line)
            if match:
                current = {"name": match.group(1), "special": "SPECIAL" in match.group(3),
                           "direction": None, "shapes": [], "origin": None}
                pins.append(current)
                text = match.group(3)
            else:
                text = line
            if current is None:
                continue
            if "SPECIAL" in text:
                current["special"] = True
            direction = DIRECTION.search(text)
            if direction:
                current["direction"] = direction.group(1).lower()
            for shape in LAYER.finditer(text):
                current["shapes"].append((shape.group(1), *[int(value) for value in shape.groups()[1:]]))
            placed = PLACED.search(text)
            if placed:
                current["origin"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise DefError(f"{path}: no PINS section")

    # Supply pins are the top's straps across the die, not edge pins.
    signal = []
    for pin in pins:
        if pin["special"]:
            continue
        if pin["origin"] is None or not pin["shapes"]:
            raise DefError(f"{path}: pin {pin['name']} is not placed")
        if pin["origin"][2] != "N":
            raise DefError(f"{path}: pin {pin['name']} has orientation {pin['origin'][2]}, only N is read")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x = (pin["origin"][0] + (x1 + x2) / 2) / units
        y = (pin["origin"][1] + (y1 + y2) / 2) / units
        signal.append((pin["name"], pin["direction"] or "-", layer, x, y))
    box = [value / units for value in die]
    return box, signal


def edge_of(box, name, x, y):
    """The die edge nearest the pin's centre."""
    left, bottom, right, top = box
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1.0:
        raise DefError(f"pin {name} at ({x:.3f}, {y:.3f}) is {gaps[edge]:.3f} um inside the die")
    return edge


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Write the pins of a routed DEF edge by edge, in order along each edge.")
    parser.add_argument("def_file")
    parser.add_argument("--name", required=True, help="design name for the file names")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--by", default="make handoff, committed by make views-commit",
                        help="the commands that write and commit the files")
    arguments = parser.parse_args()

    try:
        box, pins = read_pins(arguments.def_file)
        by_edge = {edge: [] for edge in EDGES}
        for pin in pins:
            by_edge[edge_of(box, pin[0], pin[3], pin[4])].append(pin)
    except (DefError, OSError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    width = box[2] - box[0]
    height = box[3] - box[1]
    for edge in EDGES:
        axis = 3 if ALONG[edge] == "x" else 4
        ordered = sorted(by_edge[edge], key=lambda pin: (pin[axis], natural(pin[0])))
        start = "west to east" if ALONG[edge] == "x" else "south to north"
        path = os.path.join(arguments.out, f"{arguments.name}_{edge}.pins")
        with open(path, "w") as handle:
            handle.write(f"# Generated from the final DEF of {arguments.name} by scripts/pin_order.py "
                         f"({arguments.by}). Do not edit.\n")
            handle.write(f"# {arguments.name} {edge} edge, {len(ordered)} pins, {start}. Die "
                         f"{width:.3f} x {height:.3f} um, positions in um from its lower left corner.\n")
            handle.write("# order pin direction layer x y\n")
            for order, (name, direction, layer, x, y) in enumerate(ordered, 1):
                handle.write(f"{order} {name} {direction} {layer} {x:.3f} {y:.3f}\n")
        print(f"{path}: {len(ordered)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
