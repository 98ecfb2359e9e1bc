#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

# CELL CLASSES
# Taken from the instance name that the flow gives a cell, then from its
# master. The first match wins.
BY_NAME = [
    ("spare", re.compile(r"^spare_g\d+_")),
    ("clock", re.compile(r"^(clkbuf|clkload|clock_trunk|clock_tap|u_slice\d+_clock_offset)")),
    ("hold", re.compile(r"^hold\d")),
    ("repair", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|wire|input|output|input_buffer|"
                          r"scan_repeater|scan_en_port)\d*")),
]
BY_MASTER = [
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("tap", re.compile(r"^TAPCELL")),
    ("macro", re.compile(r"^fakeram")),
    ("slice", re.compile(r"^pb_slice$")),
    ("flop", re.compile(r"^(DFF|SDF)")),
    ("gate", re.compile(r"^ICG")),
    ("tie", re.compile(r"^TIE")),
]
ROWS = [
    ("flop", "Flops"),
    ("gate", "Clock gates"),
    ("logic", "Other logic"),
    ("tie", "Tie cells"),
    ("clock", "Clock tree buffers and inverters"),
    ("hold", "Hold buffers"),
    ("repair", "Repair and port buffers"),
    ("spare", "Spare cells and their ties"),
]
PHYSICAL = [("macro", "Memories"), ("tap", "Taps"), ("fill", "Fill and decaps")]


def classify(name, master):
    for kind, pattern in BY_NAME:
        if pattern.match(name):
            return kind
    for kind, pattern in BY_MASTER:
        if pattern.match(master):
            return kind
    return "logic"


def def_components(path):
    """(name, master) of each component of a DEF, the name unescaped."""
    components = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                components.append((fields[1].replace("\\", ""), fields[2]))
    raise ValueError(f"{path}: no COMPONENTS section")


def count_def(path):
    counts = {}
    for name, master in def_components(path):
        kind = classify(name, master)
        counts[kind] = counts.get(kind, 0) + 1
    return counts


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def synthesized(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("cells "):
                return int(line.split()[1])
    raise ValueError(f"{path}: no cell count")


def table(rows, headings):
    widths = [max(len(str(row[index])) for row in rows + [headings]) for index in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the synthesized and placed cell counts of both levels.")
    parser.add_argument("--slice", default="build/pb_slice", help="the slice's build folder")
    parser.add_argument("--top", default="build/skate_pb", help="the top's build folder")
    parser.add_argument("--top-synth", help="the top's synthesis results, if not in its build folder "
                        "(the second revision reads the first one's)")
    parser.add_argument("--slices", type=int, default=8)
    arguments = parser.parse_args()

    try:
        placed = {}
        synth = {}
        for level, folder in (("slice", arguments.slice), ("top", arguments.top)):
            placed[level] = count_def(os.path.join(folder, "final.def"))
            results = os.path.join(folder, "synth_results.txt")
            if level == "top" and arguments.top_synth:
                results = arguments.top_synth
            synth[level] = synthesized(results)
    except (OSError, ValueError) as error:
        print(f"cell_counts: {error}", file=sys.stderr)
        return 1

    # Synthesis counts the memories and, at the top, the slices as cells.
    synth["slice"] -= placed["slice"].get("macro", 0)
    synth["top"] -= placed["top"].get("slice", 0)

    def whole(kind):
        return placed["top"].get(kind, 0) + arguments.slices * placed["slice"].get(kind, 0)

    def number(value):
        return f"{value:,}"

    rows = [("Synthesized", number(synth["slice"]), number(synth["top"]),
             number(synth["top"] + arguments.slices * synth["slice"]))]
    total = {"slice": 0, "top": 0}
    for kind, label in ROWS:
        for level in total:
            total[level] += placed[level].get(kind, 0)
        rows.append((label, number(placed["slice"].get(kind, 0)), number(placed["top"].get(kind, 0)),
                     number(whole(kind))))
    rows.append(("Placed", number(total["slice"]), number(total["top"]),
                 number(total["top"] + arguments.slices * total["slice"])))
    for kind, label in PHYSICAL:
        rows.append((label, number(placed["slice"].get(kind, 0)), number(placed["top"].get(kind, 0)),
                     number(whole(kind))))

    sources = [f"{folder}/final.def ({checksum(os.path.join(folder, 'final.def'))})"
               for folder in (arguments.slice, arguments.top)]
    print(f"From {sources[0]} and {sources[1]}, by their SHA-256, with synthesis from their "
          f"synth_results.txt. The block is the top and {arguments.slices} slices.\n")
    print(table(rows, ("Cells", "Slice", "Top", "Block")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
