#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatesim import cell_models, port_declarations, simulate  # noqa: E402
from netlist import Drivers, NetlistError, cell_kind, kit_lefs, read_pin_directions, read_verilog  # noqa: E402

# PATTERN
# Pairs of equal bits show a dropped or doubled flop, and the walking one and
# zero fix the exact length. Chain k gets the pattern k cycles late, so that
# two chains crossed over do not pass.
PATTERN = [0, 0, 1, 1] * 8 + [1] + [0] * 15 + [0] + [1] * 15
HALF_PERIOD_NS = 5                  # 100 MHz shift clock


class ChainBreak(Exception):
    pass


class Design:
    def __init__(self, netlists):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_verilog(path))
        self.masters = read_pin_directions(kit_lefs())
        self.drivers = {}
        self.chains = {}

    def driver_map(self, name):
        if name not in self.drivers:
            self.drivers[name] = Drivers(self.modules[name], self.masters, self.modules)
        return self.drivers[name]

    def reaches_port(self, module_name, net, port):
        """Whether a net comes from an input port through buffers and inverters."""
        drivers = self.driver_map(module_name)
        for _ in range(64):
            source = drivers.source(net)
            if source[0] == "port":
                return source[1] == port
            if source[0] != "inst":
                return False
            master, pins = self.modules[module_name].instances[source[1]]
            if cell_kind(master) not in ("buffer", "inverter"):
                return False
            net = pins["A"][0]
        return False

    def chain(self, module_name, index):
        """Length, inversion and flops of chain index, traced from its output back to its input."""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module_name)
        start = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        length = 0
        inverted = 0
        flops = []
        visited = set()
        while True:
            if net in visited:
                raise ChainBreak(f"chain {index} of {module_name} loops at net {net}")
            visited.add(net)
            source = drivers.source(net)
            if source[0] == "port":
                if source[1] != start:
                    raise ChainBreak(f"chain {index} of {module_name} starts at port {source[1]}, not {start}")
                break
            if source[0] != "inst":
                place = f"at the scan input of {flops[-1]}" if flops else f"at {net}"
                what = f"reads {source[1]}" if source[0] == "const" else "has no driver"
                raise ChainBreak(f"chain {index} of {module_name} is cut {place}, which {what}")
            name, pin = source[1], source[2]
            master, pins = module.instances[name]
            kind = cell_kind(master)
            if master in self.modules and pin.startswith("scan_out["):
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_length, inner_inverted, _ = self.chain(master, inner)
                length += inner_length
                inverted ^= inner_inverted
                flops.append(f"{name}/chain {inner}")
                bits = self.modules[master].bits("scan_in")
                net = pins["scan_in"][bits.index(f"scan_in[{inner}]")]
            elif kind == "scan_flop" and pin == "QN":
                length += 1
                inverted ^= 1
                flops.append(name)
                net = pins["SI"][0]
            elif kind == "buffer":
                net = pins["A"][0]
            elif kind == "inverter":
                inverted ^= 1
                net = pins["A"][0]
            elif kind == "and2":
                enables = [self.reaches_port(module_name, pins[input_pin][0], "scan_en") for input_pin in ("A", "B")]
                if enables.count(True) != 1:
                    raise ChainBreak(f"chain {index} of {module_name}: gate {name} is not gated by scan_en")
                net = pins["B" if enables[0] else "A"][0]
            else:
                raise ChainBreak(f"chain {index} of {module_name} passes {name} ({master}) at pin {pin}")
        flops.reverse()
        self.chains[key] = (length, inverted, flops)
        return self.chains[key]


def chain_count(module):
    return module.width("scan_out")


def testbench(module, cycles, path):
    declarations, connections = port_declarations(module, {"clk", "hclk", "scan_en", "scan_in"})
    width = chain_count(module)
    pattern = "".join(str(bit) for bit in reversed(PATTERN))
    clocks = [port for port in ("clk", "hclk") if port in module.ports]
    text = f"""`timescale 1ns/1ps
module scan_flush_tb;
{declarations}
  reg [{len(PATTERN) - 1}:0] pattern = {len(PATTERN)}'b{pattern};
  integer cycle;
  integer chain;

  {module.name} dut (
{connections}
  );

  // CLOCKS
  initial begin
{"".join(f"    {clock} = 1'b0;{chr(10)}" for clock in clocks)}  end
{"".join(f"  always #{HALF_PERIOD_NS} {clock} = ~{clock};{chr(10)}" for clock in clocks)}
  // SHIFT
  // Inputs change and outputs are read at the falling edge, away from the
  // rising edge that shifts the chains.
  initial begin
    scan_en = 1'b1;
    scan_in = {width}'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < {width}; chain = chain + 1) begin
        scan_in[chain] = cycle >= chain && cycle - chain < {len(PATTERN)} ? pattern[cycle - chain] : 1'b0;
      end
      @(negedge {clocks[0]});
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""
    open(path, "w").write(text)


def read_log(path, width):
    outputs = {}
    finished = False
    for line in open(path):
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            bits = match.group(2).lower()
            if len(bits) != width:
                raise ValueError(f"unparsed line: {line.strip()}")
            outputs[int(match.group(1))] = bits[::-1]      # index by chain
        elif line.startswith("SHIFT END"):
            finished = True
        elif line.startswith("SHIFT"):
            raise ValueError(f"unparsed line: {line.strip()}")
    return outputs, finished


def measured_latency(outputs, chain, cycles):
    """The length and inversion at which the whole pattern leaves the chain, or None."""
    for inverted in (0, 1):
        for cycle in range(cycles - len(PATTERN) + 1):
            if all(outputs.get(cycle + offset, "")[chain:chain + 1] == str(PATTERN[offset] ^ inverted)
                   for offset in range(len(PATTERN))):
                return cycle + 1 - chain, inverted
    return None


def check(design_name, netlists, out, timeout):
    os.makedirs(out, exist_ok=True)
    failures = []
    design = Design(netlists)
    if design_name not in design.modules:
        raise NetlistError(f"no module {design_name} in {', '.join(netlists)}")
    module = design.modules[design_name]
    width = chain_count(module)

    # CHAINS IN THE NETLIST
    expected = {}
    for chain in range(width):
        try:
            length, inverted, _ = design.chain(design_name, chain)
            expected[chain] = (length, inverted)
        except ChainBreak as fault:
            failures.append(str(fault))
            print(f"FAIL {fault}")
    cycles = max([length for length, _ in expected.values()] + [0]) + len(PATTERN) + width + 4

    # SIMULATION
    bench = os.path.join(out, "scan_flush_tb.v")
    testbench(module, cycles, bench)
    log = os.path.join(out, "scan_flush.log")
    status = simulate("scan_flush_tb", cell_models(os.path.join(out, "models")) + netlists + [bench], out, log, timeout)
    if status != 0:
        failures.append(f"simulator exit {status}, see {log}")
        print(f"FAIL simulator exit {status}, see {log}")
    outputs, finished = read_log(log, width)
    if not finished:
        failures.append(f"the simulation did not reach its end, see {log}")
        print(f"FAIL the simulation did not reach its end, see {log}")

    # PATTERN AT EACH OUTPUT
    for chain in range(width):
        seen = measured_latency(outputs, chain, cycles)
        seen_text = f"seen after {seen[0]} cycles{', inverted' if seen[1] else ''}" if seen else "pattern not seen"
        if chain not in expected:
            print(f"chain {chain}: {seen_text}")
            continue
        length, inverted = expected[chain]
        wrong = 0
        for offset, bit in enumerate(PATTERN):
            value = outputs.get(length - 1 + chain + offset, "")[chain:chain + 1]
            if value != str(bit ^ inverted):
                wrong += 1
        text = (f"chain {chain}: {length} flops{', inverted' if inverted else ''}, "
                f"{len(PATTERN) - wrong} of {len(PATTERN)} bits right, {seen_text}")
        if wrong:
            failures.append(text)
            print(f"FAIL {text}")
        else:
            print(f"ok   {text}")
    return failures


def cut_copy(source, target, design_name, netlists, chain, fault):
    """A copy of the netlist with one flop in the middle of a chain broken."""
    design = Design(netlists)
    flops = [name for name in design.chain(design_name, chain)[2] if "/" not in name]
    if not flops:
        raise NetlistError(f"chain {chain} of {design_name} has no flop of its own")
    victim = flops[len(flops) // 2]
    text = open(source).read()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_]\w*", victim) else victim
    start = text.find(" " + escaped + " (")
    if start < 0:
        raise NetlistError(f"{victim} not found in {source}")
    end = text.find(";", start)
    statement = text[start:end]
    pin = "SI" if fault == "cut" else "SE"
    changed, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise NetlistError(f"{victim} has no {pin} pin")
    open(target, "w").write(text[:start] + changed + text[end:])
    return victim


def self_test(design_name, netlists, out, timeout):
    """The check must fail on the chain that each broken copy spoils, and pass the others."""
    failures = []
    design = Design(netlists)
    chains = list(range(chain_count(design.modules[design_name])))
    chains = chains[len(chains) // 2:] + chains[:len(chains) // 2]
    chain = next(index for index in chains if any("/" not in name for name in design.chain(design_name, index)[2]))
    for fault in ("cut", "held"):
        folder = os.path.join(out, f"bad_{fault}")
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(netlists[0]))
        victim = cut_copy(netlists[0], copy, design_name, netlists, chain, fault)
        what = "scan input tied low" if fault == "cut" else "scan enable tied low"
        print(f"self-test: chain {chain}, {victim} with its {what}")
        # The broken copy's own lines are indented, so that its expected failures
        # do not read as the check's.
        with contextlib.redirect_stdout(io.StringIO()) as inner:
            found = check(design_name, [copy] + netlists[1:], folder, timeout)
        for line in inner.getvalue().splitlines():
            print(f"    {line}")
        spoiled = [text for text in found if re.search(rf"\bchain {chain}\b", text)]
        others = [text for text in found if text not in spoiled]
        if not spoiled or others:
            failures.append(f"self-test {fault}: expected a failure on chain {chain} alone, got {found or 'none'}")
        else:
            print(f"self-test {fault}: failed as it should ({spoiled[0]})")
        shutil.rmtree(os.path.join(folder, "models"), ignore_errors=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("design")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its blocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true", help="also run on copies with one chain broken")
    args = parser.parse_args()

    for path in args.netlists:
        if not os.path.isfile(path):
            print(f"FAIL no netlist {path}")
            return 1
    try:
        failures = check(args.design, args.netlists, args.out, args.timeout)
        if args.self_test:
            failures += self_test(args.design, args.netlists, args.out, args.timeout)
    except (NetlistError, ChainBreak, ValueError, RuntimeError, OSError) as fault:
        print(f"FAIL {fault}")
        return 1
    for text in failures:
        if text.startswith("self-test"):
            print(f"FAIL {text}")
    print(f"scan flush {args.design}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
