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

# RESETS AND CLOCKS
# Periods in ps. Each reset is held for its minimum length in rising edges
# of its own clock, counted from the start, when every register is unknown.
CLOCKS = {"clk": (943, "rst_n", 8), "hclk": (2500, "hresetn", 4)}
AFTER_CYCLES = 300                  # covers the settings request after rst_n
PORT_ENABLE_DELAY = 16              # slice alone: cycles from rst_n to port_enable

CONTROL = re.compile(r"(_valid|_ready)$|^(hreadyout|hresp|scan_out|ptr_freed|ptr_double_free)$")
IDLE_HIGH = {"hready"}


def control_outputs(module):
    return [port for port in module.ports
            if module.direction[port] == "output" and CONTROL.search(port) and port != "hready"]


def output_clock(module, port):
    return "hclk" if port in ("hreadyout", "hresp") and "hclk" in module.ports else "clk"


def testbench(module, path):
    clocks = [clock for clock in CLOCKS if clock in module.ports]
    driven = set(clocks) | {CLOCKS[clock][1] for clock in clocks} | (IDLE_HIGH & set(module.ports))
    if "port_enable" in module.ports:
        driven.add("port_enable")
    declarations, connections = port_declarations(module, driven)
    lines = [
        "`timescale 1ps/1ps",
        "module reset_x_tb;",
        declarations,
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        connections,
        "  );",
        "",
    ]
    for port in sorted(IDLE_HIGH & set(module.ports)):
        lines.append(f"  initial {port} = 1'b1;")
    for clock in clocks:
        period, reset, length = CLOCKS[clock]
        outputs = [port for port in control_outputs(module) if output_clock(module, port) == clock]
        watched = "{" + ", ".join(outputs) + "}" if outputs else "1'b0"
        lines += [
            "",
            f"  // {clock.upper()} DOMAIN",
            f"  initial begin",
            f"    {clock} = 1'b0;",
            f"    forever begin",
            f"      #{period // 2} {clock} = 1'b1;",
            f"      #{period - period // 2} {clock} = 1'b0;",
            f"    end",
            f"  end",
            "",
            f"  integer {clock}_edges = 0;",
            f"  always @(posedge {clock}) {clock}_edges = {clock}_edges + 1;",
            "",
            f"  // The reset rises at the falling edge after its last edge, and the",
            f"  // outputs are read at every falling edge from then on.",
            f"  initial begin",
            f"    {reset} = 1'b0;",
            f"    wait ({clock}_edges == {length});",
            f"    @(negedge {clock});",
            f"    $display(\"RESET {clock} %0d %b\", {clock}_edges, {watched});",
            f"    {reset} = 1'b1;",
            f"    repeat ({AFTER_CYCLES}) begin",
            f"      @(negedge {clock});",
            f"      $display(\"RESET {clock} %0d %b\", {clock}_edges, {watched});",
            f"    end",
            f"    $display(\"RESET {clock} END\");",
            f"  end",
        ]
    if "port_enable" in module.ports:
        lines += [
            "",
            "  // The top raises port_enable once the settings have arrived.",
            "  initial begin",
            "    port_enable = 1'b0;",
            f"    wait (clk_edges == {CLOCKS['clk'][2] + PORT_ENABLE_DELAY});",
            "    @(negedge clk) port_enable = 1'b1;",
            "  end",
        ]
    period = max(CLOCKS[clock][0] for clock in clocks)
    lines += [
        "",
        "  initial begin",
        f"    #{period * (AFTER_CYCLES + 16)};",
        "    $display(\"RESET DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    open(path, "w").write("\n".join(lines))
    return clocks


def read_log(path, module, clocks):
    """{clock: [(edge, bits)]}, with the watched outputs' bits in port order."""
    samples = {clock: [] for clock in clocks}
    ended = set()
    done = False
    for line in open(path):
        if not line.startswith("RESET"):
            continue
        words = line.split()
        if words[1:] == ["DONE"]:
            done = True
        elif len(words) == 3 and words[2] == "END" and words[1] in samples:
            ended.add(words[1])
        elif len(words) == 4 and words[1] in samples and re.fullmatch(r"[01xzXZ]+", words[3]):
            samples[words[1]].append((int(words[2]), words[3].lower()))
        else:
            raise ValueError(f"unparsed line: {line.strip()}")
    return samples, ended, done


def bit_names(module, outputs):
    names = []
    for port in outputs:
        names += module.bits(port)
    return names


def check(design_name, netlists, out, timeout):
    os.makedirs(out, exist_ok=True)
    modules = {}
    for path in netlists:
        modules.update(read_verilog(path))
    if design_name not in modules:
        raise NetlistError(f"no module {design_name} in {', '.join(netlists)}")
    module = modules[design_name]
    failures = []

    bench = os.path.join(out, "reset_x_tb.v")
    clocks = testbench(module, bench)
    log = os.path.join(out, "reset_x.log")
    status = simulate("reset_x_tb", cell_models(os.path.join(out, "models")) + netlists + [bench], out, log, timeout)
    if status != 0:
        failures.append(f"simulator exit {status}, see {log}")
    samples, ended, done = read_log(log, module, clocks)
    if not done or ended != set(clocks):
        failures.append(f"the simulation did not reach its end, see {log}")

    for clock in clocks:
        outputs = [port for port in control_outputs(module) if output_clock(module, port) == clock]
        names = bit_names(module, outputs)
        first_unknown = {}
        for edge, bits in samples[clock]:
            if len(bits) != len(names):
                raise ValueError(f"{clock}: {len(bits)} bits read for {len(names)} outputs")
            for name, bit in zip(names, bits):
                if bit in "xz" and name not in first_unknown:
                    first_unknown[name] = edge
        length = CLOCKS[clock][2]
        text = (f"{clock}: {len(names)} control output bits read at {len(samples[clock])} falling edges "
                f"from edge {length} of {CLOCKS[clock][1]}")
        if not samples[clock]:
            failures.append(f"{clock}: no sample")
        elif first_unknown:
            shown = ", ".join(f"{name} (edge {edge})" for name, edge in sorted(first_unknown.items(), key=lambda item: item[1])[:8])
            failures.append(f"{text}, {len(first_unknown)} unknown: {shown}")
        else:
            print(f"ok   {text}, none unknown")
    for text in failures:
        print(f"FAIL {text}")
    return failures


def unreset_copy(source, target, design_name, netlists):
    """A copy in which the flop behind one control output holds its own state."""
    modules = {}
    for path in netlists:
        modules.update(read_verilog(path))
    module = modules[design_name]
    drivers = Drivers(module, read_pin_directions(kit_lefs()), modules)
    for port in control_outputs(module):
        net = module.bits(port)[0]
        for _ in range(16):
            origin = drivers.source(net)
            if origin[0] != "inst":
                break
            master, pins = module.instances[origin[1]]
            kind = cell_kind(master)
            if kind in ("buffer", "inverter"):
                net = pins["A"][0]
                continue
            if kind in ("scan_flop", "flop") and origin[2] == "QN":
                return port, origin[1], rewire(source, target, origin[1], pins["QN"][0])
            break
    raise NetlistError("no control output is driven through buffers by a flop")


def rewire(source, target, flop, output):
    text = open(source).read()
    escaped = flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop + " "
    start = text.find(" " + escaped + " (")
    if start < 0:
        raise NetlistError(f"{flop} not found in {source}")
    end = text.find(";", start)
    net = output if re.fullmatch(r"[A-Za-z_][\w\[\]]*", output) else "\\" + output + " "
    changed, count = re.subn(r"\.D\([^)]*\)", lambda match: f".D({net})", text[start:end])
    if count != 1:
        raise NetlistError(f"{flop} has no D pin")
    open(target, "w").write(text[:start] + changed + text[end:])
    return target


def self_test(design_name, netlists, out, timeout):
    folder = os.path.join(out, "bad_unreset")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(netlists[0]))
    port, flop, _ = unreset_copy(netlists[0], copy, design_name, netlists)
    print(f"self-test: {flop}, which drives {port}, takes its own output in place of its reset")
    # The broken copy's own lines are indented, so that its expected failures
    # do not read as the check's.
    with contextlib.redirect_stdout(io.StringIO()) as inner:
        found = check(design_name, [copy] + netlists[1:], folder, timeout)
    for line in inner.getvalue().splitlines():
        print(f"    {line}")
    shutil.rmtree(os.path.join(folder, "models"), ignore_errors=True)
    if any(re.search(rf"\b{re.escape(port)}\b", text) for text in found):
        print(f"self-test: failed as it should on {port}")
        return []
    return [f"self-test: expected {port} unknown, got {found or 'no failure'}"]


def main():
    parser = argparse.ArgumentParser(description="Simulates a netlist from X through both resets and reads its control outputs.")
    parser.add_argument("design")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its blocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true", help="also run on a copy with one control flop unreset")
    args = parser.parse_args()

    for path in args.netlists:
        if not os.path.isfile(path):
            print(f"FAIL no netlist {path}")
            return 1
    try:
        failures = check(args.design, args.netlists, args.out, args.timeout)
        if args.self_test:
            found = self_test(args.design, args.netlists, args.out, args.timeout)
            for text in found:
                print(f"FAIL {text}")
            failures += found
    except (NetlistError, ValueError, RuntimeError, OSError) as fault:
        print(f"FAIL {fault}")
        return 1
    print(f"reset from X {args.design}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
