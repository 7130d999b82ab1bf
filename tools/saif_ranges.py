#!/usr/bin/env python3
"""Copy the simulator's SAIF with the block's vector ports numbered as the netlist declares them.

The simulator numbers the bits of every vector from 0 in its SAIF, whatever the declared range, so
the port snp_addr[45:6] comes out as snp_addr[39:0]. Only the scope of the block is renumbered.
"""

import re
import sys

DECLARATION = re.compile(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s*([A-Za-z_]\w*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
OPENING = re.compile(r"^\s*\((NET|PORT)\s*$")
CLOSING = re.compile(r"^\s*\)\s*$")
BIT = re.compile(r"^(\s*\()([A-Za-z_]\w*)\\\[(\d+)\\\](\s.*)$", re.S)


def port_offsets(netlist):
    text = open(netlist).read()
    module = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"saif_ranges: no module in {netlist}")
    offsets = {}
    for declaration in DECLARATION.finditer(module.group(0)):
        msb, lsb, name = int(declaration.group(1)), int(declaration.group(2)), declaration.group(3)
        if msb < lsb:
            sys.exit(f"saif_ranges: {name}[{msb}:{lsb}] in {netlist} is ascending, which is not handled")
        if lsb:
            offsets[name] = lsb
    return offsets


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: saif_ranges.py NETLIST.v SCOPE IN.saif OUT.saif")
    netlist, scope, source, target = sys.argv[1:]
    offsets = port_offsets(netlist)
    wanted = scope.split("/")
    path = []
    renumbered = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            instance = INSTANCE.match(line)
            if instance:
                path.append(instance.group(1))
            elif OPENING.match(line):
                path.append(None)
            elif CLOSING.match(line):
                if path:
                    path.pop()
            elif [name for name in path if name is not None] == wanted:
                bit = BIT.match(line)
                if bit and bit.group(2) in offsets:
                    index = int(bit.group(3)) + offsets[bit.group(2)]
                    line = f"{bit.group(1)}{bit.group(2)}\\[{index}\\]{bit.group(4)}"
                    renumbered += 1
            writer.write(line)
    if offsets and not renumbered:
        sys.exit(f"saif_ranges: no bit of {', '.join(sorted(offsets))} found under {scope} in {source}")
    print(f"saif_ranges: {renumbered} bits of {len(offsets)} ports renumbered under {scope}")


if __name__ == "__main__":
    main()
