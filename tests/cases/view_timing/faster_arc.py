"""One output arc of a timing model made faster"""
import json
import re
import sys
from pathlib import Path


def main():
    good, bad, case = sys.argv[1:4]
    edit = json.loads(Path(case).read_text())
    lines = Path(good).read_text().splitlines()

    # find the pin, then its late arc: the clock arc without an sdf_cond
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{edit["pin"]}") {{'), None)
    if start is None:
        raise SystemExit(f"pin {edit['pin']} not found")
    arc = None
    for index in range(start, len(lines)):
        if lines[index].strip().startswith("timing()"):
            block = "\n".join(lines[index:index + 4])
            if "rising_edge" in block and "sdf_cond" not in block:
                arc = index
                break
    if arc is None:
        raise SystemExit(f"no late arc on {edit['pin']}")

    # scale its delay tables, up to the transition tables
    scaled = 0
    index = arc + 1
    in_delay = False
    while not lines[index].strip().startswith("timing()") and not lines[index].strip().startswith("pin("):
        line = lines[index]
        if re.match(r"\s*cell_(rise|fall)", line):
            in_delay = True
        elif re.match(r"\s*(rise|fall)_transition", line):
            in_delay = False
        elif in_delay and re.search(r"\d", line):
            lines[index] = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) * edit['factor']:.2f}", line)
            scaled += 1
        index += 1
    Path(bad).write_text("\n".join(lines) + "\n")
    print(f"scaled {scaled} table lines of the late arc of {edit['pin']} by {edit['factor']}")


if __name__ == "__main__":
    main()
