#!/usr/bin/env python3
"""Netlist copy without one output port, for the equivalence job."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != port]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                      count=1, flags=re.M)
if count != 1:
    sys.exit(f"strip_port: output {port} not found in {source}")
open(target, "w").write(text)
print(f"strip_port: {target} has {port} as a wire")
