#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, kit_lefs, read_pin_directions, read_verilog  # noqa: E402

# LIMITS
# Times in ps. A port register may stand 5% of its clock's period from the
# mean arrival of every register of that clock.
INSERTION_MAX = 595
INSERTION_AIM = 560                 # 35 ps kept for the second revision and the ECOs
SKEW_MAX = 100
PERIODS = {"clk": 943, "hclk": 2500}
PORT_SHARE = 0.05
ROOT_FANOUT_MAX = 64                # more pins on a clock port's net means no tree
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Interface ports of the top in functional mode, by clock.
PORT_GROUPS = {
    "skate_pb": {
        "clk": re.compile(r"^(in_|desc_|c\d_)"),
        "hclk": re.compile(r"^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hrdata|hresp)$"),
    },
    "pb_slice": {
        "clk": re.compile(r"^(hdr_|gth_)"),
    },
}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")


class Flat:
    """The top and its slices as one graph of leaf pins, named as the timer names them."""

    def __init__(self, netlists, top):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_verilog(path))
        if top not in self.modules:
            raise NetlistError(f"no module {top}")
        self.top = top
        self.masters = read_pin_directions(kit_lefs())
        self.maps = {}

    def tables(self, name):
        """Per module: net to loads [(instance, pin)] and net to driver (instance, pin)."""
        if name in self.maps:
            return self.maps[name]
        module = self.modules[name]
        loads, drivers, outputs = {}, {}, {}
        for instance, (master, pins) in module.instances.items():
            directions = self.directions(master)
            for pin, bits in pins.items():
                if master in self.modules:
                    names = self.modules[master].bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                for bit, sub in zip(bits, names):
                    if directions.get(pin) == "output":
                        drivers[bit] = (instance, sub)
                        outputs.setdefault(instance, []).append((sub, bit))
                    else:
                        loads.setdefault(bit, []).append((instance, sub, directions.get(pin)))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("=", left, "assign"))
            drivers[left] = ("=", right)
        self.maps[name] = (loads, drivers, outputs)
        return self.maps[name]

    def directions(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port: module.direction[port] for port in module.ports}
        return self.masters.get(master, {})

    def forward(self, ports):
        """Registers whose data input a path from these top ports reaches."""
        found = set()
        stack = [(self.top, "", bit) for port in ports for bit in self.modules[self.top].bits(port)]
        seen = set()
        while stack:
            module_name, prefix, net = stack.pop()
            if (module_name, prefix, net) in seen:
                continue
            seen.add((module_name, prefix, net))
            module = self.modules[module_name]
            loads, _, outputs = self.tables(module_name)
            for instance, pin, direction in loads.get(net, []):
                if instance == "=":
                    stack.append((module_name, prefix, pin))
                    continue
                master = module.instances[instance][0]
                if master in self.modules:
                    stack.append((master, f"{prefix}{instance}/", pin))
                elif SEQUENTIAL.match(master):
                    if pin == "D":
                        found.add(f"{prefix}{instance}/CLK")
                else:
                    for _, bit in outputs.get(instance, []):
                        stack.append((module_name, prefix, bit))
            if prefix and module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "output":
                stack.append(self.parent_net(prefix, net))
        return found

    def backward(self, ports):
        """Registers whose output reaches these top ports."""
        found = set()
        stack = [(self.top, "", bit) for port in ports for bit in self.modules[self.top].bits(port)]
        seen = set()
        while stack:
            module_name, prefix, net = stack.pop()
            if (module_name, prefix, net) in seen:
                continue
            seen.add((module_name, prefix, net))
            module = self.modules[module_name]
            _, drivers, _ = self.tables(module_name)
            driver = drivers.get(net)
            if driver is None:
                if prefix and module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                    stack.append(self.parent_net(prefix, net))
                continue
            instance, pin = driver
            if instance == "=":
                stack.append((module_name, prefix, pin))
                continue
            master, pins = module.instances[instance]
            if master in self.modules:
                stack.append((master, f"{prefix}{instance}/", pin))
            elif SEQUENTIAL.match(master):
                found.add(f"{prefix}{instance}/CLK")
            else:
                directions = self.directions(master)
                for name, bits in pins.items():
                    if directions.get(name) == "input":
                        stack += [(module_name, prefix, bit) for bit in bits]
        return found

    def parent_net(self, prefix, port_bit):
        """The net in the parent module that a block's port bit meets."""
        path = prefix.rstrip("/").split("/")
        parent = self.top
        for instance in path[:-1]:
            parent = self.modules[parent].instances[instance][0]
        master, pins = self.modules[parent].instances[path[-1]]
        port = re.sub(r"\[\d+\]$", "", port_bit)
        index = self.modules[master].bits(port).index(port_bit)
        parent_prefix = "/".join(path[:-1]) + "/" if len(path) > 1 else ""
        return parent, parent_prefix, pins[port][index]


def port_registers(netlists, top):
    flat = Flat(netlists, top)
    module = flat.modules[top]
    registers = {}
    for clock, pattern in PORT_GROUPS[top].items():
        inputs = [port for port in module.ports if pattern.search(port) and module.direction[port] == "input"]
        outputs = [port for port in module.ports if pattern.search(port) and module.direction[port] == "output"]
        registers[clock] = flat.forward(inputs) | flat.backward(outputs)
    return registers


def read_report(path):
    report = {"arrivals": {}, "roots": {}, "annotation": []}
    ended = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("design", "mode", "corner"):
            report[words[0]] = words[1]
        elif words[0] == "annotation":
            report["annotation"].append(" ".join(words[1:]))
        elif words[0] in ("worst", "tns") and len(words) == 3:
            report[f"{words[0]}_{words[1]}"] = float(words[2])
        elif words[0] == "root" and len(words) == 3:
            report["roots"][words[1]] = int(words[2])
        elif words[0] == "arrival" and len(words) == 6:
            clock, pin, master, early, late = words[1:]
            if early == "---" or late == "---":
                raise ValueError(f"{path}: no arrival at {pin}")
            report["arrivals"].setdefault(clock, []).append((pin.replace("\\", ""), master, float(early), float(late)))
        elif words[0] == "cluster" and len(words) == 7 and words[3] == "hold":
            if words[5] == "---":
                raise ValueError(f"{path}: no hold path at the {words[2]} of {words[1]}")
            report.setdefault("cluster", []).append((words[1], words[2], int(words[4]), float(words[5]), words[6]))
        elif words[0] == "end":
            ended = True
        else:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path}: the report has no end")
    return report


def main():
    parser = argparse.ArgumentParser(description="Clock figures and slack of the flat top, from the timer's reports.")
    parser.add_argument("design", choices=sorted(PORT_GROUPS))
    parser.add_argument("reports", help="folder with MODE_CORNER.txt")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then the slice's")
    parser.add_argument("--source", required=True, help="what the netlists and parasitics are, for the output")
    parser.add_argument("--runs", nargs="+", default=[f"{mode}_{corner}" for mode in MODES for corner in CORNERS],
                        help="MODE_CORNER reports to read; default all")
    args = parser.parse_args()

    failures = []
    print(f"flat timing of {args.design} from {args.source}")

    def judge(condition, text):
        print(("ok   " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    try:
        registers = port_registers(args.netlists, args.design)
        reports = {}
        for run in args.runs:
            mode, _, corner = run.partition("_")
            if mode not in MODES or corner not in CORNERS:
                raise ValueError(f"no such run {run}")
            path = os.path.join(args.reports, f"{run}.txt")
            if not os.path.isfile(path):
                raise ValueError(f"no report {path}")
            reports[mode, corner] = read_report(path)
            if reports[mode, corner].get("design") != args.design:
                raise ValueError(f"{path} is a report of {reports[mode, corner].get('design')}")
    except (NetlistError, ValueError, OSError) as fault:
        print(f"FAIL {fault}")
        print(f"clock figures {args.design}: FAIL")
        return 1

    # CLOCK TREES
    for corner in [corner for corner in CORNERS if ("func", corner) in reports]:
        report = reports["func", corner]
        for clock, period in PERIODS.items():
            if clock not in PORT_GROUPS[args.design]:
                continue
            pins = report["roots"].get(clock)
            judge(pins is not None and pins <= ROOT_FANOUT_MAX,
                  f"{clock} {corner}: the port's net reaches {pins} pins, a built tree at most {ROOT_FANOUT_MAX}")
            arrivals = report["arrivals"].get(clock, [])
            flops = [item for item in arrivals if not item[1].startswith(("fakeram", "ICG"))]
            if not flops:
                judge(False, f"{clock} {corner}: no register arrival")
                continue
            middle = {pin: (early + late) / 2 for pin, _, early, late in flops}
            latest = max(flops, key=lambda item: item[3])
            judge(latest[3] <= INSERTION_MAX,
                  f"{clock} {corner}: insertion delay {latest[3]:.1f} ps at most {INSERTION_MAX} "
                  f"({len(flops)} flops, latest {latest[0]})")
            if clock == "clk":
                judge(latest[3] <= INSERTION_AIM,
                      f"{clock} {corner}: insertion delay {latest[3]:.1f} ps within the aim of {INSERTION_AIM}")
            skew = max(middle.values()) - min(middle.values())
            judge(skew <= SKEW_MAX, f"{clock} {corner}: skew {skew:.1f} ps at most {SKEW_MAX} "
                  f"(arrivals {min(middle.values()):.1f} to {max(middle.values()):.1f} ps)")
            mean = statistics.fmean(middle.values())
            ports = [pin for pin in registers[clock] if pin in middle]
            missing = len(registers[clock]) - len(ports)
            if not ports or missing:
                judge(False, f"{clock} {corner}: {missing} of {len(registers[clock])} port registers have no arrival")
                continue
            worst = max(ports, key=lambda pin: abs(middle[pin] - mean))
            spread = abs(middle[worst] - mean)
            limit = PORT_SHARE * period
            inside = sum(1 for pin in ports if "/" in pin.rsplit("/", 1)[0])
            judge(spread <= limit,
                  f"{clock} {corner}: port registers within {spread:.1f} ps of the mean arrival {mean:.1f} ps, "
                  f"at most {limit:.0f} ({len(ports)} registers, {inside} inside the slices, worst {worst})")
            memories = [item for item in arrivals if item[1].startswith("fakeram")]
            if memories:
                print(f"note {clock} {corner}: memory clock pins {min(item[2] for item in memories):.1f} "
                      f"to {max(item[3] for item in memories):.1f} ps, not counted as flops")

    # SLACK
    for (mode, corner), report in reports.items():
        for side in ("setup", "hold"):
            worst = report.get(f"worst_{side}")
            total = report.get(f"tns_{side}")
            judge(worst is not None and worst >= 0,
                  f"{mode} {corner} {side}: worst slack {worst} ps, total negative {total} ps")
        if args.design == "skate_pb" and mode == "func":
            judge(len(report.get("cluster", [])) == 16,
                  f"{mode} {corner}: hold read at the outputs and inputs of 8 slices' cluster ports "
                  f"({len(report.get('cluster', []))} of 16 lines)")
        for column, side, count, slack, end in report.get("cluster", []):
            judge(slack >= 0, f"{mode} {corner} hold at the {side} of {column}: worst slack {slack:.2f} ps "
                              f"({count} ports, at {end})")
        for line in report["annotation"]:
            if re.search(r"Found [1-9]\d* unannotated", line):
                print(f"note {mode} {corner}: {line}")

    print(f"clock figures {args.design}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
