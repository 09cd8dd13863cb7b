"""Pins of an abstract moved or removed"""
import json
import re
import sys
from pathlib import Path


def pin_block(text, name):
    """Start and end of a pin's statement in the LEF text."""
    escaped = re.escape(name)
    match = re.search(rf"^  PIN {escaped}\n.*?^  END {escaped}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"pin {name} not found")
    return match.start(), match.end()


def main():
    good, bad, case = sys.argv[1:4]
    edit = json.loads(Path(case).read_text())
    text = Path(good).read_text()

    # move a pin's shapes by an offset in microns, or onto a new layer and shape
    for name, move in edit.get("move", {}).items():
        start, end = pin_block(text, name)
        block = text[start:end]
        if "offset" in move:
            dx, dy = move["offset"]

            def shifted(match):
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                return f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"

            block = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shifted, block)
        if "rect" in move:
            block = re.sub(r"LAYER \S+ ;", f"LAYER {move['layer']} ;", block)
            block = re.sub(r"RECT\s+[^;]*;", "RECT  " + " ".join(f"{v:.3f}" for v in move["rect"]) + " ;", block)
        text = text[:start] + block + text[end:]
        print(f"moved {name}")

    # remove pins
    for name in edit.get("remove", []):
        start, end = pin_block(text, name)
        text = text[:start] + text[end:]
        print(f"removed {name}")

    Path(bad).write_text(text)


if __name__ == "__main__":
    main()
