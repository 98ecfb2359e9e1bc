import os
import re
import subprocess

from netlist import PLATFORM

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.environ.get("GATESIM", os.path.join(ROOT, "tools", "gatesim.sh"))
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x128.v", "fakeram7_256x32.v")]


def cell_models(folder):
    """The kit's RVT models, and copies renamed for LVT and SLVT.

    The kit ships its cell models for RVT only. The other flavours have the
    same function, so their copies differ in module names alone, and they
    leave out the primitives, which the RVT files define once.
    """
    os.makedirs(folder, exist_ok=True)
    sources = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        raise RuntimeError(f"no cell models in {CELL_MODELS}")
    sources.append(os.path.join(CELL_MODELS, "empty.v"))
    files = list(sources)
    for flavor in ("L", "SL"):
        copy = os.path.join(folder, f"cells_{flavor}.v")
        with open(copy, "w") as out:
            for source in sources:
                text = open(source).read()
                text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        files.append(copy)
    return files + MEMORY_MODELS


def simulate(top, sources, folder, log, timeout):
    """Runs the four-state simulator on the file list, returns its exit code."""
    listing = os.path.join(folder, f"{top}.f")
    with open(listing, "w") as out:
        out.write("\n".join(os.path.abspath(source) for source in sources) + "\n")
    if not os.access(SIMULATE, os.X_OK):
        raise RuntimeError(f"no simulator runner at {SIMULATE}")
    with open(log, "w") as out:
        try:
            return subprocess.run([SIMULATE, listing, top], stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            return 124


def port_declarations(module, driven):
    """Testbench regs for the inputs, tied low unless named in driven, and wires for the outputs."""
    lines = []
    for port in module.ports:
        width = module.width(port)
        bus = f"[{width - 1}:0] " if port in module.ranges else ""
        if module.direction[port] == "input":
            value = "" if port in driven else f" = {width}'b0"
            lines.append(f"  reg {bus}{port}{value};")
        else:
            lines.append(f"  wire {bus}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    return "\n".join(lines), connections
