#!/usr/bin/env python3
"""Timing model corrections."""
import argparse
import re
import sys
from pathlib import Path

# The model writer times the output arcs and the clock tree arcs without the constraints'
# on-chip variation, while its port checks carry it. These arcs are scaled here by the early and
# late derates, which is exact where every cell and wire on the path has the same derate: the
# outputs leave registers on the clock tree, and no output path crosses an SRAM.
#
# The writer times the inputs' setup checks without the arcs that start at another output of a
# cell, the full adder's CON to SN, so the checks of the completion valid inputs, whose cones hold
# the adder trees, come out up to 9.3 ps kinder at SS. With --setup-arcs, each such check gets the
# difference that the views session timed with and without those arcs, by the entry's data slew.
# Every input setup check also gets the margin given, which the inputs' setup slack of over 500 ps
# at the slice top easily carries.
SCALED = {"rising_edge": None, "falling_edge": None, "min_clock_tree_path": "early",
          "max_clock_tree_path": "late"}
KEPT = {"setup_rising", "hold_rising", "setup_falling", "hold_falling", "min_pulse_width",
        "minimum_period", "recovery_rising", "removal_rising"}
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")

# Entries at zero clock slew must not lie below the timing without the arcs by more than this, in
# ps, or the model is kinder than the block for another cause than the one timed. An entry above
# it, where the writer counted part of the arcs' delay or timed the check harsher, still gets the
# whole difference and reads that much harsher than the block.
WRITER_TOLERANCE = 0.5


def derates(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        words = line.split()
        if words[:1] != ["set_timing_derate"] or len(words) != 4:
            continue
        side, value, kind = words[1].lstrip("-"), float(words[2]), words[3].lstrip("-")
        found.setdefault(side, {})[kind] = value
    for side in ("early", "late"):
        values = found.get(side, {})
        if set(values) != {"cell_delay", "net_delay"} or values["cell_delay"] != values["net_delay"]:
            sys.exit(f"model corrections: {sdc} must give one {side} derate for cells and nets alike, found {values}")
    return found["early"]["cell_delay"], found["late"]["cell_delay"]


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"model corrections: unclosed group at line {start + 1}")


def shift_tables(lines, margin):
    shifted = []
    in_values = False
    for line in lines:
        if "values" in line:
            head, _, tail = line.partition("values")
            line = head + "values" + NUMBER.sub(lambda number: f"{float(number.group(0)) + margin:.2f}", tail)
            in_values = ");" not in line
        elif in_values:
            line = NUMBER.sub(lambda number: f"{float(number.group(0)) + margin:.2f}", line)
            in_values = ");" not in line
        shifted.append(line)
    return shifted


def templates(lines):
    found = {}
    name = None
    for line in lines:
        start = re.match(r"\s*lu_table_template\s*\(\s*(\w+)\s*\)", line)
        if start:
            name = start.group(1)
            found[name] = {"variables": [], "indices": []}
            continue
        if name is None:
            continue
        variable = re.match(r"\s*variable_\d\s*:\s*(\w+)", line)
        index = re.match(r'\s*index_\d\s*\(\s*"([^"]*)"', line)
        if variable:
            found[name]["variables"].append(variable.group(1))
        elif index:
            found[name]["indices"].append([float(value) for value in index.group(1).split(",")])
        elif "}" in line:
            name = None
    return found


def read_setup_arcs(path):
    timed = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "clock", "edge", "slew", "with_arcs", "without_arcs"]:
        sys.exit(f"model corrections: {path} does not start with the columns of the views session's setup times")
    for line in lines[1:]:
        port, clock, edge, slew, with_arcs, without_arcs = line.split("\t")
        timed.setdefault((port, clock, edge), []).append((float(slew), float(with_arcs), float(without_arcs)))
    return {key: sorted(points) for key, points in timed.items()}


def interpolate(points, slew, column):
    if slew <= points[0][0]:
        return points[0][column]
    for low, high in zip(points, points[1:]):
        if slew <= high[0]:
            return low[column] + (high[column] - low[column]) * (slew - low[0]) / (high[0] - low[0])
    return points[-1][column]


def add_arc_delays(lines, pin, timed, shapes, largest, harsher):
    points = shape = None
    entry = 0

    def added(number):
        nonlocal entry
        value = float(number.group(0))
        if points is None:
            return number.group(0)
        row, column = divmod(entry, len(shape["indices"][1]))
        entry += 1
        slews = dict(zip(shape["variables"], (shape["indices"][0][row], shape["indices"][1][column])))
        data_slew = slews["constrained_pin_transition"]
        without_arcs = interpolate(points, data_slew, 2)
        with_arcs = interpolate(points, data_slew, 1)
        if slews["related_pin_transition"] == 0:
            if value < without_arcs - WRITER_TOLERANCE:
                sys.exit(f"model corrections: setup of {pin} at a data slew of {data_slew} ps is {value} ps in the "
                         f"model and {without_arcs:.2f} ps in the block without the arcs, so the arcs do not "
                         f"explain it")
            if value > without_arcs + WRITER_TOLERANCE:
                harsher.append((value - without_arcs, pin))
        delay = with_arcs - without_arcs
        largest[0] = max(largest[0], delay)
        return f"{value + delay:.2f}"

    out = []
    edges = set()
    in_values = False
    for line in lines:
        table = re.match(r"\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)", line)
        if table:
            edge, name = table.groups()
            points, shape, entry = timed.get(edge), shapes.get(name), 0
            if points is not None:
                slews = ["constrained_pin_transition", "related_pin_transition"]
                if shape is None or sorted(shape["variables"]) != slews:
                    sys.exit(f"model corrections: the {edge} setup table of {pin} is not by clock and data slew")
                if shape["indices"][shape["variables"].index("related_pin_transition")][0] != 0:
                    sys.exit(f"model corrections: the {edge} setup table of {pin} has no entry at zero clock slew")
                edges.add(edge)
        if "values" in line:
            head, _, tail = line.partition("values")
            line = head + "values" + NUMBER.sub(added, tail)
            in_values = ");" not in line
        elif in_values:
            line = NUMBER.sub(added, line)
            in_values = ");" not in line
        out.append(line)
    if edges != set(timed):
        sys.exit(f"model corrections: {pin} was timed with the arcs for {sorted(timed)} edges, and its setup check "
                 f"has tables for {sorted(edges)}")
    return out


def scale_tables(lines, factor):
    scaled = []
    in_delay = in_values = False
    for line in lines:
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            in_delay = True
        elif re.match(r"\s*\w+\s*\(", line) and "values" not in line:
            in_delay = False
        if in_delay and "values" in line:
            head, _, tail = line.partition("values")
            line = head + "values" + NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.2f}", tail)
            in_values = ");" not in line
        elif in_values:
            line = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.2f}", line)
            in_values = ");" not in line
        scaled.append(line)
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--setup-margin", type=float, required=True, help="ps added to every input setup check")
    parser.add_argument("--setup-arcs", help="setup times of the inputs with and without the arcs that the writer "
                        "leaves out, as the views session wrote them")
    parser.add_argument("model")
    args = parser.parse_args()
    early, late = derates(args.sdc)
    lines = Path(args.model).read_text().splitlines()
    if any("corrected by flow/model_corrections.py" in line for line in lines[:5]):
        sys.exit(f"model corrections: {args.model} is corrected already")
    timed = {}
    if args.setup_arcs:
        for (port, clock, edge), points in read_setup_arcs(args.setup_arcs).items():
            timed.setdefault((port, clock), {})[edge] = points
    shapes = templates(lines)

    counts = {"early": 0, "late": 0, "setup": 0, "arcs": 0}
    largest = [0.0]
    harsher = []
    applied = set()
    pin = None
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        named = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if named:
            pin = named.group(1)
        if not re.match(r"\s*timing\s*\(\s*\)\s*{", line):
            out.append(line)
            index += 1
            continue
        end = group_end(lines, index)
        group = lines[index:end + 1]
        text = "\n".join(group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text)
        kind = kind.group(1) if kind else "combinational"
        if kind in SCALED:
            side = SCALED[kind] or ("early" if "sdf_cond" in text else "late")
            group = scale_tables(group, early if side == "early" else late)
            counts[side] += 1
        elif kind in ("setup_rising", "setup_falling"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
            key = (pin, related.group(1) if related else None)
            if key in timed:
                group = add_arc_delays(group, pin, timed[key], shapes, largest, harsher)
                applied.add(key)
                counts["arcs"] += 1
            group = shift_tables(group, args.setup_margin)
            counts["setup"] += 1
        elif kind not in KEPT:
            sys.exit(f"model corrections: {args.model} line {index + 1} has a {kind} arc, which has no rule here")
        out.extend(group)
        index = end + 1

    if not counts["early"] or not counts["late"]:
        sys.exit(f"model corrections: {args.model} has {counts['early']} early and {counts['late']} late arcs to derate")
    if set(timed) - applied:
        sys.exit(f"model corrections: {args.model} has no setup check for {sorted(set(timed) - applied)}, "
                 f"timed with the arcs")
    note = f"input setup checks {args.setup_margin} ps later"
    if args.setup_arcs:
        note += (f", and {counts['arcs']} of them later by the arcs that the writer leaves out, "
                 f"up to {largest[0]:.2f} ps")
    out.insert(1, f"/* corrected by flow/model_corrections.py: output and clock tree arcs derated by {early} and "
                  f"{late}, {note} */")
    Path(args.model).write_text("\n".join(out) + "\n")
    print(f"model corrections: {args.model}: {counts['early']} early arcs by {early}, {counts['late']} late arcs by "
          f"{late}, {counts['setup']} setup checks by {args.setup_margin} ps"
          + (f", {counts['arcs']} by the left-out arcs, up to {largest[0]:.2f} ps" if args.setup_arcs else ""))
    if harsher:
        excess, pin = max(harsher)
        print(f"model corrections: {args.model}: {len(harsher)} entries at zero clock slew lay above the block's "
              f"timing without the arcs, and read up to {excess:.2f} ps harsher than the block ({pin})")


if __name__ == "__main__":
    main()
