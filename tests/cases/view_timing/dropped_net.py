"""One net left out of a SPEF"""
import json
import sys
from pathlib import Path


def main():
    good, bad, case = sys.argv[1:4]
    edit = json.loads(Path(case).read_text())
    text = Path(good).read_text()

    # find the net's index in the name map, then drop its D_NET section
    index = next((line.split()[0] for line in text.splitlines()
                  if line.startswith("*") and line.split()[1:] == [edit["net"]]), None)
    if index is None:
        raise SystemExit(f"net {edit['net']} not in the name map")
    start = text.find(f"\n*D_NET {index} ")
    end = text.find("\n*END\n", start)
    if start < 0 or end < 0:
        raise SystemExit(f"no D_NET section for {edit['net']} ({index})")
    Path(bad).write_text(text[:start] + text[end + len("\n*END"):])
    print(f"dropped the D_NET of {edit['net']} ({index}), {text.count(chr(10), start, end)} lines")


if __name__ == "__main__":
    main()
