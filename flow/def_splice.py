#!/usr/bin/env python3
"""Copy the wiring of listed nets from a routed DEF into another DEF of the same design."""

import re
import sys


def net_statements(text):
    """Statements of the NETS section by net name, with the section's span."""
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("splice: no NETS section")
    statements = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start.end():end.start()], re.M | re.S):
        statements[match.group(1)] = (match.group(0), start.end() + match.start(), start.end() + match.end())
    return statements


def pins(statement):
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: def_splice.py BASE.def ROUTED.def NETS.txt OUT.def")
    base_path, routed_path, list_path, out_path = sys.argv[1:]
    base = open(base_path).read()
    routed = open(routed_path).read()
    names = open(list_path).read().split()

    base_nets = net_statements(base)
    routed_nets = net_statements(routed)

    # Each listed net must keep exactly its pins and come back with wires.
    edits = []
    for name in names:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"splice: net {name} is missing from one of the DEFs")
        old, begin, finish = base_nets[name]
        new = routed_nets[name][0]
        if pins(old) != pins(new):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in new:
            sys.exit(f"splice: net {name} has no wires in the routed DEF")
        if "+ ROUTED" in old:
            sys.exit(f"splice: net {name} still has wires in the base DEF")
        edits.append((begin, finish, new))

    for begin, finish, new in sorted(edits, reverse=True):
        base = base[:begin] + new + base[finish:]
    with open(out_path, "w") as out:
        out.write(base)
    print(f"splice: {len(edits)} nets copied into {out_path}")


if __name__ == "__main__":
    main()
