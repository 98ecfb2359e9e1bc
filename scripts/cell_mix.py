#!/usr/bin/env python3
import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLATFORM, SLICE, TOP, Failure, core_box, read_def, read_lef, std_cell_area  # noqa: E402

SLVT_SHARE_MAX = 0.35
SLICES = 8
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def logic_cells(design, masters):
    """Masters of the standard cells that carry logic, taps, fillers and end caps left out."""
    cells = []
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and master["class"] not in PHYSICAL:
            cells.append(component["master"])
    return cells


def level_figures(path, masters):
    design = read_def(path)
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        raise Failure(f"{path}: no LEF for {missing[:5]}")
    cells = logic_cells(design, masters)
    if not cells:
        raise Failure(f"{path}: no standard cell")
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    left, bottom, right, top = core_box(design)
    blocks = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            blocks += master["width"] * master["height"]
    utilization = (std_cell_area(design, masters) + blocks) / ((right - left) * (top - bottom))
    return {"cells": len(cells), "slvt": slvt, "utilization": utilization}


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization of each level from its DEF.")
    parser.add_argument("--slice", required=True, help="DEF of pb_slice")
    parser.add_argument("--top", help="DEF of skate_pb")
    parser.add_argument("--lef", action="append", default=[], help="abstracts beyond the kit's (the slice's)")
    args = parser.parse_args()

    failures = []

    def judge(condition, text):
        print(("ok   " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    try:
        masters = {}
        lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]
        if len(lefs) < 5:
            raise Failure(f"kit LEFs missing under {PLATFORM}")
        for path in lefs + args.lef:
            read_lef(path, masters)
        levels = {"pb_slice": (args.slice, SLICE["utilization_max"])}
        if args.top:
            levels["skate_pb"] = (args.top, TOP["utilization_max"])
        figures = {}
        for level, (path, _) in levels.items():
            if not os.path.isfile(path):
                raise Failure(f"no DEF {path}")
            figures[level] = level_figures(path, masters)
    except (Failure, OSError) as fault:
        print(f"FAIL {fault}")
        print("cell mix: FAIL")
        return 1

    for level, (path, utilization_max) in levels.items():
        numbers = figures[level]
        share = numbers["slvt"] / numbers["cells"]
        print(f"{level}: {path}")
        judge(share <= SLVT_SHARE_MAX, f"{level}: SLVT {numbers['slvt']} of {numbers['cells']} cells "
              f"({100 * share:.1f}%), at most {100 * SLVT_SHARE_MAX:.0f}%")
        judge(numbers["utilization"] <= utilization_max, f"{level}: utilization {100 * numbers['utilization']:.1f}% "
              f"(cells and blocks over the core), at most {100 * utilization_max:.0f}%")
    if "skate_pb" in figures:
        cells = figures["skate_pb"]["cells"] + SLICES * figures["pb_slice"]["cells"]
        slvt = figures["skate_pb"]["slvt"] + SLICES * figures["pb_slice"]["slvt"]
        judge(slvt <= SLVT_SHARE_MAX * cells, f"whole block: SLVT {slvt} of {cells} cells "
              f"({100 * slvt / cells:.1f}%), at most {100 * SLVT_SHARE_MAX:.0f}%")
    print(f"cell mix: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
