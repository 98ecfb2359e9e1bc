#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class CoverageError(Exception):
    pass


def read_nets(path):
    """UNITS, DIEAREA and each net's DEF text, the net's name unescaped."""
    units = die = None
    nets = {}
    current = None
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    text = []
                text.append(stripped)
                if stripped.endswith(";") and current:
                    nets[current] = " ".join(text)
                    current = None
    if units is None or die is None or not nets:
        raise CoverageError(f"{path}: no UNITS, DIEAREA or NETS section")
    return units, die, nets


def routing(text):
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


def segments(text):
    boxes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        x = y = None
        points = []
        for raw_x, raw_y in POINT.findall(part):
            x = x if raw_x == "*" else int(raw_x)
            y = y if raw_y == "*" else int(raw_y)
            points.append((x, y))
        for start, end in zip(points, points[1:] or points):
            boxes.append((min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])))
    if not boxes:
        raise CoverageError("a net with no routed segment")
    return boxes


def run_windows(folder):
    """The windows that one DRC run drew, and the die's window count, from its log and window files."""
    log = os.path.join(folder, "run.log")
    counts = None
    for candidate in [log] + glob.glob(os.path.join(folder, "*.log")):
        if os.path.exists(candidate):
            match = NOTE.search(open(candidate).read())
            if match:
                counts = (int(match.group(1)), int(match.group(2)))
                break
    if counts is None:
        report = os.path.join(folder, "report.json")
        if os.path.exists(report):
            notes = json.load(open(report))["checks"].get("drc", {}).get("notes", [])
            for note in notes:
                match = NOTE.search(note)
                if match:
                    counts = (int(match.group(1)), int(match.group(2)))
    if counts is None:
        raise CoverageError(f"{folder}: no line saying how many windows the deck ran on")
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(files) != counts[0]:
        raise CoverageError(f"{folder}: {len(files)} window files, the run says {counts[0]}")
    return files, counts[1]


def window_centre(path):
    """Centre of a window, from the shapes of the layers that it clips in both directions (um)."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 20 and box.height() < 20:
            boxes.append(box)
    if not boxes:
        raise CoverageError(f"{path}: no clipped layer to place the window by")
    left = min(box.left for box in boxes)
    bottom = min(box.bottom for box in boxes)
    right = max(box.right for box in boxes)
    top_edge = max(box.top for box in boxes)
    return (left + right) / 2, (bottom + top_edge) / 2


def grid(die, units, count):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = round(math.sqrt(count * width / height))
    for guess in sorted(range(max(1, columns - 3), columns + 4), key=lambda value: abs(value - columns)):
        if count % guess == 0:
            return guess, count // guess, width / guess, height / (count // guess)
    raise CoverageError(f"no grid of {count} windows fits a die of {width:.3f} x {height:.3f} um")


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows over some nets, and which runs drew them.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--nets", help="file with the net names, whitespace separated")
    parser.add_argument("--base", help="the base DEF: every net whose routing differs from it is read")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="a DRC run's output folder, with its name")
    parser.add_argument("--out", help="write the table here as well")
    arguments = parser.parse_args()

    try:
        names = [net.replace("\\", "") for net in open(arguments.nets).read().split()] if arguments.nets else []
        units, die, nets = read_nets(arguments.def_file)
        if arguments.base:
            before = {net: hashlib.md5(routing(text).encode()).hexdigest()
                      for net, text in read_nets(arguments.base)[2].items()}
            names += sorted(net for net, text in nets.items()
                            if before.get(net) != hashlib.md5(routing(text).encode()).hexdigest() and net not in names)
        if not names:
            raise CoverageError("no net to look at")
        missing = [net for net in names if not routing(nets.get(net, ""))]
        if missing:
            raise CoverageError(f"{arguments.def_file}: no routed net {', '.join(missing[:5])}")
        routes = {net: segments(routing(nets[net])) for net in names}
        drawn = {}
        moved = {}
        die_count = None
        for entry in arguments.run:
            name, _, folder = entry.partition("=")
            files, count = run_windows(folder)
            if die_count not in (None, count):
                raise CoverageError(f"{folder}: {count} windows in the die, another run says {die_count}")
            die_count = count
            columns, rows, pitch_x, pitch_y = grid(die, units, count)
            # A sparse window's shapes may sit off its centre, so windows
            # nearest their cell's centre are placed first, and one whose
            # cell is taken goes to the free neighbour its shapes lean to.
            centres = [window_centre(path) for path in files]
            offsets = [((x / pitch_x) % 1 - 0.5, (y / pitch_y) % 1 - 0.5) for x, y in centres]
            taken = set()
            for (x, y), (dx, dy) in sorted(zip(centres, offsets), key=lambda item: abs(item[1][0]) + abs(item[1][1])):
                cell = (int(x // pitch_x), int(y // pitch_y))
                if cell in taken:
                    moves = sorted([(1 if dx > 0 else -1, 0), (0, 1 if dy > 0 else -1)],
                                   key=lambda move: -abs(dx) if move[0] else -abs(dy))
                    free = [(cell[0] + mx, cell[1] + my) for mx, my in moves if (cell[0] + mx, cell[1] + my) not in taken]
                    if not free:
                        raise CoverageError(f"{folder}: two windows fall on {cell} and no neighbour is free")
                    cell = free[0]
                    moved[name] = moved.get(name, 0) + 1
                taken.add(cell)
                drawn.setdefault(cell, []).append(name)
    except (OSError, ValueError, CoverageError) as error:
        print(f"FAIL drc_coverage: {error}")
        return 1

    lines = [f"# {len(names)} nets, windows of {pitch_x:.3f} x {pitch_y:.3f} um ({columns} x {rows}), "
             f"column and row from the die's lower left corner",
             "# runs: " + ", ".join(f"{entry.partition('=')[0]} ({moved.get(entry.partition('=')[0], 0)} windows "
                                   "placed beside a taken cell)" for entry in arguments.run),
             "# net\twindows\tdrawn\tunchecked\twindows drawn (column,row: runs)"]
    all_windows = set()
    for net in names:
        cells = set()
        for x1, y1, x2, y2 in routes[net]:
            for column in range(int((x1 - die[0]) / units // pitch_x), int((x2 - die[0]) / units // pitch_x) + 1):
                for row in range(int((y1 - die[1]) / units // pitch_y), int((y2 - die[1]) / units // pitch_y) + 1):
                    cells.add((column, row))
        all_windows |= cells
        seen = sorted(cell for cell in cells if cell in drawn)
        detail = " ".join(f"{column},{row}:{'+'.join(drawn[(column, row)])}" for column, row in seen)
        lines.append(f"{net}\t{len(cells)}\t{len(seen)}\t{len(cells) - len(seen)}\t{detail}")
    seen = [cell for cell in all_windows if cell in drawn]
    lines.append(f"all\t{len(all_windows)}\t{len(seen)}\t{len(all_windows) - len(seen)}\t")
    unchecked = sorted(all_windows - set(drawn))
    lines.append("# unchecked windows (column,row): " + " ".join(f"{column},{row}" for column, row in unchecked))
    text = "\n".join(lines) + "\n"
    if arguments.out:
        open(arguments.out, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
