#!/usr/bin/env python3
"""Class the top's hold buffers by the repair that inserted them, the class of
the end they serve and the terms of that end's hold path.

Reads what scripts/hold_trace.tcl wrote for the final layout (the chains and
their ends as built) and for the clock-tree stage with its hold buffers taken
out (the paths that stage's repair saw), and the stage logs and DEFs of the
top's build folder. Fails on anything it cannot read or place.
"""
import argparse
import collections
import os
import re
import statistics
import sys

from cell_counts import def_components

# REPAIR CALLS
# The repair_timing calls of each stage script, in order, found in its log by
# the lines that the stage scripts print around them and by the repairer's
# own messages: a hold repair opens with RSZ-0046 or RSZ-0033, and every
# hold buffer counts in an RSZ-0032 line. A setup repair may run a hold
# repair of its own inside it, so the hold calls of a segment are its last
# hold openings, and everything before them belongs to the segment's setup
# call. Each segment: the line that opens it (None: the log's start), the
# line that closes it (None: the log's end), its setup call or None, and its
# hold calls.
SEGMENTS = {
    "clock": [(None, None, "setup func", ["hold func", "hold shift"])],
    "grt": [(None, None, "setup func", ["hold func", "hold shift"])],
    "eco": [
        (None, "input setup: ", "setup func", []),
        ("input setup after the setup repair, before:", "input setup after the setup repair, after:",
         "input setup", []),
        ("input setup after the setup repair, after:", "cluster outputs before:", None, ["hold func", "hold shift"]),
        ("cluster outputs before:", "cluster outputs after:", None, ["hold func (cluster outputs)"]),
        ("inputs before:", "inputs after:", None, ["hold func (inputs)"]),
        ("input setup after the hold repair, before:", "input setup after the hold repair, after:",
         "input setup (after hold)", []),
    ],
}
STAGE_CALLS = {stage: [call for _, _, setup, holds in segments for call in ([setup] if setup else []) + holds]
               for stage, segments in SEGMENTS.items()}
# Hold buffers that a stage's DEF adds beyond those its log counts.
UNLOGGED = "not counted in the log"
STAGES = ["clock", "grt", "eco"]
HOLD_NAME = re.compile(r"^hold(\d+)$")
MARGIN = {"clock": 8.0, "grt": 2.0, "eco": 4.0}

# END CLASSES
# From the worst hold path through an end: its startpoint and endpoint.
SLICE_PIN = re.compile(r"^u_slice(\d+)/(\w+)")
AHB_PORT = re.compile(r"^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hrdata|hresp)\b")


def end_class(start_pin, end_pin, end_master):
    """The class of an end from the pins where its worst path starts and ends."""
    slice_end = SLICE_PIN.match(end_pin)
    slice_start = SLICE_PIN.match(start_pin)
    if end_pin.startswith("scan_out") or start_pin.startswith("scan_in"):
        return "scan ports"
    if slice_end:
        pin = slice_end.group(2)
        if pin.startswith("wr_"):
            return "slice inputs, write bus"
        if pin.startswith(("xg_", "xr_")):
            return "slice inputs, crossbar requests and returns"
        if pin.startswith(("hdr_req", "gth_req")):
            return "slice inputs, cluster requests"
        if pin == "scan_in":
            return "scan into the slices"
        return "slice inputs, other (" + pin + ")"
    if re.match(r"^c\d_", end_pin):
        return "cluster outputs"
    if end_pin.startswith("desc_") or start_pin.startswith("desc_"):
        return "descriptor"
    if end_pin.startswith("in_") or start_pin.startswith("in_"):
        return "ingress"
    if AHB_PORT.match(end_pin) or AHB_PORT.match(start_pin):
        return "AHB side"
    if end_pin.endswith(("/ENA", "/SE")) and end_master.startswith("ICG"):
        return "clock-gate enables"
    if end_pin.endswith("/SI"):
        if slice_start and slice_start.group(2) == "scan_out":
            return "scan out of the slices"
        return "scan Q to SI between top flops"
    if re.match(r"^c\d_", start_pin):
        return "cluster inputs into top logic"
    if slice_start:
        pin = slice_start.group(2)
        if pin.startswith(("xq_", "xd_", "xl_")):
            return "slice outputs, crossbar requests and returns"
        return "slice outputs, other"
    return "top register to top register"


# PATH REPORTS
LINE_PLAIN = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$")
LINE_SINGLE = re.compile(r"^\s*(-?\d+\.\d+)\s+([a-z].*)$")


class Path:
    pass


def parse_block(name, lines):
    """One report_checks -format full_clock_expanded block, or None where the
    timer found no path."""
    text = "\n".join(lines)
    if "No paths found" in text:
        return None
    path = Path()
    path.name = name
    found = re.search(r"^Startpoint: (.*)$", text, re.M)
    ending = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", text, re.M)
    if not (found and ending and slack):
        raise ValueError(f"{name}: unreadable path report")
    path.start = found.group(1).strip()
    path.end_cell = ending.group(1)
    path.slack = float(slack.group(1))
    rows = []
    for line in lines:
        match = LINE_PLAIN.match(line)
        single = LINE_SINGLE.match(line)
        if match:
            # The edge mark (^ or v) is dropped from a point's name.
            what = re.sub(r"^[\^v] ", "", match.group(3).strip())
            rows.append((float(match.group(1)), float(match.group(2)), what))
        elif single:
            rows.append((None, float(single.group(1)), single.group(2).strip()))
    # The launch section runs to "data arrival time", the capture section
    # from there to "data required time".
    arrival_at = next(i for i, row in enumerate(rows) if row[2] == "data arrival time")
    required_at = next(i for i, row in enumerate(rows) if row[2] == "data required time" and i > arrival_at)
    launch_rows = rows[:arrival_at]
    capture_rows = rows[arrival_at + 1:required_at]
    path.arrival = rows[arrival_at][1]

    def clock_point(section, from_end):
        """Time at the register or slice clock pin that launches or captures."""
        order = reversed(section) if from_end else section
        for delay, time, what in order:
            if re.search(r"/(CLK|clk) \(", what):
                return time, what
        return None, None

    path.launch, path.launch_pin = clock_point(launch_rows, False)
    external_in = [row for row in launch_rows if row[2].startswith("input external delay")]
    path.input_port = bool(external_in)
    capture_clock = [row for row in capture_rows if re.search(r"/(CLK|clk) \(", row[2])]
    path.capture, path.capture_pin = (capture_clock[-1][1], capture_clock[-1][2]) if capture_clock else (None, None)
    path.uncertainty = next((row[0] for row in capture_rows if row[2] == "clock uncertainty"), 0.0)
    path.crpr = next((row[0] for row in capture_rows if row[2] == "clock reconvergence pessimism"), 0.0)
    path.hold = next((row[0] for row in capture_rows if row[2] in ("library hold time", "output external delay")), None)
    path.output_port = any(row[2] == "output external delay" for row in capture_rows)
    if path.launch is None or path.capture is None or path.hold is None:
        raise ValueError(f"{name}: no launch or capture clock or hold requirement in the report")
    path.data = path.arrival - path.launch
    # The pins where the data path starts and ends.
    point = lambda row: row[2].split(" ")[0]
    launch_index = next(i for i, row in enumerate(launch_rows) if row[2] == path.launch_pin)
    after = launch_rows[launch_index + 1:]
    external = [i for i, row in enumerate(after) if row[2].startswith("input external delay")]
    if external:
        after = after[external[0] + 1:]
    if not after:
        raise ValueError(f"{name}: no data path after the launch")
    path.start_pin = point(after[0])
    path.end_pin = point(launch_rows[-1])
    # A slice that launches: the view's arc from its clock pin to the output.
    path.slice_arc = 0.0
    if path.launch_pin and SLICE_PIN.match(path.launch_pin):
        index = next(i for i, row in enumerate(launch_rows) if row[2] == path.launch_pin)
        if index + 1 < len(launch_rows):
            path.slice_arc = launch_rows[index + 1][0]
    # Terms, in ps, each as it lowers the slack: the capture clock's late
    # arrival less the launch clock's early one, with the shared path's
    # credit, split below into the skew of the two mean arrivals and the
    # early-to-late spread.
    path.skew = path.capture + path.crpr - path.launch
    path.nominal_skew = None
    path.spread = None
    path.slice_rederate = 0.0
    return path


def split_clock_terms(path, arrivals, rederated):
    """Nominal skew and spread from the registers' early and late arrivals;
    the slice arc's second derate where the top derates the views again."""
    pin = lambda text: text.split(" ")[0]
    launch = arrivals.get(pin(path.launch_pin))
    capture = arrivals.get(pin(path.capture_pin))
    if launch is None or capture is None:
        raise ValueError(f"{path.name}: no clock arrival for {pin(path.launch_pin)} or {pin(path.capture_pin)}")
    path.nominal_skew = sum(capture) / 2 - sum(launch) / 2
    path.spread = path.skew - path.nominal_skew
    # The view's own arc is the shown one over 0.95 where the top derates it.
    path.slice_rederate = path.slice_arc * (1 / 0.95 - 1) if rederated else 0.0


def read_arrivals(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    arrivals = {}
    with open(path) as handle:
        if handle.readline().split() != ["pin", "early", "late"]:
            raise ValueError(f"{path}: not an arrival file")
        for line in handle:
            name, early, late = line.rstrip("\n").split("\t")
            arrivals[name] = (float(early), float(late))
    if not arrivals:
        raise ValueError(f"{path}: no arrivals")
    return arrivals


def read_paths(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    found = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("### END "):
                if name is not None:
                    found[name] = parse_block(name, lines)
                name = line[8:]
                lines = []
            elif line == "### MISSING":
                raise ValueError(f"{path}: end {name} is not a pin of the layout")
            elif name is not None:
                lines.append(line)
    if name is not None:
        found[name] = parse_block(name, lines)
    if not found:
        raise ValueError(f"{path}: no ends")
    return found


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["buffer", "master", "x_um"]:
            raise ValueError(f"{path}: not a chain file")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}: unreadable line {line!r}")
            terminals = [item.rsplit(":", 1) for item in fields[6].split(",") if item]
            if not terminals:
                raise ValueError(f"{path}: {fields[0]} reaches nothing")
            chains[fields[0]] = {"master": fields[1], "source": fields[4], "source_master": fields[5],
                                 "terminals": terminals}
    return chains


def stage_names(build, stage):
    """Hold buffer names in a stage's DEF."""
    path = os.path.join(build, f"{stage}.def")
    return {name for name, _ in def_components(path) if HOLD_NAME.match(name)}


def repair_calls(build, stage):
    """Hold buffers inserted by each repair call of a stage's log, in the
    order of STAGE_CALLS."""
    path = os.path.join(build, "logs", f"{stage}.log")
    with open(path) as handle:
        lines = handle.read().split("\n")
    hold_open = re.compile(r"RSZ-00(46|33)\]")
    inserted = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
    markers = {marker for opening, closing, _, _ in SEGMENTS[stage] for marker in (opening, closing) if marker}
    where = {}
    for number, line in enumerate(lines):
        for marker in markers:
            if line.startswith(marker):
                if marker in where:
                    raise ValueError(f"{path}: the line '{marker}' stands twice")
                where[marker] = number
    missing = markers - set(where)
    if missing:
        raise ValueError(f"{path}: no line '{sorted(missing)[0]}'")
    counts = []
    covered = set()
    for opening, closing, setup, holds in SEGMENTS[stage]:
        first = where[opening] + 1 if opening else 0
        last = where[closing] if closing else len(lines)
        if first > last:
            raise ValueError(f"{path}: '{opening}' stands after '{closing}'")
        openings = [number for number in range(first, last) if hold_open.search(lines[number])]
        if len(openings) < len(holds) or (setup is None and len(openings) != len(holds)):
            raise ValueError(f"{path}: {len(openings)} hold repairs between '{opening}' and '{closing}', "
                             f"the stage script makes {len(holds)}")
        bounds = [first] + openings[len(openings) - len(holds):] + [last]
        if setup is None:
            bounds = bounds[1:]
            if any(inserted.search(lines[number]) for number in range(first, bounds[0])):
                raise ValueError(f"{path}: hold buffers inserted after '{opening}' ahead of its first hold repair")
        for start, end in zip(bounds, bounds[1:]):
            counts.append(sum(int(found.group(1)) for number in range(start, end)
                              for found in [inserted.search(lines[number])] if found))
        covered.update(range(first, last))
    stray = [number for number, line in enumerate(lines) if inserted.search(line) and number not in covered]
    if stray:
        raise ValueError(f"{path}: hold buffers inserted outside every repair call, line {stray[0] + 1}")
    if len(counts) != len(STAGE_CALLS[stage]):
        raise ValueError(f"{path}: {len(counts)} repair calls, the stage script makes {len(STAGE_CALLS[stage])}")
    return counts


def assign_passes(build, notes):
    """Each hold buffer of the final layout: (stage, call). Within a stage,
    the new hold buffers take the calls in the order of their numbered names
    and the counts of the log. Where the DEF adds more than the log counts,
    the last of them by name stand as UNLOGGED, and a note says so; fewer
    fails."""
    passes = {}
    seen = set()
    for stage in STAGES:
        names = stage_names(build, stage) - seen
        seen |= names
        calls = repair_calls(build, stage)
        if sum(calls) > len(names):
            raise ValueError(f"{stage}: the log inserts {sum(calls)} hold buffers, the DEF adds {len(names)}")
        ordered = sorted(names, key=lambda name: int(HOLD_NAME.match(name).group(1)))
        at = 0
        for call, count in zip(STAGE_CALLS[stage], calls):
            for name in ordered[at:at + count]:
                passes[name] = (stage, call)
            at += count
        for name in ordered[at:]:
            passes[name] = (stage, UNLOGGED)
        if at < len(ordered):
            notes.append(f"{stage}: the DEF adds {len(ordered)} hold buffers, the log counts {at}; the last "
                         f"{len(ordered) - at} by name stand as '{UNLOGGED}', so up to that many of each call "
                         f"may stand under an earlier call")
    return passes


def repair_class(source, terminals):
    """The class of a tree of repair and port buffers, from its driver and
    the pins past it."""
    pins = [source] + terminals
    slices = [SLICE_PIN.match(pin) for pin in pins]
    names = {match.group(2).split("[")[0] for match in slices if match}
    if source.startswith("scan") or any(name.startswith("scan") for name in names):
        return "scan enable and chains"
    if any(name.startswith("wr_") for name in names):
        return "write bus into the slices"
    if any(name.startswith(("xg_", "xr_", "xq_", "xd_", "xl_")) for name in names):
        return "crossbar requests and returns"
    if any(re.match(r"^c\d_", pin) for pin in pins) or any(name.startswith(("hdr_", "gth_")) for name in names):
        return "cluster ports"
    if any(pin.startswith("in_") for pin in pins):
        return "ingress"
    if any(pin.startswith("desc_") for pin in pins):
        return "descriptor"
    if any(AHB_PORT.match(pin) for pin in pins):
        return "AHB side"
    if names:
        return "other slice pins (" + ", ".join(sorted(names)) + ")"
    return "top logic"


def repair_table(path):
    """Repair and port buffers by the class of the nets they drive: trees,
    buffers, and the span of each tree (half the perimeter of the box round
    its driver and loads) as the wire length that they break up."""
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    classes = collections.defaultdict(lambda: [0, 0, 0.0])
    with open(path) as handle:
        if handle.readline().split("\t")[0] != "source":
            raise ValueError(f"{path}: not a repair tree file")
        for line in handle:
            source, source_xy, buffers, terminals = line.rstrip("\n").split("\t")
            loads = [item.rsplit("@", 1) for item in terminals.split(",") if item]
            if not loads:
                raise ValueError(f"{path}: a tree from {source} reaches nothing")
            points = [tuple(map(float, source_xy.split(":")))] + [tuple(map(float, xy.split(":"))) for _, xy in loads]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            row = classes[repair_class(source, [pin for pin, _ in loads])]
            row[0] += 1
            row[1] += len(buffers.split(","))
            row[2] += (max(xs) - min(xs)) + (max(ys) - min(ys))
    out = ["repair and port buffers by net class (trees, buffers, summed span of the trees, buffers per mm of span)"]
    total = 0
    for name, (trees, buffers, span) in sorted(classes.items(), key=lambda item: -item[1][1]):
        total += buffers
        out.append(f"  {name:40s} {trees:6d} {buffers:7d} {span / 1000:9.1f} mm {buffers / max(span / 1000, 1e-9):7.1f}")
    out.append(f"  {'all':40s} {'':6s} {total:7d}")
    return out


def cause(row, margin):
    """The term that made a buffer necessary, judged at its end as the
    clock-tree stage's repair saw it: the first term whose removal leaves
    the end at or above the margin, in the order below."""
    path = row["before"]
    if row["stage"] != "clock":
        return "later stage: its estimate or extraction read the end under that stage's margin"
    if path is None:
        return "no path before repair"
    if path.slack >= margin:
        return "padding: the end met the 8 ps margin before repair"
    if path.slice_rederate and path.slack + path.slice_rederate >= margin:
        return "slice view derated a second time"
    if path.input_port:
        return "input budget: early reference against late capture, no shared credit"
    if path.output_port:
        return "output budget: late reference against early launch, credit only up to the trunk split"
    if path.nominal_skew > 0 and path.slack + path.nominal_skew >= margin:
        return "skew of the two registers' mean arrivals"
    return "early-to-late spread beyond the shared credit"


def fmt(value):
    return f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the top's build folder")
    parser.add_argument("--final", required=True, help="trace of the final layout")
    parser.add_argument("--before", required=True, help="trace of the clock stage with its hold buffers out")
    parser.add_argument("--sdc", default="constraints/skate_pb.func.sdc", help="the top's functional constraints")
    parser.add_argument("--out", required=True, help="table file to write")
    args = parser.parse_args()

    chains = read_chains(os.path.join(args.final, "chains.tsv"))
    notes = []
    passes = assign_passes(args.build, notes)
    missing = set(chains) - set(passes)
    if missing:
        raise ValueError(f"{len(missing)} hold buffers of the final layout stand in no stage, e.g. {sorted(missing)[:3]}")
    final = {mode: read_paths(os.path.join(args.final, f"paths_{mode}_fast.txt")) for mode in ("func", "shift")}
    final_slow = read_paths(os.path.join(args.final, "paths_func_slow.txt"))
    before = {mode: read_paths(os.path.join(args.before, f"paths_{mode}_fast.txt")) for mode in ("func", "shift")}
    before_slow = read_paths(os.path.join(args.before, "paths_func_slow.txt"))
    # The slice views' arcs are derated a second time unless the top's
    # constraints take the slice instances' cell delays as they stand.
    with open(args.sdc) as handle:
        rederated = not re.search(r'^set_timing_derate -early 1\.0 -cell_delay .*pb_slice', handle.read(), re.M)
    for folder, found in ((args.before, before), (args.final, final)):
        arrivals = read_arrivals(os.path.join(folder, "clock_arrivals_fast.tsv"))
        for mode in found.values():
            for path in mode.values():
                if path is not None:
                    split_clock_terms(path, arrivals, rederated)

    # Each buffer takes the class of its first end's worst path in the mode
    # of the call that inserted it, as built.
    rows = []
    for name, chain in sorted(chains.items()):
        stage, call = passes[name]
        mode = "shift" if "shift" in call else "func"
        end, master = chain["terminals"][0]
        path = final[mode].get(end)
        if path is None:
            path = final["func"].get(end) or final["shift"].get(end)
        if path is None:
            raise ValueError(f"{name}: no hold path through its end {end}")
        end_master = master if path.end_pin == end else ""
        if path.end_pin != end and path.end_pin.endswith(("/ENA", "/SE")):
            end_master = "ICG" if "u_icg" in path.end_pin else ""
        klass = end_class(path.start_pin, path.end_pin, end_master)
        first = before[mode].get(end) if stage == "clock" else None
        slow_first = before_slow.get(end) if stage == "clock" else None
        rows.append({"buffer": name, "stage": stage, "call": call, "mode": mode, "class": klass, "end": end,
                     "final": path, "before": first, "before_slow": slow_first})

    # TABLES
    out = []
    total = len(rows)
    out.append(f"hold buffers {total}")
    out.extend(f"note: {note}" for note in notes)
    out.append("")
    out.append("by repair call")
    for (stage, call), count in sorted(collections.Counter((r["stage"], r["call"]) for r in rows).items(),
                                       key=lambda item: (STAGES.index(item[0][0]), item[0][1])):
        out.append(f"  {stage:6s} {call:28s} {count:6d}")
    out.append("")
    out.append("by class (count, ends, before-repair fast slack of the ends: median, worst; terms of the median end)")
    classes = collections.defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    for klass, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        ends = {}
        for row in members:
            ends.setdefault(row["end"], row)
        befores = [(row["before"].slack, row) for row in ends.values() if row["before"] is not None]
        calls = collections.Counter(f'{row["stage"]} {row["call"]}' for row in members)
        out.append(f"- {klass}: {len(members)} buffers, {len(ends)} ends; calls: "
                   + ", ".join(f"{call} {count}" for call, count in calls.most_common()))
        if befores:
            befores.sort(key=lambda item: item[0])
            median_slack, median_row = befores[len(befores) // 2]
            path = median_row["before"]
            out.append(f"    before repair at the fast corner: median {median_slack:+.1f} ps, worst {befores[0][0]:+.1f} ps, "
                       f"{sum(1 for slack, _ in befores if slack < MARGIN['clock'])} of {len(befores)} ends under the 8 ps margin")
            mean = lambda key: statistics.mean(getattr(row["before"], key) for _, row in befores)
            out.append(f"    mean terms: clock {mean('skew'):+.1f} (skew of mean arrivals {mean('nominal_skew'):+.1f}, "
                       f"early-to-late spread {mean('spread'):+.1f}), slice view derated again {mean('slice_rederate'):+.1f}, hold "
                       f"{mean('hold'):+.1f}, uncertainty {mean('uncertainty'):+.1f}, data {mean('data'):+.1f}")
            out.append(f"    typical: {path.start_pin} to {path.end_pin} (chain end {median_row['end']})")
            out.append(f"      launch clock {path.launch:.1f} at {path.launch_pin}; capture clock {path.capture:.1f} "
                       f"at {path.capture_pin}; CRPR {path.crpr:+.1f}")
            out.append(f"      clock {path.skew:+.1f} = skew {path.nominal_skew:+.1f} + spread {path.spread:+.1f}; "
                       f"data {path.data:.1f}; hold {path.hold:.1f}; uncertainty {path.uncertainty:.1f}; "
                       f"slice arc {path.slice_arc:.1f} (re-derate {path.slice_rederate:.1f}); slack {path.slack:+.1f}")
        causes = collections.Counter(cause(row, MARGIN["clock"]) for row in members)
        for text, count in causes.most_common():
            out.append(f"    cause: {text}: {count}")
        finals = sorted(row["final"].slack for row in ends.values())
        out.append(f"    as built: worst {finals[0]:+.1f} ps, median {finals[len(finals) // 2]:+.1f} ps")
    out.append("")
    out.extend(repair_table(os.path.join(args.final, "repair_trees.tsv")))
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    with open(os.path.splitext(args.out)[0] + ".tsv", "w") as handle:
        handle.write("buffer\tstage\tcall\tclass\tend\tstart\tfinal_slack\tbefore_slack\tbefore_skew\tbefore_derate"
                     "\tbefore_slice_rederate\tbefore_data\n")
        for row in rows:
            first = row["before"]
            handle.write("\t".join([row["buffer"], row["stage"], row["call"], row["class"], row["end"],
                                    row["final"].start_pin, f'{row["final"].slack:.2f}',
                                    *(f"{value:.2f}" for value in ((first.slack, first.nominal_skew, first.spread,
                                                                    first.slice_rederate, first.data)
                                                                   if first else ())),
                                    *([""] * (0 if first else 5))]) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, FileNotFoundError, StopIteration) as error:
        sys.exit(f"hold_trace: {error}")
