#!/usr/bin/env python3
"""Renames registers of a flat netlist by a map of name patterns, for a register-by-register proof."""

import re
import sys


def read_rules(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"rename registers: FAIL line {number} of {path} is not a pattern and a name")
        pattern, target = fields
        regex = re.escape(pattern).replace(re.escape("{G}"), r"(?P<G>\d+)").replace(re.escape("{K}"), r"(?P<K>\d+)")
        rules.append((pattern, re.compile(r"\\" + regex + r"(\$\S*)?(?=\s)"), target))
    if not rules:
        sys.exit(f"rename registers: FAIL no rules in {path}")
    return rules


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rename_registers.py MAP NETLIST_IN NETLIST_OUT")
    rules = read_rules(sys.argv[1])
    text = open(sys.argv[2]).read()
    for pattern, regex, target in rules:
        count = 0

        def rename(match):
            nonlocal count
            count += 1
            values = {"G": int(match.group("G")), "K": int(match.group("K"))}
            name = re.sub(r"\{([^}]*)\}", lambda part: str(eval(part.group(1), {}, values)), target)
            return "\\" + name + (match.group(len(match.groups())) or "")

        text = regex.sub(rename, text)
        if count == 0:
            sys.exit(f"rename registers: FAIL no register matches {pattern}")
        print(f"rename registers: {count} names of {pattern}")
    open(sys.argv[3], "w").write(text)


if __name__ == "__main__":
    main()
