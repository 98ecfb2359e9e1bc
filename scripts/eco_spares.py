#!/usr/bin/env python3
import argparse
import copy
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_list import is_tie, pins_of, plain, read_layout, read_used, tie_nets, used_spares

TIE_NET = re.compile(r"spare_g\d+_(lo|hi)")
OPEN = "-"  # an open pin in the used list
ITEMS = {1: "used spares", 2: "unused spares and ties kept", 3: "spare list"}


def read_listing(path):
    """A level's spare list as {instance: entry}, with the pins' nets of a spare marked used."""
    listing = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            pins = None
            good = len(fields) >= 6 and fields[1].startswith("spare_g")
            if len(fields) > 6:
                good = good and fields[6] == "used" and len(fields) > 7
                pins = {}
                for item in fields[7:]:
                    pin, colon, net = item.partition(":")
                    if not colon or not pin or not net or pin in pins:
                        good = False
                        break
                    pins[pin] = net
            if not good:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
            if fields[1] in listing:
                raise ValueError(f"{path}:{number}: {fields[1]} listed twice")
            listing[fields[1]] = {"group": fields[0], "master": fields[2], "x": fields[3], "y": fields[4],
                                  "orient": fields[5], "pins": pins}
    if not listing:
        raise ValueError(f"{path}: no spare lines")
    return listing


def same_pins(left, right):
    return {pin: plain(net) for pin, net in left.items()} == {pin: plain(net) for pin, net in right.items()}


# ITEM 1
def check_used(eco, used):
    faults = []
    spares = eco["spares"]
    wired = used_spares(eco)
    for name in sorted(wired - set(used)):
        faults.append(f"{name} is used in the ECO DEF but not named in the used list")
    for name, (master, listed) in sorted(used.items()):
        if name not in spares:
            faults.append(f"{name} in the used list is no spare of the ECO DEF")
            continue
        if is_tie(name):
            faults.append(f"{name} in the used list is a tie cell")
            continue
        spare = spares[name]
        if name not in wired:
            faults.append(f"{name} in the used list is still tied off in the ECO DEF")
        if master != spare["master"]:
            faults.append(f"{name} is {spare['master']} in the ECO DEF, {master} in the used list")
        inputs, output = pins_of(spare["master"])
        expected = set(inputs) | {output}
        if set(listed) != expected:
            faults.append(f"{name} lists pins {' '.join(sorted(listed))}, the cell has {' '.join(sorted(expected))}")
        pins = eco["connections"][name]
        for pin in sorted(expected | set(pins)):
            net = pins.get(pin)
            if pin in listed and plain(net or OPEN) != plain(listed[pin]):
                faults.append(f"{name} {pin} on {net or 'no net'} in the ECO DEF, {listed[pin]} in the used list")
            if net is None:
                faults.append(f"{name} {pin} is open")
                continue
            if pin == output and TIE_NET.fullmatch(net):
                faults.append(f"{name} {pin} drives the tie net {net}")
            elif TIE_NET.fullmatch(net) and net not in tie_nets(spare["group"]):
                faults.append(f"{name} {pin} on {net}, a tie net of another group")
    summary = f"{len(wired)} used in the ECO DEF, {len(used)} in the used list"
    return summary, faults


# ITEM 2
def check_kept(base, eco, used):
    faults = []
    before = base["spares"]
    after = eco["spares"]
    for name in sorted(set(before) - set(after)):
        faults.append(f"{name} is gone from the ECO DEF")
    for name in sorted(set(after) - set(before)):
        faults.append(f"{name} is new in the ECO DEF")

    # Masters and placement
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old["master"] != new["master"]:
            faults.append(f"{name} is {new['master']}, was {old['master']}")
        if new["status"] != "FIXED":
            faults.append(f"{name} is {new['status']}, not FIXED")
        if (old["x"], old["y"], old["orient"]) != (new["x"], new["y"], new["orient"]):
            faults.append(f"{name} at ( {new['x']} {new['y']} ) {new['orient']}, "
                          f"was ( {old['x']} {old['y']} ) {old['orient']}")

    # Ties and open outputs
    kept = 0
    for name in sorted(set(before) & set(after) - set(used)):
        spare = after[name]
        pins = eco["connections"][name]
        inputs, output = pins_of(spare["master"])
        if pins != base["connections"][name]:
            changed = sorted(pin for pin in set(pins) | set(base["connections"][name])
                             if pins.get(pin) != base["connections"][name].get(pin))
            faults.append(f"{name} {changed[0]} on {pins.get(changed[0], 'no net')}, "
                          f"was on {base['connections'][name].get(changed[0], 'no net')}")
        if is_tie(name):
            tie = tie_nets(spare["group"])[0 if spare["kind"] == "tielo" else 1]
            if pins.get(output) != tie:
                faults.append(f"{name} {output} on {pins.get(output, 'no net')}, not {tie}")
        else:
            for pin in inputs:
                if pins.get(pin) not in tie_nets(spare["group"]):
                    faults.append(f"{name} {pin} on {pins.get(pin, 'no net')}, not a tie net of its group")
            if output in pins:
                faults.append(f"{name} {output} drives {pins[output]}")
        kept += 1

    # Tie nets gain and lose only the used list's pins
    moved = {(name, pin) for name in used for pin in base["connections"].get(name, {})}
    ties = {net for net in list(base["nets"]) + list(eco["nets"]) if TIE_NET.fullmatch(net)}
    for net in sorted(ties):
        expected = {member for member in base["nets"].get(net, []) if member not in moved}
        expected |= {(name, pin) for name, (master, listed) in used.items()
                     for pin, target in listed.items() if plain(target) == net}
        found = set(eco["nets"].get(net, []))
        for inst, pin in sorted(found - expected):
            faults.append(f"{net} gained {inst} {pin}, which the used list does not put there")
        for inst, pin in sorted(expected - found):
            faults.append(f"{net} lost {inst} {pin}, which the used list does not take off")
    summary = f"{len(after)} spare cells, {kept} unused or ties kept, {len(ties)} tie nets"
    return summary, faults


# ITEM 3
def check_listing(eco, listing):
    faults = []
    spares = eco["spares"]
    units = eco["units"]
    wired = used_spares(eco)
    for name in sorted(set(spares) - set(listing)):
        faults.append(f"{name} is missing from the list")
    for name in sorted(set(listing) - set(spares)):
        faults.append(f"{name} in the list is no spare of the ECO DEF")
    for name in sorted(set(spares) & set(listing)):
        spare, entry = spares[name], listing[name]
        place = (spare["group"], spare["master"], f"{spare['x'] / units:.3f}", f"{spare['y'] / units:.3f}",
                 spare["orient"])
        if place != (entry["group"], entry["master"], entry["x"], entry["y"], entry["orient"]):
            faults.append(f"{name} listed as {' '.join(place)} in the ECO DEF, not {entry['group']} {entry['master']} "
                          f"{entry['x']} {entry['y']} {entry['orient']}")
        if name in wired and entry["pins"] is None:
            faults.append(f"{name} is used in the ECO DEF but not marked in the list")
        elif name not in wired and entry["pins"] is not None:
            faults.append(f"{name} is marked used in the list but tied off in the ECO DEF")
        elif name in wired and not same_pins(entry["pins"], eco["connections"][name]):
            listed = " ".join(f"{pin}:{net}" for pin, net in sorted(entry["pins"].items()))
            found = " ".join(f"{pin}:{net}" for pin, net in sorted(eco["connections"][name].items()))
            faults.append(f"{name} listed with {listed}, on {found} in the ECO DEF")
    marked = sum(entry["pins"] is not None for entry in listing.values())
    summary = f"{len(listing)} spare lines, {marked} marked used"
    return summary, faults


def run_items(inputs, quiet=False):
    """Runs the three items on the read inputs, printing a line each unless quiet. Returns {item: faults}."""
    needs = {1: ("eco", "used"), 2: ("base", "eco", "used"), 3: ("eco", "listing")}
    checks = {1: lambda: check_used(inputs["eco"], inputs["used"]),
              2: lambda: check_kept(inputs["base"], inputs["eco"], inputs["used"]),
              3: lambda: check_listing(inputs["eco"], inputs["listing"])}
    results = {}
    for item, check in checks.items():
        missing = [inputs["errors"][name] for name in needs[item] if name in inputs["errors"]]
        if missing:
            summary, faults = "cannot run", missing
        else:
            try:
                summary, faults = check()
            except Exception as error:
                summary, faults = "cannot run", [f"{type(error).__name__}: {error}"]
        results[item] = faults
        if not quiet:
            verdict = "FAIL" if faults else "PASS"
            if faults and summary != "cannot run":
                summary += f", {len(faults)} fault" + ("s" if len(faults) > 1 else "")
            print(f"{verdict}  {item} {ITEMS[item]}: {summary}")
            for fault in faults[:5]:
                print(f"        {fault}")
            if len(faults) > 5:
                print(f"        and {len(faults) - 5} more")
    return results


# SELF-TEST
def move_pin(layout, name, pin, net):
    old = layout["connections"][name].get(pin)
    if old is not None:
        layout["nets"][old] = [member for member in layout["nets"][old] if member != (name, pin)]
    layout["connections"][name][pin] = net
    layout["nets"].setdefault(net, []).append((name, pin))


def self_test(inputs):
    eco = inputs["eco"]
    wired = sorted(used_spares(eco))
    spare = wired[0]
    spare_pins = eco["connections"][spare]
    inputs_of, _ = pins_of(eco["spares"][spare]["master"])
    signal_pin = next(pin for pin in inputs_of if pin in spare_pins and not TIE_NET.fullmatch(spare_pins[pin]))
    other_net = next(net for net in sorted(eco["nets"])
                     if not TIE_NET.fullmatch(net) and net not in spare_pins.values())
    free = next(name for name in sorted(eco["spares"])
                if name not in wired and not is_tie(name) and "A" in eco["connections"][name]
                and eco["connections"][name]["A"] == tie_nets(eco["spares"][name]["group"])[0])
    low, high = tie_nets(eco["spares"][free]["group"])
    if eco["site"] is None:
        raise ValueError(f"{eco['path']}: no ROW line to take the site width from")

    def left_out(data):
        del data["used"][spare]

    def extra(data):
        data["used"][free] = (eco["spares"][free]["master"], dict(eco["connections"][free]))

    def moved(data):
        data["eco"]["spares"][free]["x"] += eco["site"]

    def unfixed(data):
        data["eco"]["spares"][free]["status"] = "PLACED"

    def retied(data):
        move_pin(data["eco"], free, "A", high)

    def rewired(data):
        move_pin(data["eco"], spare, signal_pin, other_net)

    def unmarked(data):
        data["listing"][spare]["pins"] = None

    variants = [
        (f"{spare} left out of the used list", left_out, 1, spare),
        (f"{free} added to the used list", extra, 1, free),
        (f"{free} moved by one site", moved, 2, free),
        (f"{free} PLACED, not FIXED", unfixed, 2, free),
        (f"{free} A moved from {low} to {high}", retied, 2, free),
        (f"{spare} {signal_pin} on {other_net}, not {spare_pins[signal_pin]}", rewired, 1, spare),
        (f"{spare} without its used mark in the list", unmarked, 3, spare),
    ]
    caught = 0
    for index, (title, breaker, item, name) in enumerate(variants, 1):
        data = {key: copy.deepcopy(inputs[key]) for key in ("base", "eco", "used", "listing")}
        data["errors"] = {}
        breaker(data)
        results = run_items(data, quiet=True)
        hits = [fault for fault in results[item] if name in fault]
        others = [str(other) for other, faults in results.items() if faults and other != item]
        caught += bool(hits)
        if hits:
            print(f"variant {index}, {title}: FAIL  {item} {ITEMS[item]}: {hits[0]}"
                  + (f" (item {' and '.join(others)} fails too)" if others else ""))
        else:
            print(f"variant {index}, {title}: item {item} passes")
    print(f"{'PASS' if caught == len(variants) else 'FAIL'}  self-test: {caught} of {len(variants)} broken copies "
          "fail on their item")
    return caught == len(variants)


def main():
    parser = argparse.ArgumentParser(description="Hold the spares of a metal-only ECO to its base layout, its used "
                                                 "list and its spare list.")
    parser.add_argument("--base", required=True, metavar="DEF", help="the routed base layout")
    parser.add_argument("--eco", required=True, metavar="DEF", help="the layout after the metal-only change")
    parser.add_argument("--used", required=True, metavar="FILE", help="spares_used.tsv written beside the ECO's DEF")
    parser.add_argument("--list", required=True, metavar="FILE", help="the ECO level's spare list")
    parser.add_argument("--self-test", action="store_true",
                        help="then break copies of the inputs and fail unless each copy fails on its item")
    arguments = parser.parse_args()

    print(f"ECO spares of {arguments.eco} against {arguments.base}")
    inputs = {"errors": {}}
    readers = [("base", lambda: read_layout(arguments.base, nets=True)),
               ("eco", lambda: read_layout(arguments.eco, nets=True)),
               ("used", lambda: read_used(arguments.used)),
               ("listing", lambda: read_listing(arguments.list))]
    for key, reader in readers:
        try:
            inputs[key] = reader()
        except (OSError, ValueError, IndexError) as error:
            inputs["errors"][key] = f"{type(error).__name__}: {error}"
            print(f"FAIL  reading {key}: {error}")
    results = run_items(inputs)
    failed = [str(item) for item, faults in results.items() if faults]

    if arguments.self_test:
        if failed:
            print("FAIL  self-test: the check does not pass on the given inputs, so broken copies prove nothing")
            failed.append("self-test")
        else:
            try:
                if not self_test(inputs):
                    failed.append("self-test")
            except Exception as error:
                print(f"FAIL  self-test cannot run: {type(error).__name__}: {error}")
                failed.append("self-test")

    if failed:
        print(f"ECO spares FAIL (item {', '.join(failed)})")
        return 1
    print("ECO spares PASS" + (", and every broken copy failed on its item" if arguments.self_test else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
