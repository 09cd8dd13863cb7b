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
# The writer's setup checks of a few completion inputs, whose cones are the widest, come out
# some ps kinder than the block's own timing of the same paths. Every input setup check gets the
# margin given, which the inputs' setup slack of over 500 ps at the slice top easily carries.
SCALED = {"rising_edge": None, "falling_edge": None, "min_clock_tree_path": "early",
          "max_clock_tree_path": "late"}
KEPT = {"setup_rising", "hold_rising", "setup_falling", "hold_falling", "min_pulse_width",
        "minimum_period", "recovery_rising", "removal_rising"}
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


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
    parser.add_argument("model")
    args = parser.parse_args()
    early, late = derates(args.sdc)
    lines = Path(args.model).read_text().splitlines()
    if any("corrected by flow/model_corrections.py" in line for line in lines[:5]):
        sys.exit(f"model corrections: {args.model} is corrected already")

    counts = {"early": 0, "late": 0, "setup": 0}
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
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
            group = shift_tables(group, args.setup_margin)
            counts["setup"] += 1
        elif kind not in KEPT:
            sys.exit(f"model corrections: {args.model} line {index + 1} has a {kind} arc, which has no rule here")
        out.extend(group)
        index = end + 1

    if not counts["early"] or not counts["late"]:
        sys.exit(f"model corrections: {args.model} has {counts['early']} early and {counts['late']} late arcs to derate")
    out.insert(1, f"/* corrected by flow/model_corrections.py: output and clock tree arcs derated by {early} and "
                  f"{late}, input setup checks {args.setup_margin} ps later */")
    Path(args.model).write_text("\n".join(out) + "\n")
    print(f"model corrections: {args.model}: {counts['early']} early arcs by {early}, {counts['late']} late arcs by "
          f"{late}, {counts['setup']} setup checks by {args.setup_margin} ps")


if __name__ == "__main__":
    main()
