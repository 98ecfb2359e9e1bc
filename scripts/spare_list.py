#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_(g\d+)_(\S+))\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TIE = re.compile(r"spare_(g\d+)_(tielo|tiehi)")

# Signal pins of the spare masters: inputs, then the output
SPARE_PINS = {
    "NAND2x1_ASAP7_75t_R": (("A", "B"), "Y"),
    "NOR2x1_ASAP7_75t_R": (("A", "B"), "Y"),
    "INVx2_ASAP7_75t_R": (("A",), "Y"),
    "AOI22x1_ASAP7_75t_R": (("A1", "A2", "B1", "B2"), "Y"),
    "OAI22x1_ASAP7_75t_R": (("A1", "A2", "B1", "B2"), "Y"),
    "AO22x1_ASAP7_75t_R": (("A1", "A2", "B1", "B2"), "Y"),
    "XOR2x1_ASAP7_75t_R": (("A", "B"), "Y"),
    "BUFx2_ASAP7_75t_R": (("A",), "Y"),
    "BUFx4_ASAP7_75t_R": (("A",), "Y"),
    "HB2xp67_ASAP7_75t_R": (("A",), "Y"),
    "DFFHQNx1_ASAP7_75t_R": (("CLK", "D"), "QN"),
    "DFFASRHQNx1_ASAP7_75t_R": (("CLK", "D", "RESETN", "SETN"), "QN"),
    "TIELOx1_ASAP7_75t_R": ((), "L"),
    "TIEHIx1_ASAP7_75t_R": ((), "H"),
}


def plain(name):
    """A DEF name without its backslash escapes, for comparing with names written by other tools."""
    return re.sub(r"\\(.)", r"\1", name)


def tie_nets(group):
    return (f"spare_{group}_lo", f"spare_{group}_hi")


def is_tie(name):
    return TIE.fullmatch(name) is not None


def pins_of(master):
    if master not in SPARE_PINS:
        raise ValueError(f"no pin list for spare master {master}")
    return SPARE_PINS[master]


def is_used(spare, pins):
    """A spare is used when its output is on a net or an input is on a net other than its own group's ties."""
    inputs, output = pins_of(spare["master"])
    ties = tie_nets(spare["group"])
    return any(pin not in inputs or net not in ties for pin, net in pins.items())


def connection_text(master, pins):
    inputs, output = pins_of(master)
    order = [pin for pin in inputs + (output,) if pin in pins] + sorted(set(pins) - set(inputs) - {output})
    return " ".join(f"{pin}:{pins[pin]}" for pin in order)


def net_statement(text, path):
    tokens = text.split()
    name = tokens[1]
    members = []
    index = 2
    while tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError(f"{path}: unread net {name}: {text.strip()[:200]}")
        members.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return name, members


def read_layout(path, nets=False):
    """The spare cells of a DEF with their placement in DEF units, and with nets=True every net that touches
    a spare pin, with all of its pins, and each spare's pins with their nets."""
    units = None
    site = None
    spares = {}
    section = None
    found_nets = False
    net_members = {}
    connections = defaultdict(dict)
    statement = None
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if statement is None:
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        statement = [stripped]
                    elif stripped.startswith("END NETS"):
                        section = "END"
                        break
                    else:
                        continue
                else:
                    statement.append(line)
                tokens = line.split()
                if "+" not in tokens and ";" not in tokens:
                    continue
                text = "".join(statement)
                statement = None
                if "spare_g" not in text:
                    continue
                name, members = net_statement(text, path)
                if not any(inst.startswith("spare_g") for inst, pin in members):
                    continue
                net_members[name] = members
                for inst, pin in members:
                    if inst.startswith("spare_g"):
                        if pin in connections[inst]:
                            raise ValueError(f"{path}: {inst} {pin} on both {connections[inst][pin]} and {name}")
                        connections[inst][pin] = name
            elif section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    if not nets:
                        break
                elif "spare_g" in line:
                    match = COMPONENT.match(line)
                    if not match:
                        raise ValueError(f"{path}: unread spare line: {line.strip()}")
                    name, group, kind, master, status, x, y, orient = match.groups()
                    if name in spares:
                        raise ValueError(f"{path}: {name} placed twice")
                    spares[name] = {"group": group, "kind": kind, "master": master, "status": status,
                                    "x": int(x), "y": int(y), "orient": orient}
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW ") and site is None:
                fields = line.split()
                if "STEP" in fields:
                    site = int(fields[fields.index("STEP") + 1])
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif nets and line.startswith("NETS "):
                section = "NETS"
                found_nets = True
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    if section == "COMPONENTS":
        raise ValueError(f"{path}: COMPONENTS section not closed")
    if not spares:
        raise ValueError(f"{path}: no spare cells")
    if nets and not found_nets:
        raise ValueError(f"{path}: no NETS section")
    if nets and section != "END":
        raise ValueError(f"{path}: NETS section not closed")
    strays = sorted(set(connections) - set(spares))
    if strays:
        raise ValueError(f"{path}: {strays[0]} is on a net but not among the components")
    return {"path": path, "units": units, "site": site, "spares": spares,
            "nets": net_members, "connections": {name: dict(connections.get(name, {})) for name in spares}}


def used_spares(layout):
    return {name for name, spare in layout["spares"].items()
            if not is_tie(name) and is_used(spare, layout["connections"][name])}


def read_used(path):
    """The spares that a metal-only change used, as {instance: (master, {pin: net})}."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            pins = {}
            if len(fields) == 3 and fields[0].startswith("spare_g") and fields[1] and fields[2].strip():
                for item in fields[2].split():
                    pin, colon, net = item.partition(":")
                    if not colon or not pin or not net or pin in pins:
                        pins = None
                        break
                    pins[pin] = net
            else:
                pins = None
            if pins is None:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
            if fields[0] in used:
                raise ValueError(f"{path}:{number}: {fields[0]} named twice")
            used[fields[0]] = (fields[1], pins)
    if not used:
        raise ValueError(f"{path}: no used spares")
    return used


def read_spares(path):
    """The spare cells of a DEF as (group, instance, master, x, y, orient, status), x and y in um."""
    layout = read_layout(path)
    units = layout["units"]
    return [(spare["group"], name, spare["master"], spare["x"] / units, spare["y"] / units, spare["orient"],
             spare["status"]) for name, spare in layout["spares"].items()]


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a routed level for the hand-off.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--name", required=True, help="the level's hand-off name")
    parser.add_argument("--out", required=True, help="folder of the hand-off")
    parser.add_argument("--by", default="", help="how the list is made and committed")
    parser.add_argument("--used", metavar="FILE",
                        help="spares_used.tsv of a metal-only change; used spares are listed with their nets")
    arguments = parser.parse_args()

    nets = {}
    try:
        if arguments.used:
            layout = read_layout(arguments.def_file, nets=True)
            units = layout["units"]
            spares = [(spare["group"], name, spare["master"], spare["x"] / units, spare["y"] / units,
                       spare["orient"], spare["status"]) for name, spare in layout["spares"].items()]
            used = used_spares(layout)
            named = set(read_used(arguments.used))
            unnamed = sorted(used - named)
            unused = sorted(named - used)
            if unnamed or unused:
                raise ValueError("the DEF and " + arguments.used + " differ on the used spares: "
                                 + ", ".join([f"{name} used but not named" for name in unnamed]
                                             + [f"{name} named but not used" for name in unused]))
            nets = {name: connection_text(layout["spares"][name]["master"], layout["connections"][name])
                    for name in used}
        else:
            spares = read_spares(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    groups = sorted({spare[0] for spare in spares})
    path = os.path.join(arguments.out, f"{arguments.name}_spares.txt")
    with open(path, "w") as handle:
        handle.write(f"# Spare cells of {arguments.name}, generated from its routed DEF by scripts/spare_list.py"
                     f"{' (' + arguments.by + ')' if arguments.by else ''}. Do not edit.\n")
        if arguments.used:
            handle.write(f"# {len(spares)} cells in {len(groups)} groups, {len(nets)} of them used by a metal-only "
                         "change. Location is the cell's lower left corner in um; every input of an unused spare "
                         "is tied by the group's tie cells (spare_gNN_tielo, spare_gNN_tiehi), and a used spare's "
                         "line ends with the net of each of its connected pins.\n")
            handle.write("# group instance master x y orient [used PIN:NET ...]\n")
        else:
            handle.write(f"# {len(spares)} cells in {len(groups)} groups. Location is the cell's lower left corner "
                         "in um; every input is tied by the group's tie cells (spare_gNN_tielo, spare_gNN_tiehi).\n")
            handle.write("# group instance master x y orient\n")
        for group, name, master, x, y, orient, status in sorted(spares, key=lambda spare: (spare[0], spare[3], spare[1])):
            mark = f" used {nets[name]}" if name in nets else ""
            handle.write(f"{group} {name} {master} {x:.3f} {y:.3f} {orient}{mark}\n")
    print(f"{path}: {len(spares)} cells in {len(groups)} groups" + (f", {len(nets)} used" if arguments.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
