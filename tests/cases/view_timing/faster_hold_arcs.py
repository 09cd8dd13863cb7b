"""The early clock-to-output arcs of some outputs of a timing model made faster"""
import json
import re
import sys
from pathlib import Path


def matches(name, pattern):
    """A port pattern as in the constraints: * is any text, brackets are the bus bit's own."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def main():
    good, bad, case = sys.argv[1:4]
    edit = json.loads(Path(case).read_text())
    lines = Path(good).read_text().splitlines()

    # Each pin that the case names, then its early arc: the clock arc with an sdf_cond, whose
    # delay tables run up to its transition tables.
    pins = 0
    scaled = 0
    index = 0
    while index < len(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', lines[index])
        index += 1
        if not found or not any(matches(found.group(1), pattern) for pattern in edit["pins"]):
            continue
        pins += 1
        arc = None
        at = index
        while at < len(lines) and not re.match(r'\s*(pin|bus)\(', lines[at]):
            if lines[at].strip().startswith("timing()"):
                block = "\n".join(lines[at:at + 4])
                if "rising_edge" in block and "sdf_cond" in block:
                    arc = at
                    break
            at += 1
        if arc is None:
            raise SystemExit(f"no early arc on {found.group(1)}")
        at = arc + 1
        in_delay = False
        while at < len(lines) and not lines[at].strip().startswith("timing()") and not re.match(r'\s*(pin|bus)\(', lines[at]):
            line = lines[at]
            if re.match(r"\s*cell_(rise|fall)", line):
                in_delay = True
            elif re.match(r"\s*(rise|fall)_transition", line):
                in_delay = False
            elif in_delay and re.search(r"\d", line):
                lines[at] = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) * edit['factor']:.2f}", line)
                scaled += 1
            at += 1
        index = at
    if not pins:
        raise SystemExit(f"no pin matches {edit['pins']}")
    Path(bad).write_text("\n".join(lines) + "\n")
    print(f"scaled {scaled} table lines of the early arcs of {pins} pins ({', '.join(edit['pins'])}) by {edit['factor']}")


if __name__ == "__main__":
    main()
