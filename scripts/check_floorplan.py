#!/usr/bin/env python3
import argparse
import contextlib
import fnmatch
import glob
import io
import math
import os
import re
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# FLOORPLAN TARGETS
TOP = {
    "slices": 8,
    "channel_max": 12.0,       # between neighbouring slices
    "spine_min": 86.94,        # through wires at three quarters of the usable tracks
    "strip_min": 4.0,          # port strips along north and south
    "east_keep": 12.0,         # east zone beyond the strip that the late change gives up
    "strip_share": 0.05,
    "utilization_max": 0.70,
    "chains": 19,
    "trunk_keep": 3.0,         # spare cells from the trunk's line along the middle of the spine
}
SLICE = {
    "utilization_min": 0.45,
    "utilization_max": 0.56,   # 50% at the start, 56% in the revision without the east strip
    "chains": 2,
}

# SPARE PLAN
SPARE_KINDS = {
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "inv_0": "INVx2_ASAP7_75t_R",
    "inv_1": "INVx2_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "buf_2": "BUFx2_ASAP7_75t_R",
    "buf_4": "BUFx4_ASAP7_75t_R",
    "delay": "HB2xp67_ASAP7_75t_R",
    "flop": "DFFHQNx1_ASAP7_75t_R",
    "flop_rst": "DFFASRHQNx1_ASAP7_75t_R",
}
SPARE_TIES = {"tielo": ("TIELOx1_ASAP7_75t_R", "L", "lo"), "tiehi": ("TIEHIx1_ASAP7_75t_R", "H", "hi")}
SPARE_HIGH = {"flop_rst": ("RESETN", "SETN")}  # set and reset held inactive, every other input low
SPARE_REACH = 40.0                             # cell centre to a complete group's centre
SPARE_FLOPS = "spare_g*_flop*"

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failure(Exception):
    pass


# LEF
def read_lef(path, masters):
    text = open(path).read()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = macro.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        cls = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
        pins = {}
        layers = set()
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            layers.update(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2)))
        obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
        if obstruction:
            layers.update(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)))
        masters[name] = {
            "width": float(size.group(1)) if size else 0.0,
            "height": float(size.group(2)) if size else 0.0,
            "class": " ".join(part for part in cls.groups() if part) if cls else "",
            "pins": pins,
            "layers": layers,
        }


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failure("the DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Failure("the DEF has no rows")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, _, step, _ in rows]

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "net": net,
            "direction": direction.group(1) if direction else "INOUT",
            "layers": set(re.findall(r"\+ LAYER (\S+)", rest)),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "special": "+ SPECIAL" in rest or "+ USE POWER" in rest or "+ USE GROUND" in rest,
        }
        if layer is None and not pins[name]["special"]:
            pins[name]["layers"] = set()
    design["pins"] = pins

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))

    nets = {}
    routed_layers = set()
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections, _, wiring = rest.partition("+")
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", wiring))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for box in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
            blockages.append([int(value) / scale for value in box.groups()])
    design["blockages"] = blockages
    return design


# NETLIST QUERIES
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pins = design["pins"]
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_nets = defaultdict(list)
        for pin, info in self.pins.items():
            self.port_nets[info["net"]].append(pin)
            if info["direction"] == "INPUT":
                self.driver[info["net"]] = ("PIN", pin)
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    continue
                self.net_of[(component, pin)] = net
                direction = self.direction(component, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        if component not in self.components:
            raise Failure(f"a net connects {component}, which is not among the components")
        return self.components[component]["master"]

    def direction(self, component, pin):
        master = self.masters.get(self.master(component))
        if master is None:
            raise Failure(f"no LEF for {self.master(component)}")
        return master["pins"].get(pin, "INOUT")

    def output(self, component):
        master = self.masters[self.master(component)]
        outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
        return self.net_of.get((component, outputs[0])) if len(outputs) == 1 else None


def is_buffer(master):
    return re.match(r"(BUF|INV|HB\d|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master) is not None


def clock_domain(netlist, flop):
    net = netlist.net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return None
        component, pin = netlist.driver[net]
        if component == "PIN":
            return pin
        master = netlist.master(component)
        if master.startswith("ICG"):
            net = netlist.net_of.get((component, "CLK"))
        elif is_buffer(master):
            net = netlist.net_of.get((component, "A"))
        else:
            return None
    return None


def follow_chain(netlist, start_net, end_port, slice_master):
    flops = []
    visits = []
    net = start_net
    current = None
    for _ in range(200000):
        targets = []
        reached_end = False
        frontier = [net]
        seen = set()
        while frontier:
            here = frontier.pop()
            if here in seen:
                continue
            seen.add(here)
            if end_port in netlist.port_nets.get(here, []):
                reached_end = True
            for component, pin in netlist.loads.get(here, []):
                master = netlist.master(component)
                if is_scan_flop(master) and pin == "SI":
                    if component != current:
                        targets.append((component, "QN"))
                elif master == slice_master and pin.startswith("scan_in["):
                    targets.append((component, pin.replace("scan_in", "scan_out")))
                elif is_buffer(master) and pin == "A":
                    frontier.append(netlist.output(component))
                elif component.startswith("scan_out_gate") and pin == "A":
                    frontier.append(netlist.output(component))
        if len(targets) > 1:
            raise Failure(f"chain toward {end_port} forks after {current}: {[t[0] for t in targets]}")
        if not targets:
            if reached_end:
                return flops, visits
            return None, visits
        component, out_pin = targets[0]
        if is_scan_flop(netlist.master(component)):
            flops.append(component)
        else:
            visits.append(component)
        current = component
        net = netlist.net_of.get((component, out_pin))
        if net is None:
            raise Failure(f"{component} {out_pin} drives no net")
    raise Failure(f"chain toward {end_port} does not end")


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)

    def note(self, text):
        print("note  " + text)


def std_cell_area(design, masters):
    area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and master["class"] not in ("CORE WELLTAP", "CORE SPACER", "ENDCAP"):
            area += master["width"] * master["height"]
    return area


def core_box(design):
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + 0.27
    return left, bottom, right, top


def footprint(component, master):
    width, height = master["width"], master["height"]
    if ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_side(pin, die):
    left, bottom, right, top = die
    distances = {
        "west": abs(pin["x"] - left),
        "east": abs(right - pin["x"]),
        "south": abs(pin["y"] - bottom),
        "north": abs(top - pin["y"]),
    }
    return min(distances, key=distances.get)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def check_layers(report, design, masters, level, top_layer, top_supply_layer, flow_dir):
    highest = layer_number(top_layer)
    pin_layers = set()
    for pin in design["pins"].values():
        if not pin["special"]:
            pin_layers.update(pin["layers"])
    report.check(all(layer_number(layer) <= highest for layer in pin_layers),
                 f"signal pins on {sorted(pin_layers)}, at most {top_layer}")
    supply = set(design["special_layers"])
    for pin in design["pins"].values():
        if pin["special"]:
            supply.update(pin["layers"])
    report.check(bool(supply) and all(layer_number(layer) <= layer_number(top_supply_layer) for layer in supply),
                 f"supply wires and pins on {sorted(supply, key=layer_number)}, at most {top_supply_layer}")
    if design["routed_layers"]:
        report.check(all(layer_number(layer) <= highest for layer in design["routed_layers"]),
                     f"signal wires on {sorted(design['routed_layers'], key=layer_number)}, at most {top_layer}")

    settings = []
    for script in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        for line in open(script):
            if "set_routing_layers" in line:
                for layer in re.findall(r"-(?:signal|clock)\s+\S+?-(M\d+)", line):
                    settings.append((os.path.basename(script), layer))
    if settings:
        report.check(all(layer_number(layer) <= highest for _, layer in settings),
                     f"routing layers set by the flow: {settings}, at most {top_layer}")
    elif design["routed_layers"]:
        report.check(False, f"the DEF is routed but no script in {flow_dir} sets the routing layers")
    else:
        report.note(f"no script in {flow_dir} sets routing layers yet; judged again once the design is routed")


def check_scan(report, design, masters, chains, slice_master, pre_stitch, expected_domains):
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in design["components"].items() if is_scan_flop(component["master"])}
    plain = [name for name, component in design["components"].items()
             if is_flop(component["master"]) and not is_scan_flop(component["master"])]
    spares = [name for name in plain if fnmatch.fnmatchcase(name, SPARE_FLOPS)]
    plain = [name for name in plain if name not in spares]
    report.check(all(".meta$" in name for name in plain),
                 f"{len(plain)} plain flops, all first stages of synchronizers")
    if spares:
        report.note(f"{len(spares)} plain flops named {SPARE_FLOPS} left out: they are spares, tied off and "
                    f"outside every chain")

    self_looped = sum(1 for flop in scan_flops
                      if netlist.net_of.get((flop, "SI")) == netlist.net_of.get((flop, "QN")))
    if self_looped:
        text = f"scan chains not yet stitched: {self_looped} of {len(scan_flops)} scan flops read their own output"
        if pre_stitch:
            report.note(text + " (pre-stitch stage)")
        else:
            report.check(False, text)
        return

    in_chain = {}
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in design["pins"] or end not in design["pins"]:
            report.check(False, f"chain {chain} has no port {start} or {end}")
            continue
        flops, visits = follow_chain(netlist, design["pins"][start]["net"], end, slice_master)
        if flops is None:
            report.check(False, f"chain {chain} does not reach {end}")
            continue
        through = [name for name in visits if netlist.master(name) == slice_master]
        domains = {clock_domain(netlist, flop) for flop in flops}
        expected = expected_domains.get(chain)
        text = f"chain {chain}: {len(flops)} flops" + (f" through {', '.join(through)}" if through else "")
        if flops:
            text += f", clock {'/'.join(sorted(str(domain) for domain in domains))}"
        report.check(bool(flops or through) and (expected is None or domains == {expected}), text)
        for flop in flops:
            if flop in in_chain:
                report.check(False, f"{flop} is on chains {in_chain[flop]} and {chain}")
            in_chain[flop] = chain
    missing = scan_flops - set(in_chain)
    report.check(not missing, f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain"
                 + (f", first missing {sorted(missing)[0]}" if missing else ""))


def check_top(report, design, masters, args):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.note(f"die {width:.3f} x {height:.3f} um")

    # A revision that has given up the east strip is held to its own outline,
    # which must be the first revision's less exactly that share.
    share = TOP["strip_share"]
    if args.given_up is not None:
        first = width + args.given_up
        report.check(abs(args.given_up - share * first) <= 0.001,
                     f"die {width:.3f} um wide, {first:.3f} um less {args.given_up:.3f} um "
                     f"({100 * args.given_up / first:.2f}%, wants {100 * share:.0f}%)")
        share = 0.0

    slices = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_slice(\d+)", name)
        if match:
            slices[int(match.group(1))] = component
    report.check(sorted(slices) == list(range(TOP["slices"])), f"slices found: {sorted(slices)}")
    if not slices:
        return
    slice_master = next(iter(slices.values()))["master"]
    if slice_master not in masters:
        raise Failure(f"no LEF for {slice_master}")
    boxes = {index: footprint(component, masters[slice_master]) for index, component in slices.items()}

    # Macro orientation and grid
    for index, component in sorted(slices.items()):
        want = "R0" if index < 4 else "MX"
        have = ORIENT.get(component["orient"], component["orient"])
        report.check(have == want and component["status"] in ("FIXED", "FIRM"),
                     f"u_slice{index} {have} {component['status']}, wants {want} and fixed")
    north = [boxes[index] for index in range(4) if index in boxes]
    south = [boxes[index] for index in range(4, 8) if index in boxes]
    for row in (north, south):
        report.check(all(row[k][0] < row[k + 1][0] for k in range(len(row) - 1)), "slices in column order, west to east")
    if len(north) == 4 and len(south) == 4:
        report.check(min(box[1] for box in north) > max(box[3] for box in south), "slices 0 to 3 north of 4 to 7")

        # Channels and spine
        for row in (north, south):
            for k in range(3):
                gap = row[k + 1][0] - row[k][2]
                report.check(0 < gap <= TOP["channel_max"], f"channel of {gap:.3f} um, at most {TOP['channel_max']}")
        spine = min(box[1] for box in north) - max(box[3] for box in south)
        report.check(spine >= TOP["spine_min"], f"spine {spine:.3f} um high, at least {TOP['spine_min']}")
        strip_north = die[3] - max(box[3] for box in north)
        strip_south = min(box[1] for box in south) - die[1]
        report.check(min(strip_north, strip_south) >= TOP["strip_min"],
                     f"port strips {strip_north:.3f} and {strip_south:.3f} um, at least {TOP['strip_min']}")
        east_zone = die[2] - max(box[2] for box in north + south)
        need = share * width + TOP["east_keep"]
        report.check(east_zone >= need, f"east zone {east_zone:.3f} um, at least {need:.3f}")

    # Keep-outs
    channels = []
    for row in ([0, 1, 2, 3], [4, 5, 6, 7]):
        for left, right in zip(row, row[1:]):
            if left in boxes and right in boxes:
                channels.append((boxes[left][2], boxes[left][1], boxes[right][0], boxes[left][3]))
    intruders = []
    for name, component in design["components"].items():
        if name in ("u_slice%d" % index for index in slices) or component["x"] is None:
            continue
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("CORE"):
            continue
        box = footprint(component, master)
        for area in list(boxes.values()) + channels:
            if box[0] < area[2] - 1e-3 and box[2] > area[0] + 1e-3 and box[1] < area[3] - 1e-3 and box[3] > area[1] + 1e-3:
                intruders.append(name)
                break
    report.check(not intruders, f"{len(intruders)} cells on a slice or in a channel"
                 + (f", first {intruders[0]}" if intruders else ""))
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.check(not unplaced, f"{len(unplaced)} unplaced cells" + (f", first {unplaced[0]}" if unplaced else ""))

    # Utilization
    left, bottom, right, top = core_box(design)
    core = (right - left) * (top - bottom)
    macros = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    utilization = (std_cell_area(design, masters) + macros) / core
    report.check(utilization <= TOP["utilization_max"],
                 f"utilization {100 * utilization:.1f}% (cells and slices over the core), at most {100 * TOP['utilization_max']:.0f}%")

    # Pin sides
    sides = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            report.check(False, f"pin {name} is not placed")
            continue
        sides[name] = pin_side(pin, die)
    wrong = []
    for name, side in sides.items():
        base = name.split("[")[0]
        cluster = re.match(r"c(\d)_", name)
        if cluster:
            index = int(cluster.group(1))
            want = "north" if index < 4 else "south"
            box = boxes.get(index)
            inside = box is not None and box[0] <= design["pins"][name]["x"] <= box[2]
            if side != want or not inside:
                wrong.append(f"{name} {side}")
        elif base == "clk":
            pin = design["pins"][name]
            if side not in ("west", "south") or pin["x"] - die[0] > 10 or pin["y"] - die[1] > 10:
                wrong.append(f"{name} {side} ({pin['x']:.1f}, {pin['y']:.1f})")
        elif base.startswith("desc_"):
            if side != "east":
                wrong.append(f"{name} {side}")
        elif re.match(r"(in_|h|rst_n$|scan_)", base):
            if side != "west":
                wrong.append(f"{name} {side}")
        else:
            wrong.append(f"{name} has no side in the pin plan")
    report.check(not wrong, f"{len(sides) - len(wrong)} of {len(sides)} pins on their edge"
                 + (f", first wrong {wrong[:3]}" if wrong else ""))
    strip = die[2] - share * width
    in_strip = [name for name, side in sides.items()
                if side in ("north", "south") and design["pins"][name]["x"] > strip]
    report.check(not in_strip, f"{len(in_strip)} north or south pins east of {strip:.3f} um"
                 + (f", first {in_strip[0]}" if in_strip else ""))

    # Slice abstract under the top's routes
    slice_layers = {layer for layer in masters[slice_master]["layers"] if re.fullmatch(r"M\d+", layer)}
    report.check(slice_layers and max(map(layer_number, slice_layers)) <= 6,
                 f"{slice_master} abstract uses {sorted(slice_layers, key=layer_number)}, leaving M7 to the top")

    return slice_master


def check_slice(report, design, masters, args):
    die = design["die"]
    report.note(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {name: footprint(component, masters[component["master"]]) for name, component in macros.items()}
    data = sorted((box[0], name) for name, box in boxes.items() if macros[name]["master"] == "fakeram_256x128")
    links = [name for name, component in macros.items() if component["master"] == "fakeram7_256x32"]
    report.check(len(data) == 4 and len(links) == 1, f"{len(data)} data macros and {len(links)} link macro")

    # The memories' pins are on their west edge as drawn. Each data pair must
    # have its pin edges facing across its logic channel.
    def pin_edge(name):
        return "west" if ORIENT.get(macros[name]["orient"]) in ("R0", "MX") else "east"
    for first, second in (data[0:2], data[2:4]):
        pair = (first[1], second[1])
        report.check(pin_edge(pair[0]) == "east" and pin_edge(pair[1]) == "west",
                     f"{pair[0]} and {pair[1]} face each other ({pin_edge(pair[0])}, {pin_edge(pair[1])} pin edges)")
    for name in links:
        report.check(macros[name]["status"] in ("FIXED", "FIRM"), f"{name} fixed")

    # Keep-outs
    left, bottom, right, top = core_box(design)
    outside = [name for name, box in boxes.items()
               if box[0] < left - 1e-3 or box[1] < bottom - 1e-3 or box[2] > right + 1e-3 or box[3] > top + 1e-3]
    report.check(not outside, f"macros inside the core" + (f", not {outside}" if outside else ""))
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[a][2] > boxes[b][0] and boxes[a][1] < boxes[b][3] and boxes[a][3] > boxes[b][1]]
    report.check(not overlaps, "no macros overlap" + (f", {overlaps}" if overlaps else ""))
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if name in macros or master is None or not master["class"].startswith("CORE") or component["x"] is None:
            continue
        box = footprint(component, master)
        if any(box[0] < area[2] - 1e-3 and box[2] > area[0] + 1e-3 and box[1] < area[3] - 1e-3 and box[3] > area[1] + 1e-3
               for area in boxes.values()):
            intruders.append(name)
    report.check(not intruders, f"{len(intruders)} cells on a macro" + (f", first {intruders[0]}" if intruders else ""))
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.check(not unplaced, f"{len(unplaced)} unplaced cells" + (f", first {unplaced[0]}" if unplaced else ""))

    # Utilization
    core = (right - left) * (top - bottom)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    utilization = (std_cell_area(design, masters) + macro_area) / core
    report.check(SLICE["utilization_min"] <= utilization <= SLICE["utilization_max"],
                 f"utilization {100 * utilization:.1f}% (cells and macros over the core), "
                 f"{100 * SLICE['utilization_min']:.0f} to {100 * SLICE['utilization_max']:.0f}%")

    # Cluster ports on the outer (north) edge, the rest on the spine edge
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        count += 1
        side = pin_side(pin, die)
        want = "north" if re.match(r"(hdr|gth)_", name) else "south"
        if side != want:
            wrong.append(f"{name} {side}")
    report.check(not wrong, f"{count - len(wrong)} of {count} pins on their edge" + (f", first wrong {wrong[:3]}" if wrong else ""))


def overlaps(box, area):
    return box[0] < area[2] - 1e-3 and box[2] > area[0] + 1e-3 and box[1] < area[3] - 1e-3 and box[3] > area[1] + 1e-3


def is_standard_cell(master):
    return master["class"].startswith("CORE") and master["class"] not in ("CORE WELLTAP", "CORE SPACER")


def check_spares(report, design, masters, level):
    components = design["components"]
    netlist = Netlist(design, masters)

    # Groups by name
    groups = defaultdict(dict)
    strays = []
    for name in components:
        if not re.match(r"spare_g\d", name):
            continue
        match = re.fullmatch(r"spare_g(\d\d)_(\w+)", name)
        if match and (match.group(2) in SPARE_KINDS or match.group(2) in SPARE_TIES):
            groups[int(match.group(1))][match.group(2)] = name
        else:
            strays.append(name)
    report.check(not strays, f"{len(strays)} cells named spare_g* outside the plan"
                 + (f", first {strays[0]}" if strays else ""))
    if not groups:
        report.check(False, "no spare groups (spare_gNN_KIND) in the DEF")
        return
    numbers = sorted(groups)
    gaps = [f"g{number:02d}" for number in range(numbers[-1] + 1) if number not in groups]
    report.check(not gaps, f"{len(groups)} spare groups, g00 to g{numbers[-1]:02d}"
                 + (f", missing {', '.join(gaps[:3])}" + (f" and {len(gaps) - 3} more" if len(gaps) > 3 else "")
                    if gaps else " without a gap"))
    spares = [name for cells in groups.values() for name in cells.values()]

    # Whole groups, each in one row
    plan = dict(SPARE_KINDS, **{kind: tie[0] for kind, tie in SPARE_TIES.items()})
    complete = {}
    broken = []
    for number, cells in sorted(groups.items()):
        wrong = [kind for kind, master in plan.items()
                 if kind not in cells or components[cells[kind]]["master"] != master]
        rows = {components[name]["y"] for name in cells.values()}
        if wrong:
            broken.append(f"g{number:02d} without its {wrong[0]} ({plan[wrong[0]]})")
        elif len(rows) != 1 or None in rows:
            broken.append(f"g{number:02d} not in one row")
        else:
            boxes = [footprint(components[name], masters[components[name]["master"]]) for name in cells.values()]
            complete[number] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                max(box[2] for box in boxes), max(box[3] for box in boxes))
    report.check(not broken, f"{len(complete)} of {len(groups)} groups complete ({len(plan)} cells), each in one row"
                 + (f", first {broken[0]}" if broken else ""))

    loose = [name for name in spares if components[name]["status"] != "FIXED"]
    report.check(not loose, f"{len(spares) - len(loose)} of {len(spares)} spare cells fixed"
                 + (f", first {loose[0]} {components[loose[0]]['status']}" if loose else ""))

    # Tie-offs and open outputs
    untied = []
    driven = []
    inputs = outputs = 0
    for number, cells in sorted(groups.items()):
        for kind, name in sorted(cells.items()):
            if kind in SPARE_TIES:
                continue
            for pin, direction in masters[components[name]["master"]]["pins"].items():
                net = netlist.net_of.get((name, pin))
                if direction == "OUTPUT":
                    outputs += 1
                    if net is not None:
                        driven.append(f"{name} {pin} on {net}")
                    continue
                if direction != "INPUT":
                    continue
                inputs += 1
                tie = "tiehi" if pin in SPARE_HIGH.get(kind, ()) else "tielo"
                _, output, suffix = SPARE_TIES[tie]
                want = f"spare_g{number:02d}_{suffix}"
                if net is None:
                    untied.append(f"{name} {pin} floating")
                elif net != want:
                    untied.append(f"{name} {pin} on {net}, not {want}")
                elif netlist.driver.get(net) != (cells.get(tie), output):
                    untied.append(f"{name} {pin} on {net}, which spare_g{number:02d}_{tie} does not drive")
    report.check(not untied, f"{inputs - len(untied)} of {inputs} spare inputs tied by their own group "
                 f"({', '.join(sorted({pin for pins in SPARE_HIGH.values() for pin in pins}))} high, the rest low)"
                 + (f", first {untied[0]}" if untied else ""))
    report.check(not driven, f"{outputs - len(driven)} of {outputs} spare outputs open"
                 + (f", first {driven[0]}" if driven else ""))

    # Spare flops off the chains and the clock tree
    flops = [(number, cells[kind]) for number, cells in sorted(groups.items())
             for kind in SPARE_KINDS if kind in cells and is_flop(components[cells[kind]]["master"])]
    clocked = []
    for number, name in flops:
        low = f"spare_g{number:02d}_lo"
        clock = netlist.net_of.get((name, "CLK"))
        domain = clock_domain(netlist, name)
        if is_scan_flop(components[name]["master"]):
            clocked.append(f"{name} is a scan flop")
        elif clock != low or domain is not None:
            clocked.append(f"{name} CLK on {clock}" + (f" from {domain}" if domain else ""))
    report.check(not clocked, f"{len(flops) - len(clocked)} of {len(flops)} spare flops off the scan chains "
                 f"and the clock tree (CLK on the group's low tie)"
                 + (f", first {clocked[0]}" if clocked else ""))

    # Keep-outs
    blocks = [footprint(component, masters[component["master"]]) for component in components.values()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None]
    placed = {name: footprint(components[name], masters[components[name]["master"]])
              for name in spares if components[name]["x"] is not None}
    covered = [name for name, box in placed.items()
               if any(overlaps(box, area) for area in blocks + design["blockages"])]
    report.check(not covered, f"{len(covered)} spare cells on a macro or a placement blockage"
                 + (f", first {covered[0]}" if covered else ""))
    if level == "skate_pb":
        slices = {int(name[7:]): footprint(component, masters[component["master"]])
                  for name, component in components.items() if re.fullmatch(r"u_slice\d+", name)}
        north = [box for index, box in slices.items() if index < 4]
        south = [box for index, box in slices.items() if index >= 4]
        if north and south:
            trunk = (max(box[3] for box in south) + min(box[1] for box in north)) / 2
            keep = TOP["trunk_keep"]
            near = [name for name, box in placed.items() if box[1] - keep < trunk < box[3] + keep]
            report.check(not near, f"{len(near)} spare cells within {keep} um of the trunk line at y {trunk:.3f} um"
                         + (f", first {near[0]}" if near else ""))
        else:
            report.check(False, "no slices north and south of the spine to find the trunk line from")

    # Reach
    spare_names = set(spares)
    cells = [(name, component) for name, component in components.items()
             if name not in spare_names and component["x"] is not None and is_standard_cell(masters[component["master"]])]
    centres = {number: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for number, box in complete.items()}
    worst = (0.0, None, None)
    for name, component in cells:
        box = footprint(component, masters[component["master"]])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, number = min(((math.hypot(x - centre[0], y - centre[1]), number)
                                for number, centre in centres.items()), default=(math.inf, None))
        if distance > worst[0]:
            worst = (distance, name, number)
    distance, name, number = worst
    report.check(distance <= SPARE_REACH,
                 f"reach {distance:.1f} um at worst ({name}" + (f" to g{number:02d}" if number is not None else "")
                 + f"), at most {SPARE_REACH} to a complete group")

    # Summary
    kinds = Counter(re.fullmatch(r"spare_g\d\d_(\w+)", name).group(1) for name in spares)
    report.note(f"{len(groups)} spare groups, {len(spares)} cells: "
                + ", ".join(f"{kind} {kinds[kind]}" for kind in list(SPARE_KINDS) + list(SPARE_TIES)))
    total = len(cells) + len(placed)
    report.note(f"spares {len(placed)} of {total} placed standard cells ({100 * len(placed) / max(total, 1):.2f}%), "
                f"worst reach {distance:.1f} um at {name}")


# SPARE SELF-TEST
def edit_section(text, name, pattern, replacement):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"the DEF has no {name} section")
    body, edits = re.subn(pattern, replacement, match.group(2), flags=re.M)
    if not edits:
        raise Failure(f"nothing in {name} matches {pattern}")
    statements = r"^\s*- "
    count = int(match.group(1)) - len(re.findall(statements, match.group(2), re.M)) \
        + len(re.findall(statements, body, re.M))
    return text[:match.start()] + f"{name} {count} ;\n" + body + text[match.end(2):], edits


def drop_groups(text, pattern):
    text, _ = edit_section(text, "COMPONENTS", rf"^\s*- spare_{pattern}_\w+ [^;]*;\n", "")
    text, _ = edit_section(text, "NETS", rf"^\s*- spare_{pattern}_\w+ [^;]*;\n", "")
    return text


def float_input(text, group):
    text, _ = edit_section(text, "NETS", rf"\( spare_{group}_nand2_0 A \) ?", "")
    return text


def unfix(text, group):
    text, _ = edit_section(text, "COMPONENTS", rf"^(\s*- spare_{group}_xor2 \S+ \+ )FIXED", r"\1PLACED")
    return text


def clock_flop(text, group, clock):
    text, _ = edit_section(text, "NETS", rf"\( spare_{group}_flop CLK \) ?", "")
    text, _ = edit_section(text, "NETS", rf"^(\s*- {re.escape(clock)} )", rf"\1( spare_{group}_flop CLK ) ")
    return text


def move_group(text, group, dx, dy):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}"
    text, _ = edit_section(text, "COMPONENTS", rf"^(\s*- spare_{group}_\w+ \S+ \+ FIXED \( )(-?\d+) (-?\d+)", shift)
    return text


def quiet_check(args, def_file):
    with contextlib.redirect_stdout(io.StringIO()):
        return run_check(args, def_file)


def self_test_spares(args):
    report = Report()
    print(f"{args.level}: spare self-test on {args.def_file}")
    try:
        if not os.path.exists(args.def_file):
            raise Failure(f"missing DEF {args.def_file}")
        text = open(args.def_file).read()
        baseline = quiet_check(args, args.def_file)
        if baseline.spare_failures is None:
            raise Failure(f"the spare check did not run on {args.def_file}: {baseline.failures[-1:]}")
        report.check(not baseline.spare_failures, "the placed DEF meets the spare plan"
                     + (f", not: {baseline.spare_failures[0]}" if baseline.spare_failures else ""))
        groups = sorted(set(re.findall(r"^\s*- spare_(g\d\d)_tielo ", text, re.M)))
        clock = re.search(r"^\s*- clk \+ NET (\S+)", text, re.M)
        if not groups or not clock:
            raise Failure("the DEF has no spare groups or no clk port to break")
        group = groups[len(groups) // 2]
        clock = clock.group(1)

        # Targets to move the group onto: the first macro, and at the top the
        # trunk line along the middle of the spine
        masters = read_masters(args.lef)
        design = read_def(args.def_file)
        scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        components = design["components"]
        origin = min((components[name]["x"], components[name]["y"]) for name in components
                     if name.startswith(f"spare_{group}_"))
        row_height = masters[components[f"spare_{group}_tielo"]["master"]]["height"]
        blocks = sorted((name, footprint(component, masters[component["master"]]))
                        for name, component in components.items()
                        if masters[component["master"]]["class"].startswith("BLOCK"))
        if not blocks:
            raise Failure("the DEF has no macro to move a spare group onto")
        macro, box = blocks[0]
        onto_macro = (round(((box[0] + box[2]) / 2 - origin[0]) * scale),
                      round(((box[1] + box[3]) / 2 - origin[1]) * scale))
        macro_lines = {"pb_slice": r"^\d+ cells on a macro, first spare_",
                       "skate_pb": r"^\d+ cells on a slice or in a channel"}

        # Each copy must fail on every pattern of the first list and may fail
        # on those of the second. One group gone need not break the reach,
        # since neighbouring groups overlap, so the last case keeps a single
        # group to see the reach fail.
        last = groups[-1]
        cases = [
            (f"{group} removed", lambda: drop_groups(text, group),
             [rf"spare groups, .* missing {group}\b"], [r"^reach "]),
            (f"spare_{group}_nand2_0 A floating", lambda: float_input(text, group),
             [rf"spare inputs tied .* first spare_{group}_nand2_0 A floating$"], []),
            (f"spare_{group}_xor2 placed, not fixed", lambda: unfix(text, group),
             [rf"spare cells fixed, first spare_{group}_xor2 PLACED$"], []),
            (f"spare_{group}_flop CLK on {clock}", lambda: clock_flop(text, group, clock),
             [rf"spare inputs tied .* first spare_{group}_flop CLK on {re.escape(clock)}, not spare_{group}_lo$",
              rf"spare flops off .* first spare_{group}_flop CLK on {re.escape(clock)} from "], []),
            (f"every group but {last} removed", lambda: drop_groups(text, rf"(?!{last})g\d\d"),
             [r"spare groups, .* missing g00\b", r"^reach .* to " + last], []),
            (f"{group} moved onto {macro}", lambda: move_group(text, group, *onto_macro),
             [rf"spare cells on a macro or a placement blockage, first spare_{group}_", macro_lines[args.level]],
             [r"^reach "]),
        ]
        if args.level == "skate_pb":
            slices = {int(name[7:]): footprint(component, masters[component["master"]])
                      for name, component in components.items() if re.fullmatch(r"u_slice\d+", name)}
            if sorted(slices) != list(range(TOP["slices"])):
                raise Failure("the DEF lacks slices to find the trunk line from")
            trunk = (max(box[3] for index, box in slices.items() if index >= 4)
                     + min(box[1] for index, box in slices.items() if index < 4)) / 2
            onto_trunk = round((trunk - row_height / 2 - origin[1]) * scale)
            cases.append((f"{group} moved onto the trunk line", lambda: move_group(text, group, 0, onto_trunk),
                          [rf"spare cells within .* of the trunk line .* first spare_{group}_"], [r"^reach "]))
        with tempfile.TemporaryDirectory(prefix="spares_") as folder:
            for index, (title, breaker, required, allowed) in enumerate(cases):
                path = os.path.join(folder, f"broken_{index}.def")
                with open(path, "w") as handle:
                    handle.write(breaker())
                result = quiet_check(args, path)
                fresh = list((Counter(result.failures) - Counter(baseline.failures)).elements())
                hits = [[line for line in fresh if re.search(pattern, line)] for pattern in required]
                unexpected = [line for line in fresh
                              if not any(re.search(pattern, line) for pattern in required + allowed)]
                met = all(len(lines) == 1 for lines in hits) and not unexpected
                report.check(met, f"{title}: fails on {len(fresh)} line(s), wants {len(required)}"
                             + (f" (and at most {len(allowed)} more)" if allowed else ""))
                for line in fresh:
                    print(f"      FAIL  {line}")
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    if report.failures:
        print(f"{len(report.failures)} failed")
        return 1
    print("spare self-test passed: every broken copy failed on exactly its fault")
    return 0


def read_masters(extra):
    masters = {}
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]
    for path in lefs + extra:
        if not os.path.exists(path):
            raise Failure(f"missing LEF {path}")
        read_lef(path, masters)
    return masters


def run_check(args, def_file):
    report = Report()
    report.spare_failures = None
    try:
        masters = read_masters(args.lef)
        if not os.path.exists(def_file):
            raise Failure(f"missing DEF {def_file}")
        design = read_def(def_file)
        missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if missing:
            raise Failure(f"no LEF for {missing}")

        limits_path = args.limits or f"signoff/{args.level}.limits.toml"
        with open(limits_path, "rb") as handle:
            routing = tomllib.load(handle).get("routing")
        if not routing or "top_layer" not in routing or "top_supply_layer" not in routing:
            raise Failure(f"{limits_path} has no [routing] top_layer and top_supply_layer")

        print(f"{args.level}: {def_file}")
        if args.level == "skate_pb":
            slice_master = check_top(report, design, masters, args)
            domains = {16: "clk", 17: "clk", 18: "hclk"}
            check_scan(report, design, masters, TOP["chains"], slice_master, args.pre_stitch, domains)
        else:
            check_slice(report, design, masters, args)
            check_scan(report, design, masters, SLICE["chains"], None, args.pre_stitch, {0: "clk", 1: "clk"})
        if args.no_spares:
            report.note("no spare cells asked of this DEF")
        else:
            first = len(report.failures)
            check_spares(report, design, masters, args.level)
            report.spare_failures = report.failures[first:]
        check_layers(report, design, masters, args.level, routing["top_layer"], routing["top_supply_layer"],
                     args.flow or f"flow/{args.level}")
    except (Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        report.failures.append(str(error))
    return report


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan, scan and spare targets.")
    parser.add_argument("level", choices=["skate_pb", "pb_slice"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="abstracts beyond the kit's (the slice's at the top)")
    parser.add_argument("--limits", help="locked limits; default signoff/LEVEL.limits.toml")
    parser.add_argument("--flow", help="folder of the level's layout scripts; default flow/LEVEL")
    parser.add_argument("--pre-stitch", action="store_true", help="the DEF is from before the scan chains are stitched")
    parser.add_argument("--given-up", type=float, metavar="UM",
                        help="width of the east strip that this revision has given up (the second revision)")
    parser.add_argument("--no-spares", action="store_true",
                        help="the DEF is a hand-written floorplan case without spare cells")
    parser.add_argument("--self-test-spares", action="store_true",
                        help="break copies of the DEF's spares and fail unless the check catches each exactly")
    args = parser.parse_args()

    if args.self_test_spares:
        if args.no_spares:
            parser.error("--self-test-spares needs the spares that --no-spares leaves out")
        return self_test_spares(args)
    report = run_check(args, args.def_file)
    if report.failures:
        print(f"{len(report.failures)} failed")
        return 1
    print("floorplan, scan and spare targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
