#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another.

A metal-only change routes its nets in a scratch session in which every other
net is held as special wiring (flow/spares/route_held.tcl). This script takes
the routed entries of the changed nets from that session's DEF and puts them
in place of the same nets' unrouted entries in the patched DEF, whose other
text stays as it is. Vias that the router made in the scratch session and
that the spliced wiring uses are added to the VIAS section. With --entries
the spliced nets' entries are also written alone, for the stage that wires
them into the patched database.

It stops with an error, and writes nothing, where a section is missing, a
listed net is missing from either DEF, its connections differ between them,
it has no wiring in the routed DEF, or a via is defined twice differently.
"""
import argparse
import re
import sys


class SpliceError(Exception):
    pass


def section(lines, name):
    """Start and end line indices of a section (its header and END line)."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section as (name, first line, last line), in order."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            raise SpliceError(f"line {index + 1} starts no entry: {line.strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"entry {match.group(1)} has no end")
        found.append((match.group(1).replace("\\", ""), first, index))
        index += 1
    return found


def connections(text):
    """An entry's text up to its wiring, without the closing semicolon."""
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)[0]
    return " ".join(head.replace(";", " ").split())


def splice(patched, routed, nets):
    p_lines = patched.splitlines(keepends=True)
    r_lines = routed.splitlines(keepends=True)

    p_start, p_end = section(p_lines, "NETS")
    r_start, r_end = section(r_lines, "NETS")
    p_entries = {name: (first, last) for name, first, last in entries(p_lines, p_start, p_end)}
    r_entries = {name: (first, last) for name, first, last in entries(r_lines, r_start, r_end)}

    replace = {}
    used_text = []
    for name in (net.replace("\\", "") for net in nets):
        if name not in p_entries:
            raise SpliceError(f"net {name} is not in the patched DEF")
        if name not in r_entries:
            raise SpliceError(f"net {name} is not a regular net of the routed DEF")
        p_first, p_last = p_entries[name]
        r_first, r_last = r_entries[name]
        p_text = "".join(p_lines[p_first:p_last + 1])
        r_text = "".join(r_lines[r_first:r_last + 1])
        if connections(p_text) != connections(r_text):
            raise SpliceError(f"net {name} has other connections in the routed DEF")
        if "+ ROUTED" not in r_text:
            raise SpliceError(f"net {name} has no wiring in the routed DEF")
        if "+ ROUTED" in p_text:
            raise SpliceError(f"net {name} is still wired in the patched DEF")
        replace[p_first] = (p_last, r_text)
        used_text.append(r_text)

    # Vias of the routed DEF that the spliced wiring uses and the patched
    # DEF lacks.
    pv_start, pv_end = section(p_lines, "VIAS")
    rv_start, rv_end = section(r_lines, "VIAS")
    p_vias = {name: "".join(p_lines[first:last + 1]) for name, first, last in entries(p_lines, pv_start, pv_end)}
    r_vias = {name: "".join(r_lines[first:last + 1]) for name, first, last in entries(r_lines, rv_start, rv_end)}
    words = set(" ".join(used_text).split())
    added = []
    for name, text in r_vias.items():
        if name in p_vias:
            if " ".join(p_vias[name].split()) != " ".join(text.split()):
                raise SpliceError(f"via {name} is defined differently in the two DEFs")
        elif name in words:
            added.append(text)

    out = []
    index = 0
    while index < len(p_lines):
        if index == pv_start and added:
            count = int(p_lines[index].split()[1])
            out.append(f"VIAS {count + len(added)} ;\n")
        elif index == pv_end and added:
            out.extend(added)
            out.append(p_lines[index])
        elif index in replace:
            last, text = replace[index]
            out.append(text)
            index = last + 1
            continue
        else:
            out.append(p_lines[index])
        index += 1
    return "".join(out), len(replace), len(added), used_text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="DEF whose listed nets have no wiring")
    parser.add_argument("--routed", required=True, help="DEF in which the listed nets are routed")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--entries", help="write the listed nets' routed entries here as well")
    args = parser.parse_args()
    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    if not nets:
        print("def_splice: FAIL: the net list is empty", file=sys.stderr)
        return 1
    try:
        with open(args.patched) as handle:
            patched = handle.read()
        with open(args.routed) as handle:
            routed = handle.read()
        text, spliced, vias, wired = splice(patched, routed, nets)
    except (OSError, SpliceError) as error:
        print(f"def_splice: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    if args.entries:
        with open(args.entries, "w") as handle:
            handle.write("".join(wired))
    print(f"def_splice: {spliced} nets spliced, {vias} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
