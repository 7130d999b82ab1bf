#!/usr/bin/env python3
"""Copy a flat netlist without one output port, for the equivalence job.

The RTL ties the scan outputs to zero and the placed netlist drives them from the chains, so both
sides of the check leave the port out. Its drivers stay in the copy with their outputs open.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py PORT NETLIST.v OUT.v")
    port, source, target = sys.argv[1:]
    text = open(source).read()
    name = re.escape(port)

    # header, declaration, assignments and pin connections
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or not re.search(rf"(^|[\s,]){name}($|[\s,])", header.group(1)):
        sys.exit(f"remove_port: {port} is not in the module header of {source}")
    ports = [entry.strip() for entry in header.group(1).split(",")]
    kept = ", ".join(entry for entry in ports if entry != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    text, declarations = re.subn(rf"^\s*output\s+(\[\d+:\d+\]\s*)?{name}\s*;\s*\n", "", text, flags=re.M)
    if declarations != 1:
        sys.exit(f"remove_port: found {declarations} declarations of {port} in {source}")
    text = re.sub(rf"^\s*wire\s+(\[\d+:\d+\]\s*)?{name}\s*;\s*\n", "", text, flags=re.M)
    text = re.sub(rf"^\s*assign\s+{name}\b[^;]*;\s*\n", "", text, flags=re.M)
    text = re.sub(rf"\(\s*{name}\s*(\[\d+\])?\s*\)", "()", text)

    left = re.findall(rf"(?<![\w\\$]){name}\b", text)
    if left:
        sys.exit(f"remove_port: {len(left)} uses of {port} are left in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
