#!/usr/bin/env python3
import argparse
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_(g\d+)_(\S+))\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_spares(path):
    """The spare cells of a DEF as (group, instance, master, x, y, orient, status), x and y in um."""
    units = None
    spares = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and "spare_g" in line:
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}: unread spare line: {line.strip()}")
                name, group, kind, master, status, x, y, orient = match.groups()
                spares.append((group, name, master, int(x), int(y), orient, status))
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    if not spares:
        raise ValueError(f"{path}: no spare cells")
    return [(group, name, master, x / units, y / units, orient, status)
            for group, name, master, x, y, orient, status in spares]


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a routed level for the hand-off.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--name", required=True, help="the level's hand-off name")
    parser.add_argument("--out", required=True, help="folder of the hand-off")
    parser.add_argument("--by", default="", help="how the list is made and committed")
    arguments = parser.parse_args()

    try:
        spares = read_spares(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    groups = sorted({spare[0] for spare in spares})
    path = os.path.join(arguments.out, f"{arguments.name}_spares.txt")
    with open(path, "w") as handle:
        handle.write(f"# Spare cells of {arguments.name}, generated from its routed DEF by scripts/spare_list.py"
                     f"{' (' + arguments.by + ')' if arguments.by else ''}. Do not edit.\n")
        handle.write(f"# {len(spares)} cells in {len(groups)} groups. Location is the cell's lower left corner "
                     "in um; every input is tied by the group's tie cells (spare_gNN_tielo, spare_gNN_tiehi).\n")
        handle.write("# group instance master x y orient\n")
        for group, name, master, x, y, orient, status in sorted(spares, key=lambda spare: (spare[0], spare[3], spare[1])):
            handle.write(f"{group} {name} {master} {x:.3f} {y:.3f} {orient}\n")
    print(f"{path}: {len(spares)} cells in {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
